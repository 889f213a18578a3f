// ---------------------------------------------------------------------------
// cse_counter_file.v : per-cell counters, occupancy and scatter pointers
// ---------------------------------------------------------------------------

module cse_counter_file #(
    parameter NUM_CELLS = 112
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   clear,
    input  wire                   hold,
    input  wire                   test_enable,

    // lane updates from the quantizer output
    input  wire [1:0]             update_valid,
    input  wire [7:0]             update_key0,
    input  wire [7:0]             update_key1,

    // prefix sum, one pair of entries per cycle
    input  wire [NUM_CELLS/2-1:0] prefix_read_pair,
    input  wire [NUM_CELLS/2-1:0] prefix_write_pair,
    input  wire [10:0]            prefix_even_value,
    input  wire [10:0]            prefix_odd_value,

    // drain cell lookups on read ports 0 and 1, one-hot
    input  wire [NUM_CELLS-1:0]   drain_select,
    input  wire [NUM_CELLS-1:0]   drain_select_next,

    output wire [10:0]            read0,
    output wire [10:0]            read1,
    output reg                    same_cell,
    output wire [NUM_CELLS-1:0]   occupied
);

    localparam WIDTH = 11;
    localparam GROUPS = NUM_CELLS / 8;

    // -----------------------------------------------------------------------
    // Registered one-hot selects
    // -----------------------------------------------------------------------

    reg  [NUM_CELLS-1:0] select0;
    reg  [NUM_CELLS-1:0] select1;
    wire [NUM_CELLS-1:0] decode0;
    wire [NUM_CELLS-1:0] decode1;
    wire [NUM_CELLS-1:0] prefix_even_select;
    wire [NUM_CELLS-1:0] prefix_odd_select;
    wire [NUM_CELLS-1:0] port0_select;
    wire [NUM_CELLS-1:0] port1_select;
    wire [NUM_CELLS*WIDTH-1:0] counts;

    genvar i;
    genvar b;

    generate
        for (i = 0; i < NUM_CELLS; i = i + 1) begin : key_decode
            assign decode0[i] = update_valid[0] & (update_key0 == i);
            assign decode1[i] = update_valid[1] & (update_key1 == i);
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            select0 <= {NUM_CELLS{1'b0}};
            select1 <= {NUM_CELLS{1'b0}};
            same_cell <= 1'b0;
        end else if (!hold) begin
            select0 <= decode0;
            select1 <= decode1;
            same_cell <= (&update_valid) & (update_key0 == update_key1);
        end
    end

    // -----------------------------------------------------------------------
    // Counter entries
    // -----------------------------------------------------------------------

    // The step clear is copied once for every eight entries, a cycle after
    // the step ends and well before the next step's first count.
    reg [GROUPS-1:0] clear_copy;

    always @(posedge clk) begin
        clear_copy <= {GROUPS{clear}};
    end

    // Each entry adds its own selects, so the read multiplexer below stays
    // outside the read-increment-write loop. The upper seven bits are
    // incremented beside the lower four and chosen by their carry.
    generate
        for (i = 0; i < NUM_CELLS; i = i + 1) begin : entry
            reg  [WIDTH-1:0] value;
            reg              filled;
            wire             prefix_write;
            wire [WIDTH-1:0] prefix_value;
            wire             bump = ~hold & (select0[i] | select1[i]);
            wire             entry_clk;
            wire [4:0]       low_sum = {1'b0, value[3:0]} + {3'd0, select0[i] & select1[i], select0[i] ^ select1[i]};
            wire [WIDTH-5:0] high_plus = value[WIDTH-1:4] + {{(WIDTH-5){1'b0}}, 1'b1};
            wire [WIDTH-1:0] bumped = {low_sum[4] ? high_plus : value[WIDTH-1:4], low_sum[3:0]};

            assign prefix_write = prefix_write_pair[i/2];
            if (i % 2 == 0) begin : even_entry
                assign prefix_value = prefix_even_value;
                assign prefix_even_select[i] = prefix_read_pair[i/2];
                assign prefix_odd_select[i] = 1'b0;
            end else begin : odd_entry
                assign prefix_value = prefix_odd_value;
                assign prefix_even_select[i] = 1'b0;
                assign prefix_odd_select[i] = prefix_read_pair[i/2];
            end

            // One gate per entry. The last branch below is reached only on a
            // count, since the gate opens for nothing else.
            cse_clock_gate entry_gate (
                .clk         (clk),
                .enable      (clear_copy[i/8] | prefix_write | bump),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (clear_copy[i/8]) begin
                    value <= {WIDTH{1'b0}};
                end else if (prefix_write) begin
                    value <= prefix_value;
                end else begin
                    value <= bumped;
                end
            end

            always @(posedge entry_clk) begin
                if (clear_copy[i/8]) begin
                    filled <= 1'b0;
                end else if (bump) begin
                    filled <= 1'b1;
                end
            end

            assign counts[i*WIDTH +: WIDTH] = value;
            assign occupied[i] = filled;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Read ports
    // -----------------------------------------------------------------------

    // The drain reads only after the last count and the prefix sum, so
    // its selects never meet the others on a port.
    assign port0_select = select0 | prefix_even_select | drain_select;
    assign port1_select = select1 | prefix_odd_select | drain_select_next;

    always @(posedge clk) begin
        assert ((|drain_select_next) !== 1'b1 || (|(select1 | prefix_odd_select)) !== 1'b1)
            else $error("cse_counter_file: drain lookup meets a count or prefix read on port 1");
        assert ((|drain_select) !== 1'b1 || (|(select0 | prefix_even_select)) !== 1'b1)
            else $error("cse_counter_file: drain lookup meets a count or prefix read on port 0");
    end

    generate
        for (b = 0; b < WIDTH; b = b + 1) begin : bit_column
            wire [NUM_CELLS-1:0] column;
            for (i = 0; i < NUM_CELLS; i = i + 1) begin : column_bit
                assign column[i] = counts[i*WIDTH+b];
            end
            assign read0[b] = |(column & port0_select);
            assign read1[b] = |(column & port1_select);
        end
    endgenerate

endmodule
