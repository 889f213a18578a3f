// ---------------------------------------------------------------------------
// cse_sync.v : two-flop synchronizer
// ---------------------------------------------------------------------------

module cse_sync (
    input  clk,
    input  d,
    output q
);

    // Neither stage has a reset, so a reset on either side never cuts a
    // handshake short. The stages must stay adjacent in the scan chain.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
