Run 02: global placement and timing repair at 24 lanes
======================================================

The first placement of the full design, at 24 lanes, on the L floorplan derived from run 01: slice sites for the 9,288 lane registers, scan flops swapped in, timing-driven global placement, scan stitching by location into eight chains, then placement with timing repair at both corners.

After global placement, timed at the slow corner with ideal clocks and placement parasitics, the worst paths ended in the lanes' multiplier stage and the neighbour sum:

::

    worst slack max -11.86
    tns max -64.09
    u_mac_array.g_lane[7].u_lane.s2_product[14]$_DFF_P_/D   826.80  838.65  -11.86 (VIOLATED)
    u_aggregate.term_h[41]$_DFF_P_/D                         833.60  843.74  -10.14 (VIOLATED)
    u_graph.g_lane[2].u_lane.s2_deta_sq[19]$_DFF_P_/D        832.01  839.14   -7.12 (VIOLATED)

The multiplier path starts at a group register of the weight broadcast, whose net is buffered four deep across a quarter of the array before the 8 x 8 product. Timing repair after scan stitching closed it:

::

    Design area 12975 um^2 55% utilization.
    slow corner: setup WNS 0.1 ps, TNS 0.0 ps, hold WNS 25.5 ps
    fast corner: setup WNS 348.1 ps, TNS 0.0 ps, hold WNS -13.6 ps

=====================  ==================  ==================
Figure                 Global placement    After repair
=====================  ==================  ==================
Setup WNS, SS          -11.9 ps            +0.1 ps
Setup TNS, SS          -64 ps              0
=====================  ==================  ==================

The clocks are still ideal, so the hold figures say nothing yet. The floorplan check passed on this database. This run used a development copy of the RTL at 24 lanes, before the lane count was set from the cell count, so runs 05 and 06 repeat it at 22 from a clean clone.
