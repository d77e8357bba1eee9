Cell report of the first synthesis
==================================

The band size ``DIAGONALS`` was set from the tile's cell count at its first synthesis, and the top's own count was taken at the same time. Counts are Yosys cells mapped to the ASAP7 libraries at the slow corner, flip-flops included, before scan and buffering (scan swaps flip-flops one for one).

.. list-table:: Tile, first revision of the tile RTL
   :header-rows: 1

   * - ``DIAGONALS``
     - cells
     - flip-flops
     - clock gates
     - area (um2)
   * - 5
     - 27,353
     - 2,714
     - 34
     - 3,555
   * - 4
     - 23,912
     - 2,424
     - 30
     - 3,118
   * - 3
     - 20,777
     - 2,136
     - 26
     - 2,728

Five diagonals come nearest the planned 26,000 cells (5% over; four diagonals are 8% under), so ``DIAGONALS`` stays at 5. After the timing changes of the tile-place-2 record the flow's synthesis gives 27,735 cells with 2,881 flip-flops and 3,805.6 um2 in the scan netlist.

.. list-table:: Top's own logic (tiles and SRAMs as macros)
   :header-rows: 1

   * - unit
     - cells
   * - RLS engine, synthesised alone
     - 28,703 (3,472 flip-flops)
   * - rest of the top, engine and tiles as black boxes
     - 10,293 (2,952 flip-flops)
   * - whole top in the flow's synthesis
     - 39,863 (6,148 flip-flops)

The top's own logic is 2.5 times the planned 16,000 cells and above the locked ceiling of 32,000, although within the 1.5-times margin that the size check allows on that ceiling. The RLS engine is most of it: its one complex multiplier has 28 x 16-bit operands and alone takes about 11,000 cells, and two rows are in flight with their operands in registers. A narrower multiplier (about 24 x 12) would meet the plan's budget but changes the engine's numerics, so the miss is carried as the ``top_cells`` row of signoff/pending.

The whole macro holds about 8 x 27,735 + 39,863 = 261,700 cells before scan repair and clock tree, against the 224,000 of the requirements.
