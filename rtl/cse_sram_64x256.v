// ---------------------------------------------------------------------------
// cse_sram_64x256.v : 64x256 single-port SRAM wrapper
// ---------------------------------------------------------------------------

module cse_sram_64x256 (
    input          clk,
    input          ce,
    input          we,
    input  [5:0]   addr,
    input  [255:0] wdata,
    output [255:0] rdata
);

    // Read data is valid only in the cycle after a read, and is unknown after
    // a cycle without ce. The user registers it before any logic.
    fakeram7_64x256 ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
