// Unit testbench of the union-find against a connected-components reference.
`timescale 1ns / 1ps
module tb_union_find;

    parameter integer MAC_LANES = 24;

    localparam integer QUEUE_DEPTH = 2 * MAC_LANES - 8;
    localparam integer GROUPS      = (192 + MAC_LANES - 1) / MAC_LANES;
    localparam integer SNAP        = 160;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg  [8:0]  win_count = 9'd0;
    reg         edge_valid = 1'b0;
    reg  [4:0]  edge_i = 5'd0;
    reg  [4:0]  edge_j = 5'd0;
    wire [159:0] labels;
    wire        edge_overflow;
    wire        late_merge;
    wire [5:0]  edge_peak;

    tjb_union_find #(.MAC_LANES(MAC_LANES)) dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .win_count     (win_count),
        .edge_valid    (edge_valid),
        .edge_i        (edge_i),
        .edge_j        (edge_j),
        .labels        (labels),
        .edge_overflow (edge_overflow),
        .late_merge    (late_merge),
        .edge_peak     (edge_peak)
    );

    always #0.5 clk = ~clk;

    // SCHEDULE OF ONE EVENT
    // Edges of the event are stored as (offset from cycle 0 of its W2 window, i, j).
    integer plan_count;
    integer plan_time [0:1023];
    integer plan_i    [0:1023];
    integer plan_j    [0:1023];
    integer seed;
    integer errors;
    integer checks;
    integer merges_seen;

    integer reference [0:31];
    integer neighbour [0:31][0:5];

    // Connected components by repeated relaxation, labelled by the lowest index.
    task compute_reference;
        integer pass;
        integer e;
        integer low;
        begin
            for (e = 0; e < 32; e = e + 1) begin
                reference[e] = e;
            end
            for (pass = 0; pass < 40; pass = pass + 1) begin
                for (e = 0; e < plan_count; e = e + 1) begin
                    low = (reference[plan_i[e]] < reference[plan_j[e]]) ? reference[plan_i[e]] : reference[plan_j[e]];
                    reference[plan_i[e]] = low;
                    reference[plan_j[e]] = low;
                end
            end
        end
    endtask

    // Edges in the order and at the rate of the score chain: group g leaves one edge per cycle
    // from cycle 172 + 44g, and an edge passes with the given percentage.
    task plan_mac_event(input integer tracks, input integer percent);
        integer track;
        integer slot;
        integer edge_number;
        integer candidate;
        integer used;
        integer k;
        begin
            for (track = 0; track < 32; track = track + 1) begin
                for (slot = 0; slot < 6; slot = slot + 1) begin
                    used = 1;
                    while (used) begin
                        candidate = {$random(seed)} % tracks;
                        used = (candidate == track);
                        for (k = 0; k < slot; k = k + 1) begin
                            if (neighbour[track][k] == candidate) used = 1;
                        end
                        if (tracks < 7 && slot >= tracks - 1) used = 0;
                    end
                    neighbour[track][slot] = candidate;
                end
            end
            plan_count = 0;
            for (edge_number = 0; edge_number < 192; edge_number = edge_number + 1) begin
                track = edge_number / 6;
                slot  = edge_number % 6;
                if (track < tracks && slot < tracks - 1 && ({$random(seed)} % 100) < percent) begin
                    plan_time[plan_count] = 172 + 44 * (edge_number / MAC_LANES) + (edge_number % MAC_LANES);
                    plan_i[plan_count]    = track;
                    plan_j[plan_count]    = neighbour[track][slot];
                    plan_count = plan_count + 1;
                end
            end
        end
    endtask

    // Random pairs at random cycles between 170 and the last cycle that still finishes in time.
    task plan_random_event(input integer edges, input integer tracks);
        integer e;
        integer t;
        begin
            plan_count = 0;
            t = 170;
            for (e = 0; e < edges; e = e + 1) begin
                t = t + 1 + ({$random(seed)} % 3);
                plan_time[plan_count] = t;
                plan_i[plan_count]    = {$random(seed)} % tracks;
                plan_j[plan_count]    = {$random(seed)} % tracks;
                plan_count = plan_count + 1;
            end
        end
    endtask

    // RUN ONE WINDOW PAIR
    // Drives the planned edges from the W2 window on, and checks the table at the snapshot
    // cycle of the next window and the identity table one cycle later.
    task run_event(input integer expect_late);
        integer offset;
        integer e;
        integer t;
        integer fired;
        begin
            compute_reference;
            e = 0;
            for (offset = 0; offset < 504 + SNAP + 2; offset = offset + 1) begin
                @(negedge clk);
                win_count = offset % 504;
                fired = 0;
                while (e < plan_count && plan_time[e] < offset) e = e + 1;
                if (e < plan_count && plan_time[e] == offset) begin
                    fired = 1;
                    edge_i = plan_i[e];
                    edge_j = plan_j[e];
                    e = e + 1;
                end
                edge_valid = fired;
                if (offset == 504 + SNAP) begin
                    for (t = 0; t < 32; t = t + 1) begin
                        checks = checks + 1;
                        if (labels[5*t +: 5] !== reference[t]) begin
                            errors = errors + 1;
                            $display("MISS label of track %0d is %0d, reference %0d", t, labels[5*t +: 5], reference[t]);
                        end
                    end
                end
                if (offset == 504 + SNAP + 1) begin
                    for (t = 0; t < 32; t = t + 1) begin
                        if (labels[5*t +: 5] !== t) begin
                            errors = errors + 1;
                            $display("MISS table not cleared at track %0d", t);
                        end
                    end
                    if (late_merge !== expect_late[0]) begin
                        errors = errors + 1;
                        $display("MISS late_merge %b, expected %0d", late_merge, expect_late);
                    end
                end
            end
            edge_valid = 0;
        end
    endtask

    // TWO-CYCLE RATE
    // Every label read is followed by its write, except where the snapshot flushes it.
    reg previous_read;

    always @(posedge clk) begin
        if (!rst && dut.write_phase) merges_seen = merges_seen + 1;
        previous_read <= dut.head_valid & ~dut.write_phase;
        if (!rst && previous_read && !dut.write_phase && win_count != SNAP + 1) begin
            errors = errors + 1;
            $display("MISS a label read at cycle %0d was not followed by its write", win_count);
        end
    end

    integer round;
    integer tracks;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        errors = 0;
        checks = 0;
        merges_seen = 0;
        repeat (4) @(negedge clk);
        rst = 0;

        // every edge of full events at the chain rate
        for (round = 0; round < 4; round = round + 1) begin
            plan_mac_event(32, 100);
            run_event(0);
        end
        if (edge_overflow !== 1'b0) begin
            errors = errors + 1;
            $display("MISS queue overflow with every edge of a full event at %0d lanes", MAC_LANES);
        end
        $display("INFO %0d lanes: queue depth %0d, peak occupancy %0d with every edge accepted", MAC_LANES, QUEUE_DEPTH, edge_peak);

        // partial acceptance and short events
        for (round = 0; round < 24; round = round + 1) begin
            tracks = 1 + {$random(seed)} % 32;
            plan_mac_event(tracks, {$random(seed)} % 101);
            run_event(0);
        end

        // random pairs, repeats and self edges
        for (round = 0; round < 24; round = round + 1) begin
            tracks = 1 + {$random(seed)} % 32;
            plan_random_event({$random(seed)} % 120, tracks);
            run_event(0);
        end

        // single edges near the snapshot: late only when queued or merging at the snapshot cycle
        for (round = SNAP - 6; round <= SNAP; round = round + 1) begin
            @(negedge clk);
            rst = 1;
            @(negedge clk);
            rst = 0;
            begin : late_case
                integer offset;
                for (offset = 0; offset < 504 + SNAP + 2; offset = offset + 1) begin
                    @(negedge clk);
                    win_count = offset % 504;
                    edge_valid = (offset == 504 + round);
                    edge_i = 3;
                    edge_j = 7;
                    if (offset == 504 + SNAP + 1) begin
                        if (late_merge !== (round >= SNAP - 2)) begin
                            errors = errors + 1;
                            $display("MISS late_merge %b for an edge at cycle %0d", late_merge, round);
                        end
                        if (labels[5*7 +: 5] !== 7) begin
                            errors = errors + 1;
                            $display("MISS an edge survived the clear");
                        end
                    end
                end
                edge_valid = 0;
            end
        end

        // flood until the queue is full
        @(negedge clk);
        rst = 1;
        @(negedge clk);
        rst = 0;
        win_count = 200;
        repeat (2 * QUEUE_DEPTH + 8) begin
            @(negedge clk);
            win_count = win_count + 1;
            edge_valid = 1;
            edge_i = {$random(seed)} % 32;
            edge_j = {$random(seed)} % 32;
        end
        @(negedge clk);
        edge_valid = 0;
        if (edge_overflow !== 1'b1 || edge_peak !== QUEUE_DEPTH) begin
            errors = errors + 1;
            $display("MISS flood: overflow %b, peak %0d, depth %0d", edge_overflow, edge_peak, QUEUE_DEPTH);
        end

        $display("INFO %0d label checks, %0d merge cycles", checks, merges_seen);
        if (errors == 0) $display("UNIT PASS tb_union_find lanes=%0d", MAC_LANES);
        else $display("UNIT FAIL tb_union_find lanes=%0d errors=%0d", MAC_LANES, errors);
        $finish;
    end

endmodule
