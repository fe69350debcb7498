// MAC lane array of the edge scorer: node pass, edge pass and score collection.
module tjb_mac_array #(
    parameter integer MAC_LANES = 24
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    scan_en,
    input  wire [8:0]              win_count,
    input  wire                    event_w2,
    input  wire [2:0]              set_w1,
    input  wire [2:0]              set_w2,
    input  wire                    parity_w1,
    input  wire                    cand_valid,
    input  wire [2:0]              cand_pass,
    input  wire [4:0]              cand_index,
    input  wire [63:0]             cand_word,
    output wire                    wt_rd_en,
    output wire [6:0]              wt_rd_addr,
    input  wire [63:0]             wt_rd_data,
    output wire                    emb_rd_en,
    output wire [5:0]              emb_rd_addr,
    input  wire [63:0]             emb_rd_data,
    output wire                    nl_rd_en,
    output wire [4:0]              nl_rd_addr,
    input  wire [45:0]             nl_rd_data,
    output wire [42*MAC_LANES-1:0] node_embedding,   // h[0..5] of every lane, 7 bits each
    output wire [1:0]              node_load,        // node group 0 or 1 complete
    output wire [3:0]              shift_sum,
    output reg                     edge_valid,
    output reg  [4:0]              edge_i,
    output reg  [4:0]              edge_j
);

    localparam integer GROUP_LANES = 6;
    localparam integer GROUPS = (MAC_LANES + GROUP_LANES - 1) / GROUP_LANES;
    localparam [4:0] LANE_COUNT = MAC_LANES[4:0];

    // WEIGHT SEQUENCER
    wire        root_bank_move;
    wire        root_lane_enable;
    wire        root_chain_enable;
    wire        root_turn;
    wire [12:0] root_pick;
    wire [7:0]  root_weight;
    wire        root_first;
    wire [7:0]  root_bias;
    wire        root_last;
    wire [3:0]  root_shift;
    wire        root_chain_loaded;
    wire [7:0]  edge_threshold;

    tjb_mac_sequencer #(
        .MAC_LANES (MAC_LANES)
    ) u_sequencer (
        .clk               (clk),
        .rst               (rst),
        .win_count         (win_count),
        .set_w1            (set_w1),
        .set_w2            (set_w2),
        .wt_rd_en          (wt_rd_en),
        .wt_rd_addr        (wt_rd_addr),
        .wt_rd_data        (wt_rd_data),
        .shift_sum         (shift_sum),
        .root_bank_move    (root_bank_move),
        .root_lane_enable  (root_lane_enable),
        .root_chain_enable (root_chain_enable),
        .root_turn         (root_turn),
        .root_pick         (root_pick),
        .root_weight       (root_weight),
        .root_first        (root_first),
        .root_bias         (root_bias),
        .root_last         (root_last),
        .root_shift        (root_shift),
        .root_chain_loaded (root_chain_loaded),
        .node_load         (node_load),
        .edge_threshold    (edge_threshold)
    );

    // OPERAND LOADER
    wire [47:0]          bus_data;
    wire [4:0]           bus_query;
    wire [4:0]           bus_neighbour;
    wire                 bus_valid;
    wire [MAC_LANES-1:0] bus_low;
    wire [MAC_LANES-1:0] bus_high;

    tjb_mac_loader #(
        .MAC_LANES (MAC_LANES)
    ) u_loader (
        .clk           (clk),
        .rst           (rst),
        .win_count     (win_count),
        .event_w2      (event_w2),
        .parity_w1     (parity_w1),
        .cand_valid    (cand_valid),
        .cand_pass     (cand_pass),
        .cand_index    (cand_index),
        .cand_word     (cand_word),
        .nl_rd_en      (nl_rd_en),
        .nl_rd_addr    (nl_rd_addr),
        .nl_rd_data    (nl_rd_data),
        .emb_rd_en     (emb_rd_en),
        .emb_rd_addr   (emb_rd_addr),
        .emb_rd_data   (emb_rd_data),
        .bus_data      (bus_data),
        .bus_query     (bus_query),
        .bus_neighbour (bus_neighbour),
        .bus_valid     (bus_valid),
        .bus_low       (bus_low),
        .bus_high      (bus_high)
    );

    // GROUP REGISTERS
    // One register stage per group of six lanes gives every lane the same latency
    // from the root, and keeps each broadcast net inside its group.
    wire [GROUPS-1:0]    group_bank_move;
    wire [GROUPS-1:0]    group_lane_enable;
    wire [GROUPS-1:0]    group_chain_enable;
    wire [GROUPS-1:0]    group_turn;
    wire [13*GROUPS-1:0] group_pick;
    wire [8*GROUPS-1:0]  group_weight;
    wire [GROUPS-1:0]    group_first;
    wire [8*GROUPS-1:0]  group_bias;
    wire [GROUPS-1:0]    group_last;
    wire [4*GROUPS-1:0]  group_shift;
    wire [48*GROUPS-1:0] group_data;
    wire [5*GROUPS-1:0]  group_query;
    wire [5*GROUPS-1:0]  group_neighbour;
    wire [GROUPS-1:0]    group_valid;
    wire [MAC_LANES-1:0] lane_low;
    wire [MAC_LANES-1:0] lane_high;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
            localparam integer BASE = GROUP_LANES * group;
            localparam integer WIDTH = (MAC_LANES - BASE < GROUP_LANES) ? MAC_LANES - BASE : GROUP_LANES;

            reg             bank_move_q;
            reg             lane_enable_q;
            reg             chain_enable_q;
            reg             turn_q;
            reg [12:0]      pick_q;
            reg [7:0]       weight_q;
            reg             first_q;
            reg [7:0]       bias_q;
            reg             last_q;
            reg [3:0]       shift_q;
            reg [47:0]      data_q;
            reg [4:0]       query_q;
            reg [4:0]       neighbour_q;
            reg             valid_q;
            reg [WIDTH-1:0] low_q;
            reg [WIDTH-1:0] high_q;

            // The copies of all groups have the same inputs. Keep them apart, or
            // synthesis merges them into one register whose nets span the array.
            (* keep *)
            always @(posedge clk) begin
                bank_move_q   <= root_bank_move;
                lane_enable_q <= root_lane_enable;
                chain_enable_q <= root_chain_enable;
                turn_q        <= root_turn;
                pick_q        <= root_pick;
                weight_q      <= root_weight;
                first_q       <= root_first;
                bias_q        <= root_bias;
                last_q        <= root_last;
                shift_q       <= root_shift;
                data_q        <= bus_data;
                query_q       <= bus_query;
                neighbour_q   <= bus_neighbour;
                valid_q       <= bus_valid;
                low_q         <= bus_low[BASE +: WIDTH];
                high_q        <= bus_high[BASE +: WIDTH];
            end

            assign group_bank_move[group]             = bank_move_q;
            assign group_lane_enable[group]           = lane_enable_q;
            assign group_chain_enable[group]          = chain_enable_q;
            assign group_turn[group]                  = turn_q;
            assign group_pick[13 * group +: 13]       = pick_q;
            assign group_weight[8 * group +: 8]       = weight_q;
            assign group_first[group]                 = first_q;
            assign group_bias[8 * group +: 8]         = bias_q;
            assign group_last[group]                  = last_q;
            assign group_shift[4 * group +: 4]        = shift_q;
            assign group_data[48 * group +: 48]       = data_q;
            assign group_query[5 * group +: 5]        = query_q;
            assign group_neighbour[5 * group +: 5]    = neighbour_q;
            assign group_valid[group]                 = valid_q;
            assign lane_low[BASE +: WIDTH]            = low_q;
            assign lane_high[BASE +: WIDTH]           = high_q;
        end
    endgenerate

    // LANES
    // The score chain runs from lane 0 toward lane MAC_LANES-1, whose entry leaves first.
    wire [18*MAC_LANES-1:0] chain;

    genvar lane;
    generate
        for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin : g_lane
            localparam integer GROUP = lane / GROUP_LANES;

            wire [17:0] chain_in;
            wire [41:0] result;

            if (lane == 0) begin : gen_chain_head
                assign chain_in = 18'd0;
            end else begin : gen_chain_link
                assign chain_in = chain[18 * (lane - 1) +: 18];
            end

            tjb_mac_lane u_lane (
                .clk            (clk),
                .scan_en        (scan_en),
                .load_low       (lane_low[lane]),
                .load_high      (lane_high[lane]),
                .load_data      (group_data[48 * GROUP +: 48]),
                .load_query     (group_query[5 * GROUP +: 5]),
                .load_neighbour (group_neighbour[5 * GROUP +: 5]),
                .load_valid     (group_valid[GROUP]),
                .bank_move      (group_bank_move[GROUP]),
                .lane_enable    (group_lane_enable[GROUP]),
                .chain_enable   (group_chain_enable[GROUP]),
                .turn           (group_turn[GROUP]),
                .pick           (group_pick[13 * GROUP +: 13]),
                .weight         (group_weight[8 * GROUP +: 8]),
                .first          (group_first[GROUP]),
                .bias           (group_bias[8 * GROUP +: 8]),
                .last           (group_last[GROUP]),
                .shift          (group_shift[4 * GROUP +: 4]),
                .chain_in       (chain_in),
                .chain_out      (chain[18 * lane +: 18]),
                .result         (result)
            );

            // h[o] sits in result byte 5 - o.
            assign node_embedding[42 * lane +: 7]      = result[41:35];
            assign node_embedding[42 * lane + 7 +: 7]  = result[34:28];
            assign node_embedding[42 * lane + 14 +: 7] = result[27:21];
            assign node_embedding[42 * lane + 21 +: 7] = result[20:14];
            assign node_embedding[42 * lane + 28 +: 7] = result[13:7];
            assign node_embedding[42 * lane + 35 +: 7] = result[6:0];
        end
    endgenerate

    // SCORE CHAIN EXIT
    // The exit is read for MAC_LANES cycles after each chain load.
    wire [17:0] chain_exit = chain[18 * (MAC_LANES - 1) +: 18];
    wire [6:0]  exit_score = chain_exit[17:11];
    wire [4:0]  exit_query = chain_exit[10:6];
    wire [4:0]  exit_neighbour = chain_exit[5:1];
    wire        exit_valid = chain_exit[0];

    reg       chain_loaded;
    reg [4:0] drain_count;

    always @(posedge clk) begin
        if (rst) begin
            chain_loaded <= 1'b0;
        end else begin
            chain_loaded <= root_chain_loaded;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            drain_count <= 5'd0;
        end else if (chain_loaded) begin
            drain_count <= LANE_COUNT;
        end else if (drain_count != 5'd0) begin
            drain_count <= drain_count - 5'd1;
        end
    end

    // THRESHOLD
    wire score_above = $signed({1'b0, exit_score}) > $signed(edge_threshold);

    always @(posedge clk) begin
        if (rst) begin
            edge_valid <= 1'b0;
        end else begin
            edge_valid <= (drain_count != 5'd0) & exit_valid & score_above;
        end
    end

    always @(posedge clk) begin
        edge_i <= exit_query;
        edge_j <= exit_neighbour;
    end

endmodule
