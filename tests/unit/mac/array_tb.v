// Array testbench: MAC array, neighbour sum and embedding RAM over five windows of four events.
`timescale 1ns/1ps
module array_tb;

    parameter integer MAC_LANES = 24;

    localparam integer WINDOWS = 6;
    localparam integer EVENTS = 4;
    localparam integer EDGE_GROUPS = (192 + MAC_LANES - 1) / MAC_LANES;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg restarted = 1'b0;

    always #0.5 clk = !clk;

    // CASE FILES
    reg [63:0] weight_words [0:127];
    reg [15:0] scenario [0:EVENTS-1];
    reg [63:0] event_words [0:320*EVENTS-1];
    reg [1023:0] case_dir;

    function [63:0] track_word(input integer number, input integer row);
        track_word = event_words[320 * number + row];
    endfunction

    function [45:0] list_word(input integer number, input integer row);
        list_word = event_words[320 * number + 32 + row][45:0];
    endfunction

    function [41:0] expected_h(input integer number, input integer row);
        expected_h = event_words[320 * number + 64 + row][41:0];
    endfunction

    function [63:0] expected_g(input integer number, input integer row);
        expected_g = event_words[320 * number + 96 + row];
    endfunction

    function [18:0] expected_edge(input integer number, input integer edge_number);
        expected_edge = event_words[320 * number + 128 + edge_number][18:0];
    endfunction

    function integer event_tracks(input integer number);
        event_tracks = scenario[number][8:3];
    endfunction

    // FRAME
    reg  [8:0] win_count;
    integer    window;
    integer    w1_event;
    integer    w2_event;

    wire       event_w2 = (w2_event >= 0);
    wire [2:0] set_w1 = (w1_event >= 0) ? scenario[w1_event][2:0] : 3'd0;
    wire [2:0] set_w2 = (w2_event >= 0) ? scenario[w2_event][2:0] : 3'd0;
    wire       parity_w1 = window[0];

    // A reset pulse in mid-traffic (+reset_at=CYCLE) restarts the frame, so the
    // whole scenario runs again after it.
    integer cycle_count = 0;
    integer reset_at = -1;
    integer reset_left = 0;

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
        if (cycle_count == reset_at) begin
            rst <= 1'b1;
            reset_left <= 8;
        end else if (reset_left == 1) begin
            rst <= 1'b0;
            reset_left <= 0;
        end else if (reset_left > 1) begin
            reset_left <= reset_left - 1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            win_count <= 9'd0;
            window <= 0;
        end else if (win_count == 9'd503) begin
            win_count <= 9'd0;
            window <= window + 1;
        end else begin
            win_count <= win_count + 9'd1;
        end
    end

    always @(*) begin
        w1_event = (window < EVENTS) ? window : -1;
        w2_event = (window >= 1 && window <= EVENTS) ? window - 1 : -1;
    end

    // CANDIDATE STREAM
    // Pre-pass rows 0 to 7 at cycles 8 to 15, pass p row j at 16 + 40p + j.
    reg        cand_valid;
    reg [2:0]  cand_pass;
    reg [4:0]  cand_index;
    reg [63:0] cand_word;
    integer    stream_row;
    integer    stream_pass;

    always @(posedge clk) begin
        stream_row = -1;
        stream_pass = 0;
        if (!rst && win_count != 9'd503) begin
            if (win_count + 1 >= 8 && win_count + 1 < 16) begin
                stream_row = win_count + 1 - 8;
                stream_pass = 0;
            end else if (win_count + 1 >= 16 && win_count + 1 < 176 && ((win_count + 1 - 16) % 40) < 32) begin
                stream_row = (win_count + 1 - 16) % 40;
                stream_pass = (win_count + 1 - 16) / 40 + 1;
            end
        end
        cand_word <= {$random, $random};
        cand_valid <= 1'b0;
        cand_pass <= stream_pass;
        cand_index <= stream_row;
        if (stream_row >= 0) begin
            if (w1_event >= 0) begin
                cand_valid <= scenario[w1_event][9] || stream_row < event_tracks(w1_event);
                cand_word <= track_word(w1_event, stream_row);
            end else begin
                cand_valid <= 1'b1;
            end
        end
    end

    // DEVICES
    wire                    wt_rd_en;
    wire [6:0]              wt_rd_addr;
    reg  [63:0]             wt_rd_data;
    wire                    emb_rd_en;
    wire [5:0]              emb_rd_addr;
    wire [63:0]             emb_rd_data;
    wire                    nl_rd_en;
    wire [4:0]              nl_rd_addr;
    reg  [45:0]             nl_rd_data;
    wire [42*MAC_LANES-1:0] node_embedding;
    wire [1:0]              node_load;
    wire [3:0]              shift_sum;
    wire                    edge_valid;
    wire [4:0]              edge_i;
    wire [4:0]              edge_j;
    wire                    sum_nl_rd_en;
    wire [4:0]              sum_nl_rd_addr;
    reg  [45:0]             sum_nl_rd_data;
    wire                    emb_wr_en;
    wire [5:0]              emb_wr_addr;
    wire [63:0]             emb_wr_data;

    tjb_mac_array #(
        .MAC_LANES (MAC_LANES)
    ) u_array (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .win_count      (win_count),
        .event_w2       (event_w2),
        .set_w1         (set_w1),
        .set_w2         (set_w2),
        .parity_w1      (parity_w1),
        .cand_valid     (cand_valid),
        .cand_pass      (cand_pass),
        .cand_index     (cand_index),
        .cand_word      (cand_word),
        .wt_rd_en       (wt_rd_en),
        .wt_rd_addr     (wt_rd_addr),
        .wt_rd_data     (wt_rd_data),
        .emb_rd_en      (emb_rd_en),
        .emb_rd_addr    (emb_rd_addr),
        .emb_rd_data    (emb_rd_data),
        .nl_rd_en       (nl_rd_en),
        .nl_rd_addr     (nl_rd_addr),
        .nl_rd_data     (nl_rd_data),
        .node_embedding (node_embedding),
        .node_load      (node_load),
        .shift_sum      (shift_sum),
        .edge_valid     (edge_valid),
        .edge_i         (edge_i),
        .edge_j         (edge_j)
    );

    tjb_aggregate #(
        .MAC_LANES (MAC_LANES)
    ) u_aggregate (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .win_count      (win_count),
        .parity_w1      (parity_w1),
        .shift_sum      (shift_sum),
        .node_embedding (node_embedding),
        .node_load      (node_load),
        .nl_rd_en       (sum_nl_rd_en),
        .nl_rd_addr     (sum_nl_rd_addr),
        .nl_rd_data     (sum_nl_rd_data),
        .emb_wr_en      (emb_wr_en),
        .emb_wr_addr    (emb_wr_addr),
        .emb_wr_data    (emb_wr_data)
    );

    tjb_emb_ram u_emb_ram (
        .clk     (clk),
        .scan_en (1'b0),
        .wr_en   (emb_wr_en),
        .wr_addr (emb_wr_addr),
        .wr_data (emb_wr_data),
        .rd_en   (emb_rd_en),
        .rd_addr (emb_rd_addr),
        .rd_data (emb_rd_data)
    );

    // RAM MODELS
    // Request in cycle t, data in cycle t+3; cycles without a read give noise.
    reg        wt_request;
    reg [6:0]  wt_row;
    reg [63:0] wt_word;
    reg        nl_request;
    reg [4:0]  nl_row;
    reg [45:0] nl_word;
    integer    nl_event;
    reg        sum_request;
    reg [4:0]  sum_row;
    reg [45:0] sum_word;
    integer    sum_event;

    always @(posedge clk) begin
        wt_request <= wt_rd_en;
        wt_row <= wt_rd_addr;
        wt_word <= wt_request ? weight_words[wt_row] : {$random, $random};
        wt_rd_data <= wt_word;
        nl_request <= nl_rd_en;
        nl_row <= nl_rd_addr;
        nl_event <= w2_event;
        nl_word <= (nl_request && nl_event >= 0) ? list_word(nl_event, nl_row) : {$random, $random};
        nl_rd_data <= nl_word;
        sum_request <= sum_nl_rd_en;
        sum_row <= sum_nl_rd_addr;
        sum_event <= w1_event;
        sum_word <= (sum_request && sum_event >= 0) ? list_word(sum_event, sum_row) : {$random, $random};
        sum_nl_rd_data <= sum_word;
    end

    // CHECKS
    integer errors = 0;
    integer node_checks = 0;
    integer sum_checks = 0;
    integer score_checks = 0;
    integer valid_checks = 0;
    integer accepted = 0;
    integer edge_group;
    integer edge_event;
    integer exit_number;
    integer lane;
    integer edge_number;
    integer row;
    reg     accept_pending = 1'b0;
    reg [4:0] accept_i;
    reg [4:0] accept_j;
    reg [18:0] reference;

    task fail(input [8*64-1:0] what, input integer value, input integer expected_value);
        begin
            errors = errors + 1;
            if (errors < 30) begin
                $display("window %0d cycle %0d %0s: %0d expected %0d", window, win_count, what, value,
                         expected_value);
            end
        end
    endtask

    // No memory request from the second cycle of a reset on
    reg rst_seen = 1'b0;

    always @(negedge clk) begin
        if (rst && rst_seen && (wt_rd_en || nl_rd_en || emb_rd_en || sum_nl_rd_en || emb_wr_en)) begin
            fail("memory request during reset", 1, 0);
        end
        rst_seen = rst;
    end

    // Ranges of the reservation table
    always @(negedge clk) begin
        if (!rst) begin
            if (wt_rd_en && !(win_count == 30 || (win_count >= 44 && win_count <= 127) ||
                              (win_count >= 116) || win_count <= 15)) begin
                fail("weight read outside its ranges", win_count, 0);
            end
            if (wt_rd_en && win_count == 30 && wt_rd_addr != {set_w1, 4'd11}) begin
                fail("parameter read address", wt_rd_addr, {set_w1, 4'd11});
            end
            if (nl_rd_en && (win_count < 84 || win_count > 479)) begin
                fail("loader list read outside 84..479", win_count, 0);
            end
            if (emb_rd_en && (win_count < 84 || win_count > 479)) begin
                fail("embedding read outside 84..479", win_count, 0);
            end
            if (emb_rd_en && emb_rd_addr[5] != !parity_w1) begin
                fail("embedding read outside the W2 half", emb_rd_addr, 0);
            end
            if (sum_nl_rd_en && (win_count < 208 || win_count > 439)) begin
                fail("sum list read outside 208..439", win_count, 0);
            end
            if (emb_wr_en && (win_count < 208 || win_count > 479)) begin
                fail("embedding write outside 208..479", win_count, 0);
            end
            if (emb_wr_en && emb_wr_addr[5] != parity_w1) begin
                fail("embedding write outside the W1 half", emb_wr_addr, 0);
            end
        end
    end

    // Node embeddings at the two loads of the neighbour-sum file
    always @(negedge clk) begin
        if (!rst && w1_event >= 0) begin
            for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin
                row = node_load[0] ? lane : lane + MAC_LANES;
                if ((node_load[0] || (node_load[1] && row < 32)) &&
                    (scenario[w1_event][9] || row < event_tracks(w1_event))) begin
                    node_checks = node_checks + 1;
                    if (node_embedding[42 * lane +: 42] !== expected_h(w1_event, row)) begin
                        fail("node embedding of row", row, 0);
                    end
                end
            end
        end
    end

    // Neighbour sums as written to the embedding RAM
    always @(negedge clk) begin
        if (!rst && emb_wr_en && w1_event >= 0) begin
            row = emb_wr_addr[4:0];
            if (scenario[w1_event][9] || row < event_tracks(w1_event)) begin
                sum_checks = sum_checks + 1;
                if (emb_wr_data !== expected_g(w1_event, row)) begin
                    fail("neighbour sum of row", row, 0);
                    $display("  got %h expected %h", emb_wr_data, expected_g(w1_event, row));
                end
            end
        end
    end

    // Scores at the chain exit, then the accepted edge one cycle later
    always @(negedge clk) begin
        if (rst && cycle_count > 20) begin
            restarted = 1'b1;
            node_checks = 0;
            sum_checks = 0;
            score_checks = 0;
            valid_checks = 0;
            accepted = 0;
            edge_group = -1;
            edge_event = -1;
        end
        if (rst && edge_valid !== 1'b0) begin
            fail("edge_valid during reset", edge_valid, 0);
        end
        accept_pending = rst ? 1'b0 : accept_pending;
        if (!rst) begin
            if (edge_valid !== accept_pending) begin
                fail("edge_valid", edge_valid, accept_pending);
            end else if (edge_valid && (edge_i !== accept_i || edge_j !== accept_j)) begin
                fail("accepted edge i", edge_i, accept_i);
            end
            accepted = accepted + edge_valid;
            accept_pending = 1'b0;
            if (win_count == 130) begin
                edge_group = -1;
                edge_event = w2_event;
            end
            if (u_array.drain_count != 0) begin
                lane = MAC_LANES - 1 - exit_number;
                edge_number = edge_group * MAC_LANES + lane;
                reference = (edge_event >= 0 && edge_number < 192) ? expected_edge(edge_event, edge_number) : 19'd0;
                valid_checks = valid_checks + 1;
                if (u_array.exit_valid !== reference[17]) begin
                    fail("valid bit of edge", edge_number, reference[17]);
                end else if (reference[17]) begin
                    score_checks = score_checks + 1;
                    if (u_array.exit_score !== reference[6:0] || u_array.exit_neighbour !== reference[11:7] ||
                        u_array.exit_query !== reference[16:12]) begin
                        fail("score of edge", edge_number, reference[6:0]);
                        $display("  got score %0d i %0d j %0d, expected i %0d j %0d", u_array.exit_score,
                                 u_array.exit_query, u_array.exit_neighbour, reference[16:12], reference[11:7]);
                    end
                end
                accept_pending = reference[18];
                accept_i = reference[16:12];
                accept_j = reference[11:7];
                exit_number = exit_number + 1;
            end
            if (u_array.chain_loaded) begin
                edge_group = edge_group + 1;
                exit_number = 0;
            end
        end
    end

    // RUN
    integer expected_accepted;
    integer expected_nodes;
    integer expected_sums;
    integer expected_scores;
    integer number;
    integer edge_index;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("ARRAY FAIL no +case given");
            $finish;
        end
        $readmemh({case_dir, "/weights.hex"}, weight_words);
        $readmemh({case_dir, "/scenario.hex"}, scenario);
        $readmemh({case_dir, "/events.hex"}, event_words);
        if ($value$plusargs("reset_at=%d", reset_at)) begin
            $display("reset pulse of 8 cycles at cycle %0d", reset_at);
        end
        expected_accepted = 0;
        expected_nodes = 0;
        expected_sums = 0;
        expected_scores = 0;
        for (number = 0; number < EVENTS; number = number + 1) begin
            expected_nodes = expected_nodes + (scenario[number][9] ? 32 : event_tracks(number));
            expected_sums = expected_sums + (scenario[number][9] ? 32 : event_tracks(number));
            for (edge_index = 0; edge_index < 192; edge_index = edge_index + 1) begin
                reference = expected_edge(number, edge_index);
                expected_accepted = expected_accepted + reference[18];
                expected_scores = expected_scores + reference[17];
            end
        end
        repeat (10) @(posedge clk);
        rst <= 1'b0;
        wait (window == WINDOWS && win_count == 9'd100 && (reset_at < 0 || restarted));
        $display("lanes %0d groups %0d: node checks %0d/%0d sum checks %0d/%0d score checks %0d/%0d exits %0d accepted %0d/%0d errors %0d",
                 MAC_LANES, EDGE_GROUPS, node_checks, expected_nodes, sum_checks, expected_sums, score_checks,
                 expected_scores, valid_checks, accepted, expected_accepted, errors);
        if (reset_at >= 0 && !restarted) begin
            $display("the reset pulse was not seen");
            errors = errors + 1;
        end
        if (errors == 0 && node_checks == expected_nodes && sum_checks == expected_sums &&
            score_checks == expected_scores && accepted == expected_accepted &&
            valid_checks == WINDOWS * MAC_LANES * EDGE_GROUPS) begin
            $display("ARRAY PASS");
        end else begin
            $display("ARRAY FAIL");
        end
        $finish;
    end

endmodule
