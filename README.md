# hornell-tjb: track-jet builder

The track-jet builder is the per-sector clustering stage of a Level-1 trigger correlator. It takes up to 32 tracks of one phi sector every 504 cycles, builds a six-nearest-neighbour graph, scores the edges with an INT8 network on shared MAC lanes, merges the accepted edges by union-find and sends the eight highest-pT jets of every event at a fixed latency. It is one flat ASAP7 hard macro at 1.122 GHz with five SRAM macros, in an L-shaped outline whose north-east corner is left to the link-receive block's SerDes macro.

![Placed layout](runs/tjb_placed.png)

The specification is in `doc/specification.rst` (plan, reservation table, floorplan and clocking), `doc/interface.rst` (everything seen at the ports and registers), `doc/design_review.rst` (review findings and the runs that cover them), `doc/verification.rst` (test plan) and `doc/checks.rst` (the project's own checks).

## Status

The design is **not signed off**. The RTL is at full size (`MAC_LANES` = 22), passes its twelve testbench runs, coverage and mutants, and is placed on the L floorplan with setup met at SS before the clock tree. Clock trees, routing, GDS and the whole sign-off run are not done yet, so hold, clock skew, power, IR, DRC and LVS are open, and `signoff/pending` does not exist yet because no whole run has been made.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Event interval | 504 cycles | 504 | runs/03, `+test=workload` | 44df13c |
| Latency, first track word to last jet word | at most 2,016 cycles | 1,775 | runs/03, `+test=workload` | 44df13c |
| Latency spread | 0 | 0 | runs/03, `+test=workload` | 44df13c |
| Jets bit-exact against the reference model | every word | every word of the 12 runs | runs/03 | 44df13c |
| Line and branch coverage | 90% | 99.4%, 99.2% | runs/03 | 44df13c |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | runs/03 | 44df13c |
| Planned cells (specification: about 50,000) | 1.5 x the lock's 100,000 | 75,720 at 22 lanes | runs/04 | 396fe09 |
| Setup at SS after placement, ideal clocks | WNS no worse than -45 ps | 0.0 ps, TNS 0 | runs/06 | 396fe09 |
| Hold at SS and FF | 0 | open: no clock tree yet | | |
| SLVT share | at most 25% | 7.9% of 77,624 standard cells (placed, `slvt_share`) | runs/06 | 396fe09 |
| Starting utilization of the L | 54% | 53.2% (outline rounded to the grid) | runs/04 | 396fe09 |
| Port-register clock skew | 44.6 ps | open: no clock tree yet | | |
| Static IR drop | 3% per rail | open: not routed | | |
| Slice registers within 2 um after routing | 95% | open: not routed | | |
| DRC, LVS, antennas | clean | open: not routed | | |

What is open: clock trees, routing, GDS, the whole sign-off run and the own checks on the final layout. The lane count is at its minimum of 22 and the design is still 51% over the planned 50,000 cells, because the graph builder, the jet builder and the neighbour sum came out about twice their estimates (runs/01).

## Tools

The project needs these installed tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, Python 3.11 and GNU make. The ASAP7 kit is used as the flow installs it. Nothing else is fetched.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It compares the test cases with what the generator writes, runs the model's unit tests, lints the RTL at 22, 24 and 28 lanes, runs `signoff run signoff/tjb.toml --only lock,design,bench,coverage,mutants`, runs the flow through scan stitching after global placement, runs `signoff run --early` on that database, and holds it to the floorplan and scan targets.

| Target | What it builds |
|---|---|
| `make synth` | ORFS synthesis at the slow corner, `build/flow/results/1_synth.v` |
| `make floorplan`, `pdn`, `scan_swap`, `slice`, `gpl`, `scan_stitch`, `place` | one database per stage under `build/flow/` |
| `make check-floorplan` | floorplan, keep-out, pin, macro, chain and layer targets on the placed database |
| `make own-checks` | four-state simulation, scan shift, SLVT share, L utilization, clock reports, slice check (`doc/checks.rst`) |
| `make image` | the placed layout picture |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |

Each stage reruns when the content of its inputs changes (content hashes in `build/flow/stamps`), not when only their dates do, and `make` rebuilds every result from the committed files. `build/` may be a link to a cache folder.
