Top IR drop: VSS bumps beside their straps
==========================================

The top's grid reaches the tiles and SRAMs from an M8 and M9 mesh, fed at bump points that scripts/bumps.py writes into signoff/rxbf.bumps.toml. Sign-off of top-route-1 read 2.43% on VDD (17 mV at ``coefficient_ram.sram``) and 4.52% on VSS (31.7 mV at ``tile7``) against the 2% of the top's budget, and VSS dropped about twice as much as VDD over the whole tile row.

Cause
-----

The two supplies have the same grid. Over the routed top of top-route-1 each net has the same straps and the same via arrays, so the difference lies in how the bumps meet the mesh:

.. list-table::
   :header-rows: 1

   * - top-route-1
     - VDD
     - VSS
   * - M6 straps, 0.288 um, 5.4 um pitch
     - 48
     - 48
   * - M7 straps, 0.544 um, 10.8 um pitch
     - 53
     - 53
   * - M8 and M9 straps, 1.6 um, 25 um pitch
     - 11 and 23
     - 11 and 23
   * - vias M5-M6, M6-M7, M7-M8, M8-M9
     - 6,895, 2,544, 583, 253
     - 6,879, 2,544, 583, 253
   * - vias into ``tile3``, M5-M6 and M6-M7
     - 500 and 150
     - 500 and 150
   * - M8 strap centres (y, um)
     - 5.54 + 25k
     - 3.54 + 25k
   * - pads, feed points
     - 60, 300
     - 55, 275
   * - feed points of a pad (y, um)
     - 5.6 to 18.4 (+ 50k)
     - 30.6 to 43.4 (+ 50k)
   * - nearest own M8 strap to a pad's points
     - under the first point (5.54)
     - 2.1 um below the first (28.54), 10.1 um above the last (53.54)
   * - largest M9 current, average drop in sign-off
     - 2.96 mA, 1.99 mV
     - 6.79 mA, 8.97 mV

bumps.py started the VDD rows 4 um inside the die and shifted the VSS rows by a whole 25 um. Each supply's M8 straps repeat every 25 um, so the shift carried the VSS rows from one VDD M8 strap to the next VDD M8 strap: the first point of every VSS pad sits over the VDD strap at y = 30.54 + 50k, and the VSS strap lies 2 um further south. The VDD rows only met their own straps because their first point happened to fall on one. A VSS pad's current therefore runs along the thin M9 strap (0.25 ohm/um) to a V8 array, up to 8.5 um at nearly 7 mA. Sign-off's current file shows about 15 mV on the M9 of the column at x = 528.54 um between y = 28 and 54 um, where the same stretch of a VDD column carries about 1 mV. That offset is the extra VSS drop over the whole tile row.

You can confirm it with the estimate below. Moving every VSS feed point of the old bump file 2.06 um south, onto the VSS M8 straps, and nothing else, takes VSS from 31.2 to 13.4 mV on the routed top, where VDD reads 13.8 mV.

VDD's own peak at the coefficient SRAM comes from the north edge. That SRAM is 8.36 um wide, so only one M7 strap of each net crosses it, and the M5 straps of the old SRAM grid (2.7 um pitch from the SRAM's origin) gave it three VDD and two VSS straps.

Fix
---

scripts/bumps.py now takes the pad rows from the M8 straps and the columns from the M9 straps of each net, and centres every pad on a crossing of its own supply's straps, so that the middle feed point lies on the V8 array there. The VDD and VSS straps are paired (VSS, then VDD 2 um on), the pairs alternate between the supplies in both directions, and each pad ends at least 4 um inside the die. Each pad still feeds its strap at five points 3.2 um apart.

flow/rxbf/pdn.tcl places the M8 and M9 pairs every 25 um with equal margins to the die edges, computed from the die, so that the outer pairs can carry pads. On the new floorplan (651.3 x 219.8 um) this gives 26 columns and 8 rows of pairs, and 52 pads of each supply (13 columns by 4 rows). Widths, pitches, ``-cut_pitch 0.078`` on M6 to M7 and ``-cut_pitch 0.114`` on M8 to M9 are unchanged, and nothing is added on M7.

Each SRAM (found by its master, fakeram_256x128, fakeram_256x64 or fakeram7_256x32) gets a macro grid of its own: M5 pairs every 2 um over its body, tied down to the M4 stripes and up to the M6 straps, and kept 1 um clear of the signal pin column, which lies on the east edge when the SRAM is mirrored. The 8.36 um SRAM gets 4 pairs and the 16.72 um SRAMs 8, the same number for both supplies. pdngen placed every M4 to M5 via of these grids on the new floorplan, where the old grid left 328 out (PDN-0110).

signoff/rxbf.bumps.toml was written with the new scripts/bumps.py from the new floorplan's placed database (build/flow/rxbf/results/asap7/rxbf/base/3_place.odb, written at 15:04) after its grid had been removed with ``pdngen -ripup`` and built again from the new flow/rxbf/pdn.tcl. The file matches the grid that flow/rxbf/pdn.tcl builds on that floorplan, so it must be written again whenever the die changes:

.. code-block:: text

   openroad -python -exit scripts/bumps.py build/flow/rxbf/results/asap7/rxbf/base/2_floorplan.odb signoff/rxbf.bumps.toml

Estimate before routing
-----------------------

flow/rxbf/ir_estimate.tcl is a flow estimate, not a sign-off check. It reads a floorplanned, placed or routed top with the typical Liberty, gives M8 and M9 sign-off's 0.4 ohm a square, feeds each net only at the points of a bump file, solves VDD and VSS with analyze_power_grid, and prints the worst drop in % of 0.7 V with a drop map in 50 um columns and four rows:

.. code-block:: text

   RXBF_IR_DB=build/flow/rxbf/results/asap7/rxbf/base/3_place.odb \
   RXBF_IR_OUT=build/ir_estimate openroad -exit flow/rxbf/ir_estimate.tcl

RXBF_IR_SDC, RXBF_IR_BUMPS, RXBF_IR_TILE_LIB, RXBF_IR_ACTIVITY and RXBF_IR_TILE_MW replace the defaults (the database's SDC, signoff/rxbf.bumps.toml, the tile's typical view, 0.1 and 12.17 mW).

Power is OpenSTA's at a flat activity of 0.1 on every net and input, with each tile at the 12.17 mW of its own run. On top-route-1 this gives 39 mW for the top's own cells and SRAMs against sign-off's 37.7 mW, so the total (137 mW) is within 2% of sign-off's 135.0 mW, but it is split differently: OpenSTA gives each SRAM 3.0 mW where sign-off gives 6.0, and the top's own cells 24 mW where the workload's gated clocks give 7.5. The SRAMs' drop therefore reads low. Before the clock tree, each clock gate carries the switching power of its whole net on one cell (0.9 mW on ``rls_engine.engine_gate.icg``), which the solver reads as a 60 mV spot on one rail. The estimate therefore leaves out every cell over 50 uW (three clock gates, 1.06 mW, on the new floorplan), since the tree will spread that power over its buffers. On a floorplan without placement, the cells are spread evenly in row order.

.. list-table::
   :header-rows: 1

   * - database
     - grid and bumps
     - VDD
     - VSS
   * - top-route-1 routed, sign-off
     - old
     - 2.43% (17.0 mV)
     - 4.52% (31.7 mV)
   * - top-route-1 routed, estimate
     - old
     - 1.97% (13.8 mV)
     - 4.46% (31.2 mV)
   * - top-route-1 routed, estimate
     - old, VSS points 2.06 um south
     - 1.97% (13.8 mV)
     - 1.92% (13.4 mV)
   * - new floorplan placed, estimate
     - old
     - 2.09% (14.6 mV)
     - 3.83% (26.8 mV)
   * - new floorplan placed, estimate
     - new
     - 1.92% (13.5 mV)
     - 2.11% (14.8 mV)

On the routed top the estimate is within 0.1 point of sign-off on VSS and reads VDD 0.46 point low, because its SRAMs draw half of sign-off's power. Its tile rows agree with sign-off's map to about 1 mV. The drop maps (mV, north row first):

.. code-block:: text

   top-route-1, old bumps, estimate
   VSS   8.3  5.4  4.0  5.9 11.5 17.2 17.0 13.3  6.5  5.2  8.6 10.7
         8.9  9.6  9.5  9.5 14.2 18.9 18.5 13.4 11.0 11.1 11.1 14.3
        27.9 22.2 26.7 27.5 28.2 23.3 28.7 27.8 22.3 28.2 31.2 29.3
        18.8 19.2 19.1 19.1 20.1 21.8 20.8 20.8 20.4 21.7 21.7 25.9
   VDD   2.6  2.1  0.8  2.2  6.3 11.4 12.4  7.5  2.3  1.0  2.2  3.0
         1.9  1.2  2.5  2.5  3.9  8.3  7.8  5.3  3.2  1.4  2.1  1.6
        12.6  9.6 13.1 13.4 13.8 10.0 13.2 13.4  9.5 13.3 13.4 11.9
         2.1  5.9  6.5  3.6  6.0  6.9  3.1  5.5  6.5  5.7  5.7  6.5

   new floorplan (3_place.odb of 15:04), old grid and bumps, estimate
   VSS   4.3  3.8  3.8  4.8 11.0 17.2 18.4 16.8 10.3  5.2  3.9  3.5  3.2  3.1
         8.3  8.7  7.8  9.8 11.9 23.9 23.9 22.2 12.9  9.4  8.1  8.4  7.4  8.8
        25.6 21.2 24.7 20.8 25.3 26.7 22.1 26.8 25.4 21.0 24.5 19.8 24.6 21.0
        17.7 17.2 17.1 18.1 18.5 20.5 20.7 20.3 19.6 18.6 17.7 16.5 16.7 18.0

   new floorplan, new grid and bumps, estimate
   VSS   0.7  0.3  0.2  0.5  3.3  6.6  8.2  6.1  2.8  0.5  0.2  0.2  0.2  0.1
         2.4  1.6  1.3  1.9  3.2 13.5 13.5 11.7  3.7  2.1  1.4  1.6  1.4  0.9
        14.8 10.3 13.0  9.3 13.4 13.6  9.5 13.5 13.5  9.1 13.1  9.1 13.0  9.0
         5.8  6.5  4.1  6.9  6.1  6.5  7.0  6.7  7.1  5.6  4.8  6.5  3.7  5.5
   VDD   0.1  0.2  0.3  0.9  3.8  7.9 10.8  9.6  3.7  0.8  0.3  0.2  0.5  0.6
         0.8  1.6  0.8  1.5  3.1  5.8  8.4  9.2  3.6  1.7  1.0  1.5  2.0  3.3
        11.6  8.2 12.2  6.3 12.2 11.8  7.3 12.7 12.1  7.8 11.7  7.1 13.5 10.0
         2.1  6.1  2.1  5.3  6.1  3.1  5.9  4.4  5.5  6.0  2.3  5.8  3.7  8.4

On the new floorplan the fix takes VSS from 26.8 to 14.8 mV and brings the two supplies within 1.3 mV of each other over the tile row. The grouped SRAMs (columns 300 to 400 um of the second and first rows) drop 13.5 mV on VSS and 10.8 mV on VDD, against 23.9 and 13.2 mV with the old grid.

Checkerboard bumps
------------------

With pads on every other pair row of each supply, no placement of the two lattices gives the tile row (y = 10.8 to 121 um) as many VSS rows as VDD rows, and the estimate stayed at 2.11% on VSS. scripts/bumps.py now uses every crossing of a pair column and a pair row: the pad at column i and row j is VDD where i + j is even and VSS where it is odd, each centred on its own supply's M8 and M9 crossing as before. Each supply then has pads in all 8 pair rows and all 26 pair columns, 104 pads and 520 feed points each, 50 um apart along a row or column. Pads of the two supplies stand at least 23.1 um apart (centre to centre) and pads of one supply 35.4 um. The grid itself is unchanged.

signoff/rxbf.bumps.toml was written from 2_floorplan.odb of the clean rebuild (top-route-2a; the die and mesh of top-route-2c are the same) with ``openroad -python -exit scripts/bumps.py``. The estimates on that rebuild (the placed one with each tile at tile-route-2's 12.5 mW):

.. list-table::
   :header-rows: 1

   * - database
     - bumps
     - VDD
     - VSS
   * - 2_floorplan.odb, cells spread in row order
     - alternate rows (52 pads a supply)
     - 1.95% (13.6 mV)
     - 2.12% (14.8 mV)
   * - 2_floorplan.odb, cells spread in row order
     - checkerboard (104 pads a supply)
     - 1.64% (11.5 mV)
     - 1.75% (12.3 mV)
   * - 3_place.odb
     - checkerboard
     - 1.54% (10.8 mV)
     - 1.50% (10.5 mV)

The worst bins now lie on the tile row (about 10 mV on both supplies, of which the tile's own grid and pins take part) and over the SRAM group (11 mV). Sign-off's figure for the routed top is in runs/top_route.rst.

Open
----

- Sign-off has not been run on the new grid. The estimate reads 0.46 point low on VDD at the SRAMs, because OpenSTA gives each SRAM half of sign-off's power, and it leaves out the clock gates' 1.06 mW before the tree.
- The new floorplan's tiles (71 x 110 um) are counted at the 12.17 mW of tile-route-1, since the new tile has no run of its own yet.
- The SRAM grid's M5 straps are not on the M5 routing tracks, and the new grid has been through neither routing nor DRC. flow/rxbf/route.tcl, which cuts SRAM straps near the pin columns, should find none within 0.3 um now.
- signoff/rxbf.bumps.toml follows the new floorplan's die. It no longer fits the routed top of top-route-1, whose mesh has other offsets.
