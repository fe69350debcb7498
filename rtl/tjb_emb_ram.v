// Embedding RAM wrapper around the 64 x 64 register-file macro.
module tjb_emb_ram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rst_n,      // reset pin, ahead of its synchronizer
    input  wire        wr_en,
    input  wire [5:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire        rd_en,
    input  wire [5:0]  rd_addr,
    output wire [63:0] rd_data
);

    // REQUEST REGISTERS
    reg        write_request;
    reg [5:0]  write_row;
    reg [63:0] write_word;
    reg        read_request;
    reg [5:0]  read_row;

    always @(posedge clk) begin
        write_request <= wr_en;
        write_row <= wr_addr;
        write_word <= wr_data;
        read_request <= rd_en;
        read_row <= rd_addr;
    end

    // MACRO
    // Enables are blocked during scan shift, so a shift never changes the contents. The core
    // reset pin also blocks the write at once, because a shift leaves pattern bits in the
    // request flops that no synchronous reset clears before the first clk edge after scan_en falls.
    wire [63:0] macro_word;

    fakeregfile_64x64 u_mem (
        .rclk      (clk),
        .ren_in    (read_request & !scan_en),
        .raddr_in  (read_row),
        .rdata_out (macro_word),
        .wclk      (clk),
        .wen_in    (write_request & !scan_en & rst_n),
        .waddr_in  (write_row),
        .wdata_in  (write_word),
        .wmask_in  ({64{1'b1}})
    );

    // READ DATA REGISTER
    // Loaded only in the cycle after a read, so the word holds between reads.
    reg        read_done;
    reg [63:0] read_word;
    wire       clk_read;

    always @(posedge clk) begin
        read_done <= read_request;
    end

    tjb_clock_gate u_gate_read (
        .clk       (clk),
        .enable    (read_done),
        .scan_en   (scan_en),
        .gated_clk (clk_read)
    );

    always @(posedge clk_read) begin
        read_word <= macro_word;
    end

    assign rd_data = read_word;

endmodule
