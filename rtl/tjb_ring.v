// Register ring station with the weight-write guard and the ring half of the settings transfer.
module tjb_ring (
    input         ring_clk,
    input         rst,
    input         ring_in_valid,
    input  [47:0] ring_in_data,
    output        ring_out_valid,
    output [47:0] ring_out_data,
    input         core_req,
    input  [55:0] status_data,
    output        ring_ack,
    output [3:0]  settings_data,
    output        wt_we,
    output [6:0]  wt_waddr,
    output [63:0] wt_wdata
);

    localparam [31:0] ID_VALUE = 32'h544A4201;

    localparam [7:0] ADDR_ID       = 8'h00;
    localparam [7:0] ADDR_CTRL     = 8'h01;
    localparam [7:0] ADDR_WADDR    = 8'h02;
    localparam [7:0] ADDR_WDATA_LO = 8'h03;
    localparam [7:0] ADDR_WDATA_HI = 8'h04;
    localparam [7:0] ADDR_STATUS   = 8'h05;
    localparam [7:0] ADDR_ERRORS0  = 8'h06;
    localparam [7:0] ADDR_ERRORS1  = 8'h07;

    // INPUT PIN REGISTERS
    reg        in_valid;
    reg [47:0] in_word;

    always @(posedge ring_clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
        end
    end

    always @(posedge ring_clk) begin
        in_word <= ring_in_data;
    end

    // WORD DECODE
    wire [5:0]  in_hops    = in_word[47:42];
    wire        in_done    = in_word[41];
    wire        in_write   = in_word[40];
    wire [7:0]  in_address = in_word[39:32];
    wire [31:0] in_data    = in_word[31:0];

    // A word sampled just before the reset took effect is not served, so no write leaves the
    // station while it is in reset.
    wire serve          = in_valid & ~rst & ~in_done & (in_hops == 6'd0);
    wire write_ctrl     = serve & in_write & (in_address == ADDR_CTRL);
    wire write_waddr    = serve & in_write & (in_address == ADDR_WADDR);
    wire write_wdata_lo = serve & in_write & (in_address == ADDR_WDATA_LO);
    wire write_wdata_hi = serve & in_write & (in_address == ADDR_WDATA_HI);

    // SETTINGS TRANSFER, RING HALF
    // The status capture and the settings load are enabled from the synchronized request, one
    // cycle before the acknowledge rises. The acknowledge rises only if the request is still high,
    // so a request cut short by a core reset gets no acknowledge.
    wire request_synced;

    tjb_sync u_request_sync (
        .clk      (ring_clk),
        .async_in (core_req),
        .sync_out (request_synced)
    );

    reg  presenting;
    reg  acknowledge;
    reg  status_seen;
    reg  [55:0] status_copy;
    reg  [3:0]  settings_q;
    wire answer = request_synced & ~rst & ~presenting & ~acknowledge;

    always @(posedge ring_clk) begin
        if (rst) begin
            presenting  <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            presenting  <= answer;
            acknowledge <= request_synced & (presenting | acknowledge);
        end
    end

    always @(posedge ring_clk) begin
        if (rst) begin
            status_seen <= 1'b0;
        end else if (answer) begin
            status_seen <= 1'b1;
        end
    end

    reg [2:0] ctrl_set;
    reg       ctrl_jet_enable;

    always @(posedge ring_clk) begin
        if (answer) begin
            status_copy <= status_data;
            settings_q  <= {ctrl_jet_enable, ctrl_set};
        end
    end

    assign ring_ack      = acknowledge;
    assign settings_data = settings_q;

    // CONTROL REGISTERS
    reg [6:0]  waddr;
    reg [31:0] wdata_lo;
    reg [31:0] wdata_hi;
    reg [7:0]  dropped_writes;

    always @(posedge ring_clk) begin
        if (rst) begin
            ctrl_set        <= 3'd0;
            ctrl_jet_enable <= 1'b1;
        end else if (write_ctrl) begin
            ctrl_set        <= in_data[2:0];
            ctrl_jet_enable <= in_data[3];
        end
    end

    always @(posedge ring_clk) begin
        if (rst) begin
            waddr <= 7'd0;
        end else if (write_waddr) begin
            waddr <= in_data[6:0];
        end else if (write_wdata_hi) begin
            waddr <= waddr + 7'd1;
        end
    end

    always @(posedge ring_clk) begin
        if (rst) begin
            wdata_lo <= 32'd0;
        end else if (write_wdata_lo) begin
            wdata_lo <= in_data;
        end
    end

    always @(posedge ring_clk) begin
        if (rst) begin
            wdata_hi <= 32'd0;
        end else if (write_wdata_hi) begin
            wdata_hi <= in_data;
        end
    end

    // WEIGHT WRITE GUARD
    // Until the first status after a ring reset the station cannot know which sets the core
    // reads, so every set is guarded.
    wire [7:0] sets_reported = status_copy[7:0];
    wire [2:0] write_set     = waddr[6:4];
    wire       guarded       = ~status_seen
                             | (write_set == ctrl_set)
                             | (write_set == settings_q[2:0])
                             | sets_reported[write_set];

    always @(posedge ring_clk) begin
        if (rst) begin
            dropped_writes <= 8'd0;
        end else if (write_wdata_hi && guarded) begin
            dropped_writes <= dropped_writes + 8'd1;
        end
    end

    assign wt_we    = write_wdata_hi & ~guarded;
    assign wt_waddr = waddr;
    assign wt_wdata = {in_data, wdata_lo};

    // REGISTER READ
    wire [7:0]  sets_shown   = status_seen ? sets_reported : 8'hFF;
    wire [31:0] status_value = {dropped_writes, 7'd0, status_copy[55:48], status_seen, sets_shown};
    reg  [31:0] read_value;

    always @(*) begin
        case (in_address)
            ADDR_ID:       read_value = ID_VALUE;
            ADDR_CTRL:     read_value = {28'd0, ctrl_jet_enable, ctrl_set};
            ADDR_WADDR:    read_value = {25'd0, waddr};
            ADDR_WDATA_LO: read_value = wdata_lo;
            ADDR_WDATA_HI: read_value = wdata_hi;
            ADDR_STATUS:   read_value = status_value;
            ADDR_ERRORS0:  read_value = status_copy[39:8];
            ADDR_ERRORS1:  read_value = {24'd0, status_copy[47:40]};
            default:       read_value = 32'd0;
        endcase
    end

    // PASS-ON WORD
    reg [47:0] pass_word;

    always @(*) begin
        if (in_done) begin
            pass_word = in_word;
        end else if (in_hops != 6'd0) begin
            pass_word = {in_hops - 6'd1, in_word[41:0]};
        end else begin
            pass_word = {6'd0, 1'b1, in_write, in_address, in_write ? in_data : read_value};
        end
    end

    // MIDDLE AND OUTPUT PIN REGISTERS
    reg        middle_valid;
    reg [47:0] middle_word;
    reg        out_valid;
    reg [47:0] out_word;

    always @(posedge ring_clk) begin
        if (rst) begin
            middle_valid <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            middle_valid <= in_valid;
            out_valid    <= middle_valid;
        end
    end

    always @(posedge ring_clk) begin
        middle_word <= pass_word;
        out_word    <= middle_word;
    end

    assign ring_out_valid = out_valid;
    assign ring_out_data  = out_word;

endmodule
