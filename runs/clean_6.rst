Rebuild of both releases by one make signoff
============================================

clean-6 is ``make signoff`` in a fresh clone of the repository at commit d108a18, with build/ linked to an empty folder and the locked limits beside the clone, on this machine's 15 cores, started once at 03:11, with no step of the build or its checks done by hand. Commit d108a18 has the flow inputs of release 1.0 (commit 54f67ae) and the ECO inputs of release 1.1 (commit 4950964); the commits between them change the make signoff script, the reset simulation's testbench and netlist patch, the name of the ECO router's thread count and documents. It is the first run that built release 1.0's tile and top and the release 1.1 ECO from an empty build folder and signed off all three in one command.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``flow_front``: the tile from synthesis to its views, and the top's synthesis, floorplan and placement beside it (``make -j2 views-tile place-top``)
     - 03:11 to 04:58 (6,406 s)
     - pass; the tile's timing ECO on its 2 threads took 56 min (03:59 to 04:55), the longest step on the flow's critical path
   * - ``signoff_tile``: ``signoff run -j 3 --release signoff/rxbf_tile.toml``, beside the top's flow
     - 1,224 s
     - SIGNOFF PASS rxbf_tile, 28 passed, setup +2.294 ps, hold +3.819 ps, 12.55 mW
   * - ``flow``: the top from its clock tree to its views (``make -j2 views``)
     - 04:58 to 07:45 (10,056 s)
     - pass; the clock stage (06:26) routed on its first attempt; the timing ECO's first round (07:07) stopped once on DRT-1231 at ``rls_engine.u_even_re[2][17]$_DFFE_PP_/SE`` and passed on its second attempt, as in clean-4 and clean-5; second round 07:36, final stage 07:44
   * - ``eco_flow``: the release 1.1 ECO on the new top (``make eco-views``)
     - 07:47 to 08:34 (2,810 s)
     - pass; the detailed router took 25 min 3 s on 12 threads (peak 26.8 GB) and ended with 0 violations, without a DRT-1231 stop
   * - ``signoff_top``: ``signoff run -j 3 --release signoff/rxbf.toml``, beside the ECO's build
     - 07:45 to 09:35 (6,578 s)
     - SIGNOFF PASS rxbf, 30 passed, setup +2.818 ps, hold +5.252 ps, 138.97 mW, 39,617 cells in synthesis, the figures of clean-3 and clean-4; the same five mutants survive as in clean-4 (23, 25, 28, 90, 107)
   * - ``signoff_eco``: ``signoff run -j 10 --release signoff/rxbf_eco.toml``
     - 08:34 to 09:14 (2,424 s)
     - SIGNOFF PASS rxbf_eco, 31 passed, setup +2.79 ps, hold +5.128 ps, 138.98 mW; goals met with 37 cells added, 2 removed and 66 nets rerouted (goals 57, 4 and 82), the figures of eco-2; the same five mutants survive
   * - own checks of the three levels
     - 09:35 to 09:55
     - scan shift (16 chains at the top, 2 in the tile), the view checks, flat timing (setup +2.3 ps at SS, hold +4.8 ps at FF, no pin over a limit) and the four-state reset simulation pass on release 1.0 and on the ECO'd top (the latter on the patched RTL and on the ECO's netlist); the layout checks pass on the tile and fail on both tops on the clock skew check alone, 132.2 ps at SS against 100 ps, as listed in signoff/pending

Equal to the earlier builds
---------------------------

Each level came out as the build it repeats, compared file by file with ``cmp``:

- the tile's DEF, netlist, LEF and Liberty views at SS, TT and FF equal those of clean-4 (release 1.0);
- the top's DEF, netlist, LEF and Liberty views equal those of clean-4;
- the ECO'd top's DEF, netlist, LEF and Liberty views equal those of eco-2 (release 1.1), which was built by make on clean-4's top.

The three SPEF views differ from the earlier ones only in their date line. The GDS views were not compared; sign-off's DRC and LVS read them.

Memory
------

The ECO's detailed router (26 GB) and the top's sign-off on 3 jobs (up to 17 GB) ran side by side as the script plans, and at 07:57 only 1.4 GB of the machine's 47 GB was free. The sign-off's processes were then given an OOM score 300 higher, so that the kernel would end a sign-off job, which can be run again alone, before the router; this is the one action taken during the run, it ends and changes nothing, and from 07:58 on at least 6 GB stayed free until the router ended at 08:17. The overlap of the two steps is the script's largest load on this machine.

Result
------

From an empty build folder, one ``make signoff`` rebuilt release 1.0's tile and top and the release 1.1 ECO, each equal to the build it repeats, and signed off all three with ``--release``: SIGNOFF PASS rxbf_tile (28 passed), rxbf (30 passed) and rxbf_eco (31 passed). It took 6 h 44 min (03:11 to 09:55) and ended ``signoff: 18 passed, 2 failed (layout_top layout_eco)``, where the two failures are the own clock skew check of the two tops, the miss listed as ``layout_top_skew`` and ``layout_eco_skew``. The excerpt is runs/excerpts/clean6_make_signoff.txt.

Of the 6 h 44 min, 5 h 21 min built the three levels. The top's sign-off on 3 jobs beside the ECO's build (1 h 50 min) ended after the ECO's sign-off and held back the own checks by 21 minutes, and the tile's timing ECO on its 2 threads (56 minutes) left most cores idle; both are fixed by the script and the flow, and neither was changed.
