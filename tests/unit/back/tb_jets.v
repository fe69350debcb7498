// Unit testbench of the jet builder and sorter against a small jet reference.
`timescale 1ns / 1ps
module tb_jets;

    localparam integer SNAP     = 160;
    localparam integer JET_READ = 176;
    localparam integer JET_OUT  = 254;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg  [8:0]   win_count = 9'd0;
    reg  [1:0]   slot_w3 = 2'd0;
    reg  [5:0]   tracks_w3 = 6'd0;
    reg  [159:0] labels = 160'd0;
    reg          event_w3 = 1'b0;
    reg          jet_enable = 1'b1;
    wire         tb_rd_en;
    wire [6:0]   tb_rd_addr;
    reg  [63:0]  tb_rd_data;
    wire         sort_enable;
    wire         sort_clear;
    wire         cluster_valid;
    wire [51:0]  cluster_word;
    wire         jet_valid;
    wire         jet_first;
    wire         jet_last;
    wire [63:0]  jet_data;

    tjb_jet_build u_build (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .win_count     (win_count),
        .slot_w3       (slot_w3),
        .tracks_w3     (tracks_w3),
        .labels        (labels),
        .tb_rd_en      (tb_rd_en),
        .tb_rd_addr    (tb_rd_addr),
        .tb_rd_data    (tb_rd_data),
        .sort_enable   (sort_enable),
        .sort_clear    (sort_clear),
        .cluster_valid (cluster_valid),
        .cluster_word  (cluster_word)
    );

    tjb_jet_sort u_sort (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .win_count     (win_count),
        .event_w3      (event_w3),
        .jet_enable    (jet_enable),
        .sort_enable   (sort_enable),
        .sort_clear    (sort_clear),
        .cluster_valid (cluster_valid),
        .cluster_word  (cluster_word),
        .jet_valid     (jet_valid),
        .jet_first     (jet_first),
        .jet_last      (jet_last),
        .jet_data      (jet_data)
    );

    always #0.5 clk = ~clk;

    // TRACK BUFFER MODEL
    // Read data are valid three cycles after the request, as from the wrapper.
    reg [63:0] track_rows [0:127];
    reg [63:0] read_pipe1;
    reg [63:0] read_pipe2;
    reg        read_busy1;
    reg        read_busy2;

    always @(posedge clk) begin
        read_busy1 <= tb_rd_en;
        read_pipe1 <= tb_rd_en ? track_rows[tb_rd_addr] : 64'hx;
        read_busy2 <= read_busy1;
        read_pipe2 <= read_pipe1;
        tb_rd_data <= read_pipe2;
    end

    // EVENT AND REFERENCE
    integer seed;
    integer errors;
    integer windows;
    integer jets_checked;
    integer track_pt  [0:31];
    integer track_eta [0:31];
    integer track_phi [0:31];
    integer track_label [0:31];
    integer jet_sum   [0:31];
    integer jet_count [0:31];
    integer jet_lead  [0:31];
    reg [63:0] expected [0:7];
    integer event_tracks;
    integer send_expected;

    function [63:0] track_word(input integer pt, input integer eta, input integer phi);
        begin
            track_word = {$random(seed), $random(seed)};
            track_word[13:0]  = pt;
            track_word[24:14] = eta;
            track_word[35:25] = phi;
        end
    endfunction

    // Clusters by label, leading track by strictly greater pT in ascending index, then a stable
    // selection of the eight largest sums with the lower label first.
    task compute_expected;
        integer t;
        integer l;
        integer rank;
        integer best;
        reg [31:0] taken;
        begin
            for (l = 0; l < 32; l = l + 1) begin
                jet_sum[l]   = 0;
                jet_count[l] = 0;
                jet_lead[l]  = -1;
            end
            for (t = 0; t < event_tracks; t = t + 1) begin
                l = track_label[t];
                jet_sum[l]   = jet_sum[l] + track_pt[t];
                jet_count[l] = jet_count[l] + 1;
                if (jet_lead[l] < 0 || track_pt[t] > track_pt[jet_lead[l]]) jet_lead[l] = t;
            end
            taken = 0;
            for (rank = 0; rank < 8; rank = rank + 1) begin
                best = -1;
                for (l = 0; l < 32; l = l + 1) begin
                    if (jet_count[l] > 0 && !taken[l]) begin
                        if (best < 0 || jet_sum[l] > jet_sum[best]) best = l;
                    end
                end
                if (best < 0) begin
                    expected[rank] = 64'd0;
                end else begin
                    taken[best] = 1'b1;
                    expected[rank] = 64'd0;
                    expected[rank][18:0]  = jet_sum[best];
                    expected[rank][29:19] = track_eta[jet_lead[best]];
                    expected[rank][40:30] = track_phi[jet_lead[best]];
                    expected[rank][46:41] = jet_count[best];
                    expected[rank][51:47] = best;
                end
            end
        end
    endtask

    // Random clusters: each track joins an earlier root or starts its own, so every label is the
    // lowest index of its cluster. Styles force equal sums, equal pT, zero pT and, in style 4, one
    // cluster of full-scale tracks for the largest sum.
    task make_event(input integer tracks, input integer style, input [1:0] slot);
        integer t;
        integer root;
        begin
            event_tracks = tracks;
            for (t = 0; t < 32; t = t + 1) begin
                track_label[t] = t;
                if (style == 4 && t < tracks) begin
                    track_label[t] = 0;
                end else if (t < tracks && t > 0 && ({$random(seed)} % 100) < 60) begin
                    root = {$random(seed)} % t;
                    while (track_label[root] != root) root = track_label[root];
                    track_label[t] = root;
                end
                case (style)
                    0: track_pt[t] = {$random(seed)} % 16384;
                    1: track_pt[t] = 100 * (1 + {$random(seed)} % 3);
                    2: track_pt[t] = ({$random(seed)} % 4 == 0) ? 0 : 16383;
                    4: track_pt[t] = 16383;
                    default: track_pt[t] = {$random(seed)} % 8;
                endcase
                track_eta[t] = {$random(seed)} % 2048;
                track_phi[t] = {$random(seed)} % 2048;
                track_rows[32 * slot + t] = track_word(track_pt[t], track_eta[t], track_phi[t]);
            end
            for (t = 0; t < 32; t = t + 1) begin
                labels[5*t +: 5] = track_label[t];
            end
            compute_expected;
        end
    endtask

    // RUN ONE WINDOW
    task run_window(input integer tracks, input integer style, input integer event_on, input integer enable_on);
        integer cycle;
        integer word;
        reg [1:0] slot;
        begin
            slot = {$random(seed)} % 4;
            for (cycle = 0; cycle < 504; cycle = cycle + 1) begin
                @(negedge clk);
                if (cycle == 0) begin
                    make_event(tracks, style, slot);
                    slot_w3 = slot;
                    event_w3 = event_on;
                    jet_enable = enable_on;
                    send_expected = event_on && enable_on;
                end
                if (cycle == 1) tracks_w3 = tracks;
                win_count = cycle;

                // the live table changes after the snapshot; the builder must use its copy
                if (cycle == SNAP + 1) labels = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};

                // pins show word m at cycle JET_OUT + 1 + m
                if (cycle >= JET_OUT + 1 && cycle <= JET_OUT + 8 && send_expected) begin
                    word = cycle - JET_OUT - 1;
                    jets_checked = jets_checked + 1;
                    if (jet_valid !== 1'b1 || jet_first !== (word == 0) || jet_last !== (word == 7) || jet_data !== expected[word]) begin
                        errors = errors + 1;
                        $display("MISS window %0d word %0d: valid %b first %b last %b data %h, expected %h", windows, word, jet_valid, jet_first, jet_last, jet_data, expected[word]);
                    end
                end else if (jet_valid !== 1'b0 || jet_first !== 1'b0 || jet_last !== 1'b0) begin
                    errors = errors + 1;
                    $display("MISS window %0d cycle %0d: jet strobe outside the output window", windows, cycle);
                end
            end
            windows = windows + 1;
        end
    endtask

    integer round;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        errors = 0;
        windows = 0;
        jets_checked = 0;
        repeat (6) @(negedge clk);
        rst = 0;

        // a window that leaves no valid outputs, then the edge cases
        run_window(32, 0, 0, 1);
        run_window(0, 0, 1, 1);
        run_window(1, 0, 1, 1);
        run_window(1, 2, 1, 1);
        run_window(2, 1, 1, 1);
        run_window(32, 1, 1, 1);
        run_window(32, 2, 1, 1);
        run_window(32, 3, 1, 1);
        run_window(32, 0, 1, 0);
        run_window(5, 0, 1, 1);
        run_window(32, 4, 1, 1);
        for (round = 0; round < 60; round = round + 1) begin
            run_window({$random(seed)} % 33, {$random(seed)} % 4, 1, 1);
        end

        $display("INFO %0d windows, %0d jet words checked", windows, jets_checked);
        if (errors == 0) $display("UNIT PASS tb_jets");
        else $display("UNIT FAIL tb_jets errors=%0d", errors);
        $finish;
    end

endmodule
