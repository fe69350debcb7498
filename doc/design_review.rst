Design review
=============

Findings DR-1 to DR-7 are faults in the plan that were known before design work, each with a concrete failing case. A second reading of the plan and the requirements gave findings R2-1 to R2-3. Finding V-1 is a case on which the interface note and the verification plan gave different outcomes. Findings E1-1 to E1-6 come from a review of the plan for ECO 1 (specification, section ECO 1: damaged-event flag) by a reader who had only the requirements, the specification and the interface note. The test column names the testbench run (``+test=NAME``) or the run record that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - 32 tracks with all 192 edges accepted at 24 lanes. The last merge falls about 30 cycles into the next window, where the labels are read, and the backlog peaks at 26 edges (46 at 28 lanes) while the lanes cannot stall.
     - serious
     - Union-find owns the label table until cycle 160 of W3, after the worst-case last merge near cycle 64. The queue holds ``2 * MAC_LANES - 4`` edges. Overflow and a late merge set sticky flags.
     - ``all_edges`` (full events, threshold -128, flags and ``edge_peak`` read back); reservation table in the specification
   * - DR-2
     - The ring loads set B, selects B and then reloads set A, while an event that took A still reads it for up to about 86 ring cycles. The event mixes old and new weights.
     - serious
     - A set is guarded while selected, while presented to the core, and while the core reports it in use (current selection and the events in W1 to W3). Writes to a guarded set are dropped and counted.
     - ``guard``
   * - DR-3
     - New shifts and threshold written with a new set land between an event's node pass and its edge pass.
     - serious
     - Each weight set carries its own four shifts and threshold (bytes 91 to 95), and one set number taken at the start of W1 fixes the event's whole network.
     - ``set_switch``
   * - DR-4
     - Set 3 is programmed and ``rst_n`` alone is pulsed. The core returns to set 0 while the ring still reads back 3, and no transfer is pending to resend it.
     - serious
     - The core pulls the settings once per window with a four-phase handshake. Both halves return to idle on either reset, the bundles are held in registers that no reset clears, and a new request waits for the acknowledge to be low.
     - ``reset_core``, ``reset_ring``, ``reset_both``
   * - DR-5
     - With lane-to-lane weight forwarding, 22 lanes need 489 cycles against 480, and 20 or 21 lanes have no lockstep schedule.
     - serious
     - The weight broadcast is an equal-latency register tree, and elaboration rejects ``MAC_LANES`` outside 22 to 28.
     - ``all_edges`` at the chosen lane count; lint at 22 and 28 lanes in CI
   * - DR-6
     - An event of 5 tracks. All 192 edge slots are scored, and an invalid slot with a stale index can merge two tracks through an absent one.
     - minor
     - Each score carries its list entry's valid bit, and only valid edges pass the threshold.
     - ``small_events`` (1, 2, 5 and 6 tracks after a full event, threshold -128)
   * - DR-7
     - Functional mode, then a scan shift, then functional mode. The registers in front of the weight RAM present pattern data and write random words.
     - minor
     - Write and chip enables are gated with ``scan_en`` at every macro pin. The shift simulation then showed the first functional edge after a shift writing the word that the last load left in the request flops, so the enables are also gated with their domain's reset pin, which must be low when ``scan_en`` falls.
     - scan shift simulation (own script), shift and return to functional mode
   * - R2-1
     - A ring reset alone while the core runs on set 3. The ring's copy of the sets in use is cleared, and a weight write to set 3 in the first ring cycles after the reset is accepted while live events read set 3.
     - serious
     - The ring reset marks every set in use until the first complete status transfer after it. The transfers run whether or not tracks arrive.
     - ``reset_ring``
   * - R2-2
     - Event 1 of three has no tracks. One reading of the plan sends eight empty-jet words, another sends nothing, and a sorter waiting for eight words from each sector stalls.
     - serious
     - Once the counter is phased every window is an event. A window without ``trk_first`` on cycle 0 has zero tracks and sends eight empty-jet words at the fixed latency.
     - ``protocol`` (empty windows), ``random`` (size 0)
   * - R2-3
     - The ring selects set 3 and ``rst_n`` alone is pulsed, then ``trk_first`` follows at once. If the event latches its set from the old live copy on the same edge that the pulled value is applied, it uses set 0.
     - serious
     - The event entering W1 at a boundary takes the pulled value directly.
     - ``reset_core``
   * - V-1
     - ``rst_n`` alone cuts a settings transfer while the ring holds set 3, and ``trk_first`` follows at once. The interface note says the first transfer after the reset carries the current values, while the verification plan let the event take set 0 or set 3 when the acknowledge of the cut transfer was still high as the pull fell due. A fixed-latency trigger needs one result.
     - minor
     - No RTL change. The 40-cycle hold-off outlasts the acknowledge of the cut transfer, so the first request rises 44 cycles after ``rst_n`` rises and the core holds the answer within 91 cycles, long before the event's first boundary at 508 cycles or more. The event takes the set that the station holds when it answers that request (interface note, Resets), and the bench expects that one set.
     - ``reset_core`` (``rst_n`` in each of 102 cycles across a transfer, one set expected)
   * - Skew bar
     - Raised as a minor finding on the port-register skew bar. The bar for ASAP7 is the larger of 5% of the period and 30 ps, which is 44.6 ps at 0.891 ns, so the plan's figure stands.
     - none
     - The clock tree aims at 30 ps for margin.
     - sign-off ``clocks`` check
   * - E1-1
     - Before phasing, a word without ``trk_first`` is sampled at the free-running cycle 0. Read by the rule order, it counts as ``missing_first``, whose row had no phasing condition, and the plan's cycle-0 branch would set the flag, which could then reach event 0.
     - serious under that reading
     - ``missing_first`` counts only once the counter is phased, as the RTL already did, and every word without ``trk_first`` before phasing is ``valid_outside`` and flags nothing. The flag loads the ``missing_first`` increment of cycle 0, which is 0 on the phasing word, and is set by other errors only while phased.
     - ``protocol`` (stray words before phasing, one at a free-running window boundary, event 0 unflagged)
   * - E1-2
     - ``rst_n`` falls during an event's burst of jet words. The reset takes effect three cycles later, so some words of the event are on the pins, with their flag, although the note said that events in flight at the reset are never sent.
     - minor
     - The interface note now says that an event in flight when the reset takes effect is not sent, and that words of a burst already on the pins at that moment stay as sent. Release 1.0 behaves the same.
     - ``reset_core`` (a core reset that cuts the burst of a damaged event after five words and of a clean event after two)
   * - E1-3
     - The cone of ``data_q[52]`` runs from the window counter and ``damaged_w3_q`` in the frame (about x 101, y 73 um) to the jet pins at x 185 um on the south edge, some 150 um, and the plan counted no repeaters.
     - minor
     - The ECO stage gives every new net the wire capacitance of its half-perimeter and runs the repairs on the ECO database, whose start has no miss. Their buffers count among the cells added.
     - ECO stage log and the ECO's sign-off ``slack`` and ``electrical`` checks (runs/16)
   * - E1-4
     - Four new flops lie within 9 um of each other, and sending them to four chains stitched by location would cross the die. With some chain lengths the five-shortest rule also fails to reduce the spread.
     - minor
     - The chain lengths are listed. Each new flop goes to the shortest chain that has a flop within 20 um of it, after that chain's nearest flop.
     - ECO stage log (chain lengths before and after) and the scan shift simulation on the ECO's database
   * - E1-5
     - The plan kept every other wire yet destroyed the wires of the nets that DRT-1231 names. The clock leaf nets that gain a sink are rerouted too, which moves the arrivals of their other sinks, port registers among them.
     - minor
     - The plan now says which nets lose their wires and why. The clock leaves are routed again, and their sinks' arrivals and the port-register skew are reported after the ECO.
     - ECO's sign-off ``clocks`` check and own clock report (runs/16)
   * - E1-6
     - Release 1.0's Liberty views show ``jet_data[52]`` as an output driven by a tie cell, with no arc from ``clk``, so the top level would never time bit 52.
     - minor
     - The hand-off views are written again from the ECO's database.
     - ``make views`` on the ECO's database
