// Behavioural model of the kit's integrated clock gate, for four-state simulation.
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    // The latch is open while the clock is low, so an unknown enable reaches GCLK
    // only through a high clock phase.
    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
