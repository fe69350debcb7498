Run 18: ECO 1 route rounds that converge
========================================

``make signoff`` on commit b3f7004 stopped in the ECO's route stage on two machines, with markers left after six rounds and 10,705 violations in the sixth scratch route. Run 18 found the cause on a small test bench, and changed the route stage (``flow/eco1.tcl``, ROUTING; specification, ECO 1, Routing and sign-off). The new stage has not run on the full block yet (Full block, below). The build cache was empty again at the start, so release 1.0 was rebuilt from a fresh clone of commit b3f7004 (``make gds final-image``, eight threads).

Test bench
----------

``tests/eco1_route`` (``make eco1-route-test``) builds the flow's gcd design on asap7 at 70% utilization, puts a buffer in front of one sink of each of 12 nets drawn by a seed, in free sites with every other cell locked, and runs the route process of ``flow/eco1.tcl`` on the result with two threads. The router's checker then reads the whole design. A seed passes when the stage finishes, the checker finds no marker, and the nets routed again are at most twice the changed nets; that bound is the bench's own choice, since the route may add only the nets that markers name.

The route of commit b3f7004 diverged on the bench as it did on the full block. On the first trial edit (seed 2, 10 buffers, 18 changed nets) its scratch router left no marker in round 1, but the checker found 5 corner-spacing markers between routed wires and held wires, which the scratch router does not check against special wires. Each round then freed every held net within a margin of all markers so far and routed all freed and changed nets again from nothing, and the rounds routed 18, 49, 102, 160, 194 and 246 nets, with 3 markers left after the sixth::

    ECO1 round 1: 18 nets routed, 0 of them freed, 5 markers (5 new ones of the checker)
    ...
    ECO1 round 6: 246 nets routed, 228 of them freed, 3 markers (3 new ones of the checker)
    Error: eco1.tcl, 685 ECO1: markers left after six rounds

On seed 7 of the bench it ended clean in its sixth round with 276 nets routed again for 22 changed ones, and the bench fails it on the bound::

    seed 7: FAIL, 276 nets routed again, more than twice the 22 changed nets

The new stage
-------------

The scratch block now keeps every net that has wires as an ordinary routed net. With wires in the block, the router's first three passes are incremental: they route only the nets without wires, and the route ends after them, before any repair pass. The router's checks then see the kept wires as routes, so the scratch markers and the checker's agree. The nets with an M2 pin joint on a tile edge of those passes are held as special wires instead (DRT-1231, run 14). Each round reads the edited block as the last round left it, and only the nets that a marker names lose their wires and are routed again. The stage stops if a kept net's wires come out of the scratch route changed; with one kept net's wire cut after the route, a trial of that check stopped the stage as it should::

    Error: eco1_tmp_bad.tcl, 511 ECO1: the scratch route changed the wires of 1 kept nets: {req_msg[13]}

All eight seeds of the bench pass (two threads each, eight at a time, about ten minutes)::

    seed 5: pass, 2 rounds, 27 nets routed again, 22 of them changed, 154 s
    seed 6: pass, 2 rounds, 28 nets routed again, 22 of them changed, 155 s
    seed 7: pass, 4 rounds, 30 nets routed again, 22 of them changed, 283 s
    seed 8: pass, 2 rounds, 26 nets routed again, 22 of them changed, 168 s
    seed 21: pass, 2 rounds, 27 nets routed again, 22 of them changed, 162 s
    seed 31: pass, 2 rounds, 29 nets routed again, 24 of them changed, 175 s
    seed 32: pass, 2 rounds, 28 nets routed again, 24 of them changed, 159 s
    seed 33: pass, 2 rounds, 27 nets routed again, 22 of them changed, 152 s

The path that restarts a round after a DRT-1231 that the joint search missed was not reached on the bench (gcd has one joint net, and a trial with the search's result dropped met no DRT-1231); only its name lookup was tried, on a made-up message with a gcd pin.

Full block
----------

The new stage has not run on the full block yet. Release 1.0's rebuild (eight threads, from 16:01) was slower than run 17's while the test bench and the CI trial ran beside it: its detailed route left 30,435, 5,305 and 3,967 markers after its first three iterations, the same counts as run 17, and was in its fourth iteration when this record was written, five hours after the start. A trial of the new stage on that routed database, standing in for release 1.0's final database as in run 17, was set to start when the route ended, with the release's ECO stage stopped to leave it the memory, but the end of the session stops it. Until the stage has run, its time, memory and nets rerouted on the full block are not known. The trial's steps, in a second clone whose ``build/flow`` holds only what they need:

* ``11_drt.odb`` copied as ``build/flow/final/tjb.odb``, the flow's ``objects/vars.tcl`` copied, and ``build/flow/final/tjb.v`` written from that database with ``write_verilog``;
* ``build/eco1`` copied from the release clone after ``make eco1-synth``;
* the edit stage's setup margin set to 0 in the clone only, because the routed database's setup slack (+2.4 ps in run 17) is below the stage's 5 ps margin and the repair then stops on a locked cell (ODB-0370);
* ``flow/eco1_patch.py`` and the edit and route stages run by hand with the environment that the Makefile's ``eco1-edit`` and ``eco1`` rules give.

CI
--

A trial of ``make ci`` in a fresh clone of commit faaf0a8 with an empty HOME (``.ci/run``, four flow threads) passed 7 of 7 steps in 34 minutes 45 seconds, beside the release's detailed route. An earlier trial on the same code, beside the detailed route and the test bench, took 36 minutes.
