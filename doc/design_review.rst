Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. A second reading of the plan added rows R16 to R20. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test`` argument, and flow runs by their record under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The update c += k conj(e) moves c away from its target when y = c^T x: one tap with c = j, P = 100 and lambda = 1 gives errors j, 1.99j, 2.98j on successive passes.
     - serious
     - c += conj(k) e; the P update is unchanged.
     - bench ``calibration`` (error readback falls over passes); model test of convergence
   * - R2
     - P, the master coefficients and the tiles' active coefficients had no starting values, so the first beams used random coefficients and the first pass read a random P. A reset in mid-pass left rows half updated.
     - serious
     - Initialisation after every reset (P = delta I, identity band in the master SRAM and the tiles, commit); beats dropped and ``m_axis_tvalid`` low until the ready time of 300 cycles.
     - bench ``reset`` (mid-pass reset, access at the ready time), four-state reset simulation
   * - R3
     - The engine's clock gate was closed through reset, so its synchronous reset never reached it and it could wake in a random state and commit random coefficients.
     - serious
     - Reset ORed into the enable of the engine's clock gate. The other clock gates clock data registers alone, which a reset does not load.
     - four-state reset simulation; bench ``random_start``; gate-level simulation from random starts
   * - R4
     - The tile core was sized at 58% of the pre-layout area, but 58% is judged on the routed tile, which grows 8 to 24% after the scan netlist.
     - serious
     - Core sized from the scan-netlist area times 1.2 over 0.58.
     - utilization script on the placed and routed tile
   * - R5
     - At 3:1 the 84 um snapshot SRAMs upright need a north region of about 88 um, and the top reaches only 45 to 47%.
     - serious
     - Superseded by R19: the snapshot SRAMs stand upright at the die's ends beside the tile row.
     - first floorplan of the top; utilization script
   * - R6
     - A clock trunk with taps along the south strip spreads the lane port registers' arrivals by about 77 ps from their mean, over the 5% window.
     - moderate
     - Equal-length binary tree from the centre to the tiles and lane registers.
     - sign-off clocks check at the top (top-route-3b: 45.9 ps at worst, passed; top-route-4b: 40.6 ps, passed; clean-3: port registers within 46.7 ps at FF, passed); skew script (clean-3: 132.2 ps, missed)
   * - R7
     - The tone reference rotated once per received snapshot, so a 12-beat weight packet slipped it by 90 degrees and pulled every row to a rotated target.
     - moderate
     - The reference rotates every four cycles, whatever the stream carries (see R18).
     - bench ``calibration`` (weight packets between snapshots), ``tone_phase``
   * - R8
     - A ``tvalid`` gap inside a snapshot, or a reset ending mid-snapshot, fed stale samples to the band and the halo or misaligned later snapshots.
     - moderate
     - A snapshot not on four consecutive cycles is discarded whole and counted; the packet structure is followed from the end of reset (see R20).
     - bench ``gaps``, ``reset``; latency is checked in every run
   * - R9
     - With no input P grows as 1/lambda per pass and overflows; a saturated P can be indefinite and the denominator can reach zero.
     - moderate
     - Row skipped when x^H x is below a threshold; row skipped and P reset to delta I when the denominator falls below lambda; every word saturates.
     - bench ``quiet``, ``full_scale``; model unit tests
   * - R10
     - The locked cell ceilings are twice the planned sizes, so the size check passes a tile of up to 78,000 cells.
     - moderate
     - No change. The planned sizes are held by the cell report of the first synthesis, which sets ``DIAGONALS``.
     - cell report of the first synthesis (runs/)
   * - R11
     - ``rst_n`` is asynchronous at the pin but the locked limits hold no crossing for it.
     - moderate
     - The top's sign-off configuration lists ``rst_n`` as a synchroniser crossing in ``func`` mode only. In every mode, ``shift`` included, the top's constraints bound the path from ``rst_n`` by a maximum delay of one clock period and exclude it from hold. At the tile ``rst_n`` is a synchronous input, driven by a top register and given a port budget, so it is no crossing there.
     - sign-off crossings check at the top
   * - R12
     - The lane input registers are overwritten by the next snapshot before band stage 1 reads elements 4j and 4j+1.
     - minor
     - Snapshot hold register loaded when beat 3 arrives.
     - bench ``workload`` (back-to-back snapshots against the model)
   * - R13
     - The stock fakeram models OR each write into the old word, which breaks in-place P updates and reused snapshot slots.
     - minor
     - The project's own plain-write models of the three macros, named for sign-off.
     - bench ``calibration_long`` (more than 128 passes)
   * - R14
     - ``DIAGONALS`` set by a parameter override at the tile instances would fail the levels check, and two defaults could disagree.
     - minor
     - Defined once in an include file read by both levels, never overridden.
     - sign-off levels check
   * - R15
     - ``cal_error`` was 20 bits, but d - y needs 11 bits each for I and Q.
     - minor
     - ``cal_error[21:0]``.
     - bench ``full_scale``
   * - R16
     - 12-bit master coefficients round small RLS updates to zero. With lambda 0.99 and a tone of 64 on five elements the gain per element is about 3.1e-5 per sample LSB, so an update is lost unless the error exceeds about 15 LSB, and a 20% gain drift is never corrected.
     - serious
     - Master coefficients are 16-bit (14 fractional bits) in ``coefficient_ram``; the tiles get them rounded to 12 bits.
     - model test of a small drift; bench ``calibration``
   * - R17
     - A clean tone excites one direction of P only. The other directions grow by 1/lambda each pass, a millionfold in about 1,400 passes at 0.99, after which one LSB of noise moves a coefficient by about 1.0.
     - serious
     - When a diagonal entry of P for a tap inside the array exceeds a programmed bound, the division by lambda is omitted for that row in that pass, and the row is counted.
     - model test with a steady tone; bench ``quiet`` and ``calibration_long``
   * - R18
     - The tone reference had no defined starting phase: two chips leaving reset one slot apart, or a ``tvalid`` gap of four cycles, put it 90 degrees off and trained the rows to j times their values.
     - moderate
     - The phase restarts at 0 in the cycle after the set tone command and advances every four cycles whether or not beats are valid.
     - bench ``tone_phase``
   * - R19
     - Snapshot SRAMs turned by 90 degrees cannot be built in a FinFET process, where fins and gates run one way across the die; the abstract and DRC cannot show it.
     - serious
     - No macro is turned. Tiles are about 60 x 100 um, and the snapshot SRAMs stand upright at both ends of the north region, reaching about 9 um down beside the tile row; the die stays about 568 x 185 um.
     - floorplan check script (macro orientation); utilization script
   * - R20
     - The first packet after the ready time was dropped whole if the stream had been idle, since beats were dropped until the first ``tlast``. A weight packet sent first was lost without any sign, and the beams used stale weights.
     - serious
     - The packet structure is followed from the end of reset; at the ready time only a packet already in progress is dropped.
     - bench ``first_packet``
   * - R21
     - With 133 um tiles the snapshot SRAMs hang from the north edge above the tile row, not beside it, so the 22.7 um left for them at each end of the row becomes a channel between ``tile0`` or ``tile7`` and the core edge, over the 12 um limit.
     - moderate
     - The tile row spans the core from edge to edge with gaps of about 11.8 um; the die narrows by about 5 um.
     - channel check of the top (make signoff)
   * - R22
     - The power change only matched VSS to VDD. That leaves VDD at 2.43% at the coefficient SRAM, and grouping all five SRAMs at the centre raises the SRAM load there from 9 to 15 mW. The SRAMs' supply stripes run east to west on M4, so the horizontal M6 straps never cross them, and only the few M7 straps that cross an 8.36 um SRAM can feed it.
     - serious
     - Each rail within 2% at the top; the VSS cause found from the drop map first; vertical M5 straps over each SRAM tied to its M4 stripes and to M6; IR checked on the regrouped floorplan before routing.
     - sign-off IR at the top on the routed database (top-route-2c: 1.55% VDD, 1.50% VSS, passed; top-route-4b and clean-3: 1.55% VDD, 1.50% VSS, passed); the IR estimate of the regrouped floorplan before routing (runs/top_ir.rst)
   * - R23
     - Only the leaves under the tiles were matched. The 71 port registers at the centre (the ``s_axis_`` control bits and the ``m_axis_`` outputs) would hang near the root, at least 130 ps earlier than the lane registers, outside the 47 ps window. The north branch had no target either.
     - serious
     - The centre port registers get a leaf of the same depth as the lane leaves, and the north branch is padded level with the tiles' registers. The port budgets are counted from the port registers' mean arrival, so the insertion delay does not eat the ``m_axis_`` output budget.
     - sign-off ``port_skew`` at the top: 75.5 ps with 71 of 215 over in top-route-2c, 51.2 ps with 1 of 215 over in top-route-3b (the last register of scan chain 5), 25.8 ps with none over at SS in top-route-4b (passed), 31.0, 40.8 and 46.7 ps at SS, TT and FF with none over in clean-3 (passed); the own skew and insertion script (top-route-4b: 119.5 ps over every clock pin at SS against its own 100 ps limit, missed; clean-2: 147.2 ps, missed; clean-3: 132.2 ps, missed, runs/top_route.rst); hold-buffer count in runs/top_clock.rst
   * - R24
     - The plan treated the tile as having one insertion delay, while the tile's view and its own tree differ by up to about 60 ps between registers. A tile tap set for the mean leaves some tile port registers tens of ps off the top's leaf, on the ``psum_`` path that already missed setup and on the lane paths that need hold.
     - moderate
     - The top's balancing step takes the tile's largest insertion from its view, so the tile's port registers are never later than the top's leaves; the ``psum_`` ports keep clock to port within 150 ps and drive 20 fF (tile constraints). Holding the tile's port registers as one group in the tile's own tree is not built.
     - own skew script on both levels (tile-eco-3: 27.4 ps, passed; top-route-4b: 119.5 ps, missed; clean-2: 147.2 ps, missed; clean-3: 132.2 ps, missed); flat timing of both levels at SS and FF (top-route-4b: setup +2.3 ps, hold +4.8 ps, and 146 tile pins over the slew limit, failed since the script judges slew; clean-2: hold -11.9 ps inside the capture unit and 7 clock pins over the slew limit, failed; clean-3: setup +2.3 ps, hold +4.8 ps and no pin over a limit, passed)
   * - R25
     - Moving the SRAMs next to their drivers shortens the data wires, so hold at the SRAM inputs gets worse: the typical-only views ask 50 ps of hold, and a register a few tens of microns away gives about 30 to 40 ps at FF, on up to 882 inputs.
     - moderate
     - The SRAM clock pins are taken from above the north leaf and clock about 40 ps early at FF; the write setup and read paths keep ample margin.
     - sign-off hold at FF at the top (top-route-3b: no SRAM input misses; 4 other endpoints miss by up to 5.8 ps; top-route-4b: +4.9 ps, passed; clean-3: +5.25 ps, passed); hold-buffer count in runs/top_clock.rst
   * - R26
     - The plan said no partial sum travels more than a quarter of the die in one cycle, but the carry-save levels are not registered, so the outer partial sums cross about 290 um and the carry-save tree to the root in one cycle, the kind of path that missed by 38.9 ps.
     - moderate
     - The claim is corrected. The tile's ``psum_`` outputs are driven for the long wire, and the root sits at the centre beside the ``m_axis_`` pins by placement (holding its registers in columns there overflowed global routing). The routed top still missed there (top-route-3b), so each quad of tiles is reduced to carry-save form and registered between its four tiles in cycle 17, and the root joins the quads and adds the final sums in cycle 18 with a carry select of two 14-bit halves. The register stage moves from the root to the quads, so the latency stays 20 cycles and the specification, model and bench are unchanged.
     - sign-off setup at the top on the adder paths: -38.9 ps in top-route-1, -13.5 ps in top-route-2c (where ``tile0`` clocked about 43 ps before the leaves that capture its partial sums) and -59.1 ps on 24 endpoints in top-route-3b, whose tree is balanced; sign-off setup +4.95 ps in top-route-4, the first top with the quad registers, +4.97 ps in top-route-4b and +2.82 ps in clean-3 (passed); beam adder unit test and bench ``FIGURE latency_cycles`` (20) on the new RTL
   * - R27
     - The plan corrected the top's size to 40,581 cells but did not set the counts beside the locked ceilings; the top's ceiling of 32,000 is below its count.
     - moderate
     - The plan lists both: the tile's 27,745 against 52,000, and the top's 40,581 against 32,000, which the size check allows up to 48,000. The engine is not cut.
     - sign-off size check at both levels
   * - R28
     - The stated outlines (71 x 110 um and 653 x 219 um) lay just over area goals of 7,800 and 143,000 um2 and off the row and site grid.
     - minor
     - The goals are 7,850 and 144,000 um2. The outlines are on the grid: the tile's core is 1,294 sites by 404 rows.
     - sign-off goals at both levels
   * - R29
     - Two rules sized the tile core: the routed area over 0.58 and the scan netlist times 1.2.
     - minor
     - The routed rule stands, and the flow derives both cores from the routed area of the first full pass.
     - utilization script on the routed tile
   * - R30
     - The memory table still gave 24 bits used in ``coefficient_ram`` where the text gives 16-bit I and Q, and the text cited review rows that the plan did not carry.
     - minor
     - The table says 16-bit I and Q, and the reasons are stated in words.
     - model and bench runs of calibration with small errors
   * - R31
     - The 60 ps clock slew limit is stated at the typical corner, where standard cells are not signed off.
     - none
     - No change: the sign-off command measures clock slew at registers' clock pins at the typical corner, so the limit stands there.
     - sign-off clocks check at the top (top-route-3b: 45.9 ps at worst, passed; top-route-4b: 40.6 ps, passed; clean-3: 53.4 ps, passed)
   * - R32
     - A stop-calibration or reset-covariance command whose last beat lands from 4 cycles before to 15 cycles after the first beat of the snapshot that starts a pass locks the block: the top's pass control has committed to the pass, while the engine accepts a pass only 20 cycles later and only while calibration runs and it is idle. The top then waits for a pass end that never comes, answers no readback and starts no pass until a reset. Found by reading the RTL against the interface document.
     - serious
     - Release 1.0 is not fixed, and the interface document gives its rule (no snapshot from 15 cycles before to 4 cycles after the last beat of either command while calibration runs). Release 1.1 fixes it as a functional ECO of the released top: the pass control abandons a pass that the engine refuses, with ``pass_refused = pass_start & ~(calibration_running & engine_idle)``, the engine's acceptance term inverted (plan, section Pass refusal). The RTL, model and test changes are patches in eco/.
     - Release 1.0: pass-start window bench (tests/unit/top/pass_window.sh, in ``make ci``), locked at every placeable offset from -4 to 15. Release 1.1: the patched window bench (in ``make ci``) places both commands at every offset from -8 to 20 and requires a readback and the next pass afterwards (fails on the release 1.0 RTL with 26 locked cases, passes on release 1.1); bench run ``readback`` of release 1.1 abandons a pass at offset 15; model tests of the outcome
