# Cianjur-RXBF

Cianjur-RXBF is the receive beamformer of a satcom terminal chip, built as an ASAP7 hard macro. It takes the 32 antenna elements of a subarray from a 128-bit AXI4-Stream, removes the mutual coupling between neighbouring elements with a five-diagonal band of complex coefficients, and forms two beams on a 64-bit AXI4-Stream, 20 cycles after the samples arrive. A recursive-least-squares engine refines the band from an injected calibration tone while the beams run. The macro runs on one clock at 941 ps (1.0625 GHz) and holds eight copies of one hardened tile, a top level and five SRAMs.

![Routed top of release 1.2's second layout as the flow at the head builds it (clean-10): tiles in blue, SRAMs in orange, standard-cell density in grey, the lane feeders' cells in green](runs/rxbf_route_clean10.png)

Release 1.2 is the RTL at commit 6838718, with release 1.1's pass refusal and six further mends. Its layout to integrate is the second one as clean-9 built it from an empty build folder (flow at commit ff0f455, sign-off record and bumps of commit 7f09496, the top's record rows of commit eceb564), which gives SIGNOFF PASS with `signoff run --release` at both levels (tile 28 checks; top 30 checks, setup +3.708 ps at SS, hold +0.689 ps at FF, 134.59 mW). Flat timing passes (+3.7 ps setup at SS, +3.9 ps hold at FF), and so does every own check but one: the top's clock skew reads 169.3 ps at SS against 100 ps, beyond the 132.2 ps at which that miss was listed. The flow at the head of main (commit 8d2424b) builds the same layout with the capture unit's staging clock tree levelled: its build, clean-10, brings the skew to 109.6 ps, but its top gives SIGNOFF FAIL on hold at FF (-2.56 ps on ten input-port endpoints), so it is not for integration. The first layout of release 1.2 (clean-7's tile with the top top-8, flow at commit 50a6572) also gave SIGNOFF PASS, with a smaller skew miss (108.9 ps), but flat timing finds hold misses at FF of up to -4.7 ps on it and its tile fills 55.9% of its core, so it is not for integration (section Release 1.2). Release 1.1 is commit 4950964: release 1.0 with the pass-start lock-up (R32) removed by a functional ECO of the routed top. Release 1.0 is commit 54f67ae. The tile, the top of release 1.0 and the ECO'd top of release 1.1 each give SIGNOFF PASS with `signoff run --release`, and neither release is fully signed off, because the own clock skew check at the top misses its 100 ps limit with 132.2 ps at SS (clean-3 and eco-2).

## Targets and measured results

The table gives the figures of release 1.0. Release 1.1's differ only where its own table below says so, and release 1.2's are under Release 1.2. Tile figures come from tile-eco-3 at commit a640668. Top figures come from clean-3, `make signoff` in a fresh clone at commit 30c28fc, whose flow inputs are those of release 1.0. Timing, slew, port registers, IR drop, power, DRC, LVS, coverage and mutants are sign-off figures. Aspect, utilization, SLVT share, channels, slots and skew come from the layout checks, and the last two rows from scripts/flat_timing and scripts/scan_shift.

| target | specification | measured | run (commit) |
|---|---|---|---|
| clock at SS, 5% OCV | 941 ps | tile +2.3 ps setup, +3.8 ps hold at FF; top +2.82 ps setup, +5.25 ps hold at FF | tile-eco-3 (a640668); clean-3 (30c28fc) |
| latency, sample to beam | 22 cycles at most, fixed | 20 in every bench run | sign-off bench, tile-eco-3 (a640668) and clean-3 (30c28fc) |
| throughput | 8 element samples a cycle | 8.000 | bench `workload`, clean-3 (30c28fc) |
| RLS pass over 32 rows | under 3,000 cycles | 2,748 | benches `calibration`, `calibration_long`, clean-3 (30c28fc) |
| cells in synthesis | tile 52,000; top's own 32,000, size check up to 48,000 | tile 27,745; top 39,617 | tile-eco-3 (a640668); clean-3 (30c28fc) |
| die area | tile 7,850 um2, top 144,000 um2 at most | tile 7,816.5 um2; top 143,153 um2 (651.3 x 219.8 um) | tile-eco-3 (a640668); clean-3 (30c28fc) |
| aspect of the top | 2.8 to 3.2 | 2.96 | clean-3 (30c28fc) |
| utilization, routed | tile 58%, top 52%, within 2 points | tile 59.0%; top 51.9% | tile-eco-3 (a640668); clean-3 (30c28fc) |
| SLVT share | 25% of cells at most | tile 24.1%; top 5.3% | tile-eco-3 (a640668); clean-3 (30c28fc) |
| channels | 12 um at most | 11.56 um | clean-3 (30c28fc) |
| requirement 9, scripted registers | within 1 um of their slots | all 1,052 at 0.000 um | tile-eco-3 (a640668) |
| clock skew (own check) | 100 ps at most at SS, SRAMs and tiles counted | tile 27.4 ps; top 132.2 ps, missed (best 109.7 ps) | tile-eco-3 (a640668); clean-3 (30c28fc); best top-route-3b (8e9af0d) |
| port registers (R6) | within 47.05 ps of the mean of all registers | 31.0, 40.8 and 46.7 ps at SS, TT and FF | clean-3 (30c28fc) |
| clock slew | 60 ps at TT | top 53.4 ps; tile passes | tile-eco-3 (a640668); clean-3 (30c28fc) |
| signal slew | 320 ps | top 289.4 ps at SS; tile passes; flat timing finds no pin over | tile-eco-3 (a640668); clean-3 (30c28fc) |
| static IR drop | tile 1%, top 2% | tile 0.20%; top 1.55% VDD, 1.50% VSS | tile-eco-3 (a640668); clean-3 (30c28fc) |
| power on the workload | | tile 12.55 mW; top 138.97 mW | tile-eco-3 (a640668); clean-3 (30c28fc) |
| layers | tile M1 to M5, top to M7, M8 and M9 for power | tile M2 to M5; top M2 to M7 | tile-eco-3 (a640668); clean-3 (30c28fc) |
| DRC, LVS | no class beyond a stock block's | both levels pass, router 0 violations | tile-eco-3 (a640668); clean-3 (30c28fc) |
| hand-off views | LEF and Liberty match the layout | both levels pass at SS, TT and FF | tile-eco-3 (a640668); clean-3 (30c28fc) |
| coverage, mutants | 90% of lines and branches; 85% of all, 70% of control | both levels pass | tile-eco-3 (a640668); clean-3 (30c28fc) |
| flat timing (own check) | setup at SS, hold at FF, no pin over a limit | +2.3 ps setup, +4.8 ps hold | clean-3 (30c28fc) |
| scan shift (own check) | every chain flushes | tile 2 chains (1,442 and 1,443 flip-flops), top 16 (1,844 to 1,852) | tile-eco-3 (a640668); clean-3 (30c28fc) |

## Status

Closed:
- The specification, the interface, the calibration engine, the integration notes and the design review (rows R1 to R32) are complete.
- The reference model, the RTL of both levels, the top-level testbench and the unit benches pass.
- Tile and top give SIGNOFF PASS with `--release` at 54f67ae (28 and 30 checks), and the ECO'd top of release 1.1 at 4950964 (31 checks, eco-2), with no sign-off row pending.
- Every own check passes on both releases except the top's clock skew check. These are flat timing, scan shift, the view checks, the reset simulation and the other layout checks.
- R32, the lock-up of release 1.0 when a command meets the start of a pass, is removed in release 1.1, and its change is part of rtl/ from commit ddacfa0.
- The six mends of release 1.2 are in rtl/ and model/ at commit 6838718, each with a test that fails on release 1.1's RTL and passes on the mended RTL (table under Release 1.2). At 57e3f50 the sign-off bench, coverage and mutants pass on the mended RTL (`signoff run signoff/rxbf.toml --only lock,design,bench,coverage,mutants`).
- The interface document, the plan and the calibration section state the behaviour that they left open at ports, and the statements that were false of the built macro are corrected (pass length 2,724 cycles from `pass_start` to `pass_done`, final outlines, clock repeater spacing, design review row R11).
- Release 1.2's second layout, the one to integrate, is built from an empty build folder and signed off: clean-9 gives SIGNOFF PASS with `--release` at the tile (28 checks, setup +7.164 ps at SS, hold +6.339 ps at FF, 58.0% of its 390-row core) and at the top (30 checks, setup +3.708 ps at SS, hold +0.689 ps at FF), and its flat timing, copy counts, scan shift, view checks, reset simulations and layout checks pass, all but the top's skew (run record "Release 1.2: the second layout", section clean-9).
- From commit 0f37f7f the timing views of both levels carry each clocked output's routed clock-to-output arrivals, the earliest in the fast view and the latest in the slow and typical views, with no output load counted in, and the view check compares clock to output at the SDC's load and at 2.5 times it (it fails on clean-7's tile views). On the second layout the top's repair and sign-off time the tiles' `cal_error` paths with these views, and the hold misses that flat timing found on the first layout are gone.
- The clock slew miss of clean-8's top is mended at its cause (commit ff0f455): the global-route step's chain-end balance had moved the scan chain end `capture.staged_error[128]` onto a 129 um branch net of the staging tree (137.4 ps of slew at TT against 60 ps). Such a chain end is now clocked through a path of its own from the branch driver's input net. Its `clocks` check passes in clean-9 and in clean-10, where the chain-end balance moved no chain end onto a branch.
- At commit d108a18, one `make signoff` from a clean checkout rebuilt and signed off both releases: clean-6, in an empty build folder, rebuilt the tile, the top and the ECO'd top equal to the released ones and gave SIGNOFF PASS with `--release` at all three, in 6 h 44 min. It ends `signoff: 18 passed, 2 failed (layout_top layout_eco)` on the skew miss below (run record "Rebuild of both releases by one make signoff").

Open:
- The own clock skew check of release 1.0's and 1.1's top reads 132.2 ps at SS against 100 ps in clean-3, and 109.7 ps at best in top-route-3b. The late tail comes from the capture unit's staging gate, whose slowest registers hang on the split buffers of the global-route step. The cause and four attempts are in the run record "Top clock skew against the own limit", and the miss stands in signoff/pending as `layout_top_skew`. `make signoff` therefore reported the layout checks of both tops (`layout_top`, `layout_eco`) as failed in clean-6. The ECO'd top keeps the clock tree of release 1.0, so its skew check reads the same 132.2 ps.
- The own skew check of the layout to integrate reads 169.3 ps at SS in clean-9 (insertion 414.5 to 583.8 ps), against 108.9 ps on the first layout and 132.2 ps on releases 1.0 and 1.1; both tails are leaves of the staging tree behind `capture.staging_gate` (run record "Release 1.2: the second layout", section clean-10). The flow at the head reads 109.6 ps in clean-10 (insertion 436.4 to 546.0 ps), within the 132.2 ps at which the miss is listed and over the 100 ps limit: the late tail is the nine registers of `beam_adder` whose clocks the first timing ECO round padded for setup (519.2 to 546.0 ps, `beam_components[0].beam_sum[24]` with two pads the latest; without them the registers end at 521.5 ps), and the early tail is leaves of the RLS engine's gate (`clknet_leaf_8` and `clknet_leaf_11` of `rls_engine.accumulator.clk`, 436.4 ps), whose tree spreads 69.3 ps and is left as built. The miss stands in signoff/pending as `layout_top_skew`.
- The flow at the head levels the capture unit's staging tree at the cause of its spread (commits df0d9d6 and 8d2424b): its gate clocks about 300 registers along the tiles' north edges across the die, and its leaves spread 169 ps (414.5 to 583.8 ps in clean-9), which formed both tails of the top's skew. The global-route balance now levels the leaves of any clock gate's tree that spreads over 100 ps to within 50 ps of its latest leaf, before the branch balance moves the tree as a whole (flow/rxbf/grt_balance.tcl). In clean-10 the staging tree's registers lie within 468.3 to 521.5 ps after extraction, and the top's skew check reads 109.6 ps at SS, down from 169.3 ps; clean-10 fails sign-off on hold (below), so the mend is in no layout to integrate yet, and clean-9 keeps the spread.
- clean-9's hold at FF is +0.689 ps at sign-off, against +4.807 ps in clean-8; the second ECO round read +3.9 ps on its own extraction, short of its 5 ps margin, and flat timing reads +3.9 ps.
- clean-10's top, the flow at the head, gives SIGNOFF FAIL with `--release`: 29 passed, failed: slack. Hold at FF misses by -2.56 ps on ten endpoints from `s_axis_tdata` into `lanes[0].feeder.pin_data` (9.7 ps in all), in both modes; setup is +3.569 ps at SS, and every other check passes. The cause is in the flow's constraints: the input delays are set against the register nearest the mean clock arrival (`at_mean_arrival`), and the flow writes that choice into its SDC when it reads the constraints after the clock tree, here `capture.staged_error[106]`, a register of the staging tree. Every later stage times the ports against that register. The leaf levelling then made it 7.5 ps later at FF than the register that sign-off picks on the final tree (264.2 against 256.7 ps for `rls_engine.multiplier.imaginary_pair[24]`), so the flow's second ECO round read +5.0 ps where sign-off reads -2.56 ps. Flat timing, whose mean counts the tiles' registers, reads +5.6 ps. Not mended: choosing the reference again after the global-route balance means a new build from global routing on, which did not fit this round.
- Release 1.2's first layout (clean-7's tile, top-8, flow at commit 50a6572) misses flat timing's hold at FF (-4.7 ps on three endpoints from `tile5`'s `cal_error` into `capture.staged_error`, which the tile's views of that layout hid) and the tile's utilization (55.9%), and it is no longer the layout to integrate.
- Weaknesses of the flow for the second layout: flow/rxbf/feeders.tcl leaves lane-feeder cells beside their tile at global placement, which the first timing ECO round moves (flow/rxbf/strays.tcl, 9 cells in clean-8 to clean-10); the useful-skew pads of that round lengthen the clocks of 9 to 11 registers by up to 62 ps at SS and form the late tail of the skew; a timing view carries one clock-to-output table for each edge, so the level above times setup at FF and hold at SS and TT on paths from a tile's outputs with the other corner's arrivals (requirement 10 asks for setup at SS and hold at FF); a chain end that the chain-end balance moves onto a branch gets a clock path of two buffers of its own, which loads the branch driver's input net; the leaf levelling delays a spread tree's early leaves by pads (27 in clean-10) rather than rebuilding the tree, and it judges a tree by its spread on global routes.
- clean-10 is not one `make signoff`: `make -j2 views-tile place-top` built the tile to its views and the top to its placement at commit eceb564 (the two commits after it change only flow/rxbf/grt_balance.tcl, which no stage before the top's global routing reads), `make -j2 views` at 8d2424b built the top from its clock tree on in the same build, and the sign-offs and own checks ran with the commands of `make signoff` in batches, the top's `--release` run alone on 10 jobs. No `make signoff` has run at the head.
- The release 1.1 ECO is no longer part of `make signoff` (its steps run at commit 501faa2).
- The routers of the top stop with DRT-1231 on a few pins (`rls_engine.u_even_re[2][17]` first, `rls_engine.control[6][17]` in top-8, `status.shadow_word3[15]/D` in clean-7b's clock balance), and the flow routes such a pin's net afresh and runs again. The pins found so far are listed from the start, so clean-8 to clean-10 routed each stage at its first attempt. The cause is not known (run record "Release 1.1 functional ECO", section Pins without access).
- The smaller flow items, the surviving mutants and the full list of what was closed are in the run record "Release 1.0".

## Release 1.0

Release 1.0 is commit 54f67ae, with the flow inputs of commit 30c28fc. At 54f67ae both levels give SIGNOFF PASS with `signoff run --release` (`rxbf_tile: 28 passed`, `rxbf: 30 passed`), and the release is not fully signed off while the top's own skew check misses. The run record "Release 1.0" holds the release runs. The Cianjur-RXBF integration document is the guide for the chip team and describes how the views are rebuilt.

## Release 1.2

Release 1.2 builds both levels afresh from rtl/ at commit 6838718. The pass refusal of release 1.1 is part of the RTL, the model and the benches, and the RTL differs from release 1.1 in six more places:

| item | behaviour of release 1.2 | test that fails on release 1.1's RTL |
|---|---|---|
| coefficient row response during a covariance reset | the words are the row's master coefficients, since the engine lets readback reads through while it resets the covariance | `request_meet` case `row_covariance` |
| reset | only control state is reset; the error buffer, the staging and readback registers, the status copy and the tiles' weight and coefficient banks keep their contents | `request_meet` case `reset_errors` |
| steering product | 23 bits, exact at y = -512-512j and w = -2048-2048j | tile unit bench, steering corner |
| stop or start calibration reaching the engine as a pass ends | acts on that pass (last beat at t_s + 2,739 or earlier) | `request_meet` cases `stop_end`, `start_end` |
| bands of 3 and 4 diagonals | the engine treats taps outside the band as taps outside the array, so calibration converges and holds | model test `test_narrow_band`, 3-diagonal run of the RLS unit bench |
| copies of the lane broadcast, the resets and the band select | kept through synthesis (209 at the top, 20 in the tile) and counted in the synthesis reports | `make copies-top`, `make copies-tile`, bad case in tests/cases/synth_copies |

The ECO of release 1.1 is no longer part of the build or CI. Its scripts, patches and sign-off configuration stay in eco/ (eco/rxbf_eco.toml) and run at commit 501faa2.

clean-7 is `make signoff` in a fresh clone at 6838718 from an empty build folder (run record "Release 1.2: a new layout of both levels"). Its tile gives SIGNOFF PASS with `signoff run signoff/rxbf_tile.toml --release`, at 5958faf after its record was renewed for the new layout (`--record --only placement,power`) and again at a86d69f. Its top was stopped in the timing ECO: the lane feeders' kept `cal_reference` copies sat over the tiles and the north clock leaf came out late. From commit f6e0483 the flow moves every cell of a lane feeder into the south strip under its tile after global placement, as the plan's floorplan places it (flow/rxbf/feeders.tcl), and the layout checks' `feeders` check holds that. top-8 rebuilt the top from global placement in clean-7's clone and build: the flow ran from global placement to the views in 5 h 44 min, and `signoff run signoff/rxbf.toml --release` gives SIGNOFF PASS, 30 passed, after `--record --only placement,power,size,constrained,routing` renewed the top's record (cell area, power, cells and wire length had moved by more than 2%).

| figure | release 1.0 (tile-eco-3, clean-3) | release 1.2 (clean-7 tile, top-8) |
|---|---|---|
| tile `signoff run --release` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed |
| tile setup at SS, hold at FF | +2.294 ps, +3.819 ps | +3.533 ps, +5.197 ps |
| tile cells in synthesis, cell area routed | 27,745, 4,500.6 um2 | 27,598, 4,262.4 um2 |
| tile power on the workload | 12.55 mW | 11.912 mW |
| top `signoff run --release` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |
| top setup at SS, hold at FF (sign-off) | +2.82 ps, +5.25 ps | +1.670 ps, +1.957 ps |
| top cells in synthesis | 39,617 | 40,635 |
| top power on the workload | 138.97 mW | 134.43 mW |
| top routed utilization, SLVT share, channels | 51.9%, 5.3%, 11.56 um | 52.0%, 6.3%, 11.56 um |
| top clock skew at SS (own check) | 132.2 ps, missed | 108.9 ps (insertion 464.1 to 573.0 ps), missed |
| flat timing (own check) | +2.3 ps, +4.8 ps | +0.7 ps setup; hold -4.7 ps at FF on 3 endpoints, missed |
| scan shift, reset simulation on the netlist, view check (own checks) | pass | pass (scan shift 16 chains; view check of both levels) |

Own checks of the tile were run by hand on clean-7's database: scan shift and the view check pass, and the layout checks pass but utilization, 55.9% of the core against 58% within 2 points, because the routed tile holds 5.3% less cell area than release 1.0's on the same core. Own checks of top-8 were run by hand with the commands of `make signoff`: the copy counts, the reset simulation on the RTL and on the top's netlist, scan shift and the layout checks but the skew check pass, and two miss: the clock skew at SS reads 108.9 ps against 100 ps, and flat timing of both netlists finds hold misses at FF on three endpoints, the worst -4.7 ps from `tile5/cal_error[3]` into `capture.staged_error[113]`, where timing with the tile's views reads none. Neither cause was analysed, and a hold buffer on the three endpoints by another ECO round was not run. The tile's view check, scan shift and layout checks ran again beside them with the same results as above.

Sign-off's mutant draws on the mended RTL leave survivors that the project's benches answer: the tile's `~lane_last` mutant is now caught by the `gaps` run, the passes counter's carry and a reset-free `cal_valid` by new cases of `request_meet` and the tile unit bench, and the rest are shown invisible at the ports of `rxbf` (run record "Release 1.2: a new layout of both levels", section Survivors of the mutant draws).

### Second layout

The flow at the head of main (from commits 3be0e4c and 0f37f7f) builds release 1.2's second layout, which mends two of the first layout's misses at their causes:

- Timing views. write_timing_model counts the SDC's `set_load` on an output into every value of its clock-to-output table, builds the table from the latest arrival and leaves the output wire out of the load's effect, so the tile's fast view gave `cal_error[3]` 10.6 ps late and hid the hold paths that flat timing found. The views step now writes with no output load and sets each table onto the routed arrivals measured with no load and at 1, 2, 3 and 6 times the SDC's load, the earliest in the fast view (flow/lib/views.tcl, flow/lib/early_arcs.tcl).
- Tile core. The core is sized from release 1.2's routed cell area: 390 rows instead of 404, die 70.956 x 106.380 um. The top's die follows at 651.348 x 215.460 um (3.02:1).

On the shorter die the top's flow also legalises its placement over 80 um (flow/rxbf/legalise.tcl), and its first timing ECO round moves lane-feeder cells that lie beside their tile back under it (flow/rxbf/strays.tcl) and pads the clock pins of registers that miss setup, within the slack of their paths out at SS and in at FF (flow/rxbf/skew.tcl). On global routes, the clock balance levels the leaves of any clock gate's tree that spreads over 100 ps (commits df0d9d6 and 8d2424b), and a scan chain end that the chain-end balance moves onto a branch net of the tree is clocked through a path of its own from the branch driver's input net (commit ff0f455), both in flow/rxbf/grt_balance.tcl.

clean-9 built this layout from an empty build folder with the flow at commit ff0f455 (`make -j2 views-tile clock-top` at 94a4ead, then `make -j2 views` from global routing on) and signed off with the record and bumps of commit 7f09496; its top's record rows were renewed at eceb564. It is the layout to integrate. clean-10 built it again in a fresh clone with an empty build folder with the flow at the head: `make -j2 views-tile place-top` at commit eceb564, then `make -j2 views` at commit 8d2424b from the top's clock tree on, 3 h 40 min in all. Its tile equals clean-9's. scripts/bumps.py writes the bump file of 7f09496 again byte for byte from clean-10's floorplan.

| figure | first layout (clean-7 tile, top-8) | second layout, clean-9 (to integrate) | second layout, clean-10 (flow at the head) |
|---|---|---|---|
| tile `signoff run --release` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed |
| tile setup at SS, hold at FF | +3.533 ps, +5.197 ps | +7.164 ps, +6.339 ps | +7.164 ps, +6.339 ps |
| tile die, routed cell area, utilization | 70.956 x 110.160 um, 4,262.4 um2, 55.9% (missed) | 70.956 x 106.380 um, 4,265.4 um2, 58.0% | the same as clean-9 |
| top `signoff run --release` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | SIGNOFF FAIL, 29 passed, failed: slack (hold) |
| top setup at SS, hold at FF (sign-off) | +1.670 ps, +1.957 ps | +3.708 ps, +0.689 ps | +3.569 ps, -2.560 ps (10 endpoints) |
| top power on the workload, cell area | 134.43 mW, 6,855.0 um2 | 134.59 mW, 6,951.6 um2 | 134.49 mW, 6,949.1 um2 |
| top die, routed utilization, SLVT share, channels | 651.348 x 219.780 um, 52.0%, 6.3%, 11.56 um | 651.348 x 215.460 um, 51.6%, 6.6%, 11.56 um | 651.348 x 215.460 um, 51.6%, 6.7%, 11.56 um |
| top clock skew at SS (own check) | 108.9 ps, missed | 169.3 ps (insertion 414.5 to 583.8 ps), missed | 109.6 ps (insertion 436.4 to 546.0 ps), missed |
| flat timing (own check) | +0.7 ps setup; hold -4.7 ps at FF on 3 endpoints, missed | +3.7 ps setup at SS, +3.9 ps hold at FF | +3.3 ps setup at SS, +5.6 ps hold at FF |
| lane feeders (layout check) | 464 cells in their strip | 464 cells in their strip | 464 cells in their strip |
| view check (own check) | passes with the check before 0f37f7f, fails from it | pass at both levels (worst 0.980 ps in the tile, 0.232 ps at the top) | pass at both levels (worst 0.980 ps in the tile, 0.195 ps at the top) |
| copy counts, scan shift, reset simulation on the netlists (own checks) | pass | pass | pass |

The run record "Release 1.2: the second layout" holds clean-7b's to clean-10's runs: clean-8 failed sign-off on one clock pin, clean-9 mended that pin, and clean-10 levelled the staging tree and failed sign-off on hold at ten input ports. runs/rxbf_route_clean10.png shows clean-10's routed top and runs/rxbf_route_clean9.png clean-9's. The first layout's bump file and record are those of commit 0be8dc5.

Release 1.1's record follows.

## Release 1.1

Release 1.1 fixes R32 as a functional ECO of release 1.0's routed top (`make eco-views` at commit 501faa2). The pass control abandons a pass that the engine refuses, so the block goes on serving readback requests and passes whenever a stop or covariance reset meets the start of a pass. The interface document, section Commands near the start of a pass, gives the outcome at every offset, and the plan, section Pass refusal, the rule. The RTL, model and test changes are patches in eco/, and the released sources are not edited.

The ECO adds 37 cells and removes 2, moves no cell of release 1.0, and keeps the pins, the outline, the tiles and the clock tree. Its router routes the 62 changed nets (0 violations), and the wires stage then gives the 36 other nets that the router reworked their released wires back. Sign-off counts 66 nets with changed wiring against the ECO's goal of 82.

| figure | release 1.0 (clean-3) | release 1.1 (eco-2, 4950964) |
|---|---|---|
| `signoff run --release` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |
| setup at SS, hold at FF (sign-off) | +2.82 ps, +5.25 ps | +2.79 ps, +5.13 ps |
| power on the workload | 138.97 mW | 138.98 mW |
| flat timing (own check) | +2.3 ps, +4.8 ps | +2.3 ps, +4.8 ps |
| scan shift, views, reset simulation (own checks) | pass | pass (reset simulation on the patched RTL and the ECO's netlist) |
| clock skew at SS (own check) | 132.2 ps, missed | 132.2 ps, missed |

The pass-start window bench fails on release 1.0 with 26 locked cases and passes on release 1.1 at every offset from -8 to +20. The records are in "Release 1.1 functional ECO" and "Pass-start window bench on releases 1.0 and 1.1" under runs/, and the Cianjur-RXBF integration document, section Release 1.1, says what changes for the chip team.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD with the OpenROAD flow scripts and their ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, and Python 3.11 with pytest. Only the result SIGNOFF PASS of `signoff` counts as signed off.

## Use

The test command is

    make ci

It runs the model tests, the unit benches, the early sign-off of both levels and the tile flow through global placement, and ends with `ci: N passed, N failed` after 12 to 18 minutes on 15 cores. `make signoff` builds both levels, signs off both with `--release` and runs the own checks. At commit 501faa2 it also built and signed off the release 1.1 ECO, and from an empty build folder it took 6 h 44 min in clean-6, 5 h 21 min of them in the flow of both releases. Both targets, the flow targets and the folders are described in the Cianjur-RXBF integration document, section Rebuilding the macro. The run records are under runs/ and the documents under doc/.
