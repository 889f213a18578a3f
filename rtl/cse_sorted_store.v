// ---------------------------------------------------------------------------
// cse_sorted_store.v : four sorted banks, scatter writes and drain reads
// ---------------------------------------------------------------------------

module cse_sorted_store (
    input  wire         clk,
    input  wire         test_enable,

    // scatter crossbar
    input  wire [3:0]   write_enable,
    input  wire [31:0]  write_address,
    input  wire [511:0] write_data,

    // drain
    input  wire [3:0]   read_enable,
    input  wire         reads_left,
    input  wire [7:0]   read_address,
    output wire [511:0] read_data
);

    // Scatter and drain never share a cycle, so the write enable alone
    // steers each bank. Each macro clock opens on the crossbar register's
    // write enable or while the drain has reads left, both from registers.
    cse_sram_256x128 bank0 (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (write_enable[0] | reads_left),
        .ce           (write_enable[0] | read_enable[0]),
        .we           (write_enable[0]),
        .addr         (write_enable[0] ? write_address[7:0] : read_address),
        .wdata        (write_data[127:0]),
        .rdata        (read_data[127:0])
    );

    cse_sram_256x128 bank1 (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (write_enable[1] | reads_left),
        .ce           (write_enable[1] | read_enable[1]),
        .we           (write_enable[1]),
        .addr         (write_enable[1] ? write_address[15:8] : read_address),
        .wdata        (write_data[255:128]),
        .rdata        (read_data[255:128])
    );

    cse_sram_256x128 bank2 (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (write_enable[2] | reads_left),
        .ce           (write_enable[2] | read_enable[2]),
        .we           (write_enable[2]),
        .addr         (write_enable[2] ? write_address[23:16] : read_address),
        .wdata        (write_data[383:256]),
        .rdata        (read_data[383:256])
    );

    cse_sram_256x128 bank3 (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (write_enable[3] | reads_left),
        .ce           (write_enable[3] | read_enable[3]),
        .we           (write_enable[3]),
        .addr         (write_enable[3] ? write_address[31:24] : read_address),
        .wdata        (write_data[511:384]),
        .rdata        (read_data[511:384])
    );

endmodule
