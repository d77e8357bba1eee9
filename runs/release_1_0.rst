Release 1.0
===========

Release 1.0 is commit 54f67ae. Its flow inputs equal those of commit 30c28fc, at which clean-3 (``make signoff`` in a fresh clone) built the top from global routing on. Commit 54f67ae adds only the routing steps' retry limit in the Makefile and flow/eco.mk, which are no stage inputs, a trial patch and run records. The tile's figures are those of tile-eco-3 (commit a640668), as rebuilt by ``make views-tile`` and signed off with ``signoff run --record`` (run record "Timing ECO on the routed database"). The tile that clean-3 used was built by make in the same clone at commit a2ffcc5 from the same tile inputs, and its sign-off figures equal those of tile-eco-3.

The release runs were made at 54f67ae in a tree whose build folder held clean-3's build:

.. code-block:: text

   signoff run signoff/rxbf_tile.toml --release -j4
   SIGNOFF PASS rxbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/rxbf.toml --release -j10
   SIGNOFF PASS rxbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels give SIGNOFF PASS, but the release is not fully signed off, because the project's own clock skew check at the top misses its 100 ps limit with 132.2 ps at SS (run record "Top clock skew against the own limit"). The miss stands in signoff/pending as ``layout_top_skew``. The run record "Top clock tree and routing", section clean-3, holds the sign-off lines, and runs/excerpts/ the lines of both release runs and of ``make signoff``.

Closed
------

- Specification (the plan, the interface document and the calibration engine section), the integration notes and the design review, rows R1 to R32.
- Bit-exact reference model (model/), RTL of both levels (rtl/, frozen, with one change since for R26), the top-level testbench (tb/) with all twelve runs passing on the RTL and on the netlists, the four-state reset simulation, and the pass-start window bench of R32 (tests/unit/top/pass_window.sh, in ``make ci``).
- Tile, revision 2: 70.956 x 110.160 um, SIGNOFF PASS from its make chain with the timing ECO stage (run record "Timing ECO on the routed database"), also with ``--release`` (tile-eco-3, at a640668 and again at 54f67ae).
- Top, revision 2 (clean-3): SIGNOFF PASS with ``--release`` (30 checks, commit 54f67ae) with no sign-off row pending, built by ``make signoff`` in a fresh clone with no step by hand. Its own checks pass except the clock skew check: flat timing of both levels in both modes at SS and FF with no pin over a slew or capacitance limit, scan shift through all 16 chains, the view check at SS, TT and FF, utilization, aspect, channels and SLVT share.
- Tile input slew. The tile's views carry no limit on their inputs, so in top-route-4b neither repair nor sign-off looked at the nets into the tiles, and flat timing found 146 pins over 320 ps inside them. The top's constraints now set the cells' 320 ps on every pin, and clean-3 has none over the limit.
- Timing ECO in two rounds at the top. The first round's resizer times its hold repair on wires that it estimates from placement. The second round (flow/rxbf/eco_second.tcl, stage ``eco2``) pads failing pins and upsizes drivers near the slew limit, judged on the extraction (run record "Top clock tree and routing", section top-route-4b).
- Top, revision 2, routed: floorplan from scripts that find objects by query, a pin order file, checkerboard bumps and a detailed route with 0 violations. The scripted clock tree is balanced three times: after the tree on placement estimates, on global routes before and after the repair (flow/rxbf/grt_balance.tcl), and in the route stage on the extracted routed wires (flow/rxbf/eco_clock.tcl).
- The top's views give the clock's earliest and latest insertion with the tile's own insertion (flow/lib/views.tcl). The writer had left it out (316.77 against 529.98 ps latest at SS on top-route-2c, 307.97 against 482.58 ps earliest falling on top-route-3b).
- Routing steps that stop on a pin without access (DRT-1231) retry up to seven times, and a rerun of the stage keeps the pins already found. The clock stage of clean-3 had needed all four attempts of the old recipe.
- flow/rxbf/route.tcl is taken out, since it cut no supply shape.
- The project's own checks are each seen to fail on a bad input: the floorplan check (with the aspect ratio), the layout checks, the scan shift simulation, flat timing (a squeezed clock, and a 20 ps slew limit), the view check and the pass-start window bench.

Open
----

- The own clock skew check at the top, 132.2 ps against 100 ps at SS in clean-3 and 109.7 ps at best in top-route-3b. Its cause and the four attempts are in the run record "Top clock skew against the own limit".
- R32. A stop-calibration or reset-covariance command in a 20-cycle window around the start of a pass locks release 1.0 until reset. The interface document, section Commands near the start of a pass, states the rule that avoids it for release 1.0. Release 1.1 fixes it as a functional ECO (run record "Release 1.1 functional ECO").
- The second ECO round (flow/rxbf/eco_second.tcl) chooses its hold pads before its slew pass upsizes drivers, so an upsized clock buffer moves arrivals that the hold pads did not see. In clean-2 it took ``clkbuf_1_1_1_capture.staging_clk`` from BUFx8 to BUFx16f and the hold miss followed on that buffer's leaves. The link was not traced. In clean-3 the pass found no driver near the limit.
- A placement region for the engine and the capture unit is not used because of tool limits (run record "Top placement"). R24, the tile's port registers as one group in its own tree, is not built.
- flow/lib/eco_route.tcl compares a pin's slack in ps with a margin in seconds where it stops swapping cells on a path, so the swaps stop once the slack is positive instead of at the margin. Resizing and buffer insertion use the margins as given. It is not changed, because a change reruns the tile.
- The port registers' window at FF is 46.7 ps in clean-3, 0.3 ps inside sign-off's limit of 47.05 ps.
- The flow's own final report of clean-3 reads hold at FF 2.3 ps short on two endpoints into ``covariance_ram0``, where sign-off reads +5.25 ps. The cause was traced in clean-4: the stock final report reads the SPEF once in a session with both corners (run record "Hold into covariance_ram0 in the flow's final report"). The flow scripts are not changed.
- Sign-off draws 30 mutants of the top from all its logic and 20 from its control logic. The bench catches 27 of the 30 and 18 of the 20, and 2 more of each draw are proved equivalent, which is within the bars (90% against 85% and 70%). Sign-off lists five mutants as survivors across the two draws (clean-4's record run). Each was analysed by reasoning and a probe simulation, not by proof:

  - The divider's round-up (rls_divider.v line 76) needs an exact zero remainder with the guard bit set, which no normalised divisor gives.
  - The carry of the 32-bit passes counter needs 65,536 passes (180 million cycles), and the counter can only be cleared.
  - The snapshot SRAM's read enable stuck on while idle only adds reads that no consumer samples.
  - The readback unit's stage-3 clock-gate enable stuck on shows only on ``m_axis_tdata`` while ``m_axis_tvalid`` is low, which the interface document leaves undefined.
  - The beat-2 test of a tile's packet tracker changes nothing, because every complete snapshot rewrites the same word at its own beat 2.

- Latency and RLS pass time are measured by the bench and judged by ``signoff`` (goals ``bench_max_latency_cycles`` and ``bench_max_rls_pass_cycles``), so the project has no script of its own for them.

clean-4, a rebuild from an empty build folder
---------------------------------------------

On a new machine, both levels were built again by make from an empty build folder at commit a9a0390, the flow inputs of release 1.0. The tile ran in one make (``make views-tile``) and the top's front end in a second one beside it (``make place-top``, which waits for the tile's placed views), and a third make built the top from its clock tree on once the tile's views were written. The third make used the Makefile of commit dc011f7 without the ECO's include lines, and its clock stage started the list of pins without access with the three pins on which the release's inputs stop (``TOP_CLOCK_ACCESS_PINS``), so it routed on its first attempt, as clean-3's fourth attempt had. The timing ECO stopped once on DRT-1231 at ``rls_engine.u_even_re[2][17]$_DFFE_PP_/SE`` and passed on its second attempt. The flow took 4 h 37 min (14:02 to 18:39), of which the tile's timing ECO on its two threads took 67 min and the top from its clock tree on 2 h 33 min.

Both levels came out as in clean-3, figure for figure.

.. list-table::
   :header-rows: 1

   * - check
     - clean-4
   * - ``signoff run signoff/rxbf_tile.toml``
     - SIGNOFF PASS, 28 passed, setup +2.294 ps, hold +3.819 ps, 12.55 mW
   * - ``signoff run signoff/rxbf.toml --record``
     - SIGNOFF PASS, 29 passed, setup +2.818 ps, hold +5.252 ps, 138.97 mW, 39,617 cells in synthesis
   * - own checks of the tile (scan shift, layout, views)
     - pass
   * - own checks of the top (scan shift, views, flat timing, reset simulation)
     - pass
   * - own layout checks of the top
     - 5 passed, 1 failed: skew 132.2 ps at SS (insertion 463.3/504.8/595.5 ps), 90.0 ps at FF

The sign-off runs and own checks were started one by one, not by ``make signoff``, and no single ``make signoff`` had then run from an empty build folder through release 1.0 and the ECO. clean-6 did so (run record "Rebuild of both releases by one make signoff").

