// Neighbour sum of the node embeddings, written to the embedding RAM.
module tjb_aggregate #(
    parameter integer MAC_LANES = 24
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    scan_en,
    input  wire [8:0]              win_count,
    input  wire                    parity_w1,
    input  wire [3:0]              shift_sum,
    input  wire [42*MAC_LANES-1:0] node_embedding,
    input  wire [1:0]              node_load,
    output wire                    nl_rd_en,
    output wire [4:0]              nl_rd_addr,
    input  wire [45:0]             nl_rd_data,
    output reg                     emb_wr_en,
    output reg  [5:0]              emb_wr_addr,
    output reg  [63:0]             emb_wr_data
);

`include "tjb_timing.vh"

    // NODE EMBEDDING FILE
    // Node n comes from lane n in node group 0 and from lane n - MAC_LANES in group 1.
    // The two halves load in different cycles, each behind its own gate, so the file
    // needs no hold multiplexers. Values are requantized (0 to 127) and keep 7 bits.
    wire clk_low;
    wire clk_high;

    tjb_clock_gate u_gate_low (
        .clk       (clk),
        .enable    (node_load[0]),
        .scan_en   (scan_en),
        .gated_clk (clk_low)
    );

    tjb_clock_gate u_gate_high (
        .clk       (clk),
        .enable    (node_load[1]),
        .scan_en   (scan_en),
        .gated_clk (clk_high)
    );

    wire [42*32-1:0] node_file;

    genvar node;
    generate
        for (node = 0; node < 32; node = node + 1) begin : gen_node
            reg [41:0] node_h;

            if (node < MAC_LANES) begin : gen_low
                always @(posedge clk_low) begin
                    node_h <= node_embedding[42 * node +: 42];
                end
            end else begin : gen_high
                always @(posedge clk_high) begin
                    node_h <= node_embedding[42 * (node - MAC_LANES) +: 42];
                end
            end

            assign node_file[42 * node +: 42] = node_h;
        end
    endgenerate

    // NODE SEQUENCE
    // Node i starts at SUM_START + 7i with its list read, then h[i] and the six
    // neighbour entries are added one per cycle.
    localparam integer NODE_CYCLES = 7;

    reg       sum_run;
    reg [4:0] sum_node;
    reg [2:0] sum_phase;

    wire node_end = (sum_phase == NODE_CYCLES[2:0] - 3'd1);

    always @(posedge clk) begin
        if (rst) begin
            sum_run <= 1'b0;
        end else if (win_count == SUM_START[8:0] - 9'd1) begin
            sum_run <= 1'b1;
        end else if (sum_run & node_end & (sum_node == 5'd31)) begin
            sum_run <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (win_count == SUM_START[8:0] - 9'd1) begin
            sum_node <= 5'd0;
            sum_phase <= 3'd0;
        end else if (sum_run & node_end) begin
            sum_node <= sum_node + 5'd1;
            sum_phase <= 3'd0;
        end else if (sum_run) begin
            sum_phase <= sum_phase + 3'd1;
        end
    end

    assign nl_rd_en = sum_run & (sum_phase == 3'd0);
    assign nl_rd_addr = sum_node;

    // LIST WAIT
    reg       r1_run;
    reg       r2_run;
    reg       r3_run;
    reg [4:0] r1_node;
    reg [4:0] r2_node;
    reg [4:0] r3_node;
    reg [2:0] r1_phase;
    reg [2:0] r2_phase;
    reg [2:0] r3_phase;

    always @(posedge clk) begin
        if (rst) begin
            r1_run <= 1'b0;
            r2_run <= 1'b0;
            r3_run <= 1'b0;
        end else begin
            r1_run <= sum_run;
            r2_run <= r1_run;
            r3_run <= r2_run;
        end
    end

    always @(posedge clk) begin
        r1_node <= sum_node;
        r2_node <= r1_node;
        r3_node <= r2_node;
        r1_phase <= sum_phase;
        r2_phase <= r1_phase;
        r3_phase <= r2_phase;
    end

    // TERM READ
    reg [35:0] neighbour_list;

    always @(posedge clk) begin
        if (r3_run & (r3_phase == 3'd0)) begin
            neighbour_list <= nl_rd_data[35:0];
        end
    end

    wire [2:0] entry = r3_phase - 3'd1;
    wire [4:0] term_index = (r3_phase == 3'd0) ? r3_node : neighbour_list[5 * entry +: 5];
    wire [5:0] valid_bit = 6'd30 + {3'd0, entry};
    wire       term_used = (r3_phase == 3'd0) | neighbour_list[valid_bit];

    reg [41:0] term_h;
    reg        term_valid;
    reg        term_first;
    reg        term_last;
    reg [4:0]  term_node;

    always @(posedge clk) begin
        if (rst) begin
            term_valid <= 1'b0;
            term_first <= 1'b0;
            term_last <= 1'b0;
        end else begin
            term_valid <= r3_run & term_used;
            term_first <= r3_run & (r3_phase == 3'd0);
            term_last <= r3_run & (r3_phase == NODE_CYCLES[2:0] - 3'd1);
        end
    end

    always @(posedge clk) begin
        term_h <= node_file[42 * term_index +: 42];
        term_node <= r3_node;
    end

    // SUM
    // Seven values of at most 127 need 10 bits.
    reg [59:0] sum_h;
    reg        sum_last;
    reg [4:0]  sum_index;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 6; byte_index = byte_index + 1) begin : gen_sum
            wire [9:0] base = term_first ? 10'd0 : sum_h[10 * byte_index +: 10];
            wire [9:0] term = term_valid ? {3'd0, term_h[7 * byte_index +: 7]} : 10'd0;

            always @(posedge clk) begin
                sum_h[10 * byte_index +: 10] <= base + term;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            sum_last <= 1'b0;
        end else begin
            sum_last <= term_last;
        end
    end

    always @(posedge clk) begin
        sum_index <= term_node;
    end

    // REQUANTIZE AND WRITE
    // The sums are never negative, so the clamp only saturates at 127.
    wire [47:0] sum_bytes;

    generate
        for (byte_index = 0; byte_index < 6; byte_index = byte_index + 1) begin : gen_requantize
            wire [9:0]  sum = sum_h[10 * byte_index +: 10];
            wire [9:0]  sum_shifted = sum >> shift_sum;
            wire [15:0] sum_doubled = {5'd0, sum, 1'b0};
            wire        round_bit = sum_doubled[shift_sum];
            wire        saturates = (sum_shifted[9:7] != 3'd0) | (&sum_shifted[6:0]);
            wire [6:0]  rounded = sum_shifted[6:0] + {6'd0, round_bit};

            assign sum_bytes[8 * byte_index +: 8] = {1'b0, saturates ? 7'd127 : rounded};
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            emb_wr_en <= 1'b0;
        end else begin
            emb_wr_en <= sum_last;
        end
    end

    always @(posedge clk) begin
        emb_wr_addr <= {parity_w1, sum_index};
        emb_wr_data <= {16'd0, sum_bytes};
    end

endmodule
