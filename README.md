# Cianjur-RXBF

Cianjur-RXBF is the receive beamformer of a satcom terminal chip, built as an ASAP7 hard macro. It takes the 32 antenna elements of a subarray from a 128-bit AXI4-Stream, removes the mutual coupling between neighbouring elements with a five-diagonal band of complex coefficients, and forms two beams on a 64-bit AXI4-Stream, 20 cycles after the samples arrive. A recursive-least-squares engine refines the band from an injected calibration tone while the beams run. The macro runs on one clock at 941 ps (1.0625 GHz) and holds eight copies of one hardened tile, a top level and five SRAMs.

![Routed top of floorplan revision 2 (top-route-4b): tiles in blue, SRAMs in orange, standard-cell density in grey](runs/rxbf_route.png)

Both levels give SIGNOFF PASS, each with `signoff run --release`. The tile (tile-eco-3) passes 28 checks at commit a640668, whose tile inputs are those of this commit, and its whole chain from synthesis to views, run in a fresh clone, gave the same netlist, DEF, LEF and Liberty views. The top (top-route-4b, commit 22ab211) passes 30 checks, with setup +4.97 ps at SS and hold +4.91 ps at FF. It is top-route-4, the first top with the beam adder's quad registers (review row R26, latency still 20 cycles), with a second timing ECO round judged on the extracted wires. The design is not yet closed, and the flow at the head of main has not been run to the end. The project's own clock skew check misses at the top (119.5 ps at SS in top-route-4b against its own 100 ps), after three attempts (see Open). Flat timing, which now judges slew, fails on top-route-4b: 146 pins inside the tiles are over the 320 ps limit, behind tile inputs that the tile's view gives no limit. The top's constraints now set 320 ps on every pin, which cleared every tile input in clean-2 (the run that built it, `make signoff` at commit dfb8450), but clean-2 failed: its clock changes, taken back since, left a clock net of the capture unit over the slew limit and hold at FF 11.9 ps short. `make signoff` has not passed, and release 1.0 is not made. Review row R32 records a lock-up window in the RTL, confirmed by a directed bench, which the interface document works around and which is not fixed.

## Targets and measured results

Tile figures come from tile-eco-3 as rebuilt by `make views-tile` and signed off with `signoff run --record`. Rows marked top-route-4b come from `make views-top` at commits 21e8de6 to 22ab211 (top-route-4 and its second ECO round, runs/top_route.rst) and its sign-off (`signoff run signoff/rxbf.toml --release -j10` at 22ab211) or the own checks run on its final database and views; steps that were run by hand are recorded there. Other top figures come from top-route-3b and say so. Each figure names its run; the records are under runs/.

| target | specification | estimate (plan) | measured | run |
|---|---|---|---|---|
| clock, slow corner, 5% OCV | 941 ps | met | tile +2.3 ps setup and +3.8 ps hold at FF; top +4.97 ps setup and +4.91 ps hold at FF (29,406 timed endpoints) | tile-eco-3; top-route-4b |
| latency, sample in to beam out | 22 cycles at most, fixed | 20 | 20 in every bench run | tile and top sign-off bench |
| throughput | 8 element samples a cycle | 8 | 8.000 | bench run `workload` |
| RLS pass over 32 rows | under 3,000 cycles | 2,748 | 2,748 | bench runs `calibration`, `calibration_long` |
| tile size | ceiling 52,000 cells | 27,745 | 27,745 in synthesis | tile-eco-3 |
| top's own size | ceiling 32,000 cells, size check up to 48,000 | 40,581 | 39,617 in synthesis (passes the size check) | top-route-4b sign-off |
| die area | tile 7,850 um2, top 144,000 um2 at most | 7,816 and 143,153 | tile 7,816.5 um2; top 143,153 um2 (651.3 x 219.8 um) | tile-eco-3; top-route-4b |
| aspect of the top | width over height 2.8 to 3.2 | 3.0 | 2.96 | layout checks on top-route-4b |
| utilization, routed | tile 58%, top 52%, within 2 points | 58%, 52% | tile 59.0%; top 51.9% | layout checks on tile-eco-3 and top-route-4b |
| SLVT share | 25% of cells at most | | tile 24.1%; top 5.1% | layout checks on tile-eco-3 and top-route-4b |
| channels | 12 um at most | 11.6 um | 11.56 um between tiles | layout checks on top-route-4b |
| requirement 9, scripted registers | within 1 um of their slots | 0 | all 1,052 at 0.000 um | layout checks on tile-eco-3 |
| clock skew | 100 ps at most at SS (own limit, SRAMs and tiles counted) | | tile 27.4 ps; top 119.5 ps (miss), insertion 481.6 to 601.1 ps | layout checks on tile-eco-3 and top-route-4b |
| port registers (R6) | within 5% of the period (47.05 ps) of the mean of all registers | within | passes at SS, TT and FF (25.8 ps at SS, none of 215 over) | sign-off `port_skew` on top-route-4b |
| clock slew | 60 ps at TT | | top 40.6 ps; tile passes | sign-off on tile-eco-3 and top-route-4b |
| signal slew | 320 ps | | top passes (292.8 ps at SS at worst); tile passes; flat timing finds 146 pins inside the tiles over the limit at SS, worst 711.8 ps (miss, not judged by sign-off) | sign-off on tile-eco-3 and top-route-4b; flat timing on top-route-4b |
| static IR drop | 1% tile, 2% top | | tile 0.20%; top 1.55% VDD (10.8 mV) and 1.50% VSS (10.5 mV) | tile-eco-3; top-route-4b |
| power | from the workload | | tile 12.55 mW; top 138.96 mW | tile-eco-3; top-route-4b |
| layers | tile M1 to M5, top to M7, M8 and M9 for power | | tile routed on M2 to M5; top routed on M2 to M7 | tile-eco-3; top-route-4b |
| DRC and LVS | no class beyond a stock block's | | tile passes; top passes both (stock classes only); router 0 violations at both levels | tile-eco-3; top-route-4b |
| hand-off views | LEF and Liberty match the routed layout | | both levels pass the view check at SS, TT and FF (every sampled arc within 0.000 ps) | tile-eco-3; top-route-4b |
| coverage, mutants | 90% of lines and branches; 85% of all, 70% of control | | both levels pass | tile-eco-3 sign-off; top-route-4b sign-off |
| flat timing (own) | setup at SS, hold at FF, both modes, no pin over its slew or capacitance limit | | fails: setup +2.3 ps (func) and hold +4.8 ps (both modes) pass, 146 pins over the slew limit at SS (93 at FF) fail | scripts/flat_timing on top-route-4b |
| scan shift (own) | every chain flushes | | tile 2 chains (1,442 and 1,443); top 16 chains (1,844 to 1,852) pass | scripts/scan_shift on tile-eco-3 and top-route-4b |

## Status

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/calibration.rst), integration notes (doc/integration.rst) and the design review (doc/design_review.rst, rows R1 to R32).
- Bit-exact reference model (model/), RTL of both levels (rtl/, frozen, with one change since for R26), top-level testbench (tb/) with all twelve runs passing on the RTL and on the netlists, four-state reset simulation, and the pass-start window bench of R32 (tests/unit/top/pass_window.sh, in `make ci`).
- Tile, revision 2: 70.956 x 110.160 um, SIGNOFF PASS from its make chain, timing ECO stage included (runs/eco.rst), also with `--release`.
- Top, revision 2 (top-route-4b): SIGNOFF PASS with `--release` (30 checks, commit 22ab211), on an empty pending list. Its own checks pass except the clock skew check (see Open): flat timing of both levels in both modes at SS and FF, scan shift through all 16 chains, the view check at SS, TT and FF, utilization, aspect, channels and SLVT share.
- Timing ECO in two rounds at the top. The first round's resizer timed its hold repair on wires that it estimates from placement, and left the one endpoint that failed before it at -4.2 ps while its own report read +5.0 ps. The second round (flow/rxbf/eco_second.tcl, stage `eco2`) pads failing pins and upsizes drivers near the slew limit, judged on the extraction (runs/top_route.rst, top-route-4b).
- Top, revision 2, routed: floorplan from scripts that find objects by query, pin order file, scripted clock tree balanced three times (after the tree on placement estimates, on global routes before and after the repair, flow/rxbf/grt_balance.tcl, and, in the route stage, on the extracted routed wires, flow/rxbf/eco_clock.tcl), checkerboard bumps, detailed route with 0 violations.
- The clock of the top: top-route-2c's extraction showed the trunk's east half 38.6 ps late where the router had put it on M4, and top-route-3a's showed it 35 to 45 ps early after detailed routing against its global routes (runs/top_clock.rst, runs/top_route.rst). The flow now balances the branches on the global routes and, in the route stage, on the routed wires.
- The top's views give the clock's earliest and latest insertion with the tile's own insertion (flow/lib/views.tcl); the writer had left it out (316.77 against 529.98 ps latest at SS on top-route-2c, 307.97 against 482.58 ps earliest falling on top-route-3b).
- flow/rxbf/route.tcl is taken out (it cut no supply shape).
- The project's own checks, each seen to fail on a bad input: the floorplan check (with the aspect ratio), the layout checks, scan shift simulation, flat timing (a squeezed clock, and a 20 ps slew limit), the view check and the pass-start window bench.

Open:
- The own clock skew check at the top misses after three attempts, each recorded in runs/top_route.rst. Best figure: 109.7 ps at SS over every register, SRAM and tile clock pin (top-route-3b), against its own 100 ps; 119.5 ps in top-route-4b. Cause: the capture unit's staging registers lie in one row about 440 um long, and the builder's tree under their clock gate reaches them through level-two nets up to 240 um long, so its leaves spread over about 100 ps, while the balance scripts level each branch's mean. The attempts:
  1. The branch balance on global routes and on the routed wires (top-route-3b, top-route-4b): the branch heads lie within 38.5 ps, the registers spread 109.7 and 119.5 ps.
  2. Clock split buffers driven beside their leaf buffer instead of behind it (clean-2): the split pins joined their leaves, and the figure read 119.5 ps before the clock stage. The split buffers then hung on the 240 um net and put it over the slew limit.
  3. Pads on the early leaves of each branch in the clock stage (clean-2): 147.2 ps, worse, with the gate's far leaves 44 ps later after the stage's reroute.
  The flow is back at the clock steps of top-route-4b. A fix at the cause builds the staging gate's tree as a trunk along its row in the clock tree stage, or keeps the staging registers together by a placement region.
- Flat timing of top-route-4b reports 146 standard-cell pins inside the tiles over the 320 ps slew limit at SS (93 at FF), worst 711.8 ps at `tile7/hold14168/A`, behind tile inputs driven from the top's configuration nets. The tile's views carry no slew limit on their inputs, so sign-off, which times the tiles by their views, passes them, and the flow never repaired these nets. Flat timing now judges slew and capacitance, and fails on top-route-4b for this reason (its slew self-test, `--selftest-slew`, is seen to fail too). The top's constraints now set the cells' 320 ps on every pin: in clean-2 no tile pin was over the limit (on placement the worst was 174.6 ps, against 685.6 ps on top-route-4b's placement). That top is not signed off, so this fix has not reached a signed-off layout.
- clean-2 (`make signoff` at commits 6f24baa and dfb8450, runs/top_route.rst) failed: hold -11.9 ps at FF between the staging registers `capture.staged_error[133]` and `[132]`, and 7 pins of the staging gate's clock tree over the slew limit (up to 395.8 ps at SS), both in flat timing; the own skew check read 147.2 ps. Its sign-off gives SIGNOFF FAIL on three groups, all on that gate's tree: slew (7 pins), hold (5 endpoints) and clock slew (349.8 ps at TT on one register clock pin). Its clock changes are taken back (commit d12cfa7); the head of main, the clock steps of top-route-4b with the new transition limit, has not been run.
- The second ECO round (flow/rxbf/eco_second.tcl) chooses its hold pads before its slew pass upsizes drivers, so an upsized clock buffer moves arrivals that the hold pads did not see. In clean-2 it took `clkbuf_1_1_1_capture.staging_clk` from BUFx8 to BUFx16f; the hold miss followed on that buffer's leaves. The link between them was not traced, and the round is not changed.
- In top-route-4b, the route and clock stamps were written from their inputs, the clock stage's second attempt after DRT-1231 was started by hand (top-route-4), and the second ECO round's inputs were copied by hand. A fresh clone then ran `make signoff` with no step by hand (clean-1, runs/top_route.rst). Its top equals top-route-4b: netlist, DEF, SPEF, LEF, Liberty and GDS records are identical, and only dates and the order of two SDC lines differ. Both sign-offs passed there, and so did every own check except the top's skew check. The clone's tile stages had been built by make at commit a2ffcc5 and were left standing, since no tile input has changed.
- R32: a stop-calibration or reset-covariance command in a 20-cycle window around the start of a pass locks the block until reset. The interface document states the rule that avoids it; the model flags both commands and the directed bench shows the window on the RTL, but the RTL is not changed.
- A placement region for the engine and the capture unit (tool limits, runs/top_place.rst); R24 (the tile's port registers as one group in its own tree) is not built.
- `make signoff` does not pass: in a fresh clone (clean-1, commit 6029c93) it ended with 10 passed and 1 failed, the top's own skew check; clean-2 ended `signoff: 8 passed, 3 failed (signoff_top layout_top flat_timing)`. Release 1.0 is not made, although `signoff run --release` passes at both levels on top-route-4b and tile-eco-3.
- Five of the thirty drawn mutants of the top survive the bench (27 of 30 and 18 of 20 in control logic are caught, within the bars). Each was analysed by reasoning and a probe simulation, not by proof: the divider's round-up (rls_divider.v line 76) needs an exact zero remainder with the guard bit set, which no normalised divisor gives; the carry of the 32-bit passes counter needs 65,536 passes (180 million cycles), and the counter can only be cleared; the snapshot SRAM's read enable stuck on while idle only adds reads that no consumer samples; the readback unit's stage-3 clock-gate enable stuck on shows only on `m_axis_tdata` while `m_axis_tvalid` is low, which the interface document leaves undefined; and the beat-2 test of a tile's packet tracker changes nothing, because every complete snapshot rewrites the same word at its own beat 2.
- Latency and RLS pass time are measured by the bench and judged by `signoff` (goals `bench_max_latency_cycles`, `bench_max_rls_pass_cycles`), so the project has no script of its own for them.

## Hand-off views

`make views` writes the views of each level under build/flow/LEVEL/views: GDS (`LEVEL.gds`), abstract (`LEVEL.lef`), Liberty at SS, TT and FF (`LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib`, each written in an OpenROAD session of its own), netlist (`LEVEL.v`), SPEF and SDC. scripts/view_check compares each LEF and Liberty view with the routed database; on tile-eco-3 and top-route-4b both levels pass at every corner. doc/integration.rst is the guide for the chip team. No release has been made: `signoff run --release` passes at both levels, and release 1.0 waits for `make signoff` to pass in a clean clone, where only the top's own skew check fails (clean-1).

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD with the OpenROAD flow scripts and their ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, and Python 3.11 with pytest. Only the result SIGNOFF PASS of `signoff` counts as signed off.

## Use

The test command is

    make ci

which runs the model's tests, the tile and RLS unit benches, the four-state reset simulation, the view check on a LEF with a moved pin, the pass-start window bench (R32), the request meeting bench (tests/unit/top/request_meet.sh), `signoff run --only lock,design,bench,coverage,mutants` on the top, the tile flow through global placement with its constraint and floorplan checks, the top's synthesis, and `signoff run --early` on both levels. It ends with a line `ci: N passed, N failed`, and takes about 17 minutes on 15 cores (17 min 39 s with 15 checks passed from a clean clone at commit c6864d7). The tile's checks run beside its placement and the top's synthesis, and the top's early sign-off beside the floorplan check of the top (aspect ratio included).

`make signoff` (clean-1 in runs/top_route.rst: about 5.2 hours on 15 cores with the tile standing, 33 minutes of them held, and 4.2 hours of them building the top) builds both levels to GDS and hand-off views (`make views`, under build/flow/LEVEL/views), runs `signoff run` on the tile and then the top, and runs the scan shift simulation, the layout checks, the view check of both levels, flat timing and the four-state reset simulation. It ends with `signoff: N passed, N failed`; only a SIGNOFF PASS counts as a pass there.

Flow targets, per level: `synth-`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `eco-`, `final-` and `views-` with the suffix `tile` or `top`, and `make floorplan-check`. Each stage saves its database under build/flow and reruns only when the content of its inputs changes. At the top, the clock stage balances the tree on the extracted wires after the route stage, and the final stage starts from the second round of the timing ECO (`eco-top` runs both rounds), all on 12 threads; top-route-3b's clock tree took 3.5 minutes, global routing 31 and detailed routing 40. `python3 model/gen_vectors.py` regenerates the bench vectors.

| folder | contents |
|---|---|
| doc/ | specification, interface, calibration engine, integration notes, design review |
| rtl/, sim/ | RTL and the SRAM simulation models |
| model/ | reference model, its tests and the vector generator |
| tb/, tests/ | top-level testbench, generated vectors, unit benches |
| constraints/, flow/, scripts/ | constraints, flow library, checks, layout pictures |
| signoff/, design.json, designs/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, pictures |
