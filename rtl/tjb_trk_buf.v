// Track buffer wrapper around the 128 x 64 register file, four event slots of 32 words.
module tjb_trk_buf (
    input         clk,
    input         scan_en,
    input         rst_n,           // reset pin, ahead of its synchronizer
    input         wr_en,
    input  [6:0]  wr_addr,
    input  [63:0] wr_data,
    input         rd_en,
    input  [6:0]  rd_addr,
    output [63:0] rd_data
);

    // MACRO INPUT REGISTERS
    reg        wr_en_q;
    reg [6:0]  wr_addr_q;
    reg [63:0] wr_data_q;
    reg        rd_en_q;
    reg [6:0]  rd_addr_q;

    always @(posedge clk) begin
        wr_en_q   <= wr_en;
        wr_addr_q <= wr_addr;
        wr_data_q <= wr_data;
        rd_en_q   <= rd_en;
        rd_addr_q <= rd_addr;
    end

    // MACRO
    // The core reset pin blocks the write port at once, because a shift leaves pattern bits in the
    // request flops that no synchronous reset clears before the first clk edge after scan_en falls.
    wire [63:0] mem_rdata;

    fakeregfile_128x64 u_mem (
        .wclk      (clk),
        .wen_in    (wr_en_q & ~scan_en & rst_n),
        .waddr_in  (wr_addr_q),
        .wdata_in  (wr_data_q),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (rd_en_q & ~scan_en),
        .raddr_in  (rd_addr_q),
        .rdata_out (mem_rdata)
    );

    // READ DATA REGISTER
    reg [63:0] rd_data_q;

    always @(posedge clk) begin
        rd_data_q <= mem_rdata;
    end

    assign rd_data = rd_data_q;

endmodule
