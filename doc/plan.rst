Cianjur-RXBF plan
=================

Cianjur-RXBF is the receive beamformer of a satcom terminal chip. It takes the 32 antenna elements of one subarray from the front end, removes the mutual coupling between neighbouring elements with a five-diagonal band of complex coefficients, and forms two receive beams. A recursive-least-squares (RLS) engine refines the band from an injected calibration tone while the beams run. The block is an ASAP7 hard macro on one clock, ``clk``, at 941 ps (1.0625 GHz), with eight copies of one hardened tile and a top level that holds the stream interfaces, the beam adder tree, snapshot capture, the RLS engine and five SRAMs.

This document is the specification. The ports, packets and registers are specified in the interface document, and the RLS arithmetic in the calibration engine section at the end of this one.

Data flow
---------

The ingress stream carries eight element samples a cycle, so each element runs at 265.6 MS/s and one snapshot of all 32 elements takes four cycles. Lane j of the stream feeds tile j alone. Tile j owns elements 4j to 4j+3 and handles one element sample a cycle:

1. The lane input register takes beats 0 to 3 (elements 4j to 4j+3). The four samples are copied into a snapshot hold register when beat 3 arrives, because the next snapshot starts to overwrite the lane registers before the band has read elements 4j and 4j+1.
2. Elements 4j and 4j+1 are sent west and 4j+2 and 4j+3 east on the halo ports as soon as they arrive. Tile 0's west and tile 7's east halo inputs are tied to zero, which gives the zero samples beyond the 32 elements.
3. The band computes y(e) = sum over k of c(e,k) s(e+k), for k from -2 to 2, rounds it to 10 bits and saturates.
4. Each band output is multiplied by two complex steering weights, and the four elements are summed into partial beam sums.
5. The calibration error d - y(e) is formed against the tone reference d.

The top adds the eight partial sums of each beam, rounds them to 16 bits and sends one beam transfer per snapshot.

Number formats
--------------

All values are two's complement. "Q" gives the fractional bits. Rounding is always round half to even, written rne(v, n) for v divided by 2 to the n, and is followed by saturation to the stated width.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - quantity
     - bits (I, Q)
     - definition
   * - sample s
     - 8, 8
     - integer, sample LSB
   * - band coefficient in a tile
     - 12, 12
     - Q10, 1.0 = 1024, range -2 to 2
   * - master coefficient
     - 16, 16
     - Q14, 1.0 = 16384; the tile value is rne(master, 4) saturated to 12 bits
   * - band sum
     - 24, 24
     - exact: re = sum (cI sI - cQ sQ), im = sum (cI sQ + cQ sI)
   * - band output y
     - 10, 10
     - rne(band sum, 9), saturated: half a sample LSB, range plus or minus 256 sample LSB
   * - steering weight w
     - 12, 12
     - Q11
   * - steering product
     - 23, 23
     - exact: re = yI wI - yQ wQ, im = yI wQ + yQ wI
   * - partial beam sum (``psum_``)
     - 25, 25
     - exact sum of a tile's four products
   * - beam sum
     - 28, 28
     - exact sum of the eight partial sums
   * - beam output
     - 16, 16
     - rne(beam sum, 10), saturated: a quarter of a sample LSB
   * - tone amplitude A
     - 10, 10
     - units of y, saturated to -511 to 511 when the command is decoded
   * - reference d
     - 10, 10
     - A times j to the power p: (aI, aQ), (-aQ, aI), (-aI, -aQ), (aQ, -aI) for p = 0 to 3
   * - calibration error
     - 11, 11
     - d - y, saturated to 11 bits

The band output keeps one fractional bit and one bit of headroom over a full-scale sample. A steering product reaches 2^21 (the imaginary part for y = -512-512j and w = -2048-2048j), which needs 23 bits, and the partial sum of four products needs 25. The beam output covers twice the coherent sum of 32 full-scale elements at unit weight.

The band has ``DIAGONALS`` diagonals (5; 3 to 5 allowed), defined once in the include file that both levels read. A band of 3 keeps the taps k = -1 to 1, and a band of 4 the taps k = -2 to 1. Coefficients of taps beyond the array multiply zero samples.

Pipeline and latency
--------------------

Latency counts from the cycle in which the first beat of a snapshot is at the pins to the cycle in which its beam transfer is at the pins, and is fixed at 20 cycles (22 allowed). In the table, a register "holds" a value in cycle n when it took the value at edge n-1, and beat 0 is at the pins at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - cycle
     - place
     - register contents
   * - 1
     - top, south strip
     - pin registers
   * - 2
     - top, south strip
     - lane feeder registers and control broadcast; ``lane_`` ports and ``cal_reference`` at the tile
   * - 3 to 6
     - tile
     - lane input registers, beats 0 to 3
   * - 5 and 7
     - tile
     - west and east halo output registers
   * - 6 and 8
     - neighbour tile
     - halo input registers
   * - 7 to 10
     - tile
     - band stage 1 for elements 4j+2, 4j+3, 4j, 4j+1 in that order
   * - 9 to 12
     - tile
     - band stage 3, rounded 10-bit sample
   * - 10 to 13
     - tile
     - ``cal_`` output registers, same element order
   * - 11 to 14
     - tile
     - steering product, stage 2
   * - 15
     - tile
     - partial beam sums complete in the accumulator
   * - 16
     - tile
     - ``psum_`` output register (``psum_valid`` high in this cycle only; data held until the next sum)
   * - 17
     - top
     - adder tree: each quad of tiles reduced to a registered sum and carry between its four tiles
   * - 18
     - top
     - adder tree: the two quads joined and the final sums added at the root
   * - 19
     - top
     - rne to 16 bits and saturation
   * - 20
     - top
     - ``m_axis_`` output register

The band and the steering product get five stages between them. The two spare cycles of the 22-cycle limit are kept for wire stages that layout may ask for. The accumulator is the only recurrence in the real-time path, one adder wide.

Packet handling
---------------

The top's pin stage follows the packet structure from the end of reset: a valid beat is the first of a packet when the previous valid beat had ``tlast`` or when no beat has come since reset. A packet is accepted only if its first beat arrives at or after the ready time. The beats of accepted packets are passed to the lanes with ``lane_valid``, ``lane_kind`` and ``lane_last``; every other beat is dropped at the pin stage. Each tile follows the same packet structure on its lane, so all tiles decide alike.

A snapshot is complete when its four beats came on consecutive cycles, all of kind 0, with ``tlast`` on the fourth and on no earlier beat. Only complete snapshots produce partial sums, calibration outputs and beam transfers.

Weight packets are written into shadow weight registers in each tile as they arrive. At the last beat of a well-formed weight packet, the shadow registers are marked for use, and they are copied into the active weights for the next complete snapshot, which uses them. An incomplete snapshot leaves them waiting, and a malformed weight packet that follows it still cancels them.

Coefficient loading and commit
------------------------------

The RLS engine writes new band coefficients into every tile's shadow coefficient registers over the ``coef_`` bus, one coefficient a cycle, at ``coef_address`` = {tile[2:0], element[1:0], tap[2:0]} with tap = k + 2. It then asks for a commit. The control broadcast asserts ``lane_commit`` with the first beat of the next snapshot at the lane feeders (or alone during initialisation). A tile copies its shadow coefficients to the active ones so that the snapshot whose first beat carries ``lane_commit``, and every later one, uses the new band and no earlier snapshot does. A ``coef_`` word at the tile ports two or more cycles before the ``lane_commit`` is included in that commit. The beam transfer of the first complete snapshot that uses newly committed coefficients is marked in ``m_axis_tuser``.

Calibration
-----------

Calibration runs one pass at a time. A pass starts at the first complete snapshot whose first beat carries the latest commit or comes later, provided that calibration is running, no pass is in progress and no readback response is pending when that first beat is at the pin stage. The capture unit writes that snapshot's raw samples into the snapshot SRAMs at slot p mod 128, where p counts passes since reset, and its 32 calibration errors into the error buffer. These are the a-priori errors of the pass. The engine then updates the 32 rows, loads each finished row into its tile, and asks for a commit, which starts the next pass.

The pass length is fixed by the engine's schedule and does not depend on the data. The engine takes 2,724 cycles from the edge at which it samples ``pass_start`` (t_s + 20, where t_s is the edge of the first beat of the pass snapshot) to the edge at which the top samples ``pass_done`` (t_s + 2,744), which the engine raises as it ends the pass. The commit rides on the first snapshot whose first beat comes 4 or more cycles later, so with back-to-back snapshots a pass takes 2,748 cycles from the first beat of its snapshot to the first beat that carries its commit, within the limit of 3,000.

The exact cycle rules of the top's control are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - rule (t_s is the edge of the pass snapshot's first beat)
   * - command reaches the engine and counters
     - edge T+4, for a command whose last beat is at edge T
   * - pass snapshot
     - the first complete snapshot whose first beat, at edge t_s, comes at or after the edge from which the latest commit may ride, while calibration is running, no pass is in progress and the engine is idle. No snapshot whose first beat is from T_r + 1 (T_r is the edge of an accepted request's last beat) to the edge at which the last word of its response is at the pins is a pass snapshot, and one whose first beat is at the next edge may be.
   * - ``pass_start`` at the engine
     - edge t_s + 20
   * - commit
     - on the first snapshot first beat at edge t_s + 2,748 or later
   * - readback start T_b
     - the later of T_r + 4, the end of a pass in progress (t_s + 2,748, or t_s + 20 for an abandoned pass) and the cycle after a running covariance reset ends. Word 0 is at the pins at the first edge at or after T_b + 8 that carries no beam transfer, and each later word at the next edge without a beam transfer.

The snapshot SRAMs hold slot p at addresses 2p and 2p+1: ``snapshot_ram0`` holds beats 0 and 1 and ``snapshot_ram1`` beats 2 and 3, each word exactly as the beat arrived on ``s_axis_tdata``.

Pass refusal
------------

The top abandons a pass that the engine refuses. The engine takes ``pass_start`` only while calibration runs and it is idle, so the pass control forms the same condition from the engine's outputs, ``pass_refused = pass_start & ~(calibration_running & engine_idle)``. On ``pass_refused`` it clears ``pass_active``, which ends the pass without a commit. The pass cycle count of an abandoned pass runs on until it saturates, and nothing reads it before the next pass reloads it, because ``last_pass_cycles`` is taken only when a commit rides. The snapshot stays in its slot and the pass counter stays advanced, so p counts the passes begun since reset, abandoned ones included. Only ``pass_active`` changes its next state, and the rule adds no flip-flop, no port and nothing in the tiles. The outcome of each command near the start of a pass is given in the interface document, section Commands near the start of a pass.

The rule is the engine's own acceptance term inverted, on signals that the pass control already receives, so the two blocks agree on every pass by construction. This covers a command in the same cycle as ``pass_start`` too: the engine takes the pass, and a covariance reset waits behind it. The rule is therefore the simplest to prove, and with a few gates in front of one register it is the smallest. Deciding the pass where the engine accepts it, at t_s + 20, would need a second flag for a pass that is captured but not yet taken, because the capture and the hold-off of readback requests run before that edge. Dropping a pending pass on either command would need the decoder's command strobes in the pass control, matched to the engine's command delay, and more state for a command that arrives between the judgement at the first beat and ``pass_begin``. Both would need more registers.

Reset and initialisation
------------------------

``rst_n`` is synchronised by two flip-flops at the centre of the south strip and distributed by one register stage to the top logic and to each tile's ``rst_n`` port, which each tile registers once more. A reset therefore reaches every flip-flop within four cycles, and a synchronous reset clears the control state of every pipeline in one cycle. The minimum reset length of 8 cycles covers the synchroniser, one cycle of uncertainty in its first stage, the distribution and the clearing cycle with margin. Only control state is reset: valid bits, counters, state machines and the packet tracker. Data registers, weights and the SRAMs keep their contents.

After reset the engine initialises by itself: it writes P = delta I into both covariance SRAMs in parallel (240 words each), writes the identity band into ``coefficient_ram`` and, over the ``coef_`` bus, into every tile (160 words), and commits. The block is ready 300 cycles after ``rst_n`` is first sampled high, which leaves margin over the initialisation. Until then ingress beats are dropped and ``m_axis_tvalid`` stays low.

Clocking, scan and clock gating
-------------------------------

``clk`` enters at the centre of the south edge. The top's tree is built by a script (flow/rxbf/clock.tcl) before the stock tree builder runs, and the builder only adds clusters under the script's leaves and under each clock gate.

The trunk runs along the south strip as an equal-length binary tree: a root at the centre, buffers at the half and quarter points, and a point under the middle of each tile, with no wire longer than 100 um between repeaters, so that every path from the root to a tile has the same wire and the same number of stages. Each tile's ``clk`` pin is taken from the point under it. The tile's own tree then adds its insertion delay, which the script reads from the tile's slow timing view (``max_clock_tree_path``). The lane pin registers and lane feeder under each tile hang on a leaf buffer behind a chain of pad buffers that stands for that insertion, so that the top's registers under a tile and the tile's own registers are clocked together. The port registers at the centre (the ``s_axis_`` control bits, the ``m_axis_`` output registers and the beam adder's root) get a leaf of the same depth from the quarter point west of the centre.

One branch goes north from the root through the channel between ``tile3`` and ``tile4`` to the middle of the north region. There it feeds the clock gates of the capture unit and the RLS engine, the five SRAM clock pins, and a padded leaf for the other north registers. The SRAMs hang above that leaf, so they clock one buffer and one cluster (about 50 ps at SS, 40 ps at FF) before the registers that drive them. This meets the 50 ps of hold that the SRAMs' typical-only views ask, which a short data wire does not give, and their write setup and read paths keep ample margin with the early clock.

After the builder has made the clusters, a balancing step (flow/rxbf/eco.tcl) measures the mean arrival at SS of every branch: the registers under each leaf and each clock gate, each tile's ``clk`` pin plus the tile's insertion, and each SRAM. It adds pad buffers in front of every branch that arrives early, up to the latest branch, with the SRAMs kept early by their margin. Sign-off holds the port registers within 5% of the period of their mean arrival (47 ps at SS). The port budgets are counted from that mean, so the insertion delay does not eat them.

The project's own clock check (scripts/layout_checks, ``clock_tree``) holds the spread of the clock arrivals over every clock pin of a level to 100 ps at SS, with each tile counted together with its own insertion and each SRAM with its 50 ps early offset. No budget of the design gives that figure. Setup and hold are timed path by path in sign-off on the propagated clock, so the spread between registers that share no path costs nothing there, and the 28 ps of setup and 8 ps of hold uncertainty hold no share for it. At the top, the port-register window bounds only the 215 port registers, to 47.05 ps either side of the mean of all registers, and the tile's port budgets allow 30 ps of spread about their own mean. The 100 ps is a round target for the quality of the tree, close to the full width of the port-register window (94.1 ps, a tenth of the 941 ps period) and about a fifth of the top's mean register insertion at SS (504.8 ps in clean-3). A miss shows a tree that spreads wider than planned, not a path that fails, and it is recorded as an open item until the tree meets the figure.

Every flip-flop is a scan flip-flop. Each tile has two chains, and each of the sixteen top chains is one tile chain followed by a sixteenth of the top's own flip-flops. Clock gates are ICGx1 cells behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``. They gate the coefficient and weight banks, the error buffer and the whole RLS engine while no calibration runs. The synchronous reset is ORed into the enable of the engine's gate, so the engine sees its reset. The other gates clock data registers alone, which a reset does not load.

Floorplan
---------

The die is near 3:1 with the long edge south, and the project's own floorplan check holds its width over its height between 2.8 and 3.2. From south to north it holds a strip of top logic 10 um tall, the row of eight tiles, a channel of 8 um for the ``coef_`` and ``cal_`` buses, and a north region of about 90 um for the SRAMs, the capture unit and the RLS engine. The tile row spans the core from its west to its east edge, with gaps of about 11.6 um between tiles, so that no channel beside a tile is wider than 12 um.

ASAP7 is a FinFET process in which fins and gates each run one way across the die, so no macro is turned by 90 degrees. The five SRAMs stand upright in a group at the centre of the north region (flow/rxbf/macros.tcl). West to east they are ``snapshot_ram0`` with its pins east, a logic gap of 28 um, ``covariance_ram0`` above ``coefficient_ram`` with their pins west, ``covariance_ram1`` back to back with them and its pins east, a second logic gap, and ``snapshot_ram1`` with its pins west. Every pin edge faces a logic gap and none faces the back of another macro. The capture unit, the snapshot arbiter and the RLS engine are placed about the SRAMs by timing-driven global placement, without a placement region. A region was tried and taken out, because the tools could not serve it: given to global placement among the fixed tiles, it made the placer diverge (GPL-0305, the region's free area counted negative against every fixed macro of the die), and applied for legalisation only, it tripled the wirelength of the placement (205% more HPWL). Global placement alone kept the engine within about 110 um of the die's centre on either side, over the north region (runs/top_place.rst).

Pins on the south edge run, west to east: lanes 0 to 3 (each lane's 16 pins under its tile, I bits then Q bits, LSB first), the control, clock and reset group, the ``m_axis_`` group, then lanes 4 to 7. The scan pins are on the north edge, each chain's pair above its tile. The order is kept in flow/rxbf/pin_order.txt, which the pin script reads. The south strip holds the pin registers and lane feeder under each tile, the control broadcast and reset synchroniser at the centre, and the beam adder. Each quad of tiles (tile0 to tile3, tile4 to tile7) is reduced in cycle 17 to a sum and a carry, which are registered between its four tiles, and the root joins the two quads and adds the final sums in cycle 18 (review row R26). The placer puts the carry-save levels and the quad and root registers along the strip; no script holds them. Holding the root registers in eight columns under the ``m_axis_`` pins made the centre of the strip overflow in global routing, where every partial sum converges (runs/top_place.rst).

Inside each tile a script places the band and steering pipeline registers in bit-sliced columns, one column per register bank and one bit per row slot, and the rest of the logic is placed around them (flow/rxbf_tile/columns.tcl). The tiers sit at fixed fractions of the core height, so the script follows the tile's outline. After routing no scripted register may lie more than 1 um from its slot. The tile's halo pins on its west and east edges are at matching heights, so that each halo wire runs straight across its gap.

Sizes
-----

The first estimate before synthesis was a tile of 26,000 cells and a top of 16,000 own cells, about 224,000 cells in all. The locked cell ceilings were set at twice those estimates. The first full pass (tile-route-1 and top-route-1) gave the sizes that revision 2 of the floorplan is built from.

The tile of release 1.2 synthesises to 27,598 cells and routes to 4,262 um2 of standard cells (clean-7), so its core at 58% is 7,348 um2. At 1,294 sites (69.876 um) by 390 rows (105.300 um) plus the margins, the die is 70.956 x 106.380 um (7,548 um2), within the goal of 7,850 um2. The flow derives the core from the routed area of the earlier run (``RXBF_ROUTED_AREA``), not from a growth factor over synthesis. Release 1.0's tile routed to 4,411 um2 and had 404 rows (109.080 um); release 1.2's first layout kept that core and reached only 55.9%.

The top's own logic synthesises to 40,581 cells, not the 16,000 first estimated. The RLS engine takes about 28,700 of them. Its master coefficients are kept at 16 bits for I and Q, because a 12-bit master rounds the small late updates to zero. The P entries need a 28 x 16-bit complex multiplier, and two rows are in flight, without which a pass would not fit in 3,000 cycles (a single row in flight takes about 110 cycles a row). That is the corrected planned size, and the engine is neither padded nor cut.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells (synthesis)
     - locked ceiling
     - note
   * - ``rxbf_tile``
     - 27,745
     - 52,000
     - under the ceiling
   * - ``rxbf`` own logic
     - 40,581
     - 32,000
     - over the ceiling, which the size check allows up to 1.5 times (48,000)
   * - whole macro
     - 262,541 (8 x 27,745 + 40,581)
     - 448,000 (8 x 52,000 + 32,000)
     - 224,000 first estimated

The top's core holds the tiles (8 x 7,548 um2), the SRAMs (4,565 um2) and the top's own cells (6,838 um2 routed in top-route-1), 71,789 um2 in all, which at 52% is a core of 138,056 um2 (788 rows). The core is as wide as the tile row (650.268 um), and the south strip (10 um), the tiles, the coefficient channel (8 um) and the north region (90 um) need 794 rows (214.380 um), so the die is 651.348 x 215.460 um (140,339 um2, 3.02:1), within the goal of 144,000 um2. The north region holds the 84 um snapshot SRAMs upright. With release 1.0's taller tile the core was 810 rows (218.700 um) and the die 651.348 x 219.780 um (2.96:1).

Final outlines
--------------

The RTL is frozen at the commit that adds this section, and later RTL changes need a reason from a report, a review or a failing test. The routed databases have the outlines derived in `Sizes`_.

The RTL has changed since in three steps. The first is the beam adder below. The second is release 1.1's pass refusal: the pass control abandons a pass that the engine refuses (review row R32). The third is release 1.2's six changes: coefficient reads pass during a covariance reset; no data register's clock gate has a reset term; the steering complex products are 23 bits wide; a stop or start that reaches the engine with a pass's last write acts on that pass; with fewer than five diagonals the engine treats a tap outside the band as outside the array; and keep attributes hold the lane feeders' broadcast and reset copies, the top's reset register and the tile's band-select copies through synthesis.

The beam adder's paths from the partial sums of ``tile0`` and ``tile1`` missed setup by up to 59.1 ps on 24 endpoints in the sign-off of top-route-3b, whose clock tree is balanced, after placement by level and a balanced tree had both missed (review row R26). The adder now registers each quad of tiles in carry-save form between its four tiles in cycle 17, and the root joins the two quads and adds the final sums in cycle 18. The root's final adder is a carry select of two 14-bit halves, since one 28-bit adder left the root's path at -6.0 ps after placement (runs/top_place.rst). The register stage moves from the root's carry-save output to the quads, so the latency from sample to beam stays 20 cycles, and the specification, the model and the bench stand unchanged; the beam adder's unit test and the top's bench run on the new RTL.

Power
-----

The tile's grid runs from the M1 rails to M5 straps, and its supply pins are on M5. The top's grid has M6 and M7 straps that reach the tile and SRAM pins, and an M8 and M9 mesh fed from bumps over the macro. Signals stay on M1 to M5 in the tiles and on M1 to M7 at the top. The 3% static IR budget is split into 1% inside the tile and 2% at the top, since the drops add. Each SRAM counts 3 mW when active.

The M8 and M9 mesh has a VSS and a VDD strap 1.6 um wide every 25 um in each direction, centred on the die so that a 16 um pad on the outermost pairs ends 4 um inside it. Each bump is centred on a crossing of its own supply's M8 and M9 straps, and the two supplies alternate in a checkerboard over every crossing of a pair row and a pair column, 104 pads each on the revision-2 die. Sign-off feeds each pad at five points along its strap (signoff/rxbf.bumps.toml, written by scripts/bumps.py from the floorplan database). In the first floorplan the VSS pads sat over VDD's M8 straps, so VSS current ran along the thin M9 strap to its own vias, and VSS dropped twice as much as VDD (runs/top_ir.rst). Each SRAM gets M5 pairs every 2 um over its body, tied to its M4 stripes and up to M6 and kept 1 um clear of its pin column, since the M6 straps run along its M4 stripes and never cross them. The tile is fed through its M5 pins. flow/rxbf/ir_estimate.tcl estimates the drop of a placed top before routing; it is a flow estimate, not sign-off.

.. include:: calibration.rst
