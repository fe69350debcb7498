// Edge queue and 32-entry label table that merge accepted edges into clusters.
module tjb_union_find #(
    parameter integer MAC_LANES = 24
) (
    input          clk,
    input          rst,
    input          scan_en,
    input  [8:0]   win_count,
    input          edge_valid,
    input  [4:0]   edge_i,
    input  [4:0]   edge_j,
    output [159:0] labels,
    output         edge_overflow,
    output         late_merge,
    output [5:0]   edge_peak
);

    `include "tjb_timing.vh"

    localparam integer QUEUE_DEPTH = 2 * MAC_LANES - 4;

    // SNAPSHOT CYCLE
    // The jet builder copies the labels in this cycle. The table, the queue and a merge still in
    // progress are cleared at its end, so a late edge can never reach the next event.
    wire snap = (win_count == SNAP_CYCLE[8:0]);

    // QUEUE ACCOUNTING
    // The count holds every edge accepted and not yet read by the label stage.
    reg  [5:0] queue_count;
    reg        head_valid;
    reg        write_phase;
    reg  [5:0] write_ptr;
    reg  [5:0] read_ptr;
    wire       queue_full = (queue_count == QUEUE_DEPTH[5:0]);
    wire       accept     = edge_valid & ~queue_full & ~snap;
    wire       read_now   = head_valid & ~write_phase;

    // An edge that finds the storage empty and the head free goes straight to the head, so the
    // first edge of a burst is read in the next cycle.
    wire       storage_empty = (write_ptr == read_ptr);
    wire       bypass        = accept & storage_empty & (~head_valid | read_now);
    wire       store         = accept & ~bypass;

    always @(posedge clk) begin
        if (rst || snap) begin
            queue_count <= 6'd0;
        end else begin
            queue_count <= queue_count + {5'd0, accept} - {5'd0, read_now};
        end
    end

    // WRITE POINTER AND WRITE STAGE
    reg [5:0]             landed_ptr;
    reg [QUEUE_DEPTH-1:0] write_select;  // one-hot, opens one entry's clock gate
    reg [9:0]             write_edge;

    always @(posedge clk) begin
        if (rst || snap) begin
            write_ptr <= 6'd0;
        end else if (store) begin
            write_ptr <= (write_ptr == QUEUE_DEPTH[5:0] - 6'd1) ? 6'd0 : write_ptr + 6'd1;
        end
    end

    // An entry is readable from the cycle after its write lands, one cycle behind the write pointer.
    always @(posedge clk) begin
        if (rst || snap) begin
            landed_ptr <= 6'd0;
        end else begin
            landed_ptr <= write_ptr;
        end
    end

    always @(posedge clk) begin
        write_edge <= {edge_j, edge_i};
    end

    always @(posedge clk) begin
        write_select <= {QUEUE_DEPTH{store}} & ({{(QUEUE_DEPTH-1){1'b0}}, 1'b1} << write_ptr);
    end

    // QUEUE STORAGE
    // The storage has one entry more than the edges it must hold, so equal pointers always mean empty.
    wire [10*QUEUE_DEPTH-1:0] queue_words;

    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
            wire      entry_clk;
            reg [9:0] stored_edge;

            tjb_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_select[entry]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored_edge <= write_edge;
            end

            assign queue_words[10*entry +: 10] = stored_edge;
        end
    endgenerate

    // QUEUE HEAD
    reg  [4:0] head_i;
    reg  [4:0] head_j;
    wire       queue_readable = (read_ptr != landed_ptr);
    wire       head_pop       = queue_readable & (~head_valid | read_now);

    always @(posedge clk) begin
        if (rst || snap) begin
            read_ptr <= 6'd0;
        end else if (head_pop) begin
            read_ptr <= (read_ptr == QUEUE_DEPTH[5:0] - 6'd1) ? 6'd0 : read_ptr + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (rst || snap) begin
            head_valid <= 1'b0;
        end else if (head_pop || bypass) begin
            head_valid <= 1'b1;
        end else if (read_now) begin
            head_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (bypass) begin
            {head_j, head_i} <= {edge_j, edge_i};
        end else if (head_pop) begin
            {head_j, head_i} <= queue_words[10*read_ptr +: 10];
        end
    end

    // LABEL READ
    // First cycle of an edge: both labels and the smaller of the two.
    wire [159:0] label_table;
    reg  [4:0]   merge_small;
    reg  [4:0]   merge_large;
    wire [4:0]   label_i   = label_table[5*head_i +: 5];
    wire [4:0]   label_j   = label_table[5*head_j +: 5];
    wire         i_smaller = (label_i < label_j);

    always @(posedge clk) begin
        merge_small <= i_smaller ? label_i : label_j;
        merge_large <= i_smaller ? label_j : label_i;
    end

    always @(posedge clk) begin
        if (rst || snap) begin
            write_phase <= 1'b0;
        end else begin
            write_phase <= read_now;
        end
    end

    // LABEL WRITE
    // Second cycle: every entry that holds the larger label takes the smaller one.
    genvar track;
    generate
        for (track = 0; track < 32; track = track + 1) begin : g_label
            localparam [4:0] OWN_LABEL = track;

            reg [4:0] track_label;

            always @(posedge clk) begin
                if (rst || snap) begin
                    track_label <= OWN_LABEL;
                end else if (write_phase && track_label == merge_large) begin
                    track_label <= merge_small;
                end
            end

            assign label_table[5*track +: 5] = track_label;
        end
    endgenerate

    assign labels = label_table;

    // QUEUE FLAGS
    reg       overflow_seen;
    reg       late_seen;
    reg [5:0] peak_count;

    always @(posedge clk) begin
        if (rst) begin
            overflow_seen <= 1'b0;
        end else if (edge_valid && queue_full) begin
            overflow_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            late_seen <= 1'b0;
        end else if (snap && (queue_count != 6'd0 || write_phase || edge_valid)) begin
            late_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            peak_count <= 6'd0;
        end else if (queue_count > peak_count) begin
            peak_count <= queue_count;
        end
    end

    assign edge_overflow = overflow_seen;
    assign late_merge    = late_seen;
    assign edge_peak     = peak_count;

endmodule
