Run 17: rebuild on a new machine and the held-wire ECO route
===========================================================

The build cache was empty at the start of run 17, so no database of runs 15 and 16 was left. A fresh clone of commit 286cabf, with an empty build folder, ran ``make gds final-image`` on eight threads. At the same time the ECO's route stage was rewritten, because run 16's route missed the ECO's goal on nets rerouted (4,329 against at most 1,750). The new route was tried on this clone's routed database before its release ECO stage. The release rebuild reached its final database, GDS and picture, but there was no time left for its sign-off run, and the ECO did not run on that database, so nothing was signed off.

Release rebuild
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Run 15
   * - synthesis
     - 3 min 8 s
     - 2 min 39 s
   * - floorplan, power grid, scan swap, slices
     - 1 min 9 s
     - 54 s
   * - global placement
     - 16 min 27 s
     - 12 min 43 s
   * - scan stitching, placement with repair
     - 3 min 4 s
     - 2 min 25 s
   * - clock tree
     - 6 min 5 s
     - 5 min 9 s
   * - global routing
     - 16 min 26 s
     - 12 min 47 s
   * - detailed routing
     - 2 h 24 min
     - 1 h 55 min 10 s
   * - ECO (repair, whole-block route 2 h 15 min 20 s, extraction)
     - 2 h 29 min
     - 1 h 58 min 45 s
   * - final database, GDS, picture
     - about 1 min after the ECO stage
     - 3 min 42 s

The detailed route ended with 0 markers after five iterations (30,435, 5,305, 3,967, 139, 0), with a peak of 29.5 GB. For its first 28 minutes it ran beside a trial of ``make ci``. This machine ran every stage 15 to 30% slower than run 15's.

The routed block is not run 15's, although its slack before the ECO stage is almost the same::

    routed, before the ECO, slow corner: setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 22.4 ps, TNS 0.0 ps
    routed, before the ECO, fast corner: setup WNS 317.8 ps, TNS 0.0 ps, hold WNS 2.9 ps, TNS 0.0 ps
    ECO: 17 cells new, resized or moved, 0 removed; 39 nets changed, 24 of them lost their wires

Run 15 had a hold WNS of 22.5 ps at SS and 16 cells and 37 nets in its ECO. The release ECO stage's whole-block route ended with 0 markers, and the extracted slack after it differs from run 15's::

    route: ECO detailed route: 0 violations after the last iteration
    routed, after the ECO, slow corner: setup WNS 8.8 ps, TNS 0.0 ps, hold WNS 23.4 ps, TNS 0.0 ps
    routed, after the ECO, fast corner: setup WNS 324.2 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps

Run 15 had +12.4 ps of setup at SS and +3.6 ps of hold at FF. The final database has 13,890 um2 of cells at 59% (run 15: 13,889). It has not been signed off, so whether it meets every limit, and whether its figures stay within the record's bands, was not checked.

The trial of ``make ci`` on commit 4ec763d, in a clean clone with an empty HOME, four flow threads and the default sign-off jobs, passed its seven steps in 1,695 s beside the detailed route.

ECO route
---------

The router rips up any loaded net that meets a marker, and neither a fixed wire type nor dont_touch stops it. The route stage now routes the changed nets in a scratch block read from the edited database's DEF. In that block every other routed net is made special, and its wire shapes become special wires, which the router takes as fixed metal. Guides for the routed nets are copied from the edited database, whose incremental global route keeps clock nets on M4 to M7. The scratch route's wires are then written into the edited database, operation by operation through the wire decoder and encoder. Patches come from the scratch DEF, since the decoder can't return their offsets. The router's checker then reads the edited database in a process of its own, in pieces of at most 20 um around the changed nets. Markers that were not there before the route and name a routed net, and the scratch router's own markers, free the held nets within a margin of them (0.06 um more each round) for the next round.

Three faults came up while it was written, and each was fixed in the stage:

* A second ``drt::check_drc`` in one session reports the block that the first call loaded. Each check now runs in a new process.
* A global route in the scratch block saw neither the held wires nor any clock net, and put all 99 changed nets on M2 and M3 (0.05% of the resources used). The stage now takes the edited database's guides.
* A whole-die check of the edited database was killed by the kernel at 18.1 GB, beside the release ECO stage's route at 28 GB. The pieces needed under 5 GB.

The stage was tried on the flow's ``gcd`` example for ASAP7, with 17 nets freed. Two rounds gave no new marker, and every held net's routing was unchanged in the DEF.

Trial on the full block
-----------------------

The trial took this clone's ``11_drt.odb`` as release 1.0's final database, because the release ECO stage was still running. It is not the release's database, and nothing from the trial is signed off. That block had not been through the release's timing repair, so its setup slack at SS (+2.4 ps) was inside the edit stage's 5 ps repair margin. ``repair_timing`` then tried to edit a locked release cell and stopped with ``ODB-0370``, and the trial used a margin of 0 ps. The edit stage added 69 cells, removed the tie cell and changed 99 nets.

Round 1 held 87,554 nets and routed the 99 changed nets with 1,767 guides. Pin access took 11 minutes on two threads, and the router's markers went 347, 55, 54, 18, 18, 12, 12 and then 10 after ten iterations. All ten were shorts on M2 or M3 between a new net and a held wire at a new cell's pin. The scratch process peaked at about 9 GB. The checker read 26 pieces (8,742 um2) and found 228 markers before the route and 57 new ones at routed nets after it: 25 corner spacings, 15 end-of-line keep-outs, 12 shorts, 3 metal spacings and 2 end-of-line spacings, 56 of them on M2 and M3. Round 2 freed 207 held nets at those 67 markers and routed 306 nets (6,848 guides). Its first iteration left 689 markers in the scratch block, and the run stopped during its second iteration, so whether the rounds converge, and how many nets they free, is still open.

Not run
-------

* The release's sign-off run and own checks on this machine's final database.
* The ECO on release 1.0's final database, its sign-off, its ``--release`` run and the DRC seeds on its GDS.
