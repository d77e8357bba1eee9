Release 1.1 functional ECO
==========================

Run eco-1 applies the pass refusal of release 1.1 (plan, section Pass refusal) to release 1.0's final top database as built by clean-4. ``make eco-views`` ran every step (eco/flow.mk): the patched copy of the sources, synthesis of the patched top, the cone file, the edit, placement and routing session (eco/function.tcl), the final stage and the hand-off views. Nothing was done by hand. The router's session ran on 12 threads, the top's count. Run eco-2 is eco-1's routed result taken on by the wires stage (eco/wires.tcl, see Wires of unchanged nets), the final stage and the views, again by ``make eco-views``, on 3 threads.

Goals
-----

The ECO's size was bounded before it ran by goals on sign-off's frozen figures (eco/rxbf_eco.toml), taken from the patch's synthesis. The new cone of ``pass_active`` has 36 cells and 21 leaves, and each leaf may need one buffer of its own to shield its released loads, so at most 57 cells are added. At most 4 released cells feed only the old cone and are removed. The cone has 62 nets, and a third more (82 in all) allows for the buffers' nets and for the router's rework of connections beside the new cells. The other nets keep the wires of release 1.0.

Cone
----

eco/cone.py compares the release synthesis with the patched one register by register. ABC maps the whole top at once, so the patched netlist differs from the released one far from the change (39,740 cells against 39,630), and the next states are compared by function: both netlists are simulated on the same 16,384 random patterns at every register output, macro output and input port, and every register input, macro input and output port is compared. Only ``pass_control.pass_active$_SDFFE_PN0P_`` differs, which is the patch's one changed register, and the stage fails if the changed registers are not those that eco/flow.mk names. The simulation is no proof; sign-off's equivalence check proves the final netlist against the patched synthesis.

The new D cone has 36 cells and 21 leaves, which are register outputs of the pass control, the ingress packet tracker (``snapshot_complete`` is decoded there), ``rls_engine.calibration_running`` and ``rls_engine.state[2]``. Every leaf uses ``QN``, in the netlist (DFFHQNx1) and in the database (the scan flip-flops SDFHx1 and SDFHx4), so no sense is inverted. Where the database has buffered a leaf, the cone takes the buffered net whose driver lies nearest the register. Two old cells (``_68423_``, AO21x1, and ``_68424_``, AND2x2) fed only the register and were removed.

Placement and timing
--------------------

The new cells were started at the mean of their neighbours and legalised one site clear of other cells, with every other cell locked. No cell outside the ECO moved. On the placement estimate of the changed nets, the extra load on the leaf ``ingress.pin_kind[0]$_DFF_P_/QN`` took the design's worst setup to -1.9 ps, so the cone's pins on that leaf were moved behind one buffer of their own (``eco_cell_tap_1``), and the design came back to its released +2.8 ps. Timing below is the flow's, read once for each corner (see the run record "Hold into covariance_ram0 in the flow's final report").

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS, ``pass_active`` D (ps)
     - hold at FF, ``pass_active`` D (ps)
     - design setup at SS (ps)
     - design hold at FF (ps)
   * - released database
     - +33.1
     - +50.6
     - +2.8
     - +5.3
   * - placed, after the tap
     - +215.8
     - +67.6
     - +2.8
     - +5.3
   * - global route
     - +215.8
     - +67.6
     - +2.8
     - +5.3
   * - final extraction, eco-1
     - +181.7
     - +69.2
     - +2.8
     - +4.0
   * - final extraction, eco-2
     - +181.7
     - +69.2
     - +2.8
     - +5.1

The new path keeps over 180 ps of setup and 69 ps of hold, so no repair of the new cells was needed. The margins of the stage are 10 ps of setup at SS and 10 ps of hold at FF on the new paths, and the design may not fall below its released figures. The worst hold of eco-2 is release 1.0's own endpoint, ``readback.stage1_last``, 0.2 ps below its released +5.3 ps.

Routing
-------

The wires of the 62 changed nets were taken off, among them the scan-enable net of ``rls_engine.u_even_re[2][17]$_DFFE_PP_/SE``, the pin on which the release's clock stage and timing ECO each stopped first with DRT-1231, so that its net is routed afresh from the start. Global routing routed the changed nets only, without overflow, and left the guides of every other net as they were. The detailed router took 1,539 s on 12 threads (peak 26.5 GB) and ended with 0 violations after seven passes (172, 42, 39, 2, 1, 1, 0). It did not stop on any pin.

Wires of unchanged nets
-----------------------

In eco-1, sign-off counted 101 nets whose wiring differs from release 1.0, 39 more than the ECO took the wires off. Compared net by net with release 1.0's database, the detailed router had changed the wires of 38 nets that no edit touched (35 in shape, 3 in their taper marks only):

- 29 clock nets with the tree's non-default rule, reworked at their pin connections, for example ``clkleaf0_net`` at x = 40 um, 280 um from the ECO. The release's second timing ECO rewrote the same connections of the same nets, so every detailed route on this top reworks them, although no pin's preferred access point changes (all 164,470 pins have the same one in release 1.0 and in eco-1).
- 9 signal nets beside the new cells, the changed clock wires and the listed scan-enable net.

On the final extraction of eco-1, the reworked ``clknet_0_status.shadow_clk`` reached ``status.shadow_word1[58]$_DFF_P_`` 2.4 ps later (clock network delay 324.8 against 322.4 ps), and that register's hold from ``status.reset_rows[10]`` fell from +6.4 to +4.0 ps, the design's worst.

The wires stage now gives each such net its released wires back, copied from release 1.0's database, and keeps the router's wires where a released wire meets the ECO's routes. A second session then checks the area of the ECO's routes (320.3 to 390.4 by 1.7 to 208.1 um) with the router's DRC. In eco-2 the stage gave 36 nets their released wires and kept the router's on ``net6689`` and ``net7254``, whose released wires short ``eco_net_51`` and ``eco_net_52``. The check found 188 markers in the area, the same count as in the router's own result, none of which joins a net given back to the ECO's nets or cells. With ``net6689`` and ``net7254`` given their released wires in a scratch copy, the check fails:

.. code-block:: text

   wires: check: 190 markers in the ECO's area
   wires:   marker on net7254 eco_net_51
   wires:   marker on net6689 eco_net_52
   wires:   marker on net7254 eco_net_52
   Error: wires.tcl, 87 wires: 3 markers name the ECO's routes

In eco-2, release 1.0's DEF and the ECO's differ in the wiring of 64 nets: the ECO's 62 (37 of them new) and the two kept.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-1
     - eco-2
     - goal
   * - cells added
     - 37 (36 of the cone, one tap)
     - 37
     - 57 at most
   * - cells removed
     - 2
     - 2
     - 4 at most
   * - cells resized or moved
     - 0
     - 0
     -
   * - nets routed by the ECO
     - 62
     - 62, and 2 kept as routed beside it
     -
   * - nets with other wiring than release 1.0
     - 101 (sign-off)
     - 66 (sign-off), 64 (DEF comparison)
     - 82 at most
   * - router violations
     - 0
     - 0
     -

Pins without access
-------------------

Three scan-enable pins stop the release's clock stage with DRT-1231: ``rls_engine.u_even_re[2][17]$_DFFE_PP_/SE``, ``rls_engine.u_odd_re[0][4]$_DFFE_PP_/SE`` and ``capture.error_banks[1].entries[94]$_DFF_P_/SE``, and the first also stops the release's timing ECO. The pins were examined on a copy of release 1.0's routed database (5_3_routed.odb), with the clock stage's own edits replayed up to its router. The cause was not found, but these were ruled out:

- The pins do not lose their access points. Each keeps the one the router stored (a V1 on an M1 stub of SE, at 0.225, 0.153 um of the cell for the first and 0.225, 0.045 and 1.215, 0.045 um for the others) through ``pin_access`` with the fill in place, without it, and after the clock stage's edits, and no connected pin of the top is left without a preferred access point in any of these.
- No neighbour changes. Within 2 um and one row of the three flip-flops no cell differs between the routed database and the clock stage's result, the three nets are not among the 324 whose wires the clock stage takes off beside its 21 pads, and no pad lies under their guides.
- The guides do not change. An incremental global route without an edit leaves the guides of all 50,224 nets as they were.

What the three pins share is their place. SE is an M1 pin, and at these three sites its stub touches or straddles an x edge of the global router's GCells that is also a multiple of seven GCells (355.110, 359.100 and 371.070 um, the GCells being 570 nm from x = 0), with the access point 3 to 9 nm from it. That is the edge of the router's first-pass regions, so the stop may come from the same rework of routed pin connections that moves the clock nets above, failing where a pin lies on a region edge. In the router's binary the message stands among those of the worker's net set-up (beside ``initNet_term invoked with non-term object``), which suggests that it is raised when a worker takes a pin of a net that it routes but finds none of the pin's access points inside its own box, as would happen to a pin whose stub reaches across the worker's edge while its access point lies 3 to 9 nm beyond it. 34 other SE pins of the top sit the same way and never stopped a router, so this is not shown. Showing it needs the router's worker output on a stopping run, a full route of the top.

The ECO therefore routes the first pin's net afresh from the start, as the release's steps do after a stop, and keeps their retry for any other pin. Neither run stopped. A trial that ran ``pin_access`` ahead of the edits crashed in ``global_route -end_incremental`` (SIGSEGV in the router's incremental pin access, ``FlexPA::updateDirtyInsts``), so the stage runs none of its own.

How the steps were tested
-------------------------

- Cone file: on the release and patched netlists of this run, and of an earlier form of the patch that also changed ``pass_control.pass_timing``, where exactly those two registers differed. The stage fails with a wrong list of expected registers, and on the release netlist against itself (no register changes).
- Edit and placement: on copies of release 1.0's 3_place.odb and 4_cts.odb, stopped before routing. The repairs were forced there with margins the new path cannot meet: a hold margin of 60 ps added three hold buffers at the D pin, a setup margin of 330 ps resized five new cells, and a margin still missed after repair stops the stage.
- Taps: on a copy of release 1.0's 5_3_routed.odb, where the cone's load took the design's setup from +3.9 to -3.8 ps through ``ingress.pin_kind[0]`` and ``ingress.in_packet``; two taps brought it back to +3.9 ps.
- The whole stage: eco-1 and eco-2 on release 1.0's 6_final.odb. The wires stage and the final report after it were also run on a scratch copy of eco-1's result, with the same figures.

Sign-off
--------

.. image:: rxbf_eco.png
   :alt: Routed top of eco-2 with the 37 cells of the ECO marked in green, in the channel between tile3 and tile4 and below the covariance SRAMs


``signoff run signoff/rxbf_eco.toml --record`` on eco-1 ended ``SIGNOFF OPEN rxbf_eco (not signed off): 29 passed; open: goals``, with 101 nets rerouted against the goal of 82. On eco-2, ``signoff run signoff/rxbf_eco.toml --release`` at commit 4950964 gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 138 s
   PASS  drc          3 of 3 items passed, 3306 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=138.98 period_ns=0.941 setup_slack_ns=0.00279 hold_slack_ns=0.005128 ...
   SIGNOFF PASS rxbf_eco: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off counts 66 nets with wiring changed from release 1.0 (cells added 37, removed 2, resized 0, moved 0). Its count is two above the DEF comparison, and the two were not identified. Equivalence with the patched RTL, DRC, LVS and the frozen check pass, setup is +2.79 ps at SS and hold +5.13 ps at FF (release 1.0: +2.82 and +5.25), and power is 138.98 mW. The run took 56 minutes on 5 jobs beside a full build.

Not checked
-----------

The copy of wires between databases relies on every pin outside the ECO keeping its id, which holds here, since the ECO only adds, removes and refills cells, and the check and the DEF comparison agree with it. The repairs of new cells were not needed on the real run, so they were tried only on the placed and clock-tree databases.
