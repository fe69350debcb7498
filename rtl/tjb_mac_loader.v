// Node operand capture and edge operand loader of the MAC array.
module tjb_mac_loader #(
    parameter integer MAC_LANES = 24
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [8:0]           win_count,
    input  wire                 event_w2,
    input  wire                 parity_w1,
    input  wire                 cand_valid,
    input  wire [2:0]           cand_pass,
    input  wire [4:0]           cand_index,
    input  wire [63:0]          cand_word,
    output wire                 nl_rd_en,
    output wire [4:0]           nl_rd_addr,
    input  wire [45:0]          nl_rd_data,
    output wire                 emb_rd_en,
    output wire [5:0]           emb_rd_addr,
    input  wire [63:0]          emb_rd_data,
    output wire [47:0]          bus_data,
    output wire [4:0]           bus_query,
    output wire [4:0]           bus_neighbour,
    output wire                 bus_valid,
    output wire [MAC_LANES-1:0] bus_low,
    output wire [MAC_LANES-1:0] bus_high
);

`include "tjb_timing.vh"

    localparam integer EDGE_GROUPS = (192 + MAC_LANES - 1) / MAC_LANES;
    localparam integer LANE_TOP = MAC_LANES - 1;
    localparam [5:0] LANE_COUNT = MAC_LANES[5:0];
    localparam [4:0] LANE_LAST = LANE_TOP[4:0];

    localparam [1:0] STATE_QUERY   = 2'd0;
    localparam [1:0] STATE_EDGE    = 2'd1;
    localparam [1:0] STATE_INVALID = 2'd2;
    localparam [1:0] STATE_DONE    = 2'd3;

    localparam [1:0] SLOT_NONE    = 2'd0;
    localparam [1:0] SLOT_QUERY   = 2'd1;
    localparam [1:0] SLOT_EDGE    = 2'd2;
    localparam [1:0] SLOT_INVALID = 2'd3;

    // NODE OPERAND CAPTURE
    // Node n is taken from stream pass 0 onto lane n, or from pass 1 onto lane n - MAC_LANES.
    reg        capture;
    reg  [4:0] capture_lane;
    reg  [8:0] capture_pt;             // pt[13:5]
    reg  [7:0] capture_eta;            // eta[10:3]
    reg  [7:0] capture_phi;            // phi[10:3]
    reg  [7:0] capture_z0;             // z0[9:2]
    reg  [3:0] capture_quality;

    wire first_pass = (cand_pass == 3'd1) & ({1'b0, cand_index} < LANE_COUNT);
    wire second_pass = (cand_pass == 3'd2) & ({1'b0, cand_index} >= LANE_COUNT);

    always @(posedge clk) begin
        if (rst) begin
            capture <= 1'b0;
        end else begin
            capture <= cand_valid & (first_pass | second_pass);
        end
    end

    always @(posedge clk) begin
        capture_lane    <= second_pass ? cand_index - LANE_COUNT[4:0] : cand_index;
        capture_pt      <= cand_word[13:5];
        capture_eta     <= cand_word[24:17];
        capture_phi     <= cand_word[35:28];
        capture_z0      <= cand_word[45:38];
        capture_quality <= cand_word[49:46];
    end

    wire [7:0] feature_pt_high = {1'b0, capture_pt[8:2]};
    wire [7:0] feature_quality = {1'b0, capture_quality, 3'd0};
    wire [7:0] feature_pt_low = (capture_pt[8:7] != 2'd0) ? 8'd127 : {1'b0, capture_pt[6:0]};
    wire [47:0] features = {feature_pt_low, feature_quality, capture_z0, capture_phi, capture_eta, feature_pt_high};

    // SLOT SEQUENCE
    // Per group: for each query, one slot reads g[i] for all of its lanes, then one
    // slot per edge reads g[j]. Lanes past edge 191 get one slot that clears their
    // valid bits. The sequence runs three cycles ahead of the embedding reads, so a
    // query slot also reads its neighbour list.
    reg       load_run;
    reg [3:0] load_group;
    reg [5:0] group_cycle;
    reg [1:0] slot_state;
    reg [4:0] slot_query;
    reg [2:0] slot_entry;
    reg [4:0] slot_lane;

    wire group_end = (group_cycle == EDGE_GROUP[5:0] - 6'd1);
    wire query_end = (slot_entry == 3'd5);
    wire lanes_full = (slot_lane == LANE_LAST);

    always @(posedge clk) begin
        if (rst) begin
            load_run <= 1'b0;
        end else if (win_count == LOAD_START[8:0]) begin
            load_run <= 1'b1;
        end else if (load_run & group_end & (load_group == EDGE_GROUPS[3:0] - 4'd1)) begin
            load_run <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (win_count == LOAD_START[8:0]) begin
            load_group <= 4'd0;
            group_cycle <= 6'd0;
        end else if (load_run & group_end) begin
            load_group <= load_group + 4'd1;
            group_cycle <= 6'd0;
        end else if (load_run) begin
            group_cycle <= group_cycle + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (win_count == LOAD_START[8:0]) begin
            slot_state <= STATE_QUERY;
            slot_lane <= 5'd0;
        end else if (load_run & group_end) begin
            slot_state <= STATE_QUERY;
            slot_lane <= 5'd0;
        end else if (load_run) begin
            case (slot_state)
                STATE_QUERY: begin
                    slot_state <= STATE_EDGE;
                end
                STATE_EDGE: begin
                    slot_lane <= slot_lane + 5'd1;
                    if (lanes_full) begin
                        slot_state <= STATE_DONE;
                    end else if (query_end) begin
                        slot_state <= (slot_query == 5'd31) ? STATE_INVALID : STATE_QUERY;
                    end
                end
                STATE_INVALID: begin
                    slot_state <= STATE_DONE;
                end
                default: begin
                    slot_state <= STATE_DONE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (win_count == LOAD_START[8:0]) begin
            slot_query <= 5'd0;
            slot_entry <= 3'd0;
        end else if (load_run & !group_end & (slot_state == STATE_EDGE)) begin
            slot_query <= query_end ? slot_query + 5'd1 : slot_query;
            slot_entry <= query_end ? 3'd0 : slot_entry + 3'd1;
        end
    end

    // A query slot covers its remaining entries, up to the group's last lane.
    wire [5:0] query_reach = {1'b0, slot_lane} + 6'd5 - {3'd0, slot_entry};
    wire [4:0] query_last = (query_reach > {1'b0, LANE_LAST}) ? LANE_LAST : query_reach[4:0];

    reg [1:0] slot_kind;
    reg [4:0] slot_last;

    always @(*) begin
        slot_kind = SLOT_NONE;
        slot_last = slot_lane;
        if (load_run & !group_end) begin
            case (slot_state)
                STATE_QUERY: begin
                    slot_kind = SLOT_QUERY;
                    slot_last = query_last;
                end
                STATE_EDGE: begin
                    slot_kind = SLOT_EDGE;
                end
                STATE_INVALID: begin
                    slot_kind = SLOT_INVALID;
                    slot_last = LANE_LAST;
                end
                default: begin
                    slot_kind = SLOT_NONE;
                end
            endcase
        end
    end

    assign nl_rd_en = (slot_kind == SLOT_QUERY);
    assign nl_rd_addr = slot_query;

    // EMBEDDING READ
    reg [1:0] e1_kind;
    reg [1:0] e2_kind;
    reg [1:0] e3_kind;
    reg [4:0] e1_query;
    reg [4:0] e2_query;
    reg [4:0] e3_query;
    reg [2:0] e1_entry;
    reg [2:0] e2_entry;
    reg [2:0] e3_entry;
    reg [4:0] e1_first;
    reg [4:0] e2_first;
    reg [4:0] e3_first;
    reg [4:0] e1_last;
    reg [4:0] e2_last;
    reg [4:0] e3_last;
    reg [35:0] neighbour_list;

    always @(posedge clk) begin
        if (rst) begin
            e1_kind <= SLOT_NONE;
            e2_kind <= SLOT_NONE;
            e3_kind <= SLOT_NONE;
        end else begin
            e1_kind <= slot_kind;
            e2_kind <= e1_kind;
            e3_kind <= e2_kind;
        end
    end

    always @(posedge clk) begin
        e1_query <= slot_query;
        e2_query <= e1_query;
        e3_query <= e2_query;
        e1_entry <= slot_entry;
        e2_entry <= e1_entry;
        e3_entry <= e2_entry;
        e1_first <= slot_lane;
        e2_first <= e1_first;
        e3_first <= e2_first;
        e1_last <= slot_last;
        e2_last <= e1_last;
        e3_last <= e2_last;
    end

    always @(posedge clk) begin
        if (e3_kind == SLOT_QUERY) begin
            neighbour_list <= nl_rd_data[35:0];
        end
    end

    wire [4:0] list_index = neighbour_list[5 * e3_entry +: 5];
    wire [5:0] valid_bit = 6'd30 + {3'd0, e3_entry};
    wire       list_valid = neighbour_list[valid_bit];

    assign emb_rd_en = (e3_kind == SLOT_QUERY) | (e3_kind == SLOT_EDGE);
    assign emb_rd_addr = {!parity_w1, (e3_kind == SLOT_QUERY) ? e3_query : list_index};

    // LOAD BUS
    reg [1:0] b1_kind;
    reg [1:0] b2_kind;
    reg [1:0] b3_kind;
    reg [4:0] b1_query;
    reg [4:0] b2_query;
    reg [4:0] b3_query;
    reg [4:0] b1_neighbour;
    reg [4:0] b2_neighbour;
    reg [4:0] b3_neighbour;
    reg       b1_valid;
    reg       b2_valid;
    reg       b3_valid;
    reg [4:0] b1_first;
    reg [4:0] b2_first;
    reg [4:0] b3_first;
    reg [4:0] b1_last;
    reg [4:0] b2_last;
    reg [4:0] b3_last;

    always @(posedge clk) begin
        if (rst) begin
            b1_kind <= SLOT_NONE;
            b2_kind <= SLOT_NONE;
            b3_kind <= SLOT_NONE;
        end else begin
            b1_kind <= e3_kind;
            b2_kind <= b1_kind;
            b3_kind <= b2_kind;
        end
    end

    always @(posedge clk) begin
        b1_query <= e3_query;
        b2_query <= b1_query;
        b3_query <= b2_query;
        b1_neighbour <= list_index;
        b2_neighbour <= b1_neighbour;
        b3_neighbour <= b2_neighbour;
        b1_valid <= (e3_kind == SLOT_EDGE) & list_valid & event_w2;
        b2_valid <= b1_valid;
        b3_valid <= b2_valid;
        b1_first <= e3_first;
        b2_first <= b1_first;
        b3_first <= b2_first;
        b1_last <= e3_last;
        b2_last <= b1_last;
        b3_last <= b2_last;
    end

    // The capture and the loader never drive the bus in the same cycle: the last
    // node operand arrives by cycle 88, the first embedding word at cycle 91.
    wire [4:0] range_first = capture ? capture_lane : b3_first;
    wire [4:0] range_last = capture ? capture_lane : b3_last;
    wire       write_low = capture | (b3_kind == SLOT_QUERY);
    wire       write_high = !capture & ((b3_kind == SLOT_EDGE) | (b3_kind == SLOT_INVALID));

    genvar lane;
    generate
        for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin : gen_range
            localparam [4:0] LANE_INDEX = lane;
            wire in_range = (LANE_INDEX >= range_first) & (LANE_INDEX <= range_last);
            assign bus_low[lane] = write_low & in_range;
            assign bus_high[lane] = write_high & in_range;
        end
    endgenerate

    assign bus_data = capture ? features : emb_rd_data[47:0];
    assign bus_query = b3_query;
    assign bus_neighbour = b3_neighbour;
    assign bus_valid = b3_valid;

endmodule
