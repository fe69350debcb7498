Run 13: the clock-pin ECO, with the block routed again
=======================================================

Run 13 took the routed database of run 12 (``11_drt.odb``, every earlier stage current
by its content hashes) through the ECO stage with its repair round on, and then through
the final, GDS and sign-off steps. The RTL is that of commit 6fbe797. Run 13a is the stage's first form, which routed the changed nets alone, and run 13b the
form that the landing commit holds, which routes the block again.
Every run used eight threads.

The repair round
----------------

On the extracted routed database the stage found the four clock pins of run 12 and
gave them a BUFx8 of their own, then repaired timing on the estimate (extracted wires on
unchanged nets, none on changed ones)::

    routed, before the ECO, slow corner: setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 22.5 ps, TNS 0.0 ps
    routed, before the ECO, fast corner: setup WNS 317.8 ps, TNS 0.0 ps, hold WNS 2.9 ps, TNS 0.0 ps
    ECO: 4 clock pins over 55.0 ps, on 1 nets
    ECO: 4 clock pins of clknet_2_0_0_u_graph.bus_clk on a BUFx8 at 75.034 79.099
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 13 hold buffers.
    routed, repaired on estimates, slow corner: setup WNS 11.3 ps, TNS 0.0 ps, hold WNS 22.5 ps, TNS 0.0 ps
    routed, repaired on estimates, fast corner: setup WNS 317.8 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps

The 5 ps hold margin took in the endpoint that the hand-off views of run 12 showed at
-1.6 ps without port drivers (``u_aggregate.gen_node[22].node_h[40]``, SI pin, +2.9 ps
at FF with them).

Run 13a: routing the changed nets alone
---------------------------------------

The stage first kept every wire that the repair left alone, and routed in a second
process, so that a stop could be run again from the same edited database with the net
that the stop named stripped of its wires as well. It stopped three times with
DRT-1231, each time on the pin of a flop that the round had not touched, far from any
new cell:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets without wires
     - Stop
     - Time
   * - 1
     - 261: the changed nets and the other signal nets of the changed cells
     - iteration 0, ``u_graph.g_lane[2].u_lane.s2_index[1]``, SE (``net7541``)
     - 8 min
   * - 2
     - as 1, and ``net7541``
     - iteration 0, at 90% of the tiles, ``u_jet_build.g_cluster[28].cluster_entry[27]``, D (``net2391``)
     - 25 min
   * - 3
     - as 2, and ``net2391``
     - iteration 2, ``u_mac_array.g_lane[18].u_lane.s0_next_query[1]``, SE (``net7668``)
     - 52 min (iterations 0 and 1 ended at 2,464 and 1,510 markers)

A pin-access run alone (``pin_access``) on the edited database gave every one of the
304,709 standard-cell pins an access point. In the router's source, DRT-1231 is raised
when a net that a tile takes over from its existing wires meets a pin there, and none
of the access points that the router has just computed for that pin lies inside the
tile. Why the recomputed access points of these untouched pins stand away from the
existing wires' ends was not established. Each stop cost a whole first iteration, and
the markers fell far more slowly than in a fresh route, so the stage gave this up.

Run 13b: the block routed again
-------------------------------

The stage now destroys every signal wire once the edits are placed and their nets have
new global routes, keeps the global routes as guides, and routes the whole block in a
second process, as the detailed-routing stage does.

The route took 1 hour 49 minutes on eight threads (28.8 GB at its peak), and the whole
stage 1 hour 58 minutes. Its markers fell 30,954, 5,188, 3,940, 122, 4, then 3, 3, 10, 3
and 0 in the router's guide and stubborn-tile passes (run 12's first route: 30,499,
5,313, 3,999, 150, 0 in 1 hour 46 minutes)::

    ECO: 16 cells new, resized or moved, 0 removed; 37 nets changed, 23 of them lost their wires
    ECO: every signal wire destroyed (87562 nets more); the global routes stay as guides
    route: ECO detailed route: 0 violations after the last iteration
    routed, after the ECO, slow corner: setup WNS 12.4 ps, TNS 0.0 ps, hold WNS 23.3 ps, TNS 0.0 ps
    routed, after the ECO, fast corner: setup WNS 325.2 ps, TNS 0.0 ps, hold WNS 3.6 ps, TNS 0.0 ps

Setup at SS came out 1.1 ps better than the estimate (+11.3 ps) and 10.0 ps better than
run 12's route, and hold at FF 1.4 ps worse than the estimate's +5.0 ps but 0.7 ps better
than before the ECO. The second route is not the first one again: the margin is the
repair's and the new wires', and neither part was measured on its own.

Final, GDS and sign-off
-----------------------

``make -j2 signoff views`` then wrote the final database, the GDS and the picture, and
ran the whole sign-off run beside the hand-off views. Its only failure was the pending
row of the clock-pin slew, under which nothing failed any more. With that row removed
(``signoff/pending`` is empty), ``make signoff SIGNOFF_ARGS=--record`` gave
(``runs/13_signoff_excerpt.txt``)::

    PASS  clocks       16 of 16 items passed, 412 s
    SIGNOFF PASS tjb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Run 12
     - Run 13
   * - setup slack at SS, TT and FF (func)
     - +2.4, +213.5, +317.8 ps
     - +12.4, +220.7, +325.2 ps
   * - hold slack at SS, TT and FF (func)
     - +22.5, +11.3, +3.0 ps
     - +23.3, +12.0, +3.6 ps
   * - slew and capacitance
     - none over, worst 294.5 ps at SS
     - none over, worst 295.4 ps at SS
   * - clock-pin slew at TT
     - 89.0 ps on 4 pins
     - 40.4 ps, none over
   * - port-register skew, clk, at SS, TT and FF
     - 21.3, 16.3, 13.4 ps
     - 21.4, 16.4, 13.4 ps (limit 44.6)
   * - static IR drop, VDD and VSS
     - 1.55%, 1.83%
     - 1.55%, 1.83%
   * - DRC
     - 0 (258 rules)
     - 0 (258 rules)
   * - power, workload of the bench
     - 56.4 mW
     - 56.4 mW
   * - cell area
     - 12,868 um2
     - 12,869 um2

The worst setup path at SS runs inside a distance lane
(``u_graph.g_lane[7].u_lane.s3_dist[10]`` to ``g_entry[4].s4_dist[2]``), and the worst
hold path at FF ends at a scan input (``u_mac_array.g_lane[18].u_lane.s3_sum[15]``, SI),
the endpoint that was worst after the ECO's hold repair (+5.0 ps on the estimate).

The own checks then all passed on the same final database (``make own-checks``, within
the same make): four-state simulation with no unknown control output in 8,620 edges at
RTL and on the synthesized netlist, scan shift through all eight chains and the return to function
with 0 memory words changed, SLVT 12.09% of 88,019 cells, 65.2% of the L, clock report
worst skew 119.7 ps (``ring_clk``, shift, slow) and insertion 478.3 ps (``clk``, func,
slow), no clock-path slew limit in the SDC to hold, and slices 100% of 8,930 lane
registers within 2 um (farthest 1.1 um). The sign-off run and the own checks took 22
minutes 31 seconds.

Times and what was not run
--------------------------

* From a clean checkout, ``make signoff`` now takes the detailed route twice: once in
  its own stage (1 hour 46 minutes in run 12) and once in the ECO stage (1 hour 49
  minutes here), about 5 hours 30 minutes in all on eight threads. Run 13 did not
  rebuild the stages before the ECO; they are run 12's, current by their content
  hashes, and the Makefile's stamps were rewritten to paths relative to the checkout
  (commit bc16f75) without a change of any input's content.
* The ECO's second route is not compared net by net with the first; only the sign-off
  figures above are.
* Routing the changed nets alone was given up, not mended. Why the router computed
  access points away from the existing wires' ends on three untouched pins is not known.

Continuous integration
----------------------

``make ci`` passed 6 of 6 in clean clones with an empty HOME: on commit bc16f75 (the
relative stamps) in 18 minutes 15 seconds with three flow threads and three sign-off jobs
beside the ECO stage's route, and on the record commit 3c885da with the default settings
(eight flow threads, four sign-off jobs) on an otherwise idle machine in 20 minutes 44
seconds (``runs/13_ci_excerpt.txt``), against 16 minutes 20 seconds on commit 7db56e8.
