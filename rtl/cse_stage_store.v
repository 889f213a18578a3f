// ---------------------------------------------------------------------------
// cse_stage_store.v : lane swap and four staging banks
// ---------------------------------------------------------------------------

module cse_stage_store (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         hold,
    input  wire         intake_mode,

    // quantizer output
    input  wire [127:0] lane0_record,
    input  wire [127:0] lane1_record,
    input  wire [1:0]   lane_valid,
    input  wire [9:0]   base_index,

    // select stage, even and odd staging index
    output reg  [127:0] even_record,
    output reg  [127:0] odd_record,
    output reg  [1:0]   slot_valid,

    // scatter reads, one aligned pair per read
    input  wire         read_issue,
    input  wire [8:0]   read_pair,
    input  wire         read_second,
    input  wire         reads_left,
    output wire [511:0] read_data
);

    // -----------------------------------------------------------------------
    // Lane swap
    // -----------------------------------------------------------------------

    // In intake the resident with the even staging index goes to banks 0
    // and 2 and the odd one to banks 1 and 3, whichever lane it came in on.
    // A departure or an empty lane therefore never breaks the bank order.
    wire       odd_base = base_index[0];
    wire       keep0 = lane_valid[0];
    wire       keep1 = lane_valid[1];
    wire       even_from_lane0 = intake_mode ? (~odd_base & keep0) : 1'b1;
    wire       odd_from_lane0 = intake_mode & odd_base & keep0;
    wire [1:0] next_valid;
    wire [8:0] even_pair = base_index[9:1] + {8'd0, odd_base};

    assign next_valid[0] = intake_mode ? (odd_base ? (keep0 & keep1) : (keep0 | keep1)) : keep0;
    assign next_valid[1] = intake_mode ? (odd_base ? (keep0 | keep1) : (keep0 & keep1)) : keep1;

    reg  [7:0] even_word;
    reg        even_upper;
    reg  [7:0] odd_word;
    reg        odd_upper;
    wire       slot_clk;

    always @(posedge clk) begin
        if (reset) begin
            slot_valid <= 2'b00;
        end else if (!hold) begin
            slot_valid <= next_valid;
        end
    end

    cse_clock_gate slot_gate (
        .clk         (clk),
        .enable      (~hold & (|lane_valid)),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk) begin
        even_record <= even_from_lane0 ? lane0_record : lane1_record;
        odd_record <= odd_from_lane0 ? lane0_record : lane1_record;
        even_word <= even_pair[8:1];
        even_upper <= even_pair[0];
        odd_word <= base_index[9:2];
        odd_upper <= base_index[1];
    end

    // -----------------------------------------------------------------------
    // Banks
    // -----------------------------------------------------------------------

    wire       write_even = intake_mode & slot_valid[0];
    wire       write_odd = intake_mode & slot_valid[1];
    wire       read_lower = read_issue & ~read_pair[0];
    wire       read_upper = read_issue & read_pair[0];
    wire [7:0] even_address = intake_mode ? even_word : read_pair[8:1];
    wire [7:0] odd_address = intake_mode ? odd_word : read_pair[8:1];

    // Clock enables, from registers only. The read terms follow the
    // scatter's own issue registers, which start before the sequencer
    // leaves the prefix sum, and read_pair[0] is its issue_index[0].
    wire       write_lower_even = write_even & ~even_upper;
    wire       write_upper_even = write_even & even_upper;
    wire       write_lower_odd = write_odd & ~odd_upper;
    wire       write_upper_odd = write_odd & odd_upper;
    wire       reads_lower = reads_left & ~read_pair[0];
    wire       reads_upper = reads_left & read_pair[0];

    cse_sram_256x128 bank0 (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (write_lower_even | reads_lower),
        .ce           ((write_even & ~even_upper) | read_lower),
        .we           (intake_mode),
        .addr         (even_address),
        .wdata        (even_record),
        .rdata        (read_data[127:0])
    );

    cse_sram_256x128 bank1 (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (write_lower_odd | reads_lower),
        .ce           ((write_odd & ~odd_upper) | (read_lower & read_second)),
        .we           (intake_mode),
        .addr         (odd_address),
        .wdata        (odd_record),
        .rdata        (read_data[255:128])
    );

    cse_sram_256x128 bank2 (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (write_upper_even | reads_upper),
        .ce           ((write_even & even_upper) | read_upper),
        .we           (intake_mode),
        .addr         (even_address),
        .wdata        (even_record),
        .rdata        (read_data[383:256])
    );

    cse_sram_256x128 bank3 (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (write_upper_odd | reads_upper),
        .ce           ((write_odd & odd_upper) | (read_upper & read_second)),
        .we           (intake_mode),
        .addr         (odd_address),
        .wdata        (odd_record),
        .rdata        (read_data[511:384])
    );

endmodule
