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
