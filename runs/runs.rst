Runs
====

Every run that decided something. Runs 01 and 02 used the RTL before commit c133cea, run 03 commit 44df13c, runs 04 to 07 commit 396fe09, runs 08 and 10 the RTL of commit 1585f32, and runs 09, 11 to 15 and the 28-lane replay that of commit 6fbe797. Run 16 uses that RTL with the patches of ECO 1 (``eco/eco1``), run 17 that RTL again, from a clone of commit 286cabf, run 18 that RTL from a clone of commit b3f7004, with the ECO's route stage of commit c572755, and run 19 that RTL and the ECO's patches from the same clone moved to commit bc386f3. Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty, ideal clocks before the clock tree. Hold before the clock tree is not meaningful and is shown only for the record.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps), SS / FF
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - 24
     - synthesis
     -
     -
     -
     -
     -
     - 11,489 (77,061 cells)
     - 01_first_synthesis.rst
   * - 02
     - 24
     - placement with repair
     - +0.1 (-11.9 at global placement)
     - 0 (-64)
     - 25.5 / -13.6
     - not routed
     - not routed
     - 12,975
     - 02_placement_24_lanes.rst
   * - 03
     - 22
     - RTL: bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - 03_bench_mutants.rst
   * - 04
     - 22
     - synthesis
     -
     -
     -
     -
     -
     - 11,334 (75,720 cells)
     - 04_synthesis_22_lanes.rst
   * - 05
     - 22
     - scan stitching (CI flow), early sign-off
     - -50.0 at global placement
     - -405
     -
     - not routed
     - not routed
     - 12,673
     - 05_ci_flow_22_lanes.rst
   * - 06
     - 22
     - placement with repair
     - 0.0
     - 0
     - 24.6 / -13.5
     - not routed
     - not routed
     - 12,829
     - 06_placement_22_lanes.rst
   * - 07
     - 22
     - ``make ci`` in a clean clone: scan stitching, floorplan check, early sign-off
     - -50.0 at global placement
     - -405
     -
     - not routed
     - not routed
     - 12,673
     - 07_ci_excerpt.txt
   * - 08
     - 22
     - clock trees with repair (first floorplan)
     - +9.4 (-106.7 before the gated branches were balanced)
     - 0
     - 22.8 / 8.9
     - not routed
     - not routed
     - 13,905
     - 08_clock_tree.rst
   * - 09
     - 22
     - scan shift and return to function, gate level
     -
     -
     -
     -
     -
     -
     - 09_scan_exit.rst
   * - 10
     - 22
     - global routing (first floorplan), stopped
     -
     -
     -
     - 24,346 before congestion iterations
     - not routed
     - 13,905
     - 10_global_route_overflow.rst
   * - 11
     - 22
     - GDS and the whole sign-off run (floorplan of run 10)
     - -25.9 extracted (+3.7 at global routing)
     - -135
     - 23.0 / 1.1 (SS / FF, extracted)
     - 0 after 16 congestion iterations
     - router 0, sign-off routing 0, DRC deck 101 in two rules (52 of 260 windows)
     - 13,802
     - 11_first_full_pass.rst
   * - 12
     - 22
     - clean checkout to GDS and the whole sign-off run (grid with M7 straps)
     - +2.4 extracted (+10.0 at global routing)
     - 0
     - 22.5 / 3.0 (SS / FF, extracted)
     - 0
     - router 0, sign-off routing 0, DRC deck 0 (258 rules)
     - 13,888
     - 12_clean_checkout.rst
   * - 13
     - 22
     - ECO stage on run 12's routing (clock-pin buffer, hold repair, block routed again), GDS and the whole sign-off run: SIGNOFF PASS
     - +12.4 extracted (+11.3 on the ECO's estimate)
     - 0
     - 23.3 / 3.6 (SS / FF, extracted)
     - 0 (run 12's global routes)
     - router 0, sign-off routing 0, DRC deck 0 (258 rules)
     - 13,889
     - 13_clock_pin_eco.rst
   * - 28-lane replay
     - 28
     - placement with repair in a build folder of its own, frozen outline (not the released design)
     - 0.0 (-10.5 at global placement)
     - 0 (-14)
     - 25.5 / -13.6
     - not routed
     - not routed
     - 14,083 (83,603 cells after synthesis)
     - lanes28_replay.rst
   * - 14
     - 22
     - detailed route of run 12's routed database without edits (DRT-1231 in the first iteration), then with 2,961 nets unwired (stopped in the second iteration)
     -
     -
     -
     - 0 (run 12's global routes)
     - 11,845 router markers after the first iteration of the trial
     -
     - 14_eco_route_diagnosis.rst
   * - 15
     - 22
     - clean rebuild from a fresh clone through GDS, the whole sign-off run (SIGNOFF PASS), the own checks, the views and the release run (SIGNOFF PASS)
     - +12.4 extracted (+11.3 on the ECO's estimate, +10.0 at global routing)
     - 0
     - 23.3 / 3.6 (SS / FF, extracted)
     - 0
     - router 0, sign-off routing 0, DRC deck 0 (258 rules, 52 of 260 windows)
     - 13,889
     - 15_clean_rebuild.rst
   * - 16
     - 22
     - ECO 1 on run 15's database: edit stage (67 cells added, none moved, equivalence with the patched RTL proved), incremental route attempt 1 (591 nets routed over every tile without DRT-1231, repair stalled) and attempt 2 (0 markers after six passes; the first run stopped on two open supply pins of a locked new flop, the second finished in 2 h 31 min), sign-off in part (nine checks pass, the nets-rerouted goal fails at 4,329), views, function checks on the patched copy
     - +5.1 extracted (+12.4 on the edited database's estimate)
     - 0
     - 23.1 / 2.4 (SS / FF, extracted)
     -
     - router: 5,277 markers after the first pass; attempt 1 98 after nine repair passes, attempt 2 0 after six; sign-off routing 0
     - 13,889 (release 1.0) and the ECO's 67 cells
     - 16_eco1.rst
   * - 17
     - 22
     - clean rebuild on a new machine to the final database and GDS (not signed off); trial of the held-wire ECO route on the routed database before the ECO stage (round 1: 99 nets routed, 10 scratch markers, 57 new markers of the checker)
     - +8.8 extracted, after the ECO stage
     - 0
     - 23.4 / 4.2 (SS / FF, extracted, after the ECO stage)
     - 0
     - router: 0 after detailed routing and after the ECO stage
     - 13,890
     - 17_new_machine.rst
   * - 18
     - 22
     - ECO 1 route stage rewritten so that its rounds converge; its test bench on gcd (8 of 8 seeds pass, the previous stage fails one); release 1.0 rebuilt again through detailed routing; the new route stage not yet run on the full block
     -
     -
     -
     -
     - router: 30,435, 5,305 and 3,967 markers after the release route's first three iterations
     -
     - 18_eco1_route_rounds.rst
   * - 19
     - 22
     - release 1.0's detailed route again (0 markers, 4 h 16 min); trial of ECO 1's new route stage on the routed database (99 changed nets, 1,462 joint nets held as special wires), stopped at 70% of round 1's first incremental pass with 1,413 scratch markers counted
     - +2.4 extracted, on the routed database before the ECO stage
     - 0
     - 22.4 / 2.9 (SS / FF, extracted, routed database)
     - 0
     - router: 30,435, 5,305, 3,967, 139 and 0 markers in release 1.0's route
     -
     - 19_eco1_route_full_block.rst
