// ---------------------------------------------------------------------------
// cse_sequencer.v : step phases, input ready and step status
// ---------------------------------------------------------------------------

module cse_sequencer (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_early,
    input  wire         test_enable,

    // integrator input
    input  wire         in_valid,
    input  wire         in_last,
    output reg          in_ready,
    input  wire         space_ok,

    // configuration
    input  wire         cfg_valid,
    input  wire [15:0]  cfg_commit_id,
    output wire         cfg_load,

    // quantizer output
    input  wire [1:0]   lane_valid,
    input  wire [1:0]   lane_depart,
    output wire [1:0]   update_valid,
    output wire [1:0]   class_valid,
    output wire         class_last,
    output reg  [10:0]  resident_count,
    output reg          intake_mode,
    output reg  [1:0]   select_intake,

    // phase hand-over
    output wire         prefix_start,
    input  wire         prefix_done,
    input  wire         writes_done,
    output wire         drain_go,
    input  wire         last_transfer,
    output reg  [1:0]   clear,

    // step status
    output reg          step_done,
    output wire [15:0]  step_commit_id,
    output wire [10:0]  step_residents,
    output reg  [11:0]  step_departures,
    output wire         step_overflow,
    output reg  [15:0]  step_dropped
);

    // One-hot phase
    reg        idle;
    reg        intake;
    reg        prefix;
    reg        scatter;
    reg        drain;
    reg        busy;
    reg  [5:0] last_beat;
    wire       in_transfer = in_valid & in_ready;
    wire       next_busy = busy ? ~step_done : (in_transfer & in_last);

    // -----------------------------------------------------------------------
    // Input ready
    // -----------------------------------------------------------------------

    // Cleared from the synchronizer output, so that in_ready falls in the
    // same cycle as the core enters reset, and held with the core's reset.
    always @(posedge clk) begin
        if (reset_early || reset) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= cfg_valid & space_ok & ~next_busy;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
        end else begin
            busy <= next_busy;
        end
    end

    // -----------------------------------------------------------------------
    // Phases
    // -----------------------------------------------------------------------

    // The beat with in_last leaves the quantizers four cycles after the
    // input register and reaches the counter update one cycle later. The
    // prefix sum reads from the cycle after that update.
    always @(posedge clk) begin
        if (reset) begin
            last_beat <= 6'd0;
        end else begin
            last_beat <= {last_beat[4:0], in_transfer & in_last};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            idle <= 1'b1;
            intake <= 1'b0;
            prefix <= 1'b0;
            scatter <= 1'b0;
            drain <= 1'b0;
        end else begin
            idle <= (idle & ~in_transfer) | (drain & step_done);
            intake <= (idle & in_transfer) | (intake & ~last_beat[5]);
            prefix <= (intake & last_beat[5]) | (prefix & ~prefix_done);
            scatter <= (prefix & prefix_done) | (scatter & ~writes_done);
            drain <= (scatter & writes_done) | (drain & ~step_done);
        end
    end

    wire next_intake = idle | (intake & ~last_beat[5]);

    // One input select for each quantizer lane, so that each drives one
    // lane's input register only.
    always @(posedge clk) begin
        if (reset) begin
            intake_mode <= 1'b1;
            select_intake <= 2'b11;
        end else begin
            intake_mode <= next_intake;
            select_intake <= {2{next_intake}};
        end
    end

    assign prefix_start = last_beat[5];
    assign drain_go = writes_done & (scatter | drain);

    // The last transfer comes straight from fp_ready, so the phases, the
    // input ready and the clears take its registered copy, the step_done
    // pulse, and the step ends a cycle after the last transfer.
    always @(posedge clk) begin
        if (reset) begin
            step_done <= 1'b0;
        end else begin
            step_done <= last_transfer;
        end
    end

    // The step clear is a register of its own, one for the counter file and
    // one for the rest, equal to the core reset or a cycle after the
    // step_done pulse.
    always @(posedge clk) begin
        clear <= {2{reset_early | reset | step_done}};
    end

    // -----------------------------------------------------------------------
    // Active configuration
    // -----------------------------------------------------------------------

    // The pending set is copied in every cycle without a running step, so a
    // step keeps the set that was pending at its first input transfer. The
    // quantizer lanes hold their own copies of the geometry.
    reg  [15:0] active_commit;
    wire        set_clk;

    assign cfg_load = idle;

    cse_clock_gate set_gate (
        .clk         (clk),
        .enable      (cfg_load),
        .test_enable (test_enable),
        .gated_clk   (set_clk)
    );

    always @(posedge set_clk) begin
        active_commit <= cfg_commit_id;
    end

    // -----------------------------------------------------------------------
    // Resident index and counts
    // -----------------------------------------------------------------------

    wire [1:0] resident = lane_valid & ~lane_depart & {2{intake_mode}};
    wire [1:0] departing = lane_valid & lane_depart & {2{intake_mode}};
    wire       room_two = ~resident_count[10] & ~(&resident_count[9:0]);
    wire       keep0 = resident[0] & ~resident_count[10];
    wire       keep1 = resident[1] & (keep0 ? room_two : ~resident_count[10]);
    wire [1:0] dropped = resident & ~{keep1, keep0};
    reg  [1:0] new_dropped;
    reg  [1:0] new_departing;
    wire [4:0]  dropped_low = {1'b0, step_dropped[3:0]} + {3'd0, new_dropped[1] & new_dropped[0], new_dropped[1] ^ new_dropped[0]};
    wire [12:0] dropped_high = {1'b0, step_dropped[15:4]} + 13'd1;
    wire [12:0] departure_sum = {1'b0, step_departures} + {12'd0, new_departing[1]} + {12'd0, new_departing[0]};

    assign update_valid = intake_mode ? {keep1, keep0} : lane_valid;
    assign class_valid = lane_valid & {2{intake_mode}};
    assign class_last = last_beat[4];

    always @(posedge clk) begin
        if (clear[1]) begin
            resident_count <= 11'd0;
        end else begin
            resident_count <= resident_count + {10'd0, keep1} + {10'd0, keep0};
        end
    end

    // The counts trail the lanes by a cycle, which the step end never sees.
    always @(posedge clk) begin
        if (clear[1]) begin
            new_dropped <= 2'b00;
            new_departing <= 2'b00;
            step_departures <= 12'd0;
            step_dropped <= 16'd0;
        end else begin
            new_dropped <= dropped;
            new_departing <= departing;
            step_departures <= departure_sum[12] ? 12'hfff : departure_sum[11:0];
            if (dropped_low[4] && dropped_high[12]) begin
                step_dropped <= 16'hffff;
            end else begin
                step_dropped <= {dropped_low[4] ? dropped_high[11:0] : step_dropped[15:4], dropped_low[3:0]};
            end
        end
    end

    assign step_commit_id = active_commit;
    assign step_residents = resident_count;
    assign step_overflow = |step_dropped;

endmodule
