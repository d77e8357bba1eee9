Hold into covariance_ram0 in the flow's final report
=====================================================

The top's final report (6_finish.rpt of the flow) reads hold at the fast corner 2.31 ps short on the path from ``rls_engine.covariance0_we$_SDFF_PN0_`` to ``covariance_ram0.sram/we_in``, where sign-off reads +5.25 ps as the worst hold of the design and gives that path slack to spare. The figure is the same in clean-3 and in clean-4 (the rebuild from an empty build folder), whose databases are identical. The ECO of release 1.1 is judged by the same flow scripts, so the difference was traced before the ECO ran.

Sessions compared
-----------------

Each session read the released 6_final.odb, the ASAP7 FF libraries of all three thresholds, the SRAM views, the tile's fast view and constraints/rxbf.sdc, propagated the clocks and reported the worst hold path into ``covariance_ram0.sram``. Scripts and logs are outside the repository (the scratch folder of the run).

.. list-table::
   :header-rows: 1

   * - session
     - parasitics
     - SDC mode
     - launch clock at CLK (ps)
     - SRAM clock (ps)
     - slack (ps)
   * - fast corner alone
     - the flow's 6_final.spef
     - flow (scan_en free)
     - 278.12
     - 293.85
     - +6.17
   * - fast corner alone
     - sign-off's extraction (FF.spef)
     - func
     - 278.12
     - 293.85
     - +6.17
   * - slow and fast, ``read_spef`` once (as the flow's final report)
     - the flow's 6_final.spef
     - flow
     - 265.98
     - 287.96
     - -2.31
   * - slow and fast, ``read_spef -corner`` for each
     - the flow's 6_final.spef
     - flow
     - 278.12
     - 293.85
     - +6.17

Cause
-----

The parasitics, the SDC mode, the SRAM derate and the clock propagation are not the cause: the first two rows agree to the hundredth of a picosecond, and the library hold time of the SRAM (50.00 ps) and the clock reconvergence pessimism (-12.4 and -12.7 ps) are the same in every row. The difference comes from the stock final report, which loads both corners in one session and reads the SPEF once, without ``-corner``. The fast corner's wire delays then come out smaller (the last clock wire before ``clkbuf_leaf_58_rls_engine.accumulator.clk`` is 20.40 ps in that session and 24.58 ps otherwise), so the launch clock arrives 12.1 ps early against 5.9 ps for the SRAM's clock, and the path reads 8.5 ps short. Read once for each corner, the same two-corner session gives +6.17 ps, which is what sign-off reads one corner at a time.

The flow's final report is therefore pessimistic for hold at the fast corner and is not used to judge hold. The ECO's own timing step reads the final extraction once for each corner (eco/function.tcl), as sign-off does. The released flow scripts are not changed, since a change would rebuild release 1.0.
