// Weight sequencer and root of the control broadcast to the MAC lanes.
module tjb_mac_sequencer #(
    parameter integer MAC_LANES = 24
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [8:0]  win_count,
    input  wire [2:0]  set_w1,
    input  wire [2:0]  set_w2,
    output wire        wt_rd_en,
    output wire [6:0]  wt_rd_addr,
    input  wire [63:0] wt_rd_data,
    output wire [3:0]  shift_sum,
    output reg         root_bank_move,
    output reg         root_lane_enable,
    output reg         root_chain_enable,
    output reg         root_turn,
    output reg  [12:0] root_pick,
    output reg  [7:0]  root_weight,
    output reg         root_first,
    output reg  [7:0]  root_bias,
    output reg         root_last,
    output reg  [3:0]  root_shift,
    output reg         root_chain_loaded,
    output reg  [1:0]  node_load,
    output reg  [7:0]  edge_threshold
);

`include "tjb_timing.vh"

    localparam integer EDGE_GROUPS = (192 + MAC_LANES - 1) / MAC_LANES;

    // A step's weight is read five cycles before its operand select in the lanes:
    // three cycles of RAM latency, the root register and the group register.
    localparam integer ISSUE_LEAD = RAM_LATENCY + 2;
    localparam integer PARAM_WORD = 11;
    localparam integer PARAM_READY = PARAM_READ + RAM_LATENCY;

    localparam [6:0] NODE_FIRST_BYTE = 7'd1;
    localparam [6:0] EDGE_FIRST_BYTE = 7'd43;
    localparam integer CHAIN_SHIFTS = MAC_LANES - 1;
    localparam [4:0] CHAIN_CYCLES = CHAIN_SHIFTS[4:0];

    localparam [1:0] KIND_NODE   = 2'd0;
    localparam [1:0] KIND_HIDDEN = 2'd1;
    localparam [1:0] KIND_SCORE  = 2'd2;

    // SET PARAMETERS
    reg [3:0] w1_shift_node;
    reg [3:0] w1_shift_sum;
    reg [3:0] w1_shift_hidden;
    reg [3:0] w1_shift_score;
    reg [7:0] w1_threshold;
    reg [3:0] w2_shift_hidden;
    reg [3:0] w2_shift_score;
    reg [7:0] w2_threshold;
    reg [2:0] edge_set;
    reg [3:0] edge_shift_hidden;
    reg [3:0] edge_shift_score;

    wire param_read = (win_count == PARAM_READ[8:0]);

    always @(posedge clk) begin
        if (win_count == PARAM_READY[8:0]) begin
            w1_shift_node   <= wt_rd_data[27:24];
            w1_shift_sum    <= wt_rd_data[35:32];
            w1_shift_hidden <= wt_rd_data[43:40];
            w1_shift_score  <= wt_rd_data[51:48];
            w1_threshold    <= wt_rd_data[63:56];
        end
    end

    always @(posedge clk) begin
        if (win_count == WIN_LAST[8:0]) begin
            w2_shift_hidden <= w1_shift_hidden;
            w2_shift_score  <= w1_shift_score;
            w2_threshold    <= w1_threshold;
        end
    end

    assign shift_sum = w1_shift_sum;

    // STEP COUNTERS
    // One step is issued per cycle, node groups 0 and 1 and then every edge group
    // without a gap. byte_pointer is the weight's byte in the set, and the
    // neuron's bias is the byte before its first weight.
    reg       issue_run;
    reg       issue_edge;
    reg [3:0] issue_group;
    reg [2:0] issue_neuron;
    reg [3:0] issue_step;
    reg [6:0] byte_pointer;

    wire       score_neuron = issue_edge & (issue_neuron == 3'd4);
    wire [3:0] last_step = !issue_edge ? 4'd5 : (score_neuron ? 4'd3 : 4'd9);
    wire       neuron_done = (issue_step == last_step);
    wire       group_done = neuron_done & (issue_neuron == (issue_edge ? 3'd4 : 3'd5));
    wire       pass_done = group_done & (issue_group == (issue_edge ? EDGE_GROUPS[3:0] - 4'd1 : 4'd1));
    wire       node_start = (win_count == NODE_START[8:0] - ISSUE_LEAD[8:0] - 9'd1);
    wire       edge_start = issue_run & !issue_edge & pass_done;

    always @(posedge clk) begin
        if (rst) begin
            issue_run <= 1'b0;
            issue_edge <= 1'b0;
        end else if (node_start) begin
            issue_run <= 1'b1;
            issue_edge <= 1'b0;
        end else if (issue_run & pass_done) begin
            issue_run <= !issue_edge;
            issue_edge <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (node_start | (issue_run & group_done)) begin
            issue_neuron <= 3'd0;
            issue_step <= 4'd0;
        end else if (issue_run & neuron_done) begin
            issue_neuron <= issue_neuron + 3'd1;
            issue_step <= 4'd0;
        end else if (issue_run) begin
            issue_step <= issue_step + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (node_start | (issue_run & pass_done)) begin
            issue_group <= 4'd0;
        end else if (issue_run & group_done) begin
            issue_group <= issue_group + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (node_start) begin
            byte_pointer <= NODE_FIRST_BYTE;
        end else if (issue_run & group_done) begin
            byte_pointer <= (issue_edge | pass_done) ? EDGE_FIRST_BYTE : NODE_FIRST_BYTE;
        end else if (issue_run & neuron_done) begin
            byte_pointer <= byte_pointer + 7'd2;
        end else if (issue_run) begin
            byte_pointer <= byte_pointer + 7'd1;
        end
    end

    // EDGE PASS SETTINGS
    // Latched when the edge pass starts, because at 22 and 23 lanes its last group
    // runs past the window boundary, where set_w2 and the W2 parameters change.
    always @(posedge clk) begin
        if (edge_start) begin
            edge_set          <= set_w2;
            edge_shift_hidden <= w2_shift_hidden;
            edge_shift_score  <= w2_shift_score;
            edge_threshold    <= w2_threshold;
        end
    end

    // WEIGHT RAM READ
    wire [2:0] issue_set = issue_edge ? edge_set : set_w1;

    assign wt_rd_en = issue_run | param_read;
    assign wt_rd_addr = param_read ? {set_w1, PARAM_WORD[3:0]} : {issue_set, byte_pointer[6:3]};

    // STEP PIPELINE
    // Stage n holds the step issued n cycles earlier. A step selected in cycle S
    // needs its bank move in S-1, pick and weight in S, first in S+1, bias in S+2,
    // and last and shift in S+3 at the lanes, two cycles after the root.
    wire [1:0] issue_kind = !issue_edge ? KIND_NODE : (score_neuron ? KIND_SCORE : KIND_HIDDEN);

    reg        d1_valid;
    reg        d2_valid;
    reg        d3_valid;
    reg        d4_valid;
    reg        d5_valid;
    reg        d6_valid;
    reg        d1_group_start;
    reg        d2_group_start;
    reg [3:0]  d1_step;
    reg [3:0]  d2_step;
    reg [3:0]  d3_step;
    reg        d1_score;
    reg        d2_score;
    reg        d3_score;
    reg [2:0]  d1_offset;
    reg [2:0]  d2_offset;
    reg [2:0]  d3_offset;
    reg        d1_first;
    reg        d2_first;
    reg        d3_first;
    reg        d4_first;
    reg        d1_last;
    reg        d2_last;
    reg        d3_last;
    reg        d4_last;
    reg        d5_last;
    reg        d6_last;
    reg [1:0]  d1_kind;
    reg [1:0]  d2_kind;
    reg [1:0]  d3_kind;
    reg [1:0]  d4_kind;
    reg [1:0]  d5_kind;
    reg [1:0]  d6_kind;
    reg [6:0]  edge_begin_line;        // last node step, so edge group 0 follows
    reg [6:0]  edge_end_line;          // last step of an edge group
    reg [7:0]  node_end_low_line;      // last step of node group 0
    reg [7:0]  node_end_high_line;     // last step of node group 1

    always @(posedge clk) begin
        if (rst) begin
            d1_valid <= 1'b0;
            d2_valid <= 1'b0;
            d3_valid <= 1'b0;
            d4_valid <= 1'b0;
            d5_valid <= 1'b0;
            d6_valid <= 1'b0;
            edge_begin_line <= 7'd0;
            edge_end_line <= 7'd0;
            node_end_low_line <= 8'd0;
            node_end_high_line <= 8'd0;
        end else begin
            d1_valid <= issue_run;
            d2_valid <= d1_valid;
            d3_valid <= d2_valid;
            d4_valid <= d3_valid;
            d5_valid <= d4_valid;
            d6_valid <= d5_valid;
            edge_begin_line <= {edge_begin_line[5:0], edge_start};
            edge_end_line <= {edge_end_line[5:0], issue_run & issue_edge & group_done};
            node_end_low_line <= {node_end_low_line[6:0], issue_run & !issue_edge & group_done & (issue_group == 4'd0)};
            node_end_high_line <= {node_end_high_line[6:0], issue_run & !issue_edge & group_done & (issue_group == 4'd1)};
        end
    end

    always @(posedge clk) begin
        d1_group_start <= (issue_neuron == 3'd0) & (issue_step == 4'd0);
        d2_group_start <= d1_group_start;
        d1_step <= issue_step;
        d2_step <= d1_step;
        d3_step <= d2_step;
        d1_score <= score_neuron;
        d2_score <= d1_score;
        d3_score <= d2_score;
        d1_offset <= byte_pointer[2:0];
        d2_offset <= d1_offset;
        d3_offset <= d2_offset;
        d1_first <= (issue_step == 4'd0);
        d2_first <= d1_first;
        d3_first <= d2_first;
        d4_first <= d3_first;
        d1_last <= neuron_done;
        d2_last <= d1_last;
        d3_last <= d2_last;
        d4_last <= d3_last;
        d5_last <= d4_last;
        d6_last <= d5_last;
        d1_kind <= issue_kind;
        d2_kind <= d1_kind;
        d3_kind <= d2_kind;
        d4_kind <= d3_kind;
        d5_kind <= d4_kind;
        d6_kind <= d5_kind;
    end

    // BYTE SELECT
    // The bias of node neuron 1 (byte 7) is the top byte of the previous word.
    reg  [7:0] previous_top_byte;
    reg  [7:0] bias_byte;
    reg  [7:0] bias_delay;

    wire [2:0] bias_offset = d3_offset - 3'd1;
    wire [7:0] weight_byte = wt_rd_data[8 * d3_offset +: 8];
    wire [7:0] bias_in_word = wt_rd_data[8 * bias_offset +: 8];

    always @(posedge clk) begin
        previous_top_byte <= wt_rd_data[63:56];
        bias_byte <= (d3_offset == 3'd0) ? previous_top_byte : bias_in_word;
        bias_delay <= bias_byte;
    end

    // The score neuron takes u[0], u[1], u[2] from result bytes 2, 1 and 0, and u[3]
    // from byte 0 after it has shifted in.
    wire [12:0] node_pick = 13'd1 << d3_step;
    wire [12:0] score_pick = (d3_step == 4'd0) ? 13'h1000 : ((d3_step == 4'd1) ? 13'h0800 : 13'h0400);

    // CHAIN GATE
    // The chain is clocked from each turn until the last lane's entry has left.
    wire       next_turn = edge_begin_line[6] | edge_end_line[6];
    reg  [4:0] chain_count;

    always @(posedge clk) begin
        if (rst) begin
            chain_count <= 5'd0;
        end else if (next_turn) begin
            chain_count <= CHAIN_CYCLES;
        end else if (chain_count != 5'd0) begin
            chain_count <= chain_count - 5'd1;
        end
    end

    // ROOT REGISTERS
    always @(posedge clk) begin
        if (rst) begin
            root_bank_move <= 1'b0;
            root_lane_enable <= 1'b0;
            root_chain_enable <= 1'b0;
            root_turn <= 1'b0;
            root_pick <= 13'd0;
            root_first <= 1'b0;
            root_last <= 1'b0;
            root_chain_loaded <= 1'b0;
            node_load <= 2'd0;
        end else begin
            root_bank_move <= d2_valid & d2_group_start;
            root_lane_enable <= d3_valid | d4_valid | d5_valid;
            root_chain_enable <= next_turn | (chain_count != 5'd0);
            root_turn <= next_turn;
            root_pick <= !d3_valid ? 13'd0 : (d3_score ? score_pick : node_pick);
            root_first <= d4_valid & d4_first;
            root_last <= d6_valid & d6_last;
            root_chain_loaded <= edge_end_line[6];
            node_load <= {node_end_high_line[7], node_end_low_line[7]};
        end
    end

    always @(posedge clk) begin
        root_weight <= weight_byte;
        root_bias <= bias_delay;
    end

    always @(posedge clk) begin
        case (d6_kind)
            KIND_NODE:   root_shift <= w1_shift_node;
            KIND_HIDDEN: root_shift <= edge_shift_hidden;
            default:     root_shift <= edge_shift_score;
        endcase
    end

endmodule
