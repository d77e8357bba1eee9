# Cianjur-RXBF

Cianjur-RXBF is the receive beamformer of a satcom terminal chip, built as an ASAP7 hard macro. It takes the 32 antenna elements of a subarray from a 128-bit AXI4-Stream, removes the mutual coupling between neighbouring elements with a five-diagonal band of complex coefficients, and forms two beams on a 64-bit AXI4-Stream, 20 cycles after the samples arrive. A recursive-least-squares engine refines the band from an injected calibration tone while the beams run. The macro runs on one clock at 941 ps (1.0625 GHz) and holds eight copies of one hardened tile, a top level and five SRAMs.

![Routed top of floorplan revision 2 (top-route-3b): tiles in blue, SRAMs in orange, standard-cell density in grey](runs/rxbf_route.png)

The design is **not signed off**. The tile is signed off: its make chain (synthesis to timing ECO and views) rebuilt tile-eco-3's database bit for bit and gave SIGNOFF PASS with 27 checks. The top, top-route-3b, is routed with no violation and its clock tree is now balanced: clock slew at TT passes (45.9 ps, against 111.1 ps before), 214 of 215 port registers lie within 47.05 ps of the mean (the last, at the end of a scan chain, at 51.2 ps) and hold misses by up to 5.8 ps on four endpoints, but the beam adder's paths from the partial sums of `tile0` and `tile1` miss setup by up to 59.1 ps once the tree no longer clocks those tiles early by chance. Closing them needs the register stage on the carry-save levels of review row R26 (latency 21 of 22 cycles), which is an RTL change that has not been made. The RTL is frozen. Review row R32 records a lock-up window in the RTL, now confirmed on the RTL by a directed bench, which the interface document works around and which is not fixed.

## Targets and measured results

Tile figures come from tile-eco-3 as rebuilt by `make views-tile` and signed off with `signoff run --record` (flow of commit 5d161cc, identical database). Top figures come from top-route-3b: placement by `make` (bit for bit the placement of top-route-2c), clock tree, global routing with the balance on global routes and detailed routing by `make views-top` at commit 8e9af0d, and the final stage, GDS and views run by hand with the Makefile's commands, judged by `signoff` at commit 4786a61 in three parts (every group but DRC in one run, five groups and DRC with `--only`; runs/top_route.rst), so the top has no verdict of one run. Marked rows come from earlier runs. Each figure names its run; the records are under runs/.

| target | specification | estimate (plan) | measured | run |
|---|---|---|---|---|
| clock, slow corner, 5% OCV | 941 ps | met | tile +2.3 ps setup and +3.8 ps hold at FF; top -59.1 ps setup on 24 of 14,212 endpoints, 23 of them from the partial sums of `tile0` and `tile1` into the beam adder (R26; -59.1 to -0.3 ps, six worse than -30 ps) and one in the RLS engine (-14.7 ps) (miss), and -5.8 ps hold at FF on four endpoints: `readback.stage3_local[20]` into `output_stage.m_axis_tdata[20]` (-5.8 ps), `scan_in[4]` into `tile2` (-5.5 ps) and two scan-in pins of the top's chains (under 0.1 ps) (miss) | tile-eco-3; top-route-3b |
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
| port registers (R6) | within 5% of the period (47.05 ps) of the mean of all registers | within | 51.2 ps at SS, 1 of 215 over: `rls_engine.delta_setting[18]`, the last register of scan chain 5, before its `scan_out` port (miss); within at TT and FF; 75.5 ps with 71 over in top-route-2c | sign-off `port_skew` on top-route-3b |
| clock slew | 60 ps at TT | | top 45.9 ps on the worst of 6,337 clock pins (111.1 ps in top-route-2c); tile passes | sign-off on tile-eco-3 and top-route-3b |
| signal slew | 320 ps | | top: 22 pins of the scan enable's net to `lanes[7].feeder` at 338.8 ps at SS (miss); tile passes | sign-off on tile-eco-3 and top-route-3b |
| static IR drop | 1% tile, 2% top | | tile 0.20%; top 1.55% VDD (10.8 mV) and 1.50% VSS (10.5 mV) | tile-eco-3; top-route-3b |
| power | from the workload | | tile 12.55 mW; top's power check passed, its figure not recorded (135.0 mW in top-route-1) | tile-eco-3; top-route-3b |
| layers | tile M1 to M5, top to M7, M8 and M9 for power | | tile routed on M2 to M5; top routed on M2 to M7 | tile-eco-3; top-route-3b |
| DRC and LVS | no class beyond a stock block's | | tile passes; top LVS clean, DRC passes (156,843 markers in the 21 rules that stock blocks break, on 304 of 1,518 windows, none beyond); router 0 violations at both levels | tile-eco-3; top-route-3b |
| hand-off views | LEF and Liberty match the routed layout | | both levels pass the view check at SS, TT and FF (every sampled arc within 0.000 ps) | tile-eco-3; top-route-3b |
| coverage, mutants | 90% of lines and branches; 85% of all, 70% of control | | tile passes; top coverage passes, mutants pass | tile-eco-3 sign-off; top-route-3b |
| flat timing (own) | setup at SS, hold at FF, both modes | | func: setup -81.5 ps (29 endpoints, `tile0` into the beam adder), hold -5.8 ps (3); shift: setup passes, hold -5.8 ps (miss) | scripts/flat_timing on top-route-3b |
| scan shift (own) | every chain flushes | | tile 2 chains (1,442 and 1,443); top 16 chains (1,838 and 1,839) pass | scripts/scan_shift on tile-eco-3 and top-route-3b |

## Status

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/calibration.rst), integration notes (doc/integration.rst) and the design review (doc/design_review.rst, rows R1 to R32).
- Bit-exact reference model (model/), RTL of both levels (rtl/, frozen), top-level testbench (tb/) with all twelve runs passing on the RTL and on the netlists, four-state reset simulation, and the pass-start window bench of R32 (tests/unit/top/pass_window.sh, in `make ci`).
- Tile, revision 2: 70.956 x 110.160 um, SIGNOFF PASS from its make chain, timing ECO stage included (runs/eco.rst).
- Top, revision 2, routed: floorplan from scripts that find objects by query, pin order file, scripted clock tree balanced three times (after the tree on placement estimates, on global routes before and after the repair, flow/rxbf/grt_balance.tcl, and, in the route stage, on the extracted routed wires, flow/rxbf/eco_clock.tcl, which has not yet completed on the top, see Open), checkerboard bumps, detailed route with 0 violations.
- The clock of the top: top-route-2c's extraction showed the trunk's east half 38.6 ps late where the router had put it on M4, and top-route-3a's showed it 35 to 45 ps early after detailed routing against its global routes (runs/top_clock.rst, runs/top_route.rst). The flow now balances the branches on the global routes and, in the route stage, on the routed wires.
- The top's views give the clock's earliest and latest insertion with the tile's own insertion (flow/lib/views.tcl); the writer had left it out (316.77 against 529.98 ps latest at SS on top-route-2c, 307.97 against 482.58 ps earliest falling on top-route-3b).
- flow/rxbf/route.tcl is taken out (it cut no supply shape).
- The project's own checks, each seen to fail on a bad input: the floorplan check (with the aspect ratio), the layout checks, scan shift simulation, flat timing, the view check and the pass-start window bench.

Open:
- Top setup: the beam adder's paths from `tile0` and `tile1` (R26), -59.1 ps on 24 endpoints in sign-off of top-route-3b. They were -13.5 ps in top-route-2c only because `tile0` clocked about 43 ps before the east leaves that capture its partial sums. Two different attempts have missed them: placement by level along the strip (revision 2) and a balanced tree (top-route-3a at -51.4 ps, top-route-3b at -59.1 ps). The register stage of R26 is the fix. Seventeen of the 23 miss by less than 30 ps, so useful skew (`tile0` and `tile1` clocked one or two pads, 29 to 58 ps, early) together with the timing ECO's swaps might close them without it; that costs hold on those tiles' outputs to the capture unit (18.3 ps left on `tile1` in the flow's pessimistic hold figure) and has not been tried.
- Top hold: -5.8 ps at FF on four endpoints: `readback.stage3_local[20]` into `output_stage.m_axis_tdata[20]` (-5.8 ps), `scan_in[4]` into `tile2` (-5.5 ps) and two scan-in pins of the top's chains (under 0.1 ps), in sign-off of top-route-3b. The timing ECO stage for the top is chained in the Makefile but was not run on top-route-3b.
- Top signal slew: the scan enable's net to `lanes[7].feeder` reaches 338.8 ps at SS against 320 ps (22 pins, and 15 to 17 at TT and FF).
- Top port registers: `rls_engine.delta_setting[18]`, the last register of scan chain 5 before `scan_out[5]`, clocks 51.2 ps after the mean of all registers at SS (limit 47.05 ps); the other 214 pass, and all 215 pass at TT and FF. The balance does not treat a chain's last register as a port register.
- The clock balance on the routed wires (flow/rxbf/eco_clock.tcl) has not completed on the top: its first trial stopped with DRT-1231 on an untouched neighbour's pin, and the second, with pin access found again before routing, was ended by the machine's memory (27 GB for its router beside sign-off's 16 GB). top-route-3b is therefore the route stage's result without it; its routed tree spread 524 to 568 ps over its branches (late arrivals at SS).
- The project's own clock check (limit 100 ps, SRAMs and tiles counted) reads 129.7 ps on top-route-3b (insertion 481.1 to 610.9 ps at SS), where the SRAMs clock about 50 ps early by design; the tile passes (27.4 ps).
- R32: a stop-calibration or reset-covariance command in a 20-cycle window around the start of a pass locks the block until reset. The interface document states the rule that avoids it; the model flags both commands and the directed bench shows the window on the RTL, but the RTL is not changed.
- A placement region for the engine and the capture unit (tool limits, runs/top_place.rst); R24 (the tile's port registers as one group in its own tree) is not built.
- `make signoff` has not been run from a clean checkout in one go, and the release 1.0 (`signoff run --release`) is not made. With this session's Makefile a clean build runs the clock balance on the routed wires and the top's timing ECO, which top-route-3b did not.
- Five of the thirty drawn mutants of the top survive the bench (27 of 30 and 18 of 20 in control logic are caught, within the bars). Each was analysed by reasoning and a probe simulation, not by proof: the divider's round-up (rls_divider.v line 76) needs an exact zero remainder with the guard bit set, which no normalised divisor gives; the carry of the 32-bit passes counter needs 65,536 passes (180 million cycles), and the counter can only be cleared; the snapshot SRAM's read enable stuck on while idle only adds reads that no consumer samples; the readback unit's stage-3 clock-gate enable stuck on shows only on `m_axis_tdata` while `m_axis_tvalid` is low, which the interface document leaves undefined; and the beat-2 test of a tile's packet tracker changes nothing, because every complete snapshot rewrites the same word at its own beat 2.
- Latency and RLS pass time are measured by the bench and judged by `signoff` (goals `bench_max_latency_cycles`, `bench_max_rls_pass_cycles`), so the project has no script of its own for them.

## Hand-off views

`make views` writes the views of each level under build/flow/LEVEL/views: GDS (`LEVEL.gds`), abstract (`LEVEL.lef`), Liberty at SS, TT and FF (`LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib`, each written in an OpenROAD session of its own), netlist (`LEVEL.v`), SPEF and SDC. scripts/view_check compares each LEF and Liberty view with the routed database; on tile-eco-3 and top-route-3b both levels pass at every corner. doc/integration.rst is the guide for the chip team. No release has been made: release 1.0 waits for a top that `signoff` passes, and `signoff run --release` has not been run at either level.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD with the OpenROAD flow scripts and their ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, and Python 3.11 with pytest. Only the result SIGNOFF PASS of `signoff` counts as signed off.

## Use

The test command is

    make ci

which runs the model's tests, the tile and RLS unit benches, the four-state reset simulation, the view check on a LEF with a moved pin, the pass-start window bench (R32), `signoff run --only lock,design,bench,coverage,mutants` on the top, the tile flow through global placement with its constraint and floorplan checks, the top's synthesis, and `signoff run --early` on both levels. It ends with a line `ci: N passed, N failed`, and takes about 16 minutes on 15 cores (979 s with 14 checks passed from a clean clone at commit 62c48ee). The tile's checks run beside its placement and the top's synthesis, and the top's early sign-off beside the floorplan check of the top (aspect ratio included).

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
