# Flat timing

The hardened tile is signed off against its own port budgets, and the top level is signed off with the tile as a timing view. Neither run times a path that starts inside one tile and ends in the top level or in the next tile, with the real cells and wires at both ends. This check does: it reads the routed top netlist of `rxbf` and the routed netlist of `rxbf_tile` into one OpenSTA session, links the eight instances `tile0` to `tile7` as netlists, and times the whole die with `constraints/rxbf.sdc`.

## Running the check

From the root of the repository:

    bash scripts/flat_timing/run.sh

Four OpenSTA sessions run in parallel, one thread each: the slow corner (SS) for setup and the fast corner (FF) for hold, each in `func` and `shift` mode. Every session loads one corner only. The SRAM views are typical and are read at both corners, so the SDC's 10% derate on them applies. A corner (`slow`, `fast`) or a mode (`func`, `shift`) on the command line limits the run to it.

Each session prints one line, and the run ends with `flat_timing: PASS` or `flat_timing: FAIL` (exit status 1):

    flat_timing: slow func check=setup wns=-67.7 tns=-557.7 failing=46 max_slew=236 max_cap=0 problems=2 -> FAIL

| field | meaning |
|---|---|
| `check` | setup at the slow corner, hold at the fast corner |
| `wns`, `tns` | worst and total negative slack in ps |
| `failing` | endpoints with negative slack |
| `max_slew`, `max_cap` | pins over their transition or capacitance limit (the cells' Liberty limits and the SDC's 320 ps on every pin); any fails the session |
| `problems` | reasons for failure found in the session, listed below the line |

The run passes when every session has non-negative slack, no pin over its limit and no problem. You will find the full log of each session and its worst paths in `build/flat_timing/` (`CORNER_MODE.log`, `CORNER_MODE.paths`).

## Inputs

The paths are variables, so you can point the check at other files without editing it.

| variable | default |
|---|---|
| `TOP_NETLIST` | `build/flow/rxbf/results/asap7/rxbf/base/6_final.v` |
| `TILE_NETLIST` | `build/flow/rxbf_tile/results/asap7/rxbf_tile/base/6_final.v` |
| `TOP_SPEF` | `build/flow/rxbf/results/asap7/rxbf/base/6_final.spef` |
| `TILE_SPEF` | `build/flow/rxbf_tile/results/asap7/rxbf_tile/base/6_final.spef` |
| `FLAT_SDC` | `constraints/rxbf.sdc` |
| `FLOW_HOME` | `/opt/orfs/flow` |
| `FLAT_OUT` | `build/flat_timing` |
| `FLAT_TIMEOUT` | 1200 s for each session |

The top SPEF is read first and the tile SPEF is then read once into each tile with `read_spef -path tileN`. OpenSTA joins the two halves of every net that crosses a tile pin, so the driver at one end sees the wire at the other.

## What fails a session

- a missing netlist, SPEF, SDC or Liberty file, a crash or a time-out
- a link that is not clean, or tile instances other than `tile0` to `tile7`
- any warning or error after the libraries are read, such as a SPEF net or pin that was not found or an SDC name that matches nothing
- a driver without parasitics whose net reaches a load (drivers of unloaded nets, such as unused SRAM read bits, are counted and left out)
- any finding of `check_setup`, which covers unclocked registers, unconstrained endpoints, ports without delays and loops
- negative setup slack at the slow corner or negative hold slack at the fast corner
- any pin over its transition or capacitance limit. Until the SDC set its 320 ps on every pin, the tile views' input pins had no limit, and the top-level nets into them were never repaired: top-route-4b fails here with 146 pins at SS and 93 at FF, the worst `tile7/hold14168/A` at 711.8 ps

## Development runs

Before the routed files exist, you can run the flow end to end on the placement databases:

    bash scripts/flat_timing/run.sh --place --no-spef

`--place` writes both netlists from `3_place.odb` into `build/flat_timing/place/` (again only when a database is newer) together with a SPEF estimated from placement, and times them with ideal clocks, because no clock tree exists yet. Without `--no-spef` the estimated SPEF is read, which shows that the parasitics reach every level of the hierarchy. Both options make the run end in `FAIL`, because its figures are not a sign-off result.

## Self-test

    bash scripts/flat_timing/run.sh --place --no-spef --selftest

The self-test runs the slow `func` session with the clock period shortened by 376 ps (40% of 941 ps). The session must report negative setup slack and `FAIL`, and the self-test then ends with `flat_timing: selftest PASS`. Leave out `--place --no-spef` once the routed files exist.

    bash scripts/flat_timing/run.sh --selftest-slew

The slew self-test runs the slow `func` session with a limit of 20 ps on every pin, under the slew of most pins. The session must count pins over their limit and fail, and the self-test then ends with `flat_timing: selftest PASS`. On top-route-4b it counted 698,112 pins (205 s).

## Limits

The SDC takes its port budgets from the mean clock arrival of the registers. In the flat session that mean covers the registers inside the tiles as well, while the top-level sign-off leaves the tile and SRAM instances out of it. Port paths are therefore measured from a slightly different reference than in the top-level sign-off, by the difference of the two means.
