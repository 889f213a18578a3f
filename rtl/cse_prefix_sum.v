// ---------------------------------------------------------------------------
// cse_prefix_sum.v : in-place exclusive scan of the counters
// ---------------------------------------------------------------------------

module cse_prefix_sum #(
    parameter NUM_CELLS = 112
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   start,

    input  wire [10:0]            read_even,
    input  wire [10:0]            read_odd,
    output wire [NUM_CELLS/2-1:0] read_pair,
    output wire [NUM_CELLS/2-1:0] write_pair,
    output reg  [10:0]            even_value,
    output reg  [10:0]            odd_value,

    output wire                   tail,
    output wire                   done
);

    localparam PAIRS = NUM_CELLS / 2;

    // Scatter reads its first pointer eight cycles after its start, so it
    // is started eight cycles before the last pair is written.
    localparam LEAD = 8;

    reg [10:0]        total;
    reg [PAIRS+1:0]   pair_state;
    reg               summing;
    reg [10:0]        even_count;
    reg [10:0]        odd_count;

    // A pair is read in one cycle, summed from registers in the next and
    // written from registers in the third. The read multiplexer of the
    // counter file and the sums are then in separate cycles, and the sums
    // are not in series with the broadcast to the counters. One shift
    // register gives the read and the write selects, two places apart.
    always @(posedge clk) begin
        if (reset) begin
            pair_state <= {(PAIRS+2){1'b0}};
            summing <= 1'b0;
        end else begin
            pair_state <= {pair_state[PAIRS:0], start};
            summing <= |read_pair;
        end
    end

    assign read_pair = pair_state[PAIRS-1:0];
    assign write_pair = pair_state[PAIRS+1:2];

    always @(posedge clk) begin
        if (|read_pair) begin
            even_count <= read_even;
            odd_count <= read_odd;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            total <= 11'd0;
        end else if (summing) begin
            total <= total + even_count + odd_count;
            even_value <= total;
            odd_value <= total + even_count;
        end
    end

    assign tail = write_pair[PAIRS-LEAD];
    assign done = write_pair[PAIRS-1];

endmodule
