# Cianjur-RXBF

Cianjur-RXBF is the receive beamformer of a satcom terminal chip, built as an ASAP7 hard macro. It takes the 32 antenna elements of a subarray from a 128-bit AXI4-Stream, removes the mutual coupling between neighbouring elements with a five-diagonal band of complex coefficients, and forms two beams on a 64-bit AXI4-Stream, 20 cycles after the samples arrive. A recursive-least-squares engine refines the band from an injected calibration tone while the beams run. The macro runs on one clock at 941 ps (1.0625 GHz) and holds eight copies of one hardened tile, a top level and five SRAMs.

![Top level of floorplan revision 2 after global routing (top-grt-3): tiles in blue, SRAMs in orange, standard-cell density in grey](runs/rxbf_grt.png)

The design is **not signed off**. Revision 2 of the floorplan (a 651 x 220 um die at 2.96:1, tiles reshaped to 71 x 110 um, the five SRAMs grouped at the centre of the north region, a scripted clock tree) is built: the tile is routed and signed off but for its pending rows, and the top is globally routed with no overflow and +0.7 ps of setup, but not yet routed in detail or signed off. The top's sign-off figures below are still those of the first floorplan (top-route-1). The RTL is frozen.

## Targets and measured results

Tile figures come from tile-route-2 (flow of commit 2f7d264, views and `signoff run signoff/rxbf_tile.toml --record` at commit dcfd572); an ECO of it closed setup but failed routing, DRC and LVS in sign-off (runs/eco.rst). Top figures marked top-grt-3 come from the globally routed top of revision 2 (placement of commit 7284d74, clock tree of commit a9c295a); those marked top-route-1 come from the routed top of the first floorplan (commit cce0dea, sign-off at commit 59aab9e). Each figure names its run; the records are under runs/.

| target | specification | estimate (plan) | measured | run |
|---|---|---|---|---|
| clock, slow corner, 5% OCV | 941 ps | met | tile -3.4 ps setup on 5 of 5,804 endpoints (miss) and +3.8 ps hold at FF, extracted; top +0.7 ps setup and hold repaired to its 15 ps margin at global route, not yet extracted; first floorplan -38.9 ps setup and -19.0 ps hold at FF, extracted (miss) | tile-route-2; top-grt-3; top-route-1 |
| latency, sample in to beam out | 22 cycles at most, fixed | 20 | 20 in every bench run | tile sign-off bench |
| throughput | 8 element samples a cycle | 8 | 8.000 | bench run `workload` |
| RLS pass over 32 rows | under 3,000 cycles | 2,748 | 2,748 | bench runs `calibration`, `calibration_long` |
| tile size | ceiling 52,000 cells | 27,745 | 27,745 in synthesis, 35,051 placed | tile-route-2 |
| top's own size | ceiling 32,000 cells, size check up to 48,000 | 40,581 | 40,581 in synthesis (passes the size check) | sign-off `--only size` |
| die area | tile 7,850 um2, top 144,000 um2 at most | 7,816 and 143,153 | tile 7,816.5 um2; top 143,153 um2 (651.3 x 219.8 um) | tile-route-2 sign-off; top-grt-3 |
| aspect of the top | width over height 2.8 to 3.2 | 3.0 | 2.96 | layout checks on top-grt-3 |
| utilization, routed | tile 58%, top 52%, within 2 points | 58%, 52% | tile 59.0%; top 51.8% at global route | layout checks on tile-route-2 and top-grt-3 |
| SLVT share | 25% of cells at most | | tile 24.1%; top 5.7% | layout checks on tile-route-2 and top-grt-3 |
| channels | 12 um at most | 11.6 um | 11.56 um between tiles | layout checks on top-grt-3 |
| requirement 9, scripted registers | within 1 um of their slots | 0 | all 1,052 at 0.000 um | layout checks on tile-route-2 |
| clock skew | 100 ps at most at SS (own limit) | | tile 27.3 ps, insertion 222 to 250 ps; top 100.4 ps (miss by 0.4 ps, wires estimated), insertion 303 to 396 ps | layout checks on tile-route-2 and top-grt-3 |
| port registers (R6) | within 5% of the period (47 ps) of their mean | within | top registers on tile ports -48.7 to +44.1 ps at SS (wires estimated); sign-off's `port_skew` not yet run on revision 2; first floorplan 188.9 ps (miss) | top-grt-3; top-route-1 |
| static IR drop | 1% tile, 2% top | | tile 0.14% (VDD), 0.13% (VSS) over its pins; top not yet measured on revision 2; first floorplan 2.43% VDD and 4.52% VSS (miss) | tile-route-1; top-route-1 |
| power | from the workload | | tile 12.5 mW; top 135.0 mW with its tiles (first floorplan) | tile-route-2; top-route-1 |
| layers | tile M1 to M5, top to M7, M8 and M9 for power | | tile routed on M2 to M5; top globally routed on M2 to M7 | tile-route-2; top-grt-3 |
| DRC and LVS | no class beyond a stock block's | | tile: 0 markers beyond the stock classes, LVS clean; top of the first floorplan the same | tile-route-2; top-route-1 |
| scan | every flop on a chain, chains flushed | | tile 2 chains; top 16 chains of 396 top flops each after a tile chain; shift simulation passed on the routed netlists of the first floorplan | top-route-1 |
| coverage, mutants | 90% of lines and branches; 85% of all, 70% of control | | passed at both levels | tile-route-2 sign-off; `make ci` |

## Status

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/calibration.rst) with revision 2 of the floorplan, the scripted clock tree and the planned sizes beside the locked ceilings, and the design review (doc/design_review.rst, rows R1 to R31).
- Bit-exact reference model (model/), RTL of both levels (rtl/, frozen), top-level testbench (tb/) with all twelve runs passing on the RTL and on the netlists, four-state reset simulation.
- Tile, revision 2 (tile-route-2): 70.956 x 110.160 um, routed to GDS and hand-off views; sign-off is SIGNOFF OPEN with every check passed but slack (-3.4 ps, a pending row), against -11.3 ps before.
- Top, revision 2, through global routing: floorplan from scripts that find objects by query (flow/rxbf/macros.tcl), pin order file (flow/rxbf/pin_order.txt), scripted clock tree with a balancing step (flow/rxbf/clock.tcl, eco.tcl; runs/top_clock.rst), every `scan_in` buffered, no overflow at global route.
- The project's own checks, each seen to fail on a bad input: the floorplan check (now with the aspect ratio, failing on a 2.2:1 outline in CI), the layout checks (utilization within 2 points, aspect, channels, SLVT, slots, clock skew), scan shift simulation and flat timing.
- CI runs its parts side by side: `make ci` passed on a clean clone of commit f8e2841 with an empty HOME (12 passed, 0 failed, 1,909 s on a loaded machine).

Open:
- Tile setup -3.4 ps on 5 endpoints (signoff/pending). The ECO stage for routed databases (flow/lib/eco_route.tcl, flow/eco.mk, not included in the Makefile) closed it to +2.3 ps with 11 footprint swaps and 5 changed cells, rerouting only 16 nets, but sign-off of the result failed routing (2,538 corner-spacing markers), DRC (12,887 V1 enclosures) and LVS (one M2 shape missing from the GDS), which the tile without it passed. The cause is not found, so the stage is not in the flow (runs/eco.rst).
- Top, revision 2: detailed routing, extraction, the hand-off views and sign-off have not been run; every top row of signoff/pending still carries the first floorplan's figure. The own clock check reads 100.4 ps of skew at SS against 100 ps on estimated wires.
- Top IR drop: the cause of VSS dropping twice VDD's in the first floorplan is found (the VSS bumps sat over VDD's M8 straps, so VSS current ran along the thin M9 strap to its own vias), and the bump map, the centred M8 and M9 mesh and the SRAMs' own M5 straps are fixed in scripts/bumps.py and flow/rxbf/pdn.tcl (runs/top_ir.rst). This grid is not yet through the flow: top-grt-3 has the old one. The pre-route estimate (flow/rxbf/ir_estimate.tcl, not sign-off) reads 1.92% VDD and 2.11% VSS on the regrouped floorplan, so VSS is still just over 2%.
- A placement region for the engine and the capture unit: the tools could not serve one (GPL-0305 in global placement, and 205% more wirelength when applied at legalisation), so the engine is placed by timing-driven placement alone (runs/top_place.rst).
- The beam adder is not placed by level: its carry-save levels are not registered, and holding the root registers in columns under the `m_axis_` pins overflowed global routing. The register stage on the carry-save levels (R26) waits for the extracted timing of revision 2.
- The tile's port registers are not held as one group in the tile's own tree (R24); the top balances against the tile's largest insertion instead.
- The top's clock slew at TT and `port_skew` (sign-off) are not yet measured on the scripted tree.
- flow/rxbf/route.tcl (cuts SRAM grid straps beside pin columns before detailed routing) is still in the flow; whether the router needs it on the regrouped SRAMs is not yet known.
- `make signoff` has not been run from a clean checkout.
- Five of the thirty drawn mutants of the top survive the bench (27 of 30 and 18 of 20 in control logic are caught, within the bars). Each was analysed by reasoning and a probe simulation, not by proof: the divider's round-up (rls_divider.v line 76) needs an exact zero remainder with the guard bit set, which no normalised divisor gives; the carry of the 32-bit passes counter needs 65,536 passes (180 million cycles), and the counter can only be cleared; the snapshot SRAM's read enable stuck on while idle only adds reads that no consumer samples; the readback unit's stage-3 clock-gate enable stuck on shows only on `m_axis_tdata` while `m_axis_tvalid` is low, which the interface document leaves undefined; and the beat-2 test of a tile's packet tracker changes nothing, because every complete snapshot rewrites the same word at its own beat 2.
- Latency and RLS pass time are measured by the bench and judged by `signoff` (goals `bench_max_latency_cycles`, `bench_max_rls_pass_cycles`), so the project has no script of its own for them.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD with the OpenROAD flow scripts and their ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, and Python 3.11 with pytest. Only the result SIGNOFF PASS of `signoff` counts as signed off.

## Use

The test command is

    make ci

which runs the model's tests, the tile and RLS unit benches, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on the top, the tile flow through global placement with its constraint and floorplan checks, the top's synthesis, and `signoff run --early` on both levels. It ends with a line `ci: N passed, N failed`, and takes about 22 minutes on 15 cores. The tile's checks run beside its placement and the top's synthesis, and the top's early sign-off beside the floorplan check of the top (aspect ratio included).

`make signoff` (not yet run from start to end; its steps have been run one at a time on both levels) builds both levels to GDS and hand-off views (`make views`, under build/flow/LEVEL/views), runs `signoff run` on the tile and then the top, and runs the scan shift simulation, the layout checks, flat timing and the four-state reset simulation. It ends with `signoff: N passed, N failed`; only a SIGNOFF PASS counts as a pass there.

Flow targets, per level: `synth-`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `eco-`, `final-` and `views-` with the suffix `tile` or `top`, and `make floorplan-check`. Each stage saves its database under build/flow and reruns only when the content of its inputs changes. `python3 model/gen_vectors.py` regenerates the bench vectors.

| folder | contents |
|---|---|
| doc/ | specification, interface, calibration engine, design review |
| rtl/, sim/ | RTL and the SRAM simulation models |
| model/ | reference model, its tests and the vector generator |
| tb/, tests/ | top-level testbench, generated vectors, unit benches |
| constraints/, flow/, scripts/ | constraints, flow library, checks, layout pictures |
| signoff/, design.json, designs/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, pictures |
