Run 08: clock trees and the gated branches
==========================================

The clock trees were built on the placed database of run 06 (22 lanes) with the stage
``flow/cts.tcl``: the five memories' clock pins taken off their nets, the tree builder
run with a BUFx12 root and BUFx4 to BUFx12 below it, wire RC from M5, and each memory
pin hung on the register tree by a buffer beside it, fed from the net that feeds the
nearest register's leaf buffer. Timing is at SS with the placement estimate.

First build
-----------

The tree builder splits clk into its 218 clock gates and the 2,401 free registers and
balances the two only coarsely. The gated branches of the jet builder, the jet sorter
and part of the aggregation tree came 50 ps ahead of the free registers, which feed
them::

    after the tree, slow corner: setup WNS -106.7 ps, TNS -67145.1 ps, hold WNS -76.2 ps
    final |  20 |  63 |  1 |  0 |  1 | -0.0% | -50.005 | -1028.1 | -8464.2 | 1875 | u_jet_sort.g_slot\[1\].jet_word\[27\]$_SDFFE_PP0P_/D

Setup repair stalled at -50 ps, since sizing cannot recover clock skew, and the run was
stopped. The level-balancing option of the tree builder gave exactly the same tree.

Arrival at the clock pins of clk, slow corner:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - free registers
     - 2,401
     - 397.2
     - 410.0
     - 441.7
   * - behind clock gates, first build
     - 13,293
     - 358.4
     - 394.8
     - 433.2
   * - behind clock gates, balanced
     - 13,293
     - 397.9
     - 414.7
     - 433.2

Fix
---

After the tree, a loop measures each gate's mean sink arrival and puts a BUFx4 in front
of the gate's clock pin wherever the branch is more than 10 ps ahead of the free
registers' mean. Two passes added 102 and 18 buffers, and the third found nothing left.
The spread over all clk sinks fell from 83 ps to 44.5 ps.

.. list-table::
   :header-rows: 1

   * - Slow corner, before repair
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - first build
     - -106.7
     - -67,145
   * - gated branches balanced
     - -78.5
     - -45,687

Repair then met setup with 359 resizes (279 of them threshold swaps) and 11 buffers, and
hold with 8,181 buffers, most of them on scan-in pins, whose paths from the previous
flop in the chain are short. The second round found nothing more::

    slow corner: setup WNS 9.4 ps, TNS 0.0 ps, hold WNS 22.8 ps, TNS 0.0 ps
    fast corner: setup WNS 351.4 ps, TNS 0.0 ps, hold WNS 8.9 ps, TNS 0.0 ps
    Design area 13905 um^2 59% utilization.

The hold buffers added 4.5% to the area. The slew at the clock port itself is 132 ps at
SS, from the BUFx2 that the constraints assume outside the block driving the root buffer.
Latency and skew at the typical corner, clock-pin slews and the port registers' spread
are judged by the sign-off run on the routed layout, not here.
