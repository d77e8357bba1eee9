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

Extracted clock of top-route-2c, and the balance on global routes
-----------------------------------------------------------------

top-route-2c was balanced after the tree on placement estimates (every clock wire as M5) and failed sign-off's ``port_skew`` (75.5 ps against 47.05 ps, 71 of 215 port registers over) and clock slew at TT (111.1 ps on 12 pins). Its clock was timed a second time, pin by pin, at SS in three ways: placement estimates on 4_cts.odb, global-route estimates on 5_1_grt.odb and the final SPEF on 6_final.odb (arrivals from the timer's path tags, the mean of early and late as sign-off reads them; the SPEF figures equal sign-off's sink figures for the pins compared). Mean register arrival under each branch, in ps:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - placement
     - global route
     - SPEF
   * - leaves under tile0 to tile3
     - 32 to 57 each
     - 465.6 to 470.1
     - 470.3 to 482.2
     - 461.8 to 473.4
   * - leaves under tile4 and tile5
     - 205, 125
     - 452.7, 462.3
     - 517.6, 516.1
     - 501.8, 508.1
   * - leaves under tile6 and tile7
     - 32 each
     - 459.3, 461.4
     - 499.2, 500.0
     - 482.6, 480.5
   * - centre leaf (output stage)
     - 192
     - 454.8
     - 467.9
     - 446.8
   * - north leaf
     - 616
     - 459.2
     - 465.5
     - 437.6
   * - RLS engine's clock gate
     - 3,461
     - 458.8
     - 463.9
     - 420.7
   * - other clock gates (capture, readback, status)
     - 161 to 352 each
     - 454.3 to 462.8
     - 469.1 to 496.2
     - 436.3 to 455.8

Along the trunk the stage delays show where the shift comes from: the west half (root to tile0 to tile3) is within 2 to 7 ps of its estimate at every buffer, while the east half is 7 ps late at its first repeater, 16.6 ps at its half point, 27.7 ps at the quarter points and 38.6 ps at the buffers under tile4 and tile5. In the routed DEF the west half's long nets run on M6 (``clktrunk_half0_r1`` 83 um and ``clktrunk_half0`` 121 um, both M6), and the east half's on M4 (``clktrunk_split_east`` 51 of 57 um, ``clktrunk_half1_r1`` 46 of 50 um, ``clktrunk_quarter3`` 53 of 54 um). A 50 um M4 stage took 46 to 56 ps, a 121 um M6 stage 48 ps. The north branch's M5 stages came 6 to 15 ps under their estimate, and the engine's own tree about 20 ps more.

Sign-off's ``port_skew`` measures the port registers (128 ``lanes[k].feeder.pin_data`` inputs, 64 ``output_stage.m_axis_tdata`` outputs and the stream's control registers, 215 in all) against the mean of all 6,337 registers, not of the port registers: 435.7 ps, pulled down by the engine's 3,461 registers at 420.7 ps. The port registers sit at 438.6 to 511.2 ps. The 12 clock pins over 60 ps at TT (as much at SS and FF, so the slew is the wire's) hang on four leaf nets of the capture unit's staging gate, one of them behind a repair buffer (``wire8027``) that drives two registers at 111 ps, and on one leaf each of the centre leaf and the north leaf.

The global-route estimate shows the same east-west shift as the SPEF (tile4's trunk buffer 44.9 ps late against 38.6 ps) and errs by 10 to 17 ps on the strip leaves and 20 to 43 ps on the north region's trees, always late. The next run therefore balances on global routes (flow/rxbf/grt_balance.tcl): before the stage's own routing it routes globally, splits off clock pins over 55 ps at SS (where only some of a net's pins are slow, onto a buffer at their centre; where all are, the net in two halves), and pads or unpads each branch to the latest arrival that every branch can reach; after the stage's routing and repair it checks the routes that the detailed router will follow and, where a branch moved by more than 0.7 of a pad, balances and repairs again. A trial of the first pass on top-route-2c's 4_cts.odb converged in three rounds (45, then 12 pads) with branches at 557 to 582 ps (late arrivals with the 5% derate) against a target of 569.8 ps; after the stage's full global route the same branches read 562 to 594 ps (an SRAM clock pin moved by 49 ps), so the routes themselves move by up to 30 ps from one global route to the next, which the second pass is for.

Measured on top-route-3b
------------------------

top-route-3b was balanced after the tree (placement estimates), twice on global routes (before and after the stage's repair, the north region 15 ps late) and not on the routed wires (runs/top_route.rst). Against top-route-2c, at SS with the extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2c
     - top-route-3b
   * - sign-off ``port_skew`` (limit 47.05 ps)
     - 75.5 ps, 71 of 215 over
     - 51.2 ps at SS, 1 of 215 over (``rls_engine.delta_setting[18]``, the end of scan chain 5); within at TT and FF
   * - port registers about the mean of all registers, the project's reading of the final SPEF
     - +2.8 to +75.5 ps
     - -19.7 to +27.3 ps
   * - clock slew at TT, sign-off (limit 60 ps)
     - 111.1 ps on 12 pins
     - 45.9 ps at worst (``readback.stage3_coefficient[10]``), passed
   * - clock-pin slew at SS, flow's final SPEF
     - 113.9 ps
     - 53.5 ps
   * - skew, layout check (SRAMs and tiles counted, limit 100 ps)
     - 157.5 ps
     - 129.7 ps
   * - insertion at SS, layout check
     - 401.2 to 558.7 ps
     - 481.1 to 610.9 ps
   * - hold buffers after the tree, at global route
     - not kept
     - 5,091; 493 and 106

The balance on global routes closes the port registers and the clock slew, at the price of about 50 ps more insertion, because every branch is padded to the latest one that cannot come earlier (``tile4``'s, behind the east trunk). The layout check's skew still fails because it counts the SRAMs, which clock about 50 ps before the registers by design (R25), and the tiles with their own insertion.
