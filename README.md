# Cianjur-RXBF

Cianjur-RXBF is the receive beamformer of a satcom terminal chip, built as an ASAP7 hard macro. It takes the 32 antenna elements of a subarray from a 128-bit AXI4-Stream, removes the mutual coupling between neighbouring elements with a five-diagonal band of complex coefficients, and forms two beams on a 64-bit AXI4-Stream, 20 cycles after the samples arrive. A recursive-least-squares engine refines the band from an injected calibration tone while the beams run. The macro runs on one clock at 941 ps (1.0625 GHz) and holds eight copies of one hardened tile, a top level and five SRAMs.

![Routed top of floorplan revision 2 (top-route-2c): tiles in blue, SRAMs in orange, standard-cell density in grey](runs/rxbf_route.png)

The design is **not signed off**. Both levels of revision 2 are routed to GDS and hand-off views from a clean checkout. The tile, with its timing ECO (tile-eco-3), is signed off: SIGNOFF PASS with 27 checks passed. The top (top-route-2c) routes with no violation and passes DRC, IR drop, LVS, equivalence, parasitics, gate-level simulation and power, and misses setup by 15.1 ps on 4 endpoints (two of them on the adder paths from `tile0`), hold by 13.9 ps on 14, one signal slew, the port register spread (R6) and clock slew at TT. The RTL is frozen. Review row R32 records a lock-up window in the RTL found this session, which the interface document works around and which is not fixed.

## Targets and measured results

Tile figures come from tile-route-2, rebuilt bit for bit from a clean checkout (commit f618372), and from tile-eco-3, its timing ECO (flow of commit 6209513, sign-off of its database in a scratch area). Top figures come from top-route-2c (floorplan of commit 4a87535, clock tree and margins of commit 0a420fb, views and `signoff run` on the final stage of commit 82855c4; that run was stopped during DRC, so its figures are taken from its log and DRC from a run of its own, and runs/signoff.csv holds no top figures of it) unless marked top-route-1 (the first floorplan). Each figure names its run; the records are under runs/.

| target | specification | estimate (plan) | measured | run |
|---|---|---|---|---|
| clock, slow corner, 5% OCV | 941 ps | met | tile +2.3 ps setup and +3.8 ps hold at FF (-3.4 ps setup before the ECO); top -15.1 ps setup on 4 of 14,212 endpoints (two in the RLS engine, two from `tile0` into the beam adder, -13.5 ps) and -13.9 ps hold at FF on 14 endpoints into `output_stage` (miss) | tile-eco-3; top-route-2c |
| latency, sample in to beam out | 22 cycles at most, fixed | 20 | 20 in every bench run | tile and top sign-off bench |
| throughput | 8 element samples a cycle | 8 | 8.000 | bench run `workload` |
| RLS pass over 32 rows | under 3,000 cycles | 2,748 | 2,748 | bench runs `calibration`, `calibration_long` |
| tile size | ceiling 52,000 cells | 27,745 | 27,745 in synthesis | tile-route-2 |
| top's own size | ceiling 32,000 cells, size check up to 48,000 | 40,581 | 40,581 in synthesis (passes the size check) | top-route-2c |
| die area | tile 7,850 um2, top 144,000 um2 at most | 7,816 and 143,153 | tile 7,816.5 um2; top 143,153 um2 (651.3 x 219.8 um) | tile-route-2; top-route-2c |
| aspect of the top | width over height 2.8 to 3.2 | 3.0 | 2.96 | layout checks on top-route-2c |
| utilization, routed | tile 58%, top 52%, within 2 points | 58%, 52% | tile 59.0%; top 51.9% | layout checks on tile-route-2 and top-route-2c |
| SLVT share | 25% of cells at most | | tile 24.1%; top 5.7% | layout checks on tile-route-2 and top-route-2c |
| channels | 12 um at most | 11.6 um | 11.56 um between tiles | layout checks on top-route-2c |
| requirement 9, scripted registers | within 1 um of their slots | 0 | all 1,052 at 0.000 um | layout checks on tile-route-2 |
| clock skew | 100 ps at most at SS (own limit) | | tile 27.3 ps; top 157.5 ps (miss), insertion 401 to 559 ps, extracted | layout checks on tile-route-2 and top-route-2c |
| port registers (R6) | within 5% of the period (47 ps) of their mean | within | 75.5 ps at SS, 71 of 215 registers over (miss) | sign-off `port_skew` on top-route-2c |
| clock slew | 60 ps at TT | | top 111.1 ps on 12 of 6,337 clock pins (miss); tile passes | sign-off on top-route-2c and tile-eco-3 |
| static IR drop | 1% tile, 2% top | | tile passes; top 1.55% VDD (10.8 mV) and 1.50% VSS (10.5 mV) | tile-eco-3; top-route-2c |
| power | from the workload | | tile 12.55 mW; top 135.0 mW with its tiles in the first floorplan; sign-off's power check passed on top-route-2c, whose figure was not recorded | tile-eco-3; top-route-1; top-route-2c |
| layers | tile M1 to M5, top to M7, M8 and M9 for power | | tile routed on M2 to M5; top routed on M2 to M7 | tile-route-2; top-route-2c |
| DRC and LVS | no class beyond a stock block's | | passed at both levels (top: 156,256 markers in the 21 rules that stock blocks break, on 304 of 1,518 windows, none beyond); LVS clean; router 0 violations | tile-eco-3; top-route-2c (`--only drc`) |
| hand-off views | LEF and Liberty match the routed layout | | both levels pass the view check (every sampled arc within 0.000 ps) | tile-route-2; top-route-2a |
| coverage, mutants | 90% of lines and branches; 85% of all, 70% of control | | passed at both levels | tile-route-2 sign-off; `make ci` |

## Status

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/calibration.rst), integration notes (doc/integration.rst) and the design review (doc/design_review.rst, rows R1 to R32).
- Bit-exact reference model (model/), RTL of both levels (rtl/, frozen), top-level testbench (tb/) with all twelve runs passing on the RTL and on the netlists, four-state reset simulation.
- Tile, revision 2: 70.956 x 110.160 um, routed to GDS and hand-off views, SIGNOFF PASS after its timing ECO (tile-eco-3, runs/eco.rst). The timing ECO stage (flow/eco.mk, flow/lib/eco_route.tcl) is fixed and chained: it had extracted its database before writing it, which dropped every router patch and broke routing, DRC and LVS (runs/eco.rst). With it the tile meets setup (+2.3 ps) and its pending row is gone.
- Top, revision 2, routed: floorplan from scripts that find objects by query (flow/rxbf/macros.tcl, with 2 um between the stacked SRAMs), pin order file, scripted clock tree with one root buffer per branch and a balancing step, checkerboard bumps on the M8 and M9 mesh (runs/top_ir.rst), detailed route with 0 violations.
- Sign-off IR drop of the top within 2% on both supplies (VSS was 4.52% in the first floorplan), every `scan_in` buffered.
- The project's own checks, each seen to fail on a bad input: the floorplan check (with the aspect ratio), the layout checks, scan shift simulation, flat timing and the view check (scripts/view_check, a moved pin fails in CI).

Open:
- Top setup -15.1 ps (4 endpoints: two in the RLS engine, two from `tile0`'s partial sums into the beam adder at -13.5 and -9.4 ps) and hold -13.9 ps (14 endpoints into `output_stage`), one signal pin at 326 ps against 320, each in signoff/pending. The ECO stage is not chained for the top. A run of it on top-route-2c (by hand, 12 threads: 83 footprint swaps and 37 hold buffers, setup +5.8 ps and hold +5.0 ps on its estimates, 306 nets to route again) was stopped after 100 minutes in detailed routing with 139 violations left (runs/top_route.rst).
- Top clock: the balancing step pads branches on placement-estimated wires, and after extraction the tiles' clock pins spread over 83 ps and the registers over 122 ps, so the own skew check reads 157.5 ps against 100, `port_skew` 75.5 ps against 47 ps and 12 clock pins exceed 60 ps of slew at TT. Balancing on global-route or extracted parasitics is the next step.
- R32: a stop-calibration or reset-covariance command in a 20-cycle window around the start of a pass locks the block until reset. The interface document states the rule that avoids it; the RTL and model are not changed and no bench run covers it.
- A placement region for the engine and the capture unit (tool limits, runs/top_place.rst); the beam adder is not placed by level, and the register stage of R26 waits on whether a balanced clock tree closes the two adder endpoints; R24 (the tile's port registers as one group in its own tree) is not built.
- flow/rxbf/route.tcl cut no supply shape in top-route-2a; it is still in the flow.
- The top's Liberty views give the clock's largest insertion delay as 316.8 ps at SS, where the routed top reaches 530.0 ps; the view check fails on it and the cause is not found (runs/top_route.rst).
- `make signoff` has not been run from a clean checkout in one go. This session ran the flow of both levels from a clean checkout, sign-off of the tile (with its ECO) and of the top, the layout checks and the view check on the routed top; the scan shift simulation, flat timing and the four-state reset simulation were not run on top-route-2c. With the tile's ECO chained, the next clean build puts the top on tile-eco-3's views, not on tile-route-2's as in top-route-2c.
- Five of the thirty drawn mutants of the top survive the bench (27 of 30 and 18 of 20 in control logic are caught, within the bars). Each was analysed by reasoning and a probe simulation, not by proof: the divider's round-up (rls_divider.v line 76) needs an exact zero remainder with the guard bit set, which no normalised divisor gives; the carry of the 32-bit passes counter needs 65,536 passes (180 million cycles), and the counter can only be cleared; the snapshot SRAM's read enable stuck on while idle only adds reads that no consumer samples; the readback unit's stage-3 clock-gate enable stuck on shows only on `m_axis_tdata` while `m_axis_tvalid` is low, which the interface document leaves undefined; and the beat-2 test of a tile's packet tracker changes nothing, because every complete snapshot rewrites the same word at its own beat 2.
- Latency and RLS pass time are measured by the bench and judged by `signoff` (goals `bench_max_latency_cycles`, `bench_max_rls_pass_cycles`), so the project has no script of its own for them.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD with the OpenROAD flow scripts and their ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, and Python 3.11 with pytest. Only the result SIGNOFF PASS of `signoff` counts as signed off.

## Use

The test command is

    make ci

which runs the model's tests, the tile and RLS unit benches, the four-state reset simulation, the view check on a LEF with a moved pin, `signoff run --only lock,design,bench,coverage,mutants` on the top, the tile flow through global placement with its constraint and floorplan checks, the top's synthesis, and `signoff run --early` on both levels. It ends with a line `ci: N passed, N failed`, and takes about 22 minutes on 15 cores. The tile's checks run beside its placement and the top's synthesis, and the top's early sign-off beside the floorplan check of the top (aspect ratio included).

`make signoff` (not yet run from start to end in one go) builds both levels to GDS and hand-off views (`make views`, under build/flow/LEVEL/views), runs `signoff run` on the tile and then the top, and runs the scan shift simulation, the layout checks, the view check of both levels, flat timing and the four-state reset simulation. It ends with `signoff: N passed, N failed`; only a SIGNOFF PASS counts as a pass there.

Flow targets, per level: `synth-`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `eco-`, `final-` and `views-` with the suffix `tile` or `top`, and `make floorplan-check`. Each stage saves its database under build/flow and reruns only when the content of its inputs changes. `python3 model/gen_vectors.py` regenerates the bench vectors.

| folder | contents |
|---|---|
| doc/ | specification, interface, calibration engine, integration notes, design review |
| rtl/, sim/ | RTL and the SRAM simulation models |
| model/ | reference model, its tests and the vector generator |
| tb/, tests/ | top-level testbench, generated vectors, unit benches |
| constraints/, flow/, scripts/ | constraints, flow library, checks, layout pictures |
| signoff/, design.json, designs/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, pictures |
