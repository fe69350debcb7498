Run 06: placement with timing repair at 22 lanes
================================================

``make place`` in the clean clone of run 05 (flow of commit 396fe09; the clone's ``gpl.tcl`` differed from it only in comment lines), four threads. The slice and pin-register sites are released before repair, ties are split, then the ports are buffered, the design repaired electrically and for setup at the slow and fast corners.

::

    [INFO RSZ-0094] Found 1447 endpoints with setup violations.
    [INFO RSZ-0051] Resized 373 instances: 122 up, 0 up match, 0 down, 251 VT
    Design area 12829 um^2 55% utilization.
    slow corner: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 24.6 ps
    fast corner: setup WNS 355.7 ps, TNS 0.0 ps, hold WNS -13.5 ps

=====================  ==================  ==================
Figure                 Global placement    After repair
=====================  ==================  ==================
Setup WNS, SS          -50.0 ps            0.0 ps
Setup TNS, SS          -405 ps             0
Area (um2)             12,673              12,829
=====================  ==================  ==================

Setup at SS, with scan flops, clock gates, 5% OCV and the 27 ps uncertainty, is met with ideal clocks, against the -45 ps aim for this stage. Hold at FF (-13.5 ps) is left for after the clock tree, where it means something. On the placed database the own checks read::

    CHECK slvt_share: PASS 7.92% SLVT (6145 of 77624 cells, limit 25%) in build/flow/8_place.odb
    CHECK l_utilization: PASS 60.2% of the L (12829 of 21303 um2, at least 52.5%), 196.56 x 123.12 um box, notch 58.32 x 49.68 um (29.7% x 40.4%) at the north-east

The floorplan check passed on it too:

::

    pass   placed_utilization       cells, taps and macros fill 62.2% of the L's core (at most 70%)
    pass   notch_keep_out           rows 0, cells 0, strap shapes 0, signal wires 0, unobstructed layers {}
    pass   scan_chains              lengths {2241 2241 2241 2240 2241 2242 2241 370}, 16057 of 16057 scan flops chained, 0 faults
    FLOORPLAN CHECK PASSED

Not run yet: clock trees, routing and everything after them, so no DRC count, overflow or propagated-clock figure exists for this design.
