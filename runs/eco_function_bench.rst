Pass-start window bench on releases 1.0 and 1.1
===============================================

Design review row R32 is a lock-up of release 1.0. The top's pass control decides a pass at the first beat of its snapshot (edge t_s) and sets ``pass_active``, but the engine takes ``pass_start`` at t_s + 20 only while calibration runs and it is idle. A stop calibration or reset covariance command that reaches the engine in between makes the engine refuse the pass, while ``pass_active`` stays set and waits for a ``pass_done`` that never comes. The readback unit and the next pass both wait on ``pass_active``, so the block serves nothing until a reset.

Release 1.1 fixes it in the pass control alone (eco/top_pass_control.patch). The top computes ``pass_refused = pass_start & ~(calibration_running & engine_idle)``, the engine's own acceptance term inverted, and on it clears ``pass_active``. ``make eco-source`` copies the released sources to build/eco/src and applies the patches in eco/ there.

Runs
----

The bench (tests/unit/top/pass_window.sh in the patched copy) places each command at every offset of its last beat from -8 to +20 cycles of the snapshot's first beat, reads the status, restarts calibration where it stopped, sends eight back-to-back snapshots and then reads both slots and the status. A case passes when the first response comes, the next pass ends and is counted, the slots show where the pass snapshot and the next pass went, the marked beams match the outcome, and the outcome is the one that the interface document gives (Commands near the start of a pass). The script takes the RTL folder as its argument, so the same bench runs on both releases, three simulations at a time:

.. code-block:: text

   make eco-source
   root=$PWD; cd build/eco/src
   bash tests/unit/top/pass_window.sh               # release 1.1, build/eco/src/rtl
   bash tests/unit/top/pass_window.sh "$root/rtl"   # release 1.0

Release 1.0 locks at every abandoned offset, as R32 predicts, and the bench fails:

.. code-block:: text

   stop calibration      -5  dropped               19        32     0
   stop calibration      -4  locked                 -                  UNEXPECTED, the interface gives abandoned
   reset covariance      15  locked                 -                  UNEXPECTED, the interface gives abandoned
   reset covariance      16  runs                2993      2997     1
   pass_window: 26 cases without the stated outcome
   pass_window: FAIL

Release 1.1 serves the readback and starts the next pass in every case:

.. code-block:: text

   stop calibration      -4  abandoned             28        40     1
   stop calibration      16  runs                2756      2768     1
   reset covariance      -1  abandoned            252       256     1
   reset covariance      15  abandoned            268       272     1
   pass_window: PASS, every case serves the readback and starts the next pass

The readback column is the edge of the first response word and the next-pass column the first beat of the snapshot that started the next pass, both counted from t_s. These edges depend on where the bench sends its request and its restart. The earliest edges of the interface document's table (t_c + 245 after a covariance reset, t_s + 2,985 after a pass with a reset behind it) were found with a train of back-to-back snapshots from fixed edges in four phases, in a scratch copy of the bench that sends no first request.

.. list-table::
   :header-rows: 1

   * - RTL
     - placeable cases
     - dropped
     - abandoned
     - runs
     - locked
     - verdict
     - wall time
   * - release 1.0 (rtl/)
     - 44
     - 8
     - 0
     - 10
     - 26
     - FAIL
     - 89 s
   * - release 1.1 (build/eco/src/rtl)
     - 44
     - 8
     - 26
     - 10
     - 0
     - PASS
     - 132 to 167 s

The dropped and the running cases give the same figures on both releases. The wall time of release 1.1 varies with the load of the machine. It is longer than that of release 1.0 because every abandoned case runs the next pass to its end, which a locked case never reaches.

A first form of the rule also cleared ``pass_timing`` on ``pass_refused``, which stopped the pass cycle count of an abandoned pass. With ``pass_active`` alone cleared, every line of the sweep came out the same, because ``pass_cycles`` reaches no port between an abandoned pass and the next ``pass_begin``, which reloads it. Release 1.1 therefore changes ``pass_active`` alone. On that final rule the sweep passed again (``pass_window: PASS, every case serves the readback and starts the next pass``), and so did the twelve bench runs below.

Other runs on the patched copy
------------------------------

- ``signoff run signoff/rxbf_eco.toml --only lock,design,bench``: lock, design and bench pass, with all twelve runs giving BENCH PASS (``SIGNOFF PARTIAL rxbf_eco (not signed off): 3 passed``). The run ``readback`` of release 1.1 ends with a stop at offset 15, which abandons a pass, and reads the slot, the errors and the status. Its 120 readback words and 3 marks match the model. On the release 1.0 RTL the same run fails with 80 of 120 words and 2 of 3 marks.
- The patched generator writes every other run's vectors byte for byte as in release 1.0, ``covariance_limit`` included.
- tests/reset_x/run.sh 8: ``reset_x: PASS, no control output unknown from 4 to 320 cycles after reset``.
- tests/unit/top/request_meet.sh: every case passes.
- The model tests of the patched copy: 81 passed. The new outcome tests fail on the release 1.0 model (11 failed, 10 passed).

In CI the release 1.1 checks (``make eco-source``, the model tests, this bench and the bench sign-off) follow the unit benches in their lane. Timed alone in a fresh clone, that lane went from 84 s to 277 s (bench 155 s, sign-off 28 s), which is well inside the tile flow's lane.

Not checked here
----------------

The netlist of the ECO has not been simulated. The rule rests on the pass control mirroring the engine's acceptance term exactly, which the RTL shows by construction and the sweep shows at every offset, not on a proof.
