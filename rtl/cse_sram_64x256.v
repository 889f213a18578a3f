// ---------------------------------------------------------------------------
// cse_sram_64x256.v : 64x256 single-port SRAM wrapper
// ---------------------------------------------------------------------------

module cse_sram_64x256 (
    input          clk,
    input          test_enable,
    input          clock_enable,
    input          ce,
    input          we,
    input  [5:0]   addr,
    input  [255:0] wdata,
    output [255:0] rdata
);

    wire macro_clk;

    // Macro clock
    cse_clock_gate macro_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    // Read data is valid only in the cycle after a read, and is unknown after
    // a cycle without ce. The user registers it before any logic.
    fakeram7_64x256 ram (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

    // A closed gate in a cycle with ce high would lose the access, so every
    // functional cycle with ce high must have clock_enable high as well.
    always @(posedge clk) begin
        assert (test_enable !== 1'b0 || ce !== 1'b1 || clock_enable === 1'b1)
            else $error("cse_sram_64x256: ce high while clock_enable is low");
    end

endmodule
