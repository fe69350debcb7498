// Unit testbench of the ring station, the settings transfer and the weight RAM on two clocks.
`timescale 1ps / 100fs
module tb_settings;

    localparam integer PULL = 8;

    // CLOCKS
    // The core clock edges fall on whole and half picoseconds and the ring clock edges 0.2 ps off
    // them, so the two never meet in one time step. The ring half period wanders from 4.7 to 5.3 ns.
    reg  clk = 1'b0;
    reg  ring_clk = 1'b0;
    real ring_edge;
    integer seed;

    always #445.5 clk = ~clk;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        ring_edge = 1000.2 + ({$random(seed)} % 5000);
        forever begin
            #(ring_edge - $realtime);
            ring_clk = ~ring_clk;
            ring_edge = ring_edge + 4700 + ({$random(seed)} % 601);
        end
    end

    // RESETS, AS IN THE TOP LEVEL
    reg  rst_n = 1'b0;
    reg  ring_rst_n = 1'b0;
    wire core_reset_n_sync;
    wire ring_reset_n_sync;
    reg  rst_core = 1'b1;
    reg  rst_config = 1'b1;
    reg  rst_ring = 1'b1;

    tjb_sync u_core_reset_sync (.clk(clk), .async_in(rst_n), .sync_out(core_reset_n_sync));
    tjb_sync u_ring_reset_sync (.clk(ring_clk), .async_in(ring_rst_n), .sync_out(ring_reset_n_sync));

    always @(posedge clk) begin
        rst_core   <= ~core_reset_n_sync;
        rst_config <= ~core_reset_n_sync;
    end

    always @(posedge ring_clk) begin
        rst_ring <= ~ring_reset_n_sync;
    end

    // FRAME
    reg  [8:0] count = 9'd0;
    reg        locked = 1'b0;
    reg        phase_request = 1'b0;
    reg        event_w1 = 1'b0;
    reg        event_w2 = 1'b0;
    reg        event_w3 = 1'b0;
    wire       phase_now = phase_request & ~locked & ~rst_core;
    wire [8:0] win_count = phase_now ? 9'd0 : count;
    wire       win_end   = locked & (count == 9'd503);

    always @(posedge clk) begin
        if (rst_core) begin
            count    <= 9'd0;
            locked   <= 1'b0;
            event_w1 <= 1'b0;
            event_w2 <= 1'b0;
            event_w3 <= 1'b0;
        end else begin
            if (phase_now) count <= 9'd1;
            else if (count == 9'd503) count <= 9'd0;
            else count <= count + 9'd1;
            if (phase_now) locked <= 1'b1;
            if (win_end) begin
                event_w1 <= 1'b1;
                event_w2 <= event_w1;
                event_w3 <= event_w2;
            end
        end
    end

    // CORE STATUS INPUTS
    reg [7:0] err_missing_first = 0;
    reg [7:0] err_missing_last = 0;
    reg [7:0] err_extra_word = 0;
    reg [7:0] err_first_off_frame = 0;
    reg [7:0] err_valid_outside = 0;
    reg       edge_overflow = 0;
    reg       late_merge = 0;
    reg       schedule_error = 0;
    reg [5:0] edge_peak = 0;

    always @(posedge clk) begin
        if (({$random(seed)} % 150) == 0) begin
            case ({$random(seed)} % 9)
                0: err_missing_first   <= $random(seed);
                1: err_missing_last    <= $random(seed);
                2: err_extra_word      <= $random(seed);
                3: err_first_off_frame <= $random(seed);
                4: err_valid_outside   <= $random(seed);
                5: edge_overflow       <= $random(seed);
                6: late_merge          <= $random(seed);
                7: schedule_error      <= $random(seed);
                default: edge_peak     <= $random(seed);
            endcase
        end
    end

    // DESIGN
    wire [2:0]  set_w1;
    wire [2:0]  set_w2;
    wire        jet_enable;
    wire        core_req;
    wire [55:0] status_data;
    wire        ring_ack;
    wire [3:0]  settings_data;
    reg         ring_in_valid = 1'b0;
    reg  [47:0] ring_in_data = 48'd0;
    wire        ring_out_valid;
    wire [47:0] ring_out_data;
    wire        wt_we;
    wire [6:0]  wt_waddr;
    wire [63:0] wt_wdata;
    reg         wt_rd_en = 1'b0;
    reg  [6:0]  wt_rd_addr = 7'd0;
    wire [63:0] wt_rd_data;

    tjb_config u_config (
        .clk                 (clk),
        .rst                 (rst_config),
        .win_count           (win_count),
        .win_end             (win_end),
        .event_w1            (event_w1),
        .event_w2            (event_w2),
        .event_w3            (event_w3),
        .err_missing_first   (err_missing_first),
        .err_missing_last    (err_missing_last),
        .err_extra_word      (err_extra_word),
        .err_first_off_frame (err_first_off_frame),
        .err_valid_outside   (err_valid_outside),
        .edge_overflow       (edge_overflow),
        .late_merge          (late_merge),
        .schedule_error      (schedule_error),
        .edge_peak           (edge_peak),
        .set_w1              (set_w1),
        .set_w2              (set_w2),
        .jet_enable          (jet_enable),
        .core_req            (core_req),
        .status_data         (status_data),
        .ring_ack            (ring_ack),
        .settings_data       (settings_data)
    );

    tjb_ring u_ring (
        .ring_clk       (ring_clk),
        .rst            (rst_ring),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_req       (core_req),
        .status_data    (status_data),
        .ring_ack       (ring_ack),
        .settings_data  (settings_data),
        .wt_we          (wt_we),
        .wt_waddr       (wt_waddr),
        .wt_wdata       (wt_wdata)
    );

    tjb_wt_ram u_wt_ram (
        .ring_clk (ring_clk),
        .clk      (clk),
        .scan_en  (1'b0),
        .wr_en    (wt_we),
        .wr_addr  (wt_waddr),
        .wr_data  (wt_wdata),
        .rd_en    (wt_rd_en),
        .rd_addr  (wt_rd_addr),
        .rd_data  (wt_rd_data)
    );

    // CHECK BOOKKEEPING
    reg     fourth_edge_test = 1'b0;
    integer first_returned = 0;
    integer errors = 0;
    integer ring_words = 0;
    integer ring_served = 0;
    integer weight_writes = 0;
    integer weight_drops = 0;
    integer transfers = 0;
    integer window_checks = 0;
    integer converged_checks = 0;
    integer clk_cycle = 0;
    integer ring_cycle = 0;
    integer last_core_reset_cycle = -100000;
    integer last_ring_reset_cycle = -100000;
    integer last_ctrl_write_cycle = -100000;
    integer request_rise_cycle = 0;
    reg     request_pending = 1'b0;

    task miss(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            if (errors < 40) $display("MISS %0t ps: %0s", $realtime, text);
        end
    endtask

    // RING STATION REFERENCE
    reg [2:0]  m_ctrl_set;
    reg        m_ctrl_jet_enable;
    reg [6:0]  m_waddr;
    reg [31:0] m_wdata_lo;
    reg [31:0] m_wdata_hi;
    reg [7:0]  m_dropped;
    reg        m_seen;
    reg [55:0] m_status;
    reg [3:0]  m_presented;
    reg [63:0] m_weights [0:127];
    reg [127:0] m_weight_known;

    reg        s_valid = 1'b0;
    reg [47:0] s_word;
    reg        mid_valid = 1'b0;
    reg [47:0] mid_word;
    reg        out_expected = 1'b0;
    reg [47:0] out_word_expected;

    function [31:0] read_register(input [7:0] address);
        begin
            case (address)
                8'h00: read_register = 32'h544A4201;
                8'h01: read_register = {28'd0, m_ctrl_jet_enable, m_ctrl_set};
                8'h02: read_register = {25'd0, m_waddr};
                8'h03: read_register = m_wdata_lo;
                8'h04: read_register = m_wdata_hi;
                8'h05: read_register = {m_dropped, 7'd0, m_status[55:50], m_status[49], m_status[48], m_seen,
                                        m_seen ? m_status[7:0] : 8'hFF};
                8'h06: read_register = m_status[39:8];
                8'h07: read_register = {24'd0, m_status[47:40]};
                default: read_register = 32'd0;
            endcase
        end
    endfunction

    function guarded_set(input [2:0] set);
        begin
            guarded_set = !m_seen || set == m_ctrl_set || set == m_presented[2:0] || m_status[set];
        end
    endfunction

    // Sets that the core reads for real events at this moment.
    function [7:0] core_sets_busy(input dummy);
        begin
            core_sets_busy = (event_w1 ? (8'd1 << set_w1) : 8'd0)
                           | (event_w2 ? (8'd1 << set_w2) : 8'd0)
                           | (event_w3 ? (8'd1 << u_config.set_w3_q) : 8'd0);
        end
    endfunction

    reg        serve_now;
    reg        guard_before;
    reg        write_expected;
    reg [47:0] pass_expected;
    reg [5:0]  hops;
    reg [7:0]  address;
    reg [31:0] data;

    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        if (rst_ring) last_ring_reset_cycle = ring_cycle;

        // output stage of this edge
        out_expected = mid_valid && !rst_ring;
        out_word_expected = mid_word;

        // serve the word sampled at the previous edge, with the register values before this edge
        serve_now = s_valid && !rst_ring && !s_word[41] && s_word[47:42] == 0;
        hops = s_word[47:42];
        address = s_word[39:32];
        data = s_word[31:0];
        write_expected = 1'b0;
        guard_before = guarded_set(m_waddr[6:4]);
        if (s_word[41]) pass_expected = s_word;
        else if (hops != 0) pass_expected = {hops - 6'd1, s_word[41:0]};
        else pass_expected = {6'd0, 1'b1, s_word[40], address, s_word[40] ? data : read_register(address)};
        if (serve_now && s_word[40] && address == 8'h04) begin
            write_expected = !guard_before;
        end
        if (wt_we !== write_expected) miss("weight write enable differs from the guard reference");
        if (wt_we === 1'b1) begin
            if (wt_waddr !== m_waddr || wt_wdata !== {data, m_wdata_lo}) miss("weight write address or data");
            if (core_sets_busy(1'b0) & (8'd1 << wt_waddr[6:4])) begin
                miss("weight write reached a set that an event reads");
                $display("      set %0d, events %b%b%b sets %0d %0d %0d, pulled %0d, ctrl %0d, presented %0d, reported %b, core reset %0d cycles ago, window cycle %0d",
                         wt_waddr[6:4], event_w1, event_w2, event_w3, set_w1, set_w2, u_config.set_w3_q, u_config.pulled_set,
                         m_ctrl_set, m_presented[2:0], m_status[7:0], clk_cycle - last_core_reset_cycle, win_count);
            end
        end
        mid_valid = s_valid && !rst_ring;
        mid_word = pass_expected;

        // ring half of the transfer: capture before the register writes of this edge
        if (u_ring.answer === 1'b1) begin
            m_status = status_data;
            m_presented = {m_ctrl_jet_enable, m_ctrl_set};
            m_seen = 1'b1;
        end

        if (rst_ring) begin
            m_ctrl_set = 3'd0;
            m_ctrl_jet_enable = 1'b1;
            m_waddr = 7'd0;
            m_wdata_lo = 32'd0;
            m_wdata_hi = 32'd0;
            m_dropped = 8'd0;
            m_seen = 1'b0;
            mid_valid = 1'b0;
            out_expected = 1'b0;
        end else if (serve_now) begin
            ring_served = ring_served + 1;
            if (s_word[40]) begin
                case (address)
                    8'h01: begin
                        m_ctrl_set = data[2:0];
                        m_ctrl_jet_enable = data[3];
                        last_ctrl_write_cycle = clk_cycle;
                    end
                    8'h02: m_waddr = data[6:0];
                    8'h03: m_wdata_lo = data;
                    8'h04: begin
                        m_wdata_hi = data;
                        if (guard_before) begin
                            m_dropped = m_dropped + 1;
                            weight_drops = weight_drops + 1;
                        end else begin
                            m_weights[m_waddr] = {data, m_wdata_lo};
                            m_weight_known[m_waddr] = 1'b1;
                            weight_writes = weight_writes + 1;
                        end
                        m_waddr = m_waddr + 1;
                    end
                    default: ;
                endcase
            end
        end

        // sample the word on the pins
        s_valid = ring_in_valid && !rst_ring;
        s_word = ring_in_data;

        #1;
        if (ring_out_valid !== out_expected) miss("ring_out_valid");
        else if (out_expected && ring_out_data !== out_word_expected) begin
            miss("ring_out_data");
            $display("      got %h expected %h", ring_out_data, out_word_expected);
        end
        if (out_expected) ring_words = ring_words + 1;
        if (m_seen && settings_data !== m_presented) miss("settings_data differs from the value presented");
    end

    // DATA STABILITY AT THE QUALIFIED CAPTURES
    // Each bundle must be still for a nanosecond either side of the edge that captures it.
    real status_changed = 0.0;
    real status_captured = -1.0e9;
    real settings_changed = 0.0;
    real settings_captured = -1.0e9;

    always @(status_data) begin
        status_changed = $realtime;
        if (status_changed - status_captured < 1000.0) miss("status bundle changed right after the ring captured it");
    end

    always @(settings_data) begin
        settings_changed = $realtime;
        if (settings_changed - settings_captured < 1000.0) miss("settings changed right after the core captured them");
    end

    always @(posedge ring_clk) begin
        if (u_ring.answer === 1'b1) begin
            status_captured = $realtime;
            if (status_captured - status_changed < 1000.0) miss("ring captured a status bundle that had just changed");
        end
    end

    always @(posedge clk) begin
        if (u_config.pull_done === 1'b1 && !rst_config) begin
            settings_captured = $realtime;
            if (settings_captured - settings_changed < 1000.0) miss("core captured settings that had just changed");
        end
    end

    // RING MASTER
    reg        traffic_on = 1'b0;
    integer    weight_bias = 50;

    task make_word(output [47:0] word);
        integer kind;
        reg [7:0] address_pick;
        begin
            word = {$random(seed), $random(seed)};
            kind = {$random(seed)} % 100;
            address_pick = {$random(seed)} % 8;
            if (kind < 8) begin
                word[41] = 1'b1;
            end else if (kind < 16) begin
                word[41] = 1'b0;
                if (word[47:42] == 0) word[47:42] = 6'd1;
            end else begin
                word[47:42] = 6'd0;
                word[41] = 1'b0;
                if (kind < 16 + weight_bias) begin
                    word[40] = 1'b1;
                    word[39:32] = 8'h04;
                end else if (kind < 20 + weight_bias) begin
                    word[40] = 1'b1;
                    word[39:32] = 8'h02;
                    case ({$random(seed)} % 4)
                        0: word[6:4] = m_ctrl_set;
                        1: word[6:4] = m_presented[2:0];
                        2: word[6:4] = set_w1;
                        default: ;
                    endcase
                end else if (kind < 24 + weight_bias) begin
                    word[40] = 1'b1;
                    word[39:32] = 8'h03;
                end else if (kind < 26 + weight_bias) begin
                    word[40] = 1'b1;
                    word[39:32] = 8'h01;
                end else if (kind < 30 + weight_bias) begin
                    word[40] = 1'b1;
                    word[39:32] = ({$random(seed)} % 2) ? address_pick : $random(seed);
                end else begin
                    word[40] = 1'b0;
                    word[39:32] = ({$random(seed)} % 8 == 0) ? $random(seed) : address_pick;
                end
            end
        end
    endtask

    reg        directed_valid = 1'b0;
    reg [47:0] directed_word;
    reg        directed_on = 1'b0;
    reg [47:0] word_pick;

    always @(negedge ring_clk) begin
        if (directed_on) begin
            ring_in_valid <= directed_valid;
            ring_in_data  <= directed_word;
        end else if (traffic_on && ({$random(seed)} % 100) < 60) begin
            make_word(word_pick);
            ring_in_valid <= 1'b1;
            ring_in_data  <= word_pick;
        end else begin
            ring_in_valid <= 1'b0;
            ring_in_data  <= {$random(seed), $random(seed)};
        end
    end

    // CORE SIDE CHECKS
    reg        previous_request = 1'b0;
    reg [55:0] status_expected;
    reg [2:0]  m_pulled_set = 3'd0;
    reg        m_pulled_jet_enable = 1'b1;
    reg [2:0]  m_set_w1 = 3'd0;
    reg [2:0]  m_set_w2 = 3'd0;
    reg [2:0]  m_set_w3 = 3'd0;
    reg [55:0] status_before;
    reg        check_window;
    reg        start_expected;
    reg        end_window;
    reg [7:0]  in_use;
    reg        jet_enable_expected;
    reg [8:0]  count_before;

    always @(posedge clk) begin
        clk_cycle = clk_cycle + 1;
        if (rst_config) last_core_reset_cycle = clk_cycle;

        in_use = (8'd1 << m_pulled_set) | (event_w1 ? (8'd1 << m_set_w1) : 8'd0)
               | (event_w2 ? (8'd1 << m_set_w2) : 8'd0) | (event_w3 ? (8'd1 << m_set_w3) : 8'd0);
        status_expected = {edge_peak, late_merge | schedule_error, edge_overflow, err_valid_outside,
                           err_first_off_frame, err_extra_word, err_missing_last, err_missing_first, in_use};
        status_before = status_data;
        start_expected = !rst_config && win_count == PULL && !core_req
                         && clk_cycle - last_core_reset_cycle > 1000 && ring_cycle - last_ring_reset_cycle > 100;
        end_window = !rst_config && win_end;

        // boundary first, with the pulled value from before this edge
        jet_enable_expected = m_pulled_jet_enable;
        count_before = win_count;
        if (rst_config) begin
            m_pulled_set = 3'd0;
            m_pulled_jet_enable = 1'b1;
            m_set_w1 = 3'd0;
            m_set_w2 = 3'd0;
            m_set_w3 = 3'd0;
            jet_enable_expected = 1'b1;
        end else begin
            if (win_end) begin
                m_set_w3 = m_set_w2;
                m_set_w2 = m_set_w1;
                m_set_w1 = m_pulled_set;
            end
            if (core_req && u_config.pull_done) begin
                m_pulled_set = settings_data[2:0];
                m_pulled_jet_enable = settings_data[3];
                transfers = transfers + 1;
                if (clk_cycle - request_rise_cycle > 250 && ring_cycle - last_ring_reset_cycle > 30)
                    miss("a transfer took longer than 250 core cycles");
            end
        end

        #1;
        if (core_req && !previous_request) begin
            request_rise_cycle = clk_cycle;
            if (count_before !== PULL && clk_cycle - last_core_reset_cycle > 1008 && ring_cycle - last_ring_reset_cycle > 100)
                miss("request rose outside window cycle 8 in a window without a recent reset");
            if (status_data !== status_expected) miss("status bundle loaded with the request");
        end else if (status_data !== status_before) begin
            miss("status bundle changed without a new request");
        end
        if (start_expected && !core_req) miss("no transfer started at window cycle 8 of a quiet window");
        if (end_window) begin
            window_checks = window_checks + 1;
            if (set_w1 !== m_set_w1 || set_w2 !== m_set_w2 || jet_enable !== jet_enable_expected)
                miss("window set numbers or jet_enable after the boundary");
            if (clk_cycle - last_core_reset_cycle > 1200 && ring_cycle - last_ring_reset_cycle > 120
                && clk_cycle - last_ctrl_write_cycle > 600) begin
                converged_checks = converged_checks + 1;
                if (set_w1 !== m_ctrl_set || jet_enable !== m_ctrl_jet_enable)
                    miss("core settings did not follow CTRL in a quiet window");
            end
        end
        previous_request = core_req;
    end

    // SCENARIO TASKS
    task core_reset(input integer cycles);
        begin
            @(negedge clk);
            rst_n = 1'b0;
            repeat (cycles) @(negedge clk);
            rst_n = 1'b1;
        end
    endtask

    task ring_reset(input integer cycles);
        begin
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
            repeat (cycles) @(negedge ring_clk);
            ring_rst_n = 1'b1;
        end
    endtask

    task wait_pull;
        begin
            @(posedge clk);
            while (win_count != PULL) @(posedge clk);
        end
    endtask

    task wait_windows(input integer windows);
        begin
            repeat (windows * 504) @(posedge clk);
        end
    endtask

    task phase_soon;
        begin
            while (rst_core) @(negedge clk);
            phase_request = 1'b1;
            @(negedge clk);
            phase_request = 1'b0;
        end
    endtask

    // Directed words are set up after a rising edge, so the driver puts them on the pins at the
    // falling edge that follows.
    task ring_write(input [7:0] address_value, input [31:0] data_value);
        begin
            @(posedge ring_clk);
            directed_on = 1'b1;
            directed_valid = 1'b1;
            directed_word = {6'd0, 1'b0, 1'b1, address_value, data_value};
            @(posedge ring_clk);
            directed_valid = 1'b0;
            directed_on = 1'b0;
        end
    endtask

    // SCENARIOS
    integer step;
    integer offset;
    integer edge_number;
    integer set3_cases;
    integer set3_missed;

    initial begin
        m_weight_known = 128'd0;
        m_seen = 1'b0;
        m_status = 56'd0;
        m_presented = 4'd8;
        repeat (20) @(negedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (6) @(negedge ring_clk);
        traffic_on = 1'b1;
        phase_soon;

        // normal operation
        wait_windows(8);

        // core reset alone, swept over a transfer at its minimum length
        for (step = 0; step < 40; step = step + 1) begin
            wait_pull;
            repeat (3 * step) @(negedge clk);
            core_reset(8);
            if (step % 2 == 0) phase_soon;
            wait_windows(3);
        end

        // ring reset alone, swept over a transfer at its minimum length
        for (step = 0; step < 40; step = step + 1) begin
            wait_pull;
            repeat (3 * step) @(negedge clk);
            ring_reset(4);
            wait_windows(2);
        end

        // both resets together
        for (step = 0; step < 20; step = step + 1) begin
            wait_pull;
            repeat (6 * step) @(negedge clk);
            fork
                core_reset(8);
                ring_reset(4);
            join
            phase_soon;
            wait_windows(3);
        end

        // resets at random times and lengths
        for (step = 0; step < 40; step = step + 1) begin
            repeat ({$random(seed)} % 1500) @(negedge clk);
            case ({$random(seed)} % 3)
                0: core_reset(8 + {$random(seed)} % 40);
                1: ring_reset(4 + {$random(seed)} % 6);
                default: fork
                    core_reset(8 + {$random(seed)} % 40);
                    ring_reset(4 + {$random(seed)} % 6);
                join
            endcase
            if ({$random(seed)} % 2) phase_soon;
            wait_windows(2);
        end

        // ring reset while events run on set 3, then writes to set 3 at once
        traffic_on = 1'b0;
        wait_windows(1);
        ring_write(8'h01, 32'h0000000B);
        wait_windows(4);
        ring_reset(4);
        @(posedge ring_clk);
        while (rst_ring) @(posedge ring_clk);
        ring_write(8'h02, 32'h00000030);
        ring_write(8'h03, 32'h12345678);
        ring_write(8'h04, 32'h9ABCDEF0);
        ring_write(8'h04, 32'h0F0F0F0F);
        repeat (4) @(posedge ring_clk);
        if (u_ring.dropped_writes !== 8'd2) miss("writes to set 3 after a ring reset were not dropped and counted");

        // core reset alone with the ring on set 3, then an event at once
        set3_cases = 0;
        set3_missed = 0;
        ring_write(8'h01, 32'h0000000B);
        wait_windows(2);
        for (step = 0; step < 30; step = step + 1) begin
            wait_pull;
            repeat (4 * step) @(negedge clk);
            core_reset(8);
            phase_soon;
            @(posedge clk);
            while (!win_end) @(posedge clk);
            #2;
            set3_cases = set3_cases + 1;
            if (set_w1 !== 3'd3) begin
                set3_missed = set3_missed + 1;
                miss("first event after a core reset did not take the ring's CTRL.set");
                $display("      core reset %0d cycles after the request: first event took set %0d", 4 * step, set_w1);
            end
            wait_windows(2);
        end
        $display("INFO core reset then event at once: %0d of %0d cases took set 3", set3_cases - set3_missed, set3_cases);

        // first ring word accepted after the ring reset is the one sampled at the fourth edge
        @(posedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (5) @(posedge ring_clk);
        #100;
        ring_rst_n = 1'b1;
        directed_on = 1'b1;
        fourth_edge_test = 1'b1;
        for (edge_number = 1; edge_number <= 7; edge_number = edge_number + 1) begin
            directed_valid = 1'b1;
            directed_word = {6'd0, 1'b1, 1'b0, 8'h00, edge_number};
            @(posedge ring_clk);
        end
        directed_valid = 1'b0;
        directed_on = 1'b0;
        repeat (4) @(posedge ring_clk);
        fourth_edge_test = 1'b0;
        if (first_returned != 4) miss("first ring word accepted after the ring reset is not the one of the fourth edge");

        // final weight contents through the core read port
        wait_windows(1);
        for (offset = 0; offset < 128; offset = offset + 1) begin
            @(negedge clk);
            wt_rd_en = 1'b1;
            wt_rd_addr = offset;
            @(negedge clk);
            wt_rd_en = 1'b0;
            repeat (3) @(negedge clk);
            if (m_weight_known[offset] && wt_rd_data !== m_weights[offset]) miss("weight RAM word differs");
        end

        $display("INFO %0d ring words out, %0d served, %0d weight writes, %0d dropped, %0d transfers",
                 ring_words, ring_served, weight_writes, weight_drops, transfers);
        $display("INFO %0d boundary checks, %0d quiet-window checks", window_checks, converged_checks);
        if (errors == 0) $display("UNIT PASS tb_settings");
        else $display("UNIT FAIL tb_settings errors=%0d", errors);
        $finish;
    end

    // FOURTH-EDGE RULE
    // The directed words carry the number of the ring edge after the reset rise at which they are
    // sampled, and only words from the fourth edge on may come back.
    always @(posedge ring_clk) begin
        #2;
        if (fourth_edge_test && ring_out_valid && ring_out_data[47:32] == 16'h0200) begin
            if (ring_out_data[31:0] < 4) miss("a ring word sampled before the fourth edge after the reset came back");
            if (first_returned == 0) begin
                first_returned = ring_out_data[31:0];
                $display("INFO first ring word accepted after ring_rst_n rose: sampled at edge %0d", first_returned);
            end
        end
    end

    initial begin
        #1000000000;
        $display("UNIT FAIL tb_settings watchdog");
        $finish;
    end

endmodule
