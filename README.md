# Cianjur-RXBF

Cianjur-RXBF is the receive beamformer of a satcom terminal chip, built as an ASAP7 hard macro. It takes the 32 antenna elements of a subarray from a 128-bit AXI4-Stream, removes the mutual coupling between neighbouring elements with a five-diagonal band of complex coefficients, and forms two beams on a 64-bit AXI4-Stream, 20 cycles after the samples arrive. A recursive-least-squares engine refines the band from an injected calibration tone while the beams run. The macro runs on one clock at 941 ps (1.0625 GHz) and holds eight copies of one hardened tile, a top level and five SRAMs.

![Top level after placement (top-place-4): tiles in blue, SRAMs in orange, standard-cell density in grey](runs/rxbf_place.png)

The design is **not signed off**. The tile is routed to GDS and has had a full sign-off run (SIGNOFF FAIL: setup -11.3 ps on three endpoints, now a pending row, and a VDD drop analysis stopped by the time-out, which passed at 0.14% in a rerun with more patience). The top is placed, clock-tree synthesised on the routed tile's views and globally routed without overflow, but its detailed routing stopped at the pins of one SRAM (DRT-0255), so it has no GDS and no sign-off run. The cause was found and the macro script fixed at the last commit; the top must be built again from its floorplan (see Status). The RTL is frozen.

## Targets and measured results

Tile figures come from the routed tile at commit 9ffb8bf (run tile-route-1, `signoff run signoff/rxbf_tile.toml` and the project's own checks); top figures from top-place-4, top-cts-1 and top-grt-1 at commit 9933871. The last commit moves the SRAMs by 24 nm, so the top's figures are not yet rebuilt from it.

| target | specification | measured | run |
|---|---|---|---|
| clock, slow corner, 5% OCV, extracted | 941 ps | tile -11.3 ps setup on 3 of 5,804 endpoints (miss), hold +3.7 ps at FF; top -11.8 ps on one endpoint at global route (flow's figure, not extracted) | tile-route-1; top-grt-1 |
| latency, sample in to beam out | 22 cycles at most, fixed | 20 in every bench run | tile sign-off bench (all eleven runs) |
| throughput | 8 element samples a cycle | 8.000 | bench run `workload` |
| RLS pass over 32 rows | under 3,000 cycles | 2,748 | bench runs `calibration`, `calibration_long` |
| tile size | 26,000 cells planned | 27,745 cells in synthesis, 34,441 placed | tile-route-1 |
| top's own size | 16,000 cells planned | 40,581 cells (miss) | runs/cell_report.rst |
| utilization, routed | tile 58%, top 52% | tile 55.8% (miss); top not routed | layout checks on tile-route-1 |
| SLVT share | 25% of cells at most | tile 23.0%; top not routed | layout checks on tile-route-1 |
| channels | 12 um at most | 11.5 um between tiles, 1.8 um to the east core edge, row flush with the west edge | top-place-4 (floorplan script) |
| requirement 9, scripted registers | within 1 um of their slots | all 1,052 at 0.000 um | layout checks on tile-route-1 |
| clock skew | 100 ps at most at SS (own limit) | tile 32.9 ps, insertion 215 to 248 ps | layout checks on tile-route-1 |
| static IR drop | 1% tile, 2% top | tile 0.14% (VDD), 0.13% (VSS), over its M5 pins; top not run | tile-route-1, `signoff run --only power,ir` with patience 6 |
| power | from the workload | tile 12.2 mW | tile-route-1 sign-off |
| layers | tile M1 to M5, top to M7, M8 and M9 for power | tile routed on M2 to M5 | tile-route-1 |
| DRC and LVS | no class beyond a stock block's | tile: 0 markers beyond the stock classes, LVS traced clean | tile-route-1 sign-off |
| scan | every flop on a chain, chains flushed | tile: 2 chains of 1,442 and 1,443 flops, shift simulation passes on the routed netlist | tile-route-1 |
| coverage | 90% of lines and branches | passed | tile sign-off, and `make ci` |
| mutants | 85% of all, 70% of control | passed on the tile; top 26 of 30 and 18 of 20 | tile sign-off; `make ci` |

## Status

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/calibration.rst), with the final outlines, and the design review (doc/design_review.rst, rows R1 to R21).
- Bit-exact reference model of both levels (model/) with its own tests, and the bench vectors it generates (tests/cases/).
- RTL of both levels at full size (rtl/), frozen. Later RTL changes need a reason from a report, a review or a failing test.
- Top-level testbench (tb/): all eleven runs pass on the RTL against the model, and on the tile's synthesis and routed netlists (gatesim). A four-state Icarus simulation (tests/reset_x) finds no control output unknown after a reset of the minimum length (R3).
- Tile: clock tree, routing, fill, GDS and hand-off views (LEF, SS and FF Liberty, each corner in a session of its own, netlist, SPEF, SDC) from `make views-tile`. Its sign-off run passed lock, placement, grid, size, structure, design, crossings, parasitics, electrical, equivalence, corners, LVS, RTL, routing, exceptions, clocks, constraints, SDC, DRC, bench, coverage, mutants, gatesim and power, and a rerun of power and IR drop passed too.
- The project's own checks, each seen to fail on a bad input by its self-test: scan shift simulation (scripts/scan_shift), layout checks for utilization, channels, SLVT share, requirement 9 and clock skew (scripts/layout_checks), and flat timing of the top with the eight tile netlists (scripts/flat_timing). `make signoff` builds both levels and runs both sign-offs and these checks.
- CI: `make ci` passed on a clean clone of commit e0318ec with an empty HOME (9 passed, 0 failed, about 30 minutes on a loaded machine); coverage and mutants are part of it (through `signoff run --only lock,design,bench,coverage,mutants`).

Open:
- Tile setup: -11.3 ps on three endpoints into `band.band_product_qi[19]` (signoff/pending). A Vt-swap ECO on the routed database reached -8.3 ps but broke fast-corner hold by 7.1 ps, so it was left out (runs/tile_route.rst).
- Tile utilization 55.8% against the 58% target: cells grew 16% from the scan netlist to routing, not the 20% that sized the core.
- Tile IR drop: the full run's VDD analysis was stopped by sign-off's time-out on a loaded machine; `--only power,ir` with patience 6 then passed (0.14%). A full tile run with patience 6 has not been made.
- Top: detailed routing stopped in its first pass (DRT-0255, no path into eleven pins of `snapshot_ram0`). The SRAMs stood 24 nm off the top's M4 pitch; a trial pass with them moved got past the failure, and flow/rxbf/macros.tcl now puts every SRAM on the pitch (runs/top_place.rst). The top was placed again with the fix (top-place-5 at e0318ec: +43.8 ps setup, -6.3 ps hold before the tree); its clock tree, routing and views are next (`make views-top`, about two hours on this machine). Until then the top has no GDS, no hand-off views and no sign-off run, and flat timing, the top's layout checks and its scan shift simulation have not been run on routed data. flow/rxbf/route.tcl, which cuts SRAM grid straps near the pin columns before detailed routing, was written against the first guess at the cause and is still in the flow; with the SRAMs on the pitch it may not be needed. The tree builder's tree is used at the top, with the tiles on its macro tree balanced against the latency in their views; the equal-length tree of R6 is not built by hand, and the port registers' spread is measured only once the top is routed.
- The top's own logic is 40,581 cells against 16,000 planned (signoff/pending, row `top_cells`): the RLS engine takes about 29,000.
- The die is 572 x 259 um, about 2.2:1, not near 3:1: with tiles 133 um tall no row of eight fits a 3:1 outline at 52%.
- Six mutants of the top survive the bench and are answered by no test yet: the negative-field test of the RLS accumulator's rounding (rls_accumulator.v line 125), the round-up of the divider (rls_divider.v line 76), the carry of the 32-bit passes counter (reached only after 65,536 passes), the snapshot SRAM's enable while idle, the readback unit's stage-3 clock-gate enable, and the beat-2 test of a tile's packet tracker.
- Latency and RLS pass time are measured by the bench and judged by `signoff` (goals `bench_max_latency_cycles`, `bench_max_rls_pass_cycles`), so the project has no script of its own for them.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD with the OpenROAD flow scripts and their ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, and Python 3.11 with pytest. Only the result SIGNOFF PASS of `signoff` counts as signed off.

## Use

The test command is

    make ci

which runs the model's tests, the tile and RLS unit benches, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on the top, the tile flow through global placement with its constraint and floorplan checks, the top's synthesis, and `signoff run --early` on both levels. It ends with a line `ci: N passed, N failed`, and takes 25 to 30 minutes on 15 cores, most of it the tile's placement and the top's synthesis.

`make signoff` (not yet run from start to end; its steps have been run one at a time on the tile) builds both levels to GDS and hand-off views (`make views`, under build/flow/LEVEL/views), runs `signoff run` on the tile and then the top, and runs the scan shift simulation, the layout checks, flat timing and the four-state reset simulation. It ends with `signoff: N passed, N failed`; only a SIGNOFF PASS counts as a pass there.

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
