# hornell-tjb: track-jet builder

The track-jet builder is the per-sector clustering stage of a Level-1 trigger correlator. It takes up to 32 tracks of one phi sector every 504 cycles, builds a six-nearest-neighbour graph, scores the edges with an INT8 network on shared MAC lanes, merges the accepted edges by union-find and sends the eight highest-pT jets of every event at a fixed latency. It is one flat ASAP7 hard macro at 1.122 GHz with five SRAM macros, in an L-shaped outline whose north-east corner is left to the link-receive block's SerDes macro.

![Final layout of run 15: the five macros in the L outline, MAC lane cells in blue and distance lane cells in red; the other cells, wires and fill are not drawn](runs/tjb_final_small.png)

The specification is in `doc/specification.rst` (plan, reservation table, floorplan and clocking), `doc/interface.rst` (everything seen at the ports and registers), `doc/design_review.rst` (review findings and the runs that cover them), `doc/verification.rst` (test plan) and `doc/checks.rst` (the project's own checks).

## Status

A fresh clone of commit 6b55b42, with an empty build folder, goes through every stage to GDS and the whole sign-off run with `make signoff` and ends in **SIGNOFF PASS** (run 15: 27 checks passed, none open, and lock (the clone had no lock folder beside it; a run of lock alone in the same clone then passed), frozen, antenna, rebuilt, levels, faults and record not applicable). `signoff/pending` is empty, the outline goal holds (24,200.5 um2 of the die against at most 24,201), and the project's own checks all pass on the same final database. Run 15 reproduced run 13's database figure for figure. The RTL is frozen at full size (`MAC_LANES` = 22) and passes its twelve testbench runs, coverage and mutants.

Open items, none of them a miss of a limit:

* Setup (+12.4 ps at SS) and hold (+3.6 ps at FF) pass with little room.
* The ECO stage routes the whole block again (1 hour 51 minutes in run 15), because the router can't reload a block that it routed itself (runs/14). A metal-only ECO after the release therefore needs a full route until that is mended.
* `constraints/tjb_common.sdc` says in a comment that the resets reach only their synchronizers, while they also gate the memory enables at the macro pins (`doc/handoff.rst`, Resets). The comment is wrong, not the timing, and an edit would rebuild every stage from placement, so it waits for the next change to the constraints.
* The sign-off's DRC deck checks 52 of the die's 260 windows of 10 um, at the release too; the other 208 windows were not checked.

## Release 1.0

Release 1.0 is the block as run 15 rebuilt it: the RTL of commit 6fbe797, built and signed off by the flow and sign-off configuration of commit 6b55b42. It contains, all in this repository:

* the RTL (`rtl/`), the memory models (`models/`), the constraints (`constraints/`) and the flow (`Makefile`, `flow/`), including the slice-placement script `flow/slice.tcl`;
* the sign-off configuration and the locked limits (`signoff/`), and the project's own checks (`scripts/`, `doc/checks.rst`);
* the testbench, its cases with their generator and the reference model (`tb/`, `tests/`, `model/`);
* the documents: the specification with its floorplan and clocking (`doc/specification.rst`), the interface note (`doc/interface.rst`), the integration notes with the hand-off views (`doc/handoff.rst`), the review table (`doc/design_review.rst`) and the verification plan (`doc/verification.rst`).

The GDS and the views are not committed. `make signoff` rebuilds the GDS and signs it off (4 hours 56 minutes on eight threads in run 15), and `make views` then writes the hand-off views (7 minutes 48 seconds).

On run 15's final database `signoff run signoff/tjb.toml --release` gave **SIGNOFF PASS** (28 passed, the recorded figures held against `runs/signoff.csv`; `runs/15_release_excerpt.txt`). To rebuild release 1.0, clone the repository, link `build/` to a cache folder if wanted, and run `make signoff`, then `make views`.

## Release 1.1 (in progress)

Release 1.1 adds a damaged-event flag: bit 52 of every jet word of an event, its empty-jet words included, is 1 when a protocol error was counted in the event's window. The error counters on the ring count over a whole run, so without the flag the jet sorter can't tell an event that lost words to a protocol error from a clean one, and an event that lost all its words to `missing_first` looks like a sector with no tracks. The interface note (Protocol errors, Jet stream) gives which event each counter flags. The plan is in the specification (ECO 1: damaged-event flag), and its review findings E1-1 to E1-6 are in the review table.

It is made as a placement ECO on release 1.0's final database, not a metal-only one, because the block has no spare cells. The release-1.0 RTL, tests and scripts are not edited: the RTL, model and test changes are the patches in `eco/eco1/`, which `make eco1-src` applies to a copy of the tree. `flow/eco1_patch.py` reads the new registers' cones off the patched netlist and the release's, and `flow/eco1.tcl` adds them to the database with every release-1.0 cell locked, puts the five new flops on the scan chains and the clock tree, and routes the changed nets with every other wire kept. `signoff/tjb_eco1.toml` signs the ECO off with the same locked limits and a `[frozen]` table whose start is release 1.0's final database.

Status (run 16 on run 15's database, `runs/16_eco1.rst`, run 17, `runs/17_new_machine.rst`, run 18, `runs/18_eco1_route_rounds.rst`, and run 19, `runs/19_eco1_route_full_block.rst`):

* Done: the function checks on the patched copy pass (design, bench with the flag cases in `protocol` and two bursts cut by a core reset in `reset_core`, coverage, mutants 27 of 30 and 19 of 20), and the edited database's netlist is proved equal to the patched RTL's synthesis by the sign-off's `equiv` check. The ECO adds 67 cells (58 copied gates, five scan flops, four hold buffers) and removes one tie cell, and no release-1.0 cell moves. `make ci` runs the ECO's function checks too (7 of 7 steps passed in 23 minutes 40 seconds in a fresh clone beside a detailed route).
* Route, run 16: the repair passes of an incremental route in the loaded block reached 0 markers in 2 hours 31 minutes, but ripped up 4,329 nets (591 routed on purpose, the rest around markers).
* Route: the route stage routes the changed nets in a scratch block read from the edited database's DEF, where the router's incremental passes keep every net that has wires and route only the nets without them, and ends before any repair pass. Nets with a pin joint on a tile edge of those passes are held as special wires. The wires are copied back, the router's checker reads the edited database afresh, and in each further round only the nets that a marker names are routed again (`flow/eco1.tcl`; specification, ECO 1, Routing and sign-off). `make eco1-route-test` runs the stage on eight edits of a small design: all pass in 2 to 4 rounds with at most 30 nets routed again for 22 to 24 changed ones (run 18). On the full block (run 19, a trial on a routed release-1.0 database, 14 threads) the stage found 99 nets to route and held 1,462 joint nets as special wires; the scratch router's pin access took 11 min 30 s, and its first incremental pass, which runs over every tile of the die, reached 70% after 31 minutes with 1,413 markers counted, whose cause is not known; a round may take over two hours.
* Sign-off in part, on run 16's final database: frozen, equiv, structure, routing, corners, parasitics, slack, clocks and electrical pass. Setup at SS / TT / FF is +5.1 / +221.2 / +325.7 ps (release 1.0: +12.4 / +220.7 / +325.2) and hold +23.1 / +11.8 / +2.4 ps (+23.3 / +12.0 / +3.6). `make views-eco1` passed, with bit 52 timed from `clk` in every view, and `make own-checks-eco1` passed (scan shift through the chains with the new flops, four-state simulation).
* Open: run 16's database misses the ECO's own goal on nets rerouted (4,329 against at most 1,750). The route stage has not finished a round on the full block, so whether its rounds converge there, and its nets rerouted and time, are not known; at over two hours a round, `make signoff` may spend up to 14 hours in it, and the first pass's markers may take the nets rerouted past the goal. Release 1.1 is not signed off.
* Not run yet: the new route stage on release 1.0's database, the ECO's whole sign-off run and its `--release` run, the DRC windows with further seeds (`make drc-windows-eco1`), and the rebuild of both releases from a fresh clone in one `make signoff`. Run 17 rebuilt release 1.0 on a new machine to its final database and GDS (setup +8.8 ps at SS, hold +4.2 ps at FF after the ECO stage), with no sign-off run yet (`runs/17_new_machine.rst`); runs 18 and 19 rebuilt it again through detailed routing only (run 19: 0 markers in 4 hours 16 minutes on eight threads).

## RTL freeze

The RTL is frozen at `MAC_LANES` = 22. Synthesis at SS gives 75,796 cells and 11,351 um2 of cells and macros (run 11). The outline, fixed at the freeze from 54% utilization of the L with a 1.6 to 1 box, is 196.56 x 123.12 um, with the north-east notch from x 138.24 um and y 73.44 um (29.7% of the width and 40.4% of the height). The flow keeps it through `TJB_OUTLINE_AREA` in the Makefile. The last change before the freeze gated the memory enables with the reset pins, after the scan check found the first clock edge after a shift writing every memory (run 09). Later RTL changes need a reason from a report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Event interval | 504 cycles | 504 | runs/15, `+test=workload` (sign-off `bench`) | 6b55b42 |
| Latency, first track word to last jet word | at most 2,016 cycles | 1,775 | runs/15, `+test=workload` | 6b55b42 |
| Latency spread | 0 | 0 | runs/15, `+test=workload` | 6b55b42 |
| Jets bit-exact against the reference model | every word | every word of the 12 runs | runs/15 | 6b55b42 |
| Line and branch coverage | 90% | 99.4%, 99.2% | runs/15 | 6b55b42 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 (four survivors, each explained in `doc/verification.rst`) | runs/15 | 6b55b42 |
| Cells (specification: about 76,000 after synthesis) | at most 1.5 x the 100,000 cells in `signoff/tjb.limits.toml` (sign-off `size`) | 75,796 after synthesis at 22 lanes, macros included; 88,019 standard cells in the final layout (`slvt_share`) | runs/15 | 6b55b42 |
| Setup at SS | 0 | +10.0 ps at global routing (router's estimate); +12.4 ps on the extracted routing after the ECO stage (sign-off `slack`) | runs/15 | 6b55b42 |
| Hold at SS and FF | 0 | +25.9 and +7.5 ps at global routing (router's estimate); +23.3 ps at SS, +12.0 at TT and +3.6 at FF on the extracted routing after the ECO stage (sign-off `slack`) | runs/15 | 6b55b42 |
| Global routing overflow | 0 | 0 (24,346 on the first floorplan, run 10) | runs/15 | 6b55b42 |
| SLVT share | at most 25% | 12.1% of 88,019 standard cells (final, `slvt_share`) | runs/15 | 6b55b42 |
| Utilization of the L at the freeze | 54% | 53.3% (outline rounded to the grid) | runs/11 | 6fbe797 |
| Die area (outline fixed at the freeze) | at most 24,201 um2 | 24,200.5 um2, 196.56 x 123.12 um with the north-east notch (sign-off goal `die_area_um2`) | runs/15 | 6b55b42 |
| Clock-pin slew at TT | at most 60 ps | 40.4 ps, none of 16,057 pins over (sign-off `clocks`; 89.0 ps on 4 pins before the ECO stage in run 12) | runs/15 | 6b55b42 |
| Port-register clock skew | 44.6 ps | 21.4 ps at SS, 16.4 at TT, 13.4 at FF (sign-off `clocks`) | runs/15 | 6b55b42 |
| Memories unchanged by a scan shift and the return to function | every word | every word (gate level, stitched netlist, `scan_shift`) | runs/15 | 6b55b42 |
| Static IR drop | 3% per rail | 1.55% on VDD and 1.83% on VSS at 56.4 mW (sign-off `ir`) | runs/15 | 6b55b42 |
| Slice registers within 2 um after routing | 95% | 100% of 8,930 (farthest 1.1 um, `slice_check`) | runs/15 | 6b55b42 |
| Routing, LVS | clean | clean: no router marker, GDS traced to the cells' pins (ASAP7 has no LVS deck) | runs/15 | 6b55b42 |
| DRC | no class of error beyond a stock block's | 0 violations of 258 rules, on 52 of the die's 260 windows of 10 um that the sign-off draws (sign-off `drc`) | runs/15 | 6b55b42 |
| Antennas | clean | not applicable: the kit states no antenna rules | runs/15 | 6b55b42 |

Run 15 rebuilt every figure above from a fresh clone; the bench, coverage and mutant figures come from its sign-off run on the RTL of commit 6fbe797, with the testbench of commit 6b55b42. The specification gives about 76,000 cells after synthesis. Its first estimate of 50,000 left out the size of the distance lanes, the jet builder's register bank and the neighbour sum's read multiplexer (runs/01), and `make unit-cells` prints each unit's share. `make views` writes the hand-off views (`doc/handoff.rst`, run 15). Figures marked as the sign-off's rest on typical-only macro views and are estimates where a path touches a macro. `runs/signoff.csv` is written by `signoff run --record` (run 15).

## Tools

The project needs these installed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, Python 3.11 and GNU make. The ASAP7 kit is used as the flow installs it. Nothing else is fetched.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It compares the test cases with what the generator writes, runs the model's unit tests, lints the RTL at 22, 24 and 28 lanes, runs `signoff run signoff/tjb.toml --only lock,design,bench,coverage,mutants` and the same checks of `signoff/tjb_eco1.toml` on ECO 1's patched copy of the tree, runs the flow through placement with repair, runs `signoff run --early` on the placed database, and holds it to the floorplan and scan targets. The function checks run beside the flow. On commit faaf0a8 it took 34 minutes 45 seconds in a clean clone with an empty HOME and four flow threads, beside a detailed route (`runs/18_eco1_route_rounds.rst`). With the ECO's function checks it first took 23 minutes 40 seconds in a clean clone of commit 773ae09 with an empty HOME, four flow threads and two sign-off jobs for each function step, beside a detailed route (runs/16). Before them it took 19 minutes 28 seconds in a clean clone of commit 6b55b42 with an empty HOME, four flow threads and three sign-off jobs, beside run 15's detailed route (`runs/15_ci_excerpt.txt`; 21 minutes on commit 3c885da with the default settings on an idle machine, `runs/13_ci_excerpt.txt`).

| Target | What it builds |
|---|---|
| `make synth` | ORFS synthesis at the slow corner, `build/flow/results/1_synth.v` |
| `make unit-cells` | the same synthesis with each unit of the top level kept as a module, and a table of every unit's cells and area, under `build/units/` |
| `make floorplan`, `pdn`, `scan_swap`, `slice`, `gpl`, `scan_stitch`, `place`, `cts`, `grt`, `drt`, `eco`, `final` | one database per stage under `build/flow/`, the final one at `build/flow/final/tjb.odb` |
| `make gds` | `build/flow/final/tjb.gds`, merged by the flow's KLayout step |
| `make views` | abstract LEF, netlist, functional and shift-mode SDC, a Liberty view and SPEF for each of SS, TT and FF, and shift-mode Liberty views at SS, TT and FF, under `build/flow/views/`, each read back by OpenSTA and Yosys (`doc/handoff.rst`) |
| `make eco1-src`, `eco1-synth`, `eco1-edit`, `eco1`, `eco1-gds`, `eco1-image` | ECO 1 (release 1.1): the patched copy of the tree under `build/eco1/src/`, its synthesis, the edited and the routed database, the GDS and the picture under `build/eco1/` |
| `make views-eco1`, `own-checks-eco1` | the hand-off views of the ECO's database under `build/eco1/views/`, and the own checks on it |
| `make drc-windows-eco1` | the sign-off's DRC check alone on the ECO's GDS with twelve seeds (three runs at a time, two cores each, into `build/signoff/eco1_drc/`), then `scripts/drc_windows.py`, which names each seed's windows and fails when a window whose clip holds layout was drawn by none |
| `make eco1-route-test` | the test bench of ECO 1's route stage (`tests/eco1_route`): the flow's gcd design on asap7 with buffers put onto 12 nets for each of eight seeds, routed by the stage; each seed must end with no marker of the router's checker and at most twice the changed nets routed again (about ten minutes, 16 threads) |
| `make signoff` | every stage that changed and ECO 1's GDS and picture, then the whole `signoff run signoff/tjb.toml` into `build/signoff/full`, `make own-checks`, `signoff run signoff/tjb_eco1.toml` into `build/signoff/eco1` and `make own-checks-eco1`, one after the other |
| `make check-floorplan` | floorplan, keep-out, pin, macro, chain and layer targets on the placed database |
| `make own-checks` | four-state simulation, scan shift, SLVT share, L utilization, clock reports, slice check (`doc/checks.rst`) |
| `make image`, `final-image` | the placed and the final layout pictures, each also 800 pixels wide with only the macros and the lane cells drawn |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |

Each stage reruns when the content of its inputs changes (content hashes in `build/flow/stamps`), not when only their dates do, and `make` rebuilds every result from the committed files. `build/` may be a link to a cache folder.
