// Eight-entry insertion sort of the clusters and the jet output registers.
module tjb_jet_sort (
    input         clk,
    input         rst,
    input         scan_en,
    input  [8:0]  win_count,
    input         event_w3,
    input         jet_enable,
    input         sort_enable,
    input         sort_clear,
    input         cluster_valid,
    input  [51:0] cluster_word,
    output        jet_valid,
    output        jet_first,
    output        jet_last,
    output [63:0] jet_data
);

    `include "tjb_timing.vh"

    // JET LIST
    // Entry 0 holds the highest sum. An entry with a track count of zero is empty, which is also
    // the empty-jet word, and every cluster ranks above it.
    wire       list_clk;
    wire [7:0] cluster_beats;
    wire [415:0] list_words;

    tjb_clock_gate u_list_gate (
        .clk       (clk),
        .enable    (sort_enable),
        .scan_en   (scan_en),
        .gated_clk (list_clk)
    );

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            reg  [51:0] jet_word;
            wire        slot_empty = (jet_word[46:41] == 6'd0);

            // A cluster goes ahead of an entry only on a strictly greater sum, so of equal sums the
            // lower label, which came first, stays ahead.
            assign cluster_beats[slot] = slot_empty | (cluster_word[18:0] > jet_word[18:0]);

            if (slot == 0) begin : g_top
                always @(posedge list_clk) begin
                    if (sort_clear) begin
                        jet_word <= 52'd0;
                    end else if (cluster_valid && cluster_beats[0]) begin
                        jet_word <= cluster_word;
                    end
                end
            end else begin : g_lower
                always @(posedge list_clk) begin
                    if (sort_clear) begin
                        jet_word <= 52'd0;
                    end else if (cluster_valid && cluster_beats[slot]) begin
                        jet_word <= cluster_beats[slot-1] ? list_words[52*(slot-1) +: 52] : cluster_word;
                    end
                end
            end

            assign list_words[52*slot +: 52] = jet_word;
        end
    endgenerate

    // OUTPUT REGISTERS
    // Word m of the list leaves at window cycle JET_OUT + m and is on the pins one cycle later.
    wire [2:0] out_slot   = win_count[2:0] - JET_OUT[2:0];
    wire       out_window = (win_count >= JET_OUT[8:0]) && (win_count < JET_OUT[8:0] + 9'd8);
    wire       send       = out_window & event_w3 & jet_enable;

    reg        valid_q;
    reg        first_q;
    reg        last_q;
    reg [63:0] data_q;

    always @(posedge clk) begin
        if (rst) begin
            valid_q <= 1'b0;
            first_q <= 1'b0;
            last_q  <= 1'b0;
        end else begin
            valid_q <= send;
            first_q <= send & (out_slot == 3'd0);
            last_q  <= send & (out_slot == 3'd7);
        end
    end

    always @(posedge clk) begin
        data_q <= {12'd0, {52{send}} & list_words[52*out_slot +: 52]};
    end

    assign jet_valid = valid_q;
    assign jet_first = first_q;
    assign jet_last  = last_q;
    assign jet_data  = data_q;

endmodule
