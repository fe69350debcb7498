// Scan shift bench that flushes every chain of the stitched netlist, leaves scan mode and watches the memories.
`timescale 1ns / 1ps

module tjb_scan_tb;

    localparam int CHAINS = 8;
    localparam int HALF_PS = 2500;     // 200 MHz on both clocks in shift mode
    localparam int CLK_HIGH_PS = 445;  // 0.891 ns after the shift
    localparam int CLK_LOW_PS = 446;
    localparam int RING_HALF_PS = 5000;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int RING_RESET_CYCLES = 4;
    localparam int IDLE_RING_CYCLES = 300;
    localparam int DETAIL = 5;

    // PORTS
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = 8'd0;
    wire  [7:0]  scan_out;
    wire         jet_valid;
    wire         jet_first;
    wire         jet_last;
    wire  [63:0] jet_data;
    wire         ring_out_valid;
    wire  [47:0] ring_out_data;

    tjb dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .trk_valid      (1'b0),
        .trk_first      (1'b0),
        .trk_last       (1'b0),
        .trk_data       (64'd0),
        .jet_valid      (jet_valid),
        .jet_first      (jet_first),
        .jet_last       (jet_last),
        .jet_data       (jet_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // CHAIN TABLE
    // Lengths and output polarities come from the structural trace of the database
    int length [CHAINS];
    int invert [CHAINS];
    int cycles;
    int longest;

    initial begin
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
                !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
                $display("SCAN FAIL no length or polarity for chain %0d", k);
                $finish;
            end
            if (length[k] > longest) longest = length[k];
        end
        // Every chain is filled with pattern bits and then unloaded in full
        cycles = 2 * longest + 32;
    end

    // EXIT OPTIONS
    // The last load before scan_en falls is all ones by default, which raises every
    // active-high write request on the chains. The other options exist to show that
    // the exit check fails on a bad input.
    string exit_load = "ones";
    int    exit_gap = 0;               // ring_clk edges between scan_en falling and the resets
    bit    exit_reset = 1'b1;
    int    exit_corrupt_row = -1;

    initial begin
        void'($value$plusargs("exit_load=%s", exit_load));
        void'($value$plusargs("exit_gap=%d", exit_gap));
        void'($value$plusargs("exit_corrupt_row=%d", exit_corrupt_row));
        if ($test$plusargs("exit_no_reset")) exit_reset = 1'b0;
        if (exit_load != "ones" && exit_load != "zeros" && exit_load != "random") begin
            $display("SCAN FAIL unknown exit load %s", exit_load);
            $finish;
        end
    end

    // MEMORY CONTENTS
    // Every row of every macro gets a known word, so a write during the shift shows
    function automatic logic [63:0] fill(input int memory, input int row);
        logic [63:0] word;
        word = {32'h5A3C_0000 | (memory << 8) | row, ~(32'h0F1E_0000 | (row << 4) | memory)};
        return word;
    endfunction

    initial begin
        #1;
        for (int row = 0; row < 128; row++) begin
            dut.\u_trk_buf.u_mem .mem[row] = fill(0, row);
            dut.\u_wt_ram.u_mem .mem[row] = fill(1, row);
        end
        for (int row = 0; row < 64; row++) dut.\u_emb_ram.u_mem .mem[row] = fill(2, row);
        for (int row = 0; row < 32; row++) begin
            dut.\u_nl_ram0.u_mem .mem[row] = fill(3, row)[45:0];
            dut.\u_nl_ram1.u_mem .mem[row] = fill(4, row)[45:0];
        end
    end

    // WRITE ENABLES AT THE MACRO PINS
    bit shifting = 1'b1;
    int enables = 0;
    int exit_writes [5];

    initial for (int memory = 0; memory < 5; memory++) exit_writes[memory] = 0;

    always @(posedge clk) begin
        if (shifting) begin
            if (dut.\u_trk_buf.u_mem .wen_in !== 1'b0) enables++;
            if (dut.\u_emb_ram.u_mem .wen_in !== 1'b0) enables++;
            if (dut.\u_nl_ram0.u_mem .ce_in !== 1'b0) enables++;
            if (dut.\u_nl_ram1.u_mem .ce_in !== 1'b0) enables++;
        end else begin
            if (dut.\u_trk_buf.u_mem .wen_in !== 1'b0) exit_writes[0]++;
            if (dut.\u_emb_ram.u_mem .wen_in !== 1'b0) exit_writes[2]++;
            if (dut.\u_nl_ram0.u_mem .ce_in !== 1'b0 && dut.\u_nl_ram0.u_mem .we_in !== 1'b0) exit_writes[3]++;
            if (dut.\u_nl_ram1.u_mem .ce_in !== 1'b0 && dut.\u_nl_ram1.u_mem .we_in !== 1'b0) exit_writes[4]++;
        end
    end

    // The weight RAM's own write request flop is on chain 7, so pattern bits raise the
    // request during the shift and only the scan_en gate keeps it from the macro
    int requests = 0;

    always @(posedge ring_clk) begin
        if (shifting) begin
            if (dut.\u_wt_ram.u_mem .wen_in !== 1'b0) enables++;
            if (dut.\u_wt_ram.wr_en_q$_DFF_P_ .QN === 1'b0) requests++;
        end else begin
            if (dut.\u_wt_ram.u_mem .wen_in !== 1'b0) exit_writes[1]++;
        end
    end

    // PATTERN
    // A 31-bit LFSR per chain, seeded differently, gives each chain its own sequence
    logic [30:0] lfsr [CHAINS];
    logic        sent [CHAINS][$];

    initial for (int k = 0; k < CHAINS; k++) lfsr[k] = 31'h1234567 + 31'(k * 7919);

    function automatic logic next_bit(input int k);
        logic bit_out;
        bit_out = lfsr[k][30];
        lfsr[k] = {lfsr[k][29:0], lfsr[k][30] ^ lfsr[k][27]};
        return bit_out;
    endfunction

    // Every flop inverts, so alternating bits give every flop between two chain inverters
    // the same value, which flips on each shift edge. The traced chains have no inverters
    // of their own, so the whole chain takes one value.
    function automatic logic load_bit(input int k, input int edge_index);
        if (exit_load == "random") return next_bit(k);
        return edge_index[0];
    endfunction

    // The last load ends once every chain holds only its bits and the weight RAM's write
    // request flop holds the value that the load asks for
    function automatic bit load_done(input int edge_index);
        logic request;
        if (edge_index < cycles + longest) return 1'b0;
        request = dut.\u_wt_ram.wr_en_q$_DFF_P_ .QN === 1'b0;
        if (exit_load == "ones") return request;
        if (exit_load == "zeros") return !request;
        return 1'b1;
    endfunction

    // CLOCKS
    // Both clocks share the 5 ns shift clock until scan_en falls, then each runs at its
    // functional period with an unrelated phase
    bit functional = 1'b0;

    initial begin
        #(2 * HALF_PS * 1ps);
        forever begin
            #(HALF_PS * 1ps);
            if (functional) break;
            clk = 1'b1;
            ring_clk = 1'b1;
            #(HALF_PS * 1ps);
            clk = 1'b0;
            ring_clk = 1'b0;
        end
    end

    initial begin
        wait (functional);
        forever begin
            #(CLK_LOW_PS * 1ps);
            clk = 1'b1;
            #(CLK_HIGH_PS * 1ps);
            clk = 1'b0;
        end
    end

    initial begin
        wait (functional);
        #(1237ps);
        forever begin
            ring_clk = 1'b1;
            #(RING_HALF_PS * 1ps);
            ring_clk = 1'b0;
            #(RING_HALF_PS * 1ps);
        end
    end

    // SHIFT
    // Inputs change and outputs are sampled on the falling edge. After rising edge s,
    // scan_out[k] holds the bit that entered at rising edge s - length + 1.
    int edge_count = 0;
    int checked [CHAINS];
    int wrong [CHAINS];
    int errors = 0;

    initial for (int k = 0; k < CHAINS; k++) begin
        checked[k] = 0;
        wrong[k] = 0;
    end

    always @(negedge clk) begin
        logic expected;
        if (shifting) begin
            if (edge_count > 0) begin
                for (int k = 0; k < CHAINS; k++) begin
                    if (edge_count - 1 >= length[k] - 1) begin
                        expected = sent[k][edge_count - length[k]] ^ invert[k][0];
                        checked[k]++;
                        if (scan_out[k] !== expected) begin
                            wrong[k]++;
                            if (wrong[k] <= DETAIL)
                                $display("scan: chain %0d, edge %0d: expected %b got %b", k, edge_count - 1, expected, scan_out[k]);
                        end
                    end
                end
            end
            if (edge_count >= cycles && load_done(edge_count)) begin
                leave_scan();
            end else if (edge_count > cycles + longest + 2) begin
                $display("scan: the %s load did not reach the weight RAM write request flop", exit_load);
                $display("SCAN FAIL");
                $finish;
            end else begin
                for (int k = 0; k < CHAINS; k++) begin
                    sent[k].push_back(edge_count < cycles ? next_bit(k) : load_bit(k, edge_count));
                    scan_in[k] = sent[k][edge_count];
                end
                edge_count++;
            end
        end
    end

    // END OF SHIFT
    logic [63:0] snapshot_trk [128];
    logic [63:0] snapshot_wt [128];
    logic [63:0] snapshot_emb [64];
    logic [45:0] snapshot_nl0 [32];
    logic [45:0] snapshot_nl1 [32];
    logic        request_at_exit;
    logic [4:0]  requests_at_exit;

    task automatic leave_scan();
        int changed;
        changed = 0;
        for (int row = 0; row < 128; row++) begin
            if (dut.\u_trk_buf.u_mem .mem[row] !== fill(0, row)) changed++;
            if (dut.\u_wt_ram.u_mem .mem[row] !== fill(1, row)) changed++;
        end
        for (int row = 0; row < 64; row++)
            if (dut.\u_emb_ram.u_mem .mem[row] !== fill(2, row)) changed++;
        for (int row = 0; row < 32; row++) begin
            if (dut.\u_nl_ram0.u_mem .mem[row] !== fill(3, row)[45:0]) changed++;
            if (dut.\u_nl_ram1.u_mem .mem[row] !== fill(4, row)[45:0]) changed++;
        end
        for (int k = 0; k < CHAINS; k++) begin
            $display("scan: chain %0d length %0d polarity %s: %0d bits checked, %0d wrong", k, length[k],
                     invert[k] ? "inverted" : "true", checked[k], wrong[k]);
            if (wrong[k] > 0 || checked[k] < length[k]) errors++;
        end
        $display("scan: %0d shift cycles, %0d memory words changed, %0d write or chip enables seen", edge_count, changed, enables);
        $display("scan: weight RAM write request high in %0d shift cycles", requests);
        if (changed > 0 || enables > 0 || requests == 0) errors++;

        // Snapshot of every macro as scan mode ends
        for (int row = 0; row < 128; row++) begin
            snapshot_trk[row] = dut.\u_trk_buf.u_mem .mem[row];
            snapshot_wt[row] = dut.\u_wt_ram.u_mem .mem[row];
        end
        for (int row = 0; row < 64; row++) snapshot_emb[row] = dut.\u_emb_ram.u_mem .mem[row];
        for (int row = 0; row < 32; row++) begin
            snapshot_nl0[row] = dut.\u_nl_ram0.u_mem .mem[row];
            snapshot_nl1[row] = dut.\u_nl_ram1.u_mem .mem[row];
        end

        // Write requests held in the wrapper flops by the last load (1 is high)
        request_at_exit = dut.\u_wt_ram.wr_en_q$_DFF_P_ .QN === 1'b0;
        requests_at_exit = {dut.\u_nl_ram1.en_q$_DFF_P_ .QN === 1'b0,
                            dut.\u_nl_ram0.en_q$_DFF_P_ .QN === 1'b0,
                            dut.\u_emb_ram.write_request$_DFF_P_ .QN === 1'b0,
                            request_at_exit,
                            dut.\u_trk_buf.wr_en_q$_DFF_P_ .QN === 1'b0};

        scan_en = 1'b0;
        scan_in = 8'd0;
        shifting = 1'b0;
        functional = 1'b1;
    endtask

    // EXIT
    // Both resets fall at the instant scan_en falls unless a gap is asked for. After a gap
    // they fall 100 ps after a ring_clk edge, so no macro samples them on that edge.
    initial begin
        wait (functional);
        repeat (exit_gap) @(posedge ring_clk);
        if (exit_gap > 0) #(100ps);
        if (exit_reset) begin
            fork
                begin
                    rst_n = 1'b0;
                    repeat (CORE_RESET_CYCLES) @(posedge clk);
                    @(negedge clk);
                    rst_n = 1'b1;
                end
                begin
                    ring_rst_n = 1'b0;
                    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
                    @(negedge ring_clk);
                    ring_rst_n = 1'b1;
                end
            join
        end
        repeat (IDLE_RING_CYCLES / 2) @(posedge ring_clk);

        // Bad input: a word changed behind the macro's ports
        if (exit_corrupt_row >= 0) dut.\u_wt_ram.u_mem .mem[exit_corrupt_row & 127] = ~snapshot_wt[exit_corrupt_row & 127];

        repeat (IDLE_RING_CYCLES - IDLE_RING_CYCLES / 2) @(posedge ring_clk);
        finish_run();
    end

    // END OF RUN
    task automatic finish_run();
        int changed [5];
        int total;
        string options;
        for (int memory = 0; memory < 5; memory++) changed[memory] = 0;
        for (int row = 0; row < 128; row++) begin
            if (dut.\u_trk_buf.u_mem .mem[row] !== snapshot_trk[row]) changed[0]++;
            if (dut.\u_wt_ram.u_mem .mem[row] !== snapshot_wt[row]) begin
                changed[1]++;
                if (changed[1] <= DETAIL)
                    $display("exit: weight RAM row %0d was %h, now %h", row, snapshot_wt[row], dut.\u_wt_ram.u_mem .mem[row]);
            end
        end
        for (int row = 0; row < 64; row++)
            if (dut.\u_emb_ram.u_mem .mem[row] !== snapshot_emb[row]) changed[2]++;
        for (int row = 0; row < 32; row++) begin
            if (dut.\u_nl_ram0.u_mem .mem[row] !== snapshot_nl0[row]) changed[3]++;
            if (dut.\u_nl_ram1.u_mem .mem[row] !== snapshot_nl1[row]) changed[4]++;
        end
        total = 0;
        for (int memory = 0; memory < 5; memory++) total += changed[memory];

        options = exit_reset ? $sformatf("resets %0d clk and %0d ring_clk cycles after %0d ring_clk edges",
                                         CORE_RESET_CYCLES, RING_RESET_CYCLES, exit_gap)
                             : "no reset";
        if (exit_corrupt_row >= 0) options = {options, $sformatf(", weight row %0d overwritten", exit_corrupt_row & 127)};
        $display("scan: exit after a %s load (weight write request %0d), %s, %0d ring_clk cycles idle: %0d memory words changed (track %0d, weight %0d, embedding %0d, neighbour %0d and %0d), write enables at the macro pins %0d, %0d, %0d, %0d, %0d",
                 exit_load, request_at_exit, options, IDLE_RING_CYCLES, total, changed[0], changed[1], changed[2], changed[3], changed[4],
                 exit_writes[0], exit_writes[1], exit_writes[2], exit_writes[3], exit_writes[4]);
        $display("exit: requests held at the exit (track, weight, embedding, neighbour chip enables) %b %b %b %b %b",
                 requests_at_exit[0], requests_at_exit[1], requests_at_exit[2], requests_at_exit[3], requests_at_exit[4]);

        if (total > 0) errors++;
        if (exit_load == "ones" && !request_at_exit) errors++;
        if (errors == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    endtask

endmodule
