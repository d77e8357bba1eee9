# Cianjur-RXBF

Cianjur-RXBF is the receive beamformer of a satcom terminal chip, built as an ASAP7 hard macro. It takes the 32 antenna elements of a subarray from a 128-bit AXI4-Stream, removes the mutual coupling between neighbouring elements with a five-diagonal band of complex coefficients, and forms two beams on a 64-bit AXI4-Stream, 20 cycles after the samples arrive. A recursive-least-squares engine refines the band from an injected calibration tone while the beams run. The macro runs on one clock at 941 ps (1.0625 GHz) and holds eight copies of one hardened tile, a top level and five SRAMs.

![Routed top level (top-route-1): tiles in blue, SRAMs in orange, standard-cell density in grey](runs/rxbf_route.png)

The design is **not signed off**. Both levels are routed to GDS with hand-off views, and each has a full sign-off run on record. The tile's run is SIGNOFF OPEN: only its setup slack fails (-11.3 ps on three endpoints), and that is a pending row. The top's run is SIGNOFF FAIL, with setup, hold, slew, port buffers, the lane port registers' clock spread (R6), clock slew and IR drop failing, each with a pending row, and a crossing entry that matched nothing, since removed. The RTL is frozen.

## Targets and measured results

Tile figures come from the routed tile at commit 9ffb8bf (run tile-route-1, `signoff run signoff/rxbf_tile.toml` at commit 59aab9e, and the project's own checks). Top figures come from the routed top (run top-route-1: flow scripts of commit cce0dea, typical views and `signoff run signoff/rxbf.toml` at commit 59aab9e, and the project's own checks).

| target | specification | measured | run |
|---|---|---|---|
| clock, slow corner, 5% OCV, extracted | 941 ps | tile -11.3 ps setup on 3 of 5,804 endpoints (miss), hold +3.7 ps at FF; top -38.9 ps setup on 6 of 14,212 endpoints and -19.0 ps hold at FF on 26 (miss); flat across both levels -41.1 ps setup, -19.0 ps hold | tile-route-1; top-route-1 |
| latency, sample in to beam out | 22 cycles at most, fixed | 20 in every bench run | tile sign-off bench (all eleven runs) |
| throughput | 8 element samples a cycle | 8.000 | bench run `workload` |
| RLS pass over 32 rows | under 3,000 cycles | 2,748 | bench runs `calibration`, `calibration_long` |
| tile size | 26,000 cells planned | 27,745 cells in synthesis, 34,441 placed | tile-route-1 |
| top's own size | 16,000 cells planned | 40,581 cells (miss) | runs/cell_report.rst |
| utilization, routed | tile 58%, top 52% | tile 55.8% (miss); top 51.9% | layout checks on tile-route-1 and top-route-1 |
| SLVT share | 25% of cells at most | tile 23.0%; top 6.5% | layout checks on tile-route-1 and top-route-1 |
| channels | 12 um at most | 11.5 um between tiles, 0.3 um to the west and 1.8 um to the east core edge | layout checks on top-route-1 |
| requirement 9, scripted registers | within 1 um of their slots | all 1,052 at 0.000 um | layout checks on tile-route-1 |
| clock skew | 100 ps at most at SS (own limit) | tile 32.9 ps, insertion 215 to 248 ps; top 242.3 ps (miss), insertion 448 to 690 ps | layout checks on tile-route-1 and top-route-1 |
| lane port registers (R6) | within 5% of the period (47 ps) of their mean | top 188.9 ps at SS (miss) | top-route-1 sign-off |
| static IR drop | 1% tile, 2% top | tile 0.14% (VDD), 0.13% (VSS), over its M5 pins; top 2.43% (VDD) and 4.52% (VSS) from the bumps (miss) | tile-route-1 and top-route-1 sign-off |
| power | from the workload | tile 12.2 mW; top 135.0 mW with its eight tiles | tile-route-1 and top-route-1 sign-off |
| layers | tile M1 to M5, top to M7, M8 and M9 for power | tile routed on M2 to M5, top on M2 to M7 | tile-route-1, top-route-1 |
| DRC and LVS | no class beyond a stock block's | 0 markers beyond the stock classes at both levels, LVS traced clean | tile-route-1 and top-route-1 sign-off |
| scan | every flop on a chain, chains flushed | tile: 2 chains of 1,442 and 1,443 flops; top: 16 chains of 1,838 to 1,840; the shift simulation passes on the routed netlists of both | tile-route-1, top-route-1 |
| coverage | 90% of lines and branches | passed | tile sign-off, and `make ci` |
| mutants | 85% of all, 70% of control | passed on both levels; top 27 of 30 and 18 of 20 | tile and top sign-off; `make ci` |

## Status

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/calibration.rst), with the final outlines, and the design review (doc/design_review.rst, rows R1 to R21).
- Bit-exact reference model of both levels (model/) with its own tests, and the bench vectors it generates (tests/cases/).
- RTL of both levels at full size (rtl/), frozen. Later RTL changes need a reason from a report, a review or a failing test.
- Top-level testbench (tb/): all twelve runs pass on the RTL against the model, and on the top's synthesis and routed netlists (gatesim in the top's sign-off). The tile's sign-off runs eleven of them with the tile as `dut.tile0`. A four-state Icarus simulation (tests/reset_x) finds no control output unknown after a reset of the minimum length (R3).
- Tile: clock tree, routing, fill, GDS and hand-off views (LEF, SS, FF and TT Liberty, each corner in a session of its own, netlist, SPEF, SDC) from `make views-tile`. Its full sign-off run (patience 6) is SIGNOFF OPEN: every check passed but slack, which has a pending row.
- Top: clock tree, routing (no overflow, 0 router violations), fill, GDS and hand-off views from `make views-top` (top-route-1, runs/top_route.rst). Its full sign-off run passed 23 checks, DRC and LVS among them, and failed on the items listed under Open. The scan shift simulation passes on the routed netlists, and utilization, channels and the SLVT share pass the layout checks.
- The project's own checks, each seen to fail on a bad input by its self-test: scan shift simulation (scripts/scan_shift), layout checks for utilization, channels, SLVT share, requirement 9 and clock skew (scripts/layout_checks), and flat timing of the top with the eight tile netlists and SPEFs (scripts/flat_timing). All have been run on the routed data of both levels. `make signoff` builds both levels and runs both sign-offs and these checks, but has not been run from start to end.
- CI: `make ci` passed on a clean clone of commit 1c0db9b with an empty HOME (9 passed, 0 failed, about 30 minutes on a loaded machine); coverage and mutants are part of it (through `signoff run --only lock,design,bench,coverage,mutants`).

Open:
- Tile setup: -11.3 ps on three endpoints into `band.band_product_qi[19]` (signoff/pending). A Vt-swap ECO on the routed database reached -8.3 ps but broke fast-corner hold by 7.1 ps, so it was left out (runs/tile_route.rst).
- Tile utilization 55.8% against the 58% target: cells grew 16% from the scan netlist to routing, not the 20% that sized the core.
- Top timing (top-route-1): setup -38.9 ps on six endpoints from `tile1`'s beam 1 partial sums into the beam adder, and hold -19.0 ps at FF on 26 endpoints into `snapshot_ram0`, whose clock arrives over a slow last wire from its fifth repeater. Flat timing of both levels agrees (-41.1 ps setup, -19.0 ps hold). A scripted ECO on the routed top repaired both on estimates, but its detailed routing pass routed every net again over the old wires (603,243 violations at 30%) and was stopped, so the routed top stands as routed (runs/top_route.rst).
- Top electrical: 22 signal pins over the 320 ps slew limit on long placement-buffer nets, and 14 `scan_in` ports that reach their first flop with no buffer, because the chains are stitched after the port buffers are placed.
- Top clock tree: the stock tree builder's tree is used, not the equal-length tree of R6. The lane port registers spread 188.9 ps from their mean at SS against 47 ps, the own skew check reads 242.3 ps against 100 ps, and 14 `output_stage` clock pins see 110 ps of slew at TT against 60 ps.
- Top IR drop: 2.43% on VDD and 4.52% on VSS against 2%. Over the whole tile row VSS drops 20 to 32 mV where VDD drops 2 to 14 mV, although the vias from the top's grid into the tiles are the same for both supplies; the cause is not yet found (runs/top_route.rst).
- flow/rxbf/route.tcl, which cuts SRAM grid straps near the pin columns before detailed routing, was written against a wrong first guess at a routing failure and is still in the flow; it may not be needed.
- The top's own logic is 40,581 cells against 16,000 planned (signoff/pending, row `top_cells`): the RLS engine takes about 29,000.
- The die is 572 x 259 um, about 2.2:1, not near 3:1: with tiles 133 um tall no row of eight fits a 3:1 outline at 52%.
- Five of the thirty drawn mutants of the top survive the bench (27 of 30 and 18 of 20 in control logic are caught, within the bars). Each was analysed by reasoning and a probe simulation, not by proof: the divider's round-up (rls_divider.v line 76) needs an exact zero remainder with the guard bit set, which no normalised divisor gives; the carry of the 32-bit passes counter needs 65,536 passes (180 million cycles), and the counter can only be cleared; the snapshot SRAM's read enable stuck on while idle only adds reads that no consumer samples; the readback unit's stage-3 clock-gate enable stuck on shows only on `m_axis_tdata` while `m_axis_tvalid` is low, which the interface document leaves undefined; and the beat-2 test of a tile's packet tracker changes nothing, because every complete snapshot rewrites the same word at its own beat 2. The run `covariance_limit` was added for the sixth, the accumulator's rounding at the positive limit of P (rls_accumulator.v line 125), and catches it.
- Latency and RLS pass time are measured by the bench and judged by `signoff` (goals `bench_max_latency_cycles`, `bench_max_rls_pass_cycles`), so the project has no script of its own for them.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD with the OpenROAD flow scripts and their ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, and Python 3.11 with pytest. Only the result SIGNOFF PASS of `signoff` counts as signed off.

## Use

The test command is

    make ci

which runs the model's tests, the tile and RLS unit benches, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on the top, the tile flow through global placement with its constraint and floorplan checks, the top's synthesis, and `signoff run --early` on both levels. It ends with a line `ci: N passed, N failed`, and takes 25 to 30 minutes on 15 cores, most of it the tile's placement and the top's synthesis.

`make signoff` (not yet run from start to end; its steps have been run one at a time on both levels) builds both levels to GDS and hand-off views (`make views`, under build/flow/LEVEL/views), runs `signoff run` on the tile and then the top, and runs the scan shift simulation, the layout checks, flat timing and the four-state reset simulation. It ends with `signoff: N passed, N failed`; only a SIGNOFF PASS counts as a pass there.

Flow targets, per level: `synth-`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `final-` and `views-` with the suffix `tile` or `top`, and `make floorplan-check`. Each stage saves its database under build/flow and reruns only when the content of its inputs changes. `python3 model/gen_vectors.py` regenerates the bench vectors.

| folder | contents |
|---|---|
| doc/ | specification, interface, calibration engine, design review |
| rtl/, sim/ | RTL and the SRAM simulation models |
| model/ | reference model, its tests and the vector generator |
| tb/, tests/ | top-level testbench, generated vectors, unit benches |
| constraints/, flow/, scripts/ | constraints, flow library, checks, layout pictures |
| signoff/, design.json, designs/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, pictures |
