Timing ECO on the routed database
=================================

The routed tile of tile-route-1 misses setup by 11.3 ps at SS on three endpoints (``band.band_product_qi[19]``, ``band.band_product_ii[79]`` and ``band.band_product_qi[18]``) and has 3.7 ps of hold at FF on scan inputs. The ECO stage (flow/lib/eco_route.tcl, run by ``make eco-tile`` or ``make eco-top`` from flow/eco.mk) repairs such a database after detailed routing and hands the final stage its usual inputs.

How the stage works
-------------------

The stage runs two OpenROAD sessions on the router's own result, 5_3_fillcell.odb with 5_1_grt.sdc. The first extracts the routed wires and writes a SPEF. The second reads that SPEF into the slow and the fast corner, repairs, and writes 5_route.odb and 5_route.sdc, which the final stage reads as before. A rerun therefore always starts from the routed database.

The second session repairs in two steps:

1. Swaps between masters of the same footprint (outline, pin shapes and pin functions equal, so every Vt twin of a cell), on the worst setup paths at SS and then the worst hold paths at FF. A setup swap is kept only if hold stays at its margin (or no worse where it was already below), and a hold swap only if setup does. These need no routing.
2. If a margin is still open: fillers are removed, the global routes stored with the database are opened with ``global_route -start_incremental``, ``repair_timing`` resizes for setup and buffers for hold, the new and resized cells are legalised with every other cell LOCKED, the wires of every net whose pins changed or moved are destroyed, and ``global_route -end_incremental`` gives guides to those nets only. ``detailed_route`` then routes them, the rows are filled again and the result is extracted and timed.

The margins are 2 ps of setup at SS and 5 ps of hold at FF (the flat timing of the top reads hold inside a block 4 to 6 ps worse than the block alone). You change them in flow/eco.mk, and they are part of the stage's content stamp.

The stage fails if the router leaves a violation or an unrouted net.

In the second step, ``repair_timing`` times its moves on wires that it estimates from placement for every net, not on the extraction that the session reads. At the top this left an endpoint at -4.2 ps that the step's own report gave as +5.0 ps (top-route-4, runs/top_route.rst). The top therefore runs a second round (flow/rxbf/eco_second.tcl, stage ``eco2``) on the first round's routed result and its extraction, in which hold buffers and larger drivers for slew are chosen on the extracted wires. The tile's stage has one round.

Test on tile-route-1
--------------------

The routed tile (6_final.odb of tile-route-1 as 5_3_fillcell.odb, its SDC as 5_1_grt.sdc) was run in a scratch work area on four threads.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold at FF (ps)
     - cells changed
   * - routed database, extracted
     - -11.3
     - -24.3
     - +3.7
     -
   * - footprint swaps
     - -9.7
     - -19.2
     - +3.7
     - 3 (R to L)
   * - repair, changed nets estimated from placement
     - -7.0
     - -8.2
     - +5.8
     - 40 resized (8 up, 32 Vt), 1 hold buffer
   * - after detailed route, extracted
     - -7.0
     - -8.2
     - +4.3
     - 7 cells legalised, 13 nets routed again

The swaps on the worst path gain little, because 24 of its 27 cells are SLVT already. The hold endpoints are scan inputs fed straight from a flop's QN, where no swap of the launching flop was accepted.

The detailed router kept every other net's wires and needed four passes (365, 112, 107 and 0 violations), so the ECO'd tile is routed clean. Setup improved by 4.3 ps and hold by 0.6 ps, but neither margin is met: setup still misses by 7.0 ps, with ``band.band_product_qi[19]`` the worst endpoint, and hold stands at +4.3 ps against the 5 ps margin. After extraction, hold reads 1.5 ps below the repair's estimate. Sizing alone cannot close the rest of the product path, and the moves that could (buffering and cloning) cannot run on a routed database in this OpenROAD (see below).

The final stage's ``do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report`` accepted the ECO'd 5_route.odb in the scratch area and reported -7.04 ps setup (TNS -8.23 ps) and +4.65 ps hold. Its hold differs from the stage's +4.3 ps because it reads the SPEF once for both corners.

Tool failures met on the way
----------------------------

The resizer's moves that rebuild a net build their trees from the global routes stored with a routed database, and those trees do not reach every pin:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _44418_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_33910_/Y' and net '_06664_'
   at grid (1995, 88065): found route to 1 pins, expected 3

``-skip_buffering`` was not enough, since unbuffering and cloning stop the same way (on ``place11545/Y``, found route to 2 pins, expected 3). Run before ``global_route -start_incremental``, the same repair crashes in the global router::

   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)

The stage therefore repairs setup with ``-sequence "vt_swap,sizeup"`` only. Hold buffers from ``repair_timing -hold`` under incremental routing were inserted and legalised without trouble, and the SIGFPE of ``insert_buffer`` in ``pointOffMacro`` was not met, because the stage does not call ``insert_buffer``.

Both earlier ECO trials (603,243 and 530,693 violations) extracted in the session that routed, and extraction alone reproduces their failure here, so the fresh global routes were probably not its cause. ``extract_parasitics`` rewrites the wires in the database, and the detailed router afterwards reads the old wires of every net as broken. With five nets' wires destroyed and no extraction, the incremental route of the tile stood at 42 violations at 30% of its first pass and 107 after it (M1 and M2 spacing), and its fourth pass was down to 27 when it was stopped. The same five nets after an extraction gave 347,726 violations at 30%. A full trial of the stage with the extraction in the routing session ended its first pass with 853,585 violations and then crashed::

   Error: checkConnectivity break, net halo_east_in[11]
   Segmentation fault

That is why the stage extracts in a session of its own.

Run time
--------

On four threads, the extraction session takes about 2 minutes. The repair session took 43 minutes, of which the footprint swaps took 4, the repair 2 and the detailed route 31 (its first two passes take 12 minutes each, because they rework every region of the tile, changed or not). Each rerun of the router costs that much however small the change.

Not checked
-----------

The stage has not been run through make, and ``do-gds`` and a sign-off run (``--only slack,routing``) of the result were not run. ``make eco-top`` has not been run on the routed top, whose 86-minute route suggests about two hours for the repair session there. The SLVT share after the ECO was not counted. The 32 Vt moves of the repair may add SLVT cells to the tile's 23.0%, against a limit of 25%.

On tile-route-2
---------------

The same stage on the routed tile of tile-route-2 (sign-off setup -3.4 ps on 5 endpoints, hold +3.8 ps at FF), in a scratch work area on four threads:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - hold at FF (ps)
     - cells changed
   * - routed database, extracted
     - -3.4
     - +3.8
     -
   * - footprint swaps
     - 0.0
     - +3.8
     - 11 Vt swaps
   * - repair, changed nets estimated from placement
     - +1.9
     - +6.4
     - 5 new or changed cells
   * - after detailed route, extracted
     - +2.3
     - +3.8
     - 16 nets routed again, 0 violations after five passes

The final stage's report on the result gave +2.29 ps setup (TNS 0) and +3.23 ps hold. The session took 59 minutes. The top's revision 2 was built on tile-route-2's views from before the ECO.

Sign-off of the ECO'd tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage was then chained before the final stage and run by make on the live tile (``make views-tile``, eight threads, 35 minutes for the stage), with the same result (+2.3 ps setup, +3.8 ps hold, 0 violations reported by the detailed router). ``signoff run signoff/rxbf_tile.toml -j 8 --record`` on it gave SIGNOFF FAIL: setup passed (so the tile's pending row no longer matched anything), but routing, DRC and LVS failed where tile-route-2 without the ECO had passed them:

.. code-block:: text

   FAIL  routing  rules/Corner_Spacing/M2: 262, M3: 1883, M4: 393; Lef58EolKeepOut/M3: 9
   FAIL  drc      gds/wires: 1 wires, vias or pins of the database are missing from the GDS:
                  on M2 at 56.994 52.263 um
                  rule/M2.S.6: 106, M3.S.6: 741, V1.M2.EN.2: 12887; stock blocks have none
   FAIL  lvs      gds/wires: the same shape (net13745, in the database from x 56.991 um)

The violations lie all over the band tiers, not only on the 16 rerouted nets, so the detailed router's "0 violations" holds only for what it checked in the ECO session. The cause is not yet found; the footprint swaps (no routing) are the first suspect to separate from the reroute. The stage is therefore taken out of the chain and out of the Makefile (flow/eco.mk is kept for the next trial), the live tile was put back to tile-route-2's routed database, and the tile's setup row is back in signoff/pending.

Cause and fix: tile-eco-3
~~~~~~~~~~~~~~~~~~~~~~~~~

The stage extracted the rerouted database for its closing report and only then wrote 5_route.odb. ``extract_parasitics`` rewrites the wires of every net and drops the router's patch shapes (52,148 on the tile, 40,061 of them on M2, down to none), so the final stage streamed a GDS without them. Nearly every marker lies on a dropped patch (87 to 100% per rule, against 0 to 2% for the same markers shifted by 0.3 um). The missing M2 shape is a 3 nm segment that the reordered wire of ``net13745`` ends in, which the GDS reader joins into the path. Each run below went through the final stage and ``signoff run --only routing,drc,lvs`` in a scratch work area (tile-eco-3, from the rebuilt tile-route-2):

.. list-table::
   :header-rows: 1

   * - 5_route.odb
     - routing markers
     - DRC markers
     - LVS
     - setup at SS (ps)
   * - routed database, unchanged
     - 0
     - 0
     - pass
     - -3.39
   * - routed database extracted, then written (no ECO)
     - 9,770
     - 13,740 and 1 missing shape
     - fail
     - -3.39
   * - footprint swaps only
     - 0
     - 0
     - pass
     - +0.02
   * - whole ECO, extracted and then written
     - 9,767
     - 13,736 and 1 missing shape
     - fail
     - +2.29
   * - whole ECO, written before the extraction
     - 0
     - 0
     - pass
     - +2.29

Extraction alone on the untouched tile reproduces the old failure within seven markers. flow/lib/eco_route.tcl now writes 5_route.odb and 5_route.sdc right after fill and ``global_connect`` and extracts for its report afterwards. Via definitions, special nets and fillers of the fixed result match the routed tile except around the 5 changed cells, and the 162 nets that the router touched (the 16 rerouted nets and neighbours it moved) are clean in sign-off. The ECO's log:

.. code-block:: text

   eco: after the ECO: setup 2.3 ps (TNS 0.0) at slow, hold 3.8 ps at fast, 7.3 ps at slow
   eco: 11 swaps, 16 nets routed again, 3751 s

The stage is chained again before the tile's final stage, on two threads (``ECO_CORES`` in flow/eco.mk), the count of this run; its router needed seven passes (218, 141, 141, 3, 2, 2 and 0 violations) and 50 of the stage's 63 minutes. The top's ECO stage is not in the top's chain and has not been run on the top.

Sign-off of tile-eco-3 (``signoff run`` with the tile's configuration pointed at the scratch database, ``-j 2 --record``, 41 minutes) gave SIGNOFF PASS: 27 checks passed, DRC, LVS, routing, gate-level simulation, coverage and mutants among them, with +2.294 ps setup at SS and +3.819 ps hold at FF.

.. code-block:: text

   SIGNOFF PASS rxbf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The scratch database was made from the rebuilt tile-route-2 by the stage's script as committed (flow/lib/eco_route.tcl of commit 6209513) and the flow's final stage, on two threads. A clean ``make views-tile`` runs the same stage at the same thread count; that rebuild has not been run yet.
