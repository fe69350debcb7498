// Window counter, phasing, event slots and per-window event state of the 504-cycle frame.
module tjb_frame (
    input        clk,
    input        rst,
    input        in_valid,
    input        in_first,
    input  [5:0] event_tracks,
    output [8:0] win_count,
    output       phased,
    output       win_zero,
    output       win_end,
    output [1:0] slot_w0,
    output [1:0] slot_w1,
    output [1:0] slot_w3,
    output       event_w1,
    output       event_w2,
    output       event_w3,
    output [5:0] tracks_w1,
    output [5:0] tracks_w3
);

    `include "tjb_timing.vh"

    // WINDOW COUNTER
    // The first word with trk_first after reset is window cycle 0, so the count is forced to 0
    // in that cycle and the register restarts from 1.
    reg [8:0] cycle_count;
    reg       phase_locked;

    wire phase_now  = in_valid & in_first & ~phase_locked;
    wire count_last = (cycle_count == WIN_LAST[8:0]);

    always @(posedge clk) begin
        if (rst) begin
            cycle_count <= 9'd0;
        end else if (phase_now) begin
            cycle_count <= 9'd1;
        end else if (count_last) begin
            cycle_count <= 9'd0;
        end else begin
            cycle_count <= cycle_count + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            phase_locked <= 1'b0;
        end else if (phase_now) begin
            phase_locked <= 1'b1;
        end
    end

    assign win_count = cycle_count & {9{~phase_now}};
    assign phased    = phase_locked | phase_now;
    assign win_zero  = phase_now | (phase_locked & (cycle_count == 9'd0));
    assign win_end   = phase_locked & count_last;

    // EVENT SLOTS AND VALID BITS
    // Every window after phasing is an event, so the valid bits fill up one window at a time.
    reg [1:0] slot_q;
    reg       event_w1_q;
    reg       event_w2_q;
    reg       event_w3_q;

    always @(posedge clk) begin
        if (rst) begin
            slot_q     <= 2'd0;
            event_w1_q <= 1'b0;
            event_w2_q <= 1'b0;
            event_w3_q <= 1'b0;
        end else if (win_end) begin
            slot_q     <= slot_q + 2'd1;
            event_w1_q <= 1'b1;
            event_w2_q <= event_w1_q;
            event_w3_q <= event_w2_q;
        end
    end

    assign slot_w0  = slot_q;
    assign slot_w1  = slot_q - 2'd1;
    assign slot_w3  = slot_q + 2'd1;
    assign event_w1 = event_w1_q;
    assign event_w2 = event_w2_q;
    assign event_w3 = event_w3_q;

    // TRACK COUNTS
    // Ingest still shows the count of the event leaving W0 during window cycle 0.
    reg [5:0] tracks_w1_q;
    reg [5:0] tracks_w2_q;
    reg [5:0] tracks_w3_q;

    always @(posedge clk) begin
        if (rst) begin
            tracks_w1_q <= 6'd0;
            tracks_w2_q <= 6'd0;
            tracks_w3_q <= 6'd0;
        end else if (win_zero) begin
            tracks_w1_q <= event_tracks;
            tracks_w2_q <= tracks_w1_q;
            tracks_w3_q <= tracks_w2_q;
        end
    end

    assign tracks_w1 = tracks_w1_q;
    assign tracks_w3 = tracks_w3_q;

endmodule
