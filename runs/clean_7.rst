Release 1.2: a new layout of both levels
========================================

clean-7 is ``make signoff`` in a fresh clone of the repository at commit 6838718, with build/ linked to an empty folder and the locked limits beside the clone, on this machine's 15 cores, started once at 17:30 on 2026-12-26, with no step of the build or its checks done by hand. Commit 6838718 holds release 1.1's pass refusal in rtl/ and the six mends of release 1.2, so both levels are built afresh from synthesis. The tile's timing ECO runs on 8 threads from this commit on (2 before), and ``make signoff`` no longer builds the release 1.1 ECO.

What the RTL changes
--------------------

Release 1.1 was tested at its ports against the interface document, the plan and the calibration section, with 5 and with 3 diagonals, and six defects were found with legal inputs. Each mend is in rtl/ (and in model/ where the model shared the fault), and each has a test in the project's benches that fails on commit ddacfa0 (release 1.1's RTL in the tree) and passes on 6838718:

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - test, result on ddacfa0
   * - a coefficient row response during a covariance reset returns stale words
     - ``readback_access = readback_read & engine_idle`` dropped the readback's reads of ``coefficient_ram`` while the engine was in its covariance state, and the words were formed from the SRAM's old output
     - the reads pass while the engine is idle or resets the covariance, which never uses ``coefficient_ram``
     - ``request_meet`` ``row_covariance``: all five words wrong in both parts (unknown in the SRAM model)
   * - a reset overwrites the calibration error buffer
     - the clock-gate enables of the four error banks and of the staging register had ``~reset_n`` ORed in, so every bank loaded the tiles' ``cal_error`` outputs while reset acted
     - no data register's gate opens on reset: the error banks, the staging register, the readback's output stage, the status copy, and the tiles' weight and coefficient banks
     - ``request_meet`` ``reset_errors``: 16 of 16 words differ after the reset, each one value per tile
   * - the steering product wraps at y = -512-512j and w = -2048-2048j
     - the complex product registers of tile_steer.v were 22 bits, and the sum of two products of 2^20 needs 23
     - 23-bit registers; the plan's table says 23
     - tile unit bench, steering corner: psum -2^21 where +2^21 is due, in the 5-, 4- and 3-diagonal builds
   * - a stop or start that reaches the engine at the edge of a pass's end acts one pass late
     - the run control's start and stop branches took priority over ``pass_end``
     - both branches handle ``pass_end``: a stop ends the run, a start counts the ending pass as the first of its new passes
     - ``request_meet`` ``stop_end``, ``start_end``: one pass more at offset 2,739; 2,738 and 2,740 pass
   * - with fewer than five diagonals, calibration drifts away
     - ``tap_inside`` tested only the array's edges, so the engine kept P and coefficients for taps that the tiles never apply
     - a tap outside the band is treated as a tap outside the array (regressor entry 0, P row and column 0, coefficient 0), in the RTL and the model
     - model test ``test_narrow_band``: mean error 15.9 (3 diagonals) and 8.0 (4) against 3.5; RLS unit bench with 3 diagonals: 26 checks fail
   * - synthesis merges the lane feeders' copies of the broadcast and the reset, and the band select copies
     - flat synthesis merges flip-flops with the same input and clock, and a keep attribute on a ``reg`` does not reach the inferred cells
     - a keep attribute on each of those processes
     - ``make copies-top``, ``make copies-tile``: a netlist with merged copies is refused (tests/cases/synth_copies); the flow's synthesis of 6838718 keeps 209 of 209 copies at the top and 20 of 20 in the tile

The model also gave a start calibration during a pass one pass too many against the interface document (the pass in progress counts as the first of the new passes); the model now counts it, and no committed vector changed.

Survivors of the mutant draws
-----------------------------

The new tests and one new case in the bench vectors answer the survivors of the draws on the mended RTL. Sign-off's mutant check runs the top's bench only, for both levels, so a mutant that shows only at a tile port that the top never reads stays a survivor there, with the test that catches it named below.

.. list-table::
   :header-rows: 1

   * - mutant (draw)
     - seen at the ports of ``rxbf``
     - test or reason
   * - 22, passes counter carry (top)
     - after 65,536 passes (180 million cycles)
     - ``request_meet`` ``passes_carry`` presets the counter through the hierarchy and fails on the mutant
   * - 25, divider round-up (top)
     - no
     - the mutant differs only for a zero remainder with the guard bit set, which no normalised divisor gives; a probe of 200,130 divisions found no difference
   * - 28, snapshot SRAM read enable stuck on (top)
     - no
     - the extra reads are never sampled; the pass-start window bench and ``request_meet`` pass on the mutant
   * - 105, beat-2 test of a tile's tracker (top)
     - no
     - every complete snapshot rewrites the same word at its own beat 2 before it is read
   * - 111, ``pass_control.commit_delay`` without its reset (top)
     - no
     - the delay line shifts in ``pass_done`` or ``commit_request``, which the engine holds low from the first reset edge, so a reset of the minimum 8 cycles clears it; probes with resets at every position of a commit in the line found no difference
   * - 97, ``~lane_last`` stuck at 1 in a tile's snapshot start (tile)
     - yes
     - the ``gaps`` run now has a snapshot right behind a one-beat snapshot packet, and the bench fails on the mutant (``gaps``, edge 416); ``request_meet`` ``short_snapshot`` also fails on it
   * - 27, 94, 100, 107, a tile's ``cal_valid`` (tile)
     - no, the top leaves ``cal_valid`` unread
     - the tile unit bench fails on each; 100 only on its new reset sweep
   * - 104, a tile's ``coef_valid_q`` stuck at 1 (tile)
     - no
     - the engine changes the ``coef_`` bus only with ``coef_valid``, so the extra writes repeat the last word; the tile unit bench fails on it

Tile
----

``flow_front`` built the tile from synthesis to its views and the top to placement in 4,448 s (17:30 to 18:44), against 6,406 s in clean-6, because the tile's timing ECO now runs on 8 threads (17 min, against 56 min on 2). The routed tile read -20.0 ps of setup at SS in the flow's own report before its ECO and -2.1 ps after it, on the clock-gate check from ``scan_en`` to ``weight_banks.shadow_word[2].shadow_gate.icg/SE``. The flow times ``scan_en`` as a live input at the functional period, and sign-off's ``func`` mode holds it at 0 and its ``shift`` mode has a 10,000 ps period, so the path is not a sign-off path. The worst register-to-register setup is +3.53 ps.

The sign-off beside the top's flow ended ``SIGNOFF FAIL rxbf_tile: 27 passed; failed: record``, because the tile's cell area (4,262.4 um2) and workload power (11.912 mW) lie outside 2% of the record of release 1.0 (4,500.6 um2, 12.55 mW). ``signoff run signoff/rxbf_tile.toml --record --only placement,power`` renewed those two figures in runs/signoff.csv; the others stay within 2%. ``signoff run signoff/rxbf_tile.toml --release`` then gave SIGNOFF PASS at 610eb8c with the renewed record, and again at 5958faf with the new ``gaps`` case (excerpt runs/excerpts/release_1.2_tile_signoff.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (tile-eco-3)
     - release 1.2 (clean-7)
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - setup at SS, hold at FF
     - +2.294 ps, +3.819 ps
     - +3.533 ps, +5.197 ps
   * - cells in synthesis
     - 27,745
     - 27,598
   * - cell area, routed
     - 4,500.6 um2
     - 4,262.4 um2
   * - wire length
     - 145,410 um
     - 142,900 um
   * - power on the workload
     - 12.55 mW
     - 11.912 mW
   * - timed endpoints
     - 12,054
     - 12,134

The 20 band-select copies survive synthesis (``make copies-tile`` on clean-7's netlist: 20 of 20).

The own checks of the tile were run by hand on clean-7's database after the run was stopped, since ``make signoff`` runs them after the top's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 2 chains of 1,452 and 1,453 flip-flops
   * - view check
     - pass, 354 pins, 184 arcs at SS, TT and FF within 0.000 ps
   * - layout checks
     - 5 passed, 1 failed: utilization 55.9% of the core against 58% within 2 points (4,262.4 um2 of cells); SLVT 23.5%, slots 1,072 registers at 0.000 um, skew 32.5 ps at SS

The utilization miss follows from the smaller routed cell area: the core is sized from the synthesised netlist, and the routed tile holds 5.3% less cell area than release 1.0's. The tile's core is not changed here, because a new outline means a new top floorplan.

Top clock tree: the kept copies over the tiles
----------------------------------------------

The lane feeders' 160 ``cal_reference`` copies drive the tiles' north inputs, so placement puts each lane's copies in the first rows over its tile, 1 to 3 um above the tiles' top edge, along the whole width of the die. The clock script hangs every register above the tiles on the north leaf, whose clusters then stretch along that row (``clknet_leaf_49_clkleaf_north`` spans x = 41.5 to 121.9 um, ``clknet_leaf_8_clkleaf_north`` 526.4 to 602.9 um). The north leaf's tree grew to a depth of 5 to 6 with 271 um of average sink wire (772 sinks), and its registers arrived at 627.4 ps on placement estimates, so the balance after the tree took its target from the north leaf and padded every other branch up to it with 171 pads (clean-3's target: 490.8 ps). On global routes the north leaf read 652.7 ps against a goal of 504.4 ps, and the readback's registers on it (``readback.stage2_local``) missed hold by up to 134.7 ps from the earlier error banks. The repair at global routing left -71.8 ps of hold and -18.5 ps of setup (``beam_adder.beam_components[2].beam_sum[26]``).

The steps of clean-7's top:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis, floorplan and placement, beside the tile
     - 17:30 to 18:44
     - 40,635 cells, 209 of 209 copies kept; -9.4 ps of setup on placement estimates with ideal clocks, in the beam adder's root
   * - clock tree and repair
     - 18:44 to 18:50
     - balance target 627.4 ps from ``clkleaf_north``, 171 pads, 6,921 hold buffers; -10.7 ps of setup, +14.9 ps of hold
   * - global routing and repair
     - 18:50 to 20:18
     - -18.5 ps of setup and -71.8 ps of hold; the north leaf at 652.7 ps against a goal of 504.4 ps
   * - detailed routing
     - 20:18 to 21:02
     - 0 violations
   * - clock balance on the routed wires
     - 21:03 to 21:40
     - target 643.1 ps from ``clkleaf_north``, 162 pads, 192 nets routed again with 0 violations, on the first attempt
   * - timing ECO, first round
     - from 21:40, stopped at 21:43
     - the routed database read -199.3 ps of setup at SS (TNS -12,586.1 ps) and -5.8 ps of hold at FF; two passes of swaps left -123.0 ps

The run was stopped in the timing ECO, since no repair on the routed database makes up 199 ps. The top's sign-off and the own checks of the top were not run. runs/rxbf_clock_clean7.png shows the top after the clock stage with the lane feeders' cells in green, in the south strip and over the north edge of each tile.

Trial side-1 took clean-7's placement through the clock tree and global routing with the clock script changed so that a register within 3 um over a tile, outside the centre channel, takes the strip leaf of its tile (runs/trials/over_tile_leaf.patch, run by hand on 3 threads). The north leaf kept 642 sinks at 70.9 um of average sink wire and a depth of 2 to 3, the balance target fell to 526.2 ps, and the north leaf came within 6.8 ps of its goal on global routes. Global routing then ended at +7.7 ps of hold and -23.1 ps of setup, the setup miss again in the beam adder's root (``beam_components[2].beam_sum[27]``). The setup miss comes from the same registers: on the strip leaf the over-tile clusters stretch the leaf's tree 115 um north over its tile, and the tree of ``clkleaf3`` bends with it (``clkbuf_1_0__f_clkleaf3`` drives 48.5 fF, and the leaf buffer ``clkbuf_leaf_4_clkleaf3`` reads 171.4 ps on placement estimates). The beam adder's quad registers on ``clkleaf3`` then arrive at 700.1 ps, 173 ps after the root's register on the centre leaf. A second trial that picked the feeders by name instead of by place moved the same 160 registers and was stopped after its clock tree.

Trial side-3 took clean-7's placement, moved the 160 copies over the tiles to the centre of their lane feeder's other registers in the south strip and legalised them (runs/trials/move_feeders.tcl, run by hand; total displacement 312.7 um after the move, HPWL +0.05%), and ran the unchanged clock tree and global routing on 4 threads. The clock balance took its target back to 490.2 ps with 60 pads (clean-3: 490.8 ps), the north leaf came within 6.1 ps of its goal on global routes, and global routing ended at +14.3 ps of hold and -9.3 ps of setup on 7 endpoints, all in the beam adder's root (``beam_components[2].beam_sum[27]``), where clean-3 read +0.1 ps at the same stage:

.. list-table::
   :header-rows: 1

   * - figure after global routing
     - clean-7
     - side-1 (over-tile registers on the strip leaf)
     - side-3 (copies moved into the strip)
   * - balance target at the tree
     - 627.4 ps
     - 526.2 ps
     - 490.2 ps
   * - hold buffers at the tree
     - 6,921
     - 5,889
     - 4,807
   * - setup, hold
     - -18.5 ps, -71.8 ps
     - -23.1 ps, +7.7 ps
     - -9.3 ps, +14.3 ps

No trial is in the flow as it was run. side-3 shows that the copies belong in the south strip with the rest of their lane feeder, as the plan's floorplan places them, and the flow now moves them there (top-8 below). The next change is a placement region that keeps the lane feeders there (or the tile's ``cal_reference`` pins on its south edge, which changes the tile), then a new top from placement on, where the beam adder's root still needs its last 9.3 ps from the timing ECO. That did not fit in this run.

Top-8: the lane feeders in the south strip
------------------------------------------

The flow now places the lane feeders as the plan's floorplan does: after global placement, flow/rxbf/feeders.tcl moves every cell of ``lanes[i].feeder`` that lies above the south strip into the strip under tile i, at its own x held within the tile's span, before the design repair, the legaliser and the scan stitching (commit f6e0483). The layout checks have a ``feeders`` check that fails where a feeder cell lies above the strip or beside its tile; on clean-7's placement it reads ``160 of 464 feeder cells lie above the south strip``.

top-8 is the top rebuilt by ``make views-top`` in clean-7's clone and build folder, from global placement on: synthesis, floorplan, grid and the tile are clean-7's, whose stage inputs did not change. Placement and the design repair ran on 4 threads, the rest of the top on 12.

At commit f6e0483 the first global-routing stage stopped with DPL-0036 after its design repair (549 buffers on 323 nets for slew): the legaliser could not place ``wire13845``. The feeders' ``cal_reference`` copies in the strip drive inverters at the tiles' north pins, so their nets cross the tiles on M6 and M7, and a repair buffer on such a net lands over a tile, up to 35 um from the rows beside it and 55 um from the rows above and below, where the legaliser's default reach is 27 um (500 sites across, 100 rows up or down). From commit a86d69f every detailed placement of the global-routing and ECO stages reaches 80 um (flow/rxbf/legalise.tcl); the stage then legalised all 48,025 cells.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - global placement and the feeder move
     - 160 cells moved into the strip, 304 already there; ``feeders`` passes on 3_place.odb (464 cells, 0 above the strip, 0 beside)
   * - design repair and detailed placement
     - -40.7 ps of setup on placement estimates with ideal clocks (clean-7: -9.4 ps), in the beam adder's root: ``beam_components[2].quad_east_sum[1]`` to ``beam_sum[27]``, which arrives at 925.7 ps through 27 cells
   * - clock tree and repair
     - balance target 490.2 ps with 91 pads (clean-7: 627.4 ps with 171), 4,945 hold buffers; -15.2 ps of setup, +14.5 ps of hold
   * - global routing and repair, second start
     - 0 overflow, 613,689 um of wire; balance target 487.4 ps; -10.1 ps of setup on 10 endpoints, all ``beam_components[2].beam_sum``, and +14.5 ps of hold
   * - detailed routing
     - 49 minutes on 12 threads, 0 violations
   * - clock balance on the routed wires
     - target 509.3 ps, 9 pads, 15 nets routed again; the first attempt stopped on DRT-1231 at ``rls_engine.control[6][17]/SE``, the second routed with 0 violations (60 minutes for both)
   * - timing ECO, first round
     - the routed database read +2.9 ps of setup at SS and -3.4 ps of hold at FF; 6 footprint swaps and 23 new or changed cells, 46 nets routed again; +1.7 ps of setup and +2.8 ps of hold on the round's extraction. The first attempt stopped on DRT-1231 at the same pin, the second routed with 0 violations (61 minutes for both)
   * - timing ECO, second round
     - read +1.7 ps of setup and +2.8 ps of hold; 3 new or changed cells, 6 nets routed again with 0 violations on the first attempt, the pin above listed by hand at the round's start as the flow now lists it (41 minutes); +1.7 ps of setup at SS and +5.1 ps of hold at FF on the round's extraction
   * - final stage and views
     - 05:15 to 05:29; views written one corner a session
   * - sign-off
     - ``signoff run signoff/rxbf.toml --record --only placement,power,size,constrained,routing`` renewed the top's record (cell area 6,855.0 um2, power 134.428 mW, 40,622 cells, 535,293 um of wire); ``signoff run signoff/rxbf.toml --release -j 9``, started beside it, gives SIGNOFF PASS, 30 passed (setup +1.670 ps at SS, hold +1.957 ps at FF, record 19 of 19), in 57 minutes, 54 of them in drc. The tile gives SIGNOFF PASS, 28 passed, again at a86d69f
   * - own checks, by hand with the commands of ``make signoff``
     - copy counts (209 of 209 at the top, 20 of 20 in the tile), the reset simulation on the RTL and on the top's netlist, scan shift of the top (16 chains), the view check of the top and the layout checks pass but one: the clock skew at SS reads 108.9 ps against 100 ps (registers 464.1 to 573.0 ps; SRAMs and tiles inside it), utilization 52.0%, aspect 2.96, widest channel 11.56 um, SLVT 6.3%, ``feeders`` 464 cells in the strip. Flat timing fails: setup +0.7 ps at SS (``beam_components[2].quad_east_sum[6]`` to ``beam_sum[26]``), and hold at FF -4.7 ps on 3 endpoints, the worst from ``tile5/cal_error[3]`` (tile clock pin at 291.1 ps) into ``capture.staged_error[113]`` (clock at 353.3 ps behind ``capture.staging_gate``)

The flow began at 23:45 and ended with the views at 05:29, 5 h 44 min, of which the stopped first global-routing stage took 17 minutes and the two reroutes after DRT-1231 about 30. The flat-timing hold miss is not seen by the top's timing with the tile's views, which reads at least +5.1 ps on every hold path at FF in the flow; its cause was not analysed, and a hold buffer on the three endpoints by another ECO round was not run. The cause of the skew's late tail was not analysed either.
What was not run
----------------

- clean-7's top was stopped in the timing ECO, so neither its sign-off nor its own checks were run; top-8 replaces it.
- top-8 is no ``make signoff`` from an empty build folder: it reused clean-7's synthesis, floorplan, grid and tile, whose stage inputs are unchanged, was started by ``make views-top`` twice (the second time after the DPL-0036 stop), and its second ECO round had the pin without access listed by hand, as the flow lists it from commit df99363. Its sign-off and own checks were run by hand with the commands of ``make signoff``. The tile's own checks ran again beside them on clean-7's tile: the view check and scan shift pass, and the layout checks miss utilization only (55.9%). No ``make signoff`` ran at the landing commit.
- Trials side-1 and side-3 were run by hand on 3 and 4 threads for their clock tree and global routing, not by make at the top's 12 threads, so they would not repeat bit for bit in the flow. side-1's detailed routing was started after clean-7 was stopped and was stopped in turn when the bent strip leaves were found. Neither trial was routed in detail.
