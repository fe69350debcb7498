// Neighbour-list RAM wrapper around the 32 x 46 single-port macro.
module tjb_nl_ram (
    input         clk,
    input         scan_en,
    input         rst_n,           // reset pin, ahead of its synchronizer
    input         en,
    input         we,
    input  [4:0]  addr,
    input  [45:0] wr_data,
    output [45:0] rd_data
);

    // MACRO INPUT REGISTERS
    reg        en_q;
    reg        we_q;
    reg [4:0]  addr_q;
    reg [45:0] wr_data_q;

    always @(posedge clk) begin
        en_q      <= en;
        we_q      <= we;
        addr_q    <= addr;
        wr_data_q <= wr_data;
    end

    // MACRO
    // Only ce_in is gated, because the macro ignores we_in while ce_in is low. The core reset pin
    // joins scan_en there, because a shift leaves pattern bits in the request flops that no
    // synchronous reset clears before the first clk edge after scan_en falls.
    wire [45:0] mem_rdata;

    fakeram_32x46 u_mem (
        .clk     (clk),
        .ce_in   (en_q & ~scan_en & rst_n),
        .we_in   (we_q),
        .addr_in (addr_q),
        .wd_in   (wr_data_q),
        .rd_out  (mem_rdata)
    );

    // READ DATA REGISTER
    reg [45:0] rd_data_q;

    always @(posedge clk) begin
        rd_data_q <= mem_rdata;
    end

    assign rd_data = rd_data_q;

endmodule
