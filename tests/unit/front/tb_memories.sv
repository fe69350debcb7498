// Unit testbench of the memory models and the track-buffer and neighbour-list wrappers.
`timescale 1ns/1ps
module tb_memories;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    integer errors = 0;
    integer seed = 1;
    integer checks = 0;

    // TRACK BUFFER WRAPPER
    reg         scan_en = 1'b0;
    reg         tb_wr_en = 1'b0;
    reg  [6:0]  tb_wr_addr = 7'd0;
    reg  [63:0] tb_wr_data = 64'd0;
    reg         tb_rd_en = 1'b0;
    reg  [6:0]  tb_rd_addr = 7'd0;
    wire [63:0] tb_rd_data;

    tjb_trk_buf u_trk_buf (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (tb_wr_en),
        .wr_addr (tb_wr_addr),
        .wr_data (tb_wr_data),
        .rd_en   (tb_rd_en),
        .rd_addr (tb_rd_addr),
        .rd_data (tb_rd_data)
    );

    // NEIGHBOUR-LIST WRAPPER
    reg         nl_en = 1'b0;
    reg         nl_we = 1'b0;
    reg  [4:0]  nl_addr = 5'd0;
    reg  [45:0] nl_wr_data = 46'd0;
    wire [45:0] nl_rd_data;

    tjb_nl_ram u_nl_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (nl_en),
        .we      (nl_we),
        .addr    (nl_addr),
        .wr_data (nl_wr_data),
        .rd_data (nl_rd_data)
    );

    // REGISTER-FILE MODELS WITH WRITE MASKS
    // The 128 x 64 model writes on wclk and reads on rclk, which runs at another period.
    reg         rclk = 1'b0;
    always #0.65 rclk = ~rclk;

    reg         rf_wen = 1'b0;
    reg  [6:0]  rf_waddr = 7'd0;
    reg  [63:0] rf_wdata = 64'd0;
    reg  [63:0] rf_wmask = 64'd0;
    reg         rf_ren = 1'b0;
    reg  [6:0]  rf_raddr = 7'd0;
    wire [63:0] rf_rdata;
    wire [63:0] small_rdata;

    fakeregfile_128x64 u_regfile (
        .wclk      (clk),
        .wen_in    (rf_wen),
        .waddr_in  (rf_waddr),
        .wdata_in  (rf_wdata),
        .wmask_in  (rf_wmask),
        .rclk      (rclk),
        .ren_in    (rf_ren),
        .raddr_in  (rf_raddr),
        .rdata_out (rf_rdata)
    );

    fakeregfile_64x64 u_small_regfile (
        .wclk      (clk),
        .wen_in    (rf_wen),
        .waddr_in  (rf_waddr[5:0]),
        .wdata_in  (rf_wdata),
        .wmask_in  (rf_wmask),
        .rclk      (rclk),
        .ren_in    (rf_ren),
        .raddr_in  (rf_raddr[5:0]),
        .rdata_out (small_rdata)
    );

    // REFERENCES
    reg [63:0] tb_mem [0:127];
    reg [45:0] nl_mem [0:31];
    reg [63:0] rf_mem [0:127];
    reg [63:0] small_mem [0:63];
    reg [63:0] tb_expect;
    reg [45:0] nl_expect;

    // Macro output and read-data register of each wrapper
    reg [63:0] tb_macro_out;
    reg [45:0] nl_macro_out;
    reg        tb_rd_req;
    reg [6:0]  tb_rd_req_addr;
    reg        tb_wr_req;
    reg [6:0]  tb_wr_req_addr;
    reg [63:0] tb_wr_req_data;
    reg        nl_en_req;
    reg        nl_we_req;
    reg [4:0]  nl_req_addr;
    reg [45:0] nl_req_data;

    integer i;
    integer cycle;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (i = 0; i < 128; i = i + 1) begin
            tb_mem[i] = 64'd0;
            rf_mem[i] = 64'd0;
        end
        for (i = 0; i < 64; i = i + 1) small_mem[i] = 64'd0;
        for (i = 0; i < 32; i = i + 1) nl_mem[i] = 46'd0;

        // Fill every row with scan_en low, so the read checks below start from known data.
        for (i = 0; i < 128; i = i + 1) begin
            @(negedge clk);
            tb_wr_en = 1'b1;
            tb_wr_addr = i[6:0];
            tb_wr_data = 64'd0;
            tb_rd_en = 1'b1;
            tb_rd_addr = 7'd0;
            nl_en = 1'b1;
            nl_we = (i < 32);
            nl_addr = i[4:0];
            nl_wr_data = 46'd0;
            rf_wen = 1'b1;
            rf_waddr = i[6:0];
            rf_wdata = 64'd0;
            rf_wmask = {64{1'b1}};
        end
        @(negedge clk);
        tb_wr_en = 1'b0;
        tb_rd_en = 1'b0;
        nl_en = 1'b0;
        rf_wen = 1'b0;
        repeat (4) @(negedge clk);
        tb_expect = 64'd0;
        nl_expect = 46'd0;
        tb_macro_out = 64'd0;
        nl_macro_out = 46'd0;
        tb_rd_req = 1'b0;
        tb_wr_req = 1'b0;
        nl_en_req = 1'b0;

        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(negedge clk);
            // Wrapper requests, with scan_en high in some cycles
            scan_en = ($urandom % 8 == 0);
            tb_wr_en = $urandom % 2;
            tb_wr_addr = 7'($urandom % 16);
            tb_wr_data = {$urandom, $urandom};
            tb_rd_en = $urandom % 2;
            tb_rd_addr = 7'($urandom % 16);
            nl_en = $urandom % 2;
            nl_we = $urandom % 2;
            nl_addr = 5'($urandom % 8);
            nl_wr_data = {$urandom, $urandom};

            // Masked writes to the register-file models
            rf_wen = $urandom % 2;
            rf_waddr = 7'($urandom % 16);
            rf_wdata = {$urandom, $urandom};
            rf_wmask = {$urandom, $urandom};

            @(posedge clk);
            // rd_data in this cycle holds the macro output of the edge before.
            checks = checks + 1;
            if (tb_rd_data !== tb_expect) begin
                $display("ERROR cycle %0d: track buffer read %h, expected %h", cycle, tb_rd_data, tb_expect);
                errors = errors + 1;
            end
            if (nl_rd_data !== nl_expect) begin
                $display("ERROR cycle %0d: neighbour-list read %h, expected %h", cycle, nl_rd_data, nl_expect);
                errors = errors + 1;
            end
            tb_expect = tb_macro_out;
            nl_expect = nl_macro_out;

            // The macro runs the request of the cycle before, gated by scan_en now. A read
            // and a write of one row return the old word.
            if (tb_rd_req && !scan_en) begin
                tb_macro_out = tb_mem[tb_rd_req_addr];
            end
            if (tb_wr_req && !scan_en) begin
                tb_mem[tb_wr_req_addr] = tb_wr_req_data;
            end
            if (nl_en_req && !scan_en) begin
                if (nl_we_req) begin
                    nl_mem[nl_req_addr] = nl_req_data;
                end else begin
                    nl_macro_out = nl_mem[nl_req_addr];
                end
            end
            tb_rd_req = tb_rd_en;
            tb_rd_req_addr = tb_rd_addr;
            tb_wr_req = tb_wr_en;
            tb_wr_req_addr = tb_wr_addr;
            tb_wr_req_data = tb_wr_data;
            nl_en_req = nl_en;
            nl_we_req = nl_we;
            nl_req_addr = nl_addr;
            nl_req_data = nl_wr_data;

            if (rf_wen) begin
                rf_mem[rf_waddr] = (rf_mem[rf_waddr] & ~rf_wmask) | (rf_wdata & rf_wmask);
                small_mem[rf_waddr[5:0]] = (small_mem[rf_waddr[5:0]] & ~rf_wmask) | (rf_wdata & rf_wmask);
            end
        end

        // Register-file models: read every row on the other clock after the last write.
        @(negedge clk);
        rf_wen = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            @(negedge rclk);
            rf_ren = 1'b1;
            rf_raddr = i[6:0];
            @(negedge rclk);
            rf_ren = 1'b0;
            checks = checks + 1;
            if (rf_rdata !== rf_mem[i] || small_rdata !== small_mem[i]) begin
                $display("ERROR masked write of row %0d reads %h and %h, expected %h and %h",
                         i, rf_rdata, small_rdata, rf_mem[i], small_mem[i]);
                errors = errors + 1;
            end
            rf_raddr = 7'd0;
            @(negedge rclk);
            if (rf_rdata !== rf_mem[i]) begin
                $display("ERROR read data of row %0d did not hold with ren_in low", i);
                errors = errors + 1;
            end
        end

        $display("memories: %0d checks", checks);
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
