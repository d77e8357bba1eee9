Top clock tree and routing
==========================

Run top-route-1 took top-place-5 (commit e0318ec, every SRAM on the top's M4 pitch) through the clock tree, global and detailed routing, fill, the GDS and the hand-off views with ``make views-top``, on eight threads, with the routed tile's views of tile-route-1. The flow scripts are those of commit cce0dea. The typical-corner Liberty views of both levels were then written in sessions of their own (commit 59aab9e), because sign-off needs a typical view of every macro.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - other
   * - clock tree and repair (placement parasitics)
     - -5.2
     - not kept
     - +11.0
     - 8,456 hold buffers for 3,121 endpoints, 9 minutes
   * - global route and repair (route parasitics)
     - +0.1
     - 0
     - repaired to the 15 ps margin
     - no overflow, 259 more hold buffers, 20 minutes
   * - detailed route
     -
     -
     -
     - 0 violations after 7 passes (14,400, 1,533, 987, 22, 2, 2, 0), 86 minutes, 27 GB
   * - final report (extracted)
     - -38.9
     - -86.9
     - -24.0 (FF)
     - 575 mm of wire, 505,200 vias
   * - sign-off (extracted, 5% OCV)
     - -38.9
     - -86.9
     - -19.0 (FF)
     - 6 of 14,212 endpoints miss setup, 26 miss hold

Global routing used 17% of M2, 13% of M4, 7% of M3 and M6, 2% of M5 and 1% of M7. Setup lost 39 ps from global route to extraction, on paths from ``tile1``'s beam 1 partial sums into ``beam_adder.beam_components[3]``. The register tree's insertion is 448 to 690 ps at SS, because the tree builder puts six delay buffers ahead of it to match the tiles' macro tree and the 169 to 211 ps inside each tile.

Sign-off
--------

``signoff run signoff/rxbf.toml --record`` on top-route-1 gave SIGNOFF FAIL, with 23 checks passed. It passed lock, size, structure, design, placement, parasitics, equivalence, corners, grid, coverage, bench, exceptions, constraints, SDC, power, gatesim, macros, LVS (traced), routing, RTL, mutants, DRC (302 of 1,508 windows, no marker beyond the 20 rules that stock blocks break) and goals. ``levels`` is open because the tile's own run is open. The failures::

   FAIL  electrical   slew/func/SS: 22 pins over; worst place7665/Y 0.3945 ns (at most 0.32)
                      port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[0], ...
   FAIL  slack        setup/func/SS: -0.038925 ns, tile1/psum_beam1_q[6] to beam_adder.beam_components[3].tree_sum[7]$_DFF_P_/D
                      hold/func/FF: -0.019008 ns, capture.staged_sample[94]$_DFF_P_/QN to snapshot_ram0.sram/wd_in[94]
   FAIL  crossings    other/rst_n: matches no crossing that an earlier entry has not taken
   FAIL  clocks       port_skew/func/SS/clk: 0.18886 ns (at most 0.04705); 139 of 215 port registers over
                      slew/func/TT: 110.09 ps (at most 60), output_stage.beam_mark[11]$_DFF_P_/CLK; 14 of 6337 pins over
   FAIL  ir           drop/VDD: 2.4297 % (at most 2), 17 mV at coefficient_ram.sram (337.046, 237.264)
                      drop/VSS: 4.5244 % (at most 2), 31.7 mV at tile7 (539.208, 77.22)

Its figures: 40,581 cells in synthesis, 6,838 um2 of the top's own cells, 575 mm of wire, 135.0 mW (each tile at the 12.17 mW of its own run), 28,606 timed endpoints. The whole run took 66 minutes on eight threads, most of it DRC.

Causes, as read from the reports:

- Hold into ``snapshot_ram0``: the SRAM's clock comes from its fifth repeater over a wire that adds 58.7 ps and arrives with a 133 ps slew after extraction, so the SRAM clocks later than the repair at global route allowed for.
- Signal slew: placement buffers (``place76xx``, ``place84xx``) drive long nets across the die.
- Port buffers: the scan chains are stitched after global placement, after ``buffer_ports`` has run, so each top chain's ``scan_in`` reaches its first flop directly.
- Crossings: the second ``[[crossing]]`` entry, for ``rst_n`` in shift mode, matched nothing, because sign-off does not search shift mode. The entry was removed from signoff/rxbf.toml after the run.
- Port skew (R6): the stock tree builder's tree spreads the lane port registers by 188.9 ps at SS, four times the 5% window. The equal-length tree of the plan is not built.
- Clock slew: 14 ``output_stage`` registers hang on a BUFx8 of level 3 of the register tree, whose net spans 41 x 48 um.
- IR drop: VSS drops about twice as much as VDD over the whole tile row, not only at its east end, so the cause lies in how the top's grid reaches the tiles' VSS pins rather than in one bump. The worst drop on each supply in 50 x 65 um bins (mV, north row first, from sign-off's voltage files):

  .. code-block:: text

     VSS  13.7  6.6  4.1  5.1 11.7 15.3 19.9 13.0  5.4  6.4 12.9 17.2
          10.6 10.0  9.3  8.1  9.9 11.5 11.0 10.6  9.7 11.6 12.8 15.5
          28.3 22.5 26.9 27.3 27.6 22.5 27.9 27.4 22.2 28.4 31.7 29.8
          19.5 19.7 19.4 20.4 19.8 21.4 20.9 20.5 21.2 22.1 22.3 26.5
     VDD   5.0  2.2  0.9  2.9  8.9 11.7 17.0 10.2  2.8  1.4  3.9  5.7
           2.6  1.2  2.0  1.9  2.5  3.6  3.4  2.3  1.4  2.2  2.7  3.0
          12.6  9.7 13.2 13.4 13.7  9.9 13.1 13.3  9.5 13.3 13.4 11.9
           2.3  5.9  6.5  3.8  6.0  6.9  3.5  5.4  6.5  5.7  5.7  6.5

  The two south rows are the tiles. VDD peaks at the coefficient SRAM on the north edge (17 mV). The VSS bump array is also offset by 25 um from the VDD array, so its last column stands at x = 528.5 um. The vias between the top's grid and a tile are the same for both supplies (over ``tile3``: 500 from M5 to M6, 125 from M6 to M7, 25 from M7 to M8 on each), so they do not explain the difference; the cause is not yet found.

Each of these is a row in signoff/pending with its figure.

The project's own checks on top-route-1
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (scripts/scan_shift, routed netlists of both levels)
     - PASS, 16 chains of 1,838 to 1,840 flops, 162 s
   * - layout checks (scripts/layout_checks): utilization
     - PASS, 51.9% against the 52% target (6,838 um2 of cells, 4,565 of SRAMs, 64,905 of tiles over 147,133 um2 of core)
   * - layout checks: channels
     - PASS, 11.50 um between tiles, 0.32 and 1.78 um to the core edges
   * - layout checks: SLVT share
     - PASS, 6.5% of 51,230 cells
   * - layout checks: clock tree
     - FAIL, skew 242.3 ps at SS against 100 ps, insertion 448 to 690 ps, port registers -67.8 to +174.3 ps from their mean
   * - flat timing (scripts/flat_timing, both netlists, nine SPEFs)
     - FAIL, setup -41.1 ps at SS in func (30 endpoints, TNS -303.7 ps), hold -19.0 ps at FF in func and shift (47 endpoints); shift setup passes

Timing ECO on the routed top
----------------------------

A scripted ECO was tried on a copy of top-route-1's routed database (flow/rxbf/eco_route.tcl at commit 9ea3acb, four threads) and stopped. It extracted the routed wires (setup -38.9 ps, hold -19.0 ps, the same as sign-off), buffered the 14 ``scan_in`` ports, built global routes again, and ran ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` with margins of 10, 8 and 8 ps, the changed nets estimated from placement and the rest from the extraction. The repair reached +9.7 ps setup and +8.0 ps hold on those estimates with 20 resized cells, 6 slew buffers, 9 setup moves and 205 hold buffers, and legalised the 255 new and resized cells with every other cell locked. The wires of the 518 nets whose pins had changed or moved were removed.

The detailed router then stood at 41,610 violations after 20% of its first pass and 603,243 after 30%, at 28.6 GB, so the run was stopped. The fresh global routes give every net a guide, so the router's first pass routes every net again over the wires still in place. Two steps failed on the way and are worked around in that script: ``insert_buffer`` with incremental global routing on stops with SIGFPE in the detailed placer (``pointOffMacro``), and ``repair_design`` on global routes built over a routed database stops with RSZ-0074 (a tree that reaches one of two pins).

The next trial should remove every signal wire and keep the guides, which makes the router's pass a full detailed route (86 minutes for top-route-1), or route only the changed nets from guides written for them alone. The script is not in the flow, and the routed top stands as routed.

Revision 2: top-route-2a
------------------------

Run top-route-2a took revision 2 of the floorplan from a clean checkout (commit f618372, the top's backend on 12 threads) through synthesis, placement, the scripted clock tree, routing, fill, the GDS and the hand-off views with ``make views-top``, on the tile views of the rebuilt tile (identical to tile-route-2: -3.391 ps setup in sign-off, as before). Global routing had no overflow and ended at +0.4 ps setup with hold at its 15 ps margin (5,327 hold buffers after the tree and 415 after global routing). The detailed router took 38 minutes on 12 threads and left one violation through all 64 passes:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:coefficient_ram.sram net:covariance0_read_data\[0\]
     bbox = (307.9620, 177.2160) - (307.9860, 177.2640) on Layer M4

``coefficient_ram`` abutted ``covariance_ram0``, and the lowest pin of the upper SRAM (``rd_out[0]``, 48 nm above its bottom edge) lies within M4 spacing of the lower SRAM's obstruction. flow/rxbf/macros.tcl now leaves 2 um between them (commit 4a87535).

Sign-off (``signoff run signoff/rxbf.toml -j 3 --record``) passed the grid, LVS, macros, exceptions, constraints, coverage and bench checks, and failed these:

.. list-table::
   :header-rows: 1

   * - check
     - top-route-2a
     - top-route-1
   * - parasitics
     - 159 clock nets without parasitics at every corner
     - passed
   * - gate-level simulation
     - the final netlist does not build (a cell and a wire share a name)
     - passed
   * - setup at SS
     - -49.7 ps on 41 endpoints (tile psum ports into ``beam_adder``), with the clock nets above unextracted
     - -38.9 ps on 6 endpoints
   * - hold at FF
     - -9.9 ps on 7 endpoints, with the clock nets above unextracted
     - -19.0 ps on 26 endpoints
   * - signal slew at SS
     - 39 pins, worst 350 ps (scan enable pins of the capture unit) against 320 ps
     - 22 pins, worst 394.5 ps
   * - port buffers
     - passed (every ``scan_in`` buffered)
     - 14 ports unbuffered
   * - ``port_skew`` (R6)
     - 51.6 ps against 47.05 ps, 1 of 215 port registers (``rls_engine.delta_setting[22]``)
     - 188.9 ps
   * - clock slew at TT
     - 91.0 ps against 60 ps, 1 of 6,337 pins (``capture.staged_valid``)
     - 110.1 ps on 14 pins
   * - routing
     - the one M4 spacing marker above
     - passed

The parasitics and the netlist failures have one cause. flow/rxbf/clock.tcl and the balancing step name each clock buffer's output net after the buffer (``clkleaf2_pad1`` is both an instance and a net). The SPEF reader takes the net's internal nodes (``clkleaf2_pad1:28``) for pins of the instance and drops the net (``STA-1652 pin clkleaf2_pad1:28 not found``), and Yosys refuses the netlist. The final stage now renames each such net with a ``_net`` suffix before the database, netlist and SPEF are written (flow/rxbf/final.tcl, 162 nets on this database, commit 82855c4). Every timing figure of this run is therefore read with the trunk, pads and leaves of the scripted tree unextracted. The trunk's root net, which fed both halves and the north branch as one long wire, was also buffered by the tree builder's wire repair on one side only (three buffers towards ``tile0``, one towards ``tile4``); flow/rxbf/clock.tcl now gives each branch a buffer of its own at the root and repeats every 100 um (commit 0a420fb). The scan enable slews grew from at most 240 ps on the estimates to 350 ps after extraction, so the margin from the tree on is 40% (flow/rxbf/backend.mk).

Revision 2: top-route-2c
------------------------

Run top-route-2b placed the top again with the 2 um SRAM gap (commit 4a87535) and was stopped in global routing once top-route-2a's extraction pointed at the clock trunk. Run top-route-2c took its placement through the clock tree with one root buffer per trunk branch and 100 um repeats, the 40% slew margin from the tree on (commit 0a420fb) and the final stage's net renaming (commit 82855c4), to GDS and views, with the clock tree and routing on 12 threads. The detailed router ended with 0 violations; the final stage renamed 142 nets.

Sign-off (``signoff run`` with the top's configuration pointed at this run's database, ``-j 3 --record``) ran every check but DRC to its end and was then stopped by mistake, together with the ECO trial below, while DRC ran, so it wrote no verdict and no record to runs/signoff.csv. DRC was then run alone (``--only drc``). The figures, against top-route-2a and top-route-1:

.. list-table::
   :header-rows: 1

   * - check
     - top-route-2c
     - top-route-2a
     - top-route-1
   * - parasitics, equivalence, crossings, LVS, grid, power
     - passed
     - parasitics failed (159 clock nets), equivalence, crossings and power could not run
     - passed
   * - setup at SS
     - -15.1 ps on 4 endpoints: ``rls_engine.error_index[1]`` to ``error_value[3]`` and ``[5]`` (-15.1 and -3.2 ps), ``tile0`` into ``beam_adder.beam_components[2].tree_sum[19]`` and ``[18]`` (-13.5 and -9.4 ps)
     - -49.7 ps on 41 endpoints
     - -38.9 ps on 6 endpoints
   * - hold at FF
     - -13.9 ps on 14 endpoints (``readback.stage3_local[53]`` to ``output_stage.m_axis_tdata[53]``)
     - -9.9 ps on 7 endpoints
     - -19.0 ps on 26 endpoints
   * - signal slew at SS
     - 1 pin, 326.2 ps (``place7120/Y``)
     - 39 pins, 350 ps
     - 22 pins, 394.5 ps
   * - port buffers
     - passed
     - passed
     - 14 ports unbuffered
   * - ``port_skew`` at SS (R6)
     - 75.5 ps, 71 of 215 port registers over 47.05 ps
     - 51.6 ps (clock nets unextracted)
     - 188.9 ps
   * - clock slew at TT
     - 111.1 ps on 12 of 6,337 pins (``capture.staged_error[43]``)
     - 91.0 ps on 1 pin (clock nets unextracted)
     - 110.1 ps on 14 pins
   * - IR drop, VDD and VSS
     - 1.55% (10.8 mV) and 1.50% (10.5 mV)
     - not run
     - 2.43% and 4.52%
   * - routing
     - passed
     - 1 M4 spacing marker
     - passed
   * - DRC (``--only drc``, 26 minutes on 10 jobs)
     - passed: 156,256 markers in the 21 rules that stock blocks break, on 304 of the die's 1,518 windows, none beyond
     - not finished
     - passed

The beam adder's paths from the tiles' partial sums missed by 38.9 ps in top-route-1 and now miss by 13.5 ps, on two endpoints from ``tile0``, the tile at the far end of the west trunk. Whether a balanced tree closes them or the register stage of R26 is needed is still open. Sign-off's IR drop agrees with the placed estimate (1.54% and 1.50%, runs/top_ir.rst) within 0.01 point.

The clock tree is the open class. The project's layout checks on the routed database read, at SS with the extracted wires:

.. code-block:: text

   clock_tree slow: registers   6337   min   423.4  mean   468.5  max   545.0 ps
   clock_tree slow: SRAM clk      5   min   401.2  mean   415.5  max   428.7 ps
   clock_tree slow: tile clk      8   min   262.4  mean   297.6  max   345.5 ps
   clock_tree slow: tile port registers 707, mean 498.3 ps, spread -53.0 to +46.4 ps
   clock_tree slow: failure: skew 157.5 ps is over 100 ps

The balancing step measures branch means on placement-estimated wires and pads each branch in whole buffers of about 22 to 38 ps, and its third round left ``tile6`` and ``tile7`` one pad late (512 ps against a target of 491 ps). After extraction the eight tiles' clock pins spread over 83 ps and the registers over 122 ps. The port-register spread and the clock-slew misses come from the same tree. Balancing on global-route or extracted parasitics, with pads sized finer than one BUFx4, is the next change.

The view check (scripts/view_check) passes the top's LEF and every sampled input and output arc of its views, but fails the clock's largest insertion delay: the views give 316.8 ps at SS (219.5 ps at FF, 256.0 ps at TT), where the routed design reaches 530.0 ps (350.6 and 415.1 ps). The smallest insertion matches. The cause is not yet found; a level above that reads the views' largest insertion would balance to the wrong figure.

ECO trial on top-route-2c
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (flow/lib/eco_route.tcl of commit 6209513) was run by hand on the routed top on 12 threads. On its own extraction it read -15.1 ps setup and -25.4 ps hold at FF. Footprint swaps (83) took setup to +5.8 ps and hold to -22.5 ps, and ``repair_timing -hold`` added 37 buffers to reach +5.0 ps on estimates, leaving 153 new or changed cells to place and 306 nets to route again. The detailed router then took 28 minutes over its first pass (202 violations), 15 minutes over its second (139) and more than 25 minutes over its third without ending it, so the run was stopped after about 100 minutes. The tile's ECO routed 16 nets in five to seven passes; on the top the first pass alone is as long as a whole detailed route, so the changed nets need guides of their own, or fewer of them (swaps alone, then hold buffers only where swaps fail). No result of it is used.

Revision 2: top-route-3a, balance on global routes
--------------------------------------------------

Run top-route-3a took top-route-2c's placement (the placement of this session's rebuild, top-route-3b, came out bit for bit the same) through the clock tree, global routing with the balance on global routes (flow/rxbf/grt_balance.tcl of commit 3688cf6, without the north offset of 8e9af0d; clock tree of commit 401d211), detailed routing and the final stage, on 12 threads. It was run by hand with the Makefile's recipes while the tile's ECO was still running, so it read a copy of tile-route-2's views, not tile-eco-3's. It decided the next change and is not signed off.

The first global-routing stage stopped in ``repair_design`` with EST-0104 (inconsistent parasitics state): the balance edits the netlist by odb while the estimator reads global routes. A trial on the tile gave the same error after both incremental and full rerouting, and none when an estimate from placement came before the global-route estimate, which grt_balance.tcl now does after every edit.

On global routes the balance worked: 11 buffers split off slow clock pins, 62 pads in three rounds before the stage's routing and 26 after it, and the project's port-register figure (the sign-off definition, measured on the global routes) read -12.4 to +22.9 ps about the mean of all registers, against -12.7 to +47.7 ps for top-route-2c's global routes. Setup was +10.0 ps and hold +14.9 ps on the global routes. The detailed route ended with 0 violations, but the final report read -51.4 ps setup (TNS -1,236.9 ps), on 55 endpoints, 49 of them from ``tile0``'s partial sums into ``beam_adder.beam_components[2]`` and ``[3]``, and 61 hold misses at FF, the worst -24.9 ps from ``scan_in[0]`` into ``tile0``.

Clock arrivals at SS, mean of early and late, on the global routes and on the final SPEF:

.. list-table::
   :header-rows: 1

   * - pins
     - global routes (ps)
     - SPEF (ps)
   * - ``tile0`` to ``tile3`` ``clk``
     - 342.0 to 362.1
     - 340.7 to 359.0
   * - ``tile4`` to ``tile7`` ``clk``
     - 340.0 to 354.6
     - 304.7 to 321.9
   * - leaves under ``tile0`` to ``tile3``
     - 543.7 to 551.3
     - 536.9 to 547.4
   * - leaves under ``tile4`` to ``tile7``
     - 544.7 to 564.3
     - 500.0 to 524.5
   * - RLS engine's gate
     - 544.5
     - 499.8
   * - SRAM ``clk``
     - 496.4 to 519.6
     - 444.9 to 467.2

The west half came out of detailed routing within 10 ps of its global routes, and the east half 35 to 45 ps earlier: the router took the east trunk onto other layers than the global routes had, the reverse of top-route-2c. ``tile0`` then clocked its partial sums 63 ps after the east leaves that capture them, and the tiles of the west half late against the scan inputs' hold. Global routes therefore do not fix the trunk's wires, and the branches are balanced once more on the extracted routed wires (flow/rxbf/eco_clock.tcl, in the route stage after fill).

Revision 2: top-route-3b
------------------------

Run top-route-3b is the rebuild of this session by ``make``: ``make place-top`` reran the floorplan and placement (their stamps had gone stale) and gave top-route-2c's 2_floorplan.odb and 3_place.odb bit for bit, and ``make views-top`` at commit 8e9af0d took it through the clock tree, global routing (balance on global routes with the north region 15 ps late) and detailed routing, on 12 threads, with the views of tile-eco-3. The route stage's clock balance on the routed wires (flow/rxbf/eco_clock.tcl, commit 5f483b1) came after that run had started, so it was tried by hand on the routed database, twice, and neither trial finished:

- The first padded or unpadded six branches (one pad measured at 29.1 ps on the extraction, 6 nets to route) and its detailed route stopped in the second pass with ``[ERROR DRT-1231] Pin readback.stage3_snapshot1\[97\]$_DFF_P_/SI does not have access point``, a pin of a cell that the edit did not touch. The script now runs ``pin_access`` before the router.
- The second, in a work area of its own, was ended by the machine's memory in its router's second pass (``Out of memory: Killed process ... openroad.bin ... anon-rss:26631164kB``), with sign-off of this run beside it.

The final stage, GDS and views were therefore run by hand on the route stage's own result with the Makefile's commands, and so was the views step of commit afc97c7 and its fix of the smallest insertion. The top's timing ECO stage, now chained before the final stage, was not run.

The balance after the tree added 91 pads in three rounds to a target of 490.8 ps (placement estimates) and the repair after it 5,091 hold buffers. On global routes the balance split 12 sets of slow clock pins, moved 64 pads before the stage's routing and 7 after it, and the repair added 493 and 106 hold buffers. The detailed route took 40 minutes and ended with 0 violations. Measured on the extraction of the routed database, late arrivals at SS with the derate, the branches spread over 524.5 to 568.5 ps (tiles counted with their own 213.42 ps), and the project's port-register figure, from the final SPEF, read -19.7 to +27.3 ps about the mean of all registers (limit 47.05 ps).

Sign-off of top-route-3b ran in three parts, all on the same database: a full run (``-j 5 --record``) that was stopped during DRC once its windows showed that DRC alone would take about two hours at five jobs, after every other group but ``clocks``, ``exceptions``, ``constrained``, ``rtl`` and ``mutants`` had reported; those five groups with ``--only`` (``clocks`` again once its miss was listed as pending); and DRC with ``--only`` on ten jobs. There is therefore no verdict of one run and no top figures in runs/signoff.csv. The figures, against top-route-2c:

.. list-table::
   :header-rows: 1

   * - check
     - top-route-3b
     - top-route-2c
   * - setup at SS
     - -59.1 ps on 24 of 14,212 endpoints: 23 from ``tile0`` and ``tile1`` into the beam adder (-59.1 to -0.3 ps, six worse than -30 ps), and ``rls_engine.error_index[0]`` to ``error_value[4]`` (-14.7 ps)
     - -15.1 ps on 4 endpoints
   * - hold at FF
     - -5.8 ps on four endpoints: ``readback.stage3_local[20]`` into ``output_stage.m_axis_tdata[20]`` (-5.8 ps), ``scan_in[4]`` into ``tile2`` (-5.5 ps) and two scan-in pins of the top's chains (under 0.1 ps)
     - -13.9 ps on 14 endpoints
   * - signal slew
     - 22 pins at SS (338.8 ps), 15 at TT, 17 at FF, all on the scan enable's net to ``lanes[7].feeder``
     - 1 pin, 326.2 ps
   * - ``port_skew`` at SS, TT, FF (limit 47.05 ps)
     - 51.2 ps at SS on 1 of 215 (``rls_engine.delta_setting[18]``, before ``scan_out[5]``); TT and FF pass
     - 75.5 ps, 71 of 215 over
   * - clock slew at TT (limit 60 ps)
     - passed, 45.9 ps at worst
     - 111.1 ps on 12 pins
   * - IR drop, VDD and VSS
     - 1.55% (10.8 mV) and 1.50% (10.5 mV), passed
     - the same
   * - parasitics, equivalence, crossings, LVS, grid, power, routing, gatesim, bench, coverage, macros, exceptions, constrained, sdc, rtl
     - passed
     - passed
   * - mutants
     - passed
     - passed
   * - DRC (``--only drc``, ten jobs)
     - passed, 156,843 stock markers on 304 of 1,518 windows, none beyond (34 minutes)
     - passed, 156,256 stock markers on 304 windows

The own checks on top-route-3b: the view check passes both levels at SS, TT and FF with the views step's insertion fix; the scan shift simulation passes all 16 chains (1,838 and 1,839 flip-flops each); the four-state reset simulation passes; flat timing fails (func: setup -81.5 ps on 29 endpoints from ``tile0`` into the beam adder, hold -5.8 ps on 3; shift: setup passes, hold -5.8 ps); the layout checks pass utilization (51.9%), aspect (2.96), channels (11.56 um) and SLVT (5.7%), and the clock check fails at SS (skew 129.7 ps against the own limit of 100 ps, with the SRAMs clocked early by design; insertion 481.1 to 610.9 ps) and passes at FF (79.2 ps).

Sign-off's lines for the misses and for DRC:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 476 s
           fail slew/func/SS: 22 pins over; worst lanes[7].feeder.pin_data[13]$_DFF_P_/SE 0.3388 ns (at most 0.32), lanes[7].feeder.lane_data[13]$_DFF_P_/SE 0.3388 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 480 s
           fail setup/func/SS: -0.059102 ns (at least 0), tile0/psum_beam1_i[15] to beam_adder.beam_components[2].tree_sum[17]$_DFF_P_/D; 24 of 14212 endpoints miss, by 0.4173 ns in all
           fail hold/func/FF: -0.005764 ns (at least 0), readback.stage3_local[20]$_DFF_P_/QN to output_stage.m_axis_tdata[20]$_DFF_P_/D; 4 of 14211 endpoints miss, by 0.01131 ns in all
   OPEN  clocks       9 of 10 items passed, 384 s
           fail port_skew/func/SS/clk: 0.051197 ns (at most 0.04705), rls_engine.delta_setting[18]$_SDFFE_PN0P_/CLK at 0.5591, mean 0.5079; 1 of 215 port registers over
   PASS  drc          3 of 3 items passed, 2047 s

top-route-4: the register stage on the quads
--------------------------------------------

top-route-4 is the first top with the beam adder's quad registers (review row R26, runs/top_place.rst) and the carry-select root. It was run by ``make views-top`` from synthesis on commits 21e8de6 (synthesis to detailed routing) to 4ed648d (clock balance on the routed wires, timing ECO, final stage and views), with three more changes in the flow since top-route-3b:

- Setup repair at global routing keeps the buffers that the design repair placed (``SKIP_BUFFER_REMOVAL = 1``). In top-route-3b its one removed buffer (RSZ-0059) had joined 24 scan-enable loads under ``lanes[7].feeder`` to the net above, 85 um long, whose slew read 334 ps on the global routes and 338.8 ps at sign-off.
- After the branch balance on global routes, each register that drives a ``scan_out`` port is brought within 15 ps of the mean of all registers (north registers 15 ps later, as their branches), by moving it ahead of its clock buffer or giving it pads. Nine of the sixteen chain ends were padded by one.
- The clock balance on the routed wires is a stage of its own, which starts from the router's saved database.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - placement (ideal clocks)
     - -0.7 (``readback``), root of the adder +5.8
     - -9.4
     - 21 minutes on four threads
   * - clock tree, balance and repair (placement parasitics)
     - +10.5
     - +10.9
     - 5,391 hold buffers, 3.3 minutes
   * - global routing, balances and repair (route parasitics)
     - +10.3
     - +14.7
     - no overflow, 6 and 3 split buffers, 14 pads, 9 chain ends padded, 1,016 and 42 hold buffers, 20 minutes
   * - detailed routing, extracted (flow's timer)
     - +1.4
     - -21.7
     - 0 violations, 29.5 minutes, 25.7 GB
   * - clock balance on the routed wires, extracted
     - +1.6
     - -11.6
     - 21 pads (one pad 30.1 ps on the extracted wires), 40 nets and 352 neighbouring nets routed again, 0 violations

The balance on the routed wires stopped three times in its detailed route with DRT-1231 on ``rls_engine.inverse_lambda_setting[1]/SE``, a pin that no edit touched: first with pin access found again, then with the wires of 359 nets beside the 21 new pads taken off, then with the new pads kept one site clear of their neighbours. In a session without edits, the pin kept its one access point after ``pin_access``. The stage now records such a pin and runs the step again with the pin's net taken off (the flow guide's advice), and that routed with 0 violations after three optimization passes (351, 225, 186, 0 violations). In this run the second attempt was started by hand with the recorded pin, as the recipe does; the stage's stamp was then written from its inputs.

The timing ECO (commit 4ed648d, 33 minutes) read +1.6 ps setup and -11.6 ps hold on the extracted wires, made 5 footprint swaps, inserted 12 hold buffers, routed 34 changed nets and 216 neighbouring nets again with 0 violations, and read +5.0 ps setup and -4.2 ps hold afterwards. It ran one round.

Sign-off of top-route-4 (`signoff run signoff/rxbf.toml -j10 --record`, one run of 35 minutes, DRC included) gives SIGNOFF FAIL with 26 groups passed. Setup passes at +4.95 ps (-59.1 ps in top-route-3b), and every port register lies within 47.05 ps of the mean, so both pending rows for them now fail as stale and are removed. Hold misses by 4.2 ps on one endpoint and slew by 2.3 ps on one pin; both stay pending.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 139 s
           fail slew/func/SS: 1 pins over; worst place7656/Y 0.3223 ns (at most 0.32) [open: scan_en's net to lanes[7].feeder reaches 338.8 ps at SS, 329.8 ps at TT and 336.7 ps at FF against 320 ps on 15 to 22 pins (top-route-3b); 1
           fail slew/shift/SS: 1 pins over; worst place7656/Y 0.3223 ns (at most 0.32) [open: scan_en's net to lanes[7].feeder reaches 338.8 ps at SS, 329.8 ps at TT and 336.7 ps at FF against 320 ps on 15 to 22 pins (top-route-3b); 
   FAIL  slack        34 of 37 items passed, 141 s
           fail pending/setup/func/SS: nothing fails under the pending row rxbf:slack:setup/func/SS: remove the row
           fail hold/func/FF: -0.004174 ns (at least 0), capture.error_banks[0].entries[97]$_DFF_P_/QN to beam_adder.beam_components[0].quad_east_carry[9]$_DFF_P_/SI; 1 of 14611 endpoints miss, by 0.004174 ns in all [open: -5.8 ps on
           fail hold/shift/FF: -0.004174 ns (at least 0), capture.error_banks[0].entries[97]$_DFF_P_/QN to beam_adder.beam_components[0].quad_east_carry[9]$_DFF_P_/SI; 1 of 14627 endpoints miss, by 0.004174 ns in all [open: -5.8 ps o
   FAIL  clocks       10 of 11 items passed, 337 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row rxbf:clocks:port_skew/func/SS/clk: remove the row
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  power        3 of 3 items passed, 440 s
   PASS  lvs          7 of 7 items passed, 769 s
   PASS  ir           2 of 2 items passed, 819 s
   PASS  drc          3 of 3 items passed, 2094 s
   figures: bench_cycles=3436 bench_latency_cycles=20 bench_element_samples_per_cycle=8 bench_rls_pass_cycles=2748 synth_cells=39617 die_area_um2=1.4315e+05 core_area_um2=1.4221e+05 cell_area_um2=6737.1 wire_length_um=4.9926e+05 power_mw=138.96 period_ns=0.941 setup_slack_ns=0.004951 hold_slack_ns=-0.004174 timed_endpoints=29406 exceptions=4 excepted_endpoints=4 max_delays_ns=10.941

top-route-4b: a second ECO round on the extracted wires
--------------------------------------------------------

The first ECO round of top-route-4 read +5.0 ps of hold after its repair and -4.2 ps once the changed nets were routed and extracted, on ``capture.error_banks[0].entries[97]`` into the scan input of ``beam_adder.beam_components[0].quad_east_carry[9]``. Timed on the database before that round with its extraction, the same path read -4.5 ps, and none of its nets or cells had changed after the round (the launching register's output net kept 11.17 fF in both extractions). The resizer's hold repair had timed its moves on wires that it estimates from placement for every net, where the stage reads the extraction before it: the endpoint never reached its list. Debug sessions on copies of the results, outside make, showed this (runs of ``report_checks`` on the two databases with their extractions).

The second round (``flow/rxbf/eco_second.tcl``, stage ``eco2`` after ``eco``, commit 49d9469) reads the first round's routed result and its extraction in a results folder of its own, which only the first round writes. It keeps the shared ECO script and replaces its resizer hold repair with two edits judged on the extraction:

- every standard cell that drives a pin within 10 ps of the 320 ps slew limit at SS gets the next larger drive of its own function and threshold voltage: ``place7656`` (which drives ``cal_reference[10]`` into ``tile0`` to ``tile3``), BUFx3 to BUFx4;
- every data pin below the 5 ps hold margin at FF gets buffers (BUFx2, RVT) in front of it, as many as the delay of one buffer in the pass before asks, while its setup slack at SS, counting each buffer at three times its fast delay, stays above the 2 ps setup margin. Two pins got one buffer each; ``rls_engine.error_value[7]/D`` (+5.0 ps hold, 26.6 ps setup) was left.

The inputs of the round's folder were copied by hand in the build of top-route-4 with the commands that the first round's recipe now ends with (its stamp stood); make then ran ``eco2``, the final stage and the views.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - first round's result, extracted
     - +5.0
     - -4.2
     - 
   * - second round, edits timed on the extraction (new nets without wires)
     - +5.0
     - +5.0
     - 1 driver upsized, 2 hold buffers
   * - second round, routed and extracted (flow's timer)
     - +5.0
     - +4.9
     - 6 changed nets and 60 neighbouring nets routed again, 0 violations, 32.5 minutes (26.9 GB)

The project's own checks on top-route-4b (the final database and views):

.. code-block:: text

   flat_timing: slow func check=setup wns=2.3 tns=0.0 failing=0 max_slew=146 max_cap=0 problems=0 -> PASS
   flat_timing: slow shift check=setup wns=5097.8 tns=0.0 failing=0 max_slew=146 max_cap=0 problems=0 -> PASS
   flat_timing: fast func check=hold wns=4.8 tns=0.0 failing=0 max_slew=93 max_cap=0 problems=0 -> PASS
   flat_timing: fast shift check=hold wns=4.8 tns=0.0 failing=0 max_slew=93 max_cap=0 problems=0 -> PASS
   scan_shift rxbf: PASS (16 chains, lengths 1851 1852 1851 1852 1851 1852 1852 1852 1851 1852 1851 1852 1851 1852 1851 1844)
   view_check: lef PASS; liberty slow, fast, typical PASS (68 arcs, worst difference 0.000 ps)
   utilization       PASS      7s  51.9% of core, target 52% (50% to 54%), standard cells 6737.3 um2
   aspect            PASS      2s  2.96:1 (651.3 x 219.8 um), 2.8 to 3.2
   channels          PASS      3s  widest 11.56 um (tile0 to tile1), limit 12 um
   slvt              PASS      4s  SLVT 5.1% of 48750 cells, limit 25% (LVT 10876, RVT 35366, SLVT 2508)
   clock_tree slow   FAIL     29s  skew 119.5 ps, limit 100 ps, insertion 481.6/511.3/601.1 ps, port registers -29.8/+89.8 ps
   clock_tree fast   PASS     29s  skew 80.6 ps (not judged at FF), insertion 251.9/275.6/332.5 ps, port registers -27.9/+46.9 ps

The own skew limit (100 ps at SS over every register, SRAM and tile clock pin) is missed by 19.5 ps. The branch heads that the balance scripts level lie within 38.5 ps of each other at SS on the final extraction (492.8 ps at ``clkleaf6`` to 531.3 ps at ``tile6``, tiles counted with their own 213.4 ps, SRAMs with their planned 50 ps early offset, from ``branch_arrivals`` of flow/rxbf/balance.tcl in a session outside make); the registers themselves arrive from 481.6 to 601.1 ps. The late tail is the capture unit's staging registers (``capture.staged_error[*]`` and ``capture.staged_sample[*]``, 550.8 to 601.1 ps), each on one of the clock split buffers ``clksplit_2_1`` to ``clksplit_2_5`` that the global-route step adds where a clock pin's slew is over 55 ps at SS (flow/rxbf/grt_balance.tcl). A split puts its pins one buffer and a wire later than the rest of their leaf, and the branch balance that follows levels the branch heads, not the pins inside a branch, so the split pins stay 40 to 90 ps late. The early end is the centre leaf of the port registers and the engine's accumulator leaves (below 490 ps). A timing session on the final database outside make listed the arrivals (``arrival_max_rise`` of every register clock pin). A fix is to time the split pins against their leaf and pad the rest of the leaf, or to split before the leaf buffer, and was not built in this session. Sign-off's own clock checks (port registers within 47.05 ps of the mean, clock slew) are judged by sign-off.

Sign-off of top-route-4b (``signoff run signoff/rxbf.toml --release -j10`` at commit 22ab211, with an empty pending list, 36 minutes) gives SIGNOFF PASS with 30 checks passed. A first run of it was ended by the kernel's out-of-memory killer (a 7.5 GB sign-off process) while a detailed route of 26.6 GB ran beside it, and was started again alone. The release run cannot also record its figures, so runs/signoff.csv keeps the row of top-route-4, within 2% of these figures as the record check found.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 122 s
   PASS  slack        36 of 36 items passed, 127 s
   PASS  clocks       10 of 10 items passed, 312 s
   PASS  power        3 of 3 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 701 s
   PASS  ir           2 of 2 items passed, 859 s
   PASS  routing      6 of 6 items passed, 934 s
   PASS  drc          3 of 3 items passed, 2183 s
           note: the deck ran on 304 of the die's 1518 windows; --seed draws others
           note: 153480 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=39617 die_area_um2=1.4315e+05 cell_area_um2=6737.3 wire_length_um=4.9926e+05 power_mw=138.96 period_ns=0.941 setup_slack_ns=0.004973 hold_slack_ns=0.004912 timed_endpoints=29406
   SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Among its items: slew at SS worst 292.8 ps (``place7663/Y``), port registers within 25.8 ps of their mean at SS (0 of 215 over 47.05 ps), clock slew 40.6 ps at TT, IR drop 1.55% on VDD (10.8 mV at ``tile7``) and 1.50% on VSS (10.5 mV at ``covariance_ram1``).

Not judged by sign-off: the tiles' input pins carry no slew limit in the tile's views, and the top's configuration nets reach them with up to 361.6 ps at SS in the top's own timing (``tile1/lane_last``, ``tile1/coef_address[3]``, ``tile2/cal_reference[11]``). Flat timing, which joins the top's and the tiles' extractions, finds the cells behind those pins over the 320 ps limit: 146 pins at SS and 93 at FF, worst 711.8 ps at ``tile7/hold14168/A`` (a hold buffer at a tile input). The flat timing script reports these and does not judge them, and sign-off times the tiles by their views ("timed by the project's Liberty views as given, not flat: rxbf_tile"), so neither fails. This is an open miss. Its cause is the views' missing input limit, so the top's repair never sized the drivers of these nets for the tiles' inside; a limit on the tile inputs in the top's constraints, below 320 ps by the tile's own wire, would let the flow repair them.

The shared ECO script (flow/lib/eco_route.tcl) compares a pin's slack in ps with a margin in seconds where it stops swapping cells on a path, so it stops once the slack is positive instead of at the margin. Resizing and buffer insertion after the swaps use the margins as given. The tile's ECO ran with it as it is.

make signoff from a clean clone (clean-1)
-----------------------------------------

A fresh clone of the repository ran ``make signoff`` (scripts/signoff.sh), started at commit 49d9469. Its working tree was brought to 6029c93 while the top routed, before any stage that a later commit touches: those commits change documents, the pending list and .ci/run, and no stage input. In that clone the tile's chain had been built by make from synthesis to views at commit a2ffcc5, and no tile input has changed since, so make left every tile stage standing and built only the tile's placed abstract. The top was built from synthesis to views in one make run, with no step by hand. The clock stage and the first ECO round each stopped once on DRT-1231 at ``rls_engine.inverse_lambda_setting[1]/SE``, as in top-route-4, and each succeeded on the recipe's second attempt. The run was held (SIGSTOP) for 33 minutes while the sign-off of top-route-4b ran, so that two 26 GB sessions would not meet.

The top it built equals top-route-4b. With the two build folders' paths replaced by one name, the final netlist, DEF and SPEF are the same, and so are the LEF and the three Liberty views. The SDC holds the same lines, with two ``set_timing_derate`` lines in another order. The GDS has the same 14,395,029 records, and only the dates in its BGNLIB and BGNSTR records differ. The ECO rounds printed the same figures (after the first round +5.0 ps setup and -4.2 ps hold, after the second round +5.0 ps and +4.9 ps).

.. list-table::
   :header-rows: 1

   * - step of scripts/signoff.sh
     - result
     - time
   * - ``make views`` (top from synthesis, tile standing)
     - pass
     - 15,263 s, of which 33 minutes held
   * - sign-off of ``rxbf_tile``
     - SIGNOFF PASS
     - 548 s
   * - sign-off of ``rxbf``
     - SIGNOFF PASS (29 checks; ``lock`` not applicable, since the clone has no locked copy beside it)
     - 2,203 s
   * - own checks: scan shift of both levels, layout checks of the tile, view checks of both levels, flat timing, four-state reset
     - pass
     - 35, 129, 48, 83, 131, 255 and 1 s
   * - layout checks of the top
     - FAIL: ``clock_tree slow``, skew 119.5 ps against its own 100 ps (the other five pass)
     - 73 s

The run ended ``signoff: 10 passed, 1 failed (layout_top)``. The tile's sign-off in the clone passed 27 checks (28 in the main tree, where the lock check applies).
clean-2: the design-wide slew limit, split buffers beside their leaf, and leaf levelling
-------------------------------------------------------------------------------------------

clean-2 is ``make signoff`` in the clone of clean-1, brought to commit 6f24baa. Two changes came from the open items of top-route-4b:

- The top's constraints set the cells' 320 ps transition limit on every pin (``set_max_transition 320 [current_design]``). The tile's timing view has no limit on its inputs, so in top-route-4b neither repair nor sign-off looked at the nets into the tiles: the top's own timing read 140 tile input pins over 320 ps at SS, up to 711.7 ps on ``tile7/cal_reference[3]``, a 280 um net of 49.7 fF on one BUFx3 over four tiles. Behind that pin is a BUFx2 within 2 um, which reads 15 ps in the tile's own timing. The change of constraints reran the top from synthesis (the tile stood). On the new placement, no tile input pin is over 200 ps (worst 174.6 ps, ``tile7/scan_en``), against 177 pins over 320 ps on top-route-4b's placement (worst 685.6 ps, ``tile0/rst_n``), both read with placement estimates in sessions outside make.
- A clock split buffer of the global-route step is driven from the net that feeds the leaf's own buffer, so that its pins keep the leaf's depth (flow/rxbf/grt_balance.tcl). In top-route-4b they had come one buffer later, and behind a second split two, and made the late tail of the own skew figure. The step split 7 sets of clock pins before the stage's routing and 1 after it.

Measured on the routed extraction before the clock stage, in a session outside make (late arrivals at SS with the derate, tiles counted with their own 213.42 ps, SRAMs with their planned 50 ps), the own skew figure still read 119.5 ps, from 456.8 ps (the engine's accumulator leaves) to 576.3 ps (the readback unit's stage-3 gate). The split pins now lay among their leaves; the spread came from inside the branches. The capture unit's staging registers lie in one row about 440 um long (x 102 to 541 um at y 122 um), and the builder's tree under their gate has two levels of long nets: the leaves on the east half hang on ``clkbuf_1_1_1_capture.staging_clk``'s net, 240 um long, and arrived from 482 ps (x 386 um) to 573 ps (x 541 um). The branch balance levels each branch's mean, not its leaves.

The run was stopped in the clock stage, and a leaf levelling was added to the clock stage (commit dfb8450, flow/rxbf/eco_clock.tcl): every leaf buffer that arrived more than 50 ps before the latest leaf of its branch got pads, and the branch balance counted the branch's mean with them. ``make signoff`` was started again and reran the top from the clock stage, with no step by hand.

The clock stage padded 40 leaves with 48 pads (10 in the staging gate's tree, 28 in the engine's, one in the readback unit's and one north leaf) and 21 branch heads with 23 pads, and routed 100 nets again with the wires of 1,418 neighbouring nets; it stopped twice on DRT-1231 and passed on the recipe's third attempt. A leaf buffer that also drives a buffer (a chain-end pad of the global-route step, or the tree's next level) is not a leaf there, so 7 of the staging gate's 17 early leaves got no pads, among them ``clkbuf_leaf_4_capture.staging_clk``. Measured on the first ECO round's extraction of the clock stage's result, the own skew figure rose to 143.8 ps, from 472.3 ps (``clkbuf_leaf_4``, unpadded) to 616.0 ps (``clkbuf_leaf_13``): the staging gate's east leaves, which got no pad, came 44 ps later than before the stage. Where those 44 ps come from was not traced; a probe session that read the arrivals along the gate's tree crashed in ``get_property``. The second ECO round then found the driver of the 240 um net, ``clkbuf_1_1_1_capture.staging_clk``, within 10 ps of the 320 ps slew limit and took it from BUFx8 to BUFx16f in three passes.
