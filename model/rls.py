"""RLS calibration engine arithmetic, bit exact."""

from tile import STORED_TAPS

ROWS = 32
TAPS = 5
ENTRIES = 15

# Upper-triangle entry order (row-major) and its inverse
ENTRY_PAIRS = [(i, j) for i in range(TAPS) for j in range(i, TAPS)]
ENTRY_INDEX = {pair: index for index, pair in enumerate(ENTRY_PAIRS)}

PARAM_LAMBDA = 0
PARAM_INVERSE_LAMBDA = 1
PARAM_DELTA = 2
PARAM_QUIET_THRESHOLD = 3
PARAM_BOUND = 4

# Reset values of the parameter registers
PARAM_DEFAULTS = {
    PARAM_LAMBDA: 16609444,          # 0.99, Q24
    PARAM_INVERSE_LAMBDA: 16549,     # 1 / 0.99, Q14
    PARAM_DELTA: 1 << 25,            # 2.0, Q24
    PARAM_QUIET_THRESHOLD: 256,      # sum of I^2 + Q^2, sample LSB squared
    PARAM_BOUND: 1 << 26,            # 4.0, Q24
}

# Bits kept by each parameter register
PARAM_WIDTHS = {
    PARAM_LAMBDA: 25,
    PARAM_INVERSE_LAMBDA: 15,
    PARAM_DELTA: 27,
    PARAM_QUIET_THRESHOLD: 18,
    PARAM_BOUND: 27,
}

# Engine timing in cycles, measured by the unit bench: pass_start to
# commit_request, pass_start to engine_idle, and rst_n high to the
# initialisation commit.
PASS_ENGINE_CYCLES = 2684
PASS_IDLE_CYCLES = 2725
INIT_COMMIT_CYCLES = 242

# Edges from the one that samples pass_start to the one that samples pass_done.
# The top ends a pass on pass_done, when the engine is idle again.
PASS_DONE_CYCLES = 2724

LAMBDA_MIN = 1 << 23
LAMBDA_MAX = 1 << 24
UNITY_GAIN = 1 << 14
P_BITS = 28
U_BITS = 28
K_BITS = 28
DEN_BITS = 32
COEF_BITS = 16
TILE_COEF_BITS = 12
RECIPROCAL_MAX = 32767
IDENTITY_COEF = 16384


def rne(value, shift):
    """Round value / 2**shift half to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    """Clamp to a signed field of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def magnitude_bits(value):
    """Bits of a signed value without its sign bit."""
    return (value if value >= 0 else ~value).bit_length()


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate(a):
    return (a[0], -a[1])


def round_complex(value, shift, bits):
    return (saturate(rne(value[0], shift), bits), saturate(rne(value[1], shift), bits))


def params_from_words(words):
    """Parameter fields as the engine keeps them from 32-bit writes."""
    params = dict(PARAM_DEFAULTS)
    for index, word in words.items():
        if index in PARAM_WIDTHS:
            params[index] = word & ((1 << PARAM_WIDTHS[index]) - 1)
    return params


def effective_lambda(params):
    return min(max(params[PARAM_LAMBDA], LAMBDA_MIN), LAMBDA_MAX)


def tap_inside(row, tap):
    """Tap t of a row lies inside the array and inside the band that the tiles apply."""
    return tap in STORED_TAPS and 0 <= row + tap - 2 < ROWS


def regressor(snapshot, row):
    """x_t = s(row + t - 2), zero beyond the array."""
    return [snapshot[row + t - 2] if tap_inside(row, t) else (0, 0) for t in range(TAPS)]


def full_entry(p_entries, i, j):
    """Entry (i, j) of the Hermitian P from its upper triangle."""
    if i <= j:
        return p_entries[ENTRY_INDEX[(i, j)]]
    return conjugate(p_entries[ENTRY_INDEX[(j, i)]])


def reset_entries(params, row):
    """delta I with taps beyond the array held at zero."""
    delta = params[PARAM_DELTA]
    entries = []
    for i, j in ENTRY_PAIRS:
        if i == j and tap_inside(row, i):
            entries.append((delta, 0))
        else:
            entries.append((0, 0))
    return entries


def reciprocal(denominator):
    """Normalised reciprocal: (mantissa, n) with 1/den ~ mantissa * 2**(9 - n)."""
    n = denominator.bit_length() - 1
    numerator = 1 << (n + 15)
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return min(quotient, RECIPROCAL_MAX), n


def row_update(p_entries, c_row, x, err, params, row):
    """One row of a pass. Returns (p_new, c_new, outcome)."""
    x = [x[t] if tap_inside(row, t) else (0, 0) for t in range(TAPS)]
    lam = effective_lambda(params)

    # quiet guard on x^H x
    energy = sum(xt[0] * xt[0] + xt[1] * xt[1] for xt in x)
    if energy < params[PARAM_QUIET_THRESHOLD]:
        return list(p_entries), list(c_row), "quiet"

    # u = P x, Q22
    u = []
    for i in range(TAPS):
        total = (0, 0)
        for j in range(TAPS):
            product = complex_multiply(full_entry(p_entries, i, j), x[j])
            total = (total[0] + product[0], total[1] + product[1])
        u.append(round_complex(total, 9, U_BITS))

    # den = lambda + Re(x^H u), Q24
    total = lam << 5
    for i in range(TAPS):
        total += complex_multiply(conjugate(x[i]), u[i])[0]
    den = saturate(rne(total, 5), DEN_BITS)
    if den < lam:
        return reset_entries(params, row), list(c_row), "reset"

    # bound guard on the old diagonal
    hold = any(
        tap_inside(row, t) and p_entries[ENTRY_INDEX[(t, t)]][0] > params[PARAM_BOUND]
        for t in range(TAPS)
    )
    row_gain = UNITY_GAIN if hold else params[PARAM_INVERSE_LAMBDA]

    # gain k = u / den, Q24
    mantissa, n = reciprocal(den)
    k = [round_complex((ui[0] * mantissa, ui[1] * mantissa), n - 11, K_BITS) for ui in u]

    # coefficients c += conj(k) err, Q14
    c_new = []
    for t in range(TAPS):
        if not tap_inside(row, t):
            c_new.append((0, 0))
            continue
        product = complex_multiply(conjugate(k[t]), err)
        total = ((c_row[t][0] << 18) + product[0], (c_row[t][1] << 18) + product[1])
        c_new.append(round_complex(total, 18, COEF_BITS))

    # scaled gain k / lambda, Q24
    k_scaled = [round_complex((ki[0] * row_gain, ki[1] * row_gain), 14, K_BITS) for ki in k]

    # block-floating u for the outer product
    width = max(magnitude_bits(part) for ui in u for part in ui)
    u_shift = max(0, width - 14)
    u_short = [(rne(ui[0], u_shift), rne(ui[1], u_shift)) for ui in u]

    # P = (P - k u^H) / lambda, Q24
    p_new = []
    for i, j in ENTRY_PAIRS:
        if not (tap_inside(row, i) and tap_inside(row, j)):
            p_new.append((0, 0))
            continue
        old = p_entries[ENTRY_INDEX[(i, j)]]
        outer = complex_multiply(k_scaled[i], conjugate(u_short[j]))
        total_re = (old[0] * row_gain << 8) - (outer[0] << u_shift)
        total_im = (old[1] * row_gain << 8) - (outer[1] << u_shift)
        value = round_complex((total_re, total_im), 22, P_BITS)
        if i == j:
            value = (value[0], 0)
        p_new.append(value)

    return p_new, c_new, "held" if hold else "updated"


def coef_bus_value(value16):
    """Tile coefficient from a master coefficient: Q14 to Q10."""
    return saturate(rne(value16, 4), TILE_COEF_BITS)


def initial_state(params=None):
    """State after the reset initialisation: P = delta I, identity band."""
    if params is None:
        params = dict(PARAM_DEFAULTS)
    p = [reset_entries(params, row) for row in range(ROWS)]
    c = [[(IDENTITY_COEF, 0) if t == 2 else (0, 0) for t in range(TAPS)] for row in range(ROWS)]
    return {"p": p, "c": c}


def covariance_reset(state, params):
    state["p"] = [reset_entries(params, row) for row in range(ROWS)]
    return state


def run_pass(state, snapshot, errors, params):
    """All 32 rows of one pass. Returns the new state and the row outcomes."""
    outcomes = []
    for row in range(ROWS):
        p_new, c_new, outcome = row_update(
            state["p"][row], state["c"][row], regressor(snapshot, row), errors[row], params, row
        )
        state["p"][row] = p_new
        state["c"][row] = c_new
        outcomes.append(outcome)
    return state, outcomes


def coef_address(row, tap):
    """coef_ bus address {tile, element, tap}."""
    return ((row >> 2) << 5) | ((row & 3) << 3) | tap


def covariance_address(row, entry):
    """Address in the covariance SRAM of the row's parity."""
    return ((row >> 1) << 4) | entry


def coefficient_address(row, tap):
    return (row << 3) | tap


def pack_pair(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def unpack_pair(word, bits, used=None):
    used = bits if used is None else used
    mask = (1 << used) - 1

    def signed(field):
        return field - (1 << used) if field >> (used - 1) else field

    return (signed(word & mask), signed((word >> bits) & mask))


def covariance_word(value):
    """{Q[31:0], I[31:0]}, each 28-bit value sign extended."""
    return pack_pair(value, 32)


def coefficient_word(value):
    return pack_pair(value, 16)


def tile_coefficient_word(value):
    """coef_data = {Q[11:0], I[11:0]}."""
    return pack_pair((coef_bus_value(value[0]), coef_bus_value(value[1])), 12)
