// Four-state bench that holds the control outputs of tjb known once both resets have ended.
`timescale 1ns / 1ps

module tjb_xprop_tb;

    localparam integer CLK_PS = 891;
    localparam integer RING_HALF_PS = 5000;
    localparam integer RING_OFFSET_PS = 3217;
    localparam integer CORE_RESET_CYCLES = 8;    // interface note, Resets
    localparam integer RING_RESET_CYCLES = 4;
    localparam integer TRACK_LINES = 16384;
    localparam integer RING_LINES = 4096;
    localparam integer DETAIL = 10;

    // PORTS
    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         trk_valid = 1'b0;
    reg         trk_first = 1'b0;
    reg         trk_last = 1'b0;
    reg  [63:0] trk_data = 64'd0;
    reg         ring_clk = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg         ring_in_valid = 1'b0;
    reg  [47:0] ring_in_data = 48'd0;
    wire        jet_valid;
    wire        jet_first;
    wire        jet_last;
    wire [63:0] jet_data;
    wire        ring_out_valid;
    wire [47:0] ring_out_data;
    wire [7:0]  scan_out;

    tjb dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .trk_valid      (trk_valid),
        .trk_first      (trk_first),
        .trk_last       (trk_last),
        .trk_data       (trk_data),
        .jet_valid      (jet_valid),
        .jet_first      (jet_first),
        .jet_last       (jet_last),
        .jet_data       (jet_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // CASE FILES
    // The track and ring commands of a bench case are replayed, with this bench's own
    // resets in place of the case's.
    reg [103:0] track_mem [0:TRACK_LINES-1];
    reg [151:0] ring_mem [0:RING_LINES-1];
    string  case_name;
    integer cycles;
    integer track_count;
    integer ring_count;
    integer line;

    initial begin
        if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
        for (line = 0; line < TRACK_LINES; line = line + 1) track_mem[line] = {104{1'b0}};
        for (line = 0; line < RING_LINES; line = line + 1) ring_mem[line] = {152{1'b0}};
        $readmemh({"tests/cases/", case_name, "_track.hex"}, track_mem);
        $readmemh({"tests/cases/", case_name, "_ring.hex"}, ring_mem);
        track_count = 0;
        while (track_count < TRACK_LINES && track_mem[track_count][103:96] != 8'hFF) track_count = track_count + 1;
        ring_count = 0;
        while (ring_count < RING_LINES && ring_mem[ring_count][151:144] != 8'hFF) ring_count = ring_count + 1;
        if (track_count == 0 || track_count == TRACK_LINES || ring_count == RING_LINES) begin
            $display("XPROP FAIL case %0s missing or unreadable", case_name);
            $finish;
        end
        $display("xprop: case %0s, %0d track and %0d ring commands, %0d cycles", case_name, track_count, ring_count, cycles);
    end

    // CLOCKS
    initial begin
        forever begin
            #(CLK_PS / 2 * 1ps) clk = 1'b1;
            #((CLK_PS - CLK_PS / 2) * 1ps) clk = 1'b0;
        end
    end

    initial begin
        #(RING_OFFSET_PS * 1ps);
        forever begin
            ring_clk = 1'b1;
            #(RING_HALF_PS * 1ps) ring_clk = 1'b0;
            #(RING_HALF_PS * 1ps);
        end
    end

    // RESETS
    // Both resets are low from time 0 and each is released after exactly its minimum
    // number of rising edges of its own clock.
    integer cycle = 0;
    integer ring_cycle = 0;
    reg     core_released = 1'b0;
    reg     ring_released = 1'b0;

    always @(posedge clk) cycle <= cycle + 1;
    always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

    always @(negedge clk) begin
        if (!core_released && cycle >= CORE_RESET_CYCLES) begin
            rst_n <= 1'b1;
            core_released <= 1'b1;
        end
    end

    always @(negedge ring_clk) begin
        if (!ring_released && ring_cycle >= RING_RESET_CYCLES) begin
            ring_rst_n <= 1'b1;
            ring_released <= 1'b1;
        end
    end

    // TRACK STREAM
    integer track_index = 0;

    always @(negedge clk) begin
        trk_valid <= 1'b0;
        trk_first <= 1'b0;
        trk_last <= 1'b0;
        trk_data <= 64'd0;
        while (track_index < track_count && track_mem[track_index][95:64] <= cycle) begin
            if (track_mem[track_index][103:100] == 4'h1 && track_mem[track_index][95:64] == cycle) begin
                {trk_valid, trk_first, trk_last} <= track_mem[track_index][98:96];
                trk_data <= track_mem[track_index][63:0];
            end
            track_index = track_index + 1;
        end
    end

    // RING STREAM
    // Sends (01, 02), raw words (03) and idle runs (05) are replayed. The case's ring
    // resets (04) and random runs (06) are skipped.
    integer ring_index = 0;
    integer ring_idle = 0;
    reg [7:0] ring_op;

    always @(negedge ring_clk) begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 48'd0;
        if (ring_idle > 0) begin
            ring_idle = ring_idle - 1;
        end else if (ring_released && ring_index < ring_count && cycle >= ring_mem[ring_index][143:112]) begin
            ring_op = ring_mem[ring_index][151:144];
            ring_index = ring_index + 1;
            if (ring_op == 8'h01 || ring_op == 8'h02 || ring_op == 8'h03) begin
                ring_in_valid <= 1'b1;
                ring_in_data <= ring_mem[ring_index - 1][47:0];
            end else if (ring_op == 8'h05) begin
                ring_idle = ring_mem[ring_index - 1][31:0] - 1;
            end
        end
    end

    // UNKNOWN CONTROL OUTPUTS
    // Every edge of either clock after both releases is checked.
    integer checked = 0;
    integer unknown = 0;
    integer jet_words = 0;
    integer ring_words = 0;
    wire [3:0] controls = {jet_valid, jet_first, jet_last, ring_out_valid};

    integer unknown_in_reset = 0;

    task check_controls(input [8*8-1:0] edge_name);
        begin
            if (!(core_released && ring_released) && (^controls) === 1'bx) begin
                unknown_in_reset = unknown_in_reset + 1;
            end
            if (core_released && ring_released) begin
                checked = checked + 1;
                if ((^controls) === 1'bx) begin
                    unknown = unknown + 1;
                    if (unknown <= DETAIL)
                        $display("xprop: unknown at %0s, cycle %0d, ring cycle %0d: jet_valid %b jet_first %b jet_last %b ring_out_valid %b",
                                 edge_name, cycle, ring_cycle, jet_valid, jet_first, jet_last, ring_out_valid);
                end
            end
        end
    endtask

    always @(posedge clk) begin
        check_controls("clk rise");
        if (jet_valid === 1'b1) jet_words = jet_words + 1;
    end
    always @(negedge clk) check_controls("clk fall");
    always @(posedge ring_clk) begin
        check_controls("ring rise");
        if (ring_out_valid === 1'b1) ring_words = ring_words + 1;
    end
    always @(negedge ring_clk) check_controls("ring fall");

    // END OF RUN
    always @(posedge clk) begin
        if (cycle == cycles) begin
            $display("xprop: %0d edges unknown before the releases", unknown_in_reset);
            $display("xprop: %0d edges checked, %0d with an unknown control output, %0d jet words, %0d ring words out",
                     checked, unknown, jet_words, ring_words);
            if (unknown == 0 && checked > 0)
                $display("XPROP PASS");
            else
                $display("XPROP FAIL");
            $finish;
        end
    end

endmodule
