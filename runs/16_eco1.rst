Run 16: ECO 1, the damaged-event flag
=====================================

Run 16 made ECO 1 (specification, section ECO 1: damaged-event flag) on release 1.0's final database, as run 15 rebuilt it, in run 15's clone brought to the ECO's commit. Make took every release-1.0 stage as current by its content hashes and ran only the ECO's stages. Every OpenROAD run used eight threads, apart from the edit stage (four).

Edit stage
----------

``make eco1-edit`` patched a copy of the tree, synthesized it with the flow's settings (75,925 cells), read the new logic off the two netlists and put it into the database (4 minutes)::

    eco1_patch: new registers ['u_frame.damaged_w1_q$_SDFFE_PP0P_', 'u_frame.damaged_w2_q$_SDFFE_PP0P_',
      'u_frame.damaged_w3_q$_SDFFE_PP0P_', 'u_ingest.damaged$_SDFFE_PP0P_', 'u_jet_sort.data_q[52]$_DFF_P_']
    eco1_patch: 58 gates copied, outputs ['jet_data[52]'], leaves {'register or macro': 18}
    ECO1: jet_data[52] driven by _129843_ from eco1_net115
    ECO1: removed 1 cells: _129843__5771
    ECO1: chain lengths before: 2240 2241 2241 2240 2241 2243 2241 370
    ECO1: chain lengths after: 2241 2241 2241 2242 2243 2243 2241 370
    ECO logic, new nets estimated, fast corner: setup WNS 325.2 ps, TNS 0.0 ps, hold WNS -19.2 ps, TNS -23.0 ps
    ECO1: hold buffer in front of u_jet_sort.g_slot[1].jet_word[33]$_SDFFE_PP0P_/SI
    ECO1: hold buffer in front of u_jet_sort.data_q[52]$_DFF_P_/SI
    ECO1: hold buffer in front of u_aggregate.gen_node[16].node_h[1]$_DFF_P_/SI
    ECO1: hold buffer in front of u_jet_sort.g_slot[1].jet_word[33]$_SDFFE_PP0P_/SI
    ECO logic, repaired, fast corner: setup WNS 325.2 ps, TNS 0.0 ps, hold WNS 3.6 ps, TNS 0.0 ps
    ECO1: 220927 fill cells in release 1.0, 220591 of them unchanged, 92 new or changed
    ECO1: 67 cells added (fill aside), 1 removed; 95 nets changed, 28 of them lost their wires

The copied cones repeat the window-counter decodes, and the synthesis buffers in them were passed through, so the ECO adds 58 gates, the five scan flops and four hold buffers. The hold misses were on the scan hops next to the new flops. No cell of release 1.0 moved, and the sign-off's ``frozen`` check, run on the edited database, found no placement change but the removed tie cell. Its ``equiv`` check found the edited netlist equal to the patched RTL's synthesis before any routing.

Route
-----

DRT-1231 stops a route of the loaded block wherever a routing tile's edge falls between a pin's M2 wire joint and its access points (run 14). The route stage therefore runs the router one pass at a time: a first pass that routes only the nets without wires over tiles of 7 gcells from the grid's origin, then repair passes on tiles of 7, 14, 21 and 28 gcells from the same origin, whose edges all lie on that first grid. Before the route, the nets with a joint on those edges lose their wires::

    ECO1: 669 pin joints on tile edges, on 496 nets, which lose their wires
    ECO1: 591 nets to route
    [INFO DRT-0199]   Number of violations = 5277.
    [INFO DRT-0267] cpu time = 03:02:27, elapsed time = 00:23:49, memory = 26705.88 (MB), peak = 29059.73 (MB)
    ECO1 route pass 7 0 8 8 32 16 0.95 0 0: 1428 violations

The first pass got through every tile with no DRT-1231.

The repair passes, each on tiles with markers only, brought the markers down and then stalled::

    ECO1 route pass 7 0 8 8 32 16 0.95 0 0: 1428 violations
    ECO1 route pass 14 0 8 8 32 16 0.95 0 0: 573 violations
    ECO1 route pass 21 0 8 8 32 16 0.95 0 0: 246 violations
    ECO1 route pass 7 0 8 16 32 24 0.95 0 0: 128 violations
    ECO1 route pass 14 0 8 16 32 24 0.95 0 0: 127 violations
    ECO1 route pass 21 0 8 16 32 32 0.95 0 0: 124 violations
    ECO1 route pass 7 0 16 32 64 80 0.95 0 0: 107 violations
    ECO1 route pass 14 0 16 32 64 80 0.95 0 0: 113 violations
    ECO1 route pass 21 0 16 64 128 400 0.99 0 0: 98 violations

A pass over the block's marker tiles took 27 minutes at 5,277 markers, 15 at 1,428 and 6 to 13 at about 120, on 28 to 31 GB. The repair passes rip up only the nets with markers, never the nets near them, and the markers that stayed were not cleared by tiles of 7, 14 or 21 gcells. The tenth pass, on tiles of 28 gcells, was at 11 markers when the session ended and stopped the run, and the route stage stops with an error when markers remain, so attempt 1 left no routed database.

Route, attempt 2
----------------

Attempt 2 adds tiles of 28 and 35 gcells (only lines at multiples of 420 gcells, beyond the die, are edges of every size), rips up the nets near the markers in every third pass, as the router's own schedule does, and runs up to 25 passes. Its first two passes are those of attempt 1 and gave the same counts, so the route repeats at eight threads. It reached no marker after six passes, 2 hours 11 minutes after the start of pin access::

    ECO1 route pass 7 0 8 8 32 16 0.95 0 0: 1428 violations, 3363 s
    ECO1 route pass 14 0 8 8 32 16 0.95 0 0: 573 violations, 4369 s
    ECO1 route pass 21 0 16 8 32 16 0.95 2 0: 224 violations, 5470 s
    ECO1 route pass 28 0 8 8 32 16 0.95 0 0: 111 violations, 6415 s
    ECO1 route pass 35 0 8 8 32 16 0.95 0 0: 3 violations, 7855 s
    ECO1 route pass 7 0 16 16 32 24 0.95 2 0: 0 violations, 7858 s
    ECO1 detailed route: 0 violations after the last pass, 7860 s
    unconnected supply pin u_jet_sort.data_q\[52\]$_DFF_P_/VDD
    unconnected supply pin u_jet_sort.data_q\[52\]$_DFF_P_/VSS
    Error: eco1.tcl, 237 2 supply pins are unconnected

The pass on tiles of 35 gcells took 24 minutes and the peak memory of the route, 37.9 GB. The route itself was clean, but the supply check after it failed, and the stage wrote no database. The edit stage locks every cell of release 1.0 for the repairs, and its hold repair locks each endpoint's cell again after putting a buffer in front of it. One endpoint was the new output flop ``u_jet_sort.data_q[52]``, which was then locked when the fill step's ``global_connect`` skipped it (``ODB-0383``), so its supply pins stayed open. The edit stage now clears every lock after the repairs and checks the supplies itself, and the route stage keeps the block when any check after the route fails. The run was started again with those changes. Every pass gave the same marker count again (0 after the sixth pass, 8,720 s from pin access, on a machine that ran about 14% slower), and the stage wrote the routed, extracted and final databases. The whole ``make eco1 eco1-gds eco1-image`` took 2 hours 41 minutes, of which the route process took 2 hours 31 minutes (9,077 s). Attempt 2 is the first incremental route of the ECO that finished, so no whole-block route was needed::

    ECO 1, routed and extracted, slow corner: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 23.1 ps, TNS 0.0 ps
    ECO 1, routed and extracted, fast corner: setup WNS 325.7 ps, TNS 0.0 ps, hold WNS 2.4 ps, TNS 0.0 ps

Sign-off, in part
-----------------

On the ECO's final database, ``signoff run signoff/tjb_eco1.toml --only frozen,goals,equiv,structure,routing,corners,parasitics,slack,clocks,electrical -j 8`` passed frozen, equiv, structure, routing, corners, parasitics, slack, clocks and electrical, and failed goals. The goal misses are the limits' bench and outline figures, which that subset does not measure, and one of the ECO's own goals::

    fail nets_rerouted: 4329 (at most 1750)

The figures beside release 1.0's, from the same sign-off checks (run 15's sign-off run for release 1.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Cells added, removed, moved, resized
     -
     - 67, 1, 0, 0
   * - Nets rerouted
     -
     - 4,329
   * - Setup, functional, SS / TT / FF (ps)
     - +12.4 / +220.7 / +325.2
     - +5.1 / +221.2 / +325.7
   * - Hold, functional, SS / TT / FF (ps)
     - +23.3 / +12.0 / +3.6
     - +23.1 / +11.8 / +2.4
   * - Setup, shift, SS / TT / FF (ps)
     - +2,523.0 / +2,578.2 / +2,609.7
     - +2,523.0 / +2,578.2 / +2,609.7
   * - Clock skew, port-register skew (ps)
     - 62.1, 21.4
     - 61.9, 21.6
   * - Clock-pin slew at TT (ps)
     - 40.4
     - 40.3
   * - Wire length (um), vias
     - 635,035, 951,211
     - 635,797, 952,433

The worst SS setup path of the ECO runs from ``u_frame.phase_locked`` through the window-counter decode and two fanout buffers to ``u_jet_sort.data_q[18]`` (+5.1 ps). The copied cones repeat that decode and read ``phase_locked`` directly, so its output net went from 12 loads in release 1.0 to 17, which slows every path behind it. FF hold fell by 1.2 ps. Every timing figure in the table is within the limits. The picture of the routed ECO is ``runs/16_eco1.png`` (written by ``flow/eco1_image.tcl``).

The nets rerouted are the 591 nets that the route had to route and the nets that the repair passes ripped up around the markers, which the specification's goal of 1,750 (2% of the nets) did not allow for. The goal is missed, so the ECO is not signed off. A pending entry can't stand in for it, because the sign-off's pending list may only gain rows for faults of the command. A route that keeps the repair to the markers' own nets, or a goal whose derivation counts the repair's ripups, is the next work.

Views
-----

``make views-eco1`` wrote the hand-off views of the ECO's database in 10 minutes 31 seconds and read them back: 255 ports, 88,090 instances and 87,665 nets, and every functional view times 53 ``jet_data`` bits from ``clk``, bit 52 included, with bits 63 to 53 constant. The SS session's slack was +5.1 ps setup and +25.5 ps hold without port drivers, and the shift sessions gave +2,523.7, +2,578.2 and +2,609.7 ps setup and +25.5, +13.1 and +4.1 ps hold at SS, TT and FF.

Function checks
---------------

On the patched copy (``signoff run signoff/tjb_eco1.toml --only lock,design,bench,coverage,mutants -j 3``) every check passed: design 14 of 14, bench 16 of 16 (twelve runs, the flag cases in ``protocol``, latency 1,775 cycles, interval 504), coverage 3 of 3, mutants 27 of 30 and 19 of 20 with the release's four survivors. On the edited database before routing, ``--only equiv,structure,frozen,crossings`` passed equiv (6 of 6), structure (11 constant outputs listed, bits 63 to 53) and crossings. Frozen then failed on the five new registers as clock-tree sinks and on an unused except pattern for fill cells; the configuration now lists the five registers and the tie cell, and its fill pattern was dropped, since the check does not count fill.

A trial of ``make ci`` in a fresh clone of commit 773ae09 with an empty HOME (four flow threads, two sign-off jobs for each function step, beside run 15's clone's detailed route) passed 7 of 7 steps in 23 minutes 40 seconds, the ECO's function checks included.

DRC windows
-----------

The sign-off's DRC deck draws 52 of the die's 260 windows, weighted toward windows with layout, and the same seed draws the same windows again. Windows are the die cut into 20 x 13 (9.828 x 9.471 um). Each draw's window files were read and the run stopped before the deck, for seeds 0 to 160 on release 1.0's GDS. Twelve seeds (0, 77, 20, 21, 18, 101, 148, 131, 66, 94, 116 and 139) draw all 233 windows that any seed drew. Windows (14,11) and (14,12), on the notch's edge, were never drawn, and neither can any of the 25 windows inside the notch be told apart, since their files hold only a tap cell borrowed from outside. The deck has not been run on those seeds yet, and the draw on the ECO's GDS has to be read again, because the draw follows the layout.

Own checks
----------

``make own-checks-eco1`` passed on the ECO's final database (OWN CHECKS PASS). The scan shift ran through the eight chains of 2,241, 2,241, 2,241, 2,242, 2,243, 2,243, 2,241 and 370 flops, the new flops included, in 6,762 shift cycles with no memory word changed. The four-state simulation left no edge unknown in the RTL or the netlist (0 of 8,620). SLVT share was 12.10% and utilization of the L 65.2%, and every lane register lay within 2 um of its site (farthest 1.1 um).

Not run
-------

The rest of the ECO's sign-off run (function checks on the final netlist, gatesim, placement, grid, power, IR, DRC, LVS, SDC checks and record) and its ``--release`` run, the DRC seeds (``make drc-windows-eco1``), and the clean rebuild of both releases in one ``make signoff`` have not run. That rebuild was started in a fresh clone of commit dabff9e and held after its detailed route (about two hours, 0 violations) to leave the memory to this route. The ECO's sign-off figures above come from the partial run only and are not recorded in ``runs/signoff.csv``.
