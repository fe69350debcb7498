// Behavioural model of the kit's clock-gating cell for the unit testbenches.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
