Verification plan
=================

The track-jet builder is verified at its ports against a bit-exact reference model written from the interface note. The testbench (``tb/tjb_tb.sv``) drives the track stream, the register ring and both resets, and checks every output in every cycle. It never looks inside the design. Everything that it drives and expects is written beforehand by ``tests/gen_cases.py`` into ``tests/cases/``, so the bench itself holds no knowledge of the function.

Reference model
---------------

``model/tjb_model.py`` follows the Function, Clusters and jets and Jet stream sections of the interface note step by step: the neighbour graph with the phi wrap and strict-less insertion, the six features, requantization with round-half-up and saturation, the node embedding, the neighbour sum, the edge network, the threshold, connected components labeled by the lowest index, and the jets sorted by summed pT with ties to the lower label. It also packs and unpacks the weight-set byte layout. It uses the Python standard library only.

``tests/test_model.py`` checks the model on hand-worked cases: phi at the wrap, equal distances, equal pT sums between clusters, equal pT inside a cluster, saturation, round-half-up at .5, shift 0 and 15, thresholds of -128 and 127, the largest dR squared and pT sum, the byte positions of a weight set, and events of zero and one track. Each of these tests was seen to fail on a model with the matching fault (``<=`` for ``<`` in the list insertion or the leading track, rounding down, ``>=`` for the threshold, a wrong wrap offset, the label order reversed).

.. code-block:: sh

   python3 -m unittest tests.test_model
   python3 tests/gen_cases.py            # rewrites tests/cases
   python3 tests/gen_cases.py --check    # fails if tests/cases differs

Case generator
--------------

For each run the generator writes the track commands (words, resets, random words), the ring commands (words with the value a read must return, words that a reset must drop, resets, random words) and the expected jet bursts with the cycle of each first word. The format is given at the top of the generator. Every run has a fixed seed, so the files are reproducible.

The expected results come from a transaction-level predictor in the generator. It follows the frame, the protocol rules in their stated order, the settings transfer at window cycle 8, the set guard and the register map. Where the interface note leaves an outcome to timing that the pins can't fix, the predictor keeps every possible outcome:

* An event whose set can't be fixed (a ring reset during a settings transfer, or a ``CTRL.set`` write that meets a transfer) gets two expected jet lists, computed with each possible set. The bench accepts either list, but not a mix of the two within one event. The generator stops with an error if an event could have three results, or if a weight write, a ``STATUS`` or ``ERRORS`` read, or ``jet_enable`` would depend on such timing.
* ``STATUS`` and ``ERRORS`` are read only in the quiet part of a window (window cycles 210 to 500), where they hold the values of that window's transfer. Fields that are still open there (``edge_peak`` once an edge has been accepted) are masked in the compare.

Testbench
---------

The bench is built by ``verilator --binary --timing`` and runs from the project's root with ``+test=NAME``, ``+seed=N`` and ``+period_ns``. ``clk`` runs at ``+period_ns`` and ``ring_clk`` at 10 ns with its first rising edge at 3.217 ns, so the two clocks never share a phase. Inputs change on the falling edge of their clock. Both resets are held from time zero until the first commands release them.

In every ``clk`` cycle from cycle 8 the bench checks:

* Inside a burst (the cycles from 1,768 to 1,775 after the event's ``trk_first`` word), ``jet_valid`` is high, ``jet_first`` marks the first word, ``jet_last`` the eighth and ``jet_data`` equals the expected word.
* Outside a burst, ``jet_valid``, ``jet_first`` and ``jet_last`` are low. A window without an event still gives eight empty-jet words, and a disabled or reset event gives none.

In every ``ring_clk`` cycle from cycle 5 the bench checks that each ring word comes back exactly two cycles after it was sampled, with ``done`` set and ``hops`` zero when it was served, ``hops`` one less when it passed, unchanged when ``done`` was already set, and with the expected read data. ``ring_out_valid`` must be low in every other cycle, including while ``ring_rst_n`` is low.

A run passes when its last line is ``BENCH PASS``. Each mismatch prints a ``BENCH FAIL`` line with the burst, the cycle of its event, the word, the expected and the received value. A watchdog ends a run that passes its last cycle by 3,000 cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Content
     - Finding
   * - ``+test=workload``
     - Ten full 32-track events every 504 cycles with a physics-like edge network, prints ``FIGURE event_interval_cycles``, ``FIGURE latency_cycles`` and ``FIGURE latency_spread_cycles``. It gives the activity for power.
     -
   * - ``+test=random``
     - Every event size from 0 to 32, clusters at the phi wrap, equal distances and a tie at the sixth list entry, equal pT sums of single tracks (threshold 127) and of four groups of eight (threshold -128), three sets.
     - R2-2 (size 0)
   * - ``+test=all_edges``
     - Six full events back to back with every edge accepted. Prints ``FIGURE edge_peak`` and fails on ``edge_overflow``.
     - DR-1, DR-5
   * - ``+test=guard``
     - Weight writes during traffic to the active set, to the set just presented, to sets of events in their second to fourth window, to a set just released and to free sets, followed by events that use the sets written. ``dropped_writes`` is read back.
     - DR-2
   * - ``+test=set_switch``
     - Three sets with their own shifts and thresholds, switched every two events, and two ``CTRL`` writes back to back across a window boundary.
     - DR-3
   * - ``+test=reset_core +seed=1``
     - ``rst_n`` alone at 8 cycles from a random start state, in a quiet part of a window with the ring on set 3 followed at once by ``trk_first`` (the event must use set 3), and then swept over window cycles 7 to 103 in steps of 8 during traffic. A second sweep puts the fall of ``rst_n`` in each of the 102 cycles from 6 before the start of a pull to 95 after it, which covers the request, the answer and the fall of the acknowledge seen by the core. Each reset is followed at once by a ``trk_first`` whose event gives other jets on set 0 than on set 3, and every event must use set 3. Track words during the reset and at the first three edges after it must be ignored and not counted.
     - DR-4, R2-3
   * - ``+test=reset_ring +seed=2``
     - ``ring_rst_n`` alone at 4 cycles from a random ring state, once while events run on set 3 followed at once by weight writes to sets 3 and 6 (dropped and counted, the sets unchanged), and then swept over window cycles 6 to 111 in steps of 7, each with ring words during and just after the reset and a read at the fourth edge.
     - DR-4, R2-1
   * - ``+test=reset_both +seed=3``
     - Both resets at their minimum lengths from a random start state, swept over window cycles 7 to 106 in steps of 9, alternately starting together and with the ring reset 60 cycles ahead.
     - DR-4
   * - ``+test=small_events``
     - Events of 1, 2, 5, 6 and 7 tracks, each after a full event, with every edge accepted.
     - DR-6
   * - ``+test=protocol``
     - Every protocol error (words before phasing, missing ``trk_first``, missing ``trk_last``, the 33rd and 34th words, ``trk_first`` off the frame inside and outside an event, words outside an event), the 8-bit wrap of ``valid_outside``, words without ``trk_valid``, windows without words, and a one-track event. ``ERRORS0`` and ``ERRORS1`` are read twice.
     - R2-2
   * - ``+test=registers``
     - ``ID``, ``CTRL`` fields, ``WADDR``, ``WDATA_LO`` and ``WDATA_HI`` written and read apart, ``WADDR`` auto-increment and the wrap from 127 to 0, unlisted addresses, writes to read-only registers, hop counts from 1 to 63, ``done`` words, and a ring word in every cycle back to back. The first ``trk_first`` falls at window cycle 300 of the free-running counter.
     -
   * - ``+test=stream``
     - Gaps between track words up to the end of the window, reserved bits set, extreme field values, 32 identical tracks, a set with shift 0 that saturates every layer, a set with shift 15 and biases on the rounding boundary, ``jet_enable`` off for two events, and idle windows.
     -

DR-7 (memory writes during a scan shift) is covered by the scan shift simulation, not by this bench. Every run also reads ``STATUS`` at its end and expects ``edge_overflow`` and ``schedule_error`` to be 0. The twelve runs took 6.1 seconds together on the RTL in the sign-off bench check (``rtl_simulation_s``), of which ``reset_core`` takes about 2.4 seconds.

Mutants
-------

The sign-off mutants check runs every one of the twelve runs on each drawn mutant. We ran the default draw (``signoff run signoff/tjb.toml --only coverage,mutants``) and the draw of seed 2 (``--only mutants --seed 2``) on the RTL in which the memory write and chip enables are also gated by the reset pins.

=======  ===========================  ===============================
Draw     All modules (bar 26 of 30)   Control logic (bar 14 of 20)
=======  ===========================  ===============================
default  27 of 30 caught              19 of 20 caught
seed 2   28 of 30 caught              19 of 20 caught
=======  ===========================  ===============================

The draw follows the text of each expression, so it moves when the RTL is edited. Mutant 30 of the default draw came in when the MAC lane generate block was renamed ``g_lane``, and it survives on the RTL with and without the reset-pin gating. The gating itself changed only the seed 2 draw, where a caught mutant of the ``scan_en`` term in ``tjb_nl_ram.v`` gave way to mutant 13.

Every survivor was rerun on all twelve runs from the bench that the check leaves, with ``+signoff_mutant`` set to its number, and every run passed. None of them can be seen at a port, so no stimulus can catch them and they are kept as known survivors. The design is not changed for them.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Mutant
     - Change
     - Why no port sees it
   * - default 14
     - ``tjb_aggregate.v`` line 137, ``r3_phase == 3'd0`` stuck at 1, so ``neighbour_list`` loads in every cycle of a node instead of only the first
     - Only the neighbour sum reads the neighbour-list RAM of the W1 parity, once per node, and the RAM keeps its read data until the next read. The register therefore reloads the same list in the other six cycles.
   * - default 21
     - ``tjb_ingest.v`` line 32, ``pin_data[62]`` inverted
     - Bit 62 is a reserved bit of the track word. It is stored in the track buffer, but no unit reads bits 63 to 50 of a buffer word.
   * - default 30
     - ``tjb_mac_loader.v`` line 313, ``write_high`` stuck at 1 for lane 8, so ``bus_high[8]`` follows ``in_range`` alone and lane 8 also loads its upper operand bank and edge tag when a node capture or a query slot covers it
     - Counted at the root registers, node 8 and node 30 are captured at window cycles 25 and 87, before the first edge load of the window. A query slot that covers lane 8 always comes one to five cycles ahead of lane 8's own edge or invalid slot in the same group, and that slot loads the bank again before edge group g moves it in at window cycle 126 + 44g and takes its tag at the turn in cycle 130 + 44g. The node pass reads only the lower bank. A core reset can leave the slot counter on lane 8, so that the lane also loads in idle cycles, but every event in flight is then dropped and the loader restarts at window cycle 84 of every phased window.
   * - default 101
     - ``tjb_mac_sequencer.v`` line 123, ``issue_step`` also counts while ``issue_run`` is low
     - The step counter is cleared at the start of every node pass, and while the sequencer is idle every use of the count is masked by the valid bits of the step pipeline.
   * - seed 2, 2
     - ``tjb_mac_sequencer.v`` line 140, ``byte_pointer`` also advances by two while ``issue_run`` is low
     - The pointer is reloaded at the start of every node pass. While idle it only drives the weight-RAM address without a read enable and a weight byte that no lane takes, because every lane is disabled.
   * - seed 2, 13
     - ``tjb_nl_ram.v`` line 19, ``en_q`` of ``u_nl_ram1`` stuck at 1, so the macro reads in every cycle in which it does not write
     - Writes still follow ``we_q``, which is high only together with the chip enable. The neighbour sum and the edge operand loader each take the read data exactly three cycles after their own read request, from the same address, so the extra reads change the read data only in cycles that no register takes.
   * - seed 2, 105
     - ``tjb_mac_sequencer.v`` line 297, bit 0 of ``chain_count - 5'd1`` stuck at 1, so the score chain stays clocked after the first turn
     - The chain exit is read only while the chain is still shifting the entries of the last load, and the edge tags load only at a turn. The extra shifts after the drain move only empty entries, which are loaded over at the next turn.

Four of these verdicts rest on timing inside the block, and each was checked with a temporary probe over all twelve runs. The probes look inside the design, so they are not part of the bench and are not kept.

* Mutants 14 and 105 (107 in the draw before the ``g_lane`` rename) were checked on the RTL before the reset-pin gating, which touches neither unit. The list data never changed between the first and the last cycle of a node (about 64,800 cycles checked), and no drain cycle followed a cycle in which the exit lane's chain was held (about 66,000 cycles checked). The probe reported changes in both counts when its conditions were moved by one cycle.
* For mutant 30 the probe marked lane 8's next bank as stale at every cycle in which the mutant would load it (3,754 over the twelve runs) and cleared the mark at lane 8's next edge or invalid slot. No mark was still set at any of the 3,038 edge-group bank moves or 3,359 turns, and none was set in the cycle of one. With the clearing left out it reported 3,026 of the bank moves. A copy of the RTL with the mutant gave the same multiplier operand, result and score-chain output in lane 8 as the RTL in every one of the 207,294 cycles, while the upper half of lane 8's current bank differed in 24,818 of them.
* For mutant 13 a copy of the RTL with the chip-enable request of ``u_nl_ram1`` held at 1 left both list registers (``neighbour_list`` in the neighbour sum and in the loader) equal to those of the RTL in every one of the 207,294 cycles, while the RAM's read data differed in 58,180 of them.

Readings of the interface note
------------------------------

The bench relies on these readings, which the RTL must share:

* A ring word sampled at a rising edge of ``ring_clk`` is on ``ring_out`` after the second rising edge that follows.
* After a reset rises, words sampled at the first three rising edges are dropped without output. Words sampled from the second rising edge after a reset falls are dropped as well, so the bench sends none there that it expects back.
* ``jet_first`` and ``jet_last`` are low whenever ``jet_valid`` is low.
* The free-running counter starts within a few cycles of the end of the core reset, three cycles after ``rst_n`` rises. The predictor keeps every ring access that depends on a settings transfer more than 25 cycles before and 220 cycles after the transfer's request.
* After a core reset alone, the first request starts at the later of its due cycle and the end of the 40-cycle hold-off, which is 43 cycles after ``rst_n`` rises (the request is high from the next cycle). The acknowledge of a transfer that the reset cut is low by then, so the transfer completes in the first window, and an event that starts at once after the reset takes the ``CTRL`` value that the station holds at that request. The predictor counts that transfer as complete on the core side, and the bench accepts that one set. The ``STATUS`` that a cut transfer leaves on the ring side is still kept open.

Weaknesses
----------

* ``jet_data`` and ``ring_out_data`` are not checked while their valid is low, and unlisted bits of ``CTRL``, ``WADDR``, ``STATUS`` and ``ERRORS1`` are not checked, because the interface note does not define them.
* ``scan_out`` is not checked, because it is tied low in the RTL but carries the chains in the final netlist.
* ``edge_peak`` is checked only while it must be 0, and printed in ``all_edges``. Its value under load depends on the lane count.
* ``WDATA_HI`` is not read back after a dropped write, and the register map is not read while ``ring_rst_n`` is low.
* Events whose set depends on the timing of a ring reset or a ``CTRL`` write against a transfer are checked against two results, which is weaker than one. Of this kind are 16 of the 43 events in ``reset_ring`` and one in ``set_switch``. ``reset_core`` and ``reset_both`` have none, and the generator stops if an event of ``reset_core`` could take two sets.
* The verdict on mutant 30 of the default draw rests on the loader's slot order at 22 lanes, where every group gives lane 8 its own edge or invalid slot after any query slot that covers it. The probe ran at 22 lanes only.
* The verdict on mutant 14 of the default draw assumes that the neighbour-list macro keeps its read data while it is not read, as the behavioural model in ``models/`` does. A macro that changes its output between reads would make that mutant visible, and the bench would then need a case for it.

Unit testbenches
----------------

The unit testbenches in ``tests/unit/`` (``front``, ``back`` and ``mac``) were written with the first RTL of each unit and are not run by any make target or by CI. We ran them on the frozen RTL on 2026-12-27 with their own scripts, and most of them fail, each for a fault of the testbench. They are kept as they are, and the failures are listed here.

* The memory wrappers gained a reset-pin input in commit 6fbe797, which gates their write and chip enables (specification, Memories). The benches of the track buffer and neighbour-list RAM (``front``, graph and memories), of the embedding RAM and the MAC array (``mac``, emb_ram and array) and of the weight RAM (``back``, settings) leave that pin unconnected, so no write reaches the model and the reads are unknown or zero. Icarus reports the floating port only with ``-Wall``, which the scripts don't pass.
* With the pin connected, the settings bench still fails on seeds 2 and 3, because its reference keeps weight writes that a falling ``ring_rst_n`` may lose (interface note, Resets).
* The union-find bench sizes its queue at ``2 * MAC_LANES - 8`` entries against the RTL's ``2 * MAC_LANES - 4``, so its flood check fails at every lane count. It also feeds edges in ascending lane order, unlike the score chain, and reads a peak of 48 at 28 lanes where the block reads 46.
* The front-end unit Makefile creates its build folder only in its last target, so ``make`` in a clean checkout stops at the first Verilator build.
* The jet build and sort bench, the ingest bench, the MAC lane and neighbour-sum benches and the lint targets pass.

Release 1.1 (ECO 1)
-------------------

ECO 1 adds the damaged-event flag in bit 52 of the jet words (interface note, Protocol errors). The release-1.0 bench, model and generator stay as they are. The patches ``eco/eco1/20_model.patch``, ``30_tests.patch`` and ``40_tb.patch`` change the copy of the tree that ``make eco1-src`` builds, and the copy's cases are generated there.

* The model holds the frame, the protocol rules, the error counters and the flag of every window in one class, and sets bit 52 in all eight words of a flagged event, empty-jet words included. The generator takes its framing from that class.
* The ``protocol`` run gains the flag cases after a core reset at window 18, so the bench keeps its twelve runs: 24,152 cycles and 33 bursts (23 events). The cases are each of the five counters alone in an event, two and more errors in one event, ``first_off_frame`` with and without an open event, a first word one cycle late and one cycle early, words after ``trk_last`` (one at cycle 503), ``missing_first`` on an empty window, ``missing_last`` at cycle 503 with an error in cycle 0 of the next window, words without ``trk_first`` before phasing (one at a free-running window boundary, no flag), a flagged event with ``jet_enable`` at 0, an error in the cycle before a core reset with flagged events in flight (never sent, the next events unflagged), and thirteen events in a row whose flags differ at shifts of one, two and three windows, so the four events in flight carry different flags.
* The ``reset_core`` run gains two cells after its transfer sweep, so the bench keeps its twelve runs: 252,402 cycles and 120 bursts, two of them cut. Each cell sends a full event at once after the previous core reset, with three full events behind it, and ``rst_n`` then falls so that the reset takes effect inside the first event's burst. In the first cell the event is damaged by a word after its ``trk_last`` (``valid_outside`` at window cycle 120), and ``rst_n`` falls one cycle after the burst's first word is on the pins, so words 0 to 4 are sent with bit 52 set. In the second cell the event is clean, and ``rst_n`` falls two cycles before the burst, so words 0 and 1 are sent. The generator takes the words from the model, as for every burst, and keeps those that are on the pins up to three cycles after the fall, when the reset takes effect. The rest of the burst and the three events behind it are never sent.
* The bench reads the cases of ``+cases=DIR`` (default ``tests/cases``) and fails on a non-zero ``jet_data`` outside a burst, which the interface note now states. The workload run has no protocol error, so its events are unflagged.
* A word that a core reset cuts from its burst is of kind 0x04 in the case files. The bench expects ``jet_valid``, ``jet_first`` and ``jet_last`` low for it, and ``jet_data`` zero from the second cycle of the cut. In the first cycle ``jet_data`` still holds the word that was due, because the data register has no reset.
* ``tests/test_model.py`` has 15 tests of the flag rule.

Results on the patched copy (Verilator, each run from the project's root with the copy's cases): all twelve runs pass on the patched RTL. On the release-1.0 RTL ``protocol`` fails with 16 errors, each in bit 52 alone. With the model's flag left off for ``missing_last``, or set for ``valid_outside`` before phasing, or left out of the empty-jet words, ``protocol`` fails. An RTL that sets bit 52 from ``damaged_w3_q`` without ``send`` fails ``protocol`` on the new check outside bursts.

We ran the ECO function checks on commit 8c82c3c with the changed patches (``signoff run signoff/tjb_eco1.toml --only lock,design,bench,coverage,mutants -j 4``). The verdict was SIGNOFF PARTIAL, as ``--only`` leaves the layout checks out, and every check that ran passed:

=========  ======  ===================================================================
Check      Result  Figures
=========  ======  ===================================================================
lock       pass    1 of 1
design     pass    14 of 14, twelve bench runs
bench      pass    16 of 16, latency 1,775 cycles, interval 504, 5.9 s of simulation
coverage   pass    lines 99.4% (945 of 951), branches 99.2% (363 of 366)
mutants    pass    27 of 30 (90%) and 19 of 20 control mutants (95%)
=========  ======  ===================================================================

``reset_core`` checked 951 jet words, seven of them in the two cut bursts. The sign-off's bench check (``--only bench``) on the same copy with the release-1.0 RTL in place of the patched RTL failed in two runs. ``protocol`` had 16 errors, each in bit 52 alone, and ``reset_core`` had one, word 0 of the damaged cut burst in cycle 248,215 (expected 0015856a9e603826, got 0005856a9e603826, so bit 52 alone). The clean cut burst passed there, because release 1.0 cuts a burst in the same cycle. In our own Verilator build of the patched bench and RTL, case files with the cut predicted one cycle early made ``reset_core`` fail because ``jet_valid`` was still high on the first word expected cut. With the cut one cycle late it failed because ``jet_valid`` was already low on the last word expected sent.

Not covered:

* The sign-off's mutants on the patched RTL (default draw, on the copy of ECO 1's tree) caught 27 of 30 and 19 of 20 control mutants, and the four survivors are the release's default survivors 14, 21, 30 and 101 (table above), one line lower in ``tjb_ingest.v`` for mutant 21. No mutant of the new logic was drawn.
* Two mutants of the flag logic can't be seen at the ports: ``damaged_w2_q`` left out of the reset, and the ``valid_outside`` term without its phasing condition. In both the stale or wrong value is overwritten at window cycle 0 or at the phasing word before any event that carries it is sent.
