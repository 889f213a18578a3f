// ---------------------------------------------------------------------------
// cse_quantizer.v : one lane of box check and cell key
// ---------------------------------------------------------------------------

module cse_quantizer #(
    parameter NUM_CELLS = 128
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         hold,

    input  wire         in_valid,
    input  wire [127:0] in_record,

    input  wire [59:0]  origin,
    input  wire [59:0]  length,
    input  wire [71:0]  recip,

    output reg          out_valid,
    output reg  [127:0] out_record,
    output reg  [7:0]   out_key,
    output reg          out_depart,
    output reg  [2:0]   out_face
);

    localparam integer LAST_CELL_Z = NUM_CELLS / 16 - 1;
    localparam [3:0]   LAST_Z = LAST_CELL_Z[3:0];

    // -----------------------------------------------------------------------
    // Stage valids and clock gates
    // -----------------------------------------------------------------------

    reg  valid1;
    reg  valid2;
    reg  valid3;
    wire clk1;
    wire clk2;
    wire clk3;
    wire clk4;

    always @(posedge clk) begin
        if (reset) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            out_valid <= 1'b0;
        end else if (!hold) begin
            valid1 <= in_valid;
            valid2 <= valid1;
            valid3 <= valid2;
            out_valid <= valid3;
        end
    end

    cse_clock_gate stage1_gate (
        .clk         (clk),
        .enable      (in_valid & ~hold),
        .test_enable (test_enable),
        .gated_clk   (clk1)
    );

    cse_clock_gate stage2_gate (
        .clk         (clk),
        .enable      (valid1 & ~hold),
        .test_enable (test_enable),
        .gated_clk   (clk2)
    );

    cse_clock_gate stage3_gate (
        .clk         (clk),
        .enable      (valid2 & ~hold),
        .test_enable (test_enable),
        .gated_clk   (clk3)
    );

    cse_clock_gate stage4_gate (
        .clk         (clk),
        .enable      (valid3 & ~hold),
        .test_enable (test_enable),
        .gated_clk   (clk4)
    );

    // -----------------------------------------------------------------------
    // Stage 1: offsets from the origin
    // -----------------------------------------------------------------------

    reg [127:0] record1;
    reg [20:0]  offset_x;
    reg [20:0]  offset_y;
    reg [20:0]  offset_z;

    always @(posedge clk1) begin
        record1 <= in_record;
        offset_x <= {in_record[19], in_record[19:0]} - {origin[19], origin[19:0]};
        offset_y <= {in_record[39], in_record[39:20]} - {origin[39], origin[39:20]};
        offset_z <= {in_record[59], in_record[59:40]} - {origin[59], origin[59:40]};
    end

    // -----------------------------------------------------------------------
    // Stage 2: bounds, face, rebase and partial products
    // -----------------------------------------------------------------------

    wire below_x = offset_x[20];
    wire below_y = offset_y[20];
    wire below_z = offset_z[20];
    wire above_x = ~below_x & (offset_x[19:0] >= length[19:0]);
    wire above_y = ~below_y & (offset_y[19:0] >= length[39:20]);
    wire above_z = ~below_z & (offset_z[19:0] >= length[59:40]);

    wire [19:0] rebased_x = below_x ? record1[19:0] + length[19:0] : record1[19:0] - length[19:0];
    wire [19:0] rebased_y = below_y ? record1[39:20] + length[39:20] : record1[39:20] - length[39:20];
    wire [19:0] rebased_z = below_z ? record1[59:40] + length[59:40] : record1[59:40] - length[59:40];

    reg  [2:0]  face;
    reg  [19:0] rebased;

    // x before y before z
    always @(*) begin
        if (below_x) begin
            face = 3'd0;
        end else if (above_x) begin
            face = 3'd1;
        end else if (below_y) begin
            face = 3'd2;
        end else if (above_y) begin
            face = 3'd3;
        end else if (below_z) begin
            face = 3'd4;
        end else begin
            face = 3'd5;
        end
    end

    always @(*) begin
        case (face[2:1])
            2'd0:    rebased = rebased_x;
            2'd1:    rebased = rebased_y;
            default: rebased = rebased_z;
        endcase
    end

    reg [127:0] record2;
    reg         depart2;
    reg [2:0]   face2;
    reg [19:0]  rebased2;
    reg [27:0]  product_x0;
    reg [27:0]  product_x1;
    reg [27:0]  product_x2;
    reg [27:0]  product_y0;
    reg [27:0]  product_y1;
    reg [27:0]  product_y2;
    reg [27:0]  product_z0;
    reg [27:0]  product_z1;
    reg [27:0]  product_z2;

    always @(posedge clk2) begin
        record2 <= record1;
        depart2 <= below_x | above_x | below_y | above_y | below_z | above_z;
        face2 <= face;
        rebased2 <= rebased;
        product_x0 <= offset_x[19:0] * recip[7:0];
        product_x1 <= offset_x[19:0] * recip[15:8];
        product_x2 <= offset_x[19:0] * recip[23:16];
        product_y0 <= offset_y[19:0] * recip[31:24];
        product_y1 <= offset_y[19:0] * recip[39:32];
        product_y2 <= offset_y[19:0] * recip[47:40];
        product_z0 <= offset_z[19:0] * recip[55:48];
        product_z1 <= offset_z[19:0] * recip[63:56];
        product_z2 <= offset_z[19:0] * recip[71:64];
    end

    // -----------------------------------------------------------------------
    // Stage 3: axis indices and the rebased record
    // -----------------------------------------------------------------------

    // The low bits of the sums only carry into the index.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [43:0] sum_x = {16'd0, product_x0} + {8'd0, product_x1, 8'd0} + {product_x2, 16'd0};
    wire [43:0] sum_y = {16'd0, product_y0} + {8'd0, product_y1, 8'd0} + {product_y2, 16'd0};
    wire [43:0] sum_z = {16'd0, product_z0} + {8'd0, product_z1, 8'd0} + {product_z2, 16'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    reg [127:0] moved;

    always @(*) begin
        moved = record2;
        if (depart2) begin
            case (face2[2:1])
                2'd0:    moved[19:0] = rebased2;
                2'd1:    moved[39:20] = rebased2;
                default: moved[59:40] = rebased2;
            endcase
        end
    end

    reg [127:0] record3;
    reg         depart3;
    reg [2:0]   face3;
    reg [19:0]  index_x;
    reg [19:0]  index_y;
    reg [19:0]  index_z;

    always @(posedge clk3) begin
        record3 <= moved;
        depart3 <= depart2;
        face3 <= face2;
        index_x <= sum_x[43:24];
        index_y <= sum_y[43:24];
        index_z <= sum_z[43:24];
    end

    // -----------------------------------------------------------------------
    // Stage 4: clamp to the last cell and form the key
    // -----------------------------------------------------------------------

    // A reciprocal rounded up can give one index past the last cell.
    wire [1:0] cell_x = (|index_x[19:2]) ? 2'd3 : index_x[1:0];
    wire [1:0] cell_y = (|index_y[19:2]) ? 2'd3 : index_y[1:0];
    wire [3:0] cell_z = (index_z > {16'd0, LAST_Z}) ? LAST_Z : index_z[3:0];

    always @(posedge clk4) begin
        out_record <= record3;
        out_key <= {cell_z, cell_y, cell_x};
        out_depart <= depart3;
        out_face <= face3;
    end

endmodule
