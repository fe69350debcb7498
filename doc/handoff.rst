Hand-off views
==============

The track-jet builder goes to chip integration as one flat ASAP7 hard macro in an L-shaped outline. The integrator gets the GDS (``build/flow/final/tjb.gds``), the slice-placement script (``flow/slice.tcl``) and the views below, which ``make views`` writes from the final routed database (``build/flow/final/tjb.odb``) into ``build/flow/views/``. Apart from the last section, every figure in this note was read from the views that the current view scripts wrote from the final database of run 15, or from that database and its GDS. The views of run 15 equal those that the same scripts wrote from run 13's database byte for byte (the SPEF files apart from their date line), and its GDS equals run 13's apart from the dates in its records. The TT shift view and ``tjb_shift.sdc`` were added later, and their figures were read from the views that the current scripts wrote from run 13's database, whose SS and FF shift figures equal run 15's.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - File
     - Contents
     - Corner
   * - ``tjb.lef``
     - abstract: the bounding box as ``SIZE``, the L as obstruction on M1 to M9 and the device layers, signal pins on M4 and M5, supply pins on M9
     - all
   * - ``tjb_ss.lib``
     - functional timing view, library ``tjb_ss``, cell ``tjb``
     - SS, 0.63 V, 100 C
   * - ``tjb_tt.lib``
     - functional timing view, library ``tjb_tt``
     - TT, 0.70 V, 25 C
   * - ``tjb_ff.lib``
     - functional timing view, library ``tjb_ff``
     - FF, 0.77 V, 0 C
   * - ``tjb_shift_ss.lib``, ``tjb_shift_tt.lib``, ``tjb_shift_ff.lib``
     - shift-mode timing views, libraries ``tjb_shift_ss``, ``tjb_shift_tt`` and ``tjb_shift_ff``
     - one for each corner
   * - ``tjb_ss.spef``, ``tjb_tt.spef``, ``tjb_ff.spef``
     - extracted parasitics of the routed signal nets
     - one for each corner
   * - ``tjb.v``
     - flat netlist with scan chains, without fillers, taps or supply ports
     - all
   * - ``tjb.sdc``
     - functional constraints without port drivers, written flat by the timer
     - written at SS
   * - ``tjb_shift.sdc``
     - shift-mode constraints without port drivers, written flat by the timer, with ``scan_en`` held at the pins of its buffer tree and the clock-gate exceptions of the shift views
     - written at SS

Release 1.1 (ECO 1) has the same set of views, which ``make views-eco1`` writes from its own final database (``build/eco1/final/tjb.odb``) into ``build/eco1/views/``.

How the views are made
----------------------

* Every timing view has an OpenROAD session of its own, with only its corner's cell libraries loaded. With several corners loaded, ``write_timing_model`` gives the fast view the slow corner's clock-to-output. SS and FF use the libraries of the flow, and TT the kit's TT NLDM files. The five memories have one typical view, which is used at every corner.
* The three functional sessions run first. Each extracts the final database with the platform's ``rcx_patterns.rules`` and writes its SPEF, and each shift session reads the SPEF of its corner. The platform has one extraction model, so the three SPEF files differ only in their date line.
* The views are written from run-time copies of the mode's SDC files in ``build/flow/views/constraints/``, with every ``set_driving_cell`` line left out, because ``write_timing_model`` counts the clock port's driving cell into every arc. It also sets aside port delays, port loads and derates, so the views hold the block's own delays without OCV. The session adds the semicolon after the cell area that ``write_timing_model`` leaves out, and marks the file as generated in a comment on its first line.
* With SE at 1 the kit's clock gate keeps only its falling arc from CLK to GCLK, and the timer would stop the rising clock at every clock gate. The shift sessions therefore hold ``scan_en`` at 1 on every pin of its buffer tree except the clock-gate SE pins, which stay free with their checks off. On the database of run 15 this held 16,060 pins at 1 and 2 at 0, and freed 218 SE pins.
* The SS functional session writes ``tjb.sdc`` and the SS shift session writes ``tjb_shift.sdc``.
* The last session writes the abstract and the netlist, reads every view back and fails the target on any fault. It holds the abstract to the database (size, pins, directions, supply pins on M9 only, the L obstructed on M1 to M9 and nothing in the notch), and checks every port's direction, arcs and clock in each of the six timing views against the interface. It also checks the corner order of the figures, requires both clocks at 5 ns in the shift sessions, counts the SPEF nets and netlist instances against the database, and reads ``tjb.sdc`` and ``tjb_shift.sdc`` back with ``tjb_ss.spef``, each of which must give the slack of its mode's SS session again. Every timing view must read in OpenSTA without a warning and in Yosys with the cell and all its ports. The summary is written to ``build/flow/reports/views.txt``.
* The target reruns when its scripts, the SDC files or the final stage's inputs change. The sessions run one after another on two threads each. In run 15 ``make views`` took 7 minutes 48 seconds beside the sign-off run. On run 13's database each session took 55 to 93 s and at most 1.8 GB.

The read-back passed on the database of run 15 with 255 ports, 88,024 instances and 87,599 nets, and ``tjb.sdc`` with ``tjb_ss.spef`` gave the SS session's slack again (+12.4 ps setup, +25.7 ps hold).

Outline and notch
-----------------

``SIZE`` is the bounding box, 196.56 x 123.12 um, and the block is the L inside it. The notch is the north-east corner from x 138.24 um and y 73.44 um to the corner of the box (58.32 x 49.68 um). It holds no rows, cells, wires or supply straps. The abstract obstructs M1 to M9 and the device layers over the two rectangles of the L and nothing in the notch, and leaves the cut layers and Pad free.

The notch is meant for the link-receive block's SerDes macro, and the top may put cells, macros, wires and its own supply straps there on any layer. Its shapes must keep the kit's spacing to the L, which the abstract obstructs up to the outline. A placer that takes ``SIZE`` as occupied will not put a macro in the notch, so the SerDes macro must be placed by hand and checked against the L.

In the GDS of run 15 the only shape in the notch is the die-area box on layer 235/0, which covers the whole bounding box. A top-level check of boundary overlaps must use the L instead.

Pins
----

Vertical edges carry pins on M4 and horizontal edges on M5. Each signal pin is a 24 nm wide rectangle that reaches 84 nm into the L from the outline, on a track of its layer. The 253 signal pins and the two supply pins make the 255 ports of the views.

.. list-table::
   :header-rows: 1
   :widths: 22 8 46 24

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - west
     - M4
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (17)
     - y 50.06 to 70.82
   * - west
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_out_valid``, ``ring_out_data[47:0]`` (100)
     - y 75.65 to 120.89
   * - south
     - M5
     - ``rst_n``, ``clk`` (2)
     - x 68.54 and 70.56
   * - south
     - M5
     - ``jet_valid``, ``jet_first``, ``jet_last``, ``jet_data[63:0]`` (67)
     - x 140.64 to 194.18
   * - notch, inner vertical edge (x 138.24)
     - M4
     - ``trk_valid``, ``trk_first``, ``trk_last``, ``trk_data[63:0]`` (67)
     - y 75.79 to 120.79
   * - none, straps inside the L
     - M9
     - ``VDD``, ``VSS``
     - see Supply

Each group runs in the order listed, from its south or west end, and every bus starts with bit 0. The track pins face the notch and are reached from it.

Supply
------

``VDD`` and ``VSS`` are the M9 straps of the block's supply mesh, 1.6 um wide at a pitch of 10.8 um, with each ``VDD`` strap 3.2 um east of a ``VSS`` strap. The first ``VSS`` strap starts at x 4.6 um and the first ``VDD`` strap at x 7.8 um. Each net has 18 straps, and all start at y 1.07 um. The 13 ``VSS`` and 12 ``VDD`` straps west of x 137 um reach y 122.05 um, and the 5 ``VSS`` and 6 ``VDD`` straps from x 137.4 um eastward stop at y 72.44 um, 1 um below the notch.

Because the abstract obstructs M1 to M9 over the whole L and leaves V9 and Pad free, the top's grid reaches these straps from above. The block has no other supply connection. In the timing views the supply pins are inputs without arcs, and the netlist has no supply ports.

Clocks
------

``clk`` and ``ring_clk`` are clock pins in the views, and their clock tree path arcs give the block's insertion delay from the pin to its registers. Every flop is clocked on the rising edge, so the rising rows below are the ones that time data.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Clock
     - Edge at the pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - rising
     - 301.9 to 385.2
     - 227.1 to 295.3
     - 184.4 to 243.8
   * - ``clk``
     - falling
     - 336.9 to 426.5
     - 244.3 to 316.5
     - 190.6 to 255.6
   * - ``ring_clk``
     - rising
     - 79.1 to 146.6
     - 62.9 to 118.9
     - 53.7 to 102.8
   * - ``ring_clk``
     - falling
     - 85.5 to 158.8
     - 65.8 to 127.6
     - 55.2 to 109.8

Each entry runs from the minimum to the maximum clock tree path. The views report gives the larger of the two maxima as the insertion (426.5 ps for ``clk`` and 158.8 ps for ``ring_clk`` at SS). The clock pins load the top's tree with 17.98 fF (``clk``) and 15.04 fF (``ring_clk``) at SS, rising to 18.44 fF and 15.27 fF at FF.

Every check and clock-to-output in the views counts from the clock pin. The top's tree must therefore treat each clock pin as a sink that adds the insertion above, and reach it earlier than the top's own registers that exchange data with the block by about that delay. Otherwise the track and scan inputs keep the negative setup and the hold of more than 200 ps at SS that the port table shows. The two clocks are asynchronous to each other (specification, section Clock-domain crossings), so the top needs no phase relation between them.

Port timing
-----------

The table gives the arcs of the functional views at the locked port load of 5 fF, each the larger of its rise and fall values. The Liberty tables cover other loads.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 13 13

   * - Ports
     - Clock
     - Arc
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``trk_valid``, ``trk_first``, ``trk_last``, ``trk_data``
     - ``clk``
     - setup
     - -203.2 to -166.1
     - -164.7 to -144.5
     - -139.9 to -127.1
   * - same
     - ``clk``
     - hold
     - 205.1 to 237.3
     - 171.4 to 189.8
     - 151.0 to 163.9
   * - ``jet_valid``, ``jet_first``, ``jet_last``, ``jet_data[51:0]``
     - ``clk``
     - clock to output
     - 451.0 to 465.5
     - 330.6 to 340.6
     - 262.0 to 269.5
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - setup
     - -21.4 to -11.6
     - -36.1 to -27.6
     - -39.3 to -32.4
   * - same
     - ``ring_clk``
     - hold
     - 44.1 to 54.0
     - 52.2 to 60.0
     - 54.7 to 61.5
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - clock to output
     - 270.8 to 314.9
     - 203.0 to 232.2
     - 164.2 to 183.9
   * - ``scan_in[6:0]``
     - ``clk``
     - setup
     - -209.5 to -192.3
     - -167.9 to -156.9
     - -142.4 to -133.6
   * - same
     - ``clk``
     - hold
     - 233.1 to 249.4
     - 188.9 to 198.4
     - 159.6 to 165.9
   * - ``scan_in[7]``
     - ``ring_clk``
     - setup, hold
     - -15.3, 49.0
     - -26.1, 53.4
     - -31.5, 53.1
   * - ``scan_out[6:0]``
     - ``clk``
     - clock to output
     - 473.0 to 546.8
     - 348.1 to 402.0
     - 275.0 to 320.1
   * - ``scan_out[7]``
     - ``ring_clk``
     - clock to output
     - 265.4
     - 198.5
     - 159.9

The views report also gives single figures for the valid pins, which lie inside these ranges. At SS they are -202.8 ps setup and 235.9 ps hold for ``trk_valid``, 464.0 ps for ``jet_valid``, -20.4 ps and 53.0 ps for ``ring_in_valid``, and 281.5 ps for ``ring_out_valid``.

* ``scan_en`` is constant in each mode (0 in the functional views, 1 in the shift views), so it has no arc in any view, and the top times its changes itself.
* ``jet_data[63:52]`` are reserved, tied low, and have no arc.
* Neither the views nor ``tjb.sdc`` set a driving cell. The block's own sign-off drives every input with ``BUFx2_ASAP7_75t_L`` and loads every port with 5 fF.
* ``tjb.sdc`` counts the port budgets of the specification from the register nearest the mean clock arrival, chosen at SS. On the database of run 15 these are ``u_emb_ram.read_word[11]$_DFF_P_/CLK`` for ``clk`` and ``u_ring.middle_word[9]$_DFF_P_/CLK`` for ``ring_clk``.

The sessions report the block's slack without port drivers as follows (ps). Total negative slack is zero in every session.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode, check
     - SS
     - TT
     - FF
   * - functional, setup
     - +12.4
     - +220.7
     - +325.2
   * - functional, hold
     - +25.7
     - +13.4
     - +4.0
   * - shift, setup
     - +2,523.7
     - +2,578.2
     - +2,609.7
   * - shift, hold
     - +25.7
     - +13.4
     - +4.0

Resets
------

Each reset is synchronized in its own clock domain. The minimum lengths below and the effect of each reset are those of the interface note, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Reset
     - Minimum low time
     - Setup, functional views, SS / TT / FF (ps)
     - Setup, shift views, SS / TT / FF (ps)
     - Hold
   * - ``rst_n``
     - 8 ``clk`` cycles
     - -6.0 / -3.9 / -4.5
     - -196.6 / -153.9 / -130.2
     - no arc
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - 114.2 / 84.7 / 68.9
     - -59.1 / -59.1 / -57.9
     - no arc

Assertion is asynchronous, so the views give the resets no hold arc. Besides its synchronizer, each reset pin gates the write and chip enables of its domain's memories directly (``rst_n`` at the track buffer and the neighbour-list RAMs, ``ring_rst_n`` at the weight RAM's write port), and in the functional views the setup arcs include those paths. In shift mode ``scan_en`` blocks the enables, and the arcs end at the synchronizers. The block's own constraints bound both reset paths by one period of their clock with ``set_max_delay``, which a timing view cannot carry.

Load the weights after ``rst_n`` has risen and ``STATUS`` bit 8 reads 1. Writes before that are dropped. ``CTRL`` must be written again after a ring reset, and the events until that write reaches the core use set 0 with the jet output enabled.

Scan
----

Full scan uses eight chains. Chains 0 to 6 hold the core-clock flops, and chain 7 holds the ring-clock flops, so no chain mixes clocks. The flop counts come from ``build/flow/scan_chains.tsv`` and match the chains that ``scripts/scan_chains.tcl`` traces in the final database of run 15. The scan flops (SDFH) drive only QN, so a chain of odd length delivers the inverse of the bits shifted in. The setup, hold and clock-to-output figures are those of the shift views.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 14 20 18 20

   * - Chain
     - Clock
     - Flops
     - At ``scan_out``
     - ``scan_in`` setup, SS / TT / FF (ps)
     - ``scan_in`` hold, SS / TT / FF (ps)
     - ``scan_out`` clock to output, SS / TT / FF (ps)
   * - 0
     - ``clk``
     - 2,240
     - as shifted in
     - -204.7 / -164.2 / -137.8
     - 244.9 / 193.8 / 162.6
     - 506.2 / 369.0 / 290.0
   * - 1
     - ``clk``
     - 2,241
     - inverted
     - -204.0 / -161.3 / -136.1
     - 243.9 / 193.1 / 161.3
     - 492.7 / 361.2 / 284.8
   * - 2
     - ``clk``
     - 2,241
     - inverted
     - -194.0 / -156.9 / -133.6
     - 236.2 / 188.9 / 159.6
     - 504.6 / 369.0 / 290.6
   * - 3
     - ``clk``
     - 2,240
     - as shifted in
     - -192.3 / -158.4 / -136.2
     - 233.8 / 189.9 / 161.1
     - 473.0 / 348.1 / 275.0
   * - 4
     - ``clk``
     - 2,241
     - inverted
     - -209.5 / -167.9 / -142.4
     - 249.4 / 198.4 / 165.9
     - 491.9 / 362.1 / 285.8
   * - 5
     - ``clk``
     - 2,243
     - inverted
     - -198.2 / -161.9 / -139.2
     - 233.1 / 190.1 / 162.8
     - 514.9 / 380.3 / 302.5
   * - 6
     - ``clk``
     - 2,241
     - inverted
     - -193.7 / -160.9 / -138.6
     - 236.5 / 192.4 / 165.3
     - 546.8 / 402.0 / 320.1
   * - 7
     - ``ring_clk``
     - 370
     - as shifted in
     - -15.3 / -26.1 / -31.5
     - 49.0 / 53.4 / 53.1
     - 265.4 / 198.5 / 159.9

In shift mode both clocks run at 5 ns (200 MHz) and ``scan_en`` is 1. The scan ports carry the shift budgets of the specification, section Timing budgets. A timing view holds the block's own delays and no budgets, so the shift views differ from the functional views of their corner only in the setup arcs of the two resets (see Resets), and every other arc is the same.

Before ``scan_en`` falls at the end of a shift, both resets must be low, and they must stay low for their minimum length with both clocks running (interface note, section Where requests meet). ``scan_en`` blocks every memory enable during the shift, and a low reset pin keeps the write requests left in the memory request flops away from the memories until the synchronized reset has cleared them.

Not covered
-----------

* The views carry no OCV, because ``write_timing_model`` sets the derates aside. ``tjb.sdc`` keeps the block's 5% derate and the 10% on the memories for flat timing with the netlist and SPEF, and the top applies its own derates to the views.
* The extraction has one RC model, so every corner uses nominal wires and the three SPEF files hold the same values.
* The memories have typical timing views only, used at every corner. Every figure whose path touches a memory, the functional reset arcs among them, is an estimate.
* In the shift views and ``tjb_shift.sdc`` the clock-gate SE pins have their checks off.
* The views carry no power data.
* The abstract carries no antenna data, since the kit states no antenna rules.
* The GDS holds the five memories as empty cells, because the kit's fake memory macros have no layout (``GDS_ALLOW_EMPTY`` in ``flow/config.mk``).

Earlier runs
------------

* Run 11 (nine ``VDD`` and nine ``VSS`` straps at a pitch of 21.6 um): block slack without port drivers -25.9 ps setup at SS and -7.9 ps hold at FF.
* Run 12 (the 10.8 um mesh, from a clean clone): +2.4 ps setup at SS and -1.6 ps hold at FF, without port drivers.
