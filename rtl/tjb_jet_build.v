// Per-cluster pT sum, track count and leading track of the W3 event.
module tjb_jet_build (
    input          clk,
    input          rst,
    input          scan_en,
    input  [8:0]   win_count,
    input  [1:0]   slot_w3,
    input  [5:0]   tracks_w3,
    input  [159:0] labels,
    output         tb_rd_en,
    output [6:0]   tb_rd_addr,
    input  [63:0]  tb_rd_data,
    output         sort_enable,
    output         sort_clear,
    output         cluster_valid,
    output [51:0]  cluster_word
);

    `include "tjb_timing.vh"

    // SCHEDULE
    // Track t is in stage 1 at TRACK_FIRST + t and label k at SORT_FIRST + k. The sort starts two
    // cycles after the last track, so that its first bank read sees the last accumulator write.
    localparam integer TRACK_FIRST = JET_READ + RAM_LATENCY;
    localparam integer SORT_FIRST  = TRACK_FIRST + 33;

    // LABEL SNAPSHOT
    reg         snap_strobe;
    wire        copy_clk;
    reg [159:0] label_copy;

    always @(posedge clk) begin
        snap_strobe <= (win_count == SNAP_CYCLE[8:0] - 9'd1);
    end

    tjb_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (snap_strobe),
        .scan_en   (scan_en),
        .gated_clk (copy_clk)
    );

    always @(posedge copy_clk) begin
        label_copy <= labels;
    end

    // TRACK BUFFER READS
    wire [4:0] read_index = win_count[4:0] - JET_READ[4:0];

    assign tb_rd_en   = (win_count >= JET_READ[8:0]) && (win_count < JET_READ[8:0] + 9'd32);
    assign tb_rd_addr = {slot_w3, read_index};

    // STAGE 0, INDEX COUNTER
    // The index runs over the tracks as their data arrive, then over the labels for the sort.
    reg [4:0] stage_index;
    reg       track_phase;
    reg       sort_phase;

    always @(posedge clk) begin
        if (win_count == TRACK_FIRST[8:0] - 9'd1 || win_count == SORT_FIRST[8:0] - 9'd1) begin
            stage_index <= 5'd0;
        end else begin
            stage_index <= stage_index + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            track_phase <= 1'b0;
            sort_phase  <= 1'b0;
        end else begin
            track_phase <= (win_count >= TRACK_FIRST[8:0] - 9'd1) && (win_count < TRACK_FIRST[8:0] + 9'd31);
            sort_phase  <= (win_count >= SORT_FIRST[8:0] - 9'd1) && (win_count < SORT_FIRST[8:0] + 9'd31);
        end
    end

    // STAGE 1, LABEL LOOKUP
    // A cluster's label is its lowest track, and tracks arrive in ascending order, so a track that
    // is its own label is the first of its cluster and starts the accumulator. Rows past the event's
    // track count keep their own labels and only write entries that the sort skips.
    wire [4:0] index_label    = label_copy[5*stage_index +: 5];
    wire       index_in_event = ({1'b0, stage_index} < tracks_w3);
    wire       index_is_root  = (index_label == stage_index);

    reg        s1_track_valid;
    reg        s1_cluster_read;
    reg        s1_first;
    reg [4:0]  s1_label;
    reg [13:0] s1_pt;
    reg [10:0] s1_eta;
    reg [10:0] s1_phi;

    always @(posedge clk) begin
        if (rst) begin
            s1_track_valid  <= 1'b0;
            s1_cluster_read <= 1'b0;
        end else begin
            s1_track_valid  <= track_phase;
            s1_cluster_read <= sort_phase;
        end
    end

    always @(posedge clk) begin
        s1_first <= index_is_root & index_in_event;
        s1_label <= sort_phase ? stage_index : index_label;
        s1_pt    <= tb_rd_data[13:0];
        s1_eta   <= tb_rd_data[24:14];
        s1_phi   <= tb_rd_data[35:25];
    end

    // CLUSTER BANK
    // Entry fields: [18:0] pT sum, [24:19] track count, [38:25] leading pT, [49:39] leading eta,
    // [60:50] leading phi. Each entry has its own clock gate, opened by the registered write select.
    reg  [31:0]   write_select;
    wire [60:0]   entry_next;
    wire [1951:0] bank_words;

    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_cluster
            wire       entry_clk;
            reg [60:0] cluster_entry;

            tjb_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_select[entry]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                cluster_entry <= entry_next;
            end

            assign bank_words[61*entry +: 61] = cluster_entry;
        end
    endgenerate

    // STAGE 2, BANK READ
    // The previous track's write lands at the end of this cycle, so a track of the same cluster
    // takes the previous result instead of the word read here.
    reg        s2_track_valid;
    reg        s2_cluster_valid;
    reg        s2_first;
    reg        s2_use_read;
    reg        s2_use_last;
    reg [4:0]  s2_label;
    reg [13:0] s2_pt;
    reg [10:0] s2_eta;
    reg [10:0] s2_phi;
    reg [60:0] s2_entry;

    wire [60:0] bank_read    = bank_words[61*s1_label +: 61];
    wire        same_as_last = s2_track_valid & (s2_label == s1_label);

    always @(posedge clk) begin
        if (rst) begin
            s2_track_valid   <= 1'b0;
            s2_cluster_valid <= 1'b0;
        end else begin
            s2_track_valid   <= s1_track_valid;
            s2_cluster_valid <= s1_cluster_read & s1_first;
        end
    end

    always @(posedge clk) begin
        write_select <= {32{s1_track_valid}} & (32'd1 << s1_label);
        s2_first     <= s1_first;
        s2_use_read  <= ~s1_first & ~same_as_last;
        s2_use_last  <= ~s1_first & same_as_last;
        s2_label     <= s1_label;
        s2_pt        <= s1_pt;
        s2_eta       <= s1_eta;
        s2_phi       <= s1_phi;
        s2_entry     <= bank_read;
    end

    // STAGE 3, ACCUMULATE
    reg  [60:0] last_entry;
    wire [60:0] entry_base = ({61{s2_use_read}} & s2_entry) | ({61{s2_use_last}} & last_entry);
    wire [18:0] sum_next   = entry_base[18:0] + {5'd0, s2_pt};
    wire [5:0]  count_next = entry_base[24:19] + 6'd1;
    wire        lead_take  = s2_first | (s2_pt > entry_base[38:25]);
    wire [35:0] lead_next  = lead_take ? {s2_phi, s2_eta, s2_pt} : entry_base[60:25];

    assign entry_next = {lead_next, count_next, sum_next};

    always @(posedge clk) begin
        last_entry <= entry_next;
    end

    // SORT STREAM
    // The sorter clears its list in the cycle before the first cluster and is clocked until the last.
    reg sort_clear_q;
    reg sort_enable_q;

    always @(posedge clk) begin
        if (rst) begin
            sort_clear_q  <= 1'b0;
            sort_enable_q <= 1'b0;
        end else begin
            sort_clear_q  <= (win_count == SORT_FIRST[8:0]);
            sort_enable_q <= (win_count >= SORT_FIRST[8:0]) && (win_count <= SORT_FIRST[8:0] + 9'd32);
        end
    end

    assign sort_enable   = sort_enable_q;
    assign sort_clear    = sort_clear_q;
    assign cluster_valid = s2_cluster_valid;
    assign cluster_word  = {s2_label, s2_entry[24:19], s2_entry[60:50], s2_entry[49:39], s2_entry[18:0]};

endmodule
