// Lane testbench: plays a reference program cycle by cycle and checks the results and the chain.
`timescale 1ns/1ps
module lane_tb;

    reg         clk = 1'b0;
    reg         scan_en = 1'b0;
    reg         load_low;
    reg         load_high;
    reg  [47:0] load_data;
    reg  [4:0]  load_query;
    reg  [4:0]  load_neighbour;
    reg         load_valid;
    reg         bank_move;
    reg         lane_enable;
    reg         chain_enable;
    reg         turn;
    reg  [12:0] pick;
    reg  [7:0]  weight;
    reg         first;
    reg  [7:0]  bias;
    reg         last;
    reg  [3:0]  shift;
    reg  [17:0] chain_in;
    wire [17:0] chain_out;
    wire [41:0] result;

    tjb_mac_lane dut (
        .clk            (clk),
        .scan_en        (scan_en),
        .load_low       (load_low),
        .load_high      (load_high),
        .load_data      (load_data),
        .load_query     (load_query),
        .load_neighbour (load_neighbour),
        .load_valid     (load_valid),
        .bank_move      (bank_move),
        .lane_enable    (lane_enable),
        .chain_enable   (chain_enable),
        .turn           (turn),
        .pick           (pick),
        .weight         (weight),
        .first          (first),
        .bias           (bias),
        .last           (last),
        .shift          (shift),
        .chain_in       (chain_in),
        .chain_out      (chain_out),
        .result         (result)
    );

    always #0.5 clk = !clk;

    reg [119:0] stimulus [0:16383];
    reg [103:0] expected [0:16383];
    reg [31:0]  count [0:0];
    reg [1023:0] case_dir;
    integer cycle;
    integer errors;
    integer result_checks;
    integer chain_checks;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("LANE FAIL no +case given");
            $finish;
        end
        $readmemh({case_dir, "/lane_stimulus.hex"}, stimulus);
        $readmemh({case_dir, "/lane_expect.hex"}, expected);
        count[0] = 32'd0;
        $readmemh({case_dir, "/lane_count.hex"}, count);
        errors = 0;
        result_checks = 0;
        chain_checks = 0;
        cycle = 0;
        if (count[0] == 32'd0 || count[0] > 32'd16384) begin
            $display("LANE FAIL no stimulus read from %0s", case_dir);
            $finish;
        end
        while (cycle < count[0]) begin
            {load_low, load_high, load_data, load_query, load_neighbour, load_valid, bank_move, lane_enable,
             chain_enable, turn, pick, weight, first, bias, last, shift, chain_in} = stimulus[cycle];
            #0.5;
            if ((result & expected[cycle][83:42]) !== expected[cycle][41:0]) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("cycle %0d result %h expected %h mask %h", cycle, result, expected[cycle][41:0],
                             expected[cycle][83:42]);
                end
            end
            if (expected[cycle][83:42] != 42'd0) begin
                result_checks = result_checks + 1;
            end
            if (expected[cycle][102]) begin
                chain_checks = chain_checks + 1;
                if (chain_out !== expected[cycle][101:84]) begin
                    errors = errors + 1;
                    if (errors < 20) begin
                        $display("cycle %0d chain %h expected %h", cycle, chain_out, expected[cycle][101:84]);
                    end
                end
            end
            @(posedge clk);
            #0.1;
            cycle = cycle + 1;
        end
        $display("lane cycles %0d result checks %0d chain checks %0d errors %0d", cycle, result_checks,
                 chain_checks, errors);
        if (errors == 0 && result_checks > 0 && chain_checks > 0) begin
            $display("LANE PASS");
        end else begin
            $display("LANE FAIL");
        end
        $finish;
    end

endmodule
