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
    output reg  [NUM_CELLS/2-1:0] read_pair,
    output reg  [NUM_CELLS/2-1:0] write_pair,
    output reg  [10:0]            even_value,
    output reg  [10:0]            odd_value,

    output wire                   tail,
    output wire                   done
);

    localparam PAIRS = NUM_CELLS / 2;

    // Scatter reads its first pointer eight cycles after its start, so it
    // is started eight cycles before the last pair is written.
    localparam LEAD = 8;

    reg [10:0] total;

    // A pair is read in one cycle and written from registers in the next,
    // so that the sums are not in series with the broadcast to the
    // counters.
    always @(posedge clk) begin
        if (reset) begin
            read_pair <= {PAIRS{1'b0}};
            write_pair <= {PAIRS{1'b0}};
        end else begin
            if (start) begin
                read_pair <= {{(PAIRS-1){1'b0}}, 1'b1};
            end else begin
                read_pair <= {read_pair[PAIRS-2:0], 1'b0};
            end
            write_pair <= read_pair;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            total <= 11'd0;
        end else if (|read_pair) begin
            total <= total + read_even + read_odd;
            even_value <= total;
            odd_value <= total + read_even;
        end
    end
    assign tail = write_pair[PAIRS-LEAD];
    assign done = write_pair[PAIRS-1];

endmodule
