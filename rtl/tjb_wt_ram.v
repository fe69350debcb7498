// Weight RAM wrapper, written on the ring clock and read on the core clock.
module tjb_wt_ram (
    input         ring_clk,
    input         clk,
    input         scan_en,
    input         ring_rst_n,      // reset pin, ahead of its synchronizer
    input         wr_en,
    input  [6:0]  wr_addr,
    input  [63:0] wr_data,
    input         rd_en,
    input  [6:0]  rd_addr,
    output [63:0] rd_data
);

    // WRITE PORT REGISTERS, RING CLOCK
    reg        wr_en_q;
    reg [6:0]  wr_addr_q;
    reg [63:0] wr_data_q;

    always @(posedge ring_clk) begin
        wr_en_q   <= wr_en;
        wr_addr_q <= wr_addr;
        wr_data_q <= wr_data;
    end

    // READ PORT REGISTERS, CORE CLOCK
    reg       rd_en_q;
    reg [6:0] rd_addr_q;

    always @(posedge clk) begin
        rd_en_q   <= rd_en;
        rd_addr_q <= rd_addr;
    end

    // MACRO
    // A shift leaves pattern bits in the write-request flop, and no synchronous reset can clear
    // them before the first ring_clk edge after scan_en falls. The reset pin therefore blocks the
    // write port at once, which needs ring_rst_n low when scan_en falls.
    wire [63:0] mem_rdata;

    fakeregfile_128x64 u_mem (
        .wclk      (ring_clk),
        .wen_in    (wr_en_q & ~scan_en & ring_rst_n),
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
