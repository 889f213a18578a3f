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
    output wire         reads_left,
    output wire         consume,
    output wire         consume_second,
    output reg  [1:0]   select_lower,
    output reg  [1:0]   select_upper,

    // select stage and counter reads
    input  wire [127:0] even_record,
    input  wire [127:0] odd_record,
    input  wire [1:0]   slot_valid,
    input  wire [9:0]   read0,
    input  wire [9:0]   read1,
    input  wire         same_cell,
    output wire         hold,

    // crossbar register, one write port per sorted bank
    output reg  [3:0]   write_enable,
    output wire [31:0]  write_address,
    output wire [511:0] write_data,

    output reg          counts_final,
    output wire         writes_done
);

    // -----------------------------------------------------------------------
    // Staging read issue
    // -----------------------------------------------------------------------

    reg        started;
    reg        stall;
    reg  [9:0] issue_index;
    reg  [9:0] consume_index;
    reg  [9:0] pointer_pairs;
    reg  [1:0] outstanding;
    reg  [1:0] available;
    reg        read_landing;
    reg  [9:0] pair_total;

    // The resident count is final long before scatter starts.
    always @(posedge clk) begin
        pair_total <= resident_count[10:1] + {9'd0, resident_count[0]};
    end

    // A staged pair waits in the read registers of its bank pair, and pairs
    // alternate between banks 0/1 and 2/3. At most two pairs are issued and
    // not yet consumed, so a read never overwrites a pair that is waiting.
    assign consume = (available != 2'd0) & ~stall;
    assign read_issue = started & (issue_index != pair_total) & ((outstanding != 2'd2) | consume);
    assign read_pair = issue_index[8:0];
    assign read_second = {issue_index, 1'b1} < resident_count;
    assign consume_second = {consume_index, 1'b1} < resident_count;

    // Staging clock enable, from registers, open while reads remain
    assign reads_left = started & (issue_index != pair_total);

    // The quantizer lanes take the pair from banks 0/1 or 2/3, chosen by
    // registers of their own that track the consumed pair.
    wire next_upper = consume_index[0] ^ consume;
    wire next_started = started | start;

    always @(posedge clk) begin
        if (reset || clear) begin
            select_lower <= 2'b00;
            select_upper <= 2'b00;
        end else begin
            select_lower <= {2{next_started & ~next_upper}};
            select_upper <= {2{next_started & next_upper}};
        end
    end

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
    // Select stage
    // -----------------------------------------------------------------------

    // Lane 1 follows lane 0 in its cell when both carry one key. The
    // increment is written with a carry of its own per bit, so that it adds
    // a few gates after the counter read.
    wire [9:0] next_address1;

    genvar n;
    generate
        for (n = 0; n < 10; n = n + 1) begin : increment
            if (n == 0) begin : first
                assign next_address1[n] = ~read1[n];
            end else begin : later
                assign next_address1[n] = read1[n] ^ (&read1[n-1:0]);
            end
        end
    endgenerate

    wire [9:0] select_address0 = read0;
    wire [9:0] select_address1 = same_cell ? next_address1 : read1;
    wire [1:0] select_bank0 = select_address0[1:0] ^ select_address0[3:2] ^ select_address0[5:4] ^ select_address0[7:6] ^ select_address0[9:8];
    wire [1:0] select_bank1 = select_address1[1:0] ^ select_address1[3:2] ^ select_address1[5:4] ^ select_address1[7:6] ^ select_address1[9:8];
    wire [1:0] select_valid = {2{started}} & slot_valid;
    wire       advance = ~stall & select_valid[0];
    wire       at_total = (pointer_pairs == pair_total);
    wire       one_short = (pointer_pairs + 10'd1 == pair_total);

    always @(posedge clk) begin
        if (reset || clear) begin
            pointer_pairs <= 10'd0;
            counts_final <= 1'b0;
        end else begin
            if (advance) begin
                pointer_pairs <= pointer_pairs + 10'd1;
            end
            counts_final <= (started | start) & (advance ? one_short : at_total);
        end
    end

    // -----------------------------------------------------------------------
    // Pointer stage, skid register and bank conflict
    // -----------------------------------------------------------------------

    // The conflict is decided from the registered bank numbers and reaches
    // only this stage. The select stage moves on in the same cycle into the
    // skid register, and everything before it holds from the next cycle on
    // a registered stall.
    reg  [1:0]   pointer_valid;
    reg  [127:0] record0;
    reg  [127:0] record1;
    reg  [7:0]   word0;
    reg  [7:0]   word1;
    reg  [1:0]   bank0;
    reg  [1:0]   bank1;
    reg  [1:0]   skid_valid;
    reg  [127:0] skid_record0;
    reg  [127:0] skid_record1;
    reg  [7:0]   skid_word0;
    reg  [7:0]   skid_word1;
    reg  [1:0]   skid_bank0;
    reg  [1:0]   skid_bank1;
    reg          second_half;
    wire         pointer_clk;
    wire         skid_clk;

    wire conflict = pointer_valid[0] & pointer_valid[1] & (bank0 == bank1);
    wire split = conflict & ~second_half;
    wire send0 = pointer_valid[0] & ~second_half;
    wire send1 = pointer_valid[1] & (second_half | ~conflict);

    assign hold = stall;

    always @(posedge clk) begin
        if (reset || clear) begin
            stall <= 1'b0;
            second_half <= 1'b0;
            pointer_valid <= 2'b00;
            skid_valid <= 2'b00;
        end else begin
            stall <= split;
            second_half <= split;
            if (split) begin
                skid_valid <= select_valid;
            end else begin
                pointer_valid <= stall ? skid_valid : select_valid;
            end
        end
    end

    cse_clock_gate pointer_gate (
        .clk         (clk),
        .enable      (~split & (stall ? skid_valid[0] : select_valid[0])),
        .test_enable (test_enable),
        .gated_clk   (pointer_clk)
    );

    cse_clock_gate skid_gate (
        .clk         (clk),
        .enable      (split & select_valid[0]),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    always @(posedge pointer_clk) begin
        record0 <= stall ? skid_record0 : even_record;
        record1 <= stall ? skid_record1 : odd_record;
        word0 <= stall ? skid_word0 : select_address0[9:2];
        word1 <= stall ? skid_word1 : select_address1[9:2];
        bank0 <= stall ? skid_bank0 : select_bank0;
        bank1 <= stall ? skid_bank1 : select_bank1;
    end

    always @(posedge skid_clk) begin
        skid_record0 <= even_record;
        skid_record1 <= odd_record;
        skid_word0 <= select_address0[9:2];
        skid_word1 <= select_address1[9:2];
        skid_bank0 <= select_bank0;
        skid_bank1 <= select_bank1;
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
                address <= hit0[b] ? word0 : word1;
                data <= hit0[b] ? record0 : record1;
            end

            assign write_address[b*8 +: 8] = address;
            assign write_data[b*128 +: 128] = data;
        end
    endgenerate

    assign writes_done = counts_final & ~stall & ~(|pointer_valid) & ~(|write_enable);

endmodule
