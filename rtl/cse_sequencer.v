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
    output wire         clear,

    // step status
    output reg          step_done,
    output wire [15:0]  step_commit_id,
    output wire [10:0]  step_residents,
    output reg  [11:0]  step_departures,
    output wire         step_overflow,
    output reg  [15:0]  step_dropped
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] INTAKE  = 3'd1;
    localparam [2:0] PREFIX  = 3'd2;
    localparam [2:0] SCATTER = 3'd3;
    localparam [2:0] DRAIN   = 3'd4;

    reg  [2:0] phase;
    reg        busy;
    reg  [5:0] last_beat;
    wire       in_transfer = in_valid & in_ready;
    wire       next_busy = busy ? ~last_transfer : (in_transfer & in_last);

    // -----------------------------------------------------------------------
    // Input ready
    // -----------------------------------------------------------------------

    // Computed from the synchronizer output, so that in_ready falls in the
    // same cycle as the core enters reset.
    always @(posedge clk) begin
        if (reset_early) begin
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
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (in_transfer) begin
                        phase <= INTAKE;
                    end
                end
                INTAKE: begin
                    if (last_beat[5]) begin
                        phase <= PREFIX;
                    end
                end
                PREFIX: begin
                    if (prefix_done) begin
                        phase <= SCATTER;
                    end
                end
                SCATTER: begin
                    if (writes_done) begin
                        phase <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (last_transfer) begin
                        phase <= IDLE;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    wire next_intake = (phase == IDLE) | ((phase == INTAKE) & ~last_beat[5]);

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
    assign drain_go = writes_done & ((phase == SCATTER) | (phase == DRAIN));

    always @(posedge clk) begin
        if (reset) begin
            step_done <= 1'b0;
        end else begin
            step_done <= last_transfer;
        end
    end

    assign clear = reset | step_done;

    // -----------------------------------------------------------------------
    // Active configuration
    // -----------------------------------------------------------------------

    // The pending set is copied in every cycle without a running step, so a
    // step keeps the set that was pending at its first input transfer. The
    // quantizer lanes hold their own copies of the geometry.
    reg  [15:0] active_commit;
    wire        set_clk;

    assign cfg_load = (phase == IDLE);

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
    wire [16:0] dropped_sum = {1'b0, step_dropped} + {15'd0, new_dropped[1]} + {15'd0, new_dropped[0]};
    wire [12:0] departure_sum = {1'b0, step_departures} + {12'd0, new_departing[1]} + {12'd0, new_departing[0]};

    assign update_valid = intake_mode ? {keep1, keep0} : lane_valid;
    assign class_valid = lane_valid & {2{intake_mode}};
    assign class_last = last_beat[4];

    always @(posedge clk) begin
        if (clear) begin
            resident_count <= 11'd0;
        end else begin
            resident_count <= resident_count + {10'd0, keep1} + {10'd0, keep0};
        end
    end

    // The counts trail the lanes by a cycle, which the step end never sees.
    always @(posedge clk) begin
        if (clear) begin
            new_dropped <= 2'b00;
            new_departing <= 2'b00;
            step_departures <= 12'd0;
            step_dropped <= 16'd0;
        end else begin
            new_dropped <= dropped;
            new_departing <= departing;
            step_departures <= departure_sum[12] ? 12'hfff : departure_sum[11:0];
            step_dropped <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
        end
    end

    assign step_commit_id = active_commit;
    assign step_residents = resident_count;
    assign step_overflow = |step_dropped;

endmodule
