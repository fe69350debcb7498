Run 15: the clean rebuild
=========================

Run 15 built the block from a fresh clone of the repository, with an empty build folder
(a link to a cache folder of its own), on eight threads. The clone was taken at commit
fea4764, and ``make drt`` built every stage from synthesis to global routing. It was held
before detailed routing for 16 minutes, so that the memory taken by the route trial of
run 14 was free. The clone was then brought to commit 6b55b42, whose later commits
change tests, documents, the views stage, the picture and comments in the ECO stage, and
``make signoff SIGNOFF_ARGS=--record`` went on from detailed routing. No stage ran twice:
the inputs of the stages before detailed routing have the same content at both commits,
and make took them as current by their content hashes. The RTL is that of commit
6fbe797. For its first 20 minutes the detailed route ran beside a trial of ``make ci``
(four flow threads, three sign-off jobs), and for 11 minutes of the ECO stage's route
beside a trial of ``signoff run --release`` on run 13's database, which was stopped when
memory ran short.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 2 min 39 s
   * - floorplan, power grid, scan swap, slices
     - 54 s
   * - global placement
     - 12 min 43 s
   * - scan stitching, placement with repair
     - 2 min 25 s
   * - clock tree
     - 5 min 9 s
   * - global routing
     - 12 min 47 s
   * - detailed routing
     - 1 h 55 min 10 s
   * - ECO (repair, whole-block route 1 h 51 min 18 s, extraction)
     - 1 h 58 min 45 s
   * - final database, GDS, picture
     - 3 min 42 s
   * - sign-off run and own checks
     - 22 min 12 s
   * - in all
     - 4 h 56 min 26 s (36 min 37 s to global routing, then 4 h 19 min 49 s), not counting the 16-minute hold

ECO
---

The ECO stage made the same edits as in run 13 from the same routed database, and its
route ended with the same markers and slack::

    routed, before the ECO, slow corner: setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 22.5 ps, TNS 0.0 ps
    routed, before the ECO, fast corner: setup WNS 317.8 ps, TNS 0.0 ps, hold WNS 2.9 ps, TNS 0.0 ps
    ECO: 4 clock pins of clknet_2_0_0_u_graph.bus_clk on a BUFx8 at 75.034 79.099
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 13 hold buffers.
    routed, repaired on estimates, slow corner: setup WNS 11.3 ps, TNS 0.0 ps, hold WNS 22.5 ps, TNS 0.0 ps
    routed, repaired on estimates, fast corner: setup WNS 317.8 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    ECO: 16 cells new, resized or moved, 0 removed; 37 nets changed, 23 of them lost their wires
    route: [INFO DRT-0199]   Number of violations = 30954.
    route: [INFO DRT-0199]   Number of violations = 0.
    route: ECO detailed route: 0 violations after the last iteration
    routed, after the ECO, slow corner: setup WNS 12.4 ps, TNS 0.0 ps, hold WNS 23.3 ps, TNS 0.0 ps
    routed, after the ECO, fast corner: setup WNS 325.2 ps, TNS 0.0 ps, hold WNS 3.6 ps, TNS 0.0 ps

The 10 ps setup margin of the repair on the estimate left +11.3 ps, and the extracted
routing gave +12.4 ps.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with ``signoff/pending`` empty,
the outline goal included (``runs/15_signoff_excerpt.txt``)::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tjb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lay in a cache folder with no lock folder beside it, so ``lock`` had nothing
to compare. ``signoff run signoff/tjb.toml --only lock`` in the same clone, with the lock
beside it, then passed (2 of 2). ``runs/signoff.csv``, rewritten by ``--record``, came
out equal to the committed file.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 15
   * - die area (goal ``die_area_um2``, at most 24,201 um2)
     - 24,200.5 um2
   * - setup slack at SS, TT and FF (func)
     - +12.4, +220.7, +325.2 ps
   * - hold slack at SS, TT and FF (func)
     - +23.3, +12.0, +3.6 ps
   * - clock-pin slew at TT
     - 40.4 ps, none of 16,057 pins over 60 ps
   * - port-register skew, ``clk``, at SS, TT and FF
     - 21.4, 16.4, 13.4 ps (limit 44.6)
   * - static IR drop, VDD and VSS
     - 1.55%, 1.83% (12.8 mV)
   * - power, workload of the bench
     - 56.4 mW
   * - DRC
     - 0 violations of 258 rules on 52 of the die's 260 windows
   * - SLVT share (``slvt_share``)
     - 12.09% of 88,019 standard cells
   * - slice registers within 2 um (``slice_check``)
     - 100% of 8,930, farthest 1.1 um
   * - utilization of the L (``l_utilization``)
     - 65.2% (13,889 of 21,303 um2)

The worst setup path at SS runs inside a distance lane, from
``u_graph.g_lane[7].u_lane.s3_dist[10]`` to ``u_graph.g_lane[7].u_lane.g_entry[4].s4_dist[2]``
(+12.4 ps). The worst hold path at FF runs from ``u_mac_array.gen_group[3].bias_q[7]`` to
the scan input of ``u_mac_array.g_lane[18].u_lane.s3_sum[15]`` (+3.6 ps). Both are the
paths of run 13.

Own checks
----------

``make own-checks`` ran within the same make on the same final database, and every check
passed: four-state simulation with no unknown control output in 8,620 edges at RTL and on
the synthesized netlist, scan shift through all eight chains (2,240 to 2,243 flops, and
370 on ``ring_clk``) and the return to function with 0 memory words changed, SLVT 12.09%,
65.2% of the L, clock report worst skew 119.7 ps (``ring_clk``, shift, slow) and insertion
478.3 ps (``clk``, func, slow), no clock-path slew limit in the SDC to hold, and slices
100%.

Views
-----

``make views`` ran beside the sign-off run in 7 minutes 48 seconds and passed its
read-back (255 ports, 88,024 instances, 87,599 nets, the shift views with both clocks at
5 ns). Its Liberty, LEF and netlist files equal those written from run 13's database
byte for byte, and its report is the same. The GDS equals run 13's apart from the dates
in its records, and the layout pictures are the same files.

Release run
-----------

``signoff run signoff/tjb.toml --release -j 4`` ran on the same final database in the same
clone, beside ``make views`` and the end of ``make signoff``, in 25 minutes 33 seconds
(``runs/15_release_excerpt.txt``)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tjb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At the release the recorded figures are compared with ``runs/signoff.csv`` and all 19
items held. The release's DRC deck also ran on 52 of the die's 260 windows of 10 um: 208
windows were left unchecked at the release too. ``lock`` is not applicable for the same
reason as above.

Not run or not judged
---------------------

* The run did not go from the clone to SIGNOFF PASS in one make: it was held for 16
  minutes before detailed routing and brought forward by six commits that change no
  stage's input, as said above.
* The sign-off's DRC deck ran on 52 of the die's 260 windows, in the sign-off run and in
  the release run alike; the other 208 were not checked.
* Whether a route of the changed nets alone can be made to work is open (run 14).
