// Clock-gating cell that ignores its enable, for the gate-cover run of the graph testbench.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    assign GCLK = CLK;

endmodule
