RLS calibration engine
======================

The arithmetic in this section and in ``model/rls.py`` is stable. The full reference model can import ``row_update``, ``initial_state`` and ``coef_bus_value``, and their results change only together with this section.

The engine (``rls_engine``) refines the band coefficients of the 32 array elements by recursive least squares. Each element has its own row: five complex coefficients c(e, k), k = -2 to 2, held at tap t = k + 2, and a 5 x 5 Hermitian inverse covariance P. A pass takes one captured snapshot s and the 32 a-priori errors err(e) that the tiles formed with the coefficients in force, updates every row once, sends every coefficient to the tiles over the ``coef_`` bus and asks for a commit. The regressor of row e is x_t = s(e + t - 2), and x_t = 0 where e + t - 2 lies outside 0 to 31. A band of fewer than five diagonals (``DIAGONALS`` of 3 or 4) lacks some taps in the tiles, and the engine treats each of them exactly as a tap outside the array. Its regressor entry is 0, in the energy q too, its P row and column are 0, also after a covariance reset or the initialisation, and its coefficient is written as 0. Wherever this section speaks of a tap outside the array, such a tap is meant as well.

All arithmetic is integer and is defined exactly here. The RTL and ``model/rls.py`` agree bit for bit.

Number formats
--------------

Every value is two's complement. In the formulas, rne(v, n) is v divided by 2 to the n, rounded half to even, and sat(v, w) clamps v to a signed w-bit field. Every shortened value is rounded and then saturated in that order. "Q" gives the fractional bits, and the real value is the integer divided by 2 to the Q.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - quantity
     - bits (I, Q)
     - scale
     - notes
   * - sample x
     - 8, 8
     - Q7
     - sample LSB, so 1.0 is 128 LSB
   * - error err
     - 11, 11
     - Q8
     - half a sample LSB, consistent with x and c because y = c^T x
   * - master coefficient c
     - 16, 16
     - Q14
     - ``coefficient_ram`` word {Q[15:0], I[15:0]}, range -2 to 2
   * - tile coefficient
     - 12, 12
     - Q10
     - sat(rne(c, 4), 12), sent on ``coef_data`` as {Q[11:0], I[11:0]}
   * - inverse covariance P
     - 28, 28
     - Q24
     - range -8 to 8, stored sign extended to 32 bits as {Q[31:0], I[31:0]}
   * - u = P x
     - 28, 28
     - Q22
     - range -32 to 32
   * - denominator den
     - 32 (real)
     - Q24
     - range 0 to 128 in use
   * - reciprocal mantissa m
     - 16 (real)
     - see step 4
     - 16384 to 32767
   * - gain k and scaled gain g
     - 28, 28
     - Q24
     - range -8 to 8
   * - short u, v
     - 16, 16
     - block floating
     - v = rne(u, s) with one shift s per row

P is kept in Q24 with three integer bits for these reasons. The largest entries are set by delta and by the diagonal bound (4.0 by default), and a row that stops forgetting can still grow by 1/lambda once, so 8 leaves a margin of two. The smallest eigenvalue that matters belongs to a row driven by the steady calibration tone. A tone of amplitude 60 gives x^H x of about 1.1 per pass, so P along the tone settles near (1 - lambda) / 1.1, which is 9e-4 at lambda = 0.999 and still 15,000 LSB of Q24. The magnitude of the gain is at most sqrt(pmax / lambda) / 2, which is 2 for pmax = 8 and lambda = 0.5, so k needs no more range than P. The magnitude of u is at most 8 times that of x, below 26, which fits Q22 with 28 bits.

The master coefficients keep 16 bits because updates on a calibrated array are small. With lambda = 0.99 and a tone of 64 on five elements, the gain per element is about 3.1e-5 per sample LSB, so a 12-bit master would round every update below about 15 LSB of error to zero and never correct a gain drift of 20%.

Row update
----------

The steps below run for each row e with the parameters latched at the start of the pass. lambda is the latched value clamped to 2^23 to 2^24 (0.5 to 1.0), and P(i, j) for i > j is the conjugate of the stored P(j, i).

1. Energy. q = sum over t of (xI_t^2 + xQ_t^2), exact. If q is below the quiet threshold, the row is skipped (outcome quiet).
2. u_i = sat(rne(sum over j of P(i, j) x_j, 9), 28) for i = 0 to 4. Each sum is exact in Q31.
3. den = sat(rne(lambda * 2^5 + sum over i of Re(conj(x_i) u_i), 5), 32). If den < lambda, the row is reset (outcome reset).
4. Reciprocal. n is the position of the leading one of den (23 to 30 in use), and m = min(rne(2^(n + 15) / den), 32767), where the quotient is rounded half to even from its exact value. Then 1/den is close to m * 2^(9 - n).
5. Bound. If the real part of any diagonal P(t, t) of a tap inside the array exceeds the bound, the row is held (outcome held) and its row gain is r = 16384. Otherwise r is the latched inverse of lambda (Q14).
6. Gain. k_i = sat(rne(u_i m, n - 11), 28).
7. Coefficients. For taps inside the array, c_t = sat(rne(c_t * 2^18 + conj(k_t) err, 18), 16). Coefficients of taps outside the array are written as zero.
8. Scaled gain. g_i = sat(rne(k_i r, 14), 28).
9. Short u. w is the largest bit length, without sign, of the ten parts of u (the bit length of v for v >= 0 and of NOT v for v < 0), s = max(0, w - 14), and v_j = rne(u_j, s). Each part of v then lies within plus or minus 16384.
10. Covariance. For i <= j with both taps inside, P(i, j) = sat(rne(P(i, j) r * 2^8 - g_i conj(v_j) * 2^s, 22), 28), and the imaginary part of each diagonal entry is written as zero. Entries with a tap outside the array are written as zero.

This is the textbook update c += conj(k) err and P = (P - k u^H) / lambda, with k = u / (lambda + x^H u). The conjugate on k is the corrected one (design review R1). Because y = c^T x, this update moves y towards the reference.

Guards
------

The outcomes are checked in the order of the table, and only the first that applies counts.

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 20

   * - outcome
     - condition
     - effect
     - event pulse
   * - quiet
     - q below the quiet threshold
     - P and c unchanged
     - ``row_quiet_skip``
   * - reset
     - den < lambda
     - P = delta I with entries of taps outside the array zero, c unchanged
     - ``row_denominator_reset``
   * - held
     - a diagonal of P inside the array above the bound
     - steps 6 to 10 with r = 1.0, so the row does not forget
     - ``row_bound_hold``
   * - updated
     - none of the above
     - steps 6 to 10
     - none

A row without input would see P grow by 1/lambda each pass, so the quiet guard leaves it alone. A P that has lost its positive definiteness through rounding or saturation shows itself as den < lambda, and the row starts again from delta I. The bound guard is needed because the calibration tone is a single steady tone. It excites one direction of each row only, and without the guard the other directions of P grow by 1/lambda every pass (a millionfold in about 1,400 passes at 0.99), after which one LSB of noise moves the coefficients far. With the default bound of 4.0, P stays below 4.05 on such a run and no row is reset, as the model tests show.

Rows 0, 1, 30 and 31 have taps outside the array, and with fewer than five diagonals every row has some. Their P rows and columns and their coefficients are always written as zero, so their regressor entries, which are zero, never matter.

Parameters
----------

You write a parameter with ``param_valid``, ``param_index`` and ``param_value`` at any time. The engine keeps the low bits given in the table and ignores the rest. A pass or a covariance reset uses the values latched when it starts, so a write during a pass takes effect at the next one. The parameters return to their defaults on reset.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 12 20 28

   * - index
     - parameter
     - bits
     - format
     - default
     - range
   * - 0
     - lambda
     - 24:0
     - Q24
     - 16609444 (0.99)
     - 0.5 to 1.0, clamped
   * - 1
     - inverse of lambda
     - 14:0
     - Q14
     - 16549 (1/0.99)
     - 1.0 to 2.0
   * - 2
     - delta
     - 26:0
     - Q24
     - 33554432 (2.0)
     - up to the bound
   * - 3
     - quiet threshold
     - 17:0
     - LSB squared
     - 256
     - 0 (off) to 163840
   * - 4
     - P diagonal bound
     - 26:0
     - Q24
     - 67108864 (4.0)
     - up to 4.0

You program the inverse of lambda yourself, rounded to Q14. The engine does not check that it matches lambda, and a small difference only changes the forgetting factor of P slightly.

Initialisation and covariance reset
-----------------------------------

After every reset the engine initialises by itself. For 240 cycles it writes P = delta I (default delta, entries of taps outside the array zero) into both covariance SRAMs in parallel, one word each per cycle. During the last 160 of those cycles it writes the identity band into ``coefficient_ram`` (16384 on tap 2, zero elsewhere) and sends the same band to the tiles (1024 on tap 2) in address order. ``commit_request`` and ``init_done`` then go high together, 242 cycles after the first rising edge of ``clk`` at which ``rst_n`` is high, within the limit of 280.

A pulse on ``covariance_reset_valid`` repeats the P part with the latched delta (240 cycles) and changes no coefficient. If the engine is busy, the request waits until the engine is idle.

Control
-------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - signal
     - behaviour
   * - ``start_valid``
     - ``calibration_running`` is set and the pass count is loaded from ``start_passes`` (0 means until stopped). A start during a pass replaces the count, and the pass in progress counts as the first of the new passes.
   * - ``stop_valid``
     - While a pass runs, ``calibration_running`` falls when the pass ends, after its commit. Otherwise it falls at once.
   * - ``pass_start``
     - Accepted only in a cycle in which ``engine_idle`` and ``calibration_running`` are both 1, otherwise ignored. ``pass_slot`` is latched with it. A pass start wins over a covariance reset request in the same cycle.
   * - ``engine_idle``
     - 0 from the initialisation, an accepted pass or a covariance reset until its last SRAM write.
   * - ``pass_done``
     - One pulse as the pass ends. The first edge that samples it high is 2,724 cycles after the edge that samples ``pass_start``.
   * - ``commit_request``
     - One pulse in the cycle after the last ``coef_`` word of a pass or of the initialisation.
   * - ``readback_read``
     - Reads ``coefficient_ram`` directly while ``engine_idle`` is 1, with ``readback_data`` valid in the next cycle.

The snapshot slot and the error buffer must hold their values from ``pass_start`` until ``commit_request``, because the engine reads the snapshot until slot 62 of period 28 and the errors until slot 41 of period 32. ``error_index`` is a register and changes once per period. The engine reads each snapshot element once, and ``snapshot_read`` pulses for one cycle with ``snapshot_address`` = {pass_slot, element bit 0}.

The ``coef_`` bus carries all 160 coefficients of every pass, unchanged ones included, in address order {tile, element, tap}, which is the row-major order {row, tap}. One word leaves every cycle for five cycles per row, once per 82 cycles.

Schedule
--------

A row needs 80 operations on the one complex multiplier, and they fall into two halves. The front half of a row (energy, u and den) needs only the snapshot and P. The back half (gain, coefficients, scaled gain and the P update) needs the reciprocal, which the divider delivers about 20 cycles after den. The engine therefore overlaps two rows, as a modulo schedule with an initiation interval of 82 cycles ("Performance-Constrained Pipelining of Software Loops onto Reconfigurable Hardware", section 2.2). In each period of 82 cycles the multiplier runs the front half of row p and the back half of row p - 1, and two slots stay free:

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - slots
     - row
     - operation
     - operands (A x B)
   * - 0 to 4
     - p - 1
     - gain k_i
     - u_i x m
   * - 5 to 9
     - p
     - energy q
     - x_t x conj(x_t)
   * - 10 to 11
     -
     - free
     -
   * - 12 to 36
     - p
     - u_i, five products each
     - P x x_j, or P x conj(x_j) with the product conjugated below the diagonal
   * - 37 to 41
     - p - 1
     - coefficients
     - k_t x conj(err), product conjugated, preloaded with c_t
   * - 42 to 46
     - p - 1
     - scaled gain g_i
     - k_i x r
   * - 47 to 51
     - p
     - den
     - u_i x conj(x_i), preloaded with lambda
   * - 52 to 81
     - p - 1
     - P, two per entry
     - P(i, j) x r, then g_i x conj(v_j) subtracted

An operation issued in cycle c has its result written in cycle c + 9 and usable by an operation issued in cycle c + 10. The multiplier takes five stages, the last of which only carries the product towards the accumulator, and the aligner, accumulator and two rounding stages take one each. Each dependence in the table spans at least 10 slots, and the divider starts in slot 61 and delivers its result for slot 80. Rows alternate between the covariance SRAMs, so the front row reads one SRAM while the back row reads and writes the other. The last covariance write of a period reaches its SRAM in slot 9 of the next period, one slot before the next row's first read of that SRAM. The two free slots exist for this reason. The scaled gain overwrites k in place, which is safe because the coefficient step has read k five cycles before. The short u of an outer product is selected two slots before the forget step issues, together with the covariance read, and shifted one slot later.

The guards act as predicates on the SRAM write enables and do not change the schedule, in the manner of section 4.9 of the same reference. A quiet row has no covariance write. A quiet or reset row has no coefficient write, and its coefficient operations have their products forced to zero so that the ``coef_`` bus carries the old value. The operations of period 0 (back half), period 32 (front half) and the free slots are disabled by their valid bits, as in section 4.10.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - figure
     - cycles
   * - prologue (five shifts of the x window)
     - 5
   * - periods of 82 cycles (rows 0 to 31 and the last back half)
     - 33
   * - ``PASS_ENGINE_CYCLES``, ``pass_start`` to ``commit_request``
     - 2,684
   * - ``pass_start`` to ``pass_done`` and ``engine_idle``
     - 2,724
   * - initialisation, ``rst_n`` high to ``commit_request``
     - 242
   * - covariance reset
     - 240

The two pass figures count from the edge that samples ``pass_start`` to the first edge that samples the other signal high. The pass length depends on no data, guard or parameter. ``model/rls.py`` gives these figures as ``PASS_ENGINE_CYCLES``, ``PASS_DONE_CYCLES`` and ``INIT_COMMIT_CYCLES``. The unit bench measures the pass figure in every pass and checks it and the initialisation figure against the model.

Implementation
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - module
     - contents
   * - ``rls_engine``
     - parameter registers on the free clock, the clock gate, sequencer, operand storage and select, SRAM commands, ``coef_`` bus
   * - ``rls_schedule``
     - slot decoder of the table above, used once for issue and once two slots ahead for covariance reads
   * - ``rls_multiplier``
     - complex 28 x 16 bit multiplier: 33 rows of partial products for each part, reduced to 7 rows in the first stage and to 2 in the second, a carry-propagate adder split at bit 23 over the third and fourth stages and one register stage
   * - ``rls_carry_save``
     - one level of 3-to-2 carry-save adders over any number of rows
   * - ``rls_accumulator``
     - left shift of 0 to 17 into a Q46 accumulator of 58 bits, preload, round half to even and saturation in two stages
   * - ``rls_divider``
     - normalised restoring divider, one quotient bit per cycle, 17 bits, with round half to even from the remainder

Everything except the parameter registers runs on a clock gated by ``clock_gate``, with ``test_enable`` on ``scan_en``. The gate is open while the engine is busy, while any request input is high, in the cycle after activity (so pulses return low) and while ``rst_n`` is low, so the synchronous reset always reaches the engine. Only control state is reset: the state machine, counters, valid bits, SRAM enables and output pulses.

Verification
------------

``python3 -m pytest model/test_rls.py`` tests rounding, the reciprocal, the initial state, each guard, saturation of P and c, the zero taps of edge rows and the direction of the update on a single tap. It also runs a coupled array (neighbour coupling 0.15 - 0.1j, element gains within 10% and 0.15 rad, a quarter-rate tone of amplitude 60, noise of 0.5 LSB) for 300 passes, in which the mean squared error falls from about 1,970 to below 6 (half LSB squared). A 1,500-pass steady-tone run checks that the bound keeps P finite and that no row is reset. ``model/tests/test_narrow_band.py`` runs bands of 3 and 4 diagonals on an array with neighbour coupling 0.05 for 300 passes, with lambda 0.5 and a 10% gain drop of one element at pass 150, and checks that the error falls below 3.5 rms, stays there, and that the drift is corrected.

``tests/unit/rls/run.sh`` regenerates the unit vectors from the model with ``tests/unit/rls/make_vectors.py``, checks that they equal the committed ones, and runs ``tests/unit/rls/rls_tb.v`` in Icarus with plain-write SRAM models. The bench checks the initialisation and then runs 16 passes and a covariance reset. After each step it compares all three SRAMs word for word with the model and every ``coef_`` word, and it counts the row events, the commits and the cycles. The passes include quiet, reset and held rows, full-scale samples and errors, saturated coefficients and saturated P, lambda clamped at both ends, a tight bound and a new delta. The bench ends with a readback of ``coefficient_ram`` and a stop. A second run builds the engine with 3 diagonals and plays 10 passes of its own vectors, which include a row that is quiet on the band's taps only, a diagonal outside the band above the bound and a P entry outside the band.

Open items
----------

``tests/unit/rls/cell_count.sh`` maps the engine alone to the ASAP7 SS libraries of the flow (LVT, RVT and SLVT, or the list in ``THRESHOLDS``) with the flow's cell restrictions and times the netlist with an estimated 1 fF of wire on every net and a late derate of 5%. These figures are estimates. The timing target is met and the cell target is missed:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - result
     - target
   * - cells
     - 29,001
     - about 9,000
   * - flip-flops
     - 3,574
     -
   * - cell area
     - 3,649 um2
     -
   * - worst setup slack at 941 ps, 28 ps uncertainty
     - +102 ps
     - +30 ps
   * - total negative slack
     - 0
     - 0

The closest endpoints are the short u select, the divider's trial subtraction and the covariance read address. The multiplier's final adder is split at bit 23 over two stages, and the short u is selected one slot ahead of its shift, so neither path is close. Note that the result varies by about 100 ps between netlists that differ only in unrelated logic, because ABC maps for area wherever it cannot meet its delay target. With RVT cells only (``THRESHOLDS=RVT``) the engine does not close. If more margin is needed, a register between the accumulator and the rounding position select comes next, and the divider can keep its remainder in non-restoring form so that the sign no longer selects the remainder. The schedule has no slack left for a longer issue-to-use latency, so a further stage in the accumulator needs a period of 84 cycles (a pass of about 2,750 cycles).

Reaching the cell budget needs a narrower datapath, because the multiplier is the largest block. Operands of 24 x 12 bits instead of 28 x 16 would take about 35% from it and less from the rest, but they change the arithmetic of this section and the model, and their effect on the steady-tone behaviour has to be shown first. Short of that, the engine needs a budget of about 29,000 cells, which does not fit the top's ceiling of 32,000 together with the rest of the top.
