Track-jet builder interface
===========================

The track-jet builder takes the tracks of one phi sector on a stream, builds a six-nearest-neighbour graph, scores its edges with a small INT8 network, merges the accepted edges into clusters and sends out the eight highest-pT clusters of every event as jet words. This note gives everything that is seen at the ports and registers. The internal organization is in the specification.

Ports
-----

==================  ===  =====  ============  ==========================================
Port                Dir  Width  Clock         Function
==================  ===  =====  ============  ==========================================
``clk``             in   1                    core clock, 1.122 GHz (0.891 ns)
``rst_n``           in   1      async         core reset, active low
``trk_valid``       in   1      ``clk``       track word present
``trk_first``       in   1      ``clk``       first word of an event
``trk_last``        in   1      ``clk``       last word of an event
``trk_data``        in   64     ``clk``       track word
``jet_valid``       out  1      ``clk``       jet word present
``jet_first``       out  1      ``clk``       first of the eight jet words
``jet_last``        out  1      ``clk``       last of the eight jet words
``jet_data``        out  64     ``clk``       jet word
``ring_clk``        in   1                    register ring clock, 100 MHz, asynchronous
``ring_rst_n``      in   1      async         ring reset, active low
``ring_in_valid``   in   1      ``ring_clk``  ring word present
``ring_in_data``    in   48     ``ring_clk``  ring word
``ring_out_valid``  out  1      ``ring_clk``  ring word present
``ring_out_data``   out  48     ``ring_clk``  ring word
``scan_en``         in   1                    scan shift enable, 0 in functional mode
``scan_in``         in   8                    scan chain inputs
``scan_out``        out  8                    scan chain outputs
==================  ===  =====  ============  ==========================================

Every input is sampled by a register at its pin on the rising edge of its clock, and every output comes from a register. Neither stream has back-pressure, because the trigger runs at a fixed latency.

Cycles are counted on ``clk``. Cycle 0 of an event is the cycle in which its ``trk_first`` word is on the pins. The cycle after it is window cycle 0 inside the block, because the pin register adds one cycle.

Track stream
------------

A track word is qualified by ``trk_valid``. Words without ``trk_valid`` are ignored, whatever ``trk_first`` and ``trk_last`` say.

=========  =======  ========  ====================================
Bits       Field    Type      Meaning
=========  =======  ========  ====================================
13:0       pt       unsigned  transverse momentum
24:14      eta      signed    pseudorapidity
35:25      phi      signed    azimuth within the sector, wraps
45:36      z0       signed    longitudinal impact parameter
49:46      quality  unsigned  track quality
63:50               reserved  ignored
=========  =======  ========  ====================================

Events are framed by a free-running window counter of 504 cycles (18 bunch crossings). The counter runs from the end of the core reset, and the first word with ``trk_valid`` and ``trk_first`` after the reset phases it: that word's window cycle becomes 0. From then on every window is an event. An event's words must start with ``trk_first`` exactly on window cycle 0, and may come with gaps up to window cycle 503. The word with ``trk_last`` closes the event. An event holds up to 32 words, numbered from 0 in arrival order, and the number of the word is the track index used below.

A window without a ``trk_first`` on cycle 0 is an event with no tracks, and it sends eight empty-jet words at the normal latency.

Protocol errors
~~~~~~~~~~~~~~~

Every error drops the word concerned and adds one to an 8-bit counter that wraps at 256. The counters are read on the ring (register ``ERRORS0`` and ``ERRORS1``) and are cleared only by the core reset. The rules are applied in this order to each word with ``trk_valid``:

.. list-table::
   :header-rows: 1
   :widths: 16 40 24 20

   * - Counter
     - Case
     - Outcome
     - Event flagged (bit 52)
   * - ``first_off_frame``
     - ``trk_first`` on any window cycle but 0, once the counter is phased
     - word dropped, the open event (if any) goes on
     - the window's event, open or not
   * - ``missing_first``
     - a word without ``trk_first`` on window cycle 0, once the counter is phased
     - word dropped, the window is an event with no tracks
     - the window's event
   * - ``extra_word``
     - a word of an open event that already holds 32 words
     - word dropped; a ``trk_last`` on it still closes the event
     - the open event
   * - ``valid_outside``
     - a word without ``trk_first`` while no event is open, including before the counter is phased
     - word dropped
     - the window's event once the counter is phased, none before
   * - ``missing_last``
     - an event still open at the end of window cycle 503
     - counted once, the event closes with the words it holds
     - the event that it closes

Each error is counted in the window cycle in which its word is sampled, and ``missing_last`` in cycle 503. Once the counter is phased, every window is an event and every counted error flags the event of the window in which it is counted: bit 52 of each of that event's eight jet words is 1. The open event is always the window's event, because an event closes at the latest at the end of its window. The flag marks the event as damaged, and the counters give the cause. It follows these rules:

* Two or more errors in one event set the flag once, and each error is still counted.
* ``missing_last`` is counted at the end of cycle 503 and flags the event that it closes. ``missing_first`` is counted in cycle 0 and flags the new window's event, so a first word that arrives a cycle late flags only its own window's event. One that arrives a cycle early (``first_off_frame`` in cycle 503) flags the window in which it arrives, and its event's later words flag the next window too, through ``missing_first`` or ``valid_outside``.
* Words after an event's ``trk_last`` in the same window are counted in ``valid_outside`` and flag that event.
* Before the counter is phased no event exists. Every word without ``trk_first`` is then counted in ``valid_outside``, whatever the free-running cycle, and flags nothing, so the first event starts unflagged.
* A word sampled while the core reset is in effect is neither counted nor flagged. The events after the reset start unflagged. An event in flight when the reset takes effect is not sent. If that moment falls inside its burst of jet words, the words already on the pins stay as sent, with their flag, and the rest are not sent.
* An event whose words are not sent (``CTRL.jet_enable`` at 0) sends no flag either.

A word with both ``trk_first`` and ``trk_last`` on window cycle 0 is an event of one track.

Jet stream
----------

Every event sends exactly eight jet words on consecutive cycles, highest summed pT first. ``jet_first`` marks the first word and ``jet_last`` the eighth. The first word of the event whose ``trk_first`` was on the pins in cycle 0 is on the jet pins in cycle 1,768 and the last in cycle 1,775, so the latency from the first track word to the last jet word is exactly 1,775 cycles for every event, against the 2,016 allowed. Events follow every 504 cycles, and ``jet_valid`` is low between them. Between bursts ``jet_data`` is zero, except in the one cycle after a core reset has cut a burst (see Protocol errors).

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
18:0       pt_sum       sum of the cluster's track pT, unsigned
29:19      eta          eta of the leading track
40:30      phi          phi of the leading track
46:41      tracks       number of tracks in the cluster, 1 to 32
51:47      label        lowest track index in the cluster
52         damaged      1 when a protocol error was counted in the event's
                        window (see Protocol errors), the same in all eight
                        words
63:53                   zero
=========  ===========  ====================================================

Bit 52 is added by release 1.1. Release 1.0 sends it as 0.

A jet is a cluster of at least one track. The leading track is the one with the highest pT, and of equal pT the lower index. Jets are ordered by descending ``pt_sum``, and of equal sums by ascending ``label``. An event with fewer than eight clusters fills the remaining words with the empty-jet word, which is zero apart from bit 52. The empty word is the only word with ``tracks`` equal to 0, so a damaged event with no clusters sends eight words with only bit 52 set.

When ``CTRL.jet_enable`` is 0 for an event (as sampled when it reaches its output window), its eight words are not sent and ``jet_valid`` stays low. Events that were in flight when the core reset was asserted are never sent.

Function
--------

All arithmetic below is exact integer arithmetic, and the block reproduces it bit for bit. ``n`` is the number of tracks in the event, and the tracks are indexed 0 to n-1.

Neighbour graph
~~~~~~~~~~~~~~~

For each pair of tracks i and j (i not equal to j), the distance is

* ``deta = eta_i - eta_j`` (12-bit signed, exact),
* ``dphi = ((phi_i - phi_j + 1024) mod 2048) - 1024`` (wrapped into 11-bit signed),
* ``dr2 = deta * deta + dphi * dphi`` (23-bit unsigned, exact).

The neighbour list of track i holds its six nearest tracks in ascending ``dr2``. A candidate j enters the list only when its distance is strictly smaller than an entry's, and the candidates are taken in ascending index, so of equal distances the lower index comes first. A track is never its own neighbour. With fewer than seven tracks the list holds n-1 entries, and the others are invalid. Each list entry k (0 to 5) gives an edge (i, j, valid).

Node features and embedding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each track gives six signed 8-bit features:

=====  ==========================================  =====================
Index  Feature                                     Range
=====  ==========================================  =====================
0      ``pt >> 7``                                 0 to 127
1      ``eta >> 3`` (arithmetic)                   -128 to 127
2      ``phi >> 3`` (arithmetic)                   -128 to 127
3      ``z0 >> 2`` (arithmetic)                    -128 to 127
4      ``quality * 8``                             0 to 120
5      ``min(pt >> 5, 127)``                       0 to 127
=====  ==========================================  =====================

Every neuron uses the same requantization. For an accumulator value ``a`` and a shift ``s`` (0 to 15),

* ``r = a`` for ``s = 0``, else ``r = floor((a + 2^(s-1)) / 2^s)`` (arithmetic shift with round-half-up),
* ``q = min(max(r, 0), 127)`` (saturation to signed 8 bits followed by ReLU).

A neuron with bias ``b`` and weights ``w[t]`` over inputs ``x[t]`` computes ``a = b * 256 + sum(w[t] * x[t])``. All weights, biases and inputs are signed 8-bit. No accumulator can leave the 20-bit signed range, so none wraps.

* Node embedding: ``h[i][o] = q(B1[o] * 256 + sum over t of W1[o][t] * f[i][t], shift_node)`` for o = 0 to 5.
* Neighbour sum: ``g[i][o] = q(h[i][o] + sum of h[j][o] over the valid neighbours j of i, shift_sum)``. It has no bias.
* Edge inputs: for an edge (i, j), ``x = (g[i][0], ..., g[i][5], g[j][0], ..., g[j][3])``.
* Hidden layer: ``u[m] = q(B2[m] * 256 + sum over t < 10 of W2[m][t] * x[t], shift_hidden)`` for m = 0 to 3.
* Score: ``score = q(B3 * 256 + sum over m of W3[m] * u[m], shift_score)``, 0 to 127.

An edge is accepted when it is valid and ``score > threshold``, with ``threshold`` signed, so a threshold of -128 accepts every valid edge.

Clusters and jets
~~~~~~~~~~~~~~~~~

The clusters are the connected components of the tracks under the accepted edges, and each is labeled by its lowest track index. A track with no accepted edge is a cluster of its own. Each cluster gives one jet as described under Jet stream.

Weight sets
-----------

The weight RAM holds eight weight sets of 16 words of 64 bits (128 bytes). Byte b of set s lies in word ``s * 16 + b / 8`` at bits ``8 * (b mod 8) + 7`` down to ``8 * (b mod 8)``. Unlisted bytes are ignored.

==========  =================================  ==========================================
Bytes       Content                            Order
==========  =================================  ==========================================
0 to 41     node neurons o = 0 to 5            byte 7o is B1[o], bytes 7o+1 to 7o+6 are
                                               W1[o][0] to W1[o][5]
42 to 85    hidden neurons m = 0 to 3          byte 42+11m is B2[m], bytes 43+11m to
                                               52+11m are W2[m][0] to W2[m][9]
86 to 90    score neuron                       byte 86 is B3, bytes 87 to 90 are W3[0] to
                                               W3[3]
91          ``shift_node``                     bits 3:0
92          ``shift_sum``                      bits 3:0
93          ``shift_hidden``                   bits 3:0
94          ``shift_score``                    bits 3:0
95          ``threshold``                      signed
==========  =================================  ==========================================

Each event uses one set for its whole network, shifts and threshold. The set is the value of ``CTRL.set`` that the core last pulled before the event entered its second window (see Settings transfer). A write to a set that is guarded is dropped and counted in ``STATUS.dropped_writes``. A set is guarded while it is the ring's ``CTRL.set``, while it is the value last presented to the core, and while the core reports it in use. The core reports in use the set that it last pulled and the set of every event in its second, third and fourth window. After a ring reset, every set is guarded until the first status transfer after that reset has completed. Load the weights after ``rst_n`` has risen and ``STATUS`` bit 8 reads 1. Writes before that are dropped.

Register ring
-------------

The register ring carries 48-bit words through a chain of stations, one of them this block.

=======  ==========  =================================================================
Bits     Field       Meaning
=======  ==========  =================================================================
31:0     data        write data, or read data on the way back
39:32    address     register address
40       write       1 for a write, 0 for a read
41       done        set by the station that served the word
47:42    hops        stations still to pass before the addressed one
=======  ==========  =================================================================

A word with ``ring_in_valid`` is handled as follows and leaves on ``ring_out`` two ``ring_clk`` cycles after it was sampled, in order:

* ``done`` set: passed on unchanged.
* ``hops`` not zero: passed on with ``hops`` less one.
* ``hops`` zero: served. A write updates the register, a read replaces ``data`` with the register's value, and the word is passed on with ``done`` set and ``hops`` zero.

Register map
~~~~~~~~~~~~

Reads of unlisted addresses return zero, and writes to them and to read-only registers are ignored (the word still comes back with ``done`` set). Bits outside the listed fields read 0, and writes to them are ignored.

=======  ============  ====  =======  ==================================================================
Address  Name          Type  Reset    Fields
=======  ============  ====  =======  ==================================================================
0x00     ``ID``        ro    --       0x544A4201
0x01     ``CTRL``      rw    0x8      bits 2:0 ``set`` (weight set for new events), bit 3
                                      ``jet_enable``
0x02     ``WADDR``     rw    0        bits 6:0 weight word address (``set * 16 + word``)
0x03     ``WDATA_LO``  rw    0        bits 31:0 of the next weight word
0x04     ``WDATA_HI``  rw    0        bits 63:32 of the next weight word; a write of it writes the
                                      word, then ``WADDR`` advances by one (127 wraps to 0)
0x05     ``STATUS``    ro    --       bits 7:0 sets reported in use, bit 8 a status transfer has
                                      completed since the ring reset, bit 9 ``edge_overflow``, bit 10
                                      ``schedule_error``, bits 16:11 ``edge_peak``, bits 31:24
                                      ``dropped_writes``
0x06     ``ERRORS0``   ro    --       bits 7:0 ``missing_first``, 15:8 ``missing_last``, 23:16
                                      ``extra_word``, 31:24 ``first_off_frame``
0x07     ``ERRORS1``   ro    --       bits 7:0 ``valid_outside``
=======  ============  ====  =======  ==================================================================

* A write of ``WDATA_HI`` writes ``{WDATA_HI, WDATA_LO}`` into weight word ``WADDR`` in the same ring cycle, unless the word's set (``WADDR`` bits 6:4) is guarded, in which case it is dropped and ``dropped_writes`` (8 bits, wraps) counts it. ``WADDR`` advances in both cases.
* ``STATUS`` bits 7:0 read all ones until a status transfer has completed after the ring reset.
* ``edge_overflow`` (sticky) is set if an accepted edge ever found the union-find queue full, and ``edge_peak`` is the largest queue occupancy seen. ``schedule_error`` (sticky) is set if two users ever claimed one memory port in one cycle or the union-find was still busy when its labels were taken. Neither can happen by design, and they are there for test. All three, and the error counters, are the values of the last status transfer, and the core reset clears them.
* ``STATUS`` bits 16:9, ``ERRORS0`` and ``ERRORS1`` are undefined until the first status transfer after power-up.
* The weight RAM has no reset and no read-back. The core reset and the ring reset leave its contents.

Settings transfer
~~~~~~~~~~~~~~~~~

Once in every window a four-phase transfer falls due at window cycle 8 of the free-running counter (phased or not). It starts then if the previous transfer has ended and the acknowledge is low, and otherwise as soon as both hold, within the same window. The cycle of the phasing word is window cycle 0, so no transfer falls due in it. The core raises no request in the first 40 cycles after its reset ends, and a transfer that falls due in them starts when they have passed. In the transfer the core raises a request with its status (sets in use, error counters, flags), the ring station answers with ``CTRL.set`` and ``CTRL.jet_enable``, and both halves then return to idle. The core applies the pulled settings at the next window boundary: the event entering its second window takes the pulled set. A transfer takes about 8 ring cycles, so it ends well inside the window. After the core reset the core uses set 0 with the jet output enabled until its first transfer completes.

Resets
------

==================  ========================  ==============================================================
Reset               Minimum length            Effect
==================  ========================  ==============================================================
``rst_n`` low       8 ``clk`` cycles          clears the core: the window counter becomes unphased, events
                                              in flight are dropped (their jets are never sent), the error
                                              counters, flags and pulled settings return to reset values,
                                              and the core half of the settings transfer returns to idle.
                                              The ring side and the weight RAM are untouched.
``ring_rst_n`` low  4 ``ring_clk`` cycles     clears the ring station: ``CTRL``, ``WADDR``, ``WDATA_LO``,
                                              ``WDATA_HI`` and ``dropped_writes`` return to reset values,
                                              every set is guarded until the next status transfer, words
                                              on the ring are dropped and ``ring_out_valid`` is low, and
                                              the ring half of the transfer returns to idle. The core goes
                                              on with the settings it last pulled until the next transfer,
                                              at most one window after the reset ends, which carries
                                              ``CTRL``'s reset value (set 0, output enabled).
==================  ========================  ==============================================================

No port accepts a transfer while the logic behind it is in reset. A reset is synchronized in its own clock domain, so it takes effect and ends three cycles of that clock after its pin changes. The first track word accepted after ``rst_n`` rises is the one sampled at the fourth rising edge of ``clk`` after the rise, and the first ring word accepted after ``ring_rst_n`` rises is the one sampled at the fourth rising edge of ``ring_clk``. Words before them are ignored and not counted. Either reset may come at any time, alone or with the other, and the two halves of the settings transfer come back in step, so the first transfer after any reset carries the current values.

A core reset alone may cut a settings transfer in any of its cycles. The ring drops the acknowledge of the cut transfer within about 45 ns of the fall of ``rst_n``, before the hold-off ends, so the first request after the reset always rises 44 cycles after ``rst_n`` rises and is never held over to a later window. The core holds the answer at most 91 cycles after the rise (104 with a metastable sample in both synchronizers), and the first window boundary of any event after the reset comes at least 508 cycles after the rise. An event whose ``trk_first`` is on the pins within 34 cycles of the rise therefore takes the ``CTRL.set`` that the station holds when it answers the first request after the reset. A later event takes the last transfer before its second window, as usual. No event after a core reset takes the reset value (set 0) unless the station answers with it, which needs a ring reset or a ``CTRL`` write near that request (see Where requests meet).

A low ``ring_rst_n`` blocks the weight RAM's write port at once, before the reset takes effect in the station. A weight write whose ``WDATA_HI`` word is sampled in the two ``ring_clk`` cycles before ``ring_rst_n`` falls, or after the fall but before the reset takes effect, can therefore be lost or leave its word undefined, and must be written again.

Where requests meet
-------------------

* A ring write of ``CTRL.set`` and a transfer in flight: the transfer carries the value that the station held when it saw the request, and the new value goes with the next transfer.
* A weight write and an event reading the same set: cannot meet, because the set is guarded from before the event takes it until after its last read.
* Two ring words are never served in one cycle, because they arrive one per cycle.
* ``trk_first`` and ``trk_last`` on one word: one-track event. ``trk_last`` on a dropped first word (``first_off_frame``) has no effect.
* Scan shift: ``scan_en`` high blocks every memory write and read enable, so a shift changes no memory. Register contents after a shift are undefined, so both resets must already be low when ``scan_en`` falls, and stay low for their minimum length with both clocks running. A low reset pin blocks the memory writes of its domain at once, which keeps the write requests left by the last load away from the memories until the reset has cleared them.
