// Track stream ingest with pin registers, protocol checks, track-buffer writes and error counters.
module tjb_ingest (
    input         clk,
    input         rst,
    input         trk_valid,
    input         trk_first,
    input         trk_last,
    input  [63:0] trk_data,
    output        in_valid,
    output        in_first,
    input         phased,
    input         win_zero,
    input         win_end,
    input  [1:0]  slot_w0,
    output        tb_wr_en,
    output [6:0]  tb_wr_addr,
    output [63:0] tb_wr_data,
    output [5:0]  event_tracks,
    output [7:0]  err_missing_first,
    output [7:0]  err_missing_last,
    output [7:0]  err_extra_word,
    output [7:0]  err_first_off_frame,
    output [7:0]  err_valid_outside
);

    // PIN REGISTERS
    reg        pin_valid;
    reg        pin_first;
    reg        pin_last;
    reg [63:0] pin_data;

    always @(posedge clk) begin
        if (rst) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= trk_valid;
        end
        pin_first <= trk_first;
        pin_last  <= trk_last;
        pin_data  <= trk_data;
    end

    assign in_valid = pin_valid;
    assign in_first = pin_first;

    // PROTOCOL RULES
    reg       event_open;
    reg [5:0] word_count;  // words stored in the W0 event, 0 to 32

    wire word         = pin_valid & ~rst;
    wire event_full   = word_count[5];
    wire off_frame    = word & pin_first & phased & ~win_zero;
    wire no_first     = word & ~pin_first & win_zero;
    wire event_start  = word & pin_first & win_zero;
    wire continuation = word & ~pin_first & ~win_zero;
    wire extra_word   = continuation & event_open & event_full;
    wire store_word   = continuation & event_open & ~event_full;
    wire outside      = continuation & ~event_open;

    wire closing    = pin_last & (event_start | extra_word | store_word);
    wire open_after = (event_start | event_open) & ~closing;
    wire no_last    = win_end & open_after;

    always @(posedge clk) begin
        if (rst) begin
            event_open <= 1'b0;
        end else begin
            event_open <= open_after & ~win_end;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            word_count <= 6'd0;
        end else if (win_zero) begin
            word_count <= {5'd0, event_start};
        end else if (store_word) begin
            word_count <= word_count + 6'd1;
        end
    end

    assign event_tracks = word_count;

    // TRACK BUFFER WRITE
    // The count still holds the previous event in window cycle 0, so the first word goes to index 0.
    assign tb_wr_en   = event_start | store_word;
    assign tb_wr_addr = {slot_w0, word_count[4:0] & {5{~win_zero}}};
    assign tb_wr_data = pin_data;

    // ERROR COUNTERS
    reg [7:0] count_missing_first;
    reg [7:0] count_missing_last;
    reg [7:0] count_extra_word;
    reg [7:0] count_first_off_frame;
    reg [7:0] count_valid_outside;

    always @(posedge clk) begin
        if (rst) begin
            count_missing_first   <= 8'd0;
            count_missing_last    <= 8'd0;
            count_extra_word      <= 8'd0;
            count_first_off_frame <= 8'd0;
            count_valid_outside   <= 8'd0;
        end else begin
            if (no_first) begin
                count_missing_first <= count_missing_first + 8'd1;
            end
            if (no_last) begin
                count_missing_last <= count_missing_last + 8'd1;
            end
            if (extra_word) begin
                count_extra_word <= count_extra_word + 8'd1;
            end
            if (off_frame) begin
                count_first_off_frame <= count_first_off_frame + 8'd1;
            end
            if (outside) begin
                count_valid_outside <= count_valid_outside + 8'd1;
            end
        end
    end

    assign err_missing_first   = count_missing_first;
    assign err_missing_last    = count_missing_last;
    assign err_extra_word      = count_extra_word;
    assign err_first_off_frame = count_first_off_frame;
    assign err_valid_outside   = count_valid_outside;

endmodule
