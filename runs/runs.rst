Runs
====

Every run that decided something. Runs 01 and 02 used the RTL before commit c133cea, run 03 commit 44df13c, and runs 04 to 07 commit 396fe09. Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty, ideal clocks before the clock tree. Hold before the clock tree is not meaningful and is shown only for the record.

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
