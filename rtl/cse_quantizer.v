// ---------------------------------------------------------------------------
// cse_quantizer.v : one lane of box check and cell key
// ---------------------------------------------------------------------------

module cse_quantizer #(
    parameter NUM_CELLS = 112
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         hold,

    // configuration, copied while no step runs
    input  wire         cfg_load,
    input  wire [59:0]  cfg_origin,
    input  wire [59:0]  cfg_length,
    input  wire [71:0]  cfg_recip,

    input  wire         in_valid,
    input  wire         select_intake,
    input  wire         select_lower,
    input  wire         select_upper,
    input  wire [127:0] intake_record,
    input  wire [127:0] lower_record,
    input  wire [127:0] upper_record,

    output reg          out_valid,
    output reg  [127:0] out_record,
    output reg  [7:0]   out_key,
    output reg          out_depart,
    output reg  [2:0]   out_face
);

    localparam integer LAST_CELL_Z = NUM_CELLS / 16 - 1;
    localparam [3:0]   LAST_Z = LAST_CELL_Z[3:0];

    // Rows of the 20x24 product in each 3:2 compressor level: 13, 9, 6, 4,
    // 3, 2.
    localparam integer DIGITS = 13;
    localparam integer LEVELS = 5;

    // Stage 2 ends one compressor level short of two rows, and stage 3 adds
    // the three rows that are left.
    localparam integer SPLIT_LEVEL = LEVELS - 1;
    localparam integer SPLIT_ROWS = 3;

    function integer level_rows;
        input integer level;
        integer n;
        integer k;
        begin
            n = DIGITS;
            for (k = 0; k < level; k = k + 1) begin
                n = (n / 3) * 2 + n % 3;
            end
            level_rows = n;
        end
    endfunction

    function integer level_base;
        input integer level;
        integer k;
        begin
            level_base = 0;
            for (k = 0; k < level; k = k + 1) begin
                level_base = level_base + level_rows(k);
            end
        end
    endfunction

    localparam integer ALL_ROWS = level_base(SPLIT_LEVEL + 1);

    // Sum of the sign corrections of the digit rows, -(2^21 + 2^23 + ...
    // + 2^43) modulo 2^44. Each row carries the inverted sign bit instead
    // of a sign extension, and this constant restores the value.
    function [43:0] correction;
        input integer unused;
        integer k;
        begin
            correction = 44'd0;
            for (k = 0; 21 + 2 * k < 44; k = k + 1) begin
                correction = correction - (44'd1 << (21 + 2 * k));
            end
        end
    endfunction

    localparam [43:0] CORRECTION = correction(0);
    localparam [43:0] CORRECTION_UP = CORRECTION + (44'd1 << 21);

    genvar a;
    genvar j;
    genvar level;
    genvar r;

    // -----------------------------------------------------------------------
    // Active configuration
    // -----------------------------------------------------------------------

    // Each lane keeps its own copy, with the radix-4 digits of each
    // reciprocal formed once per step.
    reg  [59:0] origin;
    reg  [59:0] length;
    reg  [38:0] digit_one;
    reg  [38:0] digit_two;
    reg  [38:0] digit_negative;
    wire [38:0] next_one;
    wire [38:0] next_two;
    wire [38:0] next_negative;
    wire        cfg_clk;

    generate
        for (a = 0; a < 3; a = a + 1) begin : recode
            wire [26:0] bits = {2'b00, cfg_recip[24*a +: 24], 1'b0};
            for (j = 0; j < DIGITS; j = j + 1) begin : digit
                wire low = bits[2*j];
                wire middle = bits[2*j+1];
                wire high = bits[2*j+2];
                assign next_one[DIGITS*a+j] = middle ^ low;
                assign next_two[DIGITS*a+j] = (high & ~middle & ~low) | (~high & middle & low);
                assign next_negative[DIGITS*a+j] = high & ~(middle & low);
            end
        end
    endgenerate

    cse_clock_gate cfg_gate (
        .clk         (clk),
        .enable      (cfg_load),
        .test_enable (test_enable),
        .gated_clk   (cfg_clk)
    );

    always @(posedge cfg_clk) begin
        origin <= cfg_origin;
        length <= cfg_length;
        digit_one <= next_one;
        digit_two <= next_two;
        digit_negative <= next_negative;
    end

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

    // Each source (the input register and the read registers of the two
    // staging bank pairs) has its own subtractors, and each select is a
    // register of its own, so that the source select is not in series with
    // the arithmetic.
    wire [62:0] intake_terms;
    wire [62:0] lower_terms;
    wire [62:0] upper_terms;

    generate
        for (a = 0; a < 3; a = a + 1) begin : offsets
            wire [20:0] base = {origin[20*a+19], origin[20*a +: 20]};
            wire [20:0] intake_offset = {intake_record[20*a+19], intake_record[20*a +: 20]} - base;
            wire [20:0] lower_offset = {lower_record[20*a+19], lower_record[20*a +: 20]} - base;
            wire [20:0] upper_offset = {upper_record[20*a+19], upper_record[20*a +: 20]} - base;

            assign intake_terms[21*a +: 21] = intake_offset;
            assign lower_terms[21*a +: 21] = lower_offset;
            assign upper_terms[21*a +: 21] = upper_offset;
        end
    endgenerate

    reg [127:0] record1;
    reg [62:0]  offset1;
    reg [59:0]  offset1_copy;
    wire [59:0] selected_magnitudes;

    // Each offset bit feeds two partial products of all thirteen digit
    // rows. A second copy of the offset register drives the upper rows, so
    // that neither copy needs a buffer tree before the multiplier.
    always @(posedge clk1) begin
        record1 <= (intake_record & {128{select_intake}}) | (lower_record & {128{select_lower}}) | (upper_record & {128{select_upper}});
        offset1 <= (intake_terms & {63{select_intake}}) | (lower_terms & {63{select_lower}}) | (upper_terms & {63{select_upper}});
        offset1_copy <= selected_magnitudes;
    end

    generate
        for (a = 0; a < 3; a = a + 1) begin : magnitude_copy
            assign selected_magnitudes[20*a +: 20] = (intake_terms[21*a +: 20] & {20{select_intake}})
                | (lower_terms[21*a +: 20] & {20{select_lower}}) | (upper_terms[21*a +: 20] & {20{select_upper}});
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage 2: bounds, face and product in carry-save form
    // -----------------------------------------------------------------------

    wire [2:0] below;
    wire [2:0] above;

    generate
        for (a = 0; a < 3; a = a + 1) begin : bounds
            assign below[a] = offset1[21*a+20];
            assign above[a] = ~offset1[21*a+20] & (offset1[21*a +: 20] >= length[20*a +: 20]);
        end
    endgenerate

    reg [2:0]  face;

    // x before y before z
    always @(*) begin
        if (below[0]) begin
            face = 3'd0;
        end else if (above[0]) begin
            face = 3'd1;
        end else if (below[1]) begin
            face = 3'd2;
        end else if (above[1]) begin
            face = 3'd3;
        end else if (below[2]) begin
            face = 3'd4;
        end else begin
            face = 3'd5;
        end
    end

    // Each radix-4 digit adds 0, 1 or 2 times the offset, negated where the
    // digit is negative. The +1 of a negation goes into the next row, whose
    // low bits are free, and the free upper bits of row 0 carry the sign
    // correction. The sum modulo 2^44 is exact, because the product is below
    // 2^44.
    wire [3*44*SPLIT_ROWS-1:0] product_words;

    generate
        for (a = 0; a < 3; a = a + 1) begin : multiply
            wire [44*ALL_ROWS-1:0] rows;

            for (j = 0; j < DIGITS; j = j + 1) begin : partial
                wire [19:0] offset = (j < DIGITS / 2) ? offset1[21*a +: 20] : offset1_copy[20*a +: 20];
                wire        one = digit_one[DIGITS*a+j];
                wire        two = digit_two[DIGITS*a+j];
                wire        negative = digit_negative[DIGITS*a+j];
                wire [20:0] magnitude = ({1'b0, offset} & {21{one}}) | ({offset, 1'b0} & {21{two}});
                wire [20:0] field = magnitude ^ {21{negative}};
                if (j == 0) begin : first
                    wire [22:0] upper = negative ? CORRECTION[43:21] : CORRECTION_UP[43:21];
                    assign rows[43:0] = {upper, field};
                end else begin : later
                    wire [43:0] signed_row = {22'd0, ~negative, field} << (2 * j);
                    wire [43:0] carry_in = {43'd0, digit_negative[DIGITS*a+j-1]} << (2 * j - 2);
                    assign rows[44*j +: 44] = signed_row | carry_in;
                end
            end

            for (level = 1; level <= SPLIT_LEVEL; level = level + 1) begin : reduce
                localparam integer IN = level_rows(level - 1);
                localparam integer IN_BASE = level_base(level - 1);
                localparam integer OUT_BASE = level_base(level);
                localparam integer GROUPS = IN / 3;

                for (r = 0; r < GROUPS; r = r + 1) begin : group
                    wire [43:0] x = rows[44*(IN_BASE+3*r) +: 44];
                    wire [43:0] y = rows[44*(IN_BASE+3*r+1) +: 44];
                    wire [43:0] z = rows[44*(IN_BASE+3*r+2) +: 44];
                    wire [42:0] majority = (x[42:0] & y[42:0]) | (x[42:0] & z[42:0]) | (y[42:0] & z[42:0]);
                    assign rows[44*(OUT_BASE+2*r) +: 44] = x ^ y ^ z;
                    assign rows[44*(OUT_BASE+2*r+1) +: 44] = {majority, 1'b0};
                end

                for (r = 0; r < IN % 3; r = r + 1) begin : pass
                    assign rows[44*(OUT_BASE+2*GROUPS+r) +: 44] = rows[44*(IN_BASE+3*GROUPS+r) +: 44];
                end
            end

            assign product_words[44*SPLIT_ROWS*a +: 44*SPLIT_ROWS] = rows[44*level_base(SPLIT_LEVEL) +: 44*SPLIT_ROWS];
        end
    endgenerate

    reg [127:0] record2;
    reg         depart2;
    reg [2:0]   face2;
    reg [2:0]   below2;
    reg [3*44*SPLIT_ROWS-1:0] product2;

    always @(posedge clk2) begin
        record2 <= record1;
        depart2 <= (|below) | (|above);
        face2 <= face;
        below2 <= below;
        product2 <= product_words;
    end

    // -----------------------------------------------------------------------
    // Stage 3: axis indices and the rebased record
    // -----------------------------------------------------------------------

    wire [59:0] rebased_axis;

    // Both rebased positions are formed and the departure side picks one,
    // so that the side is not in series with the carry.
    generate
        for (a = 0; a < 3; a = a + 1) begin : rebase
            wire [19:0] position = record2[20*a +: 20];
            wire [19:0] span = length[20*a +: 20];
            wire [19:0] raised = position + span;
            wire [19:0] lowered = position + ~span + 20'd1;
            assign rebased_axis[20*a +: 20] = (raised & {20{below2[a]}}) | (lowered & {20{~below2[a]}});
        end
    endgenerate

    // The low bits of the sums only carry into the index.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [43:0] sum_x = product2[43:0] + product2[87:44] + product2[131:88];
    wire [43:0] sum_y = product2[175:132] + product2[219:176] + product2[263:220];
    wire [43:0] sum_z = product2[307:264] + product2[351:308] + product2[395:352];
    /* verilator lint_on UNUSEDSIGNAL */

    reg [127:0] moved;

    always @(*) begin
        moved = record2;
        if (depart2) begin
            case (face2[2:1])
                2'd0:    moved[19:0] = rebased_axis[19:0];
                2'd1:    moved[39:20] = rebased_axis[39:20];
                default: moved[59:40] = rebased_axis[59:40];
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
