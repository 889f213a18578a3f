// ---------------------------------------------------------------------------
// cse_migrate.v : face pairing, face FIFOs and egress
// ---------------------------------------------------------------------------

module cse_migrate #(
    parameter FLIGHT_BEATS = 6
) (
    input          clk,
    input          core_reset,
    input          test_enable,
    input  [1:0]   accept_keep,
    input  [1:0]   class_valid,
    input  [1:0]   dep_valid,
    input  [5:0]   dep_face,
    input  [255:0] dep_data,
    input          dep_last,
    output         space_ok,
    output         eg_valid,
    input          eg_ready,
    output [127:0] eg_data,
    output [2:0]   eg_face
);

    function integer bits_for;
        input integer value;
        integer rest;
        begin
            bits_for = 1;
            rest = value >> 1;
            while (rest > 0) begin
                bits_for = bits_for + 1;
                rest = rest >> 1;
            end
        end
    endfunction

    // A beat can still be taken in the cycle that a state change happens and
    // in the two cycles that space_ok and in_ready need to follow it. Each
    // beat adds at most one word to the demand of any face, so three words of
    // every face FIFO are kept back.
    localparam FACE_WORDS   = 10;
    localparam LAG_BEATS    = 3;
    localparam CREDIT_LIMIT = FACE_WORDS - LAG_BEATS;
    localparam FLIGHT_BITS  = bits_for(2 * FLIGHT_BEATS + 2 * LAG_BEATS);

    integer step;

    // -----------------------------------------------------------------------
    // Lanes of the classified beat
    // -----------------------------------------------------------------------

    wire [127:0] lane0 = dep_data[127:0];
    wire [127:0] lane1 = dep_data[255:128];
    wire         valid0 = dep_valid[0];
    wire         valid1 = dep_valid[1];
    wire [2:0]   face0 = dep_face[2:0];
    wire [2:0]   face1 = dep_face[5:3];
    wire         same_face = valid0 & valid1 & (face0 == face1);

    // -----------------------------------------------------------------------
    // Word forming
    // -----------------------------------------------------------------------

    wire [767:0] pair_flat;

    // Face tables padded to eight entries, so that a 3-bit face index never
    // reads past the end and the reference model holds no unknown value.
    wire [1023:0] pair_table = {256'd0, pair_flat};
    wire [5:0]   pair_valid;
    wire [5:0]   flush_pending;

    wire [7:0]   pair_valid_wide = {2'b00, pair_valid};
    wire         paired0 = pair_valid_wide[face0];
    wire         paired1 = pair_valid_wide[face1];

    // lowest face with a half to flush
    reg  [2:0]   flush_face;

    always @* begin
        flush_face = 3'd0;
        for (step = 5; step >= 0; step = step - 1) begin
            if (flush_pending[step]) begin
                flush_face = step[2:0];
            end
        end
    end

    // A waiting half is flushed only in a cycle without departures, so that
    // no arriving record can claim it in the same cycle.
    wire         flush_go = ~valid0 & ~valid1 & (|flush_pending);

    // word around lane 0, lane 1 alone or a flush
    wire         join_lanes = same_face & ~paired0;
    wire         word0 = same_face | (valid0 & paired0) | flush_go;
    wire [2:0]   word0_face = valid0 ? face0 : flush_face;
    wire [127:0] pair_a = pair_table[word0_face * 128 +: 128];
    wire [127:0] word0_low = join_lanes ? lane0 : pair_a;
    wire [127:0] word0_high = join_lanes ? lane1 : lane0;
    wire         word0_upper = ~flush_go;

    // word around lane 1 on a face of its own
    wire         word1 = valid1 & ~same_face & paired1;
    wire [127:0] pair_b = pair_table[face1 * 128 +: 128];

    // -----------------------------------------------------------------------
    // Write queue
    // -----------------------------------------------------------------------

    // Up to two words enter per cycle and one leaves. The queue never holds
    // more than four: it only grows while it is empty at the start of a
    // cycle, and each word beyond the first uses up a waiting half.
    reg  [1:0]    queue_read;
    reg  [1:0]    queue_write;
    reg  [2:0]    queue_count;
    wire [1023:0] queue_data;
    wire [11:0]   queue_face;
    wire [3:0]    queue_upper;

    wire          write_go = (queue_count != 3'd0);
    wire [1:0]    word1_slot = word0 ? queue_write + 2'd1 : queue_write;
    wire [1:0]    push_count = {1'b0, word0} + {1'b0, word1};

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : queue_slot
            reg  [255:0] data;
            reg  [2:0]   face;
            reg          upper;
            wire         word0_load = word0 & (queue_write == s);
            wire         word1_load = word1 & (word1_slot == s);
            wire         slot_clk;

            cse_clock_gate slot_gate (
                .clk         (clk),
                .enable      (word0_load | word1_load),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                if (word1_load) begin
                    data <= {lane1, pair_b};
                    face <= face1;
                    upper <= 1'b1;
                end else begin
                    data <= {word0_high, word0_low};
                    face <= word0_face;
                    upper <= word0_upper;
                end
            end

            assign queue_data[s * 256 +: 256] = data;
            assign queue_face[s * 3 +: 3] = face;
            assign queue_upper[s] = upper;
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_read <= queue_read + {1'b0, write_go};
            queue_write <= queue_write + push_count;
            queue_count <= queue_count + {1'b0, push_count} - {2'b00, write_go};
        end
    end

    // -----------------------------------------------------------------------
    // Macro port
    // -----------------------------------------------------------------------

    wire [5:0]   nonempty;
    wire [35:0]  head_flat;
    wire [35:0]  tail_flat;
    wire [7:0]   nonempty_table = {2'b00, nonempty};
    wire [47:0]  head_table = {12'd0, head_flat};
    wire [47:0]  tail_table = {12'd0, tail_flat};
    reg  [63:0]  word_upper;
    reg  [2:0]   last_face;

    reg  [2:0]   read_face;
    reg          read_found;
    reg  [2:0]   candidate;

    // round robin after the last face served
    always @* begin
        read_face = last_face;
        read_found = 1'b0;
        candidate = last_face;
        for (step = 0; step < 6; step = step + 1) begin
            candidate = (candidate == 3'd5) ? 3'd0 : candidate + 3'd1;
            if (!read_found && nonempty_table[candidate]) begin
                read_face = candidate;
                read_found = 1'b1;
            end
        end
    end

    reg          read_pending;
    reg          read_upper;
    reg  [2:0]   read_source;
    reg  [2:0]   buffer_count;

    // Room for a whole word even if no record leaves meanwhile.
    wire         buffer_room = read_pending ? (buffer_count == 3'd0) : (buffer_count <= 3'd2);
    wire         read_go = ~write_go & read_found & buffer_room;

    wire [2:0]   write_face = queue_face[queue_read * 3 +: 3];
    wire [5:0]   write_addr = tail_table[write_face * 6 +: 6];
    wire [5:0]   read_addr = head_table[read_face * 6 +: 6];

    wire         ram_ce = ~core_reset & (write_go | read_go);
    wire         ram_we = write_go;
    wire [5:0]   ram_addr = write_go ? write_addr : read_addr;
    wire [255:0] ram_rdata;

    // The macro clock opens for a queued word or for a face with words and
    // room in the egress buffer. Both come from registers, without the
    // round robin, so that the enable settles early in the cycle.
    wire         ram_clock_enable = write_go | ((|nonempty) & buffer_room);

    cse_sram_64x256 fifo_ram (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (ram_clock_enable),
        .ce           (ram_ce),
        .we           (ram_we),
        .addr         (ram_addr),
        .wdata        (queue_data[queue_read * 256 +: 256]),
        .rdata        (ram_rdata)
    );

    // One gate for the whole table, since a write sets a single bit.
    wire         upper_clk;

    cse_clock_gate upper_gate (
        .clk         (clk),
        .enable      (write_go),
        .test_enable (test_enable),
        .gated_clk   (upper_clk)
    );

    always @(posedge upper_clk) begin
        word_upper[write_addr] <= queue_upper[queue_read];
    end

    always @(posedge clk) begin
        if (core_reset) begin
            last_face <= 3'd0;
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_go;
            if (read_go) begin
                last_face <= read_face;
            end
        end
    end

    // Each face looks up its head word's upper flag from registers, in
    // parallel with the round robin, which then only selects one of six.
    wire [5:0]   head_upper;

    always @(posedge clk) begin
        if (read_go) begin
            read_upper <= head_upper[read_face];
            read_source <= read_face;
        end
    end

    // -----------------------------------------------------------------------
    // Credit
    // -----------------------------------------------------------------------

    // Records accepted at the input and not yet classified. Any of them can
    // go to any face, so each face keeps room for all of them: half of them
    // rounded down where an open half waits for a partner, rounded up
    // otherwise.
    reg  [FLIGHT_BITS-1:0] flight;
    reg                    space_ok_reg;
    wire [5:0]             face_fits;

    wire [FLIGHT_BITS-1:0] flight_floor = flight >> 1;
    wire [FLIGHT_BITS-1:0] flight_ceil = (flight >> 1) + {{(FLIGHT_BITS-1){1'b0}}, flight[0]};
    wire [FLIGHT_BITS-1:0] flight_out = {{(FLIGHT_BITS-1){1'b0}}, class_valid[0]} + {{(FLIGHT_BITS-1){1'b0}}, class_valid[1]};

    // The accepted keeps come from the input ports late in the cycle, so
    // they only select among sums formed from registers.
    wire [FLIGHT_BITS-1:0] flight_base = flight - flight_out;
    wire [FLIGHT_BITS-1:0] flight_one = flight_base + {{(FLIGHT_BITS-1){1'b0}}, 1'b1};
    wire [FLIGHT_BITS-1:0] flight_two = flight_base + {{(FLIGHT_BITS-2){1'b0}}, 2'd2};

    always @(posedge clk) begin
        if (core_reset) begin
            flight <= {FLIGHT_BITS{1'b0}};
            space_ok_reg <= 1'b0;
        end else begin
            flight <= (&accept_keep) ? flight_two : ((|accept_keep) ? flight_one : flight_base);
            space_ok_reg <= &face_fits;
        end
    end

    assign space_ok = space_ok_reg;

    // -----------------------------------------------------------------------
    // Per-face state
    // -----------------------------------------------------------------------

    // The head pointers share one gate on read_go. The face that is read
    // comes out of the round robin, too late for a gate of each face.
    wire         head_clk;

    cse_clock_gate head_gate (
        .clk         (clk),
        .enable      (core_reset | read_go),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    genvar g;

    generate
        for (g = 0; g < 6; g = g + 1) begin : face_state
            localparam [2:0] CODE = g;
            localparam [5:0] FIRST = FACE_WORDS * g;
            localparam [5:0] LAST = FACE_WORDS * g + FACE_WORDS - 1;

            reg  [127:0] pair_data;
            reg          pair_full;
            reg          flush_wait;
            reg  [3:0]   words;
            reg  [3:0]   stored;
            reg          has_words;
            reg  [5:0]   head;
            reg  [5:0]   tail;

            wire hit0 = valid0 & (face0 == CODE);
            wire hit1 = valid1 & (face1 == CODE);
            wire fill0 = hit0 & ~paired0 & ~same_face;
            wire fill1 = hit1 & (same_face ? paired0 : ~paired1);
            wire flushed = flush_go & (flush_face == CODE);
            wire reserve = (hit0 & hit1) | ((hit0 ^ hit1) & ~pair_full);
            wire freed = read_go & (read_face == CODE);
            wire written = write_go & (write_face == CODE);
            wire full_next = ~flushed & (pair_full ^ hit0 ^ hit1);

            wire [FLIGHT_BITS-1:0] flight_words = (pair_full & ~flush_wait) ? flight_floor : flight_ceil;
            wire [FLIGHT_BITS+3:0] demand = {{FLIGHT_BITS{1'b0}}, words} + {4'd0, flight_words};
            wire pair_clk;
            wire tail_clk;

            cse_clock_gate pair_gate (
                .clk         (clk),
                .enable      (fill0 | fill1),
                .test_enable (test_enable),
                .gated_clk   (pair_clk)
            );

            always @(posedge pair_clk) begin
                pair_data <= fill0 ? lane0 : lane1;
            end

            // words: stored, queued and waiting halves; stored: in the macro
            always @(posedge clk) begin
                if (core_reset) begin
                    pair_full <= 1'b0;
                    flush_wait <= 1'b0;
                    words <= 4'd0;
                    stored <= 4'd0;
                    has_words <= 1'b0;
                end else begin
                    pair_full <= full_next;
                    flush_wait <= full_next & (dep_last | (flush_wait & ~hit0 & ~hit1));
                    words <= words + {3'd0, reserve} - {3'd0, freed};
                    if (written) begin
                        stored <= stored + 4'd1;
                    end
                    if (freed) begin
                        stored <= stored - 4'd1;
                    end
                    if (written) begin
                        has_words <= 1'b1;
                    end else if (freed) begin
                        has_words <= (stored != 4'd1);
                    end
                end
            end

            // FIFO pointers
            cse_clock_gate tail_gate (
                .clk         (clk),
                .enable      (core_reset | written),
                .test_enable (test_enable),
                .gated_clk   (tail_clk)
            );

            always @(posedge tail_clk) begin
                if (core_reset) begin
                    tail <= FIRST;
                end else begin
                    tail <= (tail == LAST) ? FIRST : tail + 6'd1;
                end
            end

            always @(posedge head_clk) begin
                if (core_reset) begin
                    head <= FIRST;
                end else if (read_face == CODE) begin
                    head <= (head == LAST) ? FIRST : head + 6'd1;
                end
            end

            assign pair_flat[g * 128 +: 128] = pair_data;
            assign pair_valid[g] = pair_full;
            assign flush_pending[g] = flush_wait;
            // A flag of its own starts the round robin from a register.
            assign nonempty[g] = has_words;
            assign head_flat[g * 6 +: 6] = head;
            assign head_upper[g] = word_upper[head];
            assign tail_flat[g * 6 +: 6] = tail;
            assign face_fits[g] = (demand <= CREDIT_LIMIT);
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Egress buffer and output register
    // -----------------------------------------------------------------------

    wire [511:0] buffer_data;
    wire [11:0]  buffer_face;
    reg  [1:0]   buffer_read;
    reg  [1:0]   buffer_write;

    reg          eg_valid_reg;
    reg  [127:0] eg_data_reg;
    reg  [2:0]   eg_face_reg;

    wire [1:0]   arrivals = ~read_pending ? 2'd0 : (read_upper ? 2'd2 : 2'd1);

    // eg_ready has little of the cycle left inside the block, so every
    // register and gate enable that it steers is formed from registers for
    // both of its values, and eg_ready selects last.
    wire         have_record = (buffer_count != 3'd0);
    wire [2:0]   count_kept = buffer_count + {1'b0, arrivals};
    wire [2:0]   count_taken = count_kept - 3'd1;
    wire [1:0]   read_next = buffer_read + 2'd1;
    wire         take_stay = have_record & ~eg_valid_reg;
    wire [2:0]   count_ready = have_record ? count_taken : count_kept;
    wire [2:0]   count_stay = take_stay ? count_taken : count_kept;
    wire [1:0]   read_ready = have_record ? read_next : buffer_read;
    wire [1:0]   read_stay = take_stay ? read_next : buffer_read;
    wire         take_record = eg_ready ? have_record : take_stay;
    wire         valid_next = eg_ready ? have_record : (eg_valid_reg | have_record);
    wire [1:0]   upper_slot = buffer_write + 2'd1;

    // read data registered straight from the macro
    generate
        for (s = 0; s < 4; s = s + 1) begin : buffer_slot
            reg  [127:0] data;
            reg  [2:0]   face;
            wire         lower_load = read_pending & (buffer_write == s);
            wire         upper_load = read_pending & read_upper & (upper_slot == s);
            wire         slot_clk;

            cse_clock_gate slot_gate (
                .clk         (clk),
                .enable      (lower_load | upper_load),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                data <= upper_load ? ram_rdata[255:128] : ram_rdata[127:0];
                face <= read_source;
            end

            assign buffer_data[s * 128 +: 128] = data;
            assign buffer_face[s * 3 +: 3] = face;
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            buffer_read <= 2'd0;
            buffer_write <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            buffer_read <= eg_ready ? read_ready : read_stay;
            buffer_write <= buffer_write + arrivals;
            buffer_count <= eg_ready ? count_ready : count_stay;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            eg_valid_reg <= 1'b0;
        end else begin
            eg_valid_reg <= valid_next;
        end
    end

    // A clock gate checks its enable at its own clock pin, which the tree
    // reaches up to 90 ps before the registers, and eg_ready has 220 ps
    // inside the block. The gate therefore opens whenever a record waits,
    // and the register holds through its input multiplexer unless
    // take_record, with eg_ready, loads it.
    wire         egress_clk;

    cse_clock_gate egress_gate (
        .clk         (clk),
        .enable      (have_record),
        .test_enable (test_enable),
        .gated_clk   (egress_clk)
    );

    always @(posedge egress_clk) begin
        if (take_record) begin
            eg_data_reg <= buffer_data[buffer_read * 128 +: 128];
        end
    end

    // The face tag is reset as well, so that no egress control output is
    // unknown between reset and the first record.
    always @(posedge clk) begin
        if (core_reset) begin
            eg_face_reg <= 3'd0;
        end else if (take_record) begin
            eg_face_reg <= buffer_face[buffer_read * 3 +: 3];
        end
    end

    assign eg_valid = eg_valid_reg;
    assign eg_data = eg_data_reg;
    assign eg_face = eg_face_reg;

endmodule
