# Cianjur-RXBF

Cianjur-RXBF is the receive beamformer of a satcom terminal chip, built as an ASAP7 hard macro. It takes the 32 antenna elements of a subarray from a 128-bit AXI4-Stream, removes the mutual coupling between neighbouring elements with a five-diagonal band of complex coefficients, and forms two beams on a 64-bit AXI4-Stream, 20 cycles after the samples arrive. A recursive-least-squares engine refines the band from an injected calibration tone while the beams run. The macro runs on one clock at 941 ps (1.0625 GHz) and holds eight copies of one hardened tile, a top level and five SRAMs.

![Top level after placement (top-place-3): tiles in blue, SRAMs in orange, standard-cell density in grey](runs/rxbf_place.png)

The design is **not signed off**. Both levels are placed; clock trees, routing, GDS and the sign-off runs are the next work (see Status).

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, slow corner, 5% OCV | 941 ps | worst slack after placement, ideal clocks: tile -2.3 ps, top +6.8 ps (goal at placement -47 ps) | tile-place-3 at 3058eb5; top-place-3 at 6c199e8 |
| latency, sample in to beam out | 22 cycles at most, fixed | 20 in every bench run | `signoff run --only bench` at 59f807c |
| throughput | 8 element samples a cycle | 8.000 | bench run `workload` at 59f807c |
| RLS pass over 32 rows | under 3,000 cycles | 2,748 | bench runs `calibration`, `calibration_long` at 59f807c |
| tile size | 26,000 cells planned | 27,735 cells (DIAGONALS = 5) | runs/cell_report.rst |
| top's own size | 16,000 cells planned | 40,581 cells (miss) | synthesis of top-place-3 at 6c199e8; runs/cell_report.rst |
| utilization | tile 58%, top 52%, routed | tile 52.7%, top 51.3%, at placement | tile-place-3, top-place-3 |
| SLVT share | 25% of cells at most | tile 22.5%; top not measured | tile-place-2 |
| channels | 12 um at most | 6 um between tiles (floorplan script) | top-place-3 |
| static IR drop | 1% tile, 2% top | not run | |
| layers | tile M1 to M5, top to M7, M8 and M9 for power | tile held to M5 at placement; top not routed | tile-place-3 |
| coverage | 90% of lines and branches | passed | `signoff run --only coverage` at 59f807c |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30, and 18 of 20 in control | `signoff run --only mutants` at 0fdab0d |

## Status

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/calibration.rst) and the design review (doc/design_review.rst, rows R1 to R20).
- Bit-exact reference model of both levels (model/) with its own tests, and the bench vectors it generates (tests/cases/).
- RTL of both levels at full size (rtl/), one module per file, with the three SRAM models that write whole words (sim/).
- Top-level testbench (tb/): all eleven runs pass on the RTL against the model. A four-state Icarus simulation (tests/reset_x) finds no control output unknown after a reset of the minimum length (R3).
- Constraints by mode (constraints/), the Tcl flow library over the stock flow (flow/), placement of the tile at -2.3 ps and of the top at +6.8 ps, with every floorplan and scan item of the project's floorplan check passing on both.
- CI: `make ci` passed on a clean clone of commit 6c199e8 (8 passed, 0 failed); the four-state reset check was added to it afterwards and run on its own.

Open:
- The top's own logic is 40,581 cells against 16,000 planned (signoff/pending, row `top_cells`): the RLS engine takes about 29,000.
- Six mutants survive the bench and are answered by no test yet: the negative-field test of the RLS accumulator's rounding (rls_accumulator.v line 125), the round-up of the divider (rls_divider.v line 76), the carry of the 32-bit passes counter (reached only after 65,536 passes), the snapshot SRAM's enable while idle, the readback unit's stage-3 clock-gate enable, and the beat-2 test of a tile's packet tracker.
- The RLS engine meets 941 ps in synthesis alone only with the LVT and SLVT cells that the flow also uses (+101.6 ps); with RVT cells alone it is -314 ps.
- Clock trees, routing, GDS, hand-off views, power, IR drop and the full sign-off run of both levels have not been run. Scan chains are stitched but no scan shift simulation has been run. The project's own scripts for flat timing, routed utilization, channel width, SLVT share, skew and requirement 9 on the routed tile are not written yet.
- RTL is not frozen.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD with the OpenROAD flow scripts and their ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, and Python 3.11 with pytest. Only the result SIGNOFF PASS of `signoff` counts as signed off.

## Use

The test command is

    make ci

which runs the model's tests, the tile and RLS unit benches, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` on the top, the tile flow through global placement with its constraint and floorplan checks, the top's synthesis, and `signoff run --early` on both levels. It ends with a line `ci: N passed, N failed`, and takes about 25 minutes on 15 cores, most of it the tile's placement and the top's synthesis.

Flow targets: `make synth-tile`, `make place-tile`, `make abstract-tile`, `make synth-top`, `make place-top`, `make floorplan-check`. Each stage saves its database under build/flow and reruns only when the content of its inputs changes. `python3 model/gen_vectors.py` regenerates the bench vectors.

| folder | contents |
|---|---|
| doc/ | specification, interface, calibration engine, design review |
| rtl/, sim/ | RTL and the SRAM simulation models |
| model/ | reference model, its tests and the vector generator |
| tb/, tests/ | top-level testbench, generated vectors, unit benches |
| constraints/, flow/, scripts/ | constraints, flow library, checks, layout pictures |
| signoff/, design.json, designs/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, pictures |
