Top clock tree by script
========================

The top's tree is built by flow/rxbf/clock.tcl before the stock tree builder runs, and balanced by flow/rxbf/eco.tcl after it, as the plan's clocking section describes. The stock builder only adds clusters (at most 16 sinks within 25 um) under the script's leaves and under the eight clock gates, which all stand in the north region. The figures below are at SS with placement parasitics, from the flow's logs (``eco:`` lines of 4_1_cts.log). The tile's slow view gives 213.2 ps of insertion to its latest register (``max_clock_tree_path``, tile-route-2).

Trials on the placed revision-2 top
-----------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - trunk
     - pads before balancing
     - result of balancing
   * - 1
     - BUFx12f repeated every 60 um, 6 stages from the root to a tile
     - 9 a tile leaf, from a guess of 60 ps for a leaf buffer and its cluster and 18 ps a pad
     - diverged: the target rose from 740 to 902 ps, because each round padded to the latest branch of that round while a pad added 27 ps, not 18. Stopped.
   * - 2
     - BUFx24 repeated every 170 um, 3 stages
     - 1 a tile leaf (leaf and cluster about 180 ps, 38 ps a pad)
     - converged in three rounds to a target of 495 ps, but the five SRAM clock pins, on one net 125 um wide driven by the last north pad, arrived at 497 to 566 ps against a goal of 445 ps, so the SRAMs would have clocked after their drivers. Stopped.
   * - 3
     - as trial 2, with a BUFx12f at each SRAM clock pin
     - as trial 2
     - branch means 480 to 504 ps, SRAMs 433 to 456 ps (goal 445 ps). 5,439 hold buffers in the repair after the tree, against 8,456 with the stock tree in top-route-1. This placement then overflowed in global routing (runs/top_place.rst), so the tree was built again on the next placement.
   * - 4 (top-grt-3)
     - as trial 3, on top-place-6
     - as trial 2
     - 116 pads in three rounds, branch means 485 to 504 ps against a target of 495.9 ps, SRAMs 438 to 456 ps (goal 445.9 ps). The repair after the tree added 924 hold buffers and stopped at -21.5 ps of hold (RSZ-0064, estimated); the repair at global route added 691 more and reached its 15 ps margin.

The balancing step fixes its target in the first round, at the latest branch of the built tree, and later rounds top up only the branches still short of it, using the pad delay measured in the round before (26 to 27 ps for a BUFx4 at SS). A branch is the mean arrival of the registers under a leaf or a clock gate, a tile's ``clk`` pin plus the tile's insertion, or an SRAM's clock pin, which is held 50 ps early.

Measured on top-grt-3
---------------------

The project's clock check (scripts/layout_checks, ``clock_tree``) on 5_1_grt.odb, with wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1 (stock tree, extracted)
     - top-grt-3 (scripted tree, estimated)
   * - skew at SS, tiles counted with their 213 ps
     - 242.3 ps
     - 100.4 ps (limit 100, FAIL by 0.4 ps)
   * - register insertion at SS
     - 448 to 690 ps
     - 303 to 396 ps
   * - SRAM clock pins at SS
     - not kept
     - 300 to 351 ps
   * - top registers on tile ports, spread about their mean at SS
     - -67.8 to +174.3 ps
     - -48.7 to +44.1 ps
   * - the same at FF
     - not kept
     - -20.2 to +26.9 ps
   * - hold buffers
     - 8,456 after the tree, 259 at global route
     - 924 after the tree, 691 at global route

The figures of the two scripts differ in their wire model: the balancing step estimates clock wires on M5 (``set_wire_rc -clock -layer M5``) and reads about 495 ps, the layout check uses the platform's averages and reads about 350 ps. Sign-off's ``port_skew`` and clock slew at TT need the routed top and have not been measured on the scripted tree. The SRAMs clock on average about 30 ps before the registers at SS rather than the planned 50 ps, since the registers of the north region are clocked earlier than the balancing step estimated.
