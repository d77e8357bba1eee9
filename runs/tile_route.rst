Tile clock tree and routing
===========================

Run tile-route-1 took the placed tile (tile-place-3) through the clock tree, global and detailed routing, fill and the GDS at commit 3104f03, on eight threads. It is the tile that the top is built with, and the one that sign-off read.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - other
   * - clock tree and repair (placement parasitics)
     - -7.6
     - -13.0
     - +9.4
     - 33,200 cells, 54% by the flow's count
   * - global route and repair (route parasitics)
     - -21.7
     - -224
     - +10.0
     - no overflow; M2 40%, M3 43%, M4 16%, M5 10% used
   * - detailed route
     -
     -
     -
     - 0 violations after 3 passes, about 25 minutes
   * - sign-off (extracted, 5% OCV)
     - -11.3
     - -24.3
     - +3.7 (FF)
     - 3 of 5,804 endpoints miss setup

The repair at global route took 26 minutes and stopped at -21.7 ps. Every worst path ends on a band product register, which the column script holds in its slot, so the repair could only resize the multiplier cone in front of it. At sign-off the worst path runs from ``band.band_select[18]`` through 27 cells of the 10 x 12 product into ``band.band_product_qi[19]`` (1.114 ns of arrival against a 1.133 ns capture clock).

Sign-off of the routed tile (``signoff run signoff/rxbf_tile.toml``) passed placement, grid, size, structure, design, crossings, parasitics, electrical, equivalence, corners, LVS, RTL, routing, exceptions, clocks, constraints and DRC (0 markers beyond the 14,245 of the 11 rules that stock blocks break). Its figures: 34,441 placed cells, 4,411 um2 of cells, 56.3% utilisation, 145 mm of wire, clock skew 28.8 ps, port skew 8.2 ps, insertion 207 ps at SS.

Timing ECO
----------

A scripted ECO on the routed database was tried twice and left out of the flow:

- Resizing with incremental routing: the resizer cannot buffer on guides read back from a file (RSZ-0074). With sizing and Vt swaps alone (209 cells), the detailed router then reworked the whole tile and stood at 530,693 markers after 70% of its first pass, so the run was stopped.
- Vt swaps alone, which keep every outline and pin: 208 cells moved to a faster Vt, setup went from -11.3 to -8.3 ps (TNS -16 ps), and fast-corner hold from +3.7 to -7.1 ps. That trades a setup miss for a hold miss, so the routed database stands as routed.

The setup miss of 11.3 ps on three endpoints is open and listed in signoff/pending.

Revision 2: tile-route-2
------------------------

Run tile-route-2 took the reshaped tile (core 69.876 x 109.080 um, die 70.956 x 110.160 um) from synthesis to hand-off views with ``make views-tile`` on the flow of commit 2f7d264, eight threads from the clock tree on. The core comes from tile-route-1's routed cell area over 58%, and the ``psum_`` ports now drive 20 fF with at most 150 ps from clock to port (tile constraints), since the top missed setup there.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - other
   * - detailed placement and capped repair (ideal clocks)
     - -15.8
     - -73.5
     - -7.7
     - band product to band sum paths
   * - clock tree and repair (placement parasitics)
     - -9.3
     - not kept
     - +9.3
     -
   * - global route and repair (route parasitics)
     - +16.6
     - 0
     - +11.4
     - no overflow, 75 hold buffers, repair 22 minutes
   * - detailed route
     -
     -
     -
     - 0 violations, 36 minutes
   * - sign-off (extracted, 5% OCV)
     - -3.4
     - -9.6
     - +3.8 (FF)
     - 5 of 5,804 endpoints miss setup

Sign-off (``signoff run signoff/rxbf_tile.toml -j 2 --record``, 64 minutes) gave SIGNOFF OPEN with 26 checks passed, DRC (14,162 markers in the 12 rules that stock blocks break, none beyond), LVS, gate-level simulation, coverage and mutants among them. Only slack is open:

  .. code-block:: text

     OPEN  slack  29 of 30 items passed
           fail setup/func/SS: -0.003391 ns (at least 0), band.band_select[16]$_SDFF_PN0_/QN to
           band.band_product_qq[38]$_DFF_P_/D; 5 of 5804 endpoints miss, by 0.009635 ns in all

Its figures: 7,816.5 um2 of die against the goal of 7,850, 4,500.4 um2 of cells, 145 mm of wire, 12.5 mW. The miss is the same kind as before, a 10 x 12 product of 27 cells into a band product register that the column script holds in its slot, but it fell from 11.3 to 3.4 ps: the wider tile puts the band and product tiers 18.5 um apart instead of 22.6 um, and the repair at global route ended positive.

The project's layout checks on the routed tile all pass: utilization 59.0% (target 58%, 56% to 60%), SLVT 24.1% of 35,051 cells (limit 25%), all 1,052 scripted registers at 0.000 um from their slots, clock skew 27.3 ps at SS with 222 to 250 ps of insertion. The tile's slow view gives the top 171 to 221 ps of insertion (``min_clock_tree_path`` and ``max_clock_tree_path``).

The ECO stage (runs/eco.rst) is not yet chained before the final stage, so tile-route-2's views are those of the routed database without it.
