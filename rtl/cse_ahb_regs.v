// ---------------------------------------------------------------------------
// cse_ahb_regs.v : AHB-Lite slave and register file
// ---------------------------------------------------------------------------

module cse_ahb_regs #(
    parameter NUM_CELLS = 112
) (
    input          fclk,
    input          hresetn,
    input          hsel,
    input  [11:0]  haddr,
    input  [1:0]   htrans,
    input          hwrite,
    input  [2:0]   hsize,
    input  [31:0]  hwdata,
    input          hready,
    output         hreadyout,
    output         hresp,
    output [31:0]  hrdata,
    output         commit,
    output [203:0] working,
    input          busy,
    input          held,
    input  [15:0]  commit_count,
    input          status_take,
    input  [72:0]  status_bundle
);

    // -----------------------------------------------------------------------
    // Register map, word index haddr[11:2]
    // -----------------------------------------------------------------------

    localparam [9:0] INDEX_ID          = 10'h000;
    localparam [9:0] INDEX_PARAMS      = 10'h001;
    localparam [9:0] INDEX_ORIGIN_X    = 10'h004;
    localparam [9:0] INDEX_ORIGIN_Y    = 10'h005;
    localparam [9:0] INDEX_ORIGIN_Z    = 10'h006;
    localparam [9:0] INDEX_LENGTH_X    = 10'h008;
    localparam [9:0] INDEX_LENGTH_Y    = 10'h009;
    localparam [9:0] INDEX_LENGTH_Z    = 10'h00a;
    localparam [9:0] INDEX_RECIP_X     = 10'h00c;
    localparam [9:0] INDEX_RECIP_Y     = 10'h00d;
    localparam [9:0] INDEX_RECIP_Z     = 10'h00e;
    localparam [9:0] INDEX_COMMIT      = 10'h010;
    localparam [9:0] INDEX_LINK        = 10'h011;
    localparam [9:0] INDEX_STEP_COUNT  = 10'h014;
    localparam [9:0] INDEX_LAST_COMMIT = 10'h015;
    localparam [9:0] INDEX_LAST_COUNTS = 10'h016;
    localparam [9:0] INDEX_ERRORS      = 10'h018;
    localparam [9:0] INDEX_DROPPED     = 10'h019;

    localparam [31:0] BLOCK_ID   = 32'h4353_4531;
    localparam [31:0] CELLS      = NUM_CELLS;
    localparam [31:0] LAST_Z     = NUM_CELLS / 16 - 1;
    localparam [31:0] PARAMETERS = {20'd0, LAST_Z[3:0], CELLS[7:0]};

    // data-phase write selects
    localparam SELECT_ORIGIN_X = 0;
    localparam SELECT_ORIGIN_Y = 1;
    localparam SELECT_ORIGIN_Z = 2;
    localparam SELECT_LENGTH_X = 3;
    localparam SELECT_LENGTH_Y = 4;
    localparam SELECT_LENGTH_Z = 5;
    localparam SELECT_RECIP_X  = 6;
    localparam SELECT_RECIP_Y  = 7;
    localparam SELECT_RECIP_Z  = 8;
    localparam SELECT_COMMIT   = 9;
    localparam SELECT_ERRORS   = 10;
    localparam SELECT_DROPPED  = 11;

    // -----------------------------------------------------------------------
    // Address phase
    // -----------------------------------------------------------------------

    // htrans[0] is not read: SEQ and NONSEQ are served alike.
    wire       request = hresetn & hsel & hready & htrans[1];
    wire       word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    wire [9:0] index = haddr[11:2];

    // A COMMIT in its data phase counts as busy, because BUSY rises only at
    // the end of that phase.
    wire       busy_now = busy | commit;

    // Release 2.1 (ECO 1): a word that the map cannot serve is refused, as
    // are a write to a read-only register and a read of COMMIT. Release 2.0
    // answered these with OKAY, reads 0 and writes ignored.
    reg        mapped;
    reg        read_only;

    always @* begin
        case (index)
            INDEX_ID, INDEX_PARAMS, INDEX_LINK, INDEX_STEP_COUNT,
            INDEX_LAST_COMMIT, INDEX_LAST_COUNTS: begin
                mapped = 1'b1;
                read_only = 1'b1;
            end
            INDEX_ORIGIN_X, INDEX_ORIGIN_Y, INDEX_ORIGIN_Z,
            INDEX_LENGTH_X, INDEX_LENGTH_Y, INDEX_LENGTH_Z,
            INDEX_RECIP_X, INDEX_RECIP_Y, INDEX_RECIP_Z,
            INDEX_COMMIT, INDEX_ERRORS, INDEX_DROPPED: begin
                mapped = 1'b1;
                read_only = 1'b0;
            end
            default: begin
                mapped = 1'b0;
                read_only = 1'b0;
            end
        endcase
    end

    wire       write_only = (index == INDEX_COMMIT);
    wire       refused = ~word_access | ~mapped
                       | (hwrite & read_only)
                       | (~hwrite & write_only)
                       | (hwrite & write_only & busy_now);
    wire       error_start = request & refused;
    wire       write_start = request & ~refused & hwrite;
    wire       read_start = request & ~refused & ~hwrite;

    reg  [11:0] write_select;
    reg  [11:0] write_decode;

    always @* begin
        write_decode = 12'd0;
        case (index)
            INDEX_ORIGIN_X: write_decode[SELECT_ORIGIN_X] = 1'b1;
            INDEX_ORIGIN_Y: write_decode[SELECT_ORIGIN_Y] = 1'b1;
            INDEX_ORIGIN_Z: write_decode[SELECT_ORIGIN_Z] = 1'b1;
            INDEX_LENGTH_X: write_decode[SELECT_LENGTH_X] = 1'b1;
            INDEX_LENGTH_Y: write_decode[SELECT_LENGTH_Y] = 1'b1;
            INDEX_LENGTH_Z: write_decode[SELECT_LENGTH_Z] = 1'b1;
            INDEX_RECIP_X:  write_decode[SELECT_RECIP_X] = 1'b1;
            INDEX_RECIP_Y:  write_decode[SELECT_RECIP_Y] = 1'b1;
            INDEX_RECIP_Z:  write_decode[SELECT_RECIP_Z] = 1'b1;
            INDEX_COMMIT:   write_decode[SELECT_COMMIT] = 1'b1;
            INDEX_ERRORS:   write_decode[SELECT_ERRORS] = 1'b1;
            INDEX_DROPPED:  write_decode[SELECT_DROPPED] = 1'b1;
            default:        write_decode = 12'd0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Response
    // -----------------------------------------------------------------------

    reg ready_reg;
    reg resp_reg;

    // ERROR: one cycle with hreadyout low, then one with it high
    always @(posedge fclk) begin
        if (!hresetn) begin
            ready_reg <= 1'b1;
            resp_reg <= 1'b0;
            write_select <= 12'd0;
        end else begin
            ready_reg <= ~error_start;
            resp_reg <= error_start | ~ready_reg;
            write_select <= write_start ? write_decode : 12'd0;
        end
    end

    // hresetn acts on the outputs at once, so that a response in progress
    // ends OKAY at the first edge in reset. The registers follow at that edge.
    assign hreadyout = ready_reg | ~hresetn;
    assign hresp = resp_reg & hresetn;

    // -----------------------------------------------------------------------
    // Working registers
    // -----------------------------------------------------------------------

    reg [19:0] origin_x;
    reg [19:0] origin_y;
    reg [19:0] origin_z;
    reg [19:0] length_x;
    reg [19:0] length_y;
    reg [19:0] length_z;
    reg [23:0] recip_x;
    reg [23:0] recip_y;
    reg [23:0] recip_z;

    wire [19:0] origin_x_next = write_select[SELECT_ORIGIN_X] ? hwdata[19:0] : origin_x;
    wire [19:0] origin_y_next = write_select[SELECT_ORIGIN_Y] ? hwdata[19:0] : origin_y;
    wire [19:0] origin_z_next = write_select[SELECT_ORIGIN_Z] ? hwdata[19:0] : origin_z;
    wire [19:0] length_x_next = write_select[SELECT_LENGTH_X] ? hwdata[19:0] : length_x;
    wire [19:0] length_y_next = write_select[SELECT_LENGTH_Y] ? hwdata[19:0] : length_y;
    wire [19:0] length_z_next = write_select[SELECT_LENGTH_Z] ? hwdata[19:0] : length_z;
    wire [23:0] recip_x_next = write_select[SELECT_RECIP_X] ? hwdata[23:0] : recip_x;
    wire [23:0] recip_y_next = write_select[SELECT_RECIP_Y] ? hwdata[23:0] : recip_y;
    wire [23:0] recip_z_next = write_select[SELECT_RECIP_Z] ? hwdata[23:0] : recip_z;

    always @(posedge fclk) begin
        if (!hresetn) begin
            origin_x <= 20'd0;
            origin_y <= 20'd0;
            origin_z <= 20'd0;
            length_x <= 20'd0;
            length_y <= 20'd0;
            length_z <= 20'd0;
            recip_x <= 24'd0;
            recip_y <= 24'd0;
            recip_z <= 24'd0;
        end else begin
            origin_x <= origin_x_next;
            origin_y <= origin_y_next;
            origin_z <= origin_z_next;
            length_x <= length_x_next;
            length_y <= length_y_next;
            length_z <= length_z_next;
            recip_x <= recip_x_next;
            recip_y <= recip_y_next;
            recip_z <= recip_z_next;
        end
    end

    // The set has 192 bits; the twelve bits above it are zero.
    assign working = {12'd0, recip_z, recip_y, recip_x, length_z, length_y, length_x, origin_z, origin_y, origin_x};

    // The hold register loads on this signal, so hresetn must stay out of
    // it: a reset in the data phase then leaves a complete set behind.
    assign commit = write_select[SELECT_COMMIT] & hwdata[0];

    // -----------------------------------------------------------------------
    // Status registers
    // -----------------------------------------------------------------------

    wire [16:0] bundle_steps = status_bundle[72:56];
    wire [15:0] bundle_commit = status_bundle[55:40];
    wire [10:0] bundle_residents = status_bundle[39:29];
    wire [11:0] bundle_departures = status_bundle[28:17];
    wire        bundle_overflow = status_bundle[16];
    wire [15:0] bundle_dropped = status_bundle[15:0];

    reg  [31:0] step_count;
    reg  [15:0] last_commit;
    reg  [10:0] last_residents;
    reg  [11:0] last_departures;
    reg         overflow;
    reg  [15:0] dropped;

    // A bundle taken on the edge of a clearing write is added after the clear.
    wire [16:0] steps_added = status_take ? bundle_steps : 17'd0;
    wire [15:0] dropped_added = status_take ? bundle_dropped : 16'd0;
    wire        overflow_kept = overflow & ~(write_select[SELECT_ERRORS] & hwdata[0]);
    wire [15:0] dropped_kept = write_select[SELECT_DROPPED] ? 16'd0 : dropped;
    wire [16:0] dropped_sum = {1'b0, dropped_kept} + {1'b0, dropped_added};

    wire [31:0] step_count_next = step_count + {15'd0, steps_added};
    wire [15:0] last_commit_next = status_take ? bundle_commit : last_commit;
    wire [10:0] last_residents_next = status_take ? bundle_residents : last_residents;
    wire [11:0] last_departures_next = status_take ? bundle_departures : last_departures;
    wire        overflow_next = overflow_kept | (status_take & bundle_overflow);
    wire [15:0] dropped_next = dropped_sum[16] ? 16'hffff : dropped_sum[15:0];

    always @(posedge fclk) begin
        if (!hresetn) begin
            step_count <= 32'd0;
            last_commit <= 16'd0;
            last_residents <= 11'd0;
            last_departures <= 12'd0;
            overflow <= 1'b0;
            dropped <= 16'd0;
        end else begin
            step_count <= step_count_next;
            last_commit <= last_commit_next;
            last_residents <= last_residents_next;
            last_departures <= last_departures_next;
            overflow <= overflow_next;
            dropped <= dropped_next;
        end
    end

    // -----------------------------------------------------------------------
    // Read data
    // -----------------------------------------------------------------------

    // Read data is registered at the end of the address phase from the
    // values that the registers take on that edge, so a read right after a
    // write returns the written value. LINK shows a COMMIT in its data phase
    // as already sent.
    wire [15:0] count_next = commit_count + {15'd0, commit};

    reg  [31:0] read_value;
    reg  [31:0] read_data;

    always @* begin
        case (index)
            INDEX_ID:          read_value = BLOCK_ID;
            INDEX_PARAMS:      read_value = PARAMETERS;
            INDEX_ORIGIN_X:    read_value = {12'd0, origin_x_next};
            INDEX_ORIGIN_Y:    read_value = {12'd0, origin_y_next};
            INDEX_ORIGIN_Z:    read_value = {12'd0, origin_z_next};
            INDEX_LENGTH_X:    read_value = {12'd0, length_x_next};
            INDEX_LENGTH_Y:    read_value = {12'd0, length_y_next};
            INDEX_LENGTH_Z:    read_value = {12'd0, length_z_next};
            INDEX_RECIP_X:     read_value = {8'd0, recip_x_next};
            INDEX_RECIP_Y:     read_value = {8'd0, recip_y_next};
            INDEX_RECIP_Z:     read_value = {8'd0, recip_z_next};
            INDEX_LINK:        read_value = {count_next, 14'd0, held | commit, busy_now};
            INDEX_STEP_COUNT:  read_value = step_count_next;
            INDEX_LAST_COMMIT: read_value = {16'd0, last_commit_next};
            INDEX_LAST_COUNTS: read_value = {4'd0, last_departures_next, 5'd0, last_residents_next};
            INDEX_ERRORS:      read_value = {31'd0, overflow_next};
            INDEX_DROPPED:     read_value = {16'd0, dropped_next};
            default:           read_value = 32'd0;
        endcase
    end

    always @(posedge fclk) begin
        if (!hresetn) begin
            read_data <= 32'd0;
        end else begin
            read_data <= read_start ? read_value : 32'd0;
        end
    end

    assign hrdata = read_data;

endmodule
