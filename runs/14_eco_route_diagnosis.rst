Run 14: why the ECO could not route the changed nets alone
==========================================================

In run 13 the ECO stage first routed only the nets that its edits had changed, with every
other wire kept. The detailed route stopped three times with DRT-1231, each time on a pin
of a flop that the ECO had not touched. Run 14 looked for the cause on the databases of
runs 12 and 13 (``11_drt.odb``, the routed block before the ECO, and ``12_eco_edit.odb``,
the block after the edits). It changed no stage. Every OpenROAD run used eight threads,
except the pin-access run (six).

The edits are not the cause
---------------------------

A comparison of every instance in the two databases found 14 new cells (one BUFx8 and
13 hold buffers), two cells swapped to SLVT and no other change: no untouched instance
moved or changed orientation. The new and swapped cells nearest to the three pins were
43, 6.8 and 27 um away, none in the same row. Pin access gave the same figures before and
after the edits (601 unique instances, 16,446 access points generated, 13,835 valid via
access points, no pin without one).

The decisive trial was a detailed route of run 12's routed database as written by the
detailed-routing stage, with no edit at all. It stopped in the first iteration, on the
same pin as run 13's first attempt::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_graph.g_lane\[2\].u_lane.s2_index\[1\]$_DFF_P_/SE does not have access point

So the router can't take back a block that it routed itself, whatever the ECO does.

The pins
--------

SDFHx1's ``SE`` and ``D`` pins have an M2 shape of their own. At each of the three pins
the router of the detailed-routing stage had joined the net by an M2 wire that overlaps
the end of that shape, while the pin's preferred access point (an M1 point with a via up)
lies at the other end. A gcell line runs between the joint and the access point. Figures
are in um, from the routed database and a ``pin_access`` run on it.

.. list-table::
   :header-rows: 1

   * - Pin
     - Pin's M2 shape (x)
     - Wire joint on M2 (x)
     - Access point (x, y)
     - Gcell line between
     - Stop in run 13
   * - ``u_graph.g_lane[2].u_lane.s2_index[1]`` SE
     - 27.913 to 28.931
     - 27.913 to 27.945
     - 28.917, 104.265
     - 27.930
     - iteration 0
   * - ``u_jet_build.g_cluster[28].cluster_entry[27]`` D
     - 167.576 to 167.728
     - 167.576 to 167.589
     - 167.697, 52.767
     - 167.580
     - iteration 0
   * - ``u_mac_array.g_lane[18].u_lane.s0_next_query[1]`` SE
     - 112.855 to 113.873
     - 112.855 to 112.869
     - 112.869, 8.145
     - 112.860
     - iteration 2

The gcells are 0.57 um, and the first iteration's routing tiles are seven gcells
(3.99 um), so 27.930 and 167.580 are tile edges of that iteration. A tile takes every
pin that a wire of its net meets inside it, and offers the route only those access
points of the pin that lie inside the tile. On the wire's side of the edge the pin has
none, and the router stops (read in the router's source, ``FlexDRWorker::initNet_term_helper``).
We take it that the detailed-routing stage itself never meets the case because it makes
such a joint in a later iteration, whose tiles lie elsewhere, and later iterations only
revisit tiles with markers, while a route of a loaded block runs its first iteration over
every tile. That part was not traced in the source.

How common the joint is
-----------------------

A search over run 12's routed database (each net's M2 wires against the M2 shapes of its
pins, and the pins' preferred access points) found 13,321 nets joined to a pin on M2 by
overlap, and 4,238 joints on 2,961 nets where the joint and every preferred access point
of the pin lie in different gcells. All three nets of run 13's stops (``net7541``,
``net2391``, ``net7668``) are among them.

Trial: unwiring those nets as well
----------------------------------

Run 12's unedited routed database, with the wires of the 2,961 nets destroyed and the
global routes kept as guides, was routed again::

    E1: 2961 nets unwired
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 80% with 7147 violations.
        elapsed time = 00:20:21, memory = 27702.34 (MB).
    [INFO DRT-0199]   Number of violations = 11845.
    [INFO DRT-0267] cpu time = 03:10:39, elapsed time = 00:25:46, memory = 25517.06 (MB), peak = 28144.62 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 11845 violations.
        elapsed time = 00:05:33, memory = 27115.22 (MB).

The first iteration passed the point where every earlier attempt had stopped, but it
left 11,845 markers, and the second iteration walked the whole block again at about
3 minutes for each tenth. The trial was stopped there, 31 minutes in, to free the memory
for the clean run (run 15); whether it converges, and how fast, is not known.

Outcome
-------

The changed nets can't be routed alone with this router: any route of a loaded block
meets these joints in its first iteration. The ECO stage keeps the whole-block route
(every signal wire destroyed, global routes kept), which took 1 hour 49 minutes in run
13 and routed clean. ``flow/eco.tcl`` gives the cause in a comment.

Not done: the trial was not run to the end; no fix of the joints themselves was tried
(for example trimming each wire back to the access point before the route); the
router's tile offsets in later iterations were not read from its source, so the tile
edge at 112.860 um in iteration 2 is inferred, not seen. Metal-only ECOs after the
release need one of these first.
