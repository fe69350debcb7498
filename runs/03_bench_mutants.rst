Run 03: testbench, coverage and mutants
=======================================

``signoff run signoff/tjb.toml --only lock,design,bench,coverage,mutants`` on the full RTL at 22 lanes, default mutant draw and ``--seed 2``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 27 s
    PASS  mutants      2 of 2 items passed, 195 s
    figures: bench_event_interval_cycles=504 bench_latency_cycles=1775 bench_latency_spread_cycles=0 bench_edge_peak=11

=======================  ===============  ===============
Figure                   Default draw     Seed 2
=======================  ===============  ===============
Mutants, all modules     28 of 30         29 of 30
Mutants, control logic   19 of 20         19 of 20
=======================  ===============  ===============

Coverage was 99.4% of lines and 99.2% of branches. The twelve runs take about 2 to 3 s together.

The first full bench run failed ``registers`` and ``reset_ring`` with ``STATUS.schedule_error`` set while every jet matched. A debug copy of the top that printed each port conflict showed the graph builder's list writes meeting the neighbour sum's list reads at window cycles 54 and 96 of the first window. The neighbour sum had started a job before the counter was phased, on the free-running count, and ran on past the phasing. The fix gives every scheduled unit a count that matches no window cycle until the counter is phased. All twelve runs then passed at 22, 24 and 28 lanes.

The five survivors of the two draws change only state that no output reads (a reserved track bit stored in the track buffer, idle-time sequencer counters, and repeated loads of an unchanged list word). Each was rerun on all twelve runs, and ``doc/verification.rst`` lists them.
