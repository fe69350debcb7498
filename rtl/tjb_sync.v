// Two-flop synchronizer for one level signal entering the clk domain.
module tjb_sync (
    input  clk,
    input  async_in,
    output sync_out
);

    reg meta_q;
    reg sync_q;

    always @(posedge clk) begin
        meta_q <= async_in;
        sync_q <= meta_q;
    end

    assign sync_out = sync_q;

endmodule
