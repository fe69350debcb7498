Run 19: ECO 1's route stage on the full block, first round
=========================================================

Run 19 started ``make signoff SIGNOFF_ARGS=--record`` (eight threads) in the clone of run 18, moved to commit bc386f3, whose build folder still held release 1.0's stages through global routing. The stamps of those stages were unchanged, so the run began at detailed routing. Once the routed database was written, a trial of the ECO's route stage (``flow/eco1.tcl`` of commit bc386f3) ran on it, with the routed database standing in for release 1.0's final database as in run 17. Neither the release nor the ECO is signed off by this run, and the route stage had not finished the first pass of its first round when this record was written.

Release 1.0's detailed route
----------------------------

The detailed route ended with 0 markers after five iterations, with the same marker counts as runs 17 and 18 (30,435, 5,305, 3,967, 139, 0), in 4 hours 16 minutes on eight threads with a peak of 29.7 GB, with nothing else running beside it. Run 17's route of the same block took 2 hours 24 minutes. The iterations took 53, 83, 68, 42 and 9 minutes. ::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 32:06:01, elapsed time = 04:16:02, memory = 26136.96 (MB), peak = 29666.17 (MB)

The release's ECO stage then started. It was meant to wait while the trial ran, but the signal reached only its parent process, and its route process ran beside the trial for 32 minutes (21 GB), until the two together held 43 of the machine's 47 GB. The ECO stage and ``make signoff`` were then stopped, so release 1.0's ECO stage, final database and sign-off, and the whole of ECO 1 through ``make signoff``, were not run.

Trial of the route stage
------------------------

The trial's steps are those of run 18 (Full block): the routed database copied as the final database, the flow's ``vars.tcl``, a netlist written from the database, ECO 1's synthesis of run 18, and the edit stage's setup margin set to 0 in the trial's clone only (the routed database's setup slack is +2.4 ps at SS, below the stage's 5 ps margin). The stages ran with 14 threads, not the Makefile's eight, to finish sooner; the route's results at eight threads may differ.

The edit stage added 69 cells and removed one, and changed 99 nets, 30 of which lost their wires, as in run 17::

    ECO1: 69 cells added (fill aside), 1 removed; 99 nets changed, 30 of them lost their wires

The route stage then read the edited database (``14_eco1_route.log``)::

    ECO1: 99 nets to route
    ECO1: 2262 pin joints on tile edges of the incremental passes, on 1462 nets
    ECO1: 26 pieces to check, 8742 um2
    ECO1: 228 markers of the checker before the route

The joint search holds 1,462 nets as special wires, about three times the 496 of one tile grid in run 16. Round 1's scratch block (``14_eco1_scratch_1.log``)::

    ECO1 scratch: 1462 nets held as special wires, 86092 keep their wires, 99 nets to route
    ECO1 scratch: 1767 guides

The router's pin access over the whole block took 11 min 30 s on 14 threads, for its first 7 minutes beside the release's ECO stage. Its first incremental pass reports its progress over the tiles of the whole die, as the release's route does: its log read::

    Completing 20% with 0 violations.
    elapsed time = 00:10:09, memory = 24098.44 (MB).
    Completing 50% with 861 violations.
    elapsed time = 00:23:14, memory = 25668.58 (MB).
    Completing 70% with 1413 violations.
    elapsed time = 00:31:04, memory = 28692.74 (MB).

The pass would take about 45 minutes on 14 threads. If the two further passes take as long, a round takes over two hours. With 99 nets to route, the pass had already counted 1,413 markers; the router writes its marker report only at the end of the route, so where they lie and which nets they name is not known. Every net that they name loses its wires in the next round, so a count of that size could take the nets rerouted far beyond the goal of at most 1,750. Whether the rounds converge on the full block, the nets rerouted against the goal of at most 1,750, and the stage's time are not known yet. The end of the session stops the trial.

What the first round shows
--------------------------

* The route stage reads the full block, searches the joints and starts the scratch route without error: no DRT-1231 by 70% of the first pass, and no kept net without wires.
* The scratch router counts markers on the full block, about 1,400 by 70% of its first pass, where the test bench's rounds had a few. Their cause is not known; the scratch report of a finished round would show it.
* The scratch route's time is the open risk. The first incremental pass over the loaded block runs at about the pace of a pass of the release's own detailed route, although it has only 99 nets to route. At that pace and up to six rounds of three passes, the stage could take up to 14 hours on this machine, beyond what ``make signoff`` can spend on a metal-sized ECO; a route that works only on the tiles around the nets to route would be needed. This is an estimate from one pass in progress, not a measured figure.

Not run
-------

* Release 1.0's ECO stage, final database and sign-off run; ECO 1's route to its end, its sign-off and ``--release`` runs; ``make signoff`` from a fresh clone.
