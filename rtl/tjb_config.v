// Core half of the settings transfer, per-window weight sets and the status bundle.
module tjb_config (
    input         clk,
    input         rst,
    input  [8:0]  win_count,
    input         win_end,
    input         event_w1,
    input         event_w2,
    input         event_w3,
    input  [7:0]  err_missing_first,
    input  [7:0]  err_missing_last,
    input  [7:0]  err_extra_word,
    input  [7:0]  err_first_off_frame,
    input  [7:0]  err_valid_outside,
    input         edge_overflow,
    input         late_merge,
    input         schedule_error,
    input  [5:0]  edge_peak,
    output [2:0]  set_w1,
    output [2:0]  set_w2,
    output        jet_enable,
    output        core_req,
    output [55:0] status_data,
    input         ring_ack,
    input  [3:0]  settings_data
);

    `include "tjb_timing.vh"

    // ACKNOWLEDGE SYNCHRONIZER
    wire ack_synced;

    tjb_sync u_ack_sync (
        .clk      (clk),
        .async_in (ring_ack),
        .sync_out (ack_synced)
    );

    // RESET HOLD-OFF
    // A core reset can cut a request that the ring side has already seen. The ring side captures
    // and acknowledges within two ring cycles (about 21 ns) of the request falling, so no new
    // request is raised for 40 cycles (36 ns) after the reset, before the status register is
    // loaded again.
    localparam [5:0] HOLDOFF_CYCLES = 6'd40;

    reg [5:0] holdoff_count;

    always @(posedge clk) begin
        if (rst) begin
            holdoff_count <= HOLDOFF_CYCLES;
        end else if (holdoff_count != 6'd0) begin
            holdoff_count <= holdoff_count - 6'd1;
        end
    end

    // FOUR-PHASE REQUEST
    // The pull is due at window cycle 8 and starts from idle once the acknowledge of the previous
    // transfer is low. A pull that cannot start then, after a reset, stays due for the rest of the
    // window, so the first transfer after a core reset still lands before the next boundary.
    reg  request;
    reg  pull_due;
    wire pull_cycle = (win_count == PULL_CYCLE[8:0]);
    wire pull_start = (pull_cycle | pull_due) & ~request & ~ack_synced & (holdoff_count == 6'd0);
    wire pull_done  = request & ack_synced;

    always @(posedge clk) begin
        if (rst) begin
            pull_due <= 1'b0;
        end else begin
            pull_due <= (pull_cycle | pull_due) & ~pull_start & (win_count != WIN_LAST[8:0]);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            request <= 1'b0;
        end else if (pull_start) begin
            request <= 1'b1;
        end else if (pull_done) begin
            request <= 1'b0;
        end
    end

    // PULLED SETTINGS
    reg [2:0] pulled_set;
    reg       pulled_jet_enable;

    always @(posedge clk) begin
        if (rst) begin
            pulled_set        <= 3'd0;
            pulled_jet_enable <= 1'b1;
        end else if (pull_done) begin
            pulled_set        <= settings_data[2:0];
            pulled_jet_enable <= settings_data[3];
        end
    end

    // WINDOW SETS
    reg [2:0] set_w1_q;
    reg [2:0] set_w2_q;
    reg [2:0] set_w3_q;
    reg       jet_enable_w3;

    always @(posedge clk) begin
        if (rst) begin
            set_w1_q      <= 3'd0;
            set_w2_q      <= 3'd0;
            set_w3_q      <= 3'd0;
            jet_enable_w3 <= 1'b1;
        end else if (win_end) begin
            set_w1_q      <= pulled_set;
            set_w2_q      <= set_w1_q;
            set_w3_q      <= set_w2_q;
            jet_enable_w3 <= pulled_jet_enable;
        end
    end

    assign set_w1     = set_w1_q;
    assign set_w2     = set_w2_q;
    assign jet_enable = jet_enable_w3;

    // STATUS BUNDLE
    // Loaded with the rising request and held through the transfer, so neither reset changes the
    // word that the ring side captures.
    wire [7:0] sets_in_use = (8'd1 << pulled_set)
                           | ({8{event_w1}} & (8'd1 << set_w1_q))
                           | ({8{event_w2}} & (8'd1 << set_w2_q))
                           | ({8{event_w3}} & (8'd1 << set_w3_q));

    reg [55:0] status_q;

    always @(posedge clk) begin
        if (pull_start) begin
            status_q <= {edge_peak, late_merge | schedule_error, edge_overflow, err_valid_outside,
                         err_first_off_frame, err_extra_word, err_missing_last, err_missing_first,
                         sets_in_use};
        end
    end

    assign core_req    = request;
    assign status_data = status_q;

endmodule
