Cianjur-RXBF integration
========================

Cianjur-RXBF is delivered as one ASAP7 hard macro, ``rxbf``, with one clock (``clk``, 941 ps), one reset (``rst_n``), a 128-bit ingress stream and a 64-bit beam stream. Inside it are eight copies of the hardened tile ``rxbf_tile``, the top level's own logic and five SRAMs. You place it as a block with pins on its south and north edges, feed it from bumps over its M9 straps and time it with its Liberty views. The ports and their protocol are specified in the Cianjur-RXBF interface document.

Release 1.0 is commit 54f67ae. Release 1.1 (commit 4950964) is release 1.0's routed top with a functional ECO that adds the pass refusal described in the Cianjur-RXBF plan, section Pass refusal. Release 1.2 is a new layout of both levels from the RTL at commit 6838718, whose sources hold the pass refusal and six further changes. Its tile and its top give SIGNOFF PASS (28 and 30 checks) with ``signoff run --release``, and three own checks miss (see `Release 1.2`_). Release 1.2 corrects six defects of release 1.1 that the table below lists, and it is the release to integrate once its open own checks are accepted or closed; until then release 1.1, with the same pins, outline and budgets, remains the alternative.

Release 1.0 of the macro is built by clean-3, ``make signoff`` in a fresh clone at commit 30c28fc. The tile is tile-eco-3 (commit a640668). clean-3 built its tile by make in the same clone at commit a2ffcc5, from the same tile inputs, and that tile's sign-off figures equal those of tile-eco-3. The top's synthesis, floorplan, placement and clock tree stages were built earlier in the same clone at commit 6f24baa, whose inputs to those stages equal those of 30c28fc, and make rebuilt the top from global routing on. The top is built as top-route-4b was (top-route-4 with a second round of the timing ECO, on the views of tile-eco-3), except that its constraints set the cells' 320 ps transition limit on every pin (``set_max_transition 320 [current_design]``), the tiles' input pins included, so the top's nets into the tiles are repaired.

Both levels of release 1.0 give SIGNOFF PASS with ``signoff run --release``. The tile passes 28 checks (commit a640668, and again at commit 54f67ae, whose flow inputs are those of 30c28fc). The top gives SIGNOFF PASS with ``--release`` (30 checks, commit 54f67ae). Sign-off of the top gives +2.82 ps of setup at SS and +5.25 ps of hold at FF, and flat timing finds no pin over any slew or capacitance limit. Release 1.0 is still not fully signed off, because the project's own clock skew check at the top (``layout_top`` in ``make signoff``) misses its 100 ps limit with 132.2 ps at SS. The miss stands in signoff/pending as ``layout_top_skew``.

Release 1.0 has two open items, and the run record "Release 1.0" lists the open items of the flow. The project's own clock check misses its 100 ps skew limit at SS with 132.2 ps in clean-3, on insertion delays of 463.3 to 595.5 ps (mean 504.8 ps) at SS and 247.0 to 337.0 ps (mean 272.7 ps) at FF (see `Clock`_). Its best figure, 109.7 ps, came from an older run, top-route-3b. The check is the one step of ``make signoff`` that fails for release 1.0's top. Release 1.1 keeps release 1.0's clock tree and misses the limit with the same 132.2 ps (eco-2). The cause and the four attempts at the limit are recorded in the run record "Top clock skew against the own limit". In release 1.0, a stop-calibration or reset-covariance command close to the start of a pass also locks the block until reset (the design review, row R32), and the Cianjur-RXBF interface document, section Where requests meet, gives the rule that avoids it. Releases 1.1 and 1.2 do not lock up.

Every figure below names the run that gave it. Where clean-3 has no measurement of its own, the figure of an older run is kept under that run's name. The layout figures are those of release 1.0 unless a release is named.

Release 1.2
-----------

Release 1.2 places and routes both levels again from the RTL at commit 6838718, with the floorplan recipe and the constraints of release 1.0, on a tile core sized from release 1.2's own routed cell area. Its layout is the one that the flow at commit ff0f455 builds, signed off as clean-9: the tile gives SIGNOFF PASS with ``--release`` (28 checks, +7.16 ps of setup at SS, +6.34 ps of hold at FF, 11.93 mW on the workload), and so does the top (30 checks, +3.71 ps of setup at SS, +0.69 ps of hold at FF, 134.59 mW on the workload). Flat timing of both netlists passes (+3.7 ps of setup at SS, +3.9 ps of hold at FF). One own check misses: the top's clock skew at SS reads 169.3 ps against 100 ps (insertion 414.5 to 583.8 ps). The run record "Release 1.2: the second layout" gives the figures. An earlier layout of the same RTL (clean-7's tile and the top top-8, built by the flow at commit 50a6572) also gave SIGNOFF PASS at both levels, but flat timing finds hold misses at FF on it of up to -4.7 ps from ``tile5/cal_error[3]`` into ``capture.staged_error[113]``, which its tile's views hid, so it is not for integration (run record "Release 1.2: a new layout of both levels"). The pins and the clock pin keep their edges and order; the outline is 4.32 um shorter, and the mesh and the bumps move with it (table below). The netlist, the layout and every view are new at both levels, and you must replace the views of both ``rxbf`` and ``rxbf_tile``.

The function differs from the earlier releases in the cases below, where t_s is the edge of the first beat of a pass snapshot:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - case
     - release 1.2
     - releases 1.0 and 1.1
   * - stop calibration or reset covariance near the first beat of a pass snapshot
     - A pass that the engine refuses at t_s + 20 is abandoned, and the block goes on serving readback requests and starting passes. The interface document, section Commands near the start of a pass, gives the outcome at every offset.
     - Release 1.1 behaves as release 1.2. Release 1.0 locks until reset (row R32).
   * - start or stop calibration near the end of a pass
     - A command whose last beat is at t_s + 2,739 or earlier acts on the pass in progress, and a later one acts after it (interface document, section Command and request words).
     - A command whose last beat is at exactly t_s + 2,739 acts after the pass. A stop then lets one more pass run, and a start runs one pass more than its count.
   * - coefficient row response while a covariance reset runs
     - The response goes on word for word and returns the row's master coefficients.
     - The reads of ``coefficient_ram`` do not reach the SRAM while the reset runs, so the words are not the row's coefficients.
   * - reset
     - Only control state is reset. The calibration error buffer, the snapshot staging register, the readback output stage, the status copy and the tiles' weight and coefficient banks keep their contents.
     - A reset opens the clock gates of these registers, and they take whatever their inputs hold while it acts.
   * - steering product of a band output y = -512-512j and a weight w = -2048-2048j
     - The tile's complex products are 23 bits wide, and the imaginary part of this product is +2^21.
     - The products are 22 bits wide, and this one wraps to -2^21.
   * - builds with a band of 3 or 4 diagonals (``DIAGONALS``)
     - The engine treats the taps outside the band as taps outside the array, and these builds converge.
     - These builds do not converge. The delivered macro has 5 diagonals and is not affected.

The other items compare as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - release 1.2 against releases 1.0 and 1.1
   * - ports, pin shapes, pin order
     - unchanged; the ``scan_*`` pins on the north edge move south with the edge
   * - outline
     - 4.32 um shorter: top 651.348 x 215.460 um (was 651.348 x 219.780 um), tile 70.956 x 106.380 um (was 70.956 x 110.160 um), since the tile's core is sized from release 1.2's smaller routed cell area at its 58% target
   * - clock, constraints, port budgets
     - unchanged, one clock at 941 ps
   * - power grid, supply pins, bumps
     - the same grid on the shorter die; the M8 and M9 mesh is centred on it again, so the 104 bumps of each supply shift with it, and signoff/rxbf.bumps.toml is written again from the new floorplan
   * - floorplan
     - the same recipe, with the tiles in one row along the south edge and the SRAMs in the north region; every cell of a lane feeder now lies in the south strip under its tile, as the plan places it (the layout checks' ``feeders`` check)
   * - netlist
     - A new synthesis of both levels gives 27,598 cells in the tile and 40,635 in the top (commit 6838718), against 27,745 (tile-eco-3) and 39,617 (clean-3) in release 1.0. Release 1.1 added 37 cells to release 1.0's top and removed 2 (eco-2). Synthesis keeps each lane feeder's copies of the control broadcast and the reset, the top's own reset register and the tile's five band-select copies, which makes 209 copies at the top and 20 in the tile (``make copies-top`` and ``make copies-tile``).
   * - layout
     - New placement, clock tree and routing at both levels, so no cell place, wire or scan order of the earlier releases carries over. Release 1.1 moved no cell of release 1.0 and changed only the wiring about the new next-state cone of ``pass_control.pass_active`` (66 nets, eco-2).
   * - scan
     - 16 chains on the same pins, each a tile chain followed by a share of the top's flip-flops, with lengths set by the new netlist
   * - sign-off
     - Both levels are signed off with ``signoff run --release`` by ``make signoff``, which also runs the own checks (see `Rebuilding the macro`_).
   * - views
     - The same files under the same names, written by ``make views`` under build/flow/rxbf/views and build/flow/rxbf_tile/views. Each clocked output's clock-to-output tables are now the routed arrivals, the earliest in the fast view and the latest in the slow and typical views, with no load counted in (`Timing views`_).

Release 1.1 was signed off as eco-2 at commit 4950964, with SIGNOFF PASS under ``--release`` and 31 checks passed. It gave +2.79 ps of setup at SS and +5.13 ps of hold at FF (flat timing +2.3 ps and +4.8 ps, as release 1.0) and 138.98 mW, and its ECO routed the cone's 62 nets with 0 router violations. The run record "Release 1.1 functional ECO" holds the rest of its figures. Its scripts, patches and sign-off configuration (eco/rxbf_eco.toml) stay in eco/, outside the build and CI, and run at commit 501faa2.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - run
   * - ``rxbf``
     - 651.348 x 215.460 (140,339 um2, 3.02:1)
     - 650.268 x 214.380, from (0.54, 0.54)
     - clean-7b, clean-8, clean-9
   * - ``rxbf_tile``
     - 70.956 x 106.380 (7,548.3 um2)
     - 69.876 x 105.300, from (0.54, 0.54)
     - clean-7b, clean-8, clean-9

The origin is the south-west corner of the die. Fins and gates run one way across an ASAP7 die, so the macro must never be turned by 90 degrees. The eight tiles stand in one row 10.8 um above the south edge of the die, 82.512 um apart, and the SRAMs stand in the north region about the centre (see `SRAM views`_).

Signals may use M1 to M7 at the top and M1 to M5 inside the tile. M8 and M9 carry only the supply mesh. The router is held to M2 to M7 at the top and M2 to M5 in the tile, and the routed wire lies on these layers:

.. list-table::
   :header-rows: 1

   * - layer
     - top, signal wire (um)
     - tile, signal wire (um)
   * - M2
     - 131,791
     - 36,110
   * - M3
     - 107,542
     - 68,950
   * - M4
     - 130,199
     - 29,945
   * - M5
     - 28,393
     - 10,399
   * - M6
     - 97,749
     - 0
   * - M7
     - 9,883
     - 0
   * - M8, M9
     - 0
     - 0
   * - run
     - clean-3 (sign-off, 505,557 um in all, 500,041 vias)
     - tile-route-2 (sign-off)

The grid of the top has M1 and M2 rails, M5 straps 0.12 um wide every 5.4 um, M6 straps 0.288 um wide every 5.4 um, M7 straps 0.544 um wide every 10.8 um, and the M8 and M9 mesh described under `Supply mesh and bumps`_. The tile's grid runs from its M1 rails to M5 straps, and the top joins the tiles' M5 supply pins to its M6 straps.

The abstract (``rxbf.lef``) obstructs every layer from M1 to M9 over the whole macro (x 0.133 to 650.808 um, the full height, in clean-3), so none of your wires may cross it. Your supply reaches the macro only through the M9 pins.

Pins
----

The pin order is kept in flow/rxbf/pin_order.txt. Each line places a group of pins evenly between two fractions of an anchor's span on an edge, where the anchor is a tile's width (``tile0`` to ``tile7``) or the die's width (``die``), and a bus written ``name[first:last]`` runs west to east from its first bit. flow/rxbf/pins.tcl reads the file after the power grid is built and stops the flow if the file does not place every signal port (clean-3 placed 234 of 234). flow/lib/pins.tcl then puts each pin on the nearest free M5 track, kept one spacing and one width clear of the M5 supply straps, so the spacing within a group is not exactly uniform.

Every signal pin is an M5 rectangle 0.024 um wide and 0.240 um long on the die edge (y 0 to 0.24 um on the south edge, 219.54 to 219.78 um on the north edge). The table gives the x coordinate of the pin centres, read from the abstract of clean-3, whose 236 pins the view check finds equal to those of the routed database. They are the same as those of top-route-4b. Pitch is the mean spacing of the group, with the smallest and largest step in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 36 8 7 11 11 27

   * - group, west to east
     - edge
     - layer
     - first (um)
     - last (um)
     - pitch (um)
   * - ``s_axis_tdata[0:15]``, lane 0 under ``tile0``
     - south
     - M5
     - 23.052
     - 49.788
     - 1.782 (1.728 to 1.920)
   * - ``s_axis_tdata[16:31]``, lane 1 under ``tile1``
     - south
     - M5
     - 105.564
     - 132.156
     - 1.773 (1.536 to 2.016)
   * - ``s_axis_tdata[32:47]``, lane 2 under ``tile2``
     - south
     - M5
     - 188.076
     - 214.668
     - 1.773 (1.632 to 1.920)
   * - ``s_axis_tdata[48:63]``, lane 3 under ``tile3``
     - south
     - M5
     - 270.492
     - 297.180
     - 1.779 (1.728 to 1.872)
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser[0:1]``, ``clk``, ``rst_n``
     - south
     - M5
     - 322.140
     - 325.932
     - 0.758 (0.672 to 0.864)
   * - ``m_axis_tdata[0:63]``, ``m_axis_tvalid``, ``m_axis_tuser[0:1]``
     - south
     - M5
     - 327.180
     - 350.892
     - 0.359 (0.048 to 0.624)
   * - ``s_axis_tdata[64:79]``, lane 4 under ``tile4``
     - south
     - M5
     - 353.100
     - 379.692
     - 1.773 (1.536 to 1.968)
   * - ``s_axis_tdata[80:95]``, lane 5 under ``tile5``
     - south
     - M5
     - 435.612
     - 462.204
     - 1.773 (1.728 to 1.776)
   * - ``s_axis_tdata[96:111]``, lane 6 under ``tile6``
     - south
     - M5
     - 518.124
     - 544.716
     - 1.773 (1.728 to 1.776)
   * - ``s_axis_tdata[112:127]``, lane 7 under ``tile7``
     - south
     - M5
     - 600.636
     - 627.084
     - 1.763 (1.584 to 1.968)
   * - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` over ``tile0``
     - north
     - M5
     - 13.260
     - 59.388
     - pairs, see below
   * - the same for chains 2 and 3 over ``tile1``
     - north
     - M5
     - 95.772
     - 141.900
     - pairs
   * - chains 4 and 5 over ``tile2``
     - north
     - M5
     - 178.284
     - 224.412
     - pairs
   * - chains 6 and 7 over ``tile3``
     - north
     - M5
     - 260.796
     - 306.924
     - pairs
   * - ``scan_en``
     - north
     - M5
     - 325.692
     - 325.692
     -
   * - chains 8 and 9 over ``tile4``
     - north
     - M5
     - 343.308
     - 389.436
     - pairs
   * - chains 10 and 11 over ``tile5``
     - north
     - M5
     - 425.820
     - 471.948
     - pairs
   * - chains 12 and 13 over ``tile6``
     - north
     - M5
     - 508.284
     - 554.460
     - pairs
   * - chains 14 and 15 over ``tile7``
     - north
     - M5
     - 590.844
     - 636.972
     - pairs

Each lane runs I bits then Q bits of its 16-bit field, LSB first, so the westmost pin of lane j is ``s_axis_tdata[16j]``. In every scan pair ``scan_in[k]`` lies west of ``scan_out[k]``, 10.27 to 10.70 um from it, and the two pairs over a tile are 24.86 to 25.20 um apart. Chain 2j sits over 10 to 40% of tile j's width and chain 2j+1 over 60 to 90%. No pin is on the west or east edge.

Supply mesh and bumps
---------------------

The macro is fed from bumps placed directly over it. Each supply has 26 vertical M9 straps and 8 horizontal M8 straps, 1.6 um wide and 25 um apart. The straps come in pairs (VSS, then VDD 2 um further on), and the mesh is centred on the die by flow/rxbf/pdn.tcl so that a 16 um pad on an outer pair ends at least 4 um inside the die. The M9 straps are the macro's supply pins (``VDD`` and ``VSS`` in the abstract, each 26 rectangles from y 0.531 to 214.929 um).

.. list-table::
   :header-rows: 1

   * - supply
     - M9 strap centres, x (um)
     - M8 strap centres, y (um)
     - pads
     - feed points
   * - VDD
     - 14.174 + 25i, i = 0 to 25
     - 21.230 + 25j, j = 0 to 7
     - 104
     - 520
   * - VSS
     - 12.174 + 25i, i = 0 to 25
     - 19.230 + 25j, j = 0 to 7
     - 104
     - 520

The bumps form a checkerboard on the crossings of pair column i and pair row j. The pad at (i, j) is VDD where i + j is even, centred on the crossing of that pair's VDD straps, and VSS where i + j is odd, centred on the crossing of its VSS straps. The south-west pad (i = j = 0) is therefore VDD at (14.174, 21.230) um. Pads of one supply stand 50 um apart along a row or a column and at least 35.4 um apart on the diagonal, and pads of the two supplies at least 23.1 um apart, centre to centre. The outer pads end 4.17 um inside the west and east edges and 11.23 um inside the south and north edges. On release 1.0's taller die (219.780 um) the M8 straps stood 2.16 um further north.

signoff/rxbf.bumps.toml holds these bumps as the feed points of sign-off, five to a pad, 3.2 um apart along the pad's M9 strap. It is written by scripts/bumps.py from the floorplan database of the top, and it must be written again whenever the die changes:

.. code-block:: text

   openroad -python -exit scripts/bumps.py build/flow/rxbf/results/asap7/rxbf/base/2_floorplan.odb signoff/rxbf.bumps.toml

scripts/bumps.py puts every feed point on its own supply's M9 strap and every pad centre on its own supply's M8 strap of the database that it reads, and the file in the repository was written from clean-7b's floorplan database; the same script gives the same file from clean-9's. Your bump map must put each pad on the same crossing as this file, because the drop figures below assume exactly these feed points.

Clock
-----

``clk`` enters on the south edge in M5 at x = 325.164 um (the rectangle from 325.152 to 325.176 um), between ``s_axis_tuser[1]`` and ``rst_n`` and 0.51 um west of the centre of the die. The pin drives the root buffer of the macro's own tree (``clktrunk_root``, BUFx24), and the root drives one BUFx24 for each branch. ``clktrunk_split_west`` and ``clktrunk_split_east`` start the two halves of the equal-length trunk along the south strip, to ``tile0`` to ``tile3`` and ``tile4`` to ``tile7``. ``clktrunk_split_north`` starts the branch north to the five SRAMs, seven of the eight clock gates and 5,180 of the top's 6,537 flip-flops. The west half clocks the eighth clock gate and 985 flip-flops, and the east half 372 flip-flops (netlist of clean-3). The tree is described in the Cianjur-RXBF plan, section Clocking, scan and clock gating.

The flow and sign-off drive ``clk`` from a BUFx4_ASAP7_75t_R, and with that driver the pin sees a 21.3 ps slew at SS in the sign-off timing of clean-3. The timing views leave that driver out, so in your own timing the clock arrives at the pin from your tree with your slew. The pin's capacitance in the views of clean-3 is 2.96 fF at SS, 3.14 fF at TT and 3.42 fF at FF.

The insertion delay counts from the ``clk`` pin. The layout checks (scripts/layout_checks, ``clock_tree``) run at SS and FF on the routed database with its extracted parasitics. They count each tile with its own insertion from the tile's view (213.4 ps at SS and 131.2 ps at FF in tile-eco-3) and add the planned early offset of 50 ps to the arrival at each SRAM. The view check times the same database as the view writer does and gives the earliest and latest arrival at any clock pin, the tiles' insertion included. The views should give the same two figures as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``. Rising edges are given throughout.

.. list-table::
   :header-rows: 1
   :widths: 40 17 13 17 13

   * - figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - run
   * - top registers, layout check (mean)
     - 463.3 to 595.5 (504.8)
     - not run
     - 247.0 to 337.0 (272.7)
     - clean-3
   * - SRAM clock pins, layout check, without the offset
     - 443.4 to 467.7
     - not run
     - 246.9 to 259.1
     - clean-3
   * - tile clock pins, layout check, without the tiles' own insertion
     - 286.0 to 314.8
     - not run
     - 171.8 to 186.1
     - clean-3
   * - every clock pin with the tiles' own insertion and the SRAMs' offset, layout check
     - 463.3 to 595.5
     - not run
     - 247.0 to 337.0
     - clean-3
   * - routed, view check
     - 400.5 to 555.2
     - 308.4 to 432.0
     - 255.3 to 363.1
     - clean-3
   * - ``min_clock_tree_path`` and ``max_clock_tree_path`` of the views
     - 400.5 and 555.2
     - 308.4 and 432.0
     - 255.3 and 363.1
     - clean-3

The views give the earliest and latest insertion with the tiles' own insertion (see `View checks`_). The limits on the tree are measured as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 14 20 26

   * - figure
     - limit
     - value
     - run
   * - skew at SS over all 6,550 clock pins, tiles and SRAMs counted as above, layout check
     - 100 ps
     - 132.2 ps (fails)
     - clean-3
   * - the same at FF
     - not judged
     - 90.0 ps
     - clean-3
   * - the top's 907 registers on tile ports about their mean at SS, layout check
     - not judged
     - -36.3 to +84.7 ps
     - clean-3
   * - the same at FF
     - not judged
     - -36.0 to +50.5 ps
     - clean-3
   * - port registers about the mean of all registers, sign-off ``port_skew``
     - 47.05 ps
     - 31.0 ps at SS, 40.8 ps at TT and 46.7 ps at FF, 0 of 215 registers over
     - clean-3
   * - clock slew at TT, sign-off
     - 60 ps
     - 53.4 ps, 0 of 6,537 clock pins over, worst ``capture.staged_error[143]``
     - clean-3

The balance scripts level the heads of the branches. On the final extraction of clean-3 these heads lie within 37.5 ps of each other at SS (490.7 ps at ``clkleaf_north`` to 528.3 ps at ``tile7``, with the tiles' own insertion and the SRAMs' offset counted). The registers arrive from 463.3 to 595.5 ps, so most of the spread lies below or beside the branch heads, in local trees that the scripts do not level, and the own skew check misses by 32.2 ps. The earliest registers hang on a leaf of the north branch (``status.held_rows``, 463.3 ps). The latest are staging registers of the capture unit (586.9 to 595.5 ps), driven by split buffers that the global-route step adds for clock pins over 55 ps of slew at SS (``clksplit_1_1`` and ``clksplit_2_2``). Sign-off's clock checks (the port-register window and the clock slew) pass. The run record "Top clock tree and routing" describes the tree in section "top-route-4b: a second ECO round on the extracted wires" and the skew of clean-3 in section "clean-3: make signoff on the clock of top-route-4b with the design-wide slew limit (release 1.0)".

Port budgets
------------

The stream ports are specified by their budgets outside the macro, counted from the clock at the port registers' mean arrival (constraints/rxbf.sdc, through ``at_mean_arrival``). The macro's insertion delay therefore does not eat into them. The ingress stream must reach the pins within 376 ps of that edge. The beam stream leaves the pins early enough to leave you 424 ps before the next edge, your setup included. The minimum delay of both is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 38 16 16 30

   * - ports
     - max (ps)
     - min (ps)
     - meaning
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - 376
     - 0
     - input delay, func and shift modes
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``
     - 424
     - 0
     - output delay, func and shift modes
   * - ``scan_en``, ``scan_in``
     - 376 (func), 4,000 (shift)
     - 0
     - input delay, 40% of the period
   * - ``scan_out``
     - 376 (func), 4,000 (shift)
     - 0
     - output delay, 40% of the period
   * - ``rst_n``
     - 941 (func), 10,000 (shift)
     - none
     - largest delay from the pin, one period, no hold requirement

The other terms of the constraints are a period of 941 ps in ``func`` mode and 10,000 ps in ``shift`` mode, 28 ps of setup and 8 ps of hold uncertainty, and a derate of 0.95 and 1.05 on cells and nets (0.90 and 1.10 on the SRAMs). Every input is driven by a BUFx4_ASAP7_75t_R and every output loads 4 fF. ``rst_n`` is asynchronous at the pin and goes only to the two-flop synchroniser at the centre of the south strip. Its bound of one period keeps the wire to the first stage short enough that a release is seen within the synchroniser's latency.

The timing of the top is that of clean-3 in sign-off, which reads constraints/rxbf.sdc in the ``func`` and ``shift`` modes with extracted parasitics and times 29,406 endpoints. The final report of the flow reads the same constraints in the flow's own mode. Its setup figure equals sign-off's, and its hold figure differs. The flat timing (scripts/flat_timing) times the tiles through their own netlists and parasitics instead of their views.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - figure
     - value
     - run
   * - setup at SS, sign-off
     - +2.82 ps, worst ``rls_engine.error_index[2]`` to ``rls_engine.error_value[1]``, no endpoint misses
     - clean-3
   * - hold at FF, sign-off
     - +5.25 ps, worst ``readback.word_index[0]`` to ``readback.stage1_last``, no endpoint misses
     - clean-3
   * - hold at FF, flow's final report
     - -2.3 ps, 2 endpoints miss, the worst ``rls_engine.covariance0_we`` to ``covariance_ram0.sram``
     - clean-3
   * - signal slew, sign-off (limit 320 ps)
     - no pin over, worst ``_44060_/B`` at 289.4 ps at SS
     - clean-3
   * - setup at SS and hold at FF, flat timing, ``func`` mode
     - +2.3 ps, +4.8 ps (``shift`` mode passes both), no pin over any slew or capacitance limit
     - clean-3
   * - tile setup at SS and hold at FF, sign-off
     - +2.3 ps, +3.8 ps
     - tile-eco-3

In clean-3 the flow's final report finds two endpoints short of hold at FF, the worst by 2.3 ps at an input of ``covariance_ram0``, where sign-off finds none. Paths into the SRAMs are estimates at FF (see `SRAM views`_).

The worst setup path of clean-3 lies in the RLS engine, from ``rls_engine.error_index[2]`` to ``rls_engine.error_value[1]``. The beam adder's paths from the tiles' partial sums limited every top before top-route-4. The adder now registers each quad of tiles in carry-save form (the design review, row R26), and the latency from sample to beam stays 20 cycles, as given in the interface document. Sign-off's bench measures 20 cycles in every run.

The worst flat setup path lies inside ``tile3`` and matches the tile's own +2.3 ps. The flat timing also fails on any pin over the 320 ps slew limit or over a capacitance limit, and it finds none in clean-3. The tile's views carry no slew limit on their inputs, so it is the limit on every pin in the top's constraints that lets the top's repair size its nets into the tiles. Your own flat analysis should therefore find no pin of the macro over 320 ps.

Timing views
------------

``make views-top`` writes the hand-off views of the routed top into build/flow/rxbf/views:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rxbf_slow.lib``
     - timing model at SS, 0.63 V, 100 C
   * - ``rxbf_typical.lib``
     - timing model at TT, 0.70 V, 25 C
   * - ``rxbf_fast.lib``
     - timing model at FF, 0.77 V, 0 C
   * - ``rxbf.lef``
     - abstract, with pins and obstructions
   * - ``rxbf.gds``
     - layout of the routed top
   * - ``rxbf.v``
     - netlist of the top, which instantiates ``rxbf_tile`` (the tile's netlist is build/flow/rxbf_tile/views/rxbf_tile.v)
   * - ``rxbf.spef``
     - parasitics of the routed top
   * - ``rxbf.sdc``
     - constraints as the flow wrote them for the routed top

Each Liberty view is written in an OpenROAD session of its own (flow/lib/views.tcl), which loads only that corner's libraries, because with several corners loaded every view gets the slow clock-to-output delays. The session reads the routed database, reads constraints/rxbf.sdc without the driving cell on ``clk``, takes the loads off the outputs, reads the SPEF, propagates the clock with a source latency of 0 and writes the model. It then sets each clocked output's clock-to-output tables onto the routed arrivals, measured with no load and at 1, 2, 3 and 6 times the SDC's load: the earliest arrivals in the fast view, which times hold at the level above, and the latest in the slow and typical views (flow/lib/early_arcs.tcl). The typical session is given the typical cell libraries together with the SRAMs' and the tile's typical views. The abstract is written in the slow session only.

Each output has one table for each edge, so the level above times setup at FF, and hold at SS and TT, on paths from the outputs with the other side's arrivals. Requirement 10 asks for setup at SS and hold at FF, which the views serve exactly.

A view leaves out the following:

- The driver of ``clk``. The model's arcs start at the pin, and you add your own clock driver and wire.
- Any clock latency ahead of the pin. The arcs count from ``clk`` and include the macro's own insertion.
- Paths from register to register inside the macro. The model holds only the arcs at the ports and the clock tree paths on ``clk``, and sign-off of the macro judges the inside.
- The dependence of setup and hold on slew. The checks at the inputs are single values, taken with the BUFx4 driver of the constraints and the clock slew at the pin without a driver.
- Power and supply pins. Power is given under `Power and IR drop`_.
- The shift mode. The views are written with the constraints as the flow reads them, which gives the ``func`` period with ``scan_en`` left free.
- Separate RC corners. All three views read the same extracted SPEF.
- The outline. The views of clean-3 give ``rxbf`` an area of 47,195.566 um2, the sum of its instances' areas (the tile's own view gives 4,500.322 um2), not the die's 143,153 um2. Take the outline from the LEF.

``rxbf.sdc`` references an internal register clock pin (``-reference_pin``) for its port delays, so you can read it only with the netlist, not with the Liberty views.

Reset
-----

Hold ``rst_n`` low for at least 8 cycles. The block is ready 300 cycles after ``rst_n`` is first sampled high (cycle E), and a packet is accepted only if its first beat is at the pins at cycle E+300 or later. A reset clears only control state (valid bits, counters, state machines and the packet tracker). Data registers, the steering weights and the SRAMs keep their contents, and the weights are undefined until the first weight packet, so you must send one after every reset before you use the beams. In releases 1.0 and 1.1 a reset also loads some data registers (see `Release 1.2`_). The rules are given in the interface document, section Reset and ready time.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - port
     - while reset acts
     - from E to E+299
     - from E+300
   * - ``s_axis_*``
     - beats dropped
     - beats dropped
     - a packet whose first beat comes at E+300 or later is accepted, and one in progress at E+300 is dropped to its end
   * - ``m_axis_tvalid``
     - low from the fourth cycle after ``rst_n`` is first sampled low
     - low
     - beam transfers and readback words
   * - ``m_axis_tdata``
     - undefined while ``m_axis_tvalid`` is low
     - undefined
     - valid with ``m_axis_tvalid``

A reset during a calibration pass or a readback response abandons it, and the block initialises again. tests/reset_x checks the minimum reset in a four-state simulation of the RTL with the gate models of the sequential cells: after 8 cycles of ``rst_n`` low from an unknown state, no control output of the top, of a tile or of the RLS engine, and no register of the pass control that has a reset, may be unknown from 4 to 320 cycles after the release. ``make signoff`` runs the simulation on the RTL and on the final netlists of the top and the tile.

Scan
----

Every flip-flop is a scan flip-flop, on one of 16 chains. Chain k runs from ``scan_in[k]`` through chain k mod 2 of the tile numbered k/2 rounded down, and then through about a sixteenth of the top's own 6,537 flip-flops to ``scan_out[k]``. Chain 6 holds both stages of the reset synchroniser, in order. Each ``scan_in`` port is buffered beside its pin, and each ``scan_out`` port is driven through a buffer.

.. list-table::
   :header-rows: 1

   * - chains
     - tile part (flops)
     - top part (flops)
     - length (flops)
     - run
   * - 0, 2, 4, 8, 10, 12, 14
     - 1,442
     - 409
     - 1,851
     - clean-3 (scan shift simulation)
   * - 1, 3, 5, 7, 9, 11, 13
     - 1,443
     - 409
     - 1,852
     - clean-3
   * - 6
     - 1,442
     - 410
     - 1,852
     - clean-3
   * - 15
     - 1,443
     - 401
     - 1,844
     - clean-3

To shift, hold ``scan_en`` at 1 and ``rst_n`` high as the shift simulation does, and clock at 100 MHz (the period of 10,000 ps in ``shift`` mode). Drive ``scan_in`` and strobe ``scan_out`` within the 4,000 ps of the port budgets. ``scan_en`` is also the test enable of every clock gate, so the gated registers shift with the rest. In functional use hold ``scan_en`` at 0.

The scan shift simulation (scripts/scan_shift) traces each chain in the netlists and shifts a random pattern through all of them at the 10 ns period. It passes on the routed netlists of clean-3, with all 6,537 of the top's flip-flops on the 16 chains.

Power and IR drop
-----------------

Power is measured by sign-off on the sustained workload, the bench run ``workload`` with back-to-back snapshots at 8 element samples a cycle, in ``func`` mode at TT.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - level
     - power
     - run
   * - ``rxbf_tile``
     - 12.55 mW (7.47 internal, 4.94 switching and 0.14 leakage, with 1.81 in the clock)
     - tile-route-2
   * - ``rxbf``, tiles included
     - 138.97 mW, of which 8.63 mW in the top's own cells (3.49 in the clock, 3.05 sequential and 2.09 combinational), 29.94 mW in the five SRAMs and 12.55 mW in each tile
     - clean-3

Sign-off counts each tile at the 12.55 mW of the tile's own run. The activity comes from a simulation without cell delays, so glitch power is left out.

The static IR budget of 3% of the 0.7 V supply is split into 1% inside the tile and 2% at the top, since the drops add. Sign-off measures the tile over its own M5 pins with ideal supplies, and the top from the 520 feed points of each supply in signoff/rxbf.bumps.toml.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 16 42

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``rxbf_tile``
     - 1%
     - 0.20% (1.40 mV)
     - 0.17% (1.21 mV)
     - tile-route-2, sign-off
   * - ``rxbf``
     - 2%
     - 1.55% (10.8 mV)
     - 1.50% (10.5 mV)
     - clean-3, sign-off

In clean-3 the worst VDD drop of the top lies at ``tile7`` (613.416, 65.88) um and the worst VSS drop at ``covariance_ram1`` (335.06, 198) um. The drops of the tile and the top add to at most 1.75% for VDD and 1.67% for VSS, within the 3%. The first floorplan failed here on VSS with its old bump map, and the cause and the change to the checkerboard are described in the run record "Top IR drop: VSS bumps beside their straps".

SRAM views
----------

The five SRAMs are the fakeram macros of the platform. Their simulation models in sim/ are written for the project and overwrite a word on every write.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - size (um)
     - place (um), orientation
   * - ``snapshot_ram0.sram``
     - fakeram_256x128
     - 16.72 x 84.0
     - (263.196, 135.216), MY
   * - ``coefficient_ram.sram``
     - fakeram7_256x32
     - 8.36 x 42.0
     - (307.962, 133.200), R0
   * - ``covariance_ram0.sram``
     - fakeram_256x64
     - 16.72 x 42.0
     - (307.962, 177.216), R0
   * - ``covariance_ram1.sram``
     - fakeram_256x64
     - 16.72 x 42.0
     - (326.700, 177.216), MY
   * - ``snapshot_ram1.sram``
     - fakeram_256x128
     - 16.72 x 84.0
     - (371.466, 135.216), R0

The places are those of clean-3, the same as in top-route-4b. ``coefficient_ram`` stands below ``covariance_ram0`` with 2.016 um between them (y 175.200 to 177.216 um). The lowest pin of ``covariance_ram0`` (``rd_out[0]`` on M4) lies 48 nm above its bottom edge. When the two SRAMs abutted, the router left one M4 spacing violation between that pin and the obstruction of ``coefficient_ram``, so the macro script keeps the gap.

The fakeram views exist at the typical corner only (0.7 V, 25 C). The flow loads the same typical view into its slow and fast corners, and the constraints derate the SRAMs by 10% instead of 5%. These figures are therefore estimates:

- every setup and hold figure on a path into or out of an SRAM at SS and FF
- the 50 ps of hold at the SRAM inputs, which the SRAMs' clock is held early to meet
- the SRAMs' part of the power, where sign-off counts about 6.0 mW for each SRAM, of which 2.99 mW comes from its Liberty view at the workload's activity (clean-3)
- the 3 mW per active SRAM that the top's sign-off configuration counts for the IR drop, and so the drop over the SRAM group

Every input port of the macro ends at a register and every output starts at one, so no port arc of the views passes through an SRAM.

DRC and LVS
-----------

ASAP7 has no sign-off decks. Sign-off runs the KLayout DRC deck of the flow and fails on every rule that stock blocks do not break. Markers in the rules that stock blocks break as well are counted and not judged. ASAP7 has no antenna rules. For LVS, sign-off holds each cell's layout to its library's and traces the GDS's metal and vias to every pin, supplies included. No device is extracted.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - run
     - DRC
     - LVS
   * - tile-route-2
     - 0 router violations. The deck ran 258 rules on 36 of the 96 windows of the die, with 0 markers beyond the stock classes and 14,162 markers in 12 stock rules.
     - pass, with 0 opens of 35,054 nets, 0 shorts, 0 of 354 ports without their label and 0 n-wells without a tap
   * - tile-route-1
     - 0 markers beyond the stock classes, and 14,245 markers in 11 stock rules
     - pass
   * - clean-3
     - 0 router violations, and sign-off's routing check passes (6 of 6 items, 0 opens of 50,358 signal nets). The GDS holds every wire, via and cell of the database. The deck ran 258 rules on 304 of the die's 1,518 windows, with 0 markers beyond the stock classes and 155,111 markers in 21 stock rules.
     - pass, traced (7 of 7 items), with 0 opens of 50,360 nets, 0 shorts, 0 of 236 ports without their label and 0 n-wells without a tap. The SRAMs are taken as their LEF pins, and each tile is traced to its pins but not checked inside.

The deck runs on a sample of windows, so the marker counts cover only the windows it ran on.

The stock classes of the tile, with the markers of tile-route-2:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - rule
     - markers
     - rule text of the deck
   * - V4.M5.AUX.2
     - 7,106
     - V4 exactly as wide as M5 across the M5 length
   * - V2.M3.AUX.2
     - 3,553
     - V2 exactly as wide as M3 across the M3 length
   * - M1.S.2
     - 1,378
     - M1 spacing of 25 nm when one edge is over 36 nm
   * - LIG.S.4-5
     - 1,248
     - LIG spacing of 31 nm between edges of 24 nm or less
   * - M4.S.5
     - 506
     - parallel run of 44 nm for two M4 on adjacent tracks
   * - V1.S.4
     - 252
     - V1 corner-to-corner spacing of 27 nm, one with and one without a 5 nm M2 end cap
   * - M4.S.3
     - 32
     - M4 tip-to-tip spacing of 40 nm on adjacent tracks
   * - M1.S.6
     - 31
     - M1 corner-to-corner spacing of 20 nm
   * - V0.S.1
     - 21
     - V0 spacing of 18 nm (aligned) or 27 nm (not aligned)
   * - M4.S.4
     - 18
     - M4 tip-to-tip spacing of 40 nm on adjacent tracks, notch form
   * - GATE.ACTIVE.S.4
     - 16
     - ACTIVE to GATE spacing of 9 nm
   * - M1.S.4-5
     - 1
     - M1 spacing of 31 nm between edges of 24 nm or less

The top breaks the twelve stock rules of the tile and nine more, the AUX.2 rules of V3, V5, V6 and V7, M5.S.5, M8.S.8, M9.S.8, LIG.LISD.S.7 and GATE.S.1. The markers of clean-3:

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - rule
     - markers
     - rule
     - markers
   * - V4.M5.AUX.2
     - 46,371
     - M4.S.3
     - 62
   * - V6.M7.AUX.2
     - 27,727
     - V0.S.1
     - 41
   * - V7.M8.AUX.2
     - 27,355
     - V3.M4.AUX.2
     - 36
   * - V2.M3.AUX.2
     - 20,782
     - GATE.ACTIVE.S.4
     - 34
   * - V5.M6.AUX.2
     - 10,962
     - M9.S.8
     - 25
   * - M1.S.2
     - 8,933
     - LIG.LISD.S.7
     - 24
   * - LIG.S.4-5
     - 8,066
     - M4.S.4
     - 22
   * - M4.S.5
     - 2,504
     - GATE.S.1
     - 22
   * - V1.S.4
     - 1,595
     - M8.S.8
     - 8
   * - M5.S.5
     - 298
     - M1.S.4-5
     - 4
   * - M1.S.6
     - 240
     -
     -

View checks
-----------

The views are checked against the routed design by scripts/view_check. It compares the LEF with the database, and each Liberty view with the routed timing of its corner on a sample of ports (every scalar port and the lowest, middle and highest bit of each bus), with a tolerance of 1 ps. The LEF passes at both levels. The tile's 354 pins and 398 pin shapes agree with its database and its 11 used layers are obstructed, and so are the top's 236 pins, 286 pin shapes and 15 used layers.

For each corner the table gives the largest setup, hold and clock-to-output arc of the sample, the insertion of the view against the routed design (earliest to latest rising arrival) and the largest difference of any arc. Where the difference is 0.000 ps, the view and the routed timing give the same value.

.. list-table::
   :header-rows: 1
   :widths: 10 6 14 14 16 12 12 16

   * - level
     - corner
     - setup (ps)
     - hold (ps)
     - clock to output (ps)
     - insertion, view (ps)
     - insertion, routed (ps)
     - largest difference (ps)
   * - ``rxbf_tile``
     - SS
     - 281.69 (``tile_id[0]``)
     - 138.50 (``scan_en``)
     - 430.64 (``halo_east_out[15]``)
     - 171.56 to 213.42
     - 171.56 to 213.42
     - 0.000
   * - ``rxbf_tile``
     - TT
     - 176.60 (``tile_id[0]``)
     - 100.85 (``scan_en``)
     - 308.32 (``halo_east_out[15]``)
     - 128.27 to 159.11
     - 128.27 to 159.11
     - 0.000
   * - ``rxbf_tile``
     - FF
     - 115.59 (``tile_id[0]``)
     - 81.18 (``scan_en``)
     - 240.92 (``halo_east_out[15]``)
     - 103.67 to 131.19
     - 103.67 to 131.19
     - 0.000
   * - ``rxbf``
     - SS
     - 335.11 (``scan_en``)
     - 327.28 (``scan_en``)
     - 784.40 (``scan_out[15]``)
     - 400.47 to 555.22
     - 400.47 to 555.22
     - 0.000
   * - ``rxbf``
     - TT
     - 259.97 (``scan_en``)
     - 257.88 (``scan_en``)
     - 599.62 (``scan_out[15]``)
     - 308.43 to 431.95
     - 308.43 to 431.95
     - 0.000
   * - ``rxbf``
     - FF
     - 233.64 (``scan_en``)
     - 225.12 (``scan_in[0]``)
     - 490.71 (``scan_out[15]``)
     - 255.27 to 363.10
     - 255.27 to 363.10
     - 0.000

The tile's rows come from the views of tile-eco-3 and the top's rows from the views of clean-3, which holds those tiles. Each corner compares 184 arcs of the tile and 68 of the top. Both levels pass at every corner.

The view writer (``write_timing_model``) leaves a hardened block's own insertion out of ``min_clock_tree_path`` and ``max_clock_tree_path`` where the block's clock pin is the earliest or latest sink. The top's views of top-route-2c gave 316.77 ps as the largest insertion at SS, where the routed design reaches 529.98 ps (exactly the tile's own 213.21 ps less), and those of top-route-3b gave 307.97 ps as the smallest falling insertion at SS against 482.58 ps (the tile's 174.61 ps less). The views step (flow/lib/views.tcl) now measures the earliest and latest arrival with the macros' own insertion, without derates as the writer times, and writes those figures where the writer's differ. Because the check measures the insertion in the same way, its insertion rows confirm that the correction is in the views, not that the writer is right.

The writer's clock-to-output tables were wrong for the level above in three ways, each seen on clean-7's tile at FF: they count the SDC's set_load on the port into every value (4 fF made ``cal_error[3]`` 5.5 ps late at every load), they are built from the latest arrival (the earliest lies 7.8 ps before it), and they leave the wire between the output driver and the pin out of the load's effect (``psum_beam1_i[0]`` came out 7.3 ps early at 20 fF). The top therefore timed hold from tile5's ``cal_error[3]`` into ``capture.staged_error[113]`` at +5.9 ps, where flat timing reads -4.7 ps. The views step now sets the tables onto measured arrivals (above); with the new fast view of the same tile the top reads it at -6.0 ps, 1.3 ps below flat timing. The setup and hold arcs of inputs are the writer's own and agree with the routed figures.

Rebuilding the macro
--------------------

The hand-off views are written by ``make views`` under build/flow/LEVEL/views, for ``rxbf`` and for ``rxbf_tile``: GDS (``LEVEL.gds``), abstract (``LEVEL.lef``), Liberty at SS, TT and FF (``LEVEL_slow.lib``, ``LEVEL_typical.lib`` and ``LEVEL_fast.lib``, each written in an OpenROAD session of its own), netlist (``LEVEL.v``), SPEF and SDC. To rebuild release 1.0, check out commit 54f67ae in a fresh clone, link build/ to an empty folder and run ``make views``, or ``make signoff``, which also signs off both levels and runs the own checks. From commit ff0f455, ``make signoff`` builds release 1.2's layout. clean-9 built it from an empty build folder with ``make -j2 views-tile clock-top`` and ``make -j2 views`` and ran the sign-offs and own checks with the commands of ``make signoff``; no single ``make signoff`` has run at that commit. Release 1.2's earlier layout (top-8) is built by the flow at commit 50a6572, with the bump file and record of commit 0be8dc5. scripts/view_check compares each LEF and Liberty view with the routed database, and on clean-3 both levels pass at every corner.

``make signoff`` builds both levels to GDS and hand-off views and signs off each with ``signoff run --release``. The tile is built beside the top's synthesis and placement, and its sign-off runs on 3 jobs while the rest of the top is built. The top's sign-off then runs alone on 10 jobs (``SIGNOFF_JOBS``). The own checks follow: the synthesis copy counts of both levels, the scan shift simulation, the layout checks, the view check of both levels, flat timing, and the four-state reset simulation on the RTL and on the final netlists of the top and the tile. The target ends with ``signoff: N passed, N failed``, and only a SIGNOFF PASS counts as a pass there. clean-1 took about 5.2 hours on 15 cores with the tile standing, 4.2 hours of them building the top from synthesis. clean-3 took 4.1 hours with the top rebuilt from global routing, 3.2 hours of them in the flow (run record "Top clock tree and routing"). clean-6, from an empty build folder at commit d108a18, where the target also built and signed off release 1.1's ECO, built the tile, the top and the ECO'd top in 5 h 21 min and took 6 h 44 min in all, with SIGNOFF PASS at all three and the skew checks of both tops as the only failures (run record "Rebuild of both releases by one make signoff").

``make ci`` runs the model's tests, the tile and RLS unit benches, the four-state reset simulation and its bad case with one register's reset cut, the view check on a LEF with a moved pin, the synthesis copy count on merged netlists that it must refuse, the pass-start window bench (R32), the request meeting bench (tests/unit/top/request_meet.sh), ``signoff run --only lock,design,bench,coverage,mutants`` on the top, the tile flow through global placement with its constraint and floorplan checks, the top's synthesis, the synthesis copy counts of both levels, and ``signoff run --early`` on both levels. The tile's checks run beside its placement and the top's synthesis, and the top's early sign-off beside the floorplan check of the top (aspect ratio included). It ends with a line ``ci: N passed, N failed`` and takes about 12 to 18 minutes on 15 cores. From a clean clone at commit 2772e70 it took 11 min 48 s with 15 checks passed, and at c6864d7, beside other runs, 17 min 39 s.

The flow targets of each level are ``synth-``, ``floorplan-``, ``place-``, ``cts-``, ``grt-``, ``route-``, ``eco-``, ``final-`` and ``views-`` with the suffix ``tile`` or ``top``, and ``make floorplan-check``. Each stage saves its database under build/flow and runs again only when the content of its inputs changes. At the top, the clock stage balances the tree on the extracted wires after the route stage, and the final stage starts from the second round of the timing ECO (``eco-top`` runs both rounds), all on 12 threads. The tile's stages from the clock tree on, its timing ECO included, run on 8 threads. In top-route-3b the clock tree took 3.5 minutes, global routing 31 and detailed routing 40. ``python3 model/gen_vectors.py`` regenerates the bench vectors.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - doc/
     - specification, interface, calibration engine, integration notes, design review
   * - rtl/, sim/
     - RTL and the SRAM simulation models
   * - model/
     - reference model, its tests and the vector generator
   * - tb/, tests/
     - top-level testbench, generated vectors, unit benches
   * - constraints/, flow/, scripts/
     - constraints, flow library, checks, layout pictures
   * - signoff/, design.json, designs/
     - sign-off configuration, locked limits, pending list
   * - eco/
     - scripts, patches and sign-off configuration of release 1.1's ECO, outside the build
   * - runs/
     - table of runs, run records, pictures
