// Scan shift bench that flushes every chain of the stitched netlist and watches the memories.
`timescale 1ns / 1ps

module tjb_scan_tb;

    localparam int CHAINS = 8;
    localparam int HALF_PS = 2500;     // 200 MHz on both clocks in shift mode
    localparam int DETAIL = 5;

    // PORTS
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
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
        .rst_n          (1'b1),
        .trk_valid      (1'b0),
        .trk_first      (1'b0),
        .trk_last       (1'b0),
        .trk_data       (64'd0),
        .jet_valid      (jet_valid),
        .jet_first      (jet_first),
        .jet_last       (jet_last),
        .jet_data       (jet_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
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
    int enables = 0;

    always @(posedge clk) begin
        if (dut.\u_trk_buf.u_mem .wen_in !== 1'b0) enables++;
        if (dut.\u_emb_ram.u_mem .wen_in !== 1'b0) enables++;
        if (dut.\u_nl_ram0.u_mem .ce_in !== 1'b0) enables++;
        if (dut.\u_nl_ram1.u_mem .ce_in !== 1'b0) enables++;
    end

    // The weight RAM's own write request flop is on chain 7, so pattern bits raise the
    // request during the shift and only the scan_en gate keeps it from the macro
    int requests = 0;

    always @(posedge ring_clk) begin
        if (dut.\u_wt_ram.u_mem .wen_in !== 1'b0) enables++;
        if (dut.\u_wt_ram.wr_en_q$_DFF_P_ .QN === 1'b0) requests++;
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

    initial begin
        #(2 * HALF_PS * 1ps);
        forever begin
            #(HALF_PS * 1ps);
            clk = 1'b1;
            ring_clk = 1'b1;
            #(HALF_PS * 1ps);
            clk = 1'b0;
            ring_clk = 1'b0;
        end
    end

    always @(negedge clk) begin
        logic expected;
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
        if (edge_count == cycles) finish_run();
        for (int k = 0; k < CHAINS; k++) begin
            sent[k].push_back(next_bit(k));
            scan_in[k] = sent[k][edge_count];
        end
        edge_count++;
    end

    // END OF RUN
    task automatic finish_run();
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
        $display("scan: %0d shift cycles, %0d memory words changed, %0d write or chip enables seen", cycles, changed, enables);
        $display("scan: weight RAM write request high in %0d shift cycles", requests);
        if (changed > 0 || enables > 0 || requests == 0) errors++;
        if (errors == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    endtask

endmodule
