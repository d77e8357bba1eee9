Release 1.1 functional ECO
==========================

Run eco-1 applies the pass refusal of release 1.1 (plan, section Pass refusal) to release 1.0's final top database as built by clean-4. ``make eco-views`` ran every step (eco/flow.mk): the patched copy of the sources, synthesis of the patched top, the cone file, the edit, placement and routing session (eco/function.tcl), the final stage and the hand-off views. Nothing was done by hand. The session ran on 12 threads, the top's count.

Cone
----

eco/cone.py compares the release synthesis with the patched one register by register. Only ``pass_control.pass_active$_SDFFE_PN0P_`` changes its next state, which is the patch's one changed register, and the stage fails if any other register differs. Its new D cone has 36 cells and 21 leaves, which are register outputs of the pass control, the ingress packet tracker (``snapshot_complete`` is decoded there), ``rls_engine.calibration_running`` and ``rls_engine.state[2]``. Every leaf uses ``QN``, in the netlist (DFFHQNx1) and in the database (the scan flip-flops SDFHx1 and SDFHx4), so no sense is inverted. Two old cells (``_68423_``, AO21x1, and ``_68424_``, AND2x2) fed only the register and were removed.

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
   * - final extraction
     - +181.7
     - +69.2
     - +2.8
     - +4.0

Routing
-------

The wires of the 62 changed nets were taken off, among them the scan-enable net of ``rls_engine.u_even_re[2][17]$_DFFE_PP_/SE``, the pin on which the release's clock stage and timing ECO each stopped first with DRT-1231, so that its net is routed afresh from the start. Global routing routed the changed nets only, without overflow, and left the guides of every other net as they were. The detailed router took 1,539 s on 12 threads (peak 26.5 GB) and ended with 0 violations after seven passes (172, 42, 39, 2, 1, 1, 0). It did not stop on any pin.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
     - sign-off (frozen)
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
   * - nets routed again
     - 62
     - 101
     - 82 at most, missed
   * - router violations
     - 0
     -
     -

Sign-off counts 101 nets whose wiring differs from release 1.0. The ECO took the wires off 62, so the other 39 were changed by the detailed router while it routed them. Which nets those are was not traced. The goal of 82 was set from the cone's 62 nets with a third over, before sign-off ran, and is not raised, so the miss stands in signoff/pending as ``rxbf_eco:goals:nets_rerouted``.

Pins without access
-------------------

Three scan-enable pins stop the release's clock stage (DRT-1231), and one of them, ``rls_engine.u_even_re[2][17]$_DFFE_PP_/SE``, also stops the release's timing ECO. Why the router finds no access point there was not found in this run. The ECO routes that net afresh from the start, as the release's steps do after a stop, and it had no stop. The retry of the release's steps stays in the ECO stage for any other pin.

Sign-off
--------

``signoff run signoff/rxbf_eco.toml --record`` on eco-1 ended ``SIGNOFF OPEN rxbf_eco (not signed off): 29 passed; open: goals``. Setup is +2.791 ps at SS and hold +3.999 ps at FF (release 1.0: +2.818 and +5.252), power 138.98 mW, and equivalence with the patched RTL, the bench and gate-level runs, DRC, LVS and the frozen check pass. The own checks on the ECO's database pass (scan shift through 16 chains, flat timing +2.3 ps setup and +4.0 ps hold, the view check, the four-state reset simulation on the patched RTL and on the ECO's netlist) except the skew check, 132.2 ps at SS as in release 1.0. No ``--release`` run was made, since the goal is open.
