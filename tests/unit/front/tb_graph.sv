// Unit testbench of the graph builder against a reference of the nearest-neighbour rule.
`timescale 1ns/1ps
module tb_graph;

    localparam integer WINDOWS = 48;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    // DUT AND MEMORIES
    reg         rst;
    reg  [8:0]  win_count;
    reg  [1:0]  slot_w1;
    reg  [5:0]  tracks_w1;
    reg         buf_wr_en;
    reg  [6:0]  buf_wr_addr;
    reg  [63:0] buf_wr_data;
    wire        tb_rd_en;
    wire [6:0]  tb_rd_addr;
    wire [63:0] tb_rd_data;
    wire        cand_valid;
    wire [2:0]  cand_pass;
    wire [4:0]  cand_index;
    wire [63:0] cand_word;
    wire        nl_wr_en;
    wire [4:0]  nl_wr_addr;
    wire [45:0] nl_wr_data;
    reg         check_en;
    reg  [4:0]  check_addr;
    wire [45:0] nl_rd_data;

    tjb_trk_buf u_trk_buf (
        .clk     (clk),
        .scan_en (1'b0),
        .wr_en   (buf_wr_en),
        .wr_addr (buf_wr_addr),
        .wr_data (buf_wr_data),
        .rd_en   (tb_rd_en),
        .rd_addr (tb_rd_addr),
        .rd_data (tb_rd_data)
    );

    tjb_graph dut (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .win_count  (win_count),
        .slot_w1    (slot_w1),
        .tracks_w1  (tracks_w1),
        .tb_rd_en   (tb_rd_en),
        .tb_rd_addr (tb_rd_addr),
        .tb_rd_data (tb_rd_data),
        .cand_valid (cand_valid),
        .cand_pass  (cand_pass),
        .cand_index (cand_index),
        .cand_word  (cand_word),
        .nl_wr_en   (nl_wr_en),
        .nl_wr_addr (nl_wr_addr),
        .nl_wr_data (nl_wr_data)
    );

    tjb_nl_ram u_nl_ram (
        .clk     (clk),
        .scan_en (1'b0),
        .en      (nl_wr_en | check_en),
        .we      (nl_wr_en),
        .addr    (nl_wr_en ? nl_wr_addr : check_addr),
        .wr_data (nl_wr_data),
        .rd_data (nl_rd_data)
    );

    // EVENTS
    // Event k is read from slot k mod 4 in window k. shadow mirrors the track buffer.
    reg [63:0] shadow [0:127];
    reg [63:0] event_word [0:WINDOWS][0:31];
    integer    event_tracks [0:WINDOWS];
    integer    errors = 0;
    integer    checked_writes = 0;
    integer    checked_reads = 0;
    integer    checked_bus = 0;
    integer    ties_seen = 0;
    integer    wraps_seen = 0;
    integer    seed = 1;

    function automatic integer eta_of(input [63:0] word);
        eta_of = $signed(word[24:14]);
    endfunction

    function automatic integer phi_of(input [63:0] word);
        phi_of = $signed(word[35:25]);
    endfunction

    function automatic integer distance(input [63:0] a, input [63:0] b);
        integer deta;
        integer dphi;
        deta = eta_of(a) - eta_of(b);
        dphi = ((phi_of(a) - phi_of(b) + 1024) % 2048 + 2048) % 2048 - 1024;
        distance = deta * deta + dphi * dphi;
    endfunction

    // Six smallest (distance, index) pairs, by repeated selection.
    function automatic [45:0] reference_word(input integer k, input integer i);
        integer n;
        integer slot;
        integer j;
        integer best;
        integer best_dist;
        integer d;
        reg [31:0] taken;
        reg [45:0] word;
        n = event_tracks[k];
        word = 46'd0;
        taken = 32'd0;
        if (i < n) begin
            for (slot = 0; slot < 6; slot = slot + 1) begin
                best = -1;
                best_dist = 0;
                for (j = 0; j < n; j = j + 1) begin
                    if (j != i && !taken[j]) begin
                        d = distance(event_word[k][i], event_word[k][j]);
                        if (best < 0 || d < best_dist) begin
                            best = j;
                            best_dist = d;
                        end
                    end
                end
                if (best >= 0) begin
                    taken[best] = 1'b1;
                    word[5 * slot +: 5] = best[4:0];
                    word[30 + slot] = 1'b1;
                end
            end
        end
        reference_word = word;
    endfunction

    function automatic [10:0] pick_coordinate(input integer mode);
        integer r;
        r = $urandom;
        case (mode)
            0: pick_coordinate = r[10:0];
            1: pick_coordinate = {8'd0, r[2:0]} - 11'd4;
            2: pick_coordinate = r[0] ? (11'd1020 + {9'd0, r[2:1]}) : (11'h400 + {9'd0, r[2:1]});
            default: pick_coordinate = r[1] ? (r[0] ? 11'h400 : 11'h3ff) : (r[0] ? 11'h000 : 11'h001);
        endcase
    endfunction

    task automatic make_event(input integer k);
        integer j;
        integer mode;
        integer eta_mode;
        integer r;
        reg [63:0] word;
        r = $urandom % 12;
        case (r)
            0: event_tracks[k] = 0;
            1: event_tracks[k] = 1;
            2: event_tracks[k] = 2;
            3: event_tracks[k] = 5 + ($urandom % 3);
            4, 5, 6: event_tracks[k] = 32;
            default: event_tracks[k] = $urandom % 33;
        endcase
        mode = $urandom % 4;
        eta_mode = (mode == 2) ? 1 : mode;
        for (j = 0; j < 32; j = j + 1) begin
            word = {$urandom, $urandom};
            word[24:14] = pick_coordinate(eta_mode);
            word[35:25] = pick_coordinate(mode);
            event_word[k][j] = word;
        end
    endtask

    // Count the ties and wraps that the six-entry boundary actually sees.
    task automatic count_cases(input integer k);
        integer i;
        integer j;
        integer m;
        integer n;
        n = event_tracks[k];
        for (i = 0; i < n; i = i + 1) begin
            for (j = 0; j < n; j = j + 1) begin
                if (j != i) begin
                    if (phi_of(event_word[k][i]) - phi_of(event_word[k][j]) > 1023
                        || phi_of(event_word[k][i]) - phi_of(event_word[k][j]) < -1024) begin
                        wraps_seen = wraps_seen + 1;
                    end
                    for (m = j + 1; m < n; m = m + 1) begin
                        if (m != i && distance(event_word[k][i], event_word[k][j])
                                      == distance(event_word[k][i], event_word[k][m])) begin
                            ties_seen = ties_seen + 1;
                        end
                    end
                end
            end
        end
    endtask

    // EXPECTED SCHEDULE
    function automatic integer request_row(input integer cycle);
        integer p;
        request_row = -1;
        if (cycle >= 4 && cycle <= 11) begin
            request_row = cycle - 4;
        end
        for (p = 0; p < 4; p = p + 1) begin
            if (cycle >= 12 + 40 * p && cycle <= 43 + 40 * p) begin
                request_row = cycle - 12 - 40 * p;
            end
        end
    endfunction

    function automatic integer request_pass(input integer cycle);
        integer p;
        request_pass = 0;
        for (p = 0; p < 4; p = p + 1) begin
            if (cycle >= 12 + 40 * p && cycle <= 43 + 40 * p) begin
                request_pass = p + 1;
            end
        end
    endfunction

    function automatic integer write_query(input integer cycle);
        integer p;
        write_query = -1;
        for (p = 0; p < 4; p = p + 1) begin
            if (cycle >= 52 + 40 * p && cycle <= 59 + 40 * p) begin
                write_query = 8 * p + cycle - 52 - 40 * p;
            end
        end
    endfunction

    reg check_armed = 1'b0;

    // CLOCK GATE COVER
    // With the pass-through gate model every lane register is clocked in every cycle, and any
    // change while the lane enable is low shows a cycle that the enable misses.
`ifdef UNGATED
    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : g_watch
            wire [600:0] state = {
                dut.g_lane[q].u_lane.s0_query_eta, dut.g_lane[q].u_lane.s0_query_phi,
                dut.g_lane[q].u_lane.s0_query_live, dut.g_lane[q].u_lane.s0_next_eta,
                dut.g_lane[q].u_lane.s0_next_phi, dut.g_lane[q].u_lane.s0_next_live,
                dut.g_lane[q].u_lane.s1_deta, dut.g_lane[q].u_lane.s1_dphi,
                dut.g_lane[q].u_lane.s1_index, dut.g_lane[q].u_lane.s1_valid,
                dut.g_lane[q].u_lane.s1_first,
                dut.g_lane[q].u_lane.s2_deta_sq, dut.g_lane[q].u_lane.s2_dphi_sq,
                dut.g_lane[q].u_lane.s2_index, dut.g_lane[q].u_lane.s2_valid,
                dut.g_lane[q].u_lane.s2_first,
                dut.g_lane[q].u_lane.s3_dist, dut.g_lane[q].u_lane.s3_index,
                dut.g_lane[q].u_lane.s3_valid, dut.g_lane[q].u_lane.s3_first,
                dut.g_lane[q].u_lane.g_entry[0].s4_dist, dut.g_lane[q].u_lane.g_entry[0].s4_index,
                dut.g_lane[q].u_lane.g_entry[0].s4_valid,
                dut.g_lane[q].u_lane.g_entry[1].s4_dist, dut.g_lane[q].u_lane.g_entry[1].s4_index,
                dut.g_lane[q].u_lane.g_entry[1].s4_valid,
                dut.g_lane[q].u_lane.g_entry[2].s4_dist, dut.g_lane[q].u_lane.g_entry[2].s4_index,
                dut.g_lane[q].u_lane.g_entry[2].s4_valid,
                dut.g_lane[q].u_lane.g_entry[3].s4_dist, dut.g_lane[q].u_lane.g_entry[3].s4_index,
                dut.g_lane[q].u_lane.g_entry[3].s4_valid,
                dut.g_lane[q].u_lane.g_entry[4].s4_dist, dut.g_lane[q].u_lane.g_entry[4].s4_index,
                dut.g_lane[q].u_lane.g_entry[4].s4_valid,
                dut.g_lane[q].u_lane.g_entry[5].s4_dist, dut.g_lane[q].u_lane.g_entry[5].s4_index,
                dut.g_lane[q].u_lane.g_entry[5].s4_valid};
            reg [600:0] last_state;
            reg         last_enable;
            reg         armed = 1'b0;
            always @(negedge clk) begin
                if (armed && state !== last_state && !last_enable) begin
                    $display("ERROR lane %0d changed while its enable was low (window cycle %0d)", q, win_count);
                    errors = errors + 1;
                end
                last_state  <= state;
                last_enable <= dut.lane_enable;
                armed       <= check_armed;
            end
        end
    endgenerate
`endif

    // STIMULUS AND CHECKS
    integer k;
    integer c;
    integer row;
    integer query;
    integer jump;
    reg [45:0] expected_list [0:31];
    reg [45:0] readback_expect [0:3];
    integer    readback_addr [0:3];

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        rst = 1'b1;
        win_count = 9'd0;
        slot_w1 = 2'd0;
        tracks_w1 = 6'd0;
        buf_wr_en = 1'b0;
        buf_wr_addr = 7'd0;
        buf_wr_data = 64'd0;
        check_en = 1'b0;
        check_addr = 5'd0;
        for (k = 0; k <= WINDOWS; k = k + 1) begin
            make_event(k);
        end
        for (k = 0; k < 128; k = k + 1) begin
            shadow[k] = 64'd0;
        end

        // Reset, then a free-running count that jumps back to 0 as phasing does.
        repeat (8) @(negedge clk);
        rst = 1'b0;
        jump = 20 + ($urandom % 150);
        for (c = 0; c < jump; c = c + 1) begin
            @(negedge clk);
            win_count = c[8:0];
        end

        // Window -1 stores event 0. Window k streams event k and stores event k+1.
        for (k = -1; k < WINDOWS; k = k + 1) begin
            for (c = 0; c < 504; c = c + 1) begin
                @(negedge clk);
                win_count = c[8:0];
                if (c == 1) begin
                    tracks_w1 = (k >= 0) ? event_tracks[k][5:0] : 6'd0;
                end
                if (c == 0) begin
                    slot_w1 = k[1:0];
                    tracks_w1 = 6'($urandom);
                    if (k >= 0) begin
                        count_cases(k);
                        for (query = 0; query < 32; query = query + 1) begin
                            expected_list[query] = reference_word(k, query);
                        end
                    end
                end
                if (k == 0 && c == 1) begin
                    check_armed = 1'b1;
                end

                // Store the next event, garbage rows above its count included.
                buf_wr_en = (c >= 300 && c < 332);
                buf_wr_addr = {k[1:0] + 2'd1, 5'(c - 300)};
                buf_wr_data = event_word[k + 1][(c - 300) & 31];

                // Read back the lists through the RAM wrapper after the last write.
                check_en = (c >= 200 && c < 232);
                check_addr = 5'(c - 200);

                @(posedge clk);
                if (buf_wr_en) begin
                    shadow[buf_wr_addr] = buf_wr_data;
                end
                if (k >= 0) begin
                    // Requests
                    row = request_row(c);
                    if (tb_rd_en !== (row >= 0)) begin
                        $display("ERROR window %0d cycle %0d: tb_rd_en %b", k, c, tb_rd_en);
                        errors = errors + 1;
                    end else if (row >= 0) begin
                        checked_reads = checked_reads + 1;
                        if (tb_rd_addr !== {k[1:0], 5'(row)}) begin
                            $display("ERROR window %0d cycle %0d: tb_rd_addr %h", k, c, tb_rd_addr);
                            errors = errors + 1;
                        end
                    end

                    // Broadcast register, four cycles after the request
                    row = (c >= 4) ? request_row(c - 4) : -1;
                    if (cand_valid !== (row >= 0)) begin
                        $display("ERROR window %0d cycle %0d: cand_valid %b", k, c, cand_valid);
                        errors = errors + 1;
                    end else if (row >= 0) begin
                        checked_bus = checked_bus + 1;
                        if (cand_pass !== 3'(request_pass(c - 4)) || cand_index !== 5'(row)
                            || cand_word !== shadow[{k[1:0], 5'(row)}]) begin
                            $display("ERROR window %0d cycle %0d: bus pass %0d index %0d word %h",
                                     k, c, cand_pass, cand_index, cand_word);
                            errors = errors + 1;
                        end
                    end

                    // Neighbour-list writes
                    query = write_query(c);
                    if (nl_wr_en !== (query >= 0)) begin
                        $display("ERROR window %0d cycle %0d: nl_wr_en %b", k, c, nl_wr_en);
                        errors = errors + 1;
                    end else if (query >= 0) begin
                        checked_writes = checked_writes + 1;
                        if (nl_wr_addr !== 5'(query) || nl_wr_data !== expected_list[query]) begin
                            $display("ERROR window %0d cycle %0d: track %0d of %0d wrote %h at %0d, expected %h",
                                     k, c, query, event_tracks[k], nl_wr_data, nl_wr_addr,
                                     expected_list[query]);
                            errors = errors + 1;
                        end
                    end

                    // Read-back data, three cycles after the request
                    if (c >= 203 && c < 235) begin
                        if (nl_rd_data !== expected_list[c - 203]) begin
                            $display("ERROR window %0d: read-back of track %0d gave %h", k, c - 203, nl_rd_data);
                            errors = errors + 1;
                        end
                    end
                end
            end
        end

        $display("graph: %0d windows, %0d reads, %0d bus words, %0d list writes checked",
                 WINDOWS, checked_reads, checked_bus, checked_writes);
        $display("graph: %0d equal-distance pairs and %0d phi wraps in the events", ties_seen, wraps_seen);
        if (ties_seen == 0 || wraps_seen == 0 || checked_writes != 32 * WINDOWS) begin
            $display("ERROR the events did not reach ties, wraps and every list write");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
