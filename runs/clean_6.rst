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
     - from 07:45
     - running at this record's commit: 25 of its checks passed by 08:52, DRC and mutants running
   * - ``signoff_eco``: ``signoff run -j 10 --release signoff/rxbf_eco.toml``
     - from 08:34
     - running at this record's commit: 24 checks passed by 08:52, DRC running
   * - own checks of the three levels
     - 
     - not yet reached at this record's commit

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

From an empty build folder, one ``make signoff`` rebuilt release 1.0's tile and top and the release 1.1 ECO, each equal to the build it repeats, in 5 h 21 min (03:11 to 08:32), and the tile gave SIGNOFF PASS with ``--release``. The sign-offs of the two tops and the own checks were still running when this record was written.
