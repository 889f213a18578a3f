// ---------------------------------------------------------------------------
// cse_sram_256x128.v : 256x128 SRAM bank with registered read data
// ---------------------------------------------------------------------------

module cse_sram_256x128 (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         clock_enable,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    wire [127:0] macro_data;
    wire         macro_clk;
    wire         capture_clk;
    reg          read_done;
    reg  [127:0] read_data;

    // Macro clock
    cse_clock_gate macro_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 ram (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_data)
    );

    // A closed gate in a cycle with ce high would lose the access, so every
    // functional cycle with ce high must have clock_enable high as well.
    always @(posedge clk) begin
        assert (test_enable !== 1'b0 || ce !== 1'b1 || clock_enable === 1'b1)
            else $error("cse_sram_256x128: ce high while clock_enable is low");
    end

    // The macro output is undefined after a cycle without a read, so it is
    // captured only in the cycle after a read and held until the next one.
    always @(posedge clk) begin
        read_done <= ce & ~we;
    end

    cse_clock_gate capture_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        read_data <= macro_data;
    end

    assign rdata = read_data;

endmodule
