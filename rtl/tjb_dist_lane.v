// Distance lane that keeps the six nearest candidates of one query track.
module tjb_dist_lane #(
    parameter integer LANE = 0
) (
    input         clk,
    input         scan_en,
    input         enable,
    input         cand_valid,
    input  [2:0]  cand_pass,
    input  [4:0]  cand_index,
    input         cand_live,
    input  [10:0] cand_eta,
    input  [10:0] cand_phi,
    input         query_swap,
    output [29:0] list_index,
    output [5:0]  list_valid
);

    // CLOCK GATE
    wire lane_clk;

    tjb_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    // STAGE 0: QUERY
    // The pre-pass loads the first query directly. In pass p the lane takes row 8(p+1)+LANE
    // as its next query and swaps it in between passes.
    wire [2:0] lane_id    = LANE[2:0];
    wire       in_pass    = cand_valid & (cand_pass != 3'd0);
    wire       query_load = cand_valid & (cand_pass == 3'd0) & (cand_index[2:0] == lane_id);
    wire       next_load  = in_pass & ~cand_pass[2] & (cand_index == {cand_pass[1:0], lane_id});

    reg [10:0] s0_query_eta;
    reg [10:0] s0_query_phi;
    reg        s0_query_live;
    reg [10:0] s0_next_eta;
    reg [10:0] s0_next_phi;
    reg        s0_next_live;

    always @(posedge lane_clk) begin
        if (query_load) begin
            s0_query_eta  <= cand_eta;
            s0_query_phi  <= cand_phi;
            s0_query_live <= cand_live;
        end else if (query_swap) begin
            s0_query_eta  <= s0_next_eta;
            s0_query_phi  <= s0_next_phi;
            s0_query_live <= s0_next_live;
        end
        if (next_load) begin
            s0_next_eta  <= cand_eta;
            s0_next_phi  <= cand_phi;
            s0_next_live <= cand_live;
        end
    end

    // STAGE 1: SUBTRACT
    // Both differences are formed and the non-negative one is kept, so the squares are unsigned.
    // The phi difference wraps in 11 bits, and its magnitude is at most 1024.
    wire [1:0]  query_block  = cand_pass[1:0] - 2'd1;
    wire        self         = (cand_index == {query_block, lane_id});
    wire        candidate    = in_pass & cand_live & s0_query_live & ~self;
    wire        pass_first   = in_pass & (cand_index == 5'd0);
    wire [11:0] eta_forward  = {s0_query_eta[10], s0_query_eta} - {cand_eta[10], cand_eta};
    wire [10:0] eta_backward = cand_eta - s0_query_eta;
    wire [10:0] phi_forward  = s0_query_phi - cand_phi;
    wire [10:0] phi_backward = cand_phi - s0_query_phi;

    reg [10:0] s1_deta;
    reg [10:0] s1_dphi;
    reg [4:0]  s1_index;
    reg        s1_valid;
    reg        s1_first;

    always @(posedge lane_clk) begin
        s1_deta  <= eta_forward[11] ? eta_backward : eta_forward[10:0];
        s1_dphi  <= phi_forward[10] ? phi_backward : phi_forward;
        s1_index <= cand_index;
        s1_valid <= candidate;
        s1_first <= pass_first;
    end

    // STAGE 2: SQUARE
    // Each cross product x[i]x[j] appears once at weight 2^(i+j+1), which halves the partial
    // products of a plain multiply. The phi magnitude has bit 10 set only for 1024 itself, so
    // that bit goes straight to bit 20 of its square.
    function [21:0] square;
        input [10:0] value;
        integer i;
        begin
            square = 22'd0;
            for (i = 0; i < 11; i = i + 1) begin
                square = square + ({22{value[i]}}
                                   & ((({11'd0, value} >> (i + 1)) << (2 * i + 2)) | (22'd1 << (2 * i))));
            end
        end
    endfunction

    wire [21:0] deta_square = square(s1_deta);
    wire [21:0] dphi_square = square({1'b0, s1_dphi[9:0]}) | {1'b0, s1_dphi[10], 20'd0};

    reg [21:0] s2_deta_sq;
    reg [21:0] s2_dphi_sq;
    reg [4:0]  s2_index;
    reg        s2_valid;
    reg        s2_first;

    always @(posedge lane_clk) begin
        s2_deta_sq <= deta_square;
        s2_dphi_sq <= dphi_square;
        s2_index   <= s1_index;
        s2_valid   <= s1_valid;
        s2_first   <= s1_first;
    end

    // STAGE 3: ADD
    reg [22:0] s3_dist;
    reg [4:0]  s3_index;
    reg        s3_valid;
    reg        s3_first;

    always @(posedge lane_clk) begin
        s3_dist  <= {1'b0, s2_deta_sq} + {1'b0, s2_dphi_sq};
        s3_index <= s2_index;
        s3_valid <= s2_valid;
        s3_first <= s2_first;
    end

    // STAGE 4: COMPARE AND INSERT
    // The first row of a pass empties the list, so no clear cycle is needed between passes.
    // A candidate goes in front of the first entry that is empty or strictly farther, which
    // keeps equal distances in index order.
    wire [22:0] entry_dist [0:5];
    wire [4:0]  entry_index [0:5];
    wire [5:0]  entry_live;
    wire [5:0]  closer;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_entry
            reg [22:0] s4_dist;
            reg [4:0]  s4_index;
            reg        s4_valid;

            assign entry_live[k] = s4_valid & ~s3_first;
            assign closer[k]     = ~entry_live[k] | (s3_dist < s4_dist);

            if (k == 0) begin : g_head
                always @(posedge lane_clk) begin
                    if (s3_valid & closer[0]) begin
                        s4_dist  <= s3_dist;
                        s4_index <= s3_index;
                        s4_valid <= 1'b1;
                    end else begin
                        s4_valid <= entry_live[0];
                    end
                end
            end else begin : g_tail
                always @(posedge lane_clk) begin
                    if (s3_valid & closer[k - 1]) begin
                        s4_dist  <= entry_dist[k - 1];
                        s4_index <= entry_index[k - 1];
                        s4_valid <= entry_live[k - 1];
                    end else if (s3_valid & closer[k]) begin
                        s4_dist  <= s3_dist;
                        s4_index <= s3_index;
                        s4_valid <= 1'b1;
                    end else begin
                        s4_valid <= entry_live[k];
                    end
                end
            end

            assign entry_dist[k]              = s4_dist;
            assign entry_index[k]             = s4_index;
            assign list_index[5 * k + 4 -: 5] = s4_index;
            assign list_valid[k]              = s4_valid;
        end
    endgenerate

endmodule
