// ---------------------------------------------------------------------------
// cse_drain.v : sorted-store drain with cell markers
// ---------------------------------------------------------------------------

module cse_drain #(
    parameter NUM_CELLS = 112
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 valid_reset,
    input  wire                 clear,
    input  wire                 test_enable,

    input  wire                 load,
    input  wire [NUM_CELLS-1:0] occupied,
    input  wire                 counts_final,
    input  wire                 go,
    input  wire [10:0]          record_count,

    // cell end lookup in the counter file
    output wire [NUM_CELLS-1:0] cell_select,
    input  wire [10:0]          cell_end,

    // sorted store
    output wire [3:0]           read_enable,
    output wire [7:0]           read_address,
    input  wire [511:0]         read_data,

    // force pipeline
    output reg                  fp_valid,
    input  wire                 fp_ready,
    output wire [255:0]         fp_data,
    output reg  [1:0]           fp_keep,
    output reg  [1:0]           fp_first,
    output reg  [15:0]          fp_cell,
    output reg                  fp_last,
    output wire                 last_transfer
);

    // -----------------------------------------------------------------------
    // Cell walk
    // -----------------------------------------------------------------------

    // The non-empty cells are taken in key order, one per cycle. The lowest
    // one is held one-hot, which selects its end offset in the counter file
    // without a decoder, and is encoded while that offset is read.
    reg  [NUM_CELLS-1:0] remaining;
    reg                  lookup_valid;
    reg  [NUM_CELLS-1:0] lookup;
    reg  [1:0]           queue_count;
    reg  [7:0]           queue_cell [0:2];
    reg  [10:0]          queue_end [0:2];
    reg  [7:0]           cell_index;
    wire [NUM_CELLS-1:0] lower_set;
    wire [NUM_CELLS-1:0] lowest = remaining & ~lower_set;
    wire                 cell_read;
    wire                 walk;
    integer              n;

    // Whether a lower cell is still set, from groups of eight, so that the
    // walk needs no carry chain across all cells.
    localparam GROUPS = NUM_CELLS / 8;

    wire [GROUPS-2:0] group_set;

    genvar g;
    genvar k;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            wire lower_group;
            if (g < GROUPS - 1) begin : summary
                assign group_set[g] = |remaining[8*g +: 8];
            end
            if (g == 0) begin : first
                assign lower_group = 1'b0;
            end else begin : later
                assign lower_group = |group_set[g-1:0];
            end
            for (k = 0; k < 8; k = k + 1) begin : member
                if (k == 0) begin : first
                    assign lower_set[8*g+k] = lower_group;
                end else begin : later
                    assign lower_set[8*g+k] = lower_group | (|remaining[8*g +: k]);
                end
            end
        end
    endgenerate

    always @(*) begin
        cell_index = 8'd0;
        for (n = 0; n < NUM_CELLS; n = n + 1) begin
            if (lookup[n]) begin
                cell_index = cell_index | n[7:0];
            end
        end
    end

    // The walk starts once the counters hold the cell ends, and the lookup
    // register is zero whenever it holds no cell, so that it drives the
    // counter read select directly. A cell that waits for room in the queue
    // is read again in every cycle.
    assign cell_read = lookup_valid & (queue_count != 2'd3);
    assign cell_select = lookup;
    assign walk = counts_final & (|remaining) & (~lookup_valid | cell_read);

    wire remaining_clk;
    wire lookup_clk;

    cse_clock_gate remaining_gate (
        .clk         (clk),
        .enable      (reset | clear | load | walk),
        .test_enable (test_enable),
        .gated_clk   (remaining_clk)
    );

    cse_clock_gate lookup_gate (
        .clk         (clk),
        .enable      (reset | clear | walk | cell_read),
        .test_enable (test_enable),
        .gated_clk   (lookup_clk)
    );

    always @(posedge remaining_clk) begin
        if (reset || clear) begin
            remaining <= {NUM_CELLS{1'b0}};
        end else if (load) begin
            remaining <= occupied;
        end else begin
            remaining <= remaining & lower_set;
        end
    end

    always @(posedge lookup_clk) begin
        if (reset || clear || !walk) begin
            lookup_valid <= 1'b0;
            lookup <= {NUM_CELLS{1'b0}};
        end else begin
            lookup_valid <= 1'b1;
            lookup <= lowest;
        end
    end

    // -----------------------------------------------------------------------
    // Beat issue
    // -----------------------------------------------------------------------

    reg  [10:0] record;
    reg  [10:0] record_plus2;
    reg  [10:0] left;
    reg         second;
    reg         final_beat;
    reg         started;
    reg         empty_box;
    reg         cell_fresh;
    reg         issue_done;
    reg  [2:0]  outstanding;
    reg         departed;

    // The count of records not yet issued, and whether the next beat holds
    // two of them or is the last, are kept in registers, so that the issue
    // decision compares nothing against the resident count.
    wire [10:0] record_plus1 = {record[10:1], 1'b1};
    wire        a_ends_plus1 = (queue_end[0] == record_plus1);
    wire        a_ends_plus2 = (queue_end[0] == record_plus2);
    wire        b_ends_plus2 = (queue_end[1] == record_plus2);
    wire        need_b = second & a_ends_plus1;
    wire        cells_ready = empty_box | ((queue_count != 2'd0) & (~need_b | (queue_count[1])));
    wire        room = (outstanding - {2'd0, departed}) != 3'd4;
    wire        issue = go & ~issue_done & room & cells_ready;
    wire [1:0]  bank = record[1:0] ^ record[3:2] ^ record[5:4] ^ record[7:6] ^ record[9:8];
    reg  [1:0]  pops;

    always @(*) begin
        if (!issue || !second) begin
            pops = 2'd0;
        end else if (a_ends_plus2) begin
            pops = 2'd1;
        end else if (a_ends_plus1) begin
            pops = b_ends_plus2 ? 2'd2 : 2'd1;
        end else begin
            pops = 2'd0;
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            record <= 11'd0;
            record_plus2 <= 11'd2;
            cell_fresh <= 1'b1;
            issue_done <= 1'b0;
            started <= 1'b0;
        end else if (issue) begin
            record <= record_plus2;
            record_plus2 <= record_plus2 + 11'd2;
            cell_fresh <= a_ends_plus2 | (a_ends_plus1 & b_ends_plus2);
            issue_done <= final_beat;
            started <= 1'b1;
        end
    end

    // The resident count is final long before the first issue.
    always @(posedge clk) begin
        empty_box <= (record_count == 11'd0);
        if (issue) begin
            left <= left - 11'd2;
            second <= (left >= 11'd4);
            final_beat <= (left <= 11'd4);
        end else if (!started) begin
            left <= record_count;
            second <= (record_count >= 11'd2);
            final_beat <= (record_count <= 11'd2);
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            outstanding <= 3'd0;
            departed <= 1'b0;
        end else begin
            outstanding <= outstanding + {2'd0, issue} - {2'd0, departed};
            departed <= fp_valid & fp_ready;
        end
    end

    // The bank of an even index and that of the next index differ in bit 0.
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank_read
            assign read_enable[b] = issue & ~empty_box & (bank[1] == b[1]) & ((bank[0] == b[0]) | second);
        end
    endgenerate

    assign read_address = record[9:2];

    // -----------------------------------------------------------------------
    // Cell queue
    // -----------------------------------------------------------------------

    reg  [7:0]  next_cell [0:2];
    reg  [10:0] next_end [0:2];
    reg  [1:0]  next_count;
    integer     s;

    always @(*) begin
        for (s = 0; s < 3; s = s + 1) begin
            next_cell[s] = queue_cell[s];
            next_end[s] = queue_end[s];
        end
        if (pops == 2'd1) begin
            next_cell[0] = queue_cell[1];
            next_end[0] = queue_end[1];
            next_cell[1] = queue_cell[2];
            next_end[1] = queue_end[2];
        end else if (pops == 2'd2) begin
            next_cell[0] = queue_cell[2];
            next_end[0] = queue_end[2];
        end
        next_count = queue_count - pops;
        if (cell_read) begin
            for (s = 0; s < 3; s = s + 1) begin
                if (next_count == s[1:0]) begin
                    next_cell[s] = cell_index;
                    next_end[s] = cell_end;
                end
            end
            next_count = next_count + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= next_count;
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 3; s = s + 1) begin
            queue_cell[s] <= next_cell[s];
            queue_end[s] <= next_end[s];
        end
    end

    // -----------------------------------------------------------------------
    // Marker pipeline
    // -----------------------------------------------------------------------

    // Markers are formed at issue and travel beside the read, so that they
    // meet the read registers of the banks two cycles later.
    reg         marked_valid;
    reg  [1:0]  marked_keep;
    reg  [1:0]  marked_first;
    reg  [15:0] marked_cell;
    reg         marked_last;
    reg  [1:0]  marked_bank;
    reg         landed_valid;
    reg  [1:0]  landed_keep;
    reg  [1:0]  landed_first;
    reg  [15:0] landed_cell;
    reg         landed_last;
    reg  [1:0]  landed_bank;
    wire        incoming;

    always @(posedge clk) begin
        if (reset || clear) begin
            marked_valid <= 1'b0;
            landed_valid <= 1'b0;
        end else begin
            marked_valid <= issue;
            if (marked_valid) begin
                landed_valid <= 1'b1;
            end else if (incoming) begin
                landed_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            marked_keep <= {second, ~empty_box};
            marked_first <= {need_b, cell_fresh & ~empty_box};
            marked_cell[7:0] <= empty_box ? 8'd0 : queue_cell[0];
            marked_cell[15:8] <= ~second ? 8'd0 : (need_b ? queue_cell[1] : queue_cell[0]);
            marked_last <= final_beat;
            marked_bank <= bank;
        end
        if (marked_valid) begin
            landed_keep <= marked_keep;
            landed_first <= marked_first;
            landed_cell <= marked_cell;
            landed_last <= marked_last;
            landed_bank <= marked_bank;
        end
    end

    // -----------------------------------------------------------------------
    // Output buffer
    // -----------------------------------------------------------------------

    // Three entries cover the four beats in flight between a read and the
    // registered fp_ready, which keeps the drain at one beat per cycle.
    reg  [127:0] lane0_data;
    reg  [127:0] lane1_data;
    wire [255:0] landed_data = {lane1_data, lane0_data};

    always @(*) begin
        case (landed_bank)
            2'd0:    lane0_data = read_data[127:0];
            2'd1:    lane0_data = read_data[255:128];
            2'd2:    lane0_data = read_data[383:256];
            default: lane0_data = read_data[511:384];
        endcase
        case (landed_bank)
            2'd0:    lane1_data = read_data[255:128];
            2'd1:    lane1_data = read_data[127:0];
            2'd2:    lane1_data = read_data[511:384];
            default: lane1_data = read_data[383:256];
        endcase
    end

    reg  [1:0]   keep1;
    reg  [1:0]   first1;
    reg  [15:0]  cell1;
    reg          last1;
    reg  [255:0] data1;
    reg  [1:0]   keep2;
    reg  [1:0]   first2;
    reg  [15:0]  cell2;
    reg          last2;
    reg  [255:0] data2;
    reg  [255:0] data0;
    reg          valid1;
    reg          valid2;
    wire         depart = fp_valid & fp_ready;
    wire         load0;
    wire         load1;
    wire         load2;
    wire         clk0;
    wire         clk1;
    wire         clk2;

    // An entry behind a valid one can only be loaded from that one, so the
    // data selects follow the valid bits. The loads and the valid bits are
    // formed from registers for both outcomes of the port's handshake, and
    // fp_ready selects between them last.
    wire incoming_stay = landed_valid & ~valid2;
    wire load0_stay = ~fp_valid & incoming_stay;
    wire load1_stay = ~valid1 & fp_valid & incoming_stay;
    wire load2_stay = ~valid2 & valid1 & incoming_stay;
    wire load0_go = valid1 | landed_valid;
    wire load1_go = valid2 | (valid1 & landed_valid);
    wire load2_go = valid2 & landed_valid;
    wire valid0_stay = fp_valid | incoming_stay;
    wire valid1_stay = valid1 | (fp_valid & incoming_stay);
    wire valid2_stay = valid2 | (valid1 & incoming_stay);

    assign incoming = depart ? landed_valid : incoming_stay;
    assign load0 = depart ? load0_go : load0_stay;
    assign load1 = depart ? load1_go : load1_stay;
    assign load2 = depart ? load2_go : load2_stay;

    // A clock gate checks its enable at its own clock pin, which the tree
    // reaches up to 90 ps before the registers, and fp_ready has 270 ps
    // inside the block. The gates therefore open for either outcome of the
    // handshake, from registers only, and each entry holds through its
    // input multiplexer where fp_ready decides against a load.
    wire gate0 = load0_go | load0_stay;
    wire gate1 = load1_go | load1_stay;
    wire gate2 = load2_go | load2_stay;

    always @(posedge clk) begin
        if (valid_reset) begin
            fp_valid <= 1'b0;
        end else begin
            fp_valid <= depart ? load0_go : valid0_stay;
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
        end else begin
            valid1 <= depart ? load1_go : valid1_stay;
            valid2 <= depart ? load2_go : valid2_stay;
        end
    end

    cse_clock_gate entry0_gate (
        .clk         (clk),
        .enable      (gate0 | reset),
        .test_enable (test_enable),
        .gated_clk   (clk0)
    );

    // The markers of the output entry are reset through its clock gate, so
    // that no output is unknown after reset.
    always @(posedge clk0) begin
        if (reset) begin
            fp_keep <= 2'b00;
            fp_first <= 2'b00;
            fp_cell <= 16'd0;
            fp_last <= 1'b0;
        end else if (load0) begin
            fp_keep <= valid1 ? keep1 : landed_keep;
            fp_first <= valid1 ? first1 : landed_first;
            fp_cell <= valid1 ? cell1 : landed_cell;
            fp_last <= valid1 ? last1 : landed_last;
        end
    end

    cse_clock_gate entry1_gate (
        .clk         (clk),
        .enable      (gate1),
        .test_enable (test_enable),
        .gated_clk   (clk1)
    );

    cse_clock_gate entry2_gate (
        .clk         (clk),
        .enable      (gate2),
        .test_enable (test_enable),
        .gated_clk   (clk2)
    );

    always @(posedge clk0) begin
        if (load0) begin
            data0 <= valid1 ? data1 : landed_data;
        end
    end

    always @(posedge clk1) begin
        if (load1) begin
            data1 <= valid2 ? data2 : landed_data;
            keep1 <= valid2 ? keep2 : landed_keep;
            first1 <= valid2 ? first2 : landed_first;
            cell1 <= valid2 ? cell2 : landed_cell;
            last1 <= valid2 ? last2 : landed_last;
        end
    end

    always @(posedge clk2) begin
        if (load2) begin
            data2 <= landed_data;
            keep2 <= landed_keep;
            first2 <= landed_first;
            cell2 <= landed_cell;
            last2 <= landed_last;
        end
    end

    assign fp_data = data0;
    assign last_transfer = depart & fp_last;

endmodule
