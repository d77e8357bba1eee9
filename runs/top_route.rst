Top clock tree and routing
==========================

Run top-route-1 took top-place-5 (commit e0318ec, every SRAM on the top's M4 pitch) through the clock tree, global and detailed routing, fill, the GDS and the hand-off views with ``make views-top``, on eight threads, with the routed tile's views of tile-route-1. The flow scripts are those of commit cce0dea. The typical-corner Liberty views of both levels were then written in sessions of their own (commit 59aab9e), because sign-off needs a typical view of every macro.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - other
   * - clock tree and repair (placement parasitics)
     - -5.2
     - not kept
     - +11.0
     - 8,456 hold buffers for 3,121 endpoints, 9 minutes
   * - global route and repair (route parasitics)
     - +0.1
     - 0
     - repaired to the 15 ps margin
     - no overflow, 259 more hold buffers, 20 minutes
   * - detailed route
     -
     -
     -
     - 0 violations after 7 passes (14,400, 1,533, 987, 22, 2, 2, 0), 86 minutes, 27 GB
   * - final report (extracted)
     - -38.9
     - -86.9
     - -24.0 (FF)
     - 575 mm of wire, 505,200 vias
   * - sign-off (extracted, 5% OCV)
     - -38.9
     - -86.9
     - -19.0 (FF)
     - 6 of 14,212 endpoints miss setup, 26 miss hold

Global routing used 17% of M2, 13% of M4, 7% of M3 and M6, 2% of M5 and 1% of M7. Setup lost 39 ps from global route to extraction, on paths from ``tile1``'s beam 1 partial sums into ``beam_adder.beam_components[3]``. The register tree's insertion is 448 to 690 ps at SS, because the tree builder puts six delay buffers ahead of it to match the tiles' macro tree and the 169 to 211 ps inside each tile.

Sign-off
--------

``signoff run signoff/rxbf.toml --record`` on top-route-1 gave SIGNOFF FAIL, with 23 checks passed. It passed lock, size, structure, design, placement, parasitics, equivalence, corners, grid, coverage, bench, exceptions, constraints, SDC, power, gatesim, macros, LVS (traced), routing, RTL, mutants, DRC (302 of 1,508 windows, no marker beyond the 20 rules that stock blocks break) and goals. ``levels`` is open because the tile's own run is open. The failures::

   FAIL  electrical   slew/func/SS: 22 pins over; worst place7665/Y 0.3945 ns (at most 0.32)
                      port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[0], ...
   FAIL  slack        setup/func/SS: -0.038925 ns, tile1/psum_beam1_q[6] to beam_adder.beam_components[3].tree_sum[7]$_DFF_P_/D
                      hold/func/FF: -0.019008 ns, capture.staged_sample[94]$_DFF_P_/QN to snapshot_ram0.sram/wd_in[94]
   FAIL  crossings    other/rst_n: matches no crossing that an earlier entry has not taken
   FAIL  clocks       port_skew/func/SS/clk: 0.18886 ns (at most 0.04705); 139 of 215 port registers over
                      slew/func/TT: 110.09 ps (at most 60), output_stage.beam_mark[11]$_DFF_P_/CLK; 14 of 6337 pins over
   FAIL  ir           drop/VDD: 2.4297 % (at most 2), 17 mV at coefficient_ram.sram (337.046, 237.264)
                      drop/VSS: 4.5244 % (at most 2), 31.7 mV at tile7 (539.208, 77.22)

Its figures: 40,581 cells in synthesis, 6,838 um2 of the top's own cells, 575 mm of wire, 135.0 mW (each tile at the 12.17 mW of its own run), 28,606 timed endpoints. The whole run took 66 minutes on eight threads, most of it DRC.

Causes, as read from the reports:

- Hold into ``snapshot_ram0``: the SRAM's clock comes from its fifth repeater over a wire that adds 58.7 ps and arrives with a 133 ps slew after extraction, so the SRAM clocks later than the repair at global route allowed for.
- Signal slew: placement buffers (``place76xx``, ``place84xx``) drive long nets across the die.
- Port buffers: the scan chains are stitched after global placement, after ``buffer_ports`` has run, so each top chain's ``scan_in`` reaches its first flop directly.
- Crossings: the second ``[[crossing]]`` entry, for ``rst_n`` in shift mode, matched nothing, because sign-off does not search shift mode. The entry was removed from signoff/rxbf.toml after the run.
- Port skew (R6): the stock tree builder's tree spreads the lane port registers by 188.9 ps at SS, four times the 5% window. The equal-length tree of the plan is not built.
- Clock slew: 14 ``output_stage`` registers hang on a BUFx8 of level 3 of the register tree, whose net spans 41 x 48 um.
- IR drop: VSS drops about twice as much as VDD over the whole tile row, not only at its east end, so the cause lies in how the top's grid reaches the tiles' VSS pins rather than in one bump. The worst drop on each supply in 50 x 65 um bins (mV, north row first, from sign-off's voltage files):

  .. code-block:: text

     VSS  13.7  6.6  4.1  5.1 11.7 15.3 19.9 13.0  5.4  6.4 12.9 17.2
          10.6 10.0  9.3  8.1  9.9 11.5 11.0 10.6  9.7 11.6 12.8 15.5
          28.3 22.5 26.9 27.3 27.6 22.5 27.9 27.4 22.2 28.4 31.7 29.8
          19.5 19.7 19.4 20.4 19.8 21.4 20.9 20.5 21.2 22.1 22.3 26.5
     VDD   5.0  2.2  0.9  2.9  8.9 11.7 17.0 10.2  2.8  1.4  3.9  5.7
           2.6  1.2  2.0  1.9  2.5  3.6  3.4  2.3  1.4  2.2  2.7  3.0
          12.6  9.7 13.2 13.4 13.7  9.9 13.1 13.3  9.5 13.3 13.4 11.9
           2.3  5.9  6.5  3.8  6.0  6.9  3.5  5.4  6.5  5.7  5.7  6.5

  The two south rows are the tiles. VDD peaks at the coefficient SRAM on the north edge (17 mV). The VSS bump array is also offset by 25 um from the VDD array, so its last column stands at x = 528.5 um. The vias between the top's grid and a tile are the same for both supplies (over ``tile3``: 500 from M5 to M6, 125 from M6 to M7, 25 from M7 to M8 on each), so they do not explain the difference; the cause is not yet found.

Each of these is a row in signoff/pending with its figure.

The project's own checks on top-route-1
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (scripts/scan_shift, routed netlists of both levels)
     - PASS, 16 chains of 1,838 to 1,840 flops, 162 s
   * - layout checks (scripts/layout_checks): utilization
     - PASS, 51.9% against the 52% target (6,838 um2 of cells, 4,565 of SRAMs, 64,905 of tiles over 147,133 um2 of core)
   * - layout checks: channels
     - PASS, 11.50 um between tiles, 0.32 and 1.78 um to the core edges
   * - layout checks: SLVT share
     - PASS, 6.5% of 51,230 cells
   * - layout checks: clock tree
     - FAIL, skew 242.3 ps at SS against 100 ps, insertion 448 to 690 ps, port registers -67.8 to +174.3 ps from their mean
   * - flat timing (scripts/flat_timing, both netlists, nine SPEFs)
     - FAIL, setup -41.1 ps at SS in func (30 endpoints, TNS -303.7 ps), hold -19.0 ps at FF in func and shift (47 endpoints); shift setup passes

Timing ECO on the routed top
----------------------------

A scripted ECO was tried on a copy of top-route-1's routed database (flow/rxbf/eco_route.tcl at commit 9ea3acb, four threads) and stopped. It extracted the routed wires (setup -38.9 ps, hold -19.0 ps, the same as sign-off), buffered the 14 ``scan_in`` ports, built global routes again, and ran ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` with margins of 10, 8 and 8 ps, the changed nets estimated from placement and the rest from the extraction. The repair reached +9.7 ps setup and +8.0 ps hold on those estimates with 20 resized cells, 6 slew buffers, 9 setup moves and 205 hold buffers, and legalised the 255 new and resized cells with every other cell locked. The wires of the 518 nets whose pins had changed or moved were removed.

The detailed router then stood at 41,610 violations after 20% of its first pass and 603,243 after 30%, at 28.6 GB, so the run was stopped. The fresh global routes give every net a guide, so the router's first pass routes every net again over the wires still in place. Two steps failed on the way and are worked around in that script: ``insert_buffer`` with incremental global routing on stops with SIGFPE in the detailed placer (``pointOffMacro``), and ``repair_design`` on global routes built over a routed database stops with RSZ-0074 (a tree that reaches one of two pins).

The next trial should remove every signal wire and keep the guides, which makes the router's pass a full detailed route (86 minutes for top-route-1), or route only the changed nets from guides written for them alone. The script is not in the flow, and the routed top stands as routed.
