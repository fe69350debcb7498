// One INT8 multiply-accumulate lane of the edge scorer.
module tjb_mac_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        load_low,        // next x[0..5] and query
    input  wire        load_high,       // next x[6..9], neighbour and valid
    input  wire [47:0] load_data,
    input  wire [4:0]  load_query,
    input  wire [4:0]  load_neighbour,
    input  wire        load_valid,
    input  wire        bank_move,
    input  wire        lane_enable,
    input  wire        chain_enable,
    input  wire        turn,
    input  wire [12:0] pick,            // one-hot: x[0..9], then result bytes 0..2
    input  wire [7:0]  weight,          // one cycle ahead of the multiply
    input  wire        first,           // one cycle ahead of the accumulate
    input  wire [7:0]  bias,
    input  wire        last,
    input  wire [3:0]  shift,
    input  wire [17:0] chain_in,
    output wire [17:0] chain_out,
    output wire [41:0] result
);

    // CLOCK GATES
    // Each register bank has its own gate, so no register needs a hold multiplexer
    // except the current edge tag.
    wire clk_low;
    wire clk_high;
    wire clk_bank;
    wire clk_lane;
    wire clk_chain;
    wire clk_result;

    tjb_clock_gate u_gate_low (
        .clk       (clk),
        .enable    (load_low),
        .scan_en   (scan_en),
        .gated_clk (clk_low)
    );

    tjb_clock_gate u_gate_high (
        .clk       (clk),
        .enable    (load_high),
        .scan_en   (scan_en),
        .gated_clk (clk_high)
    );

    tjb_clock_gate u_gate_bank (
        .clk       (clk),
        .enable    (bank_move),
        .scan_en   (scan_en),
        .gated_clk (clk_bank)
    );

    tjb_clock_gate u_gate_lane (
        .clk       (clk),
        .enable    (lane_enable),
        .scan_en   (scan_en),
        .gated_clk (clk_lane)
    );

    tjb_clock_gate u_gate_chain (
        .clk       (clk),
        .enable    (chain_enable),
        .scan_en   (scan_en),
        .gated_clk (clk_chain)
    );

    tjb_clock_gate u_gate_result (
        .clk       (clk),
        .enable    (last),
        .scan_en   (scan_en),
        .gated_clk (clk_result)
    );

    // NEXT OPERAND BANK
    // Embedding bytes are requantized values (0 to 127), so x[6..9] keep 7 bits.
    reg [47:0] s0_next_x_low;
    reg [4:0]  s0_next_query;
    reg [27:0] s0_next_x_high;
    reg [4:0]  s0_next_neighbour;
    reg        s0_next_valid;

    always @(posedge clk_low) begin
        s0_next_x_low <= load_data;
        s0_next_query <= load_query;
    end

    always @(posedge clk_high) begin
        s0_next_x_high    <= {load_data[30:24], load_data[22:16], load_data[14:8], load_data[6:0]};
        s0_next_neighbour <= load_neighbour;
        s0_next_valid     <= load_valid;
    end

    // CURRENT OPERAND BANK
    reg [75:0] s0_x;

    always @(posedge clk_bank) begin
        s0_x <= {s0_next_x_high, s0_next_x_low};
    end

    // OPERAND SELECT
    // The weight and the first-step flag are registered in the lane, so that their
    // broadcast nets stay off the multiply and accumulate paths.
    reg  [7:0]  s1_operand;
    reg  [7:0]  s1_weight;
    reg         s2_first;
    reg  [41:0] s4_result;

    wire [7:0] operand =
        ({8{pick[0]}}  & s0_x[7:0])                  |
        ({8{pick[1]}}  & s0_x[15:8])                 |
        ({8{pick[2]}}  & s0_x[23:16])                |
        ({8{pick[3]}}  & s0_x[31:24])                |
        ({8{pick[4]}}  & s0_x[39:32])                |
        ({8{pick[5]}}  & s0_x[47:40])                |
        ({8{pick[6]}}  & {1'b0, s0_x[54:48]})        |
        ({8{pick[7]}}  & {1'b0, s0_x[61:55]})        |
        ({8{pick[8]}}  & {1'b0, s0_x[68:62]})        |
        ({8{pick[9]}}  & {1'b0, s0_x[75:69]})        |
        ({8{pick[10]}} & {1'b0, s4_result[6:0]})     |
        ({8{pick[11]}} & {1'b0, s4_result[13:7]})    |
        ({8{pick[12]}} & {1'b0, s4_result[20:14]});

    always @(posedge clk_lane) begin
        s1_operand <= operand;
        s1_weight <= weight;
        s2_first <= first;
    end

    // MULTIPLY
    reg signed [15:0] s2_product;

    always @(posedge clk_lane) begin
        s2_product <= $signed(s1_operand) * $signed(s1_weight);
    end

    // ACCUMULATE
    // The bias enters as the start value bias * 256.
    reg [19:0] s3_sum;

    wire [19:0] sum_base = s2_first ? {{4{bias[7]}}, bias, 8'd0} : s3_sum;
    wire [19:0] product_wide = {{4{s2_product[15]}}, s2_product};

    always @(posedge clk_lane) begin
        s3_sum <= sum_base + product_wide;
    end

    // REQUANTIZE
    // floor((a + 2^(s-1)) / 2^s) equals (a >>> s) plus bit s-1 of a, so only the
    // seven result bits need the increment, and the clamp looks at the shifted value.
    wire [19:0] sum_shifted = $signed(s3_sum) >>> shift;
    wire [20:0] sum_doubled = {s3_sum, 1'b0};
    wire        round_bit = sum_doubled[{1'b0, shift}];
    wire        sum_negative = sum_shifted[19];
    wire        sum_saturates = (|sum_shifted[18:7]) | (&sum_shifted[6:0]);
    wire [6:0]  sum_rounded = sum_shifted[6:0] + {6'd0, round_bit};
    wire [6:0]  requantized = sum_negative ? 7'd0 : (sum_saturates ? 7'd127 : sum_rounded);

    // Results shift in at byte 0: h[5] ends in byte 0 after a node, and u[3] and
    // then the score after an edge.
    always @(posedge clk_result) begin
        s4_result <= {s4_result[34:0], requantized};
    end

    assign result = s4_result;

    // EDGE TAG AND SCORE CHAIN
    // The tag moves from the next bank at each turn, when the chain takes the
    // score of the group that just ended together with that group's tag.
    reg [4:0] s0_query;
    reg [4:0] s0_neighbour;
    reg       s0_valid;
    reg [6:0] s5_score;
    reg [4:0] s5_query;
    reg [4:0] s5_neighbour;
    reg       s5_valid;

    always @(posedge clk_chain) begin
        if (turn) begin
            s0_query     <= s0_next_query;
            s0_neighbour <= s0_next_neighbour;
            s0_valid     <= s0_next_valid;
        end
    end

    always @(posedge clk_chain) begin
        s5_score     <= turn ? s4_result[6:0] : chain_in[17:11];
        s5_query     <= turn ? s0_query : chain_in[10:6];
        s5_neighbour <= turn ? s0_neighbour : chain_in[5:1];
        s5_valid     <= turn ? s0_valid : chain_in[0];
    end

    assign chain_out = {s5_score, s5_query, s5_neighbour, s5_valid};

endmodule
