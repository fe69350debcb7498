Run 12: grid, leaf clusters and margins, built from a clean checkout
=====================================================================

Run 12 took commit 1f44ac6 from a fresh clone through ``make signoff`` with eight threads,
every stage from synthesis to detailed routing in one make. The clone's build folder
started empty. Later commits changed only the ECO stage, the Makefile's sign-off and CI
recipes and documents, and the clone was brought up to each of them for runs 12a to 12c. The RTL is that of commit 6fbe797, frozen in run 11.

Changes against run 11
----------------------

* Power grid. The M8 and M9 mesh reached the M5 straps through stacked vias, which left
  an M6 landing 54 nm wide and 1.5 um tall at every crossing. That broke M6.W.2 (M6
  wider than 640 nm across its direction) and V7.M7.EN.1 in every DRC window of run 11,
  not only near the memories. The mesh now comes down through M7 straps (544 nm every
  10.8 um), M6 to M7 vias at a 78 nm cut pitch, and the mesh pitch is 10.8 um.
* Memories. Each memory has M5 straps of its own every 1.08 um across its M4 supply
  stripes, joined to the core's M6 straps.
* Clock trees. Leaf clusters hold 16 registers within 30 um (20 within 40 um in run 11).
* Global-route repair. ``repair_design`` keeps 20% slew and capacitance margin, and
  setup is repaired with a 30 ps margin, the loss from global to extracted detailed
  routing in run 11.

Grid study
----------

The grid was chosen in a static analysis of run 11's final database (OpenROAD's
``analyze_power_grid``, with the grid rebuilt by ``pdngen`` over the unchanged cells and
signal wires). The layer resistances and the power of each instance were those of run
11's sign-off, including its 2 mW allowance for each memory, and the M9 straps were the
sources. The analysis of run 11's own grid gave 4.53% and 3.75% against sign-off's 4.62%
and 3.9%, so its figures are close to sign-off's but remain estimates.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - run 11: M5 to M8 via stacks, mesh every 21.6 um
     - 4.53%
     - 3.75%
   * - M7 straps 544 nm every 10.8 um, memory straps, mesh 21.6 um
     - 2.46%
     - 2.48%
   * - M7 straps 544 nm every 5.4 um, memory straps, mesh 21.6 um
     - 1.86%
     - 1.95%
   * - M7 straps 544 nm every 10.8 um, no memory straps, mesh 10.8 um
     - 3.82%
     - 2.49%
   * - M7 straps 288 nm every 10.8 um, memory straps, mesh 10.8 um
     - 2.82%
     - 2.20%
   * - M7 straps 544 nm every 10.8 um, memory straps, mesh 10.8 um (chosen)
     - 1.54%
     - 1.82%

The worst node was the neighbour-list RAM's supply in every case, then the embedding
RAM's. The memory straps and a mesh that costs no signal track (M8 and M9 carry only
supply) gave most of the gain. The M7 straps take 10% of M7's tracks, and M7 was 9.6%
used at global routing in run 12.

ECO stage
---------

The 1.29 million markers of run 11's ECO came from ``extract_parasitics``, which
rewrites every wire in the database of its own session. Counted on ``11_drt.odb`` before
and after one extraction, the router's patches fell from 145,037 to 0, the non-default
rule references from 9,295 to 1,192 and the path records from 1,865,044 to 86,707. With
the extraction moved into a second process, the same repair round's detailed route had
909 markers at 30% of its first iteration, against 1,288,063. That trial was stopped
there, at 28 GB, to leave memory for the routing of this run.

Results
-------

The first whole run (12a, commit b1d4e21) took the routed database unchanged through the ECO stage,
whose repair round found no setup, hold or slew miss on the extracted wires. Sign-off
then passed 22 checks. IR drop, DRC, setup and slew passed, so their four pending rows
failed with "nothing fails under the pending row". The only miss was the clock-pin slew
at TT, 89.0 ps on four of 16,057 pins::

    FAIL  ir           2 of 3 items passed, 764 s   (pending row only)
    FAIL  drc          3 of 4 items passed, 706 s   (pending row only)
    OPEN  clocks       14 of 16 items passed, 391 s
        slew/func/TT: 89.048 ps (at most 60), u_graph.bus_word[31]$_DFF_P_/CLK; 4 of 16057 pins over
    SIGNOFF FAIL tjb (not signed off): 22 passed; failed: ir, drc, slack, electrical; open: clocks

The four pins are bus registers at (75, 79) um, west of the embedding RAM, on a gated
branch (``clknet_2_0_0_u_graph.bus_clk``) whose BUFx12 stood at (89, 72) east of it.
Its other eight sinks, east of the RAM, read under 50 ps at SS, as did every other clock
pin of the block. The leaf clusters of 30 um had not helped there, since this net is a
branch of the gated tree and no leaf cluster. The ECO stage now gives such pins a buffer
of their own (run 12b below).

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
   * - placement with repair
     - +0.2
     - 0
     - 25.5 / -13.3
     - 12,732
     - ideal clocks
   * - clock trees, before repair
     - -65.1
     - -18,502
     - -42.6 / -43.1
     -
     - 100 and 32 balance buffers in front of early gates
   * - clock trees, after repair
     - +11.1
     - 0
     - 25.5 / 9.7
     - 13,838
     - 8,327 hold buffers
   * - global routing, before repair
     - -284.0
     - -19,954
     - 23.1 / -19.4
     -
     - no overflow; M7 9.6% used
   * - global routing, after repair
     - +10.0
     - 0
     - 25.9 / 7.5
     - 13,888
     - 26 buffers, 938 resized, 232 hold buffers
   * - detailed routing
     - +2.4 (extracted)
     - 0
     - 22.5 / 2.9 (extracted)
     - 13,888
     - 0 violations after 5 iterations, 635 mm of wire, 952,184 vias

Detailed routing took 1 hour 46 minutes on eight threads (30.1 GB at its peak), against
1 hour 59 minutes in run 11. Its markers fell 30,499, 5,313, 3,999, 150, 0. The margin
of 30 ps at global routing gave 10.0 ps there, and 7.6 ps of it was lost to the
extracted wires (28.1 ps in run 11 from +3.7).

.. list-table::
   :header-rows: 1

   * - Figure, sign-off run 12a
     - Run 11
     - Run 12a
   * - setup slack at SS, TT and FF (func)
     - -25.9, +203.7, +289.1 ps
     - +2.4, +213.5, +317.8 ps
   * - hold slack at SS, TT and FF (func)
     - +23.0, +10.5, +1.1 ps
     - +22.5, +11.3, +3.0 ps
   * - slew and capacitance
     - 31 pins over 320 ps at SS
     - none over, worst 294.5 ps at SS
   * - clock-pin slew at TT
     - 78.4 ps on 5 pins
     - 89.0 ps on 4 pins
   * - port-register skew, clk, at SS, TT and FF
     - 16.4, 13.3, 11.4 ps
     - 21.3, 16.3, 13.4 ps (limit 44.6)
   * - clock insertion, clk, mean at SS
     - 379 ps
     - 401 ps
   * - static IR drop, VDD and VSS
     - 4.6%, 3.9%
     - 1.55%, 1.83%
   * - DRC
     - M6.W.2 89, V7.M7.EN.1 12
     - 0 (258 rules)
   * - power, workload of the bench
     - 55.9 mW
     - 56.4 mW
   * - placed cells, cell area, utilization of the core
     - 87,097, 12,782 um2, 58.7%
     - 88,005, 12,868 um2, 59.1%

The own checks passed on the final database of run 12a (``make own-checks``), slices
100% of 8,930 lane registers within 2 um (farthest 1.1 um).

Run 12b: the clock-pin ECO
--------------------------

The ECO stage of commit 241a4ab finds clock pins over 55 ps at SS, since the slews at
SS are never below those at TT and the kit allows 60 ps at TT. On the routed database
of run 12 it found exactly the four pins of run 12a (94 ps at SS) and put a BUFx8 at
(75.0, 79.1) um for them::

    ECO: 4 clock pins over 55.0 ps, on 1 nets
    ECO: 4 clock pins of clknet_2_0_0_u_graph.bus_clk on a BUFx8 at 75.034 79.099
    routed, repaired on estimates, slow corner: setup WNS 11.3 ps, TNS 0.0 ps, hold WNS 22.5 ps
    routed, repaired on estimates, fast corner: setup WNS 317.8 ps, TNS 0.0 ps, hold WNS 5.0 ps

Timing repair on the estimate then resized two cells and added 13 hold buffers (16 cells
new, resized or moved). Both detailed routes stopped in their first iteration, after
20% of the tiles (about 5 minutes, 26 GB on eight threads)::

    [ERROR DRT-1231] Pin u_graph.g_lane\[2\].u_lane.s2_index\[1\]$_DFF_P_/SE does not have access point

The first time, 37 nets were to be routed, and ``repair_design`` had split one net for
fanout. The second time (commit d9ff973), ``repair_design`` ran only for slew misses and
the other signal nets of the changed cells lost their wires as well (275 nets). The
same pin stopped it again. That flop stands at (27.7, 104.2) um, far from the new
buffer, and its SE net (``net7541``, 25 pins, part of the scan-enable tree) was not
among the changed nets. Why the router wants a new access point for it is not known.
The repair round is off again (commit b2df7bc), so the stage measures and copies the
routed database, and the four pins stand in ``signoff/pending``.

Run 12c: the landing run
------------------------

With the repair round off and the pending list holding only the clock-pin slew, ``make
signoff`` in the same clone (commit b2df7bc) redid the ECO stage, which copied the
routed database, and the final, GDS, picture and sign-off steps. Every stage before the
ECO was current by its content hashes, so the result is what a clean build of that
commit gives. Sign-off, with the lock beside the clone, gave::

    OPEN  clocks       14 of 16 items passed, 548 s
    SIGNOFF OPEN tjb (not signed off): 27 passed; open: clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The own checks then all passed (SLVT 12.1% of 88,005 cells, 65.2% of the L, clock report worst skew 119.7 ps and insertion 478.3 ps, scan shift and return with 0 memory words changed, slices 100%). The whole make took 24 minutes. Its figures equal those of run 12a, and ``runs/signoff.csv`` holds them
(``runs/12_signoff_excerpt.txt``). ``make views`` then wrote the hand-off views from this
database in 7 minutes (the figures then stood in the hand-off note, since shrunk to one line for run 12).

The ECO stage copies the routed database with its date, so the copy always looks older
than the stage's stamp, and every ``make`` runs the two-minute measurement again. The
final stage does not follow it, since it waits on the copy only by order.

Still open, not run or not checked
----------------------------------

* The clock-pin slew at TT on the four bus registers. The next step is to destroy the
  wires of the net that DRT-1231 names and route again, or to move the branch's driver
  in the clock-tree stage, which needs a new detailed route of the whole block.
* The ECO repair round has never run to its end, and its 10 ps setup margin on
  estimated wires has not been checked against an extraction.
* Setup at SS is +2.4 ps and hold at FF +3.0 ps. Both pass, with little room.
* The grid study is an estimate on run 11's placement. The sign-off figures are run 12's.
* The hand-off views were made on run 11's database only.

Continuous integration
----------------------

``make ci`` (commit 949de05, the function checks beside the flow) passed in a clean
clone with an empty HOME: 6 of 6 steps in 19 minutes 18 seconds, with three flow threads
and three sign-off jobs while this run's detailed router held eight cores of the same
machine. On the landing commit 7db56e8, with the default settings (eight flow threads,
four sign-off jobs) on an otherwise idle machine, it passed 6 of 6 in 16 minutes 20
seconds (``runs/12_ci_excerpt.txt``).
