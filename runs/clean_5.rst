Rebuild of both releases by make signoff
========================================

clean-5 is ``make signoff`` in a fresh clone of the repository with build/ linked to an empty folder and the locked limits beside the clone, on this machine's 15 cores. It is meant to rebuild release 1.0's tile and top from synthesis, build the release 1.1 ECO on that top, sign off all three with ``--release`` and run every own check, with no step by hand.

First attempt
-------------

The first attempt started at commit 4950964 at 21:20. At 22:23, 63 minutes in, the kernel ended the tile's timing ECO router (``Killed``, exit 137) in its sixth stubborn-tiles pass at 15.5 GB, because a sign-off run, four flat-timing sessions and two reset simulations of other work were running beside it and the machine's 47 GB ran out. ``make signoff`` then went on with the checks, which all failed on the missing databases, and ended ``signoff: 2 passed, 17 failed``.

Second attempt
--------------

``make signoff`` was started again in the same clone and build folder at 23:28, after the clone had been brought to commit b5a0d24, whose only changes to the first attempt's inputs are the make signoff script (its sign-offs overlap the flow), the reset simulation's testbench, its netlist patch and documents. The stages of the flow run again only when the digest of their inputs changes, so the second attempt took up the tile at its timing ECO and the top after its placement, which the first attempt had finished.

The tile's timing ECO ran on 12 threads, not the 2 that flow/eco.mk sets: the ECO makefile of release 1.1 (eco/flow.mk) defined a variable of the same name, ``ECO_CORES``, for its own router and overrode the tile's count once included. The stage's digest had been taken with the count of 2, so nothing showed it. The tile came out identical to release 1.0's (clean-4): its DEF, netlist, LEF and Liberty views are equal byte for byte, its SPEF differs only in the date line, and KLayout's layout comparison finds its GDS views equal. Commit 4a28797 renames the ECO's variable to ``FUNCTION_ECO_CORES``.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - tile: timing ECO, final stage and views (``flow_front``, with the top's placement already done)
     - 24 min
     - pass
   * - ``signoff run --release signoff/rxbf_tile.toml``, on 3 jobs beside the top's flow
     - 24 min
     - SIGNOFF PASS, 28 passed, setup +2.294 ps, hold +3.819 ps, 12.55 mW, the figures of tile-eco-3
   * - top: clock tree, global route, detailed route and fill
     - 23:52 to 00:44
     - pass
   * - top: clock balance on the routed wires
     - 00:44 to 01:14
     - routed on its first attempt, with the three known pins routed afresh from the start
   * - top: timing ECO, first round
     - 01:14 to 01:55
     - stopped once on DRT-1231 at ``rls_engine.u_even_re[2][17]$_DFFE_PP_/SE`` and passed on its second attempt, as in clean-4
   * - top: timing ECO, second round
     - 01:55 to 02:31
     - pass
   * - top: final stage and views (end of ``flow``, 2 h 57 min after the tile's views)
     - 02:31 to 02:38
     - pass; the top's DEF, netlist, LEF and Liberty views equal clean-4's byte for byte (its GDS and SPEF were not compared)
   * - ECO: ``make eco-views``, beside ``signoff run --release signoff/rxbf.toml`` on 3 jobs
     - from 02:38
     - synthesis and cone file passed; the router had ended its first two passes with 172 and 42 violations, as in eco-1, without a DRT-1231 stop, when the session's work had to land at 03:00, and it was stopped with the top's sign-off
   * - ``signoff run --release signoff/rxbf_eco.toml`` and the own checks of all three
     -
     - not reached

Result
------

From an empty build folder, make rebuilt release 1.0's tile and top exactly: their DEF, netlists, LEF and Liberty views equal those of clean-4, which gave SIGNOFF PASS at both levels, and the tile gave SIGNOFF PASS with ``--release`` again in this run. The flow took 1 h 3 min in the first attempt and 3 h 10 min in the second, about 4 h 13 min in all. The ECO, the top's and the ECO's sign-off and the own checks did not finish in this run, so one ``make signoff`` through release 1.0 and the ECO has still not been shown. Run eco-2 built the ECO by make on clean-4's top, which equals this one, and its sign-off and own checks are in the run record "Release 1.1 functional ECO".

The whole of ``make signoff`` needs about 6 hours on this machine with the overlapped sign-offs: about 4 h 15 min of flow, 40 minutes for the ECO beside the top's sign-off, 40 to 55 minutes for the ECO's sign-off and 20 minutes of own checks.
