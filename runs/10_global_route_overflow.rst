Run 10: global routing overflow behind the weight RAM
=====================================================

Global routing of the clock-tree database of run 08 (commit 1585f32 RTL, first
floorplan) did not converge. The stage ``flow/grt.tcl`` ran 40 of its 100 congestion
iterations in 15 minutes without clearing the overflow and was stopped. A probe with no
congestion iterations gave the size of the problem::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              465565        265887           57.11%            14 /  0 / 12855
    M3              703862        406550           57.76%             0 /  3 / 16
    M4              541102        210723           38.94%             9 /  0 / 9032
    M5              529665        178752           33.75%             1 /  0 / 1
    M6              339536         85926           25.31%            11 /  0 / 2442
    M7              391356         20155            5.15%             0 /  0 / 0
    Total          2971086       1167993           39.31%            35 /  3 / 24346

Cause
-----

Almost all of the overflow is horizontal and lies in the north-west leg between the
ring station and the weight RAM, where the distance lanes' slices are, and over the
weight RAM itself. The cell area there, read from the database by region, shows the
distance lanes too dense for their region:

.. list-table::
   :header-rows: 1

   * - Region of the north-west leg
     - Cells (um2)
     - Of which distance-lane flops
   * - west of the weight RAM (x < 50 um)
     - 1,709
     - 956
   * - between the weight RAM and the neighbour lists
     - 556
     - 0.4
   * - east of the embedding RAM
     - 1,015
     - 10.5

The lanes' slice region holds about 82% of its rows in cells, so the placer put part of
the lanes' logic east of the weight RAM. 1,706 nets then joined cells west of the RAM to
cells east of it, 1,700 of them through logic cells that had spilled there. The two RAMs
stood wholly in the north-west leg, a 34 um stretch that blocks M1 to M4, so those nets
could cross only on M6 or through the dense south leg.

Fix
---

Three changes to the floorplan, each judged by a global route with no congestion
iterations (the overflow left after the router's first pass):

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Database
     - Overflow
     - Where
   * - first (commit 1585f32)
     - clock trees, hold buffers
     - 24,346
     - distance lanes and over the weight RAM
   * - RAMs straddle the notch line
     - placed
     - 15,748
     - east edge of the distance lanes
   * - and the distance lanes above the RAMs, up to the neighbour lists
     - scan stitched
     - 2,595
     - over the neighbour-list RAMs
   * - and the neighbour-list RAMs facing west (not kept)
     - scan stitched
     - 2,200
     - over the neighbour-list RAMs

* The weight and embedding RAMs straddle the line of the notch's south edge, still at
  the middle of the MAC array's north side. Their reach into the north-west leg falls
  from 34 um to 16 um. The MAC slices stop 2 um below them, so all 22 strips are 51 um
  tall (188 rows) instead of 71 um.
* The distance lanes' slice region spans the leg from the ring station to the
  neighbour-list RAMs above the two RAMs, 79 um by 28 um instead of 43 um by 47 um, so
  the lanes border the front end. Their strips are 9.9 um wide with seven columns.
* Turning the neighbour-list RAMs to face the lanes that write them moved little of
  the last overflow (2,595 to 2,200), since most nets over them join the track buffer's
  read side to the lanes and the MAC loader. They still face east, toward the track
  buffer.

With the first two changes global routing converged within 16 congestion iterations to
no overflow (run 11).

Not checked here: the density of the south leg after the change, which takes the lower
half of the two RAMs.
