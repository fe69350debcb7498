Project checks
==============

The sign-off command judges the track-jet builder against the locked limits. A few targets of the requirements are outside what it measures, so we hold them with our own short scripts: the scan shift, a four-state simulation after reset, the SLVT share, the utilization of the L, the clock tree figures and slew, and the slice placement. Each script has a make target, prints one line ``CHECK name: PASS|FAIL figures``, and exits non-zero on a miss. A check that can't run (a missing database or netlist, a tool error, a report without the expected section, a simulation without its verdict line) fails as well.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Check
     - Measures
     - Limit
     - Default input
   * - ``xprop``
     - control outputs ``jet_valid``, ``jet_first``, ``jet_last`` and ``ring_out_valid`` at every edge of ``clk`` and ``ring_clk`` after both resets, in Icarus on the RTL and on the synthesized netlist
     - no X or Z
     - ``rtl/``, ``build/flow/results/1_synth.v``
   * - ``scan_shift``
     - a pattern through each of the eight chains of the stitched netlist, and the five memories during the shift and after the return to functional mode
     - every bit arrives after the chain's length, no memory word changes
     - ``build/flow/7_scan_stitch.odb``
   * - ``slvt_share``
     - cells ending ``_SL`` among the standard cells of a netlist or database
     - at most 25%
     - ``build/flow/final/tjb.odb``
   * - ``l_utilization``
     - cell and macro area over the area of the L, with the outline
     - at least 52.5%, notch 30% x 40% at the north-east
     - ``build/flow/final/tjb.odb``
   * - ``clock_report``
     - insertion delay and skew of ``clk`` and ``ring_clk`` in ``func`` and ``shift`` at the slow and fast corner
     - a built tree
     - ``build/flow/final/tjb.odb``
   * - ``clock_slew``
     - slew at every pin of the clock tree, per clock, mode and corner
     - the SDC's ``set_max_transition -clock_path``, if any
     - ``build/flow/final/tjb.odb``
   * - ``slice_check``
     - lane registers within 2 um of the sites in ``build/flow/slice_sites.tsv``
     - at least 95% after routing
     - ``build/flow/final/tjb.odb``

Running the checks
------------------

``make own-checks`` runs all seven on the final database and the synthesized netlist, goes on after a failure, and ends with the seven ``CHECK`` lines and ``OWN CHECKS PASS`` or ``OWN CHECKS FAIL``. Each check also runs alone (``make xprop``, ``make scan_shift`` and so on). The inputs are make variables:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Variable
     - Default
     - Used by
   * - ``CHECK_ODB``
     - ``build/flow/final/tjb.odb``
     - all checks on a database; ``own-checks`` also shifts its chains
   * - ``CHECK_SCAN_ODB``
     - ``build/flow/7_scan_stitch.odb``
     - ``scan_shift`` run alone
   * - ``CHECK_SYNTH_NETLIST``
     - ``build/flow/results/1_synth.v``
     - ``xprop``
   * - ``CHECK_SLVT_INPUT``
     - ``CHECK_ODB``
     - ``slvt_share`` (a ``.v`` netlist is linked against the flow's LEFs)
   * - ``CHECK_SLICE_SITES``
     - ``build/flow/slice_sites.tsv``
     - ``slice_check``
   * - ``CHECK_SPEF_SLOW``, ``CHECK_SPEF_FAST``
     - empty (placement estimate)
     - ``clock_report``, ``clock_slew``

Logs go to ``build/checks/`` (``NAME.log`` for the summary, and a folder a check for the tool logs). The scripts use at most three threads. The database checks run in OpenROAD, and the two clock checks read the libraries exactly as ``flow/setup.tcl`` does, one Liberty set for each of the slow and the fast corner.

Four-state simulation
---------------------

``tests/xprop/tjb_xprop_tb.sv`` starts every register and memory at X. Both resets are low from time zero and each is released after exactly its minimum length, 8 ``clk`` cycles and 4 ``ring_clk`` cycles (the interface note, section Resets). The bench then replays the track and ring commands of the ``workload`` case in ``tests/cases`` for 4,000 ``clk`` cycles, which loads a weight set and sends two jet bursts. From the later release on, every rising and falling edge of either clock is checked. The RTL run uses the macro models in ``models/`` and a behavioural clock gate (``tests/xprop/ICGx1_ASAP7_75t_L.v``), because the kit's gate model is built from UDPs for gate-level use. The netlist run uses the kit's own cell models with their UDPs. The kit ships them for RVT only, so the script makes run-time copies for LVT and SLVT under ``build/checks/xprop/cells`` and deletes their ``ifnone`` timing paths, which Icarus does not accept.

It does not cover:

* the data outputs (``jet_data``, ``ring_out_data``), which may stay unknown while their valid is low;
* a reset of one domain alone, a reset in mid-traffic, or a reset longer than the minimum;
* the RTL's optimism, since Icarus takes the else branch of an ``if`` on X, so an unknown condition can look known on the RTL (the netlist run has no such branches);
* the final netlist, and any timing.

Scan shift
----------

``scripts/scan_chains.tcl`` follows each chain in the stitched database from ``scan_in[k]`` through buffers, inverters and SI pins to ``scan_out[k]``. It counts the flops and the inversions (SDFH has only QN, so each flop inverts), fails on a break, a fork, a loop, a chain that ends on another port, or a scan flop on no chain, and writes the netlist with ``write_verilog`` (cells without a signal pin left out). The cells are modelled from the kit's SS Liberty files by Yosys ``read_liberty``, and the clock gate, which Liberty gives no function, by the behavioural model above. Verilator builds the netlist with ``tests/scan/tjb_scan_tb.sv``.

The bench holds ``scan_en`` at 1 and runs both clocks at 5 ns. Flops start from random values, and every row of the five memories is loaded with a known word. Each chain shifts its own pseudo-random sequence for twice the longest chain plus 32 cycles, so every chain is filled and then unloaded in full, and every bit must arrive at ``scan_out[k]`` exactly the chain's length after it entered, inverted when the chain has an odd number of inversions. At the end no memory word may have changed, and no write enable (chip enable on the neighbour-list RAMs) may have been seen high at a macro pin. The bench also counts the cycles in which the weight RAM's own write-request flop was high, so the ``scan_en`` gate is known to have been exercised (DR-7 in the design review).

After the shift every chain is loaded once more, with ones by default (``+exit_load=ones``, ``zeros`` or ``random``), until the weight RAM's write-request flop holds 1. The bench then copies the five memories, lowers ``scan_en`` and both resets together, holds the resets for their minimum lengths (8 ``clk`` and 4 ``ring_clk`` cycles) with both clocks running at their functional periods, releases them, idles for 300 ``ring_clk`` cycles and compares every memory word with the copy. Any change fails the check. The bad inputs ``+exit_no_reset`` (no reset after the shift) and ``+exit_corrupt_row=N`` (a row changed in the model during the idle time) make it fail, and a ones load failed on the RTL before the reset pins gated the memory enables (run 09).

It does not cover:

* capture cycles, ATPG or fault coverage;
* timing of the shift, which sign-off times in the ``shift`` mode;
* read enables at the macro pins, which the interface note also blocks in a shift;
* the clock of each chain, which the flow's floorplan check holds.

The bench reaches the macro instances and the weight RAM's write-request flop by their netlist names (``u_wt_ram.wr_en_q$_DFF_P_`` as Yosys names it), so a change of those names stops the build and fails the check.

SLVT share
----------

Standard cells are the instances that are not macros and have a signal pin, so taps, fillers and decaps are not counted. The limit is the specification's 25% of the cells.

Utilization of the L
--------------------

The die must be an L: six corners, one of them inside the bounding box, and the notch at the north-east with 30% of the width and 40% of the height, within two points of each. Its area is the box less the notch. The cell area includes taps and tie cells and leaves out fillers and decaps. The outline was sized so that the synthesized cells and macros fill 54% of the L, and later stages only add cells, so a figure below 52.5% means a larger outline or lost logic. ``TJB_UTIL_MIN`` and ``TJB_UTIL_MAX`` in the environment change the lower bound or set an upper one. Routability is not judged here.

Clock tree figures
------------------

The clock network of each port is followed through buffers, inverters and clock gates to its sinks (registers, macro clock pins, or any other cell, which ends the walk). A clock has a tree when its network holds at least one buffer or inverter and no net drives more than 64 sinks. Until then the check fails with "no clock tree". For each mode it reads ``constraints/tjb_func.sdc`` or ``tjb_shift.sdc`` with ``::clock_tree_built`` set, so the clocks are propagated, and prints the earliest and latest rising-edge arrival at the sinks and their difference from ``report_clock_latency``, for each corner. Parasitics come from the two SPEF files when both are given, and are estimated from placement otherwise, which the log states.

The earliest arrival carries the SDC's early derate and the latest its late derate, so the skew includes the 5% OCV. The report has no bar of its own. The skew of the port registers is judged by sign-off. Clock muxes would end the walk as sinks, and the design has none.

Clock slew
----------

The SDC is read with ``set_max_transition`` noted, and every call with ``-clock_path`` sets a limit for its clocks. With no such call in either mode, the check prints that and passes, and only then. Otherwise the late slew of both edges is read at every pin of the network above (buffer inputs and outputs, clock gate inputs and outputs, sink clock pins) at each corner, and any pin over its clock's limit fails the check. The SDCs set no such limit today.

Slice placement
---------------

The slice stage writes the site of every script-placed lane register (MAC lanes and distance lanes) to ``build/flow/slice_sites.tsv``, one row a register with the instance name and the site's lower-left corner in um. A register is on its site when its origin lies within 2 um of the site's, and a register that is no longer in the database counts as off. The target is the specification's 95% after routing. Run on an earlier database, the figure only shows the trend, since the registers are fixed on their sites until timing repair.

Failure seen on bad inputs
--------------------------

Each check was run once on a bad input generated under ``build/checks/bad`` and failed:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Check
     - Bad input
     - Result
   * - ``xprop``
     - copy of ``tjb_jet_sort.v`` whose ``jet_valid`` register keeps its value in reset and toggles on ``send``
     - ``jet_valid`` unknown at every checked edge
   * - ``scan_shift``
     - stitched database with one flop's SE tied low and the weight RAM's write enable taken ungated from its request flop
     - the chain with that flop mismatches from the flop on, and 128 weight words change
   * - ``slvt_share``
     - three-cell netlist with two SLVT cells
     - 66.7% against 25%
   * - ``l_utilization``
     - floorplan database with a rectangular die
     - the die is not an L
   * - ``clock_report``
     - the placed database, which has no tree yet
     - no clock tree
   * - ``clock_slew``
     - mode SDCs that add ``set_max_transition -clock_path 60 [all_clocks]``
     - every clock pin over the limit on the database without a tree
   * - ``slice_check``
     - site table of 100 registers with half the sites moved 3 um east
     - 50% against 95%
