// ---------------------------------------------------------------------------
// cse_scatter.v : staged records to sorted banks
// ---------------------------------------------------------------------------

module cse_scatter (
    input  wire         clk,
    input  wire         reset,
    input  wire         clear,
    input  wire         test_enable,
    input  wire         start,
    input  wire [10:0]  resident_count,

    // staging reads
    output wire         read_issue,
    output wire [8:0]   read_pair,
    output wire         read_second,
    output wire         consume,
    output wire         consume_second,
    output wire         consume_odd,

    // select stage and counter pointers
    input  wire [127:0] even_record,
    input  wire [127:0] odd_record,
    input  wire [1:0]   slot_valid,
    input  wire [9:0]   pointer0,
    input  wire [9:0]   pointer1,
    output wire         hold,

    // crossbar register, one write port per sorted bank
    output reg  [3:0]   write_enable,
    output wire [31:0]  write_address,
    output wire [511:0] write_data,

    output wire         counts_final,
    output wire         writes_done
);

    // -----------------------------------------------------------------------
    // Staging read issue
    // -----------------------------------------------------------------------

    reg        started;
    reg  [9:0] issue_index;
    reg  [9:0] consume_index;
    reg  [9:0] pointer_pairs;
    reg  [1:0] outstanding;
    reg  [1:0] available;
    reg        read_landing;
    wire [9:0] pair_total = resident_count[10:1] + {9'd0, resident_count[0]};

    // A staged pair waits in the read registers of its bank pair, and pairs
    // alternate between banks 0/1 and 2/3. At most two pairs are issued and
    // not yet consumed, so a read never overwrites a pair that is waiting.
    assign consume = (available != 2'd0) & ~hold;
    assign read_issue = started & (issue_index != pair_total) & ((outstanding != 2'd2) | consume);
    assign read_pair = issue_index[8:0];
    assign read_second = {issue_index, 1'b1} < resident_count;
    assign consume_second = {consume_index, 1'b1} < resident_count;
    assign consume_odd = consume_index[0];

    always @(posedge clk) begin
        if (reset || clear) begin
            started <= 1'b0;
            issue_index <= 10'd0;
            consume_index <= 10'd0;
            outstanding <= 2'd0;
            available <= 2'd0;
            read_landing <= 1'b0;
        end else begin
            if (start) begin
                started <= 1'b1;
            end
            if (read_issue) begin
                issue_index <= issue_index + 10'd1;
            end
            if (consume) begin
                consume_index <= consume_index + 10'd1;
            end
            outstanding <= outstanding + {1'b0, read_issue} - {1'b0, consume};
            available <= available + {1'b0, read_landing} - {1'b0, consume};
            read_landing <= read_issue;
        end
    end

    // -----------------------------------------------------------------------
    // Pointer stage
    // -----------------------------------------------------------------------

    reg  [1:0]   pointer_valid;
    reg  [127:0] record0;
    reg  [127:0] record1;
    reg          second_half;
    wire         pointer_clk;

    always @(posedge clk) begin
        if (reset || clear) begin
            pointer_valid <= 2'b00;
            pointer_pairs <= 10'd0;
        end else if (!hold) begin
            pointer_valid <= {2{started}} & slot_valid;
            if (started && slot_valid[0]) begin
                pointer_pairs <= pointer_pairs + 10'd1;
            end
        end
    end

    cse_clock_gate pointer_gate (
        .clk         (clk),
        .enable      (~hold & started & slot_valid[0]),
        .test_enable (test_enable),
        .gated_clk   (pointer_clk)
    );

    always @(posedge pointer_clk) begin
        record0 <= even_record;
        record1 <= odd_record;
    end

    assign counts_final = started & (pointer_pairs == pair_total);

    // -----------------------------------------------------------------------
    // Bank conflict
    // -----------------------------------------------------------------------

    wire [9:0] address0 = pointer0;
    wire [9:0] address1 = pointer1;
    wire [1:0] bank0 = address0[1:0] ^ address0[3:2] ^ address0[5:4] ^ address0[7:6] ^ address0[9:8];
    wire [1:0] bank1 = address1[1:0] ^ address1[3:2] ^ address1[5:4] ^ address1[7:6] ^ address1[9:8];
    wire       conflict = pointer_valid[0] & pointer_valid[1] & (bank0 == bank1);
    wire       send0 = pointer_valid[0] & ~second_half;
    wire       send1 = pointer_valid[1] & (second_half | ~conflict);

    // Lane 0 writes first, lane 1 follows in the next cycle.
    assign hold = conflict & ~second_half;

    always @(posedge clk) begin
        if (reset || clear) begin
            second_half <= 1'b0;
        end else begin
            second_half <= hold;
        end
    end

    // -----------------------------------------------------------------------
    // Crossbar register
    // -----------------------------------------------------------------------

    wire [3:0] hit0;
    wire [3:0] hit1;

    always @(posedge clk) begin
        if (reset || clear) begin
            write_enable <= 4'b0000;
        end else begin
            write_enable <= hit0 | hit1;
        end
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : port
            reg  [7:0]   address;
            reg  [127:0] data;
            wire         port_clk;

            assign hit0[b] = send0 & (bank0 == b);
            assign hit1[b] = send1 & (bank1 == b);

            cse_clock_gate port_gate (
                .clk         (clk),
                .enable      (hit0[b] | hit1[b]),
                .test_enable (test_enable),
                .gated_clk   (port_clk)
            );

            always @(posedge port_clk) begin
                address <= hit0[b] ? address0[9:2] : address1[9:2];
                data <= hit0[b] ? record0 : record1;
            end

            assign write_address[b*8 +: 8] = address;
            assign write_data[b*128 +: 128] = data;
        end
    endgenerate

    assign writes_done = counts_final & ~(|pointer_valid) & ~(|write_enable);

endmodule
