Replay at 28 lanes: slices through placement with repair
========================================================

The slice script derives its strips and sites from the lane registers' RTL names, so a
new lane count needs no edit. We took the RTL of commit 6fbe797 to the widest array
that elaboration accepts, ``MAC_LANES`` = 28, in a clone of commit fea4764 with a build
folder of its own, and ran on four threads::

    make place MAC_LANES=28 NUM_CORES=4

No script was edited, and ``TJB_OUTLINE_AREA`` kept its frozen value of 11,362.7 um2,
so the replay ran in the outline of the released design. The machine was shared with
other place-and-route runs throughout. The released design stays at 22 lanes.

Synthesis and slices
--------------------

::

    83603 1.25E+04 cells
    Chip area for module '\tjb': 12503.707460
    outline 196.560 x 123.120 um, notch at x 138.240 y 73.440, for 11362.7 um2 of cells and macros
    u_mac_array: 28 lanes in 4.83 um strips of 3 columns and 188 rows, 19 groups and 287 flops a lane, every 1.94 rows
    u_graph: 8 lanes in 9.90 um strips of 7 columns and 104 rows, 38 groups and 329 flops a lane, every 1.82 rows
    fixed 10652 lane registers

The six extra lanes cost 7,807 cells and 1,153 um2 of the flat netlist. ``make
unit-cells MAC_LANES=28`` (run in the clone at commit 28035c6, same RTL) puts almost all
of it in the MAC array, which grows from 33,034 cells (the specification's section
Size) to 41,032, so a MAC lane costs
about 1,330 cells with the array's share of loading and broadcast. The union-find
grows from 3,398 to 3,857 cells because its queue follows the lane count. The
specification's section Size takes about 700 cells a lane from run 01, which this
replay does not bear out.

The script split the same MAC region into 28 strips instead of 22, each one column
narrower. Every lane keeps its 287 registers, lane 27's reach x 135.6 um, and the distance
lanes are unchanged.

Placement
---------

Global placement ran at a target density of 0.785 (cells fill 0.685 of the rows) and
ended with a small setup miss. After port buffers and electrical repair the worst
endpoint stood at -203.3 ps (-141.6 ps at 22 lanes in run 12), and timing repair closed
every endpoint with 255 resized cells and 11 removed buffers::

    worst slack max -10.46
    tns max -14.15
    [INFO RSZ-0094] Found 1212 endpoints with setup violations.
    [INFO RSZ-0051] Resized 255 instances: 77 up, 0 up match, 0 down, 178 VT
    Design area 14083 um^2 60% utilization.
    slow corner: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 25.5 ps
    fast corner: setup WNS 377.4 ps, TNS 0.0 ps, hold WNS -13.6 ps

The worst path after repair runs from the jet builder to the sorter
(``u_jet_sort.g_slot[0].jet_word[22]``, +0.03 ps). The violator report for slew,
capacitance and fanout is empty. Hold at FF waits for the clock tree, as in every run
before it.

On the placed database (``build/flow/8_place.odb``) the checks read::

    CHECK slice_check: PASS 100.0% of 10652 lane registers within 2.0 um of their sites (target 95%), farthest 0.8 um, 0 missing, in build/flow/8_place.odb
    CHECK l_utilization: PASS 66.1% of the L (14083 of 21303 um2, at least 52.5%), 196.56 x 123.12 um box, notch 58.32 x 49.68 um (29.7% x 40.4%) at the north-east, L 21303 um2, in build/flow/8_place.odb
    MISS   outline_utilization      synthesized 12504 um2 over the L's 21303 um2 is 58.7% (54% planned)
    pass   placed_utilization       cells, taps and macros fill 68.3% of the L's core (at most 70%)
    pass   scan_chains              lengths {2521 2521 2521 2522 2521 2523 2522 370}, 18021 of 18021 scan flops chained, 0 faults
    FLOORPLAN CHECK FAILED (1 misses)

``make check-floorplan MAC_LANES=28`` fails on ``outline_utilization`` alone, which
allows 54% plus or minus 1.5 points. That miss is expected, because the outline was
fixed for the 22-lane netlist and the 28-lane one fills 58.7% of the same L. Every
other item passed, pins, macros, notch keep-out and routing layers included. The
placed cells, taps and macros leave 1.7 points below the check's 70% limit, so the
frozen outline was kept and no other ``TJB_OUTLINE_AREA`` was tried.

==========================================  ======================  ======================
Figure                                      22 lanes (run 12)       28 lanes (this replay)
==========================================  ======================  ======================
Cells after synthesis                       75,796                  83,603
Cells and macros after synthesis (um2)      11,351                  12,504
Synthesized area over the L                 53.3%                   58.7%
Lane registers on slice sites               8,930                   10,652
MAC strip width and columns                 6.14 um, 4              4.83 um, 3
Setup WNS at global placement, SS           +31.9 ps                -10.5 ps
Setup WNS / TNS after repair, SS            +0.2 ps / 0             0.0 ps / 0
Hold WNS after repair, SS / FF              25.5 / -13.3 ps         25.5 / -13.6 ps
Area after repair (um2)                     12,732                  14,083
Slice registers within 2 um                 100% routed (run 13)    100.0% at placement
==========================================  ======================  ======================

The 22-lane figures come from run 12's logs, except the synthesized share (run 11) and
the slice share, which run 13 measured after routing.

Stage times
-----------

Wall time from the time stamps of the make output, four threads, on the shared machine.

=============================  ===========
Stage                          Wall time
=============================  ===========
Synthesis                      2 min 45 s
Floorplan                      11 s
Power grid                     12 s
Scan swap                      12 s
Slices                         12 s
Global placement               13 min 44 s
Scan stitching                 20 s
Placement with repair          2 min 59 s
``make place`` in all          20 min 37 s
Placed picture                 13 s
Slice check                    1 s
Floorplan check                5 s
=============================  ===========

The placed picture (``lanes28_placed.png``) is the 800-pixel picture of ``make image``
with the MAC lanes in cyan and the distance lanes in red. It was drawn at commit 28035c6,
where every placement stage was still current by its content hashes. At 28 lanes the
MAC strips fill the south leg up to the notch's line with no gap between them.

.. image:: lanes28_placed.png

What this run does not show
---------------------------

* No clock trees, routing, ECO, fill or GDS were run, so there is no propagated-clock
  timing, hold after repair, overflow, DRC or IR figure at 28 lanes, and the slice
  check's target, which applies after routing, was measured at placement only.
* No sign-off run and no own check other than ``slice_check`` and ``l_utilization``
  were run.
* The testbench, coverage and mutants were not run at 28 lanes here. ``make ci`` only
  lints that lane count.
* It is not the released design, which stays at 22 lanes in its frozen outline.
