// Unit testbench of ingest and the frame against a reference of the track-stream rules.
`timescale 1ns/1ps
module tb_ingest;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    // RESET CHAIN AS IN THE TOP LEVEL
    reg  rst_n = 1'b0;
    wire rst_n_sync;
    reg  rst = 1'b1;

    tjb_sync u_reset_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (rst_n_sync)
    );

    always @(posedge clk) begin
        rst <= ~rst_n_sync;
    end

    // DUT
    reg         trk_valid = 1'b0;
    reg         trk_first = 1'b0;
    reg         trk_last = 1'b0;
    reg  [63:0] trk_data = 64'd0;
    wire        in_valid;
    wire        in_first;
    wire [8:0]  win_count;
    wire        phased;
    wire        win_zero;
    wire        win_end;
    wire [1:0]  slot_w0;
    wire [1:0]  slot_w1;
    wire [1:0]  slot_w3;
    wire        event_w1;
    wire        event_w2;
    wire        event_w3;
    wire [5:0]  tracks_w1;
    wire [5:0]  tracks_w3;
    wire [5:0]  event_tracks;
    wire        tb_wr_en;
    wire [6:0]  tb_wr_addr;
    wire [63:0] tb_wr_data;
    wire [7:0]  err_missing_first;
    wire [7:0]  err_missing_last;
    wire [7:0]  err_extra_word;
    wire [7:0]  err_first_off_frame;
    wire [7:0]  err_valid_outside;

    tjb_ingest u_ingest (
        .clk                 (clk),
        .rst                 (rst),
        .trk_valid           (trk_valid),
        .trk_first           (trk_first),
        .trk_last            (trk_last),
        .trk_data            (trk_data),
        .in_valid            (in_valid),
        .in_first            (in_first),
        .phased              (phased),
        .win_zero            (win_zero),
        .win_end             (win_end),
        .slot_w0             (slot_w0),
        .tb_wr_en            (tb_wr_en),
        .tb_wr_addr          (tb_wr_addr),
        .tb_wr_data          (tb_wr_data),
        .event_tracks        (event_tracks),
        .err_missing_first   (err_missing_first),
        .err_missing_last    (err_missing_last),
        .err_extra_word      (err_extra_word),
        .err_first_off_frame (err_first_off_frame),
        .err_valid_outside   (err_valid_outside)
    );

    tjb_frame u_frame (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (in_valid),
        .in_first     (in_first),
        .event_tracks (event_tracks),
        .win_count    (win_count),
        .phased       (phased),
        .win_zero     (win_zero),
        .win_end      (win_end),
        .slot_w0      (slot_w0),
        .slot_w1      (slot_w1),
        .slot_w3      (slot_w3),
        .event_w1     (event_w1),
        .event_w2     (event_w2),
        .event_w3     (event_w3),
        .tracks_w1    (tracks_w1),
        .tracks_w3    (tracks_w3)
    );

    // REFERENCE
    // Kept at the cycle of the pin register. It applies the rules of the interface, section
    // Protocol errors, as an ordered chain, one word at a time.
    reg         ref_pin_valid = 1'b0;
    reg         ref_pin_first;
    reg         ref_pin_last;
    reg  [63:0] ref_pin_data;
    reg         ref_phased;
    integer     ref_count;         // free-running window counter
    integer     ref_window;        // windows since phasing, 0 in the phasing window
    reg         ref_open;
    integer     ref_words;
    integer     ref_final [0:4095];
    integer     ref_missing_first;
    integer     ref_missing_last;
    integer     ref_extra_word;
    integer     ref_first_off_frame;
    integer     ref_valid_outside;

    integer errors = 0;
    integer cycles_checked = 0;
    integer words_stored = 0;
    integer phasing_edge = -1;
    integer edges_since_rise = 0;
    integer rule_hits [0:5];

    task automatic reference_reset;
        ref_phased = 1'b0;
        ref_count = 0;
        ref_window = 0;
        ref_open = 1'b0;
        ref_words = 0;
        ref_missing_first = 0;
        ref_missing_last = 0;
        ref_extra_word = 0;
        ref_first_off_frame = 0;
        ref_valid_outside = 0;
    endtask

    task automatic fail(input [8*40-1:0] what, input integer got, input integer expected);
        $display("ERROR at %0t ns: %0s is %0d, expected %0d", $time, what, got, expected);
        errors = errors + 1;
    endtask

    // One cycle: check the DUT against the reference, then advance the reference.
    task automatic reference_cycle;
        reg     phase_now;
        reg     phased_now;
        integer wc;
        reg     zero;
        reg     last_cycle;
        reg     write;
        integer write_index;
        integer shown_words;
        integer shown_counts [0:4];
        shown_words = ref_words;
        shown_counts[0] = ref_first_off_frame;
        shown_counts[1] = ref_missing_first;
        shown_counts[2] = ref_extra_word;
        shown_counts[3] = ref_valid_outside;
        shown_counts[4] = ref_missing_last;
        phase_now  = !ref_phased && ref_pin_valid && ref_pin_first;
        phased_now = ref_phased || phase_now;
        wc         = phase_now ? 0 : ref_count;
        zero       = phased_now && wc == 0;
        last_cycle = ref_phased && ref_count == 503;
        write      = 1'b0;
        write_index = 0;

        if (zero) begin
            ref_words = 0;
        end
        if (ref_pin_valid) begin
            if (ref_pin_first && phased_now && wc != 0) begin
                ref_first_off_frame = ref_first_off_frame + 1;
                rule_hits[0] = rule_hits[0] + 1;
            end else if (!ref_pin_first && zero) begin
                ref_missing_first = ref_missing_first + 1;
                rule_hits[1] = rule_hits[1] + 1;
            end else if (ref_pin_first) begin
                write = 1'b1;
                write_index = 0;
                ref_words = 1;
                ref_open = !ref_pin_last;
                rule_hits[5] = rule_hits[5] + 1;
            end else if (ref_open && ref_words == 32) begin
                ref_extra_word = ref_extra_word + 1;
                rule_hits[2] = rule_hits[2] + 1;
                if (ref_pin_last) begin
                    ref_open = 1'b0;
                end
            end else if (ref_open) begin
                write = 1'b1;
                write_index = ref_words;
                ref_words = ref_words + 1;
                if (ref_pin_last) begin
                    ref_open = 1'b0;
                end
            end else begin
                ref_valid_outside = ref_valid_outside + 1;
                rule_hits[3] = rule_hits[3] + 1;
            end
        end
        if (last_cycle && ref_open) begin
            ref_missing_last = ref_missing_last + 1;
            rule_hits[4] = rule_hits[4] + 1;
            ref_open = 1'b0;
        end

        // Outputs of this cycle
        cycles_checked = cycles_checked + 1;
        if (win_count !== 9'(wc)) fail("win_count", win_count, wc);
        if (phased !== phased_now) fail("phased", phased, phased_now);
        if (win_zero !== zero) fail("win_zero", win_zero, zero);
        if (win_end !== last_cycle) fail("win_end", win_end, last_cycle);
        if (phased_now) begin
            if (slot_w0 !== 2'(ref_window)) fail("slot_w0", slot_w0, ref_window % 4);
            if (slot_w1 !== 2'(ref_window - 1)) fail("slot_w1", slot_w1, (ref_window + 3) % 4);
            if (slot_w3 !== 2'(ref_window - 3)) fail("slot_w3", slot_w3, (ref_window + 1) % 4);
        end
        if (event_w1 !== (ref_window >= 1)) fail("event_w1", event_w1, ref_window >= 1);
        if (event_w2 !== (ref_window >= 2)) fail("event_w2", event_w2, ref_window >= 2);
        if (event_w3 !== (ref_window >= 3)) fail("event_w3", event_w3, ref_window >= 3);
        if (ref_window >= 1 && wc != 0 && tracks_w1 !== 6'(ref_final[ref_window - 1])) begin
            fail("tracks_w1", tracks_w1, ref_final[ref_window - 1]);
        end
        if (ref_window >= 3 && wc != 0 && tracks_w3 !== 6'(ref_final[ref_window - 3])) begin
            fail("tracks_w3", tracks_w3, ref_final[ref_window - 3]);
        end
        if (tb_wr_en !== write) begin
            fail("tb_wr_en", tb_wr_en, write);
        end else if (write) begin
            words_stored = words_stored + 1;
            if (tb_wr_addr !== {2'(ref_window), 5'(write_index)}) begin
                fail("tb_wr_addr", tb_wr_addr, 32 * (ref_window % 4) + write_index);
            end
            if (tb_wr_data !== ref_pin_data) begin
                fail("tb_wr_data", 0, 1);
            end
        end
        // Counters are registered, so they show the errors before this cycle.
        if (err_first_off_frame !== 8'(shown_counts[0])) fail("first_off_frame", err_first_off_frame, shown_counts[0] % 256);
        if (err_missing_first !== 8'(shown_counts[1])) fail("missing_first", err_missing_first, shown_counts[1] % 256);
        if (err_extra_word !== 8'(shown_counts[2])) fail("extra_word", err_extra_word, shown_counts[2] % 256);
        if (err_valid_outside !== 8'(shown_counts[3])) fail("valid_outside", err_valid_outside, shown_counts[3] % 256);
        if (err_missing_last !== 8'(shown_counts[4])) fail("missing_last", err_missing_last, shown_counts[4] % 256);

        // Count shown in window cycle 0 is the final count of the event that left W0.
        if (event_tracks !== 6'(shown_words)) fail("event_tracks", event_tracks, shown_words);
        if (zero && ref_window >= 1 && shown_words != ref_final[ref_window - 1]) begin
            fail("final count at cycle 0", shown_words, ref_final[ref_window - 1]);
        end

        // Advance
        if (phase_now) begin
            ref_phased = 1'b1;
            ref_count = 1;
        end else if (ref_count == 503) begin
            ref_count = 0;
        end else begin
            ref_count = ref_count + 1;
        end
        if (last_cycle) begin
            ref_final[ref_window] = ref_words;
            ref_window = ref_window + 1;
        end
    endtask

    reg phased_seen = 1'b0;

    always @(posedge clk) begin
        if (phased && !phased_seen) begin
            phasing_edge = edges_since_rise;
            phased_seen = 1'b1;
        end
        if (rst) begin
            if (tb_wr_en !== 1'b0) begin
                $display("ERROR at %0t ns: track-buffer write during reset", $time);
                errors = errors + 1;
            end
            reference_reset;
        end else begin
            reference_cycle;
        end
        ref_pin_valid <= rst ? 1'b0 : trk_valid;
        ref_pin_first <= trk_first;
        ref_pin_last  <= trk_last;
        ref_pin_data  <= trk_data;
        edges_since_rise = edges_since_rise + 1;
    end

    // STIMULUS
    // plan_* holds the words by the window cycle in which they reach the pin register.
    reg     plan_valid [0:503];
    reg     plan_first [0:503];
    reg     plan_last [0:503];
    integer seed = 1;
    integer scenario;
    integer scenario_hits [0:9];

    task automatic plan_window;
        integer c;
        integer words;
        integer placed;
        integer gap;
        integer n;
        for (c = 0; c < 504; c = c + 1) begin
            plan_valid[c] = 1'b0;
            plan_first[c] = $urandom % 2;
            plan_last[c] = $urandom % 2;
        end
        scenario = $urandom % 10;
        scenario_hits[scenario] = scenario_hits[scenario] + 1;
        case (scenario)
            0: n = 0;                                  // empty window
            1: n = 1;                                  // one-track event
            2, 3: n = 32;                              // full event
            4: n = 33 + $urandom % 6;                  // extra words
            default: n = 2 + $urandom % 30;
        endcase
        if (n > 0) begin
            plan_valid[0] = 1'b1;
            plan_first[0] = (scenario != 8);           // 8: missing first
            plan_last[0]  = (n == 1);
            words = 1;
            c = 0;
            gap = (n > 32) ? 10 : 14;
            while (words < n && c < 503) begin
                c = c + 1 + $urandom % gap;
                if (c > 503) c = 503;
                plan_valid[c] = 1'b1;
                plan_first[c] = 1'b0;
                plan_last[c]  = 1'b0;
                words = words + 1;
            end
            placed = c;
            // 6: no last word. 4: last on an extra word or none. Otherwise last on the final word.
            if (scenario != 6 && n > 1) begin
                if (scenario != 4 || $urandom % 2) begin
                    plan_last[placed] = 1'b1;
                end
            end
            if (placed == 503 && scenario == 5) begin
                plan_last[503] = 1'b1;
            end
            // 7: a first flag off the frame, inside or after the event, sometimes with last.
            if (scenario == 7) begin
                repeat (1 + $urandom % 4) begin
                    c = 1 + $urandom % 503;
                    plan_valid[c] = 1'b1;
                    plan_first[c] = 1'b1;
                    plan_last[c]  = $urandom % 2;
                end
            end
            // 9: stray words after the event
            if (scenario == 9 && placed < 500) begin
                plan_valid[placed + 1 + $urandom % (503 - placed)] = 1'b1;
                plan_valid[503] = 1'b1;
                plan_first[503] = 1'b0;
            end
        end else if ($urandom % 2) begin
            plan_valid[1 + $urandom % 503] = 1'b1;     // lone word in an empty window
        end
        for (c = 0; c < 504; c = c + 1) begin
            if (plan_valid[c] && plan_first[c] && c != 0 && scenario != 7) begin
                plan_first[c] = 1'b0;
            end
        end
    endtask

    // Window cycle that the pins set now will have in the pin register.
    function automatic integer target_cycle;
        if (!ref_phased && ref_pin_valid && ref_pin_first) begin
            target_cycle = 1;
        end else if (ref_count == 503) begin
            target_cycle = 0;
        end else begin
            target_cycle = ref_count + 1;
        end
    endfunction

    task automatic drive_unphased(input integer cycles, input integer phase_at);
        integer i;
        for (i = 0; i < cycles; i = i + 1) begin
            @(negedge clk);
            trk_data  = {$urandom, $urandom};
            trk_first = (i == phase_at) | ($urandom % 4 == 0);
            trk_last  = $urandom % 2;
            trk_valid = (i == phase_at) | (!trk_first & ($urandom % 5 == 0));
        end
    endtask

    task automatic drive_windows(input integer windows);
        integer w;
        integer t;
        for (w = 0; w < windows; ) begin
            @(negedge clk);
            t = target_cycle();
            if (t == 0) begin
                plan_window;
                w = w + 1;
            end
            trk_data  = {$urandom, $urandom};
            trk_valid = plan_valid[t];
            trk_first = plan_first[t];
            trk_last  = plan_last[t];
        end
    endtask

    task automatic drive_cycles(input integer cycles);
        integer i;
        integer t;
        for (i = 0; i < cycles; i = i + 1) begin
            @(negedge clk);
            t = target_cycle();
            if (t == 0) begin
                plan_window;
            end
            trk_data  = {$urandom, $urandom};
            trk_valid = plan_valid[t];
            trk_first = plan_first[t];
            trk_last  = plan_last[t];
        end
    endtask

    // Words keep coming on every cycle of the pulse, and the ones the core sees while in
    // reset must leave no trace.
    task automatic pulse_reset(input integer length);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (length) begin
            trk_valid = 1'b1;
            trk_first = ($urandom % 8 == 0);
            trk_last  = ($urandom % 8 == 0);
            trk_data  = {$urandom, $urandom};
            @(negedge clk);
        end
        trk_valid = 1'b0;
        rst_n = 1'b1;
        edges_since_rise = 0;
        phasing_edge = -1;
        phased_seen = 1'b0;
    endtask

    // Valid first words on every edge after the rise: only the one sampled at edge 4 counts.
    task automatic check_first_accepted_edge;
        integer i;
        for (i = 0; i < 4; i = i + 1) begin
            trk_valid = 1'b1;
            trk_first = 1'b1;
            trk_last  = 1'b1;
            trk_data  = {$urandom, $urandom};
            @(negedge clk);
        end
        trk_valid = 1'b0;
        repeat (3) @(negedge clk);
        if (phasing_edge != 4) begin
            $display("ERROR first accepted word was sampled at edge %0d after the reset rise, expected 4", phasing_edge);
            errors = errors + 1;
        end
        if (err_first_off_frame !== 8'd0 || err_valid_outside !== 8'd0) begin
            $display("ERROR words before the fourth edge were counted");
            errors = errors + 1;
        end
    endtask

    integer round;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (round = 0; round < 10; round = round + 1) scenario_hits[round] = 0;
        for (round = 0; round < 6; round = round + 1) rule_hits[round] = 0;
        for (round = 0; round < 4096; round = round + 1) ref_final[round] = 0;
        for (round = 0; round < 504; round = round + 1) begin
            plan_valid[round] = 1'b0;
            plan_first[round] = 1'b0;
            plan_last[round] = 1'b0;
        end
        repeat (12) @(negedge clk);

        // First reset release, with first words from the first edge on.
        rst_n = 1'b1;
        edges_since_rise = 0;
        check_first_accepted_edge;
        drive_windows(60);

        // Resets in mid-traffic at the minimum length and longer, each followed by an
        // unphased stretch and a phasing word at a random time.
        for (round = 0; round < 6; round = round + 1) begin
            drive_cycles(504 + $urandom % 40);
            pulse_reset((round % 2) ? 8 : 8 + $urandom % 20);
            if (round % 3 == 0) begin
                check_first_accepted_edge;
            end else begin
                drive_unphased(50 + $urandom % 900, 40 + $urandom % 10);
            end
            drive_windows(30 + $urandom % 20);
        end

        // Long run for counter wrap-around
        drive_windows(2000);

        $display("ingest: %0d cycles, %0d stored words checked", cycles_checked, words_stored);
        $display("ingest: rule hits first_off_frame %0d, missing_first %0d, extra_word %0d, valid_outside %0d, missing_last %0d, events %0d",
                 rule_hits[0], rule_hits[1], rule_hits[2], rule_hits[3], rule_hits[4], rule_hits[5]);
        for (round = 0; round < 6; round = round + 1) begin
            if (rule_hits[round] == 0) begin
                $display("ERROR rule %0d was never reached", round);
                errors = errors + 1;
            end
        end
        if (ref_first_off_frame < 256 || ref_valid_outside < 256 || ref_missing_last < 256) begin
            $display("ERROR the counters did not wrap, so wrap-around is unchecked");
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
