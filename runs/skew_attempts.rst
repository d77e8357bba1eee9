Top clock skew against the own limit
====================================

The project's own clock check (scripts/layout_checks, ``clock_tree slow``) holds the spread of the late rising arrivals at SS over every register, SRAM and tile clock pin of the top to 100 ps, with each tile counted together with its own 213.4 ps and each SRAM with its planned 50 ps early offset. The top has missed it in every routed run. It is the one step of ``make signoff`` that fails in the release build (clean-3: ``signoff: 10 passed, 1 failed (layout_top)``), and it stands in signoff/pending as ``layout_top_skew``. Sign-off's own clock checks, the port-register window and the clock slew, pass in clean-3.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - clock change
     - skew at SS
   * - top-route-3b
     - 8e9af0d
     - branch balance on global routes
     - 109.7 ps, the best figure (129.7 ps before the check counted the SRAMs' early offset)
   * - top-route-4b
     - 49d9469
     - plus the branch balance on the routed wires
     - 119.5 ps
   * - clean-2
     - 6f24baa, dfb8450
     - split buffers beside their leaf, leaf levelling in the clock stage
     - 147.2 ps, and sign-off failed on clock slew and hold
   * - gate-trunk trial
     - 30c28fc and runs/trials/gate_trunk.patch
     - a trunk of its own under the staging gate
     - 123.3 ps on global routes against clean-3's 152.4 ps, not routed
   * - clean-3 (release 1.0)
     - 30c28fc
     - the clock steps of top-route-4b
     - 132.2 ps

The check's lines on clean-3:

.. code-block:: text

   clock_tree slow   FAIL     24s  skew 132.2 ps, limit 100 ps, insertion 463.3/504.8/595.5 ps, port registers -36.3/+84.7 ps
   clock_tree fast   PASS     24s  skew 90.0 ps (not judged at FF), insertion 247.0/272.7/337.0 ps, port registers -36.0/+50.5 ps

Cause
-----

The capture unit's staging registers lie in one row about 465 um long, and the stock builder's tree under their clock gate reaches them through level-two nets up to 240 um long. Its leaves spread over about 100 ps. The global-route step adds split buffers for clock pins over 55 ps of slew at SS, and these take the slowest pins off those nets and clock them one buffer later. In clean-3, 27 registers on six split buffers arrive from 551.2 to 595.5 ps, while every other register lies within 81.2 ps. The balance scripts level the mean of each branch and not its leaves, so the late tail stays.

Attempts
--------

1. Branch balance on global routes and on the routed wires (top-route-3b, top-route-4b). The branch heads came within 38.5 ps of each other, but the registers spread over 109.7 and 119.5 ps.
2. Clock split buffers driven beside their leaf buffer instead of behind it (clean-2). The split pins joined their leaves, and the figure read 119.5 ps before the clock stage. The split buffers then hung on the 240 um net and put it over the slew limit.
3. Pads on the early leaves of each branch in the clock stage (clean-2). The figure rose to 147.2 ps, since the gate's far leaves came 44 ps later after the stage's reroute.
4. An equal-length trunk of its own under the staging gate, with eight taps along its row, judged at global route and not routed. The gate's own spread fell from 132.7 to 51.3 ps on global routes, and the figure over all clock pins from 152.4 to 123.3 ps, which still misses. The trunk's two halves came out of global routing unequal, the tree under one tap was a level deeper, the branch arrived 45 ps after the balance goal with no pad to take off, and the readback unit's gate spread over 76.1 ps.

The changes of clean-2 are taken back (commit d12cfa7), the trunk is not in the flow, and release 1.0 keeps the clock steps of top-route-4b. A next step would balance the gate trunk's taps and the other gates' leaves as the main trunk is balanced, and let the balance pad or unpad a trunked gate. Each run is described in the run record "Top clock tree and routing".
