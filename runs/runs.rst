Runs
====

Each row is one flow run that decided something. Slack and total negative slack (TNS) are setup figures at the slow corner in ``func`` mode with 5% OCV and 28 ps of uncertainty, from the flow's own report after its last stage. Hold is the fast-corner figure before the clock tree. Area is the standard-cell area without fill and taps. Rows before tile-route-1 were not routed. From tile-route-1 on, the slack of a routed run is sign-off's, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile-place-1
     - before 430a079 (first tile RTL)
     - ``rxbf_tile``
     - detailed placement
     - -136 (-62.8 after repair)
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
     - tile_place.rst
   * - tile-place-2
     - 17df897
     - ``rxbf_tile``
     - detailed placement and capped repair
     - -33.2
     - -1,253
     - -8.6
     - not routed
     - not routed
     - not kept
     - tile_place.rst
   * - tile-place-3
     - 3058eb5
     - ``rxbf_tile``
     - detailed placement and capped repair
     - -2.3
     - -6.4
     - -8.2
     - not routed
     - not routed
     - 4,164
     - tile_place.rst
   * - top-place-1
     - before e5cc030 (stages run by hand)
     - ``rxbf``
     - detailed placement
     - +4.4
     - 0
     - -7.9
     - not routed
     - not routed
     - 5,722 (synthesis)
     - top_place.rst
   * - top-place-2
     - 9bb33ea
     - ``rxbf``
     - detailed placement and capped repair
     - -53.9
     - -1,076
     - -5.1
     - not routed
     - not routed
     - 5,946
     - top_place.rst
   * - top-place-3
     - 6c199e8
     - ``rxbf``
     - detailed placement and capped repair
     - +6.8
     - 0
     - -5.6
     - not routed
     - not routed
     - 5,982
     - top_place.rst

   * - tile-route-1
     - 9ffb8bf
     - ``rxbf_tile``
     - GDS and sign-off
     - -11.3 (sign-off)
     - -24.3
     - +3.7 (FF, sign-off)
     - 0
     - 0 (router), 0 beyond stock classes (deck)
     - 4,411
     - tile_route.rst
   * - top-place-4
     - 9933871
     - ``rxbf``
     - detailed placement and capped repair
     - +60.5
     - 0
     - -0.5
     - not routed
     - not routed
     - not kept
     - top_place.rst
   * - top-cts-1
     - 9933871
     - ``rxbf``
     - clock tree and repair
     - -17.4
     - not kept
     - +9.4 (after 7,779 hold buffers)
     - not routed
     - not routed
     - not kept
     - top_place.rst
   * - top-grt-1
     - 9933871
     - ``rxbf``
     - global route and repair; detailed routing stopped (DRT-0255)
     - -11.8
     - -11.8
     - repaired to +15 margin (flow)
     - 0
     - not routed
     - not kept
     - top_place.rst
   * - top-place-5
     - e0318ec
     - ``rxbf``
     - detailed placement and capped repair
     - +43.8
     - 0
     - -6.3
     - not routed
     - not routed
     - not kept
     - top_place.rst
   * - top-route-1
     - cce0dea (views at 59aab9e)
     - ``rxbf``
     - GDS and sign-off
     - -38.9 (sign-off)
     - -86.9
     - -19.0 (FF, sign-off)
     - 0
     - 0 (router), 0 beyond stock classes (deck)
     - 6,838
     - top_route.rst
   * - tile-route-2
     - 2f7d264
     - ``rxbf_tile``
     - views and sign-off
     - -3.4 (sign-off)
     - -9.6
     - +3.8 (FF, sign-off)
     - 0
     - 0 (router), 0 beyond stock classes (deck)
     - 4,500
     - tile_route.rst
   * - tile-eco-2 (scratch)
     - ada5765
     - ``rxbf_tile``
     - ECO on tile-route-2, final report
     - +2.3
     - 0
     - +3.2 (FF)
     - 0
     - 0 (router)
     - not kept
     - eco.rst
   * - top-place-6a to 6c
     - 52a1cd7 to 7284d74
     - ``rxbf``
     - global placement, legalisation, global route
     - stopped
     -
     -
     - 553 after 20 iterations (6c)
     - not routed
     - not kept
     - top_place.rst
   * - top-grt-3
     - a9c295a (clock), 7284d74 (placement)
     - ``rxbf``
     - global route and repair
     - +0.7
     - 0
     - +15.0 (margin)
     - 0
     - not routed
     - 6,619
     - top_place.rst, top_clock.rst
   * - top-route-2a
     - f618372
     - ``rxbf``
     - clean rebuild to views, sign-off stopped before DRC and mutants finished
     - -49.7 (clock nets unextracted)
     - -864
     - -9.9 (FF, clock nets unextracted)
     - 0
     - 1 (M4 spacing at abutting SRAMs)
     - not kept
     - top_route.rst
   * - top-route-2b
     - 4a87535
     - ``rxbf``
     - stopped in global route (clock fault found in top-route-2a)
     - not kept
     - not kept
     - not kept
     - not kept
     - not routed
     - not kept
     - top_route.rst
   * - tile-eco-3 (scratch)
     - 6209513
     - ``rxbf_tile``
     - ECO on the rebuilt tile-route-2, final stage and GDS
     - +2.3
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - not kept
     - eco.rst
   * - top-route-2c
     - 0a420fb (clock), 82855c4 (final)
     - ``rxbf``
     - routed to views, sign-off
     - -15.1
     - -41.2
     - -13.9 (FF, sign-off)
     - 0
     - 0 (router), sign-off routing passed
     - 6,678 (layout checks)
     - top_route.rst
   * - tile-eco-3 (rebuilt by make)
     - 5d161cc
     - ``rxbf_tile``
     - ECO, final, views, sign-off (SIGNOFF PASS)
     - +2.3
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - not kept
     - eco.rst
   * - top-route-3a
     - 3688cf6 (by hand, tile-route-2's views)
     - ``rxbf``
     - routed to GDS
     - -51.4 (flow report)
     - -1,236.9
     - -24.9 (FF, flow report)
     - 0
     - 0 (router)
     - not kept
     - top_route.rst
   * - top-route-3b
     - 8e9af0d (to detailed route), final and views by hand at 4786a61
     - ``rxbf``
     - routed to views, sign-off in three parts (setup -59.1, hold -5.8 ps)
     - -59.1 (flow report)
     - -417.3
     - -22.1 (FF, flow report)
     - 0
     - 0 (router)
     - not kept
     - top_route.rst
   * - top-place-4
     - a2ffcc5
     - ``rxbf``
     - detailed placement, stopped (root adder -6.0 ps)
     - -6.0
     - not kept
     - -11.2
     - not routed
     - not routed
     - not kept
     - top_place.rst
   * - top-route-4
     - 21e8de6 to 4ed648d (stamps of route and clock stages by hand)
     - ``rxbf``
     - routed to views, sign-off in one run (setup +4.95, hold -4.2 ps)
     - +4.95 (sign-off)
     - 0
     - -4.2 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 6,737
     - top_route.rst
   * - top-route-4b
     - 49d9469 and 22ab211 (second ECO round on top-route-4; its inputs copied by hand with the recipe's commands)
     - ``rxbf``
     - routed to views, sign-off with ``--release``: SIGNOFF PASS
     - +4.97 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 6,737
     - top_route.rst
   * - clean-1
     - 49d9469 to 6029c93 (no flow input changed between them)
     - ``rxbf``
     - ``make signoff`` in a fresh clone: top rebuilt from synthesis, identical to top-route-4b; both sign-offs pass; 10 passed, 1 failed (top's own skew check)
     - +4.97 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 6,737
     - top_route.rst
   * - clean-2
     - 6f24baa, then dfb8450 from the clock stage (the run was stopped in the clock stage and started again); clock changes taken back in d12cfa7
     - ``rxbf``
     - ``make signoff`` in the clone of clean-1: top rebuilt from synthesis with the 320 ps limit on every pin; sign-off FAIL (slew on 7 clock pins, hold); own skew 147.2 ps
     - +6.74 (sign-off)
     - 0
     - -11.9 (FF, sign-off)
     - 0
     - passes (sign-off DRC and LVS)
     - 6,762
     - top_route.rst
   * - clean-3
     - 30c28fc in the clone of clean-1 (top from global routing on; its earlier stages stood from 6f24baa, whose inputs to them are the same); releases at 54f67ae
     - ``rxbf``
     - ``make signoff``: both sign-offs SIGNOFF PASS, 10 passed, 1 failed (the top's own skew check, 132.2 ps); ``--release`` at both levels: SIGNOFF PASS; release 1.0
     - +2.82 (sign-off)
     - 0
     - +5.25 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 6,715
     - top_route.rst
   * - gate-trunk trial
     - 30c28fc with runs/trials/gate_trunk.patch
     - ``rxbf``
     - clock tree and global route of clean-3's placement, outside make; own skew figure on global routes 123.3 ps against clean-3's 152.4 ps
     - +9.7 (flow)
     -
     - +15.0 (flow, margin)
     - 0
     - not routed
     - not kept
     - top_route.rst
   * - clean-4
     - a9a0390 (flow inputs of release 1.0), in an empty build folder on a new machine; the top's clock stage with the pin list of dc011f7
     - ``rxbf_tile``, ``rxbf``
     - both levels by make to their views; sign-off SIGNOFF PASS at both levels (28 and 29 checks), own checks as clean-3 (the top's skew check fails with 132.2 ps); figures equal clean-3's
     - +2.82 (sign-off)
     - 0
     - +5.25 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 6,715
     - release_1_0.rst
   * - clean-5
     - 4950964, then b5a0d24 (same flow inputs), in an empty build folder
     - ``rxbf_tile``, ``rxbf``, release 1.1
     - ``make signoff``: first attempt killed for memory in the tile's timing ECO; the second rebuilt both levels equal to clean-4, tile SIGNOFF PASS with ``--release``; stopped in the ECO's build when the session's work landed
     - +2.29 (tile, sign-off)
     - 0
     - +3.82 (tile, FF, sign-off)
     - 0
     - not judged at the top
     - as clean-4
     - clean_5.rst
   * - clean-6
     - d108a18 (flow inputs of release 1.0, ECO inputs of release 1.1), in an empty build folder
     - ``rxbf_tile``, ``rxbf``, release 1.1
     - one ``make signoff`` in 6 h 44 min: all three levels rebuilt equal to clean-4 and eco-2, SIGNOFF PASS with ``--release`` for tile (28), top (30) and ECO (31), ``signoff: 18 passed, 2 failed (layout_top layout_eco)``, the own skew check at 132.2 ps
     - +2.29 (tile, sign-off)
     - 0
     - +3.82 (tile, FF, sign-off)
     - 0
     - passes (sign-off)
     - as clean-4
     - clean_6.rst
   * - eco-1
     - f2ffe0e, on clean-4's final top database
     - ``rxbf`` (release 1.1)
     - functional ECO by ``make eco-views``: 37 cells added, 2 removed, 62 nets routed again (101 by sign-off's count), router 0 violations in 1,539 s
     - +2.8 (flow)
     - 0
     - +4.0 (FF, flow)
     - 0
     - 0 router violations
     - not kept
     - eco_function.rst
   * - eco-2
     - 4950964, eco-1's routed result
     - ``rxbf`` (release 1.1)
     - wires stage (36 nets given release 1.0's wires back, 2 kept), final stage and views by ``make eco-views``; ``--release``: SIGNOFF PASS, 31 passed, 66 nets rerouted by sign-off's count
     - +2.79 (sign-off)
     - 0
     - +5.13 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 6,718
     - eco_function.rst
   * - clean-7 (tile)
     - 6838718 (release 1.2 RTL), in an empty build folder
     - ``rxbf_tile`` (release 1.2)
     - ``make signoff`` to views, timing ECO on 8 threads; record renewed (``--record --only placement,power``); ``--release`` at 5958faf: SIGNOFF PASS, 28 passed
     - +3.53 (sign-off)
     - 0
     - +5.20 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 4,262
     - clean_7.rst
   * - clean-7 (top)
     - 6838718, in the same build
     - ``rxbf`` (release 1.2)
     - stopped in the first timing ECO round: the north leaf at 643.1 ps after the clock balance on routed wires
     - -199.3 (flow, routed)
     - -12,586
     - -5.8 (FF, flow, routed)
     - 0
     - 0 router violations
     - not kept
     - clean_7.rst
   * - side-1
     - 5958faf with runs/trials/over_tile_leaf.patch, on clean-7's placement, by hand
     - ``rxbf``
     - clock tree and global routing with over-tile registers on their tile's leaf
     - -23.1 (flow, global routes)
     - -286.7
     - +7.7 (flow, global routes)
     - 0
     - not routed
     - not kept
     - clean_7.rst
   * - side-3
     - 2921386 with runs/trials/move_feeders.tcl, on clean-7's placement, by hand
     - ``rxbf``
     - the 160 copies over the tiles moved into the south strip, clock tree and global routing
     - -9.3 (flow, global routes)
     - -74.6
     - +14.3 (flow, global routes)
     - 0
     - not routed
     - not kept
     - clean_7.rst
   * - top-8
     - f6e0483 (placement) and a86d69f (from global routing), in clean-7's build folder, by ``make views-top``
     - ``rxbf`` (release 1.2)
     - lane feeders in the south strip; clock tree, routing, clock balance, two ECO rounds, final and views; ``--release`` SIGNOFF PASS, 30 passed, after ``--record --only placement,power,size,constrained,routing``
     - +1.67 (sign-off)
     - 0
     - +1.96 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 6,855
     - clean_7.rst
   * - clean-7b (tile)
     - 3be0e4c (core from release 1.2's routed area) and 0f37f7f (views), in clean-7's clone and build, by ``make views-tile``
     - ``rxbf_tile`` (release 1.2, second layout)
     - rebuilt from the floorplan on a core of 390 rows (58.0% routed); record renewed (``--record --only placement``); ``--release`` at bb7f8df: SIGNOFF PASS, 28 passed
     - +7.16 (sign-off)
     - 0
     - +6.34 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 4,265
     - clean_7b.rst
   * - clean-7b (top)
     - 3bb7741 (floorplan to clock balance), in the same build, by ``make views-top``
     - ``rxbf`` (release 1.2, second layout)
     - floorplan on the shorter tiles, placement, clock tree, global and detailed routing, clock balance; the timing ECO rounds, the final stage and sign-off not run to the end
     - -51.2 (func, routed, before the balance, OpenSTA session of its own)
     - -207.0
     - -43.7 (FF, routed, scan inputs)
     - 0
     - 0 router violations
     - 6,938
     - clean_7b.rst
   * - clean-8 (tile)
     - 3aa81c4, fresh clone, empty build folder, ``make -j2 views``
     - ``rxbf_tile`` (release 1.2, second layout)
     - synthesis to views, equal to clean-7b's tile; ``--release``: SIGNOFF PASS, 28 passed
     - +7.16 (sign-off)
     - 0
     - +6.34 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 4,265
     - clean_7b.rst
   * - clean-8 (top)
     - 3aa81c4, in the same build
     - ``rxbf`` (release 1.2, second layout)
     - synthesis to views; ``--release``: SIGNOFF FAIL, 29 passed, failed: clocks (one clock pin over the slew limit at TT)
     - +4.99 (sign-off)
     - 0
     - +4.81 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 6,955
     - clean_7b.rst
   * - clean-9 (tile)
     - 0be8dc5, fresh clone, empty build folder, ``make -j2 views-tile clock-top``
     - ``rxbf_tile`` (release 1.2, second layout)
     - synthesis to views, equal to clean-8's tile; ``--release`` with the record of 7f09496: SIGNOFF PASS, 28 passed
     - +7.16 (sign-off)
     - 0
     - +6.34 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 4,265
     - clean_7b.rst
   * - clean-9 (top)
     - synthesis to clock tree as clean-8's; global routing on at ff0f455 by ``make -j2 views``, in the same build
     - ``rxbf`` (release 1.2, second layout)
     - synthesis to views; ``--release``: SIGNOFF PASS, 30 passed
     - +3.71 (sign-off)
     - 0
     - +0.69 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 6,952
     - clean_7b.rst
   * - clean-10 (tile)
     - eceb564, fresh clone, empty build folder, ``make -j2 views-tile place-top``
     - ``rxbf_tile`` (release 1.2, second layout)
     - synthesis to views, equal to clean-9's tile; ``--release``: SIGNOFF PASS, 28 passed
     - +7.16 (sign-off)
     - 0
     - +6.34 (FF, sign-off)
     - 0
     - passes (sign-off)
     - 4,265
     - clean_7b.rst
   * - clean-10 (top)
     - synthesis to placement at eceb564; clock tree on at 8d2424b by ``make -j2 views``, in the same build
     - ``rxbf`` (release 1.2, second layout)
     - synthesis to views, staging tree levelled on global routes; ``--release``: SIGNOFF FAIL, 29 passed, failed: slack (hold at FF on 10 input-port endpoints)
     - +3.57 (sign-off)
     - 0
     - -2.56 (FF, sign-off; 10 endpoints)
     - 0
     - passes (sign-off)
     - 6,949
     - clean_7b.rst

The pictures rxbf_tile_place.png (tile-place-3), rxbf_tile_route.png (tile-route-2), rxbf_place.png (top-place-6), rxbf_grt.png (top-grt-3), rxbf_route.png (clean-3), rxbf_route_4b.png (top-route-4b), rxbf_route_clean2.png (clean-2) rxbf_eco.png (eco-2), rxbf_tile_route_clean7.png (clean-7's tile) and rxbf_clock_clean7.png (clean-7's top after its clock stage), rxbf_route_top8.png (top-8) rxbf_tile_route_clean7b.png (clean-7b's tile) rxbf_route_clean7b.png (clean-7b's top after detailed routing, before the clock balance) rxbf_route_clean8.png (clean-8's final top), rxbf_route_clean9.png (clean-9's final top) and rxbf_route_clean10.png (clean-10's final top) show standard-cell density in grey, SRAMs in orange, tiles in blue and signal pins in red. rxbf_eco.png marks the 37 cells of the functional ECO in green (``scripts/layout_picture.py DB PNG 1400 eco_cell_``). rxbf_clock_clean7.png, rxbf_route_top8.png, rxbf_route_clean7b.png, rxbf_route_clean8.png, rxbf_route_clean9.png and rxbf_route_clean10.png mark the lane feeders' cells in green (prefix ``lanes\[``).

Checks seen to fail
-------------------

Each of the project's own flow checks was run once on a bad input, made by hand from a copy of a placed database or of an SDC outside the repository:

- floorplan_check on a tile whose ``lane_valid`` pin had been moved north: ``FAIL port lane_valid is north, the plan says south``, exit 1. On top-place-1 it also found a real fault (``FAIL port scan_en is south, the plan says north``).
- ci_check on an SDC that names a port that does not exist: ``FAIL matches nothing: get_ports lane_bogus``, exit 1.
- ci_check at the first global placement found 17,212 cell supply pins on no supply net, added by timing-driven placement; the placement hooks now run ``global_connect``.
- tests/reset_x (four-state Icarus simulation, no control output unknown after a reset of the minimum 8 cycles) with ``rst_n`` never asserted: ``reset_x: FAIL, 316 cycles with an unknown control output``. It passes with 8 cycles, and with 3.
