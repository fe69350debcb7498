// Embedding RAM wrapper testbench: read latency, read-data hold and scan blocking.
`timescale 1ns/1ps
module emb_ram_tb;

    reg         clk = 1'b0;
    reg         scan_en = 1'b0;
    reg         wr_en = 1'b0;
    reg  [5:0]  wr_addr = 6'd0;
    reg  [63:0] wr_data = 64'd0;
    reg         rd_en = 1'b0;
    reg  [5:0]  rd_addr = 6'd0;
    wire [63:0] rd_data;

    tjb_emb_ram dut (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (rd_data)
    );

    always #0.5 clk = !clk;

    reg [63:0] model [0:63];
    reg [63:0] last_read;
    integer    row;
    integer    errors = 0;
    integer    checks = 0;

    // scan_en is held through the macro cycle, as in a scan shift.
    task write_row(input [5:0] address, input [63:0] data, input scan);
        begin
            @(posedge clk);
            #0.1;
            wr_en = 1'b1;
            wr_addr = address;
            wr_data = data;
            scan_en = scan;
            @(posedge clk);
            #0.1;
            wr_en = 1'b0;
            @(posedge clk);
            #0.1;
            scan_en = 1'b0;
            if (!scan) begin
                model[address] = data;
            end
            repeat (2) @(posedge clk);
            #0.1;
            if (scan) begin
                last_read = rd_data;
            end else begin
                checks = checks + 1;
                if (rd_data !== last_read) begin
                    errors = errors + 1;
                    $display("row %0d: a write changed the read data", address);
                end
            end
        end
    endtask

    // Scan shift clocks the read-data register like every other flop, so its
    // content after a shift is undefined. The enables are checked at the macro pins.
    integer scan_cycles = 0;

    always @(negedge clk) begin
        if (scan_en) begin
            scan_cycles = scan_cycles + 1;
            if (dut.u_mem.wen_in !== 1'b0 || dut.u_mem.ren_in !== 1'b0) begin
                errors = errors + 1;
                $display("macro enable high during scan shift");
            end
        end
    end

    // Request in cycle t, data from cycle t+3, held until the next read.
    task read_row(input [5:0] address);
        reg [63:0] held_data;
        begin
            @(posedge clk);
            #0.1;
            held_data = rd_data;
            rd_en = 1'b1;
            rd_addr = address;
            @(posedge clk);
            #0.1;
            rd_en = 1'b0;
            rd_addr = ~address;
            @(posedge clk);
            #0.1;
            checks = checks + 1;
            if (rd_data !== held_data) begin
                errors = errors + 1;
                $display("row %0d: data changed before cycle t+3", address);
            end
            @(posedge clk);
            #0.1;
            if (rd_data !== model[address]) begin
                errors = errors + 1;
                $display("row %0d: read %h expected %h", address, rd_data, model[address]);
            end
            repeat (3) @(posedge clk);
            #0.1;
            if (rd_data !== model[address]) begin
                errors = errors + 1;
                $display("row %0d: read data not held", address);
            end
            last_read = model[address];
        end
    endtask

    initial begin
        last_read = {64{1'bx}};
        for (row = 0; row < 64; row = row + 1) begin
            write_row(row, {$random, $random}, 1'b0);
        end
        for (row = 0; row < 64; row = row + 1) begin
            read_row(row);
        end
        for (row = 0; row < 64; row = row + 4) begin
            write_row(row, {$random, $random}, 1'b1);
        end
        for (row = 0; row < 64; row = row + 1) begin
            read_row(row);
        end

        // A read during scan shift must not reach the macro.
        @(posedge clk);
        #0.1;
        scan_en = 1'b1;
        rd_en = 1'b1;
        rd_addr = 6'd5;
        repeat (4) @(posedge clk);
        #0.1;
        rd_en = 1'b0;
        repeat (2) @(posedge clk);
        #0.1;
        scan_en = 1'b0;

        $display("emb ram checks %0d scan cycles %0d errors %0d", checks, scan_cycles, errors);
        if (errors == 0 && checks == 192 && scan_cycles == 38) begin
            $display("EMB PASS");
        end else begin
            $display("EMB FAIL");
        end
        $finish;
    end

endmodule
