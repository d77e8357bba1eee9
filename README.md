# Cianjur-RXBF

Cianjur-RXBF is the receive beamformer of a satcom terminal chip, built as an ASAP7 hard macro. It takes the 32 antenna elements of a subarray from a 128-bit AXI4-Stream, removes the mutual coupling between neighbouring elements with a five-diagonal band of complex coefficients, and forms two beams on a 64-bit AXI4-Stream, 20 cycles after the samples arrive. A recursive-least-squares engine refines the band from an injected calibration tone while the beams run. The macro runs on one clock at 941 ps (1.0625 GHz) and holds eight copies of one hardened tile, a top level and five SRAMs.

![Routed top of floorplan revision 2 (top-route-3b, before the quad registers): tiles in blue, SRAMs in orange, standard-cell density in grey](runs/rxbf_route.png)

The design is **not signed off**. The tile is signed off: its make chain gives SIGNOFF PASS (28 checks, also with `--release`, at commit a640668, whose tile inputs are those of this commit), and its whole chain from synthesis to views, run in a fresh clone, gave the same netlist, DEF, LEF and Liberty views. The top, top-route-4, is the first with the beam adder's quad registers (review row R26; the latency stays 20 cycles). Its sign-off (one run, DRC included, commit 4ed648d) passes setup at +4.95 ps (-59.1 ps in top-route-3b), port registers, clock slew, IR, DRC and LVS, and misses on two items by a few ps: hold by 4.2 ps on one scan path, and slew by 2.3 ps on one pin (both in signoff/pending). The layout picture below is still that of top-route-3b. Review row R32 records a lock-up window in the RTL, confirmed by a directed bench, which the interface document works around and which is not fixed.

## Targets and measured results

Tile figures come from tile-eco-3 as rebuilt by `make views-tile` and signed off with `signoff run --record`. Rows marked top-route-4 come from `make views-top` at commits 21e8de6 to 4ed648d and its sign-off (`signoff run signoff/rxbf.toml -j10 --record`, runs/top_route.rst); the route and clock stages' stamps were written by hand after a recipe change, as recorded there. Other top figures come from top-route-3b and say so. Each figure names its run; the records are under runs/.

| target | specification | estimate (plan) | measured | run |
|---|---|---|---|---|
| clock, slow corner, 5% OCV | 941 ps | met | tile +2.3 ps setup and +3.8 ps hold at FF; top +4.95 ps setup (14,611 endpoints), -4.2 ps hold at FF on 1 endpoint, `capture.error_banks[0].entries[97]` into the scan input of `beam_adder.beam_components[0].quad_east_carry[9]` (miss) | tile-eco-3; top-route-4 |
| latency, sample in to beam out | 22 cycles at most, fixed | 20 | 20 in every bench run | tile and top sign-off bench |
| throughput | 8 element samples a cycle | 8 | 8.000 | bench run `workload` |
| RLS pass over 32 rows | under 3,000 cycles | 2,748 | 2,748 | bench runs `calibration`, `calibration_long` |
| tile size | ceiling 52,000 cells | 27,745 | 27,745 in synthesis | tile-eco-3 |
| top's own size | ceiling 32,000 cells, size check up to 48,000 | 40,581 | 40,581 in synthesis (passes the size check) | top-route-3b |
| die area | tile 7,850 um2, top 144,000 um2 at most | 7,816 and 143,153 | tile 7,816.5 um2; top 143,153 um2 (651.3 x 219.8 um) | tile-eco-3; top-route-3b |
| aspect of the top | width over height 2.8 to 3.2 | 3.0 | 2.96 | layout checks on top-route-3b |
| utilization, routed | tile 58%, top 52%, within 2 points | 58%, 52% | tile 59.0%; top 51.9% | layout checks on tile-eco-3 and top-route-3b |
| SLVT share | 25% of cells at most | | tile 24.1%; top 5.7% | layout checks on tile-eco-3 and top-route-3b |
| channels | 12 um at most | 11.6 um | 11.56 um between tiles | layout checks on top-route-3b |
| requirement 9, scripted registers | within 1 um of their slots | 0 | all 1,052 at 0.000 um | layout checks on tile-eco-3 |
| clock skew | 100 ps at most at SS (own limit, SRAMs and tiles counted) | | tile 27.4 ps; top 129.7 ps (miss), insertion 481.1 to 610.9 ps | layout checks on tile-eco-3 and top-route-3b |
| port registers (R6) | within 5% of the period (47.05 ps) of the mean of all registers | within | passes at SS, TT and FF (51.2 ps on 1 of 215 in top-route-3b) | sign-off `port_skew` on top-route-4 |
| clock slew | 60 ps at TT | | top passes (45.9 ps in top-route-3b); tile passes | sign-off on tile-eco-3 and top-route-4 |
| signal slew | 320 ps | | top: 1 pin, `place7656/Y`, at 322.3 ps at SS (miss); tile passes | sign-off on tile-eco-3 and top-route-4 |
| static IR drop | 1% tile, 2% top | | tile 0.20%; top 1.55% VDD (10.8 mV) and 1.50% VSS (10.5 mV) | tile-eco-3; top-route-3b |
| power | from the workload | | tile 12.55 mW; top 138.96 mW | tile-eco-3; top-route-4 |
| layers | tile M1 to M5, top to M7, M8 and M9 for power | | tile routed on M2 to M5; top routed on M2 to M7 | tile-eco-3; top-route-3b |
| DRC and LVS | no class beyond a stock block's | | tile passes; top passes both (stock classes only); router 0 violations at both levels | tile-eco-3; top-route-4 |
| hand-off views | LEF and Liberty match the routed layout | | both levels pass the view check at SS, TT and FF (every sampled arc within 0.000 ps) | tile-eco-3; top-route-3b |
| coverage, mutants | 90% of lines and branches; 85% of all, 70% of control | | tile passes; top coverage passes, mutants pass | tile-eco-3 sign-off; top-route-3b |
| flat timing (own) | setup at SS, hold at FF, both modes | | func: setup -81.5 ps (29 endpoints, `tile0` into the beam adder), hold -5.8 ps (3); shift: setup passes, hold -5.8 ps (miss) | scripts/flat_timing on top-route-3b |
| scan shift (own) | every chain flushes | | tile 2 chains (1,442 and 1,443); top 16 chains (1,838 and 1,839) pass | scripts/scan_shift on tile-eco-3 and top-route-3b |

## Status

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/calibration.rst), integration notes (doc/integration.rst) and the design review (doc/design_review.rst, rows R1 to R32).
- Bit-exact reference model (model/), RTL of both levels (rtl/, frozen, with one change since for R26), top-level testbench (tb/) with all twelve runs passing on the RTL and on the netlists, four-state reset simulation, and the pass-start window bench of R32 (tests/unit/top/pass_window.sh, in `make ci`).
- Tile, revision 2: 70.956 x 110.160 um, SIGNOFF PASS from its make chain, timing ECO stage included (runs/eco.rst).
- Top, revision 2, routed: floorplan from scripts that find objects by query, pin order file, scripted clock tree balanced three times (after the tree on placement estimates, on global routes before and after the repair, flow/rxbf/grt_balance.tcl, and, in the route stage, on the extracted routed wires, flow/rxbf/eco_clock.tcl, which has not yet completed on the top, see Open), checkerboard bumps, detailed route with 0 violations.
- The clock of the top: top-route-2c's extraction showed the trunk's east half 38.6 ps late where the router had put it on M4, and top-route-3a's showed it 35 to 45 ps early after detailed routing against its global routes (runs/top_clock.rst, runs/top_route.rst). The flow now balances the branches on the global routes and, in the route stage, on the routed wires.
- The top's views give the clock's earliest and latest insertion with the tile's own insertion (flow/lib/views.tcl); the writer had left it out (316.77 against 529.98 ps latest at SS on top-route-2c, 307.97 against 482.58 ps earliest falling on top-route-3b).
- flow/rxbf/route.tcl is taken out (it cut no supply shape).
- The project's own checks, each seen to fail on a bad input: the floorplan check (with the aspect ratio), the layout checks, scan shift simulation, flat timing, the view check and the pass-start window bench.

Open:
- Top hold: -4.2 ps at FF on one endpoint, `capture.error_banks[0].entries[97]` into the scan input of `beam_adder.beam_components[0].quad_east_carry[9]`, in sign-off of top-route-4. The timing ECO ran one round (12 hold buffers); a second round was not run.
- Top signal slew: one pin, `place7656/Y`, at 322.3 ps at SS against 320 ps (top-route-4).
- The top's own checks (scan shift, layout checks, view check, flat timing) were not run on top-route-4; their figures in the table are of top-route-3b. The own clock check now counts the SRAMs' planned early offset; on top-route-3b it reads 109.7 ps (the registers' own spread), over its 100 ps limit.
- The clock stage's retry after DRT-1231 ran by hand in top-route-4 (the recipe's second attempt), and the route and clock stamps were written from their inputs, so `make` has not yet run the top's route, clock, ECO and final stages in one go.
- R32: a stop-calibration or reset-covariance command in a 20-cycle window around the start of a pass locks the block until reset. The interface document states the rule that avoids it; the model flags both commands and the directed bench shows the window on the RTL, but the RTL is not changed.
- A placement region for the engine and the capture unit (tool limits, runs/top_place.rst); R24 (the tile's port registers as one group in its own tree) is not built.
- `make signoff` has not been run from a clean checkout in one go (the tile's chain has, in a fresh clone), and release 1.0 is not made: `signoff run --release` passed for the tile and has not been run for the top, which does not yet pass.
- Five of the thirty drawn mutants of the top survive the bench (27 of 30 and 18 of 20 in control logic are caught, within the bars). Each was analysed by reasoning and a probe simulation, not by proof: the divider's round-up (rls_divider.v line 76) needs an exact zero remainder with the guard bit set, which no normalised divisor gives; the carry of the 32-bit passes counter needs 65,536 passes (180 million cycles), and the counter can only be cleared; the snapshot SRAM's read enable stuck on while idle only adds reads that no consumer samples; the readback unit's stage-3 clock-gate enable stuck on shows only on `m_axis_tdata` while `m_axis_tvalid` is low, which the interface document leaves undefined; and the beat-2 test of a tile's packet tracker changes nothing, because every complete snapshot rewrites the same word at its own beat 2.
- Latency and RLS pass time are measured by the bench and judged by `signoff` (goals `bench_max_latency_cycles`, `bench_max_rls_pass_cycles`), so the project has no script of its own for them.

## Hand-off views

`make views` writes the views of each level under build/flow/LEVEL/views: GDS (`LEVEL.gds`), abstract (`LEVEL.lef`), Liberty at SS, TT and FF (`LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib`, each written in an OpenROAD session of its own), netlist (`LEVEL.v`), SPEF and SDC. scripts/view_check compares each LEF and Liberty view with the routed database; on tile-eco-3 and top-route-3b both levels pass at every corner. doc/integration.rst is the guide for the chip team. No release has been made: release 1.0 waits for a top that `signoff` passes, and `signoff run --release` has not been run at either level.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD with the OpenROAD flow scripts and their ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, and Python 3.11 with pytest. Only the result SIGNOFF PASS of `signoff` counts as signed off.

## Use

The test command is

    make ci

which runs the model's tests, the tile and RLS unit benches, the four-state reset simulation, the view check on a LEF with a moved pin, the pass-start window bench (R32), the request meeting bench (tests/unit/top/request_meet.sh), `signoff run --only lock,design,bench,coverage,mutants` on the top, the tile flow through global placement with its constraint and floorplan checks, the top's synthesis, and `signoff run --early` on both levels. It ends with a line `ci: N passed, N failed`, and takes about 16 minutes on 15 cores (979 s with 14 checks passed from a clean clone at commit 62c48ee). The tile's checks run beside its placement and the top's synthesis, and the top's early sign-off beside the floorplan check of the top (aspect ratio included).

`make signoff` (not yet run from start to end in one go) builds both levels to GDS and hand-off views (`make views`, under build/flow/LEVEL/views), runs `signoff run` on the tile and then the top, and runs the scan shift simulation, the layout checks, the view check of both levels, flat timing and the four-state reset simulation. It ends with `signoff: N passed, N failed`; only a SIGNOFF PASS counts as a pass there.

Flow targets, per level: `synth-`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `eco-`, `final-` and `views-` with the suffix `tile` or `top`, and `make floorplan-check`. Each stage saves its database under build/flow and reruns only when the content of its inputs changes. At the top, the route stage ends with the clock balance on the extracted wires and the final stage starts from the timing ECO (`eco-top`), both on 12 threads; top-route-3b's clock tree took 3.5 minutes, global routing 31 and detailed routing 40. `python3 model/gen_vectors.py` regenerates the bench vectors.

| folder | contents |
|---|---|
| doc/ | specification, interface, calibration engine, integration notes, design review |
| rtl/, sim/ | RTL and the SRAM simulation models |
| model/ | reference model, its tests and the vector generator |
| tb/, tests/ | top-level testbench, generated vectors, unit benches |
| constraints/, flow/, scripts/ | constraints, flow library, checks, layout pictures |
| signoff/, design.json, designs/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, pictures |
