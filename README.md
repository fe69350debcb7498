# hornell-tjb: track-jet builder

The track-jet builder is the per-sector clustering stage of a Level-1 trigger correlator. It takes up to 32 tracks of one phi sector every 504 cycles, builds a six-nearest-neighbour graph, scores the edges with an INT8 network on shared MAC lanes, merges the accepted edges by union-find and sends the eight highest-pT jets of every event at a fixed latency. It is one flat ASAP7 hard macro at 1.122 GHz with five SRAM macros, in an L-shaped outline whose north-east corner is left to the link-receive block's SerDes macro.

![Final layout of run 13: the five macros in the L outline, MAC lane cells in blue and distance lane cells in red; the other cells, wires and fill are not drawn](runs/tjb_final_small.png)

The specification is in `doc/specification.rst` (plan, reservation table, floorplan and clocking), `doc/interface.rst` (everything seen at the ports and registers), `doc/design_review.rst` (review findings and the runs that cover them), `doc/verification.rst` (test plan) and `doc/checks.rst` (the project's own checks).

## Status

`make signoff` ends in **SIGNOFF PASS** (run 13: 28 checks passed, none open, and frozen, antenna, rebuilt, levels, faults and record not applicable), and the project's own checks all pass on the same final database. `signoff/pending` is empty. The RTL is frozen at full size (`MAC_LANES` = 22) and passes its twelve testbench runs, coverage and mutants. In run 12 a fresh clone was taken by `make signoff` through every stage to GDS and the whole sign-off run, with one miss left, the clock-pin slew at TT on four registers. In run 13 the scripted ECO stage gave those registers a buffer of their own, repaired hold on the estimate, and routed the block again from its global routes; every stage before it was current by content hash from run 12, so run 13 is not a clean checkout of its own.

## RTL freeze

The RTL is frozen at `MAC_LANES` = 22. Synthesis at SS gives 75,796 cells and 11,351 um2 of cells and macros (run 11). The outline, fixed at the freeze from 54% utilization of the L with a 1.6 to 1 box, is 196.56 x 123.12 um, with the north-east notch from x 138.24 um and y 73.44 um (29.7% of the width and 40.4% of the height). The flow keeps it through `TJB_OUTLINE_AREA` in the Makefile. The last change before the freeze gated the memory enables with the reset pins, after the scan check found the first clock edge after a shift writing every memory (run 09). Later RTL changes need a reason from a report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Event interval | 504 cycles | 504 | runs/09, `+test=workload` | 6fbe797 |
| Latency, first track word to last jet word | at most 2,016 cycles | 1,775 | runs/09, `+test=workload` | 6fbe797 |
| Latency spread | 0 | 0 | runs/09, `+test=workload` | 6fbe797 |
| Jets bit-exact against the reference model | every word | every word of the 12 runs | runs/09 | 6fbe797 |
| Line and branch coverage | 90% | 99.4%, 99.2% | runs/09 | 6fbe797 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 (four survivors, each explained in `doc/verification.rst`) | runs/09 | 6fbe797 |
| Cells (specification: about 76,000 after synthesis) | at most 1.5 x the 100,000 cells in `signoff/tjb.limits.toml` (sign-off `size`) | 75,796 after synthesis at 22 lanes, macros included; 88,019 standard cells in the final layout (`slvt_share`) | runs/11, runs/13 | 6fbe797 |
| Setup at SS | 0 | +10.0 ps at global routing (router's estimate); +12.4 ps on the extracted routing after the ECO stage (sign-off `slack`) | runs/12, runs/13 | 6fbe797 |
| Hold at SS and FF | 0 | +25.9 and +7.5 ps at global routing (router's estimate); +23.3 ps at SS, +12.0 at TT and +3.6 at FF on the extracted routing after the ECO stage (sign-off `slack`) | runs/12, runs/13 | 6fbe797 |
| Global routing overflow | 0 | 0 (24,346 on the first floorplan) | runs/10, runs/12 | 6fbe797 |
| SLVT share | at most 25% | 12.1% of 88,019 standard cells (final, `slvt_share`) | runs/13 | 6fbe797 |
| Utilization of the L at the freeze | 54% | 53.3% (outline rounded to the grid) | runs/11 | 6fbe797 |
| Clock-pin slew at TT | at most 60 ps | 40.4 ps, none of 16,057 pins over (sign-off `clocks`; 89.0 ps on 4 pins before the ECO stage, run 12) | runs/13 | 6fbe797 |
| Port-register clock skew | 44.6 ps | 21.4 ps at SS, 16.4 at TT, 13.4 at FF (sign-off `clocks`) | runs/13 | 6fbe797 |
| Memories unchanged by a scan shift and the return to function | every word | every word (gate level, stitched netlist) | runs/09 | 6fbe797 |
| Static IR drop | 3% per rail | 1.55% on VDD and 1.83% on VSS at 56.4 mW (sign-off `ir`) | runs/13 | 6fbe797 |
| Slice registers within 2 um after routing | 95% | 100% of 8,930 (farthest 1.1 um, `slice_check`) | runs/13 | 6fbe797 |
| Routing, LVS | clean | clean: no router marker, GDS traced to the cells' pins (ASAP7 has no LVS deck) | runs/13 | 6fbe797 |
| DRC | no class of error beyond a stock block's | 0 violations of 258 rules (sign-off `drc`; 89 M6.W.2 and 12 V7.M7.EN.1 markers in run 11) | runs/13 | 6fbe797 |
| Antennas | clean | not applicable: the kit states no antenna rules | runs/12 | 6fbe797 |

Nothing is open in `signoff/pending`. Setup (+12.4 ps at SS) and hold (+3.6 ps at FF) pass with little room. The ECO stage's detailed route, which redoes the whole block in about 1 hour 50 minutes, replaced a route of the changed nets alone that stopped three times with DRT-1231 on untouched pins (runs/13). The lane count is at its minimum of 22. The specification gives about 76,000 cells after synthesis. Its first estimate of 50,000 left out the size of the distance lanes, the jet builder's register bank and the neighbour sum's read multiplexer (runs/01). `make unit-cells` prints each unit's share. `make views` writes the hand-off views (`doc/handoff.rst`), whose latest figures come from run 13's database. Figures marked as the sign-off's rest on typical-only macro views and are estimates where a path touches a macro. `runs/signoff.csv` is written by `signoff run --record` (run 13).

## Tools

The project needs these installed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, Python 3.11 and GNU make. The ASAP7 kit is used as the flow installs it. Nothing else is fetched.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It compares the test cases with what the generator writes, runs the model's unit tests, lints the RTL at 22, 24 and 28 lanes, runs `signoff run signoff/tjb.toml --only lock,design,bench,coverage,mutants`, runs the flow through placement with repair, runs `signoff run --early` on the placed database, and holds it to the floorplan and scan targets. The function checks run beside the flow. It took 21 minutes in a clean clone of commit 3c885da with an empty HOME and the default settings (`runs/13_ci_excerpt.txt`; 16 minutes on commit 7db56e8, `runs/12_ci_excerpt.txt`).

| Target | What it builds |
|---|---|
| `make synth` | ORFS synthesis at the slow corner, `build/flow/results/1_synth.v` |
| `make unit-cells` | the same synthesis with each unit of the top level kept as a module, and a table of every unit's cells and area, under `build/units/` |
| `make floorplan`, `pdn`, `scan_swap`, `slice`, `gpl`, `scan_stitch`, `place`, `cts`, `grt`, `drt`, `eco`, `final` | one database per stage under `build/flow/`, the final one at `build/flow/final/tjb.odb` |
| `make gds` | `build/flow/final/tjb.gds`, merged by the flow's KLayout step |
| `make views` | abstract LEF, netlist, SDC, a Liberty view and SPEF for each of SS, TT and FF, and shift-mode Liberty views at SS and FF, under `build/flow/views/`, each read back by OpenSTA and Yosys (`doc/handoff.rst`) |
| `make signoff` | every stage that changed, the whole `signoff run signoff/tjb.toml` into `build/signoff/full`, then `make own-checks` |
| `make check-floorplan` | floorplan, keep-out, pin, macro, chain and layer targets on the placed database |
| `make own-checks` | four-state simulation, scan shift, SLVT share, L utilization, clock reports, slice check (`doc/checks.rst`) |
| `make image`, `final-image` | the placed and the final layout pictures, each also 800 pixels wide with only the macros and the lane cells drawn |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |

Each stage reruns when the content of its inputs changes (content hashes in `build/flow/stamps`), not when only their dates do, and `make` rebuilds every result from the committed files. `build/` may be a link to a cache folder.
