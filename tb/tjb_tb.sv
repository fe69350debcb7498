`timescale 1ns / 1ps

module tjb_tb;

  localparam int TRACK_LINES = 16384;
  localparam int RING_LINES = 4096;
  localparam int JET_LINES = 4096;
  localparam int RING_OFFSET_PS = 3217;
  localparam int RING_HALF_PS = 5000;
  localparam int RING_LATENCY = 3;     // driven in cycle m, sampled at edge m + 1, out after edge m + 3
  localparam int JET_CHECK_FROM = 8;
  localparam int RING_CHECK_FROM = 5;
  localparam int ERROR_DETAIL = 20;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        trk_valid = 1'b0;
  logic        trk_first = 1'b0;
  logic        trk_last = 1'b0;
  logic [63:0] trk_data = '0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire         jet_valid;
  wire         jet_first;
  wire         jet_last;
  wire  [63:0] jet_data;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;
  wire  [7:0]  scan_out;

  tjb dut (
    .clk(clk),
    .rst_n(rst_n),
    .trk_valid(trk_valid),
    .trk_first(trk_first),
    .trk_last(trk_last),
    .trk_data(trk_data),
    .jet_valid(jet_valid),
    .jet_first(jet_first),
    .jet_last(jet_last),
    .jet_data(jet_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // CASE FILES
  logic [103:0] track_mem [TRACK_LINES];
  logic [151:0] ring_mem [RING_LINES];
  logic [71:0]  jet_mem [JET_LINES];

  string test = "";
  int    seed = 1;
  real   period_ns = 0.891;
  int    period_ps;
  int    track_count = 0;
  int    ring_count = 0;
  int    burst_count = 0;
  int    end_cycle = 0;
  bit    figures = 1'b0;
  bit    started = 1'b0;

  // SHARED STATE
  int          cycle = 0;
  int          ring_cycle = 0;
  int          errors = 0;
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_DETAIL)
      $display("BENCH FAIL %s (cycle %0d, ring cycle %0d)", text, cycle, ring_cycle);
  endfunction

  function automatic int count_lines_track();
    for (int i = 0; i < TRACK_LINES; i++)
      if (track_mem[i][103:96] == 8'hFF) return i + 1;
    return 0;
  endfunction

  function automatic int count_lines_ring();
    for (int i = 0; i < RING_LINES; i++)
      if (ring_mem[i][151:144] == 8'hFF) return i + 1;
    return 0;
  endfunction

  function automatic int count_bursts();
    for (int i = 0; i < JET_LINES; i += 17)
      if (jet_mem[i][71:64] == 8'hFF) return i / 17;
      else if (jet_mem[i][71:64] != 8'h01) return -1;
    return -1;
  endfunction

  // START
  initial begin
    int low_ps;
    int high_ps;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 0) random_state = 32'h1;
    for (int i = 0; i < TRACK_LINES; i++) track_mem[i] = '0;
    for (int i = 0; i < RING_LINES; i++) ring_mem[i] = '0;
    for (int i = 0; i < JET_LINES; i++) jet_mem[i] = '0;
    $readmemh({"tests/cases/", test, "_track.hex"}, track_mem);
    $readmemh({"tests/cases/", test, "_ring.hex"}, ring_mem);
    $readmemh({"tests/cases/", test, "_jets.hex"}, jet_mem);
    track_count = count_lines_track();
    ring_count = count_lines_ring();
    burst_count = count_bursts();
    if (test == "" || track_count == 0 || ring_count == 0 || burst_count < 0) begin
      $display("BENCH FAIL case files of test '%s' missing or unreadable", test);
      $finish;
    end
    end_cycle = int'(track_mem[track_count - 1][95:64]);
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    $display("bench: test %s, seed %0d, period %0d ps, %0d track commands, %0d ring commands, %0d jet bursts, %0d cycles",
             test, seed, period_ps, track_count, ring_count, burst_count, end_cycle);
    started = 1'b1;
    fork
      forever begin
        #(low_ps * 1ps) clk = 1'b1;
        #(high_ps * 1ps) clk = 1'b0;
      end
      begin
        #(RING_OFFSET_PS * 1ps);
        forever begin
          ring_clk = 1'b1;
          #(RING_HALF_PS * 1ps) ring_clk = 1'b0;
          #(RING_HALF_PS * 1ps);
        end
      end
      begin
        #((real'(end_cycle) + 3000.0) * period_ns * 1ns);
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // TRACK STREAM
  int track_index = 0;
  int core_release = -1;
  int random_until = 0;
  int first_count = 0;
  int first_previous = -1;
  int interval_max = 0;
  int interval_min = 0;

  always @(negedge clk) begin
    logic [7:0] op;
    int at;
    check_jets();
    trk_valid = 1'b0;
    trk_first = 1'b0;
    trk_last = 1'b0;
    trk_data = '0;
    if (cycle == core_release) rst_n = 1'b1;
    while (track_index < track_count && int'(track_mem[track_index][95:64]) <= cycle) begin
      op = track_mem[track_index][103:96];
      at = int'(track_mem[track_index][95:64]);
      if (at < cycle && op != 8'h40) fail($sformatf("track command %0d late", track_index));
      if (op[7:4] == 4'h1) begin
        {trk_valid, trk_first, trk_last} = op[2:0];
        trk_data = track_mem[track_index][63:0];
        if (op[2] && op[1]) note_first();
      end else if (op == 8'h20) begin
        rst_n = 1'b0;
        core_release = cycle + int'(track_mem[track_index][31:0]);
      end else if (op == 8'h30) begin
        random_until = cycle + int'(track_mem[track_index][31:0]);
      end else if (op == 8'h40) begin
        figures = track_mem[track_index][0];
      end else if (op == 8'hFF) begin
        finish_run();
      end
      track_index++;
    end
    if (cycle < random_until) begin
      logic [31:0] flags;
      flags = next_random();
      trk_valid = flags[0] | flags[1];
      trk_first = flags[2] & flags[3] & flags[4];
      trk_last = flags[5] & flags[6] & flags[7];
      trk_data = {next_random(), next_random()};
    end
  end

  function automatic void note_first();
    if (first_previous >= 0) begin
      if (first_count == 1 || cycle - first_previous > interval_max) interval_max = cycle - first_previous;
      if (first_count == 1 || cycle - first_previous < interval_min) interval_min = cycle - first_previous;
    end
    first_count++;
    first_previous = cycle;
  endfunction

  // JET STREAM
  int       burst = 0;
  int       burst_line = 0;
  logic [1:0] alive = 2'b11;
  bit       reported = 1'b0;
  int       latency_max = 0;
  int       latency_min = 0;
  int       latency_count = 0;
  int       jet_words = 0;

  function automatic void check_jets();
    int start;
    int word;
    logic [63:0] expect_a;
    logic [63:0] expect_b;
    if (!started || cycle < JET_CHECK_FROM) return;
    start = burst < burst_count ? int'(jet_mem[17 * burst][31:0]) : -1;
    if (burst < burst_count && cycle >= start && cycle < start + 8) begin
      word = cycle - start;
      expect_a = jet_mem[17 * burst + 1 + word][63:0];
      expect_b = jet_mem[17 * burst + 9 + word][63:0];
      if (word == 0) begin
        alive = 2'b11;
        reported = 1'b0;
      end
      if (!jet_valid || jet_first != (word == 0) || jet_last != (word == 7)) begin
        fail($sformatf("burst %0d (event from cycle %0d) word %0d: valid %b first %b last %b",
                       burst, int'(jet_mem[17 * burst][63:32]), word, jet_valid, jet_first, jet_last));
      end
      alive = alive & {jet_data == expect_b, jet_data == expect_a};
      if (alive == 2'b00 && !reported) begin
        reported = 1'b1;
        if (expect_a == expect_b)
          fail($sformatf("burst %0d (event from cycle %0d) word %0d: expected %016h got %016h",
                         burst, int'(jet_mem[17 * burst][63:32]), word, expect_a, jet_data));
        else
          fail($sformatf("burst %0d (event from cycle %0d) word %0d: expected %016h or %016h got %016h",
                         burst, int'(jet_mem[17 * burst][63:32]), word, expect_a, expect_b, jet_data));
      end
      jet_words++;
      if (word == 7) begin
        if (jet_mem[17 * burst][63:32] != 32'hFFFFFFFF) begin
          int latency;
          latency = cycle - int'(jet_mem[17 * burst][63:32]);
          if (latency_count == 0 || latency > latency_max) latency_max = latency;
          if (latency_count == 0 || latency < latency_min) latency_min = latency;
          latency_count++;
        end
        burst++;
      end
    end else if (jet_valid || jet_first || jet_last) begin
      fail($sformatf("jet output outside a burst: valid %b first %b last %b data %016h",
                     jet_valid, jet_first, jet_last, jet_data));
    end
  endfunction

  // RING STREAM
  int          ring_index = 0;
  int          ring_busy = 0;
  bit          ring_random_mode = 1'b0;
  logic [31:0] ring_kinds = '0;
  int          ring_release = -1;
  logic        expect_valid [8];
  logic [47:0] expect_word [8];
  logic [31:0] expect_mask [8];
  logic        expect_peak [8];
  int          ring_words = 0;

  initial for (int i = 0; i < 8; i++) begin
    expect_valid[i] = 1'b0;
    expect_word[i] = '0;
    expect_mask[i] = '0;
    expect_peak[i] = 1'b0;
  end

  function automatic logic [47:0] returned(input logic [47:0] word);
    if (word[41]) return word;
    if (word[47:42] != 6'd0) return {word[47:42] - 6'd1, word[41:0]};
    return {6'd0, 1'b1, word[40:0]};
  endfunction

  function automatic void send(input logic [47:0] word, input logic [31:0] read_expect,
                               input logic [31:0] read_mask, input bit peak, input bit known);
    int slot;
    slot = (ring_cycle + RING_LATENCY) % 8;
    ring_in_valid = 1'b1;
    ring_in_data = word;
    expect_valid[slot] = 1'b1;
    expect_word[slot] = returned(word);
    expect_mask[slot] = 32'hFFFFFFFF;
    expect_peak[slot] = peak;
    if (!word[41] && word[47:42] == 6'd0 && !word[40]) begin
      expect_word[slot][31:0] = read_expect;
      expect_mask[slot] = known ? read_mask : 32'h0;
    end
  endfunction

  function automatic logic [47:0] random_ring_word();
    logic [31:0] choice;
    logic [47:0] word;
    int kind;
    word = {next_random()[15:0], next_random()};
    for (int tries = 0; tries < 16; tries++) begin
      choice = next_random();
      kind = int'(choice[2:0]);
      if (kind < 7 && ring_kinds[kind]) break;
      kind = 7;
    end
    case (kind)
      0: if (word[47:42] == 6'd0) word[47:42] = 6'd1;
      1: word[41] = 1'b1;
      2: begin word[47:40] = 8'h00; word[39:32] = {5'd0, choice[10:8]}; end
      3: begin word[47:40] = 8'h01; word[39:32] = choice[11] ? 8'h08 + choice[18:12] : {5'd0, choice[10:8]}; end
      4: begin word[47:40] = 8'h01; word[39:32] = choice[8] ? 8'h03 : 8'h02; end
      5: begin word[47:40] = 8'h01; word[39:32] = 8'h04; end
      6: begin word[47:40] = 8'h01; word[39:32] = 8'h01; end
      default: word[41] = 1'b1;
    endcase
    if (kind == 3 && word[39:32] inside {8'h01, 8'h02, 8'h03, 8'h04}) word[39:32] = 8'h05;
    return word;
  endfunction

  always @(negedge ring_clk) begin
    logic [151:0] command;
    logic [7:0] op;
    int slot;
    ring_cycle++;
    slot = ring_cycle % 8;
    if (started && ring_cycle >= RING_CHECK_FROM) check_ring(slot);
    expect_valid[slot] = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (ring_cycle == ring_release) ring_rst_n = 1'b1;
    if (ring_busy > 0) begin
      ring_busy--;
      if (ring_random_mode) send(random_ring_word(), 32'h0, 32'h0, 1'b0, 1'b0);
    end else if (started && ring_index < ring_count) begin
      command = ring_mem[ring_index];
      op = command[151:144];
      if (cycle >= int'(command[143:112]) && op != 8'hFF) begin
        ring_index++;
        ring_random_mode = 1'b0;
        case (op)
          8'h01: send(command[47:0], command[111:80], command[79:48], 1'b0, 1'b1);
          8'h02: send(command[47:0], command[111:80], command[79:48], 1'b1, 1'b1);
          8'h03: begin
            ring_in_valid = 1'b1;
            ring_in_data = command[47:0];
          end
          8'h04: begin
            ring_rst_n = 1'b0;
            ring_release = ring_cycle + int'(command[31:0]);
          end
          8'h05: ring_busy = int'(command[31:0]) - 1;
          8'h06: begin
            ring_random_mode = 1'b1;
            ring_kinds = command[111:80];
            ring_busy = int'(command[31:0]) - 1;
            send(random_ring_word(), 32'h0, 32'h0, 1'b0, 1'b0);
          end
          default: fail($sformatf("ring command %0d has op %02h", ring_index - 1, op));
        endcase
      end
    end
  end

  function automatic void check_ring(input int slot);
    logic [47:0] want;
    logic [47:0] mask;
    if (expect_valid[slot]) begin
      want = expect_word[slot];
      mask = {16'hFFFF, expect_mask[slot]};
      ring_words++;
      if (!ring_out_valid)
        fail($sformatf("ring word %012h did not come back", want));
      else if ((ring_out_data & mask) != (want & mask))
        fail($sformatf("ring word: expected %012h (mask %012h) got %012h", want, mask, ring_out_data));
      if (expect_peak[slot])
        $display("FIGURE edge_peak %0d", ring_out_data[16:11]);
    end else if (ring_out_valid) begin
      fail($sformatf("ring_out_valid with no word due, data %012h", ring_out_data));
    end
  endfunction

  // END OF RUN
  function automatic void finish_run();
    bit pending;
    pending = 1'b0;
    for (int i = 0; i < 8; i++) pending |= expect_valid[i];
    if (ring_index < ring_count - 1 || ring_busy > 0 || pending)
      fail($sformatf("ring commands unfinished at the end (%0d of %0d)", ring_index, ring_count - 1));
    if (burst != burst_count)
      fail($sformatf("%0d of %0d jet bursts seen", burst, burst_count));
    if (figures) begin
      $display("FIGURE event_interval_cycles %0d", interval_max);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      if (interval_max != interval_min)
        fail($sformatf("event spacing %0d to %0d", interval_min, interval_max));
    end
    $display("bench: %0d cycles, %0d jet words and %0d ring words checked, %0d errors",
             cycle, jet_words, ring_words, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

endmodule
