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
