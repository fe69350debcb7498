// Neighbour-sum testbench: one window per shift with sums on the ties and clamp limits.
`timescale 1ns/1ps
module aggregate_tb;

    parameter integer MAC_LANES = 24;

    localparam integer WINDOWS = 16;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = !clk;

    reg [3:0]  shift_table [0:WINDOWS-1];
    reg [63:0] h_table [0:32*WINDOWS-1];
    reg [63:0] list_table [0:32*WINDOWS-1];
    reg [63:0] g_table [0:32*WINDOWS-1];
    reg [1023:0] case_dir;

    // FRAME
    reg [8:0] win_count;
    integer   window;

    always @(posedge clk) begin
        if (rst) begin
            win_count <= 9'd0;
            window <= 0;
        end else if (win_count == 9'd503) begin
            win_count <= 9'd0;
            window <= window + 1;
        end else begin
            win_count <= win_count + 9'd1;
        end
    end

    wire       parity_w1 = window[0];
    wire [3:0] shift_sum = (window < WINDOWS) ? shift_table[window] : 4'd0;

    // NODE EMBEDDINGS
    // Lanes show noise except in the two load cycles, where they show the nodes of
    // their group as the array would.
    reg  [42*MAC_LANES-1:0] node_embedding;
    reg  [1:0]              node_load;
    integer                 lane;

    always @(posedge clk) begin
        node_load <= 2'd0;
        for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin
            node_embedding[42 * lane +: 42] <= {$random, $random};
        end
        if (!rst && window < WINDOWS && win_count == 9'd94) begin
            node_load <= 2'b01;
            for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin
                node_embedding[42 * lane +: 42] <= h_table[32 * window + lane][41:0];
            end
        end
        if (!rst && window < WINDOWS && win_count == 9'd130) begin
            node_load <= 2'b10;
            for (lane = 0; lane < 32 - MAC_LANES; lane = lane + 1) begin
                node_embedding[42 * lane +: 42] <= h_table[32 * window + lane + MAC_LANES][41:0];
            end
        end
    end

    // DEVICE
    wire        nl_rd_en;
    wire [4:0]  nl_rd_addr;
    reg  [45:0] nl_rd_data;
    wire        emb_wr_en;
    wire [5:0]  emb_wr_addr;
    wire [63:0] emb_wr_data;

    tjb_aggregate #(
        .MAC_LANES (MAC_LANES)
    ) dut (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .win_count      (win_count),
        .parity_w1      (parity_w1),
        .shift_sum      (shift_sum),
        .node_embedding (node_embedding),
        .node_load      (node_load),
        .nl_rd_en       (nl_rd_en),
        .nl_rd_addr     (nl_rd_addr),
        .nl_rd_data     (nl_rd_data),
        .emb_wr_en      (emb_wr_en),
        .emb_wr_addr    (emb_wr_addr),
        .emb_wr_data    (emb_wr_data)
    );

    // LIST RAM MODEL
    reg        list_request;
    reg [4:0]  list_row;
    reg [45:0] list_word;

    always @(posedge clk) begin
        list_request <= nl_rd_en;
        list_row <= nl_rd_addr;
        list_word <= list_request ? list_table[32 * window + list_row][45:0] : {$random, $random};
        nl_rd_data <= list_word;
    end

    // CHECKS
    integer   errors = 0;
    integer   writes = 0;
    integer   row;
    reg [31:0] written;

    always @(negedge clk) begin
        if (!rst && win_count == 9'd0) begin
            written = 32'd0;
        end
        if (!rst && emb_wr_en) begin
            writes = writes + 1;
            row = emb_wr_addr[4:0];
            if (win_count < 208 || win_count > 479 || nl_rd_en && (win_count < 208 || win_count > 439)) begin
                errors = errors + 1;
                $display("window %0d: access outside the reserved cycles at %0d", window, win_count);
            end
            if (emb_wr_addr[5] != parity_w1 || written[row]) begin
                errors = errors + 1;
                $display("window %0d: bad or repeated write to row %0d", window, emb_wr_addr);
            end
            written[row] = 1'b1;
            if (emb_wr_data !== g_table[32 * window + row]) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("window %0d shift %0d row %0d: %h expected %h", window, shift_sum, row, emb_wr_data,
                             g_table[32 * window + row]);
                end
            end
        end
    end

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("SUM FAIL no +case given");
            $finish;
        end
        $readmemh({case_dir, "/sum_shift.hex"}, shift_table);
        $readmemh({case_dir, "/sum_h.hex"}, h_table);
        $readmemh({case_dir, "/sum_lists.hex"}, list_table);
        $readmemh({case_dir, "/sum_g.hex"}, g_table);
        repeat (10) @(posedge clk);
        rst <= 1'b0;
        wait (window == WINDOWS);
        repeat (10) @(posedge clk);
        $display("lanes %0d: neighbour sum writes %0d/%0d errors %0d", MAC_LANES, writes, 32 * WINDOWS, errors);
        if (errors == 0 && writes == 32 * WINDOWS) begin
            $display("SUM PASS");
        end else begin
            $display("SUM FAIL");
        end
        $finish;
    end

endmodule
