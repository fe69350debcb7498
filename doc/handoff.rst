Hand-off views
==============

The track-jet builder goes to chip integration as one flat ASAP7 hard macro in an L-shaped outline. Besides the GDS, the integrator gets an abstract, a netlist, the functional constraints, and one timing view and one SPEF file for each corner. ``make views`` writes them from the final routed database (``build/flow/final/tjb.odb``) into ``build/flow/views/``. The table below comes from ``make views`` run on the run 11 final database, the section Run 12 from the same target on the run 12 database (a clean clone, 7 minutes), and the section Run 13 from the run 13 database, the first whose sign-off has no open item.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - File
     - Contents
     - Corner
   * - ``tjb.lef``
     - abstract: the bounding box as ``SIZE``, the L as obstruction on every layer in use, signal pins on M4 and M5, supply pins on M9
     - all
   * - ``tjb_ss.lib``
     - timing view, library ``tjb_ss``, cell ``tjb``
     - SS, 0.63 V, 100 C
   * - ``tjb_tt.lib``
     - timing view, library ``tjb_tt``
     - TT, 0.70 V, 25 C
   * - ``tjb_ff.lib``
     - timing view, library ``tjb_ff``
     - FF, 0.77 V, 0 C
   * - ``tjb_ss.spef``, ``tjb_tt.spef``, ``tjb_ff.spef``
     - extracted parasitics of the routed nets
     - one for each view
   * - ``tjb.v``
     - flat netlist with scan chains, without fillers, taps or supply ports
     - all
   * - ``tjb.sdc``
     - functional constraints without port drivers, written flat by the timer
     - written at SS

How the views are made
----------------------

* Each corner has an OpenROAD session of its own, with only that corner's cell libraries loaded. With several corners loaded, ``write_timing_model`` gives the fast view the slow corner's clock-to-output. SS and FF use the libraries of the flow, and TT the kit's TT NLDM files. The five memories have one typical view, which is used at every corner.
* Each session extracts the final database with the platform's ``rcx_patterns.rules``. The platform has one extraction model, so the three SPEF files hold the same values and the corners differ only in their cell libraries.
* The timing views are written from a run-time copy of ``constraints/tjb_func.sdc`` and ``constraints/tjb_common.sdc`` in ``build/flow/views/constraints/``, with every ``set_driving_cell`` line left out. ``write_timing_model`` counts the clock port's driving cell into every arc, where the top's own clock driver belongs. It also sets aside port delays, port loads and derates, so the views hold the block's own delays without OCV.
* The last session writes the abstract and the netlist, then reads every view back and fails the target on any fault. It holds the abstract to the database (size, pins, directions, supply pins on M9 only, the L obstructed on M1 to M9 and nothing in the notch), reads each timing view in OpenSTA and checks every port's direction and arcs against the interface, checks the corner order of the figures below, counts the SPEF nets and netlist instances against the database, and reads ``tjb.sdc`` and ``tjb_ss.spef`` back, which must give the SS session's slack again. Each of these checks was seen to fail once on a corrupted view. A fast view written with SS loaded as well gave ``jet_valid`` a clock-to-output of 442 ps instead of 263 ps, and was refused.
* The stage reruns when its scripts, the SDC files or the final stage's inputs change. The three corner sessions run one after another on two threads each and take about 1.8 GB. The whole target took about 5 minutes.

Figures
-------

Clock-to-output is read at the locked port load of 5 fF. Setup and hold are the larger of the rise and fall values. All figures are in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion, earliest to latest
     - 283 to 396
     - 213 to 294
     - 172 to 237
   * - ``ring_clk`` insertion, earliest to latest
     - 109 to 189
     - 82 to 155
     - 66 to 135
   * - ``jet_valid`` clock-to-output
     - 448.8
     - 330.7
     - 263.2
   * - ``trk_valid`` setup, hold
     - -204.8, 238.3
     - -160.8, 188.2
     - -133.9, 157.8
   * - ``ring_out_valid`` clock-to-output
     - 274.9
     - 205.0
     - 164.8
   * - ``ring_in_valid`` setup, hold
     - -19.1, 51.6
     - -30.9, 56.3
     - -34.0, 57.1
   * - clock-to-output, 112 outputs
     - 261 to 530
     - 195 to 389
     - 157 to 310
   * - setup, 126 inputs
     - -212 to 85
     - -168 to 58
     - -142 to 44
   * - hold, 124 inputs
     - 15 to 251
     - 35 to 198
     - 42 to 167
   * - block slack without port drivers, setup and hold
     - -25.9, +13.4
     - +203.7, -0.7
     - +289.1, -7.9

Clock insertion and every clock-to-output fall from SS to FF, as they must. So do the setup and hold of the track inputs, whose clock path is longer than their data path. At the ring inputs the data path is about as long as the clock path, so their setup and hold have no corner order. The largest hold requirement at ``ring_in_valid`` is at FF.

Run 12
------

On the run 12 database, with the grid of M7 straps and the 10.8 um mesh, the views read as follows (ps).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion
     - 424.1
     - 313.9
     - 253.1
   * - ``jet_valid`` clock-to-output
     - 464.6
     - 339.9
     - 269.0
   * - ``trk_valid`` setup, hold
     - -201.3, 234.2
     - -158.1, 185.1
     - -134.5, 156.0
   * - ``ring_in_valid`` setup, hold
     - -21.9, 54.4
     - -33.5, 59.7
     - -36.3, 59.9
   * - block slack without port drivers, setup and hold
     - +2.4, +20.0
     - +213.5, +4.8
     - +317.8, -1.6

Without port drivers one hold path misses by 1.6 ps at FF (TNS -1.6 ps). With the sign-off's drivers hold is +3.0 ps at FF.

Run 13
------

On the run 13 database, after the ECO stage's buffer for four clock pins, its 13 hold buffers and a new detailed route of the whole block, the views read as follows (ps), from ``make views`` run beside the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion
     - 426.5
     - 316.5
     - 255.6
   * - ``ring_clk`` insertion
     - 158.8
     - 127.6
     - 109.8
   * - ``jet_valid`` clock-to-output
     - 464.0
     - 339.5
     - 268.6
   * - ``trk_valid`` setup, hold
     - -202.8, 235.9
     - -159.6, 186.8
     - -136.0, 157.9
   * - ``ring_in_valid`` setup, hold
     - -20.4, 53.0
     - -32.2, 58.3
     - -35.1, 58.5
   * - block slack without port drivers, setup and hold
     - +12.4, +25.7
     - +220.7, +13.4
     - +325.2, +4.0

Without port drivers the worst hold path at FF now ends at the SI pin of ``u_graph.g_lane[0].u_lane.s0_next_live`` with +4.0 ps. The view checks passed (255 ports, 88,024 instances, 87,599 nets), and ``tjb.sdc`` with ``tjb_ss.spef`` gave the SS session's slack again (+12.4 ps setup, +25.7 ps hold).

Integration notes
-----------------

* ``clk`` and ``ring_clk`` are clock pins in the views, with the insertion delays above as clock tree path arcs. Every check and clock-to-output counts from the clock pin, so the track inputs have a negative setup and a hold of about one insertion delay (238 ps at SS for ``trk_valid``). The top's tree should reach the block's clock pins about one insertion delay before it reaches the top's own registers.
* Neither the views nor ``tjb.sdc`` set a driving cell. The block's own sign-off drives every input with ``BUFx2_ASAP7_75t_L`` and loads every port with 5 fF. On the run 11 database, without the drivers, hold from ``scan_in`` to the first flop of a chain missed by up to 0.7 ps at TT and 7.9 ps at FF (five chains at FF, the worst from ``scan_in[6]`` to a distance-lane flop), where the sign-off with drivers read +1.1 ps at FF. These are port paths, so the requirement stands in the views' hold arcs and must be met at the top. On the run 13 database no hold path without drivers is below +4.0 ps at FF.
* ``tjb.sdc`` counts the port budgets from the register nearest the mean clock arrival, chosen at SS: ``u_mac_array.g_lane[4].u_lane.s4_result[38]$_DFF_P_/CLK`` for ``clk`` and ``u_ring.in_word[7]$_DFF_P_/CLK`` for ``ring_clk``. It covers the functional mode only.
* ``scan_en`` is held at 0 by case analysis in the functional mode, so it has no arc in the views, and shift mode has no view. ``scan_in[6:0]`` and ``scan_out[6:0]`` are timed on ``clk`` and ``scan_in[7]`` and ``scan_out[7]`` on ``ring_clk``, with the functional budget of 300 ps.
* ``rst_n`` and ``ring_rst_n`` have setup arcs only, because their assertion is asynchronous. ``jet_data[63:52]`` are reserved, tied low, and have no arc.
* The supply pins ``VDD`` and ``VSS`` are on M9 only. From run 12 they are vertical straps 1.6 um wide at a pitch of 10.8 um. In the run 11 database they were nine straps each at a pitch of 21.6 um, with each ``VDD`` strap 3.2 um east of a ``VSS`` strap. They start at y 1.07 um. The five straps east of x 137 um stop at y 72.44 um, below the notch, and the others reach y 122.05 um. The abstract obstructs M1 to M9 over the whole L, so the top connects to the block only at these pins and at the signal pins. In the timing views the supply pins appear as inputs without arcs, and the netlist has no supply ports.
* ``SIZE`` is the bounding box, 196.56 x 123.12 um. The notch (x 138.24 to 196.56 um, y 73.44 to 123.12 um) has no obstruction on any layer and is left for the link-receive block's SerDes macro. The track inputs sit on M4 along its inner vertical edge at x 138.24 um. A placer that takes ``SIZE`` as occupied will not put a macro there, so the SerDes macro must be placed by hand and checked against the L.
* Pad is not obstructed over the block, which has no shape on it.

Not covered
-----------

* There is no view of shift mode, and no view with OCV. The top applies its own derates.
* The extraction has one RC model, so SS and FF use nominal wires.
* ``write_timing_model`` writes the cell's area line without its closing semicolon. OpenSTA reads it, and no other Liberty reader was tried.
* The abstract carries no antenna data, since the kit states no antenna rules.
