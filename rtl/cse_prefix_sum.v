// ---------------------------------------------------------------------------
// cse_prefix_sum.v : in-place exclusive scan of the counters
// ---------------------------------------------------------------------------

module cse_prefix_sum #(
    parameter NUM_CELLS = 128
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   start,

    input  wire [10:0]            read_even,
    input  wire [10:0]            read_odd,
    output reg  [NUM_CELLS/2-1:0] pair,
    output wire [10:0]            even_value,
    output wire [10:0]            odd_value,

    output wire                   tail,
    output wire                   done
);

    localparam PAIRS = NUM_CELLS / 2;

    // Scatter reads its first pointer eight cycles after its start, so it is
    // started eight cycles before the last pair is written.
    localparam LEAD = 8;

    reg [10:0] total;

    always @(posedge clk) begin
        if (reset) begin
            pair <= {PAIRS{1'b0}};
        end else if (start) begin
            pair <= {{(PAIRS-1){1'b0}}, 1'b1};
        end else begin
            pair <= {pair[PAIRS-2:0], 1'b0};
        end
    end

    always @(posedge clk) begin
        if (start) begin
            total <= 11'd0;
        end else if (|pair) begin
            total <= total + read_even + read_odd;
        end
    end

    assign even_value = total;
    assign odd_value = total + read_even;
    assign tail = pair[PAIRS-LEAD];
    assign done = pair[PAIRS-1];

endmodule
