Run 05: the CI flow at 22 lanes from a clean clone
==================================================

``make ci`` in a fresh clone of main with an empty build folder, at 22 lanes, six threads. The first attempt stopped in the slice stage:

::

    Error: slice.tcl, 52 no lane registers found in u_mac_array

The MAC array's lane block had been renamed ``gen_lane``, while the slice script derives sites from ``g_lane[L]``. The name went back to ``g_lane``. The second attempt reached scan stitching, and the floorplan check missed one item:

::

    MISS   macro u_emb_ram.u_mem    R0, pins on the west edge, its cells on average 6.3 um to the east

The embedding RAM's write-data pins 63 to 48 are tied, and the tie nets are shared with the neighbour-list RAMs, so the check averaged cells far east of the macro. The macros' LEFs also mark their clock pins ``USE SIGNAL``. The check now leaves clock and tied pins out, and then reads 5 to 8 um on the pin side for every macro:

::

    pass   macro u_trk_buf.u_mem    R0, pins on the west edge, its cells on average 8.2 um to the west
    pass   macro u_emb_ram.u_mem    R0, pins on the west edge, its cells on average 7.8 um to the west
    pass   scan_chains              lengths {2241 2241 2241 2240 2241 2242 2241 370}, 16057 of 16057 scan flops chained, 0 faults

``signoff run --early`` on the stitched database then failed ``sdc``, because no limit gave the scan ports a budget in ``func``, nor the other ports in ``shift``. The specification now gives them, and ``signoff/tjb.toml`` carries them:

::

    PASS  exceptions   3 of 3 items passed, 85 s
    PASS  constrained  19 of 19 items passed, 85 s
    PASS  sdc          21 of 21 items passed, 86 s
