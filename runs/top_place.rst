Top placement
=============

top-place-1 placed ``rxbf`` with its eight tiles as hardened macros and its five SRAMs. The stages were run by hand through the stock flow with the scripts of flow/rxbf, and the tile views came from an earlier tile floorplan, so the run only shows that the floorplan, grid and placement work at size.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top's own cells at synthesis
     - 39,863 (6,148 flip-flops)
   * - core
     - 576.0 x 256.0 um
   * - utilization at placement (cells, SRAMs and tiles over the core)
     - 51.3%
   * - WNS / TNS, slow corner, ideal clocks
     - +4.4 / 0 ps
   * - hold before the tree
     - -7.9 ps
   * - worst path
     - ``ingress.pin_kind[1]`` to ``pass_control.pass_count[6]``

The floorplan check found one fault in this run: ``FAIL port scan_en is south, the plan says north``. The pin script had left ``scan_en`` out and the stock pin placer put it south. The script was fixed, and the next top run checks it.

The die came out 257 um tall, not the plan's 185, because the routed tile needs 133 um of height and the 52% target then sets the rest. The picture of that run (rxbf_place.png at commit 2ac0af7) showed the RLS engine's logic gathered at the centre of the north region between the covariance and coefficient SRAMs, and the snapshot SRAMs upright at both ends.

top-place-2
-----------

top-place-2 ran every top stage through ``make place-top`` on the RTL of commit 9bb33ea, with tile views written from tile-place-3.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - WNS after resizing (ps)
     - not kept
     - -175.7
   * - WNS after the capped repair (ps)
     - +4.4
     - -53.9
   * - TNS (ps)
     - 0
     - -1,076
   * - hold before the tree (ps)
     - -7.9
     - -5.1
   * - utilization at placement
     - 51.3%
     - 51.3% (core 576.0 x 255.4 um)

The views of top-place-1 came from a tile floorplan and left out most of the engine's real wire load. The worst path in top-place-2 runs inside the RLS engine from the slot counter through the schedule's decode and the 10:1 select into the short u register::

   Startpoint: rls_engine.slot[3]$_SDFFE_PN0P_
   Endpoint: rls_engine.short_re[5]$_DFFE_PP_
   -53.9   slack (VIOLATED)

The next engine revision (commit 6c199e8) selects u two slots ahead into its own register and splits the multiplier's final adder. The floorplan check passed every item: every port on its side and the south groups in order, 13 macros upright with clear keep-outs, and 6,235 scan flip-flops on 16 chains, each passing through its tile.

top-place-3
-----------

top-place-3 ran ``make place-top`` on commit 6c199e8, whose engine selects u two slots ahead and splits the multiplier's final adder. The tile views are those of tile-place-3.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2
     - top-place-3
   * - WNS after resizing (ps)
     - -175.7
     - -240.7
   * - WNS after the capped repair (ps)
     - -53.9
     - +6.8
   * - TNS (ps)
     - -1,076
     - 0
   * - hold before the tree (ps)
     - -5.1
     - -5.6
   * - cell area (um2)
     - 5,946
     - 5,982

The resizer's figure is worse because the engine has more registers to fill before repair, but the capped repair now closes every path at the slow corner with ideal clocks. The floorplan check passed every item again, with 6,337 scan flip-flops on 16 chains. Not run: clock tree, routing, extraction and sign-off timing.

top-place-4 and top-cts-1
-------------------------

The tile row was first spread over the core with 11.8 um gaps (R21). Global routing then stopped in pin access (``DRT-0073 No access point for tile4/halo_east_in[0]``) on every tile. The tiles' edge pins lie on the tile's own M4 and M5 tracks, and at y = 10.53 um the tile's M4 pins fell 6 nm off the top's M4 tracks. The macro script now puts each tile origin on a multiple of the M4 and M5 pitch (48 nm) as well as on the site and row grid, so the tiles stand at y = 10.80 um with gaps of 11.50 um, and a trial pin access on the moved tiles passed. top-place-4 is that floorplan: +60.5 ps setup and -0.5 ps hold at placement with the placement views of the tile.

top-cts-1 builds the tree with the routed tile's views, whose clock pins carry 130 to 186 ps of insertion (SS). The SRAM clock pins are taken off the net before the tree is built and hung on the register tree after it:

.. list-table::
   :header-rows: 1

   * - snapshot SRAM clock
     - worst setup after the tree (ps)
   * - on the nearest register leaf, 265 um away, no repeater
     - about -300 (repair diverging)
   * - five repeaters after that leaf
     - -175
   * - five repeaters from five levels up the tree
     - -73 before repair, -17.4 after

7,779 hold buffers were inserted to reach +9.4 ps of hold.

top-grt-1 and the first detailed routing
----------------------------------------

Global routing of top-cts-1 (``make grt-top`` at commit 9933871) had no overflow (M2 17%, M4 14%, M3 7%, M6 7%, M5 2%, M7 1% of the derated capacity) and its repair ended at -11.8 ps setup on one endpoint (``rls_engine.sample_re[4]``), with hold repaired to the 15 ps margin by 615 more buffers.

Detailed routing then stopped in its first pass with ``DRT-0255 Maze Route cannot find path`` on eleven nets, all at the pins of ``snapshot_ram0``::

   Failed to find a path between pin snapshot_ram0.sram/rd_out[88] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net readback.snapshot_data0\[88\] in worker of routeBox ( 15960 199500 ) ( 19950 203490 ).

Cutting the SRAM grid's M5 straps near the pin column (flow/rxbf/route.tcl, within 50 nm and then within 0.3 um) did not change the failure. The SRAM pins are 24 nm squares on the macro's own 48 nm M4 grid, and every SRAM stood at y = 174.12 or 216.12 um, 24 nm off the top's M4 pitch. A trial pass of the detailed router on a copy of the global-routed database with the five SRAMs moved 24 nm down got past the point of failure with no DRT-0255. The macro script now hangs every SRAM from the last M4 pitch below the north edge (y = 174.096 and 216.096 um); the top has to be placed again from its floorplan with that script. top-place-5 did so at commit e0318ec (+43.8 ps setup, -6.3 ps hold before the tree, with the placement views of the tile); its clock tree and routing have not been run.

Revision 2 of the floorplan
---------------------------

The floorplan of revision 2 reshapes the die to 651.348 x 219.780 um (143,153 um2 against the goal of 144,000, 2.96:1), with the core at 52% of the routed areas of the first pass (core_size, ``RXBF_ROUTED_AREA``). The eight 70.956 x 110.160 um tiles of tile-route-2 stand in a row 10.8 um above the core's south edge, 82.512 um apart (gaps 11.556 um). The five SRAMs stand in one group about the centre of the north region (snapshot_ram0 at x 263.2 um to snapshot_ram1 ending at 388.2 um), every pin edge facing a 28 um logic gap. Pins come from flow/rxbf/pin_order.txt, and each ``scan_in`` port now has a buffer after the chains are stitched.

Four placements were tried, each through the flow's stages from the point named:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top-place-6a
     - north region (170 x 90 um, EXCLUSIVE) around the engine, capture unit and snapshot arbiter, given to global placement
     - global placement diverged: ``[ERROR GPL-0305] RePlAce diverged during gradient descent calculation``. The placer counted 70,777 um2 of fixed macros against the region's 15,347 um2 (``Utilization: -8.114 %``), so its free area came out negative.
   * - top-place-6b
     - the region created after global placement, for legalisation only
     - 4,553 of its 29,224 members lay outside it, up to 60 um away; with the displacement limit raised the legaliser placed them, but the wirelength went from 442,862 to 1,348,965 um (``delta HPWL 205 %``) and the capped repair stood at -602 ps. Stopped; the region was taken out.
   * - top-place-6c
     - no region; the beam adder's 224 root registers held in eight columns under the ``m_axis_`` pins
     - placement +36.7 ps (ideal clocks). Global routing did not converge: 1,198, 758, 304 and 553 overflows after 5, 10, 15 and 20 of 30 iterations, all in the south strip between x 300 and 375 um, where every partial sum converges on the root. Stopped; the columns were taken out.
   * - top-place-6
     - no region, no columns
     - placement +39.0 ps setup, -10.0 ps hold (ideal clocks, before the tree), legalisation 1% more wirelength. Global routing converged with no overflow (top-grt-3).

Without a region, timing-driven global placement kept the engine and the capture unit within about 110 um of the centre, around and between the SRAMs (runs/rxbf_place.png, top-place-6 after detailed placement).

The floorplan, grid and global placement stages of top-place-6 were not run again after the region was taken out: the region was created after global placement, so the region's removal was applied to the saved 3_3_place_gp.odb by a one-off script and the stage stamps were renewed. A clean build runs them in full.

Global route of revision 2 (top-grt-3)
--------------------------------------

The top with the scripted clock tree (runs/top_clock.rst, trial 4) was taken through global routing and repair with ``make grt-top`` on eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - other
   * - clock tree, balancing and repair (placement parasitics)
     - +0.3
     - -21.5, repair stopped (RSZ-0064)
     - 116 pad buffers, 924 hold buffers
   * - global route and repair (route parasitics)
     - +0.7
     - +15.0 (margin reached)
     - no overflow, 691 hold buffers, 599 mm of global route, 30 minutes

Global routing used 12.8% of M2, 10.2% of M4, 9.9% of M6, 6.9% of M3, 2.8% of M5 and 0.8% of M7. The worst setup endpoint after repair is ``beam_adder.beam_components[1].tree_sum[22]``, the same family of paths that lost 39 ps from global route to extraction in top-route-1.

The project's layout checks on 5_1_grt.odb: utilization 51.8% (target 52%), aspect 2.96:1, widest channel 11.56 um, SLVT 5.7%, and clock skew 100.4 ps at SS against its limit of 100 ps (runs/top_clock.rst).

The detailed route, the extracted timing, the IR drop on the routed grid and sign-off of revision 2 have not been run.

Register stage on the quads (top-place-4 and synthesis trials)
--------------------------------------------------------------

Sign-off of top-route-3b missed setup by up to 59.1 ps on 23 paths from the partial sums of ``tile0`` and ``tile1`` into the root's carry-save registers (runs/top_route.rst). The beam adder now registers each quad of tiles (``tile0`` to ``tile3``, ``tile4`` to ``tile7``) in carry-save form in cycle 17, and the root joins the two quads with two carry-save levels and adds the final sums in cycle 18 (review row R26, commit 36fb2e7). The latency stays 20 cycles.

top-place-4 ran ``make place-top`` on commit a2ffcc5, whose root added its 28 bits in one adder. Placement with its repair left -6.0 ps (ideal clocks) from ``beam_adder.beam_components[3].quad_east_sum[5]`` to ``beam_sum[27]``, through 30 cells, 25 of them in the adder's carry chain. The run was stopped before the clock tree. The final adder was then written in three ways and each was synthesised and timed on the synthesised netlist without wires (slow corner, ideal clocks; the worst ``beam_sum`` endpoint):

.. list-table::
   :header-rows: 1

   * - final adder of the root
     - slack at ``beam_sum`` (ps)
     - what synthesis made of it
   * - one 28-bit sum (top-place-4)
     - -115.5
     - a carry chain through about 25 cells
   * - carry select, the upper half chosen by a multiplexer
     - -105.6
     - the two upper sums merged into one adder behind a multiplexer, so the chain was as long as before
   * - Kogge-Stone carry tree written as gates
     - -40.7
     - restructured by ABC into 30 cells
   * - carry select, the upper half chosen by AND-OR terms
     - +84.2
     - two 14-bit chains side by side; the root's path has 25 cells

The last is in the RTL. Lowering ABC's delay target from 941 to 830 ps (``ABC_CLOCK_PERIOD_IN_PS``) gave the same netlist to the square micron, since the flow's speed script for ABC does not read the target; the setting was not kept.
