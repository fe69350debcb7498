Run 11: first full pass to GDS and the whole sign-off
=====================================================

RTL of commit 6fbe797 (memory enables gated by the reset pins), floorplan of run 10,
eight threads in every stage. Synthesis, floorplan, power grid, scan swap, slices,
global placement, scan stitching and placement ran through ``make place``. The clock
tree, global routing and detailed routing ran by hand from the committed stage scripts
while the CI check of the same commit ran beside them, and their databases were then
stamped as current. The floorplan script differed from the committed one in one comment.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ps)
     - Hold WNS, SS / FF (ps)
     - Area (um2)
     - Notes
   * - synthesis
     -
     -
     -
     - 11,351
     - 75,796 cells
   * - global placement
     - +31.6 (estimate)
     - 0
     -
     - 12,574
     -
   * - placement with repair
     - +0.2
     - 0
     - 25.5 / -13.3
     - 12,730
     - ideal clocks
   * - clock trees, before repair
     - -73.9
     - -25,956
     - -35.4 / -43.1
     -
     - 84 and 10 balance buffers in front of early gates
   * - clock trees, after repair
     - +10.3
     - 0
     - 25.4 / 9.6
     - 13,764
     - 7,684 hold buffers
   * - global routing, before repair
     - -231.6
     - -20,490
     - 11.2 / -18.2
     -
     - no overflow after 16 congestion iterations
   * - global routing, after repair
     - +3.7
     - 0
     - 21.1 / 7.5
     - 13,802
     - 465 resized, 279 hold buffers
   * - detailed routing
     - -25.9 (extracted)
     - -135
     - 23.0 / 3.2 (extracted)
     - 13,802
     - 0 violations after 8 iterations, 640 mm of wire, 953,317 vias
   * - routed ECO, stopped
     -
     -
     -
     -
     - 23 resized, 11 buffers, 93 nets to route again

Detailed routing took 1 hour 59 minutes on eight threads (26 GB at its peak). The
router's own count of violations fell as follows::

    [INFO DRT-0199]   Number of violations = 31952.    (0th iteration, 24 min)
    [INFO DRT-0199]   Number of violations = 5459.     (1st, 36 min)
    [INFO DRT-0199]   Number of violations = 4240.     (2nd, 30 min)
    [INFO DRT-0199]   Number of violations = 139.      (3rd, 19 min)
    [INFO DRT-0199]   Number of violations = 3.        (4th, 4 min)
    [INFO DRT-0199]   Number of violations = 0.        (7th, stubborn tiles)

Most of the first iteration's markers were on M2 (end-of-line keep-out, 7,848) and M3
(metal spacing, 2,369). The ECO stage extracts the routed wires with the platform's
rules, repairs setup at SS and hold at both corners with only new and resized cells
free to move, and routes again the nets whose pins changed. On the extracted wires setup
missed by 25.9 ps at SS (35 endpoints, TNS -135 ps). The repair met it on its own
estimate (+3.1 ps after 23 resizes, 4 slew buffers and 7 hold buffers), and 93 nets
lost their wires. The detailed route that followed then reported::

    Completing 20% with 0 violations.
    Completing 30% with 1288063 violations.

That is no partial reroute of 93 nets, and with the landing near the run was stopped
without a diagnosis. The ECO stage now measures only (its repair round is switched off
in the script), so the final database is the detailed-routed one with fill, and the
setup miss stands open.

Whole sign-off run
------------------

The first whole run (``signoff run signoff/tjb.toml --record``, eight jobs, 19 minutes)
passed 21 checks and failed seven: routing, drc, lvs, slack, clocks, electrical and ir::

    SIGNOFF FAIL tjb (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its routing check found 19,262 minimum-area markers on M2 and some thousands more on M3
to M6, with the note that no wire had a patch. The ECO stage had extracted the routed
wires and then written the database, and extraction drops the router's patches from
the database in that session. The stage now copies the routed database when it changes
nothing. Rerun from the fixed ECO stage (same routing, fill and GDS again), the whole run
passed 22 checks, and routing and LVS came clean::

    PASS  routing      6 of 6 items passed, 867 s
    FAIL  drc          3 of 6 items passed, 831 s
        fail rule/M6.W.2: 89 of 'Max. vertical width of M6 : 640nm' at (82.38, 91.80) ...
        fail rule/V7.M7.EN.1: 12 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    SIGNOFF FAIL tjb (not signed off): 22 passed; failed: drc, lvs; open: ir, slack,
    clocks, electrical

The drc and lvs failures beyond the two DRC rules were pending rows for the 18 shapes
missing from the GDS, which the fix had also cleared. Those rows are gone from
``signoff/pending``, which now holds one row for each remaining miss (setup at SS, slew,
clock-pin slew at TT, IR drop and the two DRC rules). A run of ``--only drc,lvs`` with
that file then gave LVS PASS and DRC OPEN. A whole run was not repeated, so the verdict
OPEN for the whole set rests on that and on the second run's other checks.
``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, TT and FF (func)
     - -25.9, +203.7 and +289.1 ps
   * - hold slack at SS, TT and FF (func)
     - +23.0, +10.5 and +1.1 ps
   * - port-register skew, clk, at SS, TT and FF
     - 16.4, 13.3 and 11.4 ps (limit 44.6)
   * - clock insertion, clk, mean at SS
     - 379 ps
   * - power, workload of the bench
     - 55.9 mW (macros 32.1 mW)
   * - static IR drop, VDD and VSS
     - 4.6% and 3.9%
   * - wire length, vias
     - 640 mm, 953,317
   * - placed cells, cell area, utilization of the core
     - 87,097, 12,782 um2, 58.7%

The own checks all passed on the final database (``make own-checks``): xprop, scan
shift and return (0 memory words changed), SLVT 11.7%, 64.8% of the L, clock report
(worst clk skew 109 ps over all sinks at SS, insertion 458.5 ps), clock slew (no
``-clock_path`` limit in the SDC) and slices (100% of 8,930 lane registers within 2 um,
farthest 0.7 um).

Still open, not run or not checked:

* the routed ECO, whose repair round is off. Its repair path also extracts before it
  writes, so it would lose the router's patches as the measuring path did.
* the clock-pin slew at TT, the slew on one buffer tree, the IR drop at the
  neighbour-list RAMs and the two DRC rules, none diagnosed yet.
* the DRC deck ran on 52 of 260 windows, as sign-off draws them. Other windows were not
  run.
