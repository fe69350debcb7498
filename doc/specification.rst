Track-jet builder specification
===============================

The track-jet builder (``tjb``) is the per-sector clustering stage of the Level-1 trigger correlator. One flat ASAP7 hard macro takes the tracks of a phi sector, builds a six-nearest-neighbour graph, scores its edges with an INT8 network, merges the accepted edges into clusters and sends the eight highest-pT jets of every event. The correlator carries nine instances. The block runs at 1.122 GHz (0.891 ns, 28 times the 40.08 MHz bunch-crossing clock) and holds five SRAM macros and about 76,000 standard cells after synthesis, which grow to about 88,000 in the final layout with the clock trees and the hold buffers. What is seen at the ports and registers is in the interface note, which this document does not repeat.

Event frame
-----------

Events arrive on a fixed frame of 504 cycles. A free-running window counter (0 to 503) is phased by the first ``trk_first`` after the core reset, and every window after that is an event. Each event passes through four windows at fixed offsets, so the latency never depends on the data.

======  ==============================================================  ==========================================
Window  Work on the event                                               Resources
======  ==============================================================  ==========================================
W0      ingest of up to 32 track words                                  track buffer write port
W1      candidate stream, graph builder, node pass, neighbour sum       track buffer read, neighbour list (own
                                                                        parity), MAC lanes, embedding RAM write
W2      edge pass, threshold, union-find                                neighbour list (other parity), embedding
                                                                        RAM read, MAC lanes, label table
W3      end of union-find, label snapshot, jet build, sort, output      label table, track buffer read, jet output
======  ==============================================================  ==========================================

In one window the MAC lanes run the node pass of the event in W1 and then the edge pass of the event in W2, so they carry exactly one event of work (9,600 MACs) per window. Until the counter is phased, the scheduled units see a window cycle that matches no entry of the reservation table, so no job starts before phasing and none runs on into the first window. Events are numbered from 0 after phasing, and event ``e`` uses track-buffer slot ``e mod 4`` and neighbour-list and embedding parity ``e mod 2``.

Reservation table
~~~~~~~~~~~~~~~~~

Window cycles are those of the internal counter, one cycle after the pins. ``G`` is the number of edge groups, ``ceil(192 / MAC_LANES)``: 9 at 22 and 23 lanes, 8 at 24 to 27, 7 at 28. Every shared port has the fixed ranges below, and no two users claim one port in one cycle. The top level flags any overlap in ``STATUS.schedule_error``, which every testbench run checks.

=======================  ======  ===================================  ======  ==================================
Port                     Access  User                                 Event   Window cycles (requests)
=======================  ======  ===================================  ======  ==================================
track buffer             write   ingest                               W0      each word 1 cycle after arrival
track buffer             read    candidate stream                     W1      4 to 171
track buffer             read    jet build                            W3      176 to 207
weight RAM               read    set parameters (word 11)             W1      30
weight RAM               read    weight sequencer, node pass          W1      44 to 127
weight RAM               read    weight sequencer, edge pass          W2      116 to 519 (wraps to 15 of the
                                                                              next window at 22 and 23 lanes)
weight RAM               write   ring station, unguarded sets         any     any ``ring_clk`` cycle
neighbour list, parity   write   graph builder                        W1      52 to 199
of W1
neighbour list, parity   read    neighbour sum                        W1      208 to 439
of W1
neighbour list, parity   read    edge operand loader                  W2      84 to 479
of W2
embedding RAM, W1 half   write   neighbour sum                        W1      208 to 479
embedding RAM, W2 half   read    edge operand loader                  W2      84 to 479
MAC lanes                        node pass, groups 0 and 1            W1      56 to 127
MAC lanes                        edge pass, groups 0 to G-1           W2      128 + 44g to 171 + 44g
label table                      union-find                           W2-W3   first edge (170 of W2 or later)
                                                                              to 159 of W3
label table                      snapshot and clear                   W3      160
jet output registers             jet sort                             W3      loaded at 254 to 261
=======================  ======  ===================================  ======  ==================================

The candidate stream is the only reader of the track buffer in W1. It reads eight pre-pass rows (0 to 7) at cycles 4 to 11, and then four passes of 32 rows, pass p at cycles ``12 + 40p + j`` for row j. Read data reach the distance lanes and the MAC array four cycles after the request (three in the wrapper, one broadcast register). The MAC lanes take their node-pass operands from this stream: group 0 (nodes 0 to MAC_LANES-1) from pass 0, at cycles 16 to 47, and group 1 from pass 1, at cycles 56 to 87. Group 1 starts at cycle 92.

The union-find must be done before the snapshot at cycle 160 of W3. With every one of the 192 edges accepted, the first edge reaches the queue at about cycle 176 of W2 and the last merge ends 384 cycles of union-find work later, near cycle 64 of W3, which leaves about 95 cycles of margin at any lane count. The next event's first edge can't arrive before cycle 170, after the clear at 160.

Latency
~~~~~~~

The first jet word is loaded into the output register at W3 cycle 254 and is on the pins one cycle later. Counting the pin register at the input, the first jet word is on the pins 1,768 cycles after the first track word and the last at 1,775. The latency is therefore 1,775 cycles for every event, 241 cycles inside the 2,016 allowed.

Units
-----

==================  ================================================================  ====================
Module              Function                                                          Clock
==================  ================================================================  ====================
``tjb_ingest``      pin registers, stream decode, protocol checks, track-buffer       ``clk``
                    writes, error counters
``tjb_frame``       window counter, phasing, per-window event valid, slot and track   ``clk``
                    count
``tjb_graph``       candidate stream, eight ``tjb_dist_lane``, neighbour-list writes  ``clk``
``tjb_mac_array``   ``MAC_LANES`` ``tjb_mac_lane``, weight sequencer and broadcast,   ``clk``
                    node operand capture, edge operand loader, score chain,
                    threshold
``tjb_aggregate``   32 x 48-bit node-embedding register file, neighbour sum,          ``clk``
                    embedding RAM writes
``tjb_union_find``  edge queue, 32 x 5-bit label table, snapshot                      ``clk``
``tjb_jet_build``   per-label pT sum, track count and leading track                   ``clk``
``tjb_jet_sort``    eight-entry insertion sort, jet output registers                  ``clk``
``tjb_config``      core half of the settings transfer, per-window set numbers,       ``clk``
                    status bundle
``tjb_ring``        ring station, registers, guard, weight writes                     ``ring_clk``
==================  ================================================================  ====================

The memories, clock gates and synchronizers sit behind the wrappers ``tjb_trk_buf``, ``tjb_nl_ram``, ``tjb_emb_ram``, ``tjb_wt_ram``, ``tjb_clock_gate`` and ``tjb_sync``.

Graph builder
~~~~~~~~~~~~~

Each distance lane holds one query track while the candidates of the event stream past. Lane q serves track ``8p + q`` in pass p. It loads its next query from the stream as row ``8(p + 1) + q`` passes in pass p, and its first from the pre-pass. The datapath is subtract, square, add, and compare with insert, in four stages, and the sorted six-entry list is written to the neighbour-list RAM after the pass. A candidate enters only when its distance is strictly smaller than an entry, so of equal distances the lower index stays first, and rows at or above the event's track count and the query itself are skipped.

The neighbour-list word holds the six 5-bit indices (entry k at bits ``5k + 4`` to ``5k``) and the valid mask (entry k at bit ``30 + k``). Invalid entries hold index 0, and bits 45 to 36 are zero.

Edge scorer
~~~~~~~~~~~

The MAC lanes run in lockstep. Every lane does one signed 8 x 8 multiply and a 20-bit accumulate per cycle, and all lanes use the same weight in the same cycle. A lane's pipeline is operand select, multiply, accumulate and requantize, and a neuron's bias enters as the accumulator's start value (bias x 256).

* Node pass. One lane per node computes the six embedding outputs from the six features, o-major (36 MACs per group, bias at the first MAC of each neuron). Two groups cover 32 nodes at any lane count from 22 to 28.
* Neighbour sum. ``tjb_aggregate`` keeps the node embeddings of the W1 event in a register file, adds each node's and those of its valid neighbours one per cycle, requantizes and writes the result to the embedding RAM.
* Edge pass. One lane per edge runs the 10-input, 4-hidden network, 40 hidden MACs followed by the 4 score MACs, in a group of 44 cycles with no bubble. Edge ``e = 6i + k`` (query i, list entry k) runs in group ``e / MAC_LANES`` on lane ``e mod MAC_LANES``, and slots beyond edge 191 are invalid.
* Operand loading. Each lane has a next-operand bank that the loader fills during the group before, from the embedding RAM (``g[i]`` once per query, ``g[j]`` once per edge) and the neighbour-list RAM. At 28 lanes a group needs at most 34 reads in its 44 cycles. Group 0 is loaded during cycles 84 to 127.
* Scores leave the lanes at the end of each group on a lane-to-lane shift chain toward the back end, each with its edge (i, j) and its list entry's valid bit. An edge passes on only when it is valid and its score is above the threshold, and only when the W2 event is a real event.

The weight broadcast is an equal-latency register tree (one register at the RAM and one per group of six lanes), so every lane gets the same weight in the same cycle. Lane-to-lane forwarding would skew the lanes by ``MAC_LANES - 1`` cycles and break the schedule below 24 lanes. With whole node and edge jobs in lockstep, the lane budget is ``72 + 44G`` cycles per window, which fits 504 for 22 to 28 lanes. The top level rejects ``MAC_LANES`` outside 22 to 28 at elaboration.

Union-find
~~~~~~~~~~

Accepted edges enter a queue, because the lanes cannot stall. An edge (i, j) takes two cycles: the first reads both labels and takes the smaller, and the second compares all 32 labels with the larger and writes the smaller into every match. The next edge is read only after the write. The queue depth follows the lane count, ``2 * MAC_LANES - 4`` entries, because the lanes deliver ``MAC_LANES`` edges per 44 cycles and union-find retires 22. With every edge accepted the backlog peaks at 11 entries at 22 lanes, 26 at 24 and 37 at 26, and reaches 46 at 28 lanes. At cycle 160 of W3 the jet builder takes a copy of the 32 labels and the table returns to ``label[i] = i``.

Jets
~~~~

The jet builder reads the W3 event's tracks (cycles 176 to 207), adds each track's pT to its label's sum, counts it and keeps the leading track. The sorter then takes the labels in ascending order and inserts each cluster into an eight-entry list when its sum is strictly greater than an entry's, so of equal sums the lower label stays first. The eight words leave on consecutive cycles.

Memories
--------

=============  ======================  =================================================  ========================
Instance       Macro                   Use                                                Clocks
=============  ======================  =================================================  ========================
``u_trk_buf``  ``fakeregfile_128x64``  track buffer, 4 events x 32 tracks (row            write and read on
                                       ``32 * slot + index``)                             ``clk``
``u_nl_ram0``  ``fakeram_32x46``       neighbour lists of even events                     ``clk``
``u_nl_ram1``  ``fakeram_32x46``       neighbour lists of odd events                      ``clk``
``u_emb_ram``  ``fakeregfile_64x64``   neighbour sums, 2 events x 32 (row                 write and read on
                                       ``32 * parity + index``)                           ``clk``
``u_wt_ram``   ``fakeregfile_128x64``  weights, 8 sets of 16 words                        write on ``ring_clk``,
                                                                                          read on ``clk``
=============  ======================  =================================================  ========================

Each wrapper registers every address, data and enable in flops beside the macro and registers the read data beside it, so a read takes three cycles from request to data. The macros give read data 218 ps after the clock and have only a typical view, so their timing carries a 10% derate. Write and chip enables are ANDed with ``not scan_en`` and with the reset pin of their clock domain at the macro pins (on the single-port neighbour-list RAMs the chip enable, which also qualifies the write). A scan shift therefore never writes a memory. After a shift the request flops in front of each memory hold pattern data, and the reset pins, which must already be low when ``scan_en`` falls, keep that data away from the memories until the synchronized resets have cleared it, so the weights survive a shift and the return to functional mode. For IR analysis each macro draws 2 mW.

The embedding-RAM word holds ``g[i][o]`` at bits ``8o + 7`` to ``8o`` (o = 0 to 5), and bits 63 to 48 are zero.

Clocks, resets and modes
------------------------

=============  ===========================  =====================  ===========
Clock          Period                       Uncertainty (setup,    Source
                                            hold)
=============  ===========================  =====================  ===========
``clk``        0.891 ns                     27 ps, 8 ps            ``clk``
``ring_clk``   10 ns, asynchronous to clk   300 ps, 10 ps          ``ring_clk``
=============  ===========================  =====================  ===========

* The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 5 ns (200 MHz) and ``scan_en`` is 1 by case analysis.
* ``rst_n`` and ``ring_rst_n`` are each synchronized in their own domain by a ``tjb_sync`` and then drive synchronous resets through one registered fan-out stage per unit.
* The core pulls the ring-side settings once per window with a four-phase request and acknowledge. The request carries the status, held in a register that is loaded only when the request is raised and that no reset clears, so a reset of the other side never changes data in flight. The acknowledge data is held the same way on the ring side. The core raises a new request only when the acknowledge is low, and each side drops its half on its own reset, so the two sides come back in step after any reset.
* Clock gates (``ICGx1_ASAP7_75t_L`` in ``tjb_clock_gate``) sit on every MAC lane, every distance lane and the large register files, with the test enable tied to ``scan_en``.
* Full scan uses eight chains. Chains 0 to 6 hold the core-clock flops, stitched by location, and chain 7 holds the ring-clock flops, so no chain mixes clocks. The scan ports stand in the RTL with the outputs tied low, and are stitched in the layout.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

===============================  ==============  =====================================================
Crossing                         Scheme          Notes
===============================  ==============  =====================================================
``rst_n`` to ``clk``             synchronizer    two flops, then the fan-out stage
``ring_rst_n`` to ``ring_clk``   synchronizer    two flops, then the fan-out stage
request, core to ring            synchronizer    two flops
status bundle, core to ring      qualified       captured on the synchronized rising request
acknowledge, ring to core        synchronizer    two flops
settings bundle, ring to core    qualified       captured on the synchronized rising acknowledge
weight RAM                       none            written on ``ring_clk``, read on ``clk``, kept apart
                                                 by the set guard
===============================  ==============  =====================================================

Floorplan
---------

The outline is an L: a bounding box of about 1.6 to 1 with the north-east corner, 30% of the width and 40% of the height, notched for the link-receive block's SerDes macro. The notch holds no rows, cells, wires or supply straps. The L's area is ``1 - 0.3 x 0.4 = 0.88`` of the box. At the planned 54% utilization of the L and the first area estimate, the box is about 190 x 118 um. The outline is fixed from the synthesized area at RTL freeze (below).

* The north-west leg holds the ring station at the west edge and the front end toward the notch: ingest at the notch's inner vertical edge (where the track pins are), the track buffer, the two neighbour-list RAMs, the eight distance lanes and the neighbour sum. The distance lanes span the leg from the ring station to the neighbour-list RAMs, above the weight and embedding RAMs.
* The south leg holds the MAC lanes as vertical strips from the west end eastward. The weight and embedding RAMs sit at the middle of the array's north side, so each broadcast runs half the array each way. They straddle the line of the notch's south edge, half in each leg, and the MAC strips stop below them. Set wholly in the north-west leg, they walled the distance lanes off from the front end and global routing overflowed (run 10).
* The back end (score chain exit, union-find, jet build, sort and output registers) sits at the east end of the south leg under the notch, above the jet pins on the south edge.
* Macro pins (all on one edge, on M4) face the logic that they serve, with a 2 um halo.
* The slice script places every register of the MAC lanes and distance lanes on a site computed from its RTL name (lane index to strip, bit index to row, pipeline stage to column). At least 95% must stay within 2 um of their sites after routing.
* Signals route on M1 to M7. The grid has M1 and M2 rails, M5, M6 and M7 straps, and an M8 and M9 mesh at a 10.8 um pitch that carries the block's supply pins. Each memory has M5 straps of its own across its supply stripes. Static IR drop must stay within 3% per rail.

RTL freeze
~~~~~~~~~~

The RTL is frozen at ``MAC_LANES`` = 22. Synthesis at SS gave 75,796 cells and 11,351 um2 of cells and macros (run 11). The outline was fixed at the freeze from 11,362.7 um2, the area of the same netlist before the last change to the memory enables (measured from the cells' LEF sizes, 0.1% above the figure above). At 54% utilization of the L, with a 1.6 to 1 box rounded to the 2.16 um grid, it gives:

================================  ===========================
Item                              Value
================================  ===========================
Bounding box                      196.56 x 123.12 um
Notch (north-east)                from x 138.24 um, y 73.44 um
Notch share of width and height   29.7% and 40.4%
Area of the L                     21,303 um2
================================  ===========================

The flow takes the area as ``TJB_OUTLINE_AREA`` in the Makefile, so later netlists keep this outline. Later RTL changes need a reason from a report, a review or a failing test.

Size
~~~~

At 22 lanes the synthesized netlist holds 75,796 cells, the five macros included, in 11,351 um2 (run 11). The final layout of run 13 holds 88,019 standard cells, because the clock trees, tie cells and about 8,300 hold buffers (most of them on scan paths) are added after synthesis. The sign-off's size check allows the synthesized netlist at most 1.5 times the 100,000 cells of the locked limits.

The first estimate of 50,000 cells was too low. The graph builder, the jet builder with the sorter, and the neighbour sum came out at about twice their estimates, because each distance lane holds six sorted 23-bit entries, the jet builder a 32 x 61-bit register bank and the neighbour sum a 32:1 read multiplexer. A MAC lane costs about 1,330 cells with its share of loading and broadcast (the MAC array grows from 33,034 cells at 22 lanes to 41,032 at 28 in ``make unit-cells``, 28-lane replay), against about 700 in run 01's estimate, so no lane count from 22 to 28 comes near 50,000.

The table below gives each unit's share. It is printed by ``make unit-cells``, which runs the flow's synthesis (the same settings, libraries at SS and barred cells) with every module instantiated in ``tjb`` kept as a module of its own, here on the frozen RTL (commit 6fbe797) with Yosys 0.69. Cells and area include the modules below each unit, and each memory wrapper holds one macro.

==================  =========  =======  ==========
Module              Instances    Cells  Area (um2)
==================  =========  =======  ==========
tjb_mac_array               1   33,034     4,623.7
tjb_graph                   1   21,345     2,676.5
tjb_jet_build               1    7,562     1,137.5
tjb_aggregate               1    5,209       819.6
tjb_jet_sort                1    4,114       475.3
tjb_union_find              1    3,398       448.2
tjb_ring                    1    1,277       172.2
tjb_ingest                  1      402        56.0
tjb_nl_ram                  2      402       190.3
tjb_config                  1      400        52.7
tjb_emb_ram                 1      292       277.8
tjb_trk_buf                 1      292       323.7
tjb_wt_ram                  1      292       323.7
tjb_frame                   1      198        24.6
tjb_sync                    2        8         1.5
top-level logic             1      304        27.9
total                           78,529    11,631.4
==================  =========  =======  ==========

The units add up to 78,529 cells and 11,631 um2, which is 2,733 cells (3.6%) and 280 um2 more than the flat synthesis. A flat synthesis with the settings of ``make synth``, run beside it on the same RTL and tools, gave 75,796 cells and 11,351 um2 again. Flattening lets synthesis propagate constants, remove unused outputs and merge logic across unit boundaries, which a kept boundary prevents, so the table gives the shares and the flat netlist gives the size.

Timing budgets
--------------

* Track input 400 ps and jet output 355 ps, counted from the mean clock arrival at the port registers, and 5 ns each way on the ring.
* Scan ports: 300 ps each way in ``func`` and 2 ns in ``shift`` (40% of the 5 ns shift period), against ``clk`` for chains 0 to 6 and ``ring_clk`` for chain 7. In ``shift`` the track and jet budgets stay at 400 and 355 ps and the ring budgets are 2 ns.
* Port registers must have clock arrivals within 44.6 ps of their mean (the larger of 5% of the period and 30 ps). The tree aims at 30 ps.
* Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
* SLVT is limited to 25% of the cells.

ECO 1: damaged-event flag
-------------------------

Release 1.1 adds one flag to the jet words. The error counters on the ring count over a whole run, so the jet sorter can't tell an event that lost words to a protocol error from a clean one, and an event that lost every word to ``missing_first`` looks like a sector with no tracks. Bit 52 of every jet word of an event, its empty-jet words included, is 1 when a protocol error was counted in the event's window (interface note, Protocol errors). The change is made as an ECO on release 1.0's final database. The release-1.0 RTL, tests and scripts are not edited, and the RTL, model and test changes are patches in ``eco/`` that the build applies to a copy.

Flag rule
~~~~~~~~~

Once the window counter is phased, every window is an event, and every error is counted in exactly one window cycle. The flag of an event is the OR of the five counters' increments over its window cycles 0 to 503. ``missing_last`` is counted at the end of cycle 503 and so flags the event that it closes, and ``missing_first`` is counted in cycle 0 and so flags the new event. ``valid_outside`` before phasing flags nothing, because no event exists then. Two errors in one event set the same flag, and each is still counted.

Registers and logic
~~~~~~~~~~~~~~~~~~~

The flag travels beside the event's track count, which is already carried from window to window, so the four events in flight each hold one flag bit at every boundary. Five flops are added.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Next state
   * - ``damaged``
     - ``tjb_ingest``
     - at window cycle 0 the ``missing_first`` increment of that cycle, else itself ORed with the window's error increments while phased, and 0 in reset
   * - ``damaged_w1_q``
     - ``tjb_frame``
     - ``damaged`` at window cycle 0, like ``tracks_w1_q``, and 0 in reset
   * - ``damaged_w2_q``
     - ``tjb_frame``
     - ``damaged_w1_q`` at window cycle 0, and 0 in reset
   * - ``damaged_w3_q``
     - ``tjb_frame``
     - ``damaged_w2_q`` at window cycle 0, and 0 in reset
   * - ``data_q[52]``
     - ``tjb_jet_sort``
     - ``send`` AND ``damaged_w3_q`` in every cycle, like bits 51:0

* In window cycle 0, ``damaged`` still holds the event that is leaving W0, with the errors of its cycle 503, so ``tjb_frame`` takes it into ``damaged_w1_q`` on the same edge as the track count. This is the rule that ``word_count`` and ``tracks_w1_q`` already follow.
* The jet words of the W3 event leave at window cycles 254 to 261. ``damaged_w3_q`` is loaded at cycle 0 of that window and holds until the next cycle 0, so all eight words carry the same bit.
* The core reset clears the four flag registers with the rest of their units, and the events in flight are never sent. After a reset ``send`` is 0 until the first event reaches W3, so ``data_q[52]`` reads 0 one cycle after the reset takes effect, as bits 51:0 do.
* ``jet_enable`` at 0 keeps ``send`` low, so an event that is not sent sends no flag either.
* The latency, the interval, bits 51:0 and 63:53, and every register on the ring are unchanged. Bits 63:53 stay zero.

Cost and placement
~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the flow's settings. The cones of the five new registers are copied from that netlist into the release-1.0 database, with their leaves on the existing registers of the same names, and the cell that drives ``jet_data[52]`` in release 1.0 (the output buffer on a tie cell) is joined to the new register. The tie cell is then dead and removed. Each cone repeats its decodes of the window counter (cycle 0, cycle 503 and the output window) rather than sharing the existing gates, whose names synthesis does not keep, so we expect about 40 to 70 new cells, hold buffers aside.

* ``damaged`` goes beside ``u_ingest.event_open`` (about x 109, y 72 um), in the front end at the notch.
* The three frame flags go beside ``u_frame.tracks_w1_q`` to ``tracks_w3_q`` and ``event_w3_q`` (about x 101, y 73 um).
* ``data_q[52]`` goes beside ``data_q[51]`` near the jet pins on the south edge, where the output buffer of ``jet_data[52]`` stands (x 185 um).
* Each new cell is first put at the mean of the pins that it connects, then legalized into free sites with every cell of release 1.0 locked, so no start cell moves. A cone that spans the frame and the back end is therefore spread along its nets. The fill cells are removed before legalization and the free sites are filled again afterwards.
* Each new flop's clock pin joins the leaf net of the core clock tree that clocks its neighbour in the same unit, so the tree gains five sinks and no buffer. The new output register's clock arrival must stay within the port-register skew bar.

Scan
~~~~

The new flops are scan flops (``SDFHx1``) and join the core-clock chains. Release 1.0's core chains hold 2,240, 2,241, 2,241, 2,240, 2,241, 2,243 and 2,241 flops (chains 0 to 6). A chain is stitched by location, so a new flop joins a chain that has a flop near it. Each new flop goes to the shortest chain with a flop within 20 um of it, counting the flops already added, and is inserted after that chain's nearest flop, so one existing scan-in pin per new flop is reconnected. Five flops can't bring seven chains with a spread of three flops within one flop of each other. The rule keeps the longest chain's length where a shorter chain is near, and the record gives the new lengths. A chain of odd length delivers its bits inverted at ``scan_out``, so the chains that change length change parity, and the integration notes give the new table.

Routing and sign-off
~~~~~~~~~~~~~~~~~~~~

* Only the changed nets are routed, and every net that the route does not need keeps its wires. The router's repair rips up any loaded net that meets a marker, and a route of the loaded release-1.0 database stops with DRT-1231 where a routing tile's edge falls between a pin's wire joint and its access points (run 14). The changed nets are therefore routed in a scratch block read from the edited database's DEF. With wires in the block, the router's first three passes are incremental: they keep every net that has wires and route only the nets without them, and the route ends after them, before any repair pass. The nets with a pin joint on a tile edge of those passes are held as special wires in the scratch block, so no tile meets such a joint, and the stage stops if a kept net's wires come out of the route changed. The routed wires are copied into the edited database, and the router's checker reads that database afresh. Every net that a marker of the scratch route or a new marker of the checker names loses its wires and is routed again in the next round, while every other net keeps the wires that it has, for at most six rounds. The stage records the nets rerouted and the route's time.
* The five clock leaf nets that gain a sink lose their wires and are routed again. The stage reports the clock arrival of every sink on them, and of every port register, before and after the ECO.
* New nets longer than the repair's limits get buffers from a repair run on the ECO database. The release-1.0 database has no slew, capacitance or timing miss, so that repair acts only where the ECO made one, and its buffers count among the cells added.
* The ECO has its own sign-off configuration with the same locked limits, a ``[frozen]`` table whose start is release 1.0's final database, and goals for the cells added and the nets rerouted. At most 80 cells are added, which covers the cones' 40 to 70 cells and a few hold buffers, and only the tie cell is removed. No cell is moved or resized. At most 1,750 nets are routed again, 2% of the block's 87,654 nets, which covers the changed nets and the nets that the rounds' markers name. The bench runs the patched testbench on the patched RTL and on the ECO's netlist, and the equivalence checks compare the ECO's netlist with the patched RTL.
* The structure check's list of constant outputs loses ``jet_data[52]``.
* The hand-off views are written again from the ECO's database, so the Liberty views carry the arc from ``clk`` to ``jet_data[52]`` at every corner.
