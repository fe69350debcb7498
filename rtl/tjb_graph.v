// Graph builder with the candidate stream, eight distance lanes and the neighbour-list writes.
module tjb_graph (
    input         clk,
    input         rst,
    input         scan_en,
    input  [8:0]  win_count,
    input  [1:0]  slot_w1,
    input  [5:0]  tracks_w1,
    output        tb_rd_en,
    output [6:0]  tb_rd_addr,
    input  [63:0] tb_rd_data,
    output        cand_valid,
    output [2:0]  cand_pass,
    output [4:0]  cand_index,
    output [63:0] cand_word,
    output        nl_wr_en,
    output [4:0]  nl_wr_addr,
    output [45:0] nl_wr_data
);

    `include "tjb_timing.vh"

    // SCHEDULE
    // Lists are final LIST_DELAY cycles after their last candidate leaves the broadcast
    // register, and their writes start one cycle later (cycle 52 in pass 0).
    localparam integer LANES      = 8;
    localparam integer PASSES     = 4;
    localparam integer PRE_ROWS   = 8;
    localparam integer PASS_ROWS  = 32;
    localparam integer LIST_DELAY = 3;
    localparam integer BUS_FIRST  = STREAM_PRE + STREAM_LATENCY;
    localparam integer BUS_END    = STREAM_PASS0 + STREAM_LATENCY + PASS_ROWS;
    localparam integer BUS_LAST   = BUS_END - 1 + STREAM_PASS_STRIDE * (PASSES - 1);
    localparam integer LIST_WRITE = BUS_END + LIST_DELAY + 1;

    // Every decode looks at the current cycle and sets a register for the next one.
    wire [31:0] cycle = {23'd0, win_count};
    reg       read_next;
    reg       pre_start;
    reg [3:0] pass_start;
    reg       swap_next;
    reg       lanes_next;
    reg       write_next;
    reg [3:0] write_start;

    integer p;

    always @(*) begin
        pre_start  = (cycle == STREAM_PRE - 1);
        read_next  = (cycle >= STREAM_PRE - 1) & (cycle <= STREAM_PRE + PRE_ROWS - 2);
        swap_next  = 1'b0;
        write_next = 1'b0;
        for (p = 0; p < PASSES; p = p + 1) begin
            pass_start[p]  = (cycle == STREAM_PASS0 + STREAM_PASS_STRIDE * p - 1);
            write_start[p] = (cycle == LIST_WRITE + STREAM_PASS_STRIDE * p - 1);
            read_next  = read_next
                       | ((cycle >= STREAM_PASS0 + STREAM_PASS_STRIDE * p - 1)
                        & (cycle <= STREAM_PASS0 + STREAM_PASS_STRIDE * p + PASS_ROWS - 2));
            write_next = write_next
                       | ((cycle >= LIST_WRITE + STREAM_PASS_STRIDE * p - 1)
                        & (cycle <= LIST_WRITE + STREAM_PASS_STRIDE * p + LANES - 2));
            if (p < PASSES - 1) begin
                swap_next = swap_next | (cycle == BUS_END + STREAM_PASS_STRIDE * p - 1);
            end
        end
        lanes_next = (cycle >= BUS_FIRST - 1) & (cycle <= BUS_LAST + LIST_DELAY - 1);
    end

    // TRACK BUFFER READS
    reg       read_on;
    reg [2:0] read_pass;  // 0 pre-pass, 1 to 4 passes 0 to 3
    reg [4:0] read_row;

    always @(posedge clk) begin
        if (rst) begin
            read_on <= 1'b0;
        end else begin
            read_on <= read_next;
        end
    end

    always @(posedge clk) begin
        if (pre_start) begin
            read_pass <= 3'd0;
            read_row  <= 5'd0;
        end else if (pass_start != 4'd0) begin
            read_pass <= {pass_start[3], pass_start[2] | pass_start[1], pass_start[2] | pass_start[0]};
            read_row  <= 5'd0;
        end else if (read_on) begin
            read_row <= read_row + 5'd1;
        end
    end

    assign tb_rd_en   = read_on;
    assign tb_rd_addr = {slot_w1, read_row};

    // READ TAGS
    // The tag follows its request through the three wrapper cycles to the broadcast register.
    reg [8:0] read_tag_d1;
    reg [8:0] read_tag_d2;
    reg [8:0] read_tag_d3;

    always @(posedge clk) begin
        if (rst) begin
            read_tag_d1[8] <= 1'b0;
            read_tag_d2[8] <= 1'b0;
            read_tag_d3[8] <= 1'b0;
        end else begin
            read_tag_d1[8] <= read_on;
            read_tag_d2[8] <= read_tag_d1[8];
            read_tag_d3[8] <= read_tag_d2[8];
        end
        read_tag_d1[7:0] <= {read_pass, read_row};
        read_tag_d2[7:0] <= read_tag_d1[7:0];
        read_tag_d3[7:0] <= read_tag_d2[7:0];
    end

    // BROADCAST REGISTER
    // The word is clocked only for the stream's own reads, so the jet builder's reads of the
    // track buffer never toggle the broadcast to the lanes.
    reg        bus_valid;
    reg [2:0]  bus_pass;
    reg [4:0]  bus_index;
    reg        bus_live;  // row below the event's track count
    reg [63:0] bus_word;
    wire       bus_clk;

    always @(posedge clk) begin
        if (rst) begin
            bus_valid <= 1'b0;
        end else begin
            bus_valid <= read_tag_d3[8];
        end
        bus_pass  <= read_tag_d3[7:5];
        bus_index <= read_tag_d3[4:0];
        bus_live  <= ({1'b0, read_tag_d3[4:0]} < tracks_w1);
    end

    tjb_clock_gate u_bus_clock_gate (
        .clk       (clk),
        .enable    (read_tag_d3[8]),
        .scan_en   (scan_en),
        .gated_clk (bus_clk)
    );

    always @(posedge bus_clk) begin
        bus_word <= tb_rd_data;
    end

    assign cand_valid = bus_valid;
    assign cand_pass  = bus_pass;
    assign cand_index = bus_index;
    assign cand_word  = bus_word;

    // LANE CONTROL
    reg query_swap;
    reg lane_enable;

    always @(posedge clk) begin
        if (rst) begin
            query_swap  <= 1'b0;
            lane_enable <= 1'b0;
        end else begin
            query_swap  <= swap_next;
            lane_enable <= lanes_next;
        end
    end

    // DISTANCE LANES
    wire [29:0] lane_index [0:LANES-1];
    wire [5:0]  lane_valid [0:LANES-1];

    genvar q;
    generate
        for (q = 0; q < LANES; q = q + 1) begin : g_lane
            tjb_dist_lane #(
                .LANE (q)
            ) u_lane (
                .clk        (clk),
                .scan_en    (scan_en),
                .enable     (lane_enable),
                .cand_valid (bus_valid),
                .cand_pass  (bus_pass),
                .cand_index (bus_index),
                .cand_live  (bus_live),
                .cand_eta   (bus_word[24:14]),
                .cand_phi   (bus_word[35:25]),
                .query_swap (query_swap),
                .list_index (lane_index[q]),
                .list_valid (lane_valid[q])
            );
        end
    endgenerate

    // NEIGHBOUR-LIST WRITES
    // Lane q writes the list of track 8p+q in cycle 52+40p+q. Empty entries are written as
    // index 0, so the word never carries a stale index.
    reg       write_on;
    reg [1:0] write_block;
    reg [2:0] write_lane;

    always @(posedge clk) begin
        if (rst) begin
            write_on <= 1'b0;
        end else begin
            write_on <= write_next;
        end
    end

    always @(posedge clk) begin
        if (write_start != 4'd0) begin
            write_block <= {write_start[3] | write_start[2], write_start[3] | write_start[1]};
            write_lane  <= 3'd0;
        end else if (write_on) begin
            write_lane <= write_lane + 3'd1;
        end
    end

    wire [29:0] write_index = lane_index[write_lane];
    wire [5:0]  write_valid = lane_valid[write_lane];
    wire [29:0] valid_mask;

    generate
        for (q = 0; q < 6; q = q + 1) begin : g_mask
            assign valid_mask[5 * q + 4 -: 5] = {5{write_valid[q]}};
        end
    endgenerate

    assign nl_wr_en   = write_on;
    assign nl_wr_addr = {write_block, write_lane};
    assign nl_wr_data = {10'd0, write_valid, write_index & valid_mask};

endmodule
