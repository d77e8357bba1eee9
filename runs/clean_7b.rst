Release 1.2: the second layout
==============================

clean-7b is the second layout of release 1.2's RTL (commit 6838718). It mends two misses of the first layout (clean-7's tile and top-8): hold at FF on the paths from the tiles' ``cal_error`` into the capture stage's staging register, which flat timing found and timing with the tile's views did not, and the tile's routed utilization, 55.9% against its 58% target. It was built in clean-7's clone and build folder by ``make views-tile`` and ``make views-top``, so both levels' synthesis stood from clean-7 (their inputs are unchanged), the tile was rebuilt from its floorplan at commit 3be0e4c, and the top from its floorplan at commits 0f37f7f and 3bb7741. It is not one ``make signoff`` from an empty build folder.

Hold across the tile boundary
-----------------------------

Flat timing of top-8 with clean-7's tile read hold at FF -4.7 ps from ``tile5/cal_error[3]`` into ``capture.staged_error[113]``. The top timed with the tile's fast view, as the flow's repair and sign-off do, read the same path at +5.9 ps (OpenSTA on top-8's routed database and SPEF, constraints/rxbf.sdc in ``func`` mode, FF libraries, the tile's fast view). The 10.6 ps lay in the view's clock-to-output arc of ``cal_error[3]``: the flat path reaches the tile's pin 166.7 ps after the tile's clock pin with the early derate, where the view, read at the net's load and derated alike, gave 183 ps. The capture side is the same in both.

Tile sessions of the view writer on clean-7's routed tile at FF, without derates, found three faults in write_timing_model's clock-to-output tables:

.. list-table::
   :header-rows: 1

   * - fault
     - evidence on clean-7's tile at FF
   * - the SDC's ``set_load`` on the port is counted into every value
     - the table of ``cal_error[3]`` at 1.44 fF reads 176.83 ps when the view is written with no load on the port, 182.34 ps with the SDC's 4 fF and 189.70 ps with 10 fF
   * - every table is built from the latest arrival
     - with no load, ``cal_error[3]`` rises at the pin 167.2 ps after ``clk`` at the earliest and 175.0 ps at the latest (the same cells; the Liberty's pin capacitances differ between early and late); the table gives the latest
   * - the wire between the output driver and the pin is left out of the load's effect
     - at 2.5 times the SDC's load, with the other two faults mended, the tables still read up to 1.7 ps early on ``halo_west_out[31]`` and ``psum`` ports; the writer's error reached 45 ps on ``psum_beam1_i[5]`` at 120 fF

The inputs' setup and hold arcs agree with the routed figures (``cal_reference[3]`` hold 73.648 ps routed, 73.648 ps in the view), and the driving cell on the data inputs does not change them.

Since commit 0f37f7f the views step writes each view with no load on the outputs, measures the routed arrivals of every clocked output with no load and at 1, 2, 3 and 6 times the SDC's load, and moves each cell_rise and cell_fall table onto them by a correction that is exact at each of these loads (flow/lib/early_arcs.tcl): the earliest arrivals in the fast view and the latest in the slow and typical views. The placement-stage views that the top's floorplan and placement read are written the same way. The top's nets on the tile's outputs in top-8 reach 22.7 fF on a 4 fF port and 50.7 fF on a 20 fF ``psum`` port, within the measured loads.

With the new fast view of clean-7's tile, the same top-8 session reads the path at -6.0 ps, 1.3 ps below flat timing; the rest of the difference is the clock's slew at the tile's pin, which the view takes as 0. The view check now compares clock to output at the SDC's load and at 2.5 times it, against the earliest arrival for the fast view. On clean-7's tile views it fails at all three corners (``liberty fast``: 112 failures, ``cal_error[0]`` rising 183.41 ps in the view against 170.27 ps routed; ``slow``: 109; ``typical``: 97). On new views of the same tile it passes at FF (worst 0.954 ps) and misses by 0.018 ps at SS, on ``psum_beam0_i[0]`` at 50 fF, where the correction runs straight between 40 and 60 fF.

Tile
----

The tile's core is sized from clean-7's routed cell area (``RXBF_ROUTED_AREA`` 4,262 um2, was release 1.0's 4,411 um2) at the 58% target: 1,294 sites by 390 rows (69.876 x 105.300 um), and the die is 70.956 x 106.380 um (7,548.3 um2), 3.78 um shorter than before. The flow ran from the floorplan to the views in 66 minutes on 4 threads to placement and 8 after.

.. list-table::
   :header-rows: 1

   * - figure (layout checks)
     - clean-7
     - clean-7b
   * - routed standard-cell area, utilization
     - 4,262.4 um2, 55.9%, missed
     - 4,265.4 um2, 58.0%, passes
   * - SLVT share
     - 23.5% of 32,037 cells
     - 24.1% of 32,051 cells
   * - clock skew at SS (insertion)
     - 32.5 ps (217.4 to 249.9 ps)
     - 29.5 ps (218.5 to 248.1 ps)
   * - requirement 9, scripted registers
     - 1,072 at 0.000 um
     - 1,072 at 0.000 um

The first ``signoff run signoff/rxbf_tile.toml --release`` failed only the record check, on the core and die areas that the new core changes on purpose (7,357.9 against 7,622.1 um2 and 7,548.3 against 7,816.5 um2, within 2%). ``signoff run signoff/rxbf_tile.toml --record --only placement`` wrote the new areas and cell area into runs/signoff.csv, and the second release run, at commit bb7f8df, gives SIGNOFF PASS, 28 passed: setup +7.164 ps at SS, hold +6.339 ps at FF, 11.928 mW on the workload, 143,190 um of wire.

Own checks of the tile, run by hand with the commands of ``make signoff``: the layout checks (all six pass, figures above), scan shift (2 chains of 1,452 and 1,453 flip-flops), the copy count (20 of 20) and the view check (LEF and Liberty at SS, TT and FF pass; worst difference 0.980 ps at SS, 0.900 ps at FF and 0.960 ps at TT, each at 2.5 times the SDC's load on a ``psum`` port) pass.

Top
---

The top was rebuilt from its floorplan by ``make views-top`` at commit 3bb7741 and, from the timing ECO on, at commit d4b79d5.

- Floorplan: the south strip, the shorter tiles, the coefficient channel and the north region need 794 rows, more than the 788 that the area at 52% asks, so the core is 650.268 x 214.380 um and the die 651.348 x 215.460 um (3.02:1). The floorplan check passes (utilization 50.8% before routing). The bumps were written again from this floorplan: 104 pads of each supply on the re-centred mesh.
- Placement stopped once with DPL-0036 on ``wire9005``, a BUFx6f of the placement's own repair that landed 33 um inside tile7, beyond the legaliser's default reach of 27 um. From commit 3bb7741 the placement stage's detailed placement reaches 80 um, as global routing's and the ECO rounds' do. The placement then read -49.4 ps of setup with ideal clocks, on the beam adder's root.
- Clock tree: 5,458 hold buffers; the flow read -30.8 ps of setup and +14.8 ps of hold after it.
- Global routing: no overflow; setup -28.4 ps on ``beam_components[0].beam_sum[24]``, hold +15.0 ps. Its hold repair buffered paths from the tiles' ``cal_sample`` into ``capture.staged_sample`` (-11.7 ps before the repair), which the tiles' new fast views show.
- Detailed routing: 0 violations after about an hour on 12 threads.
- Clock balance on the routed wires: target 510.9 ps, 13 pads. Its router stopped once with DRT-1231 on ``status.shadow_word3[15]/D`` and routed at the second attempt.

Timed in ``func`` mode on the routed database before the balance (OpenSTA, its own extraction read at SS and FF), the top missed setup by 51.2 ps from ``beam_components[0].quad_east_sum[2]`` into ``beam_components[0].beam_sum[24]``. Its cells are SLVT already, and the capture register's leaf of the centre branch clocks about 50 ps before the launching leaf of the tile-3 branch, while the paths out of ``beam_sum`` keep more than 500 ps. The first ECO round's Vt swaps and sizing cannot take back that much, so from commit ea75013 the round first pads the clock pins of the registers that miss setup (flow/rxbf/skew.tcl), within the setup slack of their paths out and the hold slack into their D and SE pins at FF. On the same routed database two rounds of pads (16 registers) took the worst setup to -0.7 ps, on ``readback.stage2_local[20]``, whose hold at FF left no room for a pad.

The layout checks on the routed database failed ``feeders``: global placement had put four control registers of ``lanes[0].feeder`` under tile1, up to 24 um beyond tile0's span and the channel, and five of ``lanes[7].feeder`` under tile6. flow/rxbf/feeders.tcl moves only the cells above the strip. From commit d4b79d5 the ECO round's first repair call moves every lane-feeder cell beside its tile back into the strip under it (flow/rxbf/strays.tcl), and the round legalises it and routes its nets again; feeders.tcl itself is unchanged, so the global placement of this layout stands.

The first run of the timing ECO round with these steps, at commit d4b79d5, moved the nine lane-feeder cells and then crashed in dbInst::create on its first pad: eco_top.tcl sources balance.tcl before the round loads the design, so the pad master that balance.tcl looks up was empty. From commit a7d4cfc the skew step looks the master up itself, and the round was started again from the clock balance's database.

CI (``.ci/run`` with an empty HOME, in a fresh clone) passed at commit 1e9b8f2 (19 passed, 1,420 s beside the top's detailed routing) and at commit 1e2cc7e (19 passed, 1,145 s beside the clock balance).

The restarted round read -29.0 ps of setup and -16.9 ps of hold at FF on the balanced top's extraction, made 41 footprint swaps, moved the nine lane-feeder cells, padded 11 registers in two rounds, inserted 188 hold buffers, and read +5.2 ps of setup and +5.0 ps of hold with the changed nets estimated from placement. It was in its detailed route (5,058 violations after the first pass, 424 nets and 2,846 neighbours) when the session's work landed, so its routed result, the second round, the final stage, the views, sign-off and the own checks of this top are not recorded here.

clean-8: the second layout from an empty build folder
-----------------------------------------------------

clean-8 is ``make -j2 views`` in a fresh clone at commit 3aa81c4, with build/ linked to an empty folder on a new machine of the same kind (15 cores), started at 22:28 on 2026-12-27. Commit 3aa81c4 is a0ba040 with ``status.shadow_word3[15]$_DFF_P_/D`` listed from the start among the clock stage's pins without access, where clean-7b's balance had stopped once with DRT-1231. Every stage repeated clean-7b's figures where clean-7b has them, so the second layout is the same layout built from committed files alone.

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - tile, synthesis to views (4 threads to placement, 8 after)
     - 23:30
     - equal to clean-7b's tile: 58.0% utilization (4,265.4 um2), skew 29.5 ps at SS, scan chains of 1,452 and 1,453 flip-flops, view check worst 0.980 ps
   * - top synthesis to placement (4 threads), beside the tile
     - 23:03
     - -15.5 ps of setup with ideal clocks on the placement estimates (``beam_components[3].beam_sum[23]``)
   * - clock tree and repair (12 threads from here on)
     - 23:33
     - balance target 489.3 ps, 85 pads in three rounds, 5,458 hold buffers; -30.8 ps of setup, +14.8 ps of hold
   * - global routing and repair
     - 00:12
     - 0 overflow; 1,232 and 156 hold buffers in two repairs; -28.4 ps of setup, +15.0 ps of hold
   * - detailed routing
     - 00:54
     - 0 violations (13,838 after the first pass)
   * - clock balance on the routed wires
     - 01:38
     - target 510.9 ps, 13 pads; the five listed pins' nets routed afresh, 0 violations at the first attempt
   * - timing ECO, first round
     - 02:28
     - read -29.0 ps of setup at SS and -16.9 ps of hold at FF; 41 footprint swaps, 9 lane-feeder cells moved under their tile, 11 registers padded (the worst, ``beam_components[0].beam_sum[24]``, by two pads of 29.3 ps each at SS), 188 hold buffers; 424 nets routed again, 0 violations; +5.1 ps of setup and -5.7 ps of hold at FF on the round's extraction
   * - timing ECO, second round
     - 03:05
     - 19 hold buffers on the first round's extraction; 36 nets routed again, 0 violations; +5.0 ps of setup at SS and +4.7 ps of hold at FF on the round's extraction
   * - final stage and views
     - 03:22 (final stage from 03:06)
     - views written one corner a session

The flow took 4 h 54 min from the tile's synthesis to the top's views. The flow's final report reads +4.99 ps of setup at SS.

Sign-off and own checks of the top ran in the clone with the commands of ``make signoff``, one at a time, from 03:16: ``signoff run signoff/rxbf.toml --release -j 13``, ``signoff run signoff/rxbf.toml --record --only placement,power,size,constrained,routing`` beside it (in the clone only; the record in the repository stays that of the first layout), and then the copy counts, the layout checks, flat timing, scan shift, the reset simulation on both final netlists and the view check. The tile's ``--release`` run and its own checks ran beside the top's flow.

.. list-table::
   :header-rows: 1

   * - check
     - clean-8
   * - tile, ``signoff run --release``
     - SIGNOFF PASS, 28 passed (setup +7.164 ps at SS, hold +6.339 ps at FF, 11.928 mW)
   * - tile, own checks
     - copy count 20 of 20, scan shift (1,452 and 1,453), layout checks 6 of 6 (58.0%, skew 29.5 ps), view check 4 of 4 (worst 0.980 ps)
   * - top, ``signoff run --release``
     - SIGNOFF FAIL, 29 passed, failed: ``clocks`` (below); setup +4.994 ps at SS, hold +4.807 ps at FF, 134.59 mW on the workload, 30,138 endpoints, DRC and LVS pass, record 19 of 19 against the clone's record, which the ``--record`` run beside it had renewed at 03:50
   * - top, copy counts
     - 209 of 209
   * - top, layout checks
     - 6 passed, 1 failed: utilization 51.6%, aspect 3.02, channels 11.56 um, feeders 464 cells in the strip (0 above, 0 beside), SLVT 6.6%; clock skew at SS 154.6 ps (insertion 414.8/503.6/569.4 ps), missed
   * - top, flat timing
     - pass: setup +4.8 ps at SS (``func``), hold +4.8 ps at FF (``func`` and ``shift``, ``capture.staged_sample[38]`` into ``snapshot_ram0``), no pin over a slew or capacitance limit
   * - top, scan shift
     - pass, 16 chains of 1,872 to 1,874 flip-flops
   * - reset simulation on both final netlists
     - pass
   * - top, view check
     - pass: LEF, and Liberty at SS, TT and FF (86 arcs each, worst 0.241 ps at SS)

The hold paths from the tiles' ``cal_error`` into ``capture.staged_error`` that flat timing failed on top-8 pass here: the top's repair and sign-off time them with the corrected fast views, and flat timing's worst hold at FF is +4.8 ps, on another path.

Two new misses are left on clean-8's top, both in the staging clock behind ``capture.staging_gate``:

- Sign-off's ``clocks`` check fails on one pin: ``capture.staged_error[128]$_DFF_P_/CLK`` sees 137.4 ps of slew at TT against 60 ps, in both modes. The register (SDFHx3) hangs on ``net9072``, a 129 um branch net of the staging tree driven by ``wire9073`` (BUFx16f, a buffer of the global-route step's design repair) that also feeds seven leaf buffers, and it sits 92 um from the driver. The nearest leaf buffer, ``clkbuf_leaf_2_capture.staging_clk``, stands 9.4 um from it. The register is a scan chain's end, which the global-route step's chain-end balance had moved off that leaf, and moving it back would leave it beyond the port registers' bound (section clean-9).
- The own skew check reads 154.6 ps at SS. Both tails are staging registers. The leaves under ``clkbuf_1_0_1_capture.staging_clk`` clock them at 414.8 ps (``capture.staged_sample[40]``: trunk 149.4 ps, the gate's balance pads, the gate at 260.2 ps, three tree buffers, leaf 15), and the leaves under ``clkbuf_1_1_1_capture.staging_clk`` at up to 569.4 ps, through ``max_length9074`` and ``wire9073`` (24.8 ps and 56.8 ps) and a leaf buffer of 88.4 ps on a 17.5 fF load. The balance steps level the branch heads and the gate, not the leaves under it. Top-8 read 108.9 ps with the same tree recipe.

Neither miss was mended in this run, so the second layout is not a release, and release 1.2's layout to integrate stays the first.

CI (``.ci/run`` with an empty HOME, in a fresh clone on the same machine) passed at commit 3aa81c4 (19 passed, 16 min 25 s, beside the top's global routing) and at commit 32ff37e (19 passed, 16 min 30 s).

clean-9: the chain end's clock path
-----------------------------------

clean-9 builds the second layout again in a fresh clone on a new machine of the same kind (15 cores), with build/ linked to an empty folder, from 18:29 on 2026-12-28. ``make -j2 views-tile clock-top`` built the tile to its views and the top to its clock tree with the inputs of commit 0be8dc5 (commit 94a4ead had changed only flow/rxbf/grt_balance.tcl, before the stages after the clock tree took their digests). Its global route at 94a4ead was judged on its own database and stopped in the detailed route (below), and ``make -j2 views`` at commit ff0f455 built the top again from global routing on. The tile and the top up to the clock tree equal clean-8's.

Cause of clean-8's slew miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``capture.staged_error[128]`` is the last register of a scan chain, so in the ``func`` mode it lies on a path to a ``scan_out`` port, and sign-off holds it within 47.05 ps of the mean clock arrival of all registers. After the branch balance on global routes, the chain-end balance found it at 575.4 ps against a goal of 527.8 ps (mean 512.8 ps, north region 15 ps later) and moved it ahead of its leaf buffer ``clkbuf_leaf_2_capture.staging_clk``, onto that buffer's input net ``net9072``. That net is a branch of the staging tree: 129 um long, driven by ``wire9073`` and feeding seven leaf buffers. The split of slow clock pins runs before the chain-end balance, so no step looked at the pin again. Moving the pin back onto the leaf would put the register 62 ps after the mean.

Measured on the global routes of the build at 94a4ead (5_1_grt.odb, OpenSTA with the global routes' parasitics at SS), the register's arrival against the mean and its clock slew:

.. list-table::
   :header-rows: 1

   * - clock of ``capture.staged_error[128]``
     - arrival against the mean
     - slew at SS
   * - on the branch ``net9072`` (clean-8)
     - +55.3 ps
     - 265.4 ps
   * - one BUFx12f at the register, fed from the branch (commit 94a4ead)
     - +51.2 ps
     - 12.5 ps
   * - one BUFx2 or BUFx6f there instead
     - +52.5 ps, +49.3 ps
     - 15.1 ps, 12.8 ps
   * - one BUFx12f beside ``wire9073``, fed from the branch
     - +36.4 ps
     - 91.3 ps
   * - one BUFx12f at x 428 um fed from ``wire9073``'s input net
     - +4.2 ps, with ``wire9073`` and every leaf under it 9.8 ps later
     - 35.7 ps
   * - a BUFx12f beside ``wire9073`` fed from its input net, and a second halfway to the register (commit ff0f455)
     - +17.5 ps, with ``wire9073`` 3.4 ps later and leaf 2 unchanged
     - 31.2 ps

The far end of the branch arrives at 530.7 ps with a slow edge, and any buffer there adds about 30 ps, so a buffer at the register cures the slew but leaves the register over the port registers' bound. The build at 94a4ead was therefore stopped in its detailed route. From commit ff0f455 the global-route step clocks such a chain end through a path of its own from the branch driver's input net: a buffer beside the driver and one halfway to the register. Where the branch is not driven by a buffer, the register gets one buffer at its pin. On clean-9's own global routes the register reads +25.1 ps and 18.8 ps of slew at SS, and after the clock balance on the routed wires +20.0 ps and 21.1 ps (the other fifteen chain ends -9.7 to +14.6 ps).

Flow
~~~~

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - tile, synthesis to views
     - 19:15
     - equal to clean-8's tile
   * - top synthesis to clock tree, at 94a4ead
     - 19:19
     - equal to clean-8's: 5,458 hold buffers at the tree
   * - global routing at 94a4ead, one buffer at the chain end's pin
     - 19:54
     - judged on its database (table above) and stopped in the detailed route at 20:07
   * - global routing and repair at ff0f455
     - 20:39
     - 0 overflow; the chain end clocked through ``clksplit_2_6`` and ``clksplit_2_7`` from ``net9073``; 1,232 and 154 hold buffers in two repairs; -28.4 ps of setup, +15.0 ps of hold
   * - detailed routing
     - 21:15
     - 0 violations (13,653 after the first pass)
   * - clock balance on the routed wires
     - 21:40
     - target 512.1 ps, 16 pads; routed at the first attempt
   * - timing ECO, first round
     - 22:11
     - read -28.9 ps of setup at SS and -17.4 ps of hold at FF; 24 footprint swaps, 9 lane-feeder cells moved under their tile, 9 registers padded, 126 hold buffers; 299 nets routed again, 0 violations; +2.0 ps of setup and -4.4 ps of hold at FF on the round's extraction
   * - timing ECO, second round
     - 22:41
     - 23 hold buffers; 38 nets routed again, 0 violations; +3.7 ps of setup at SS and +3.9 ps of hold at FF on the round's extraction, short of the round's 5 ps margin
   * - final stage and views
     - 22:52 (final stage at 22:48)
     - views written one corner a session

The flow took 4 h 23 min from the tile's synthesis to the top's views, with the first global route and its 13 minutes of detailed routing at 94a4ead among them.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

The checks ran in the clone with the commands of ``make signoff``: the tile's ``--release`` run (3 jobs) and own checks beside the top's flow, the top's ``--release`` run (13 jobs) and own checks once its final stage was done, and ``signoff run signoff/rxbf.toml --record --only placement,power,size,constrained,routing`` in a worktree of its own beside them. The record and bumps were those of commit 7f09496. The tile's first ``--release`` run, with the first layout's record, had failed only ``record`` on the core and die areas (7,357.9 against 7,622.1 um2, 7,548.3 against 7,816.5 um2), as `make signoff` at 0be8dc5 does.

The top's first ``--release`` run ended SIGNOFF FAIL with ``routing`` in ERROR: "openroad exited with -9" in one window of its rules check, and the kernel log shows the process killed for memory while the views, flat timing and the ``--record`` run shared the machine. Its other 29 checks passed, ``clocks`` among them. ``make signoff`` runs the top's sign-off alone, and the run was repeated alone on 10 jobs.

.. list-table::
   :header-rows: 1

   * - check
     - clean-9
   * - tile, ``signoff run --release``
     - SIGNOFF PASS, 28 passed (setup +7.164 ps at SS, hold +6.339 ps at FF, 11.928 mW)
   * - tile, own checks
     - copy count 20 of 20, scan shift (1,452 and 1,453), layout checks 6 of 6 (58.0%, skew 29.5 ps), view check 4 of 4 (worst 0.980 ps), reset simulation on the RTL
   * - top, ``signoff run --release``
     - SIGNOFF PASS, 30 passed, on the run alone (setup +3.708 ps at SS, hold +0.689 ps at FF, 134.59 mW on the workload, 30,138 endpoints, DRC, LVS and IR drop pass, record 19 of 19 against the record of commit 7f09496, which holds the first layout's top rows); the first run beside the checks: SIGNOFF FAIL, 29 passed, ``routing`` in ERROR (process killed for memory)
   * - top, ``--record`` run
     - SIGNOFF PARTIAL, 5 passed; cell area 6,951.6 um2, core 139,404 um2, die 140,339 um2, 134.592 mW, 539,889 um of wire, written to the record
   * - top, copy counts
     - 209 of 209
   * - top, layout checks
     - 6 passed, 1 failed: utilization 51.6%, aspect 3.02, channels 11.56 um, feeders 464 cells in the strip (0 above, 0 beside), SLVT 6.6%; clock skew at SS 169.3 ps (insertion 414.5/504.9/583.8 ps), missed
   * - top, flat timing
     - pass: setup +3.7 ps at SS (``func``), hold +3.9 ps at FF (``func`` and ``shift``, ``capture.error_banks[0].entries[174]`` into ``readback.stage2_local[20]``), no pin over a slew or capacitance limit
   * - top, scan shift
     - pass, 16 chains of 1,872 to 1,874 flip-flops
   * - reset simulation on both final netlists
     - pass
   * - top, view check
     - pass: LEF, and Liberty at SS, TT and FF (86 arcs each, worst 0.232 ps at SS)

Sign-off's ``clocks`` check passes in both modes: no register's clock pin is over 60 ps of slew at TT, and the registers on port paths lie within the bound. Hold at FF is +0.689 ps at sign-off, where clean-8 had +4.807 ps: the second ECO round read +3.9 ps on its own extraction, short of its 5 ps margin, and left it. The own skew check reads 169.3 ps, 14.7 ps more than clean-8's, with the latest register at 583.8 ps against 569.4 ps; which registers form the tail was not read.

clean-10: the staging tree's leaves
-----------------------------------

clean-10 builds the second layout again in a fresh clone on the machine of clean-9, with build/ linked to an empty folder, from 01:07 on 2026-12-29. ``make -j2 views-tile place-top`` built the tile to its views and the top to its placement at commit eceb564; commits df0d9d6 and 8d2424b, which change only flow/rxbf/grt_balance.tcl, were in the clone before ``make -j2 views`` started at 01:50 and built the top from its clock tree on. The top's stages up to the clock tree take the same inputs as clean-9's.

Cause of the skew
~~~~~~~~~~~~~~~~~

Read on clean-9's final database with its SPEF at SS (the layout check's sessions, with the registers' arrivals grouped by clock gate and by leaf net), both tails of the 169.3 ps are registers of the capture unit's staging gate:

.. list-table::
   :header-rows: 1

   * - registers of clean-9 (final, SS)
     - arrival
   * - staging tree: ``clknet_leaf_15``, ``_14``, ``_13`` under ``clkbuf_1_0_1_capture.staging_clk``, next to the gate
     - 414.5 to 428.5 ps (the earliest of the top)
   * - staging tree: ``clknet_leaf_2`` to ``_6`` at the east end of the branch under ``clkbuf_1_1_1_capture.staging_clk``, behind ``max_length9074`` and ``wire9073``
     - 550.7 to 583.8 ps (the latest of the top)
   * - staging tree, all 304 registers on 24 leaves
     - 414.5 to 583.8 ps
   * - the other gates' trees (error banks, readback, RLS engine, status)
     - 471.1 to 535.2 ps; the widest, the RLS engine's, spreads 64.1 ps
   * - registers under no gate
     - 498.6 to 558.7 ps (the late end: registers that the first timing ECO round padded for setup)
   * - tiles and SRAMs, counted as the check counts them
     - 497.5 to 523.9 ps

The staging registers lie along the tiles' north edges across the die (x 47 to 525 um at y 118 to 120 um, and one leaf at y 192 um), and the gate stands at x 287 um. ``max_length9074`` and ``wire9073`` are the tree builder's own wire repair on the 1_1_1 branch (they are in 4_cts.odb). The balance steps moved the staging gate's tree only as a whole, by its registers' mean. clean-9's own path for the chain end ``capture.staged_error[128]`` hangs on that branch too, but the tails are whole leaves.

Mend
~~~~

From commit df0d9d6 both global-route balance steps level the leaves of a clock gate's tree before the branch balance. A tree whose leaves spread over 100 ps on the global routes gets pads on every leaf more than 50 ps earlier than its latest leaf, to the middle of that band, over up to three rounds with the goal fixed in the first. Where a leaf's buffer also drives buffers further down the tree, a copy of the buffer beside it, fed through the pads, takes the leaf's registers. Commit 8d2424b counts the tree builder's dummy loads (``clkload`` buffers, open outputs) as no further tree, so their leaves are padded in front of the buffer. The first form padded in front of shared buffers, and in a probe on clean-9's 5_1_grt.odb the chain end's leaf under ``clkbuf_leaf_1`` became the new latest leaf each round (goal 595 to 739 ps over three rounds); goals are therefore fixed in the first round. The final form, probed on the same database, padded 52 times and copied 4 buffers, and put all registers within 487.9 to 565.0 ps (77.2 ps) on the global routes, from 434.2 to 596.7 ps.

Flow
~~~~

.. list-table::
   :header-rows: 1

   * - step
     - end
     - result
   * - tile, synthesis to views; top, synthesis to placement (eceb564)
     - 01:50
     - tile equal to clean-9's
   * - top clock tree (8d2424b from here on)
     - 01:55
     - equal in its inputs to clean-9's
   * - global routing and repair
     - 02:24
     - before routing: the staging tree spread 466.6 to 598.2 ps, 21 and then 6 pads levelled it to 548.7 to 589.0 ps, and the branch balance took one pad off the gate; after the repair (16 and 91 hold buffers): no tree over 100 ps, 21 branch pads added or taken off, 10 chain ends moved, none onto a branch; -36.5 ps of setup, +15.0 ps of hold; all registers 468.5 to 543.7 ps on the global routes
   * - detailed routing
     - 02:58
     - 0 violations
   * - clock balance on the routed wires
     - 03:24
     - target 496.0 ps, 5 pads (one on the staging gate, which came 20 ps early after extraction); skew check on its extraction 85.7 ps
   * - timing ECO, first round
     - 03:58
     - read -29.0 ps of setup at SS and -13.1 ps of hold at FF; 7 footprint swaps, 9 lane-feeder cells moved under their tile, 9 registers padded with 10 pads (``beam_adder.beam_components[0].beam_sum[24]`` twice); 76 nets routed again; +3.6 ps of setup, +4.3 ps of hold at FF on the round's extraction
   * - timing ECO, second round
     - 04:33
     - 2 hold buffers, 4 nets routed again; +3.6 ps of setup at SS, +5.0 ps of hold at FF on the round's extraction
   * - final stage and views
     - 04:47 (final stage at 04:42)
     - views written one corner a session

The flow took 3 h 40 min from the tile's synthesis to the top's views.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

The checks ran in the clone with the commands of ``make signoff``: the tile's ``--release`` run (3 jobs) and own checks beside the top's flow; the top's own checks and ``signoff run signoff/rxbf.toml --record --only placement,power,size,constrained,routing`` (2 jobs, in a worktree of its own) once its final stage was done; then the top's ``--release`` run alone on 10 jobs, against the record of commit eceb564 (clean-9's top rows; clean-10's are within 2% of them). The rows of the ``--record`` run went into the record at commit f7e10c8 and out again at 9fdb589, once the top had failed sign-off. scripts/bumps.py writes signoff/rxbf.bumps.toml byte for byte from clean-10's floorplan.

.. list-table::
   :header-rows: 1

   * - check
     - clean-10
   * - tile, ``signoff run --release``
     - SIGNOFF PASS, 28 passed (setup +7.164 ps at SS, hold +6.339 ps at FF, 11.928 mW)
   * - tile, own checks
     - copy count, scan shift, layout checks 6 of 6 (58.0%, skew 29.5 ps), view check, reset simulation on the RTL: pass
   * - top, ``signoff run --release``
     - SIGNOFF FAIL, 29 passed, failed: slack: hold at FF -2.56 ps on 10 of 14,977 endpoints in ``func`` (and 10 of 14,993 in ``shift``), 9.7 ps in all, all from ``s_axis_tdata`` into ``lanes[0].feeder.pin_data``; setup +3.569 ps at SS; 134.49 mW; DRC, LVS, IR drop, ``clocks`` and record pass
   * - top, ``--record`` run
     - SIGNOFF PARTIAL, 5 passed; cell area 6,949.1 um2, core 139,404 um2, die 140,339 um2, 134.494 mW, 541,585 um of wire
   * - top, copy counts
     - 209 of 209
   * - top, layout checks
     - 6 passed, 1 failed: utilization 51.6%, aspect 3.02, channels 11.56 um, feeders 464 cells in the strip (0 above, 0 beside), SLVT 6.7%; clock skew at SS 109.6 ps (insertion 436.4/475.4/546.0 ps, port registers -30.1/+26.2 ps), missed; at FF 79.8 ps
   * - top, flat timing
     - pass: setup +3.3 ps at SS (``func``), hold +5.6 ps at FF (``func`` and ``shift``, ``readback.stage3_local[29]`` into ``readback.stage3_last``), no pin over a slew or capacitance limit
   * - top, scan shift
     - pass, 16 chains
   * - reset simulation on both final netlists
     - pass
   * - top, view check
     - pass: Liberty at SS, TT and FF (86 arcs each, worst 0.195 ps at SS)

Read on clean-10's final database as clean-9's was: the staging tree's 304 registers lie within 468.3 to 521.5 ps, and the 169 ps spread is gone. The skew of 109.6 ps now runs from the RLS engine's leaves ``clknet_leaf_8`` and ``clknet_leaf_11`` (436.4 ps; that tree spreads 69.3 ps and is left as built) to the nine ``beam_adder`` registers that the first timing ECO round padded for setup (519.2 to 546.0 ps); every other register ends by 521.5 ps. The figure is within the 132.2 ps at which the miss is listed and over the 100 ps limit.

The top fails sign-off on hold at FF at ten input ports. The worst path, ``s_axis_tdata[0]`` into ``lanes[0].feeder.pin_data[0]`` (timing/func/FF/hold.rpt of the run), has six hold buffers already; its input delay is the clock arrival of ``rls_engine.multiplier.imaginary_pair[24]`` (256.7 ps at FF), the register that the constraints' ``at_mean_arrival`` finds nearest the mean, and the capture register clocks at 324.7 ps. The second ECO round read +5.0 ps of hold at FF and flat timing +5.6 ps. The flow reads the constraints after the clock tree (flow/rxbf/eco.tcl) and writes the register that ``at_mean_arrival`` chose then into its SDC: 5_1_grt.sdc and 6_final.sdc set the input delays of ``s_axis_tdata`` against ``capture.staged_error[106]``, a register of the staging tree, and every later stage, the ECO rounds included, reads that file. On the final database and SPEF with only the FF corner loaded, that register clocks at 264.2 ps, 7.5 ps after ``imaginary_pair[24]`` at 256.7 ps, which is the ECO round's +5.0 ps against sign-off's -2.56 ps. The leaf levelling padded the staging tree after that choice was made. With both corners loaded, ``at_mean_arrival`` picks ``rls_engine.pass_delta[1]`` (255.9 ps at FF) and the path reads -3.38 ps, so the corner count is not what hid it. Flat timing counts the tiles' registers in the mean, so its reference differs again. Choosing the reference again after the global-route balance needs a new build from global routing on, and sign-off, which did not fit this round. clean-9's top had passed with +0.689 ps of hold. clean-10 is therefore not for integration, and the layout to integrate stays clean-9's.
