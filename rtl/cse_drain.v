// ---------------------------------------------------------------------------
// cse_drain.v : sorted-store drain with cell markers
// ---------------------------------------------------------------------------

module cse_drain #(
    parameter NUM_CELLS = 128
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
    output wire                 cell_read,
    output reg  [7:0]           cell_index,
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

    // The non-empty cells are taken in key order, one per cycle, and their
    // end offsets are read from the counter file into a three-entry queue.
    reg  [NUM_CELLS-1:0] remaining;
    reg                  lookup_valid;
    reg  [1:0]           queue_count;
    reg  [7:0]           queue_cell [0:2];
    reg  [10:0]          queue_end [0:2];
    reg  [7:0]           lowest_index;
    wire [NUM_CELLS-1:0] lowest = remaining & (~remaining + {{(NUM_CELLS-1){1'b0}}, 1'b1});
    wire                 walk;
    integer              n;

    always @(*) begin
        lowest_index = 8'd0;
        for (n = 0; n < NUM_CELLS; n = n + 1) begin
            if (lowest[n]) begin
                lowest_index = lowest_index | n[7:0];
            end
        end
    end

    assign cell_read = lookup_valid & counts_final & (queue_count != 2'd3);
    assign walk = (|remaining) & (~lookup_valid | cell_read);

    always @(posedge clk) begin
        if (reset || clear) begin
            remaining <= {NUM_CELLS{1'b0}};
            lookup_valid <= 1'b0;
        end else begin
            if (load) begin
                remaining <= occupied;
            end else if (walk) begin
                remaining <= remaining & ~lowest;
            end
            if (walk) begin
                lookup_valid <= 1'b1;
            end else if (cell_read) begin
                lookup_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (walk) begin
            cell_index <= lowest_index;
        end
    end

    // -----------------------------------------------------------------------
    // Beat issue
    // -----------------------------------------------------------------------

    reg  [10:0] record;
    reg  [10:0] record_plus2;
    reg         cell_fresh;
    reg         issue_done;
    reg  [2:0]  outstanding;
    reg         departed;

    wire [10:0] record_plus1 = {record[10:1], 1'b1};
    wire        empty_box = (record_count == 11'd0);
    wire        second = record_plus1 < record_count;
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
        end else if (issue) begin
            record <= record_plus2;
            record_plus2 <= record_plus2 + 11'd2;
            cell_fresh <= a_ends_plus2 | (a_ends_plus1 & b_ends_plus2);
            issue_done <= (record_plus2 >= record_count);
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
            marked_last <= (record_plus2 >= record_count);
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

    assign incoming = landed_valid & (~valid2 | depart);
    assign load0 = depart ? (valid1 | incoming) : (~fp_valid & incoming);
    assign load1 = depart ? (valid2 | (valid1 & incoming)) : (~valid1 & fp_valid & incoming);
    assign load2 = depart ? (valid2 & incoming) : (~valid2 & valid1 & incoming);

    always @(posedge clk) begin
        if (valid_reset) begin
            fp_valid <= 1'b0;
        end else begin
            fp_valid <= depart ? (valid1 | incoming) : (fp_valid | incoming);
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
        end else begin
            valid1 <= depart ? (valid2 | (valid1 & incoming)) : (valid1 | (fp_valid & incoming));
            valid2 <= depart ? (valid2 & incoming) : (valid2 | (valid1 & incoming));
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            fp_keep <= 2'b00;
            fp_first <= 2'b00;
            fp_cell <= 16'd0;
            fp_last <= 1'b0;
        end else if (load0) begin
            fp_keep <= (depart & valid1) ? keep1 : landed_keep;
            fp_first <= (depart & valid1) ? first1 : landed_first;
            fp_cell <= (depart & valid1) ? cell1 : landed_cell;
            fp_last <= (depart & valid1) ? last1 : landed_last;
        end
    end

    cse_clock_gate entry0_gate (
        .clk         (clk),
        .enable      (load0),
        .test_enable (test_enable),
        .gated_clk   (clk0)
    );

    cse_clock_gate entry1_gate (
        .clk         (clk),
        .enable      (load1),
        .test_enable (test_enable),
        .gated_clk   (clk1)
    );

    cse_clock_gate entry2_gate (
        .clk         (clk),
        .enable      (load2),
        .test_enable (test_enable),
        .gated_clk   (clk2)
    );

    always @(posedge clk0) begin
        data0 <= (depart & valid1) ? data1 : landed_data;
    end

    always @(posedge clk1) begin
        data1 <= (depart & valid2) ? data2 : landed_data;
        keep1 <= (depart & valid2) ? keep2 : landed_keep;
        first1 <= (depart & valid2) ? first2 : landed_first;
        cell1 <= (depart & valid2) ? cell2 : landed_cell;
        last1 <= (depart & valid2) ? last2 : landed_last;
    end

    always @(posedge clk2) begin
        data2 <= landed_data;
        keep2 <= landed_keep;
        first2 <= landed_first;
        cell2 <= landed_cell;
        last2 <= landed_last;
    end

    assign fp_data = data0;
    assign last_transfer = depart & fp_last;

endmodule
