// Behavioural stand-in for the clock gate wrapper in the MAC unit tests.
module tjb_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    reg enable_latch;

    always @(*) begin
        if (!clk) begin
            enable_latch = enable | scan_en;
        end
    end

    assign gated_clk = clk & enable_latch;

endmodule
