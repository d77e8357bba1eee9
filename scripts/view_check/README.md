# View check

Each hardened level (`rxbf_tile` and `rxbf`) hands its routed layout to the level above as a set of views in build/flow/LEVEL/views: a LEF abstract, a Liberty timing model for each corner (`slow`, `fast` and `typical`), the GDS, the netlist, the SPEF and the SDC. The `handoff` recipe writes the LEF and the Liberty views from `6_final.odb` with flow/lib/views.tcl, one corner per session. This check reads the views back and compares them with the routed database they stand for. It catches a view that is stale, was written from another database or corner, or has lost a pin, a shape or an arc.

Every step runs in its own session on one thread and ends with a line `NAME: PASS` or `NAME: FAIL`, followed by its figures. A missing file, a line of the LEF or Liberty that the reader does not understand, a crash or a time-out is a failure.

## Use

Run the check of one level once its views are complete:

    bash scripts/view_check/run.sh rxbf_tile
    bash scripts/view_check/run.sh rxbf

A level whose stamp build/flow/LEVEL/stamps/views.done is missing fails, because its views are then still being written. The other steps still run. You can name the parts to run after the level (`lef`, `slow`, `fast`, `typical`). By default all four run. The script prints each step's lines as it runs, then a table of results and a line `view_check: N passed, N failed`, and exits non-zero if any step failed. Logs, the routed figures (`routed_CORNER.tsv`) and the full comparison table of each corner (`table_CORNER.txt`) are kept in build/view_check/LEVEL/.

The tile takes about 70 s for all four parts and the top about 2 min. A top session peaks at about 1.2 GB.

## Checks

| check | compares | passes when |
|---|---|---|
| `lef` | outline | `SIZE` equals the die of the database |
| | pins | every port of the database is a LEF pin and every LEF pin a port, with the same direction and use, on the same layers with exactly the same rectangles as the port's boxes |
| | obstructions | every metal and implant layer that the layout uses has obstructions that cover the layout's bounding box on that layer |
| `liberty CORNER` | port list | the view's pins are exactly the design's ports, with the same directions |
| | setup and hold of inputs, clock to output, clock insertion | each arc of the sample is within 1 ps of the routed figure, or is absent from both |

The layout's extent on a layer is taken from the routed wires' path points, the special wires and fill, and the outline of every cell and macro on each layer of its master. Pin shapes are left out, because the LEF's pins stand for them. Cut layers are not checked, because write_abstract_lef obstructs only the metal and implant layers.

An arc absent from both the view and the design passes. At the top, `rst_n` has no hold arc, because the SDC makes its hold a false path.

The sample holds every scalar port and the lowest, middle and highest bit of each bus, both inputs and outputs. Set `VIEW_PORTS=all` to compare every port (about 50 s for the tile and 80 s for the top at one corner).

## Routed figures

The routed figures are taken as the view writer takes them. Each corner runs in a session of its own with the libraries of that corner only.

| corner | cell libraries | macros |
|---|---|---|
| `slow` | ASAP7 SS, LVT, RVT and SLVT | SRAM views, tile `rxbf_tile_slow.lib` |
| `fast` | ASAP7 FF, LVT, RVT and SLVT | SRAM views, tile `rxbf_tile_fast.lib` |
| `typical` | ASAP7 TT, LVT, RVT and SLVT | SRAM views, tile `rxbf_tile_typical.lib` |

The SRAM views are typical only and serve every corner. The tile's views are read from build/flow/rxbf_tile/views. The session reads `6_final.odb`, then `constraints/LEVEL.sdc` in flow mode with `RXBF_VIEW_SDC` set, so that the clock port has no driving cell, and then `6_final.spef`. The clock is propagated with no source latency, and the SDC's derates are removed, because write_timing_model removes them too. With the derates in place, the setup and hold figures of five tile inputs tried at SS move by 8 to 21 ps.

| arc | view | routed figure |
|---|---|---|
| setup rise, fall | `setup_rising` of the input, `rise_constraint` and `fall_constraint` | the input is launched at 0 ps, and the largest over every endpoint of data arrival less capture clock arrival plus the setup time is taken |
| hold rise, fall | `hold_rising` of the input | the largest over every endpoint of capture clock arrival less data arrival plus the hold time, at the early arrivals |
| clk to out rise, fall | `rising_edge` of the output, `cell_rise` and `cell_fall` | the arrival at the output from the rising clock edge, with the input delays removed, at the SDC's load on the port and at 2.5 times it: the earliest for the `fast` view, the latest for `slow` and `typical` |
| insertion min, max | `min_clock_tree_path` and `max_clock_tree_path` of clk | the earliest and latest clock arrival at any clock pin, macros counted with their own insertion delay (`report_clock_latency -include_internal_latency`) |

Note that the clock insertion is already inside the other arcs. Setup, hold and clock to output are measured from the clk pin through the level's own clock tree, so the level above must not add the `clock_tree_path` values to them. Those two arcs state the tree on its own, for balancing the clock and for skew.

The clock-to-output tables are indexed by the load beyond the pin, which is what the level above gives them: its own net's capacitance. The check therefore reads the table at the SDC's load on the port (4 fF, 20 fF on the tile's `psum` outputs) and at 2.5 times that load, and compares it with the routed arrival under the same load. The second load lies between the loads at which the flow sets the tables and within the loads that the top's nets give the tile's outputs (up to 22.7 fF on a 4 fF port and 50.7 fF on a `psum` port in top-8).

The writer, write_timing_model, counts a port's set_load into every value of the table, builds each table from the latest arrival, and leaves the wire between the output driver and the pin out of the load's effect. flow/lib/views.tcl therefore writes with no load on the outputs, measures the routed arrivals with none and at 1, 2, 3 and 6 times the SDC's loads, and moves each table onto them (flow/lib/early_arcs.tcl): the earliest arrivals in the fast view, which the level above times hold with, and the latest in the slow and typical views.

Views written with the SDC's loads in place, or a fast view with the latest arrivals, fail this comparison by several ps. Release 1.2's tile views of clean-7 were written so, and fail it (run record "Release 1.2: the second layout").

## Tolerance

The limit is 1 ps on every arc (`VIEW_TOLERANCE`). For setup, hold, insertion and clock to output at the SDC's load, the check repeats the flow's own computation on the same database with the same engine, so the only expected differences are the rounding of the view's values (five decimals in ps) and of the table look-up, both below 0.001 ps. At 2.5 times the SDC's load it measures what the flow did not, and the difference is the error of the table between the flow's loads. Every cause worth finding moves the figures by far more. Leaving the derates in moves them by 8 ps or more, and the tile's placement-stage view in its results folder differs from the routed timing at SS by 35 to 1214 ps.

## Caveats

The views carry no on-chip variation derate. The check confirms that they agree with the routed timing without derates, and does not judge how the level above derates them.

Each output has one clock-to-output table for each edge. The fast view's are the earliest arrivals and the slow and typical views' the latest, so the level above times setup at FF, and hold at SS and TT, on paths from the level's outputs with the arrivals of the other side: on clean-7's tile at FF the earliest and latest arrival at `cal_error[3]` lie 7.8 ps apart.

Each view is compared with constraints/LEVEL.sdc, which the writer reads, and not with the copy of `6_final.sdc` in the views folder.

## Bad input

To see the check fail, run

    bash scripts/view_check/bad_case.sh

It loads tests/cases/view_check_bad/block.def, a small routed block with two buffers and six pins, into a database under /tmp. It then runs the LEF part on a copy of the block's abstract (tests/cases/view_check_bad/block.lef) in which pin `z` is moved 0.048 um east, and on the abstract as written. The case passes only if the moved pin fails the check with exactly its two shape failures, and the abstract as written passes. It needs no flow results, so it can run in CI.

## Settings

| variable | default |
|---|---|
| `VIEW_PORTS` | `sample`, or `all` for every port |
| `VIEW_TOLERANCE` | 1 ps |
| `VIEW_CHECK_DIR` | build/view_check |
| `VIEW_CHECK_TIME_LIMIT` | 1800 s for each session |
| `VIEW_DB` | build/flow/LEVEL/results/asap7/LEVEL/base/6_final.odb |
| `VIEW_SPEF` | the SPEF beside the database |
| `VIEW_DIR` | build/flow/LEVEL/views |
| `VIEW_LEF` | LEVEL.lef in the views folder |
| `VIEW_SDC` | constraints/LEVEL.sdc |
| `VIEW_TILE_DIR` | build/flow/rxbf_tile/views |
| `VIEW_PYTHON` | python3 |

Setting `VIEW_DB`, `VIEW_DIR` or `VIEW_LEF` skips the stamp test, and with `VIEW_DB` set the level may be any block name.
