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

    // cell end lookups in the counter file, two cells a cycle
    output wire [NUM_CELLS-1:0] cell_select,
    input  wire [10:0]          cell_end,
    output wire [NUM_CELLS-1:0] cell_select_next,
    input  wire [10:0]          cell_end_next,

    // sorted store
    output wire [3:0]           read_enable,
    output wire                 reads_left,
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

    // The two lowest non-empty cells are taken in each cycle, since a beat
    // can end one cell and hold the whole of the next. Each is held one-hot,
    // which selects its end offset on a read port of the counter file
    // without a decoder, and is encoded while that offset is read.
    reg  [NUM_CELLS-1:0] remaining;
    reg                  lookup_valid;
    reg  [NUM_CELLS-1:0] lookup;
    reg  [NUM_CELLS-1:0] lookup_next;
    reg                  lookup_pair;
    reg  [2:0]           queue_count;
    reg  [7:0]           queue_cell [0:4];
    reg  [10:0]          queue_end [0:4];
    reg  [7:0]           cell_index;
    reg  [7:0]           next_index;
    wire [NUM_CELLS-1:0] lower_set;
    wire [NUM_CELLS-1:0] lower_two;
    wire [NUM_CELLS-1:0] lowest = remaining & ~lower_set;
    wire [NUM_CELLS-1:0] next_lowest = remaining & lower_set & ~lower_two;
    wire                 cell_read;
    wire                 walk;
    integer              n;

    // Whether one or two lower cells are still set, from groups of eight,
    // so that the walk needs no carry chain across all cells.
    localparam GROUPS = NUM_CELLS / 8;

    wire [GROUPS-2:0] group_set;
    wire [GROUPS-2:0] group_two;
    reg  [GROUPS-1:0] lower_group;
    reg  [GROUPS-1:0] lower_group_two;
    integer           m;

    always @(*) begin
        lower_group[0] = 1'b0;
        lower_group_two[0] = 1'b0;
        for (m = 1; m < GROUPS; m = m + 1) begin
            lower_group[m] = lower_group[m-1] | group_set[m-1];
            lower_group_two[m] = lower_group_two[m-1] | group_two[m-1] | (lower_group[m-1] & group_set[m-1]);
        end
    end

    genvar g;
    genvar k;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            wire [7:0] bits = remaining[8*g +: 8];
            wire [7:0] below_one;
            wire [7:0] below_two;

            assign below_one[0] = 1'b0;
            assign below_two[0] = 1'b0;
            for (k = 1; k < 8; k = k + 1) begin : member
                assign below_one[k] = below_one[k-1] | bits[k-1];
                assign below_two[k] = below_two[k-1] | (below_one[k-1] & bits[k-1]);
            end

            if (g < GROUPS - 1) begin : summary
                assign group_set[g] = below_one[7] | bits[7];
                assign group_two[g] = below_two[7] | (below_one[7] & bits[7]);
            end

            for (k = 0; k < 8; k = k + 1) begin : lower
                assign lower_set[8*g+k] = lower_group[g] | below_one[k];
                assign lower_two[8*g+k] = lower_group_two[g] | (lower_group[g] & below_one[k]) | below_two[k];
            end
        end
    endgenerate

    always @(*) begin
        cell_index = 8'd0;
        next_index = 8'd0;
        for (n = 0; n < NUM_CELLS; n = n + 1) begin
            if (lookup[n]) begin
                cell_index = cell_index | n[7:0];
            end
            if (lookup_next[n]) begin
                next_index = next_index | n[7:0];
            end
        end
    end

    // The walk starts once the counters hold the cell ends, and the lookup
    // registers are zero whenever they hold no cell, so that they drive the
    // counter read selects directly. A pair waits until the queue has room
    // for two whatever the issue takes, which keeps two cells ahead of it.
    assign cell_read = lookup_valid & (queue_count <= 3'd3);
    assign cell_select = lookup;
    assign cell_select_next = lookup_next;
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
            remaining <= remaining & lower_two;
        end
    end

    always @(posedge lookup_clk) begin
        if (reset || clear || !walk) begin
            lookup_valid <= 1'b0;
            lookup_pair <= 1'b0;
            lookup <= {NUM_CELLS{1'b0}};
            lookup_next <= {NUM_CELLS{1'b0}};
        end else begin
            lookup_valid <= 1'b1;
            lookup_pair <= |next_lowest;
            lookup <= lowest;
            lookup_next <= next_lowest;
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
    wire        cells_ready = empty_box | ((queue_count != 3'd0) & (~need_b | (queue_count != 3'd1)));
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

    // Sorted bank clock enable. It is taken from registers, because the
    // issue decision above arrives too late for a clock gate.
    assign reads_left = counts_final & ~issue_done;

    // -----------------------------------------------------------------------
    // Cell queue
    // -----------------------------------------------------------------------

    reg  [7:0]  next_cell [0:4];
    reg  [10:0] next_end [0:4];
    reg  [2:0]  next_count;
    integer     s;

    always @(*) begin
        for (s = 0; s < 5; s = s + 1) begin
            next_cell[s] = queue_cell[s];
            next_end[s] = queue_end[s];
        end
        if (pops == 2'd1) begin
            for (s = 0; s < 4; s = s + 1) begin
                next_cell[s] = queue_cell[s+1];
                next_end[s] = queue_end[s+1];
            end
        end else if (pops == 2'd2) begin
            for (s = 0; s < 3; s = s + 1) begin
                next_cell[s] = queue_cell[s+2];
                next_end[s] = queue_end[s+2];
            end
        end
        next_count = queue_count - {1'b0, pops};
        if (cell_read) begin
            for (s = 0; s < 5; s = s + 1) begin
                if (next_count == s[2:0]) begin
                    next_cell[s] = cell_index;
                    next_end[s] = cell_end;
                end
                if (lookup_pair && next_count + 3'd1 == s[2:0]) begin
                    next_cell[s] = next_index;
                    next_end[s] = cell_end_next;
                end
            end
            next_count = next_count + {1'b0, lookup_pair, ~lookup_pair};
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            queue_count <= 3'd0;
        end else begin
            queue_count <= next_count;
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < 5; s = s + 1) begin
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

    // Two skid slots behind the port register are written in turn. A landed
    // beat is taken while fewer than two wait, counted from registers, so
    // fp_ready reaches only the port register, its valid bit and the slot
    // pointers. With both slots full, a departure frees one and the landed
    // beat is taken a cycle later, before the next read can land.
    reg  [1:0]   waiting;
    reg          write_slot;
    reg          read_slot;
    reg  [255:0] data0;
    reg  [255:0] slot0_data;
    reg  [1:0]   slot0_keep;
    reg  [1:0]   slot0_first;
    reg  [15:0]  slot0_cell;
    reg          slot0_last;
    reg  [255:0] slot1_data;
    reg  [1:0]   slot1_keep;
    reg  [1:0]   slot1_first;
    reg  [15:0]  slot1_cell;
    reg          slot1_last;
    wire         depart = fp_valid & fp_ready;
    wire         any_waiting = (waiting != 2'd0);
    wire         clk0;
    wire         slot0_clk;
    wire         slot1_clk;

    assign incoming = landed_valid & ~waiting[1];

    // Each register and pointer is formed from registers for both outcomes
    // of the handshake, and fp_ready selects between them last.
    wire       load0_stay = ~fp_valid & incoming;
    wire       load0_go = any_waiting | incoming;
    wire       load0 = depart ? load0_go : load0_stay;
    wire       kept_stay = incoming & (any_waiting | fp_valid);
    wire       kept_go = incoming & any_waiting;
    wire [1:0] waiting_stay = waiting + {1'b0, kept_stay};
    wire [1:0] waiting_go = waiting + {1'b0, kept_go} - {1'b0, any_waiting};

    always @(posedge clk) begin
        if (valid_reset) begin
            fp_valid <= 1'b0;
        end else begin
            fp_valid <= depart ? load0_go : (fp_valid | incoming);
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            waiting <= 2'd0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            waiting <= depart ? waiting_go : waiting_stay;
            write_slot <= write_slot ^ (depart ? kept_go : kept_stay);
            read_slot <= read_slot ^ (depart & any_waiting);
        end
    end

    // A clock gate checks its enable at its own clock pin, which the tree
    // reaches up to 90 ps before the registers, and fp_ready has 270 ps
    // inside the block. The port register's gate therefore opens for either
    // outcome, and the register holds through its input multiplexer where
    // fp_ready decides against a load. The slots load from registers alone.
    cse_clock_gate entry0_gate (
        .clk         (clk),
        .enable      (load0_go | load0_stay | reset),
        .test_enable (test_enable),
        .gated_clk   (clk0)
    );

    cse_clock_gate slot0_gate (
        .clk         (clk),
        .enable      (incoming & ~write_slot),
        .test_enable (test_enable),
        .gated_clk   (slot0_clk)
    );

    cse_clock_gate slot1_gate (
        .clk         (clk),
        .enable      (incoming & write_slot),
        .test_enable (test_enable),
        .gated_clk   (slot1_clk)
    );

    // The markers of the port register are reset through its clock gate,
    // so that no output is unknown after reset.
    always @(posedge clk0) begin
        if (reset) begin
            fp_keep <= 2'b00;
            fp_first <= 2'b00;
            fp_cell <= 16'd0;
            fp_last <= 1'b0;
        end else if (load0) begin
            fp_keep <= ~any_waiting ? landed_keep : (read_slot ? slot1_keep : slot0_keep);
            fp_first <= ~any_waiting ? landed_first : (read_slot ? slot1_first : slot0_first);
            fp_cell <= ~any_waiting ? landed_cell : (read_slot ? slot1_cell : slot0_cell);
            fp_last <= ~any_waiting ? landed_last : (read_slot ? slot1_last : slot0_last);
        end
    end

    always @(posedge clk0) begin
        if (load0) begin
            data0 <= ~any_waiting ? landed_data : (read_slot ? slot1_data : slot0_data);
        end
    end

    always @(posedge slot0_clk) begin
        slot0_data <= landed_data;
        slot0_keep <= landed_keep;
        slot0_first <= landed_first;
        slot0_cell <= landed_cell;
        slot0_last <= landed_last;
    end

    always @(posedge slot1_clk) begin
        slot1_data <= landed_data;
        slot1_keep <= landed_keep;
        slot1_first <= landed_first;
        slot1_cell <= landed_cell;
        slot1_last <= landed_last;
    end

    assign fp_data = data0;
    assign last_transfer = depart & fp_last;

endmodule
