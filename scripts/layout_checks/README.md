# Layout checks

These checks measure the layout figures that `signoff` does not: routed utilization, the die's aspect ratio, the channels beside the tiles, the lane feeders' place in the south strip, the SLVT share, the slots of the scripted tile registers and the clock skew. Each check runs in its own OpenROAD session on four threads and ends with one line `CHECK: PASS` or `CHECK: FAIL`, followed by its figures. A missing database, file or figure is a failure.

## Use

Run every check of one level on a stage database of the flow:

    bash scripts/layout_checks/run.sh rxbf_tile 4_cts.odb
    bash scripts/layout_checks/run.sh rxbf

The level is `rxbf_tile` or `rxbf`. The database is a file name in the level's results folder under build/flow (default `6_final.odb`) or a path. The script prints each check's details as it runs, then a table of results and a line `layout_checks: N passed, N failed`, and exits non-zero if any check failed. Logs are kept in build/layout_checks/LEVEL/STAGE/.

To see every check fail on a bad input, run

    bash scripts/layout_checks/run.sh --selftest

It writes damaged copies of the `3_place.odb` databases to build/layout_checks/selftest/ (set `LAYOUT_SELFTEST_STAGE` for another stage) and passes only if each check fails for the expected reason.

## Checks

| check | level | figure | passes when |
|---|---|---|---|
| utilization | both | tile: standard cells over core; top: standard cells, SRAMs and tile footprints over core | within 2 points of the target (tile 58%, top 52%) |
| aspect | both | die width over height | top: from 2.8 to 3.2; tile: reported only |
| channels | top | gap from each tile side to the tile or SRAM that faces it, else to the core edge | every gap at most 12 um |
| feeders | top | cells of each `lanes[i].feeder` above the tiles' south edge, and beside the span of tile i widened by one channel on each side | none above the strip and none beside (the plan's floorplan: the lane feeder in the south strip under its tile) |
| slvt | both | SLVT cells (`_SL`) as a share of the standard cells, with LVT and RVT counts | at most 25% |
| slots | tile | distance of each register placed by flow/rxbf_tile/columns.tcl from its place in 2_3_floorplan_tapcell.odb | every register present and within 1 um |
| clock_tree slow | both | min, mean and max clock arrival at SS, skew, and the spread of the top registers on tile ports | skew at most 100 ps |
| clock_tree fast | both | the same at FF | reported only |

Fill, decap, tap and endcap cells are counted by none of the checks. A tile side faces another block only where their heights overlap.

The clock check reads the constraints of the level in func mode and propagates the clock. It uses late arrivals at SS and early arrivals at FF. Parasitics come from the SPEF beside the database (for example `6_final.spef`), and otherwise are estimated from placement, which the result line then states. At the top, each tile clk arrival is counted together with the tile's own insertion delay, which is taken from the tile's Liberty view (`max_clock_tree_path` on clk). The view is read from build/flow/rxbf_tile/views/ and, until that folder exists, from the tile's results folder. Each SRAM clk arrival is counted together with the offset by which the plan clocks the SRAMs early (the design review, row R25), which run.sh reads from `RXBF_SRAM_EARLY` in the level's flow/LEVEL/backend.mk (50 ps at the top; 0 where it is not set). Before this offset was counted, the check read 129.7 ps on top-route-3b, whose SRAMs were early by design; with it, 109.7 ps, the spread of the registers themselves (501.2 to 610.9 ps).

## Settings

These variables change a limit or an input. They exist for the self-test.

| variable | default |
|---|---|
| `LAYOUT_UTILIZATION_TARGET` | 58 (tile), 52 (top), in percent |
| `LAYOUT_ASPECT_MIN`, `LAYOUT_ASPECT_MAX` | 2.8 and 3.2 (top) |
| `LAYOUT_CHANNEL_LIMIT` | 12 um |
| `LAYOUT_SLVT_LIMIT` | 25 percent |
| `LAYOUT_SLOT_LIMIT` | 1 um |
| `LAYOUT_SKEW_LIMIT` | 100 ps |
| `LAYOUT_SRAM_EARLY` | `RXBF_SRAM_EARLY` of the level's backend.mk, else 0 ps |
| `LAYOUT_SDC` | constraints/LEVEL.sdc |
| `LAYOUT_TILE_VIEW` | the tile's Liberty view for the corner |
| `LAYOUT_SLOT_DB` | 2_3_floorplan_tapcell.odb, else 2_floorplan.odb |
| `LAYOUT_TIME_LIMIT` | 1800 s for each session |
