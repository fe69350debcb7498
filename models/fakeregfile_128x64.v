// Behavioural model of the 128 x 64 register-file macro, one write and one read port.
module fakeregfile_128x64 (
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out
);

    reg [63:0] mem [0:127];

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // READ PORT
    // A read and a write of one row on the same edge return the old word.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
