// ---------------------------------------------------------------------------
// cse_cdc.v : configuration and status handshakes
// ---------------------------------------------------------------------------

module cse_cdc (
    input          fclk,
    input          hresetn,
    input          commit,
    input  [203:0] working,
    output         busy,
    output         held,
    output [15:0]  commit_count,
    output         status_take,
    output [72:0]  status_bundle,
    input          clk,
    input          core_reset,
    input          test_enable,
    output         cfg_valid,
    output [203:0] cfg_set,
    output [15:0]  cfg_commit_id,
    input          step_done,
    input  [15:0]  step_commit_id,
    input  [10:0]  step_residents,
    input  [11:0]  step_departures,
    input          step_overflow,
    input  [15:0]  step_dropped
);

    // -----------------------------------------------------------------------
    // Synchronizers
    // -----------------------------------------------------------------------

    reg  config_request;
    reg  config_ack;
    reg  core_valid;
    reg  status_request;
    reg  status_ack;

    wire config_request_sync;
    wire config_ack_sync;
    wire core_valid_sync;
    wire status_request_sync;
    wire status_ack_sync;

    cse_sync config_request_to_core (
        .clk (clk),
        .d   (config_request),
        .q   (config_request_sync)
    );

    cse_sync config_ack_to_fabric (
        .clk (fclk),
        .d   (config_ack),
        .q   (config_ack_sync)
    );

    cse_sync core_valid_to_fabric (
        .clk (fclk),
        .d   (core_valid),
        .q   (core_valid_sync)
    );

    cse_sync status_request_to_fabric (
        .clk (fclk),
        .d   (status_request),
        .q   (status_request_sync)
    );

    cse_sync status_ack_to_core (
        .clk (clk),
        .d   (status_ack),
        .q   (status_ack_sync)
    );

    // -----------------------------------------------------------------------
    // Configuration, fabric side
    // -----------------------------------------------------------------------

    reg  [207:0] config_hold;
    reg          resend_armed;
    reg          held_reg;
    reg  [15:0]  count_reg;

    wire         link_idle = ~config_request & ~config_ack_sync;

    // A resend is armed one cycle ahead and BUSY covers that cycle, so a
    // COMMIT cannot pass its address phase while the resend goes out. A
    // COMMIT already in its data phase replaces the resend.
    wire         arm = held_reg & link_idle & ~resend_armed & ~commit & ~core_valid_sync;
    wire         resend = resend_armed & ~commit;

    // No reset: COMMIT is refused while a transfer is open, so the hold
    // register loads only while the request and the acknowledge are low.
    always @(posedge fclk) begin
        if (commit) begin
            config_hold <= {count_reg + 16'd1, working[191:0]};
        end
    end

    always @(posedge fclk) begin
        if (!hresetn) begin
            config_request <= 1'b0;
            resend_armed <= 1'b0;
            held_reg <= 1'b0;
            count_reg <= 16'd0;
        end else begin
            config_request <= (config_request & ~config_ack_sync) | commit | resend;
            resend_armed <= arm;
            held_reg <= held_reg | commit;
            count_reg <= count_reg + {15'd0, commit};
        end
    end

    assign busy = config_request | config_ack_sync | resend_armed;
    assign held = held_reg;
    assign commit_count = count_reg;

    // -----------------------------------------------------------------------
    // Configuration, core side
    // -----------------------------------------------------------------------

    reg  [207:0] pending_set;
    wire         pending_clk;

    wire         config_take = config_request_sync & ~config_ack;

    // The set is taken through a clock gate that the synchronized request
    // opens, which the crossing's qualified scheme allows for.
    cse_clock_gate pending_gate (
        .clk         (clk),
        .enable      (config_take),
        .test_enable (test_enable),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        pending_set <= config_hold;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            config_ack <= 1'b0;
            core_valid <= 1'b0;
        end else begin
            config_ack <= config_request_sync;
            core_valid <= core_valid | config_take;
        end
    end

    assign cfg_valid = core_valid;
    // Bits 203:192 of the set carry nothing and read 0.
    assign cfg_set = {12'd0, pending_set[191:0]};
    assign cfg_commit_id = pending_set[207:192];

    // -----------------------------------------------------------------------
    // Status, core side
    // -----------------------------------------------------------------------

    reg  [16:0] total_steps;
    reg  [15:0] total_commit;
    reg  [10:0] total_residents;
    reg  [11:0] total_departures;
    reg         total_overflow;
    reg  [15:0] total_dropped;
    reg  [72:0] status_hold;
    wire        status_clk;

    wire        status_send = (total_steps != 17'd0) & ~status_request & ~status_ack_sync;

    // Steps and drops saturate, so a long fabric reset never wraps a total
    // back to zero.
    wire [16:0] steps_kept = status_send ? 17'd0 : total_steps;
    wire [17:0] steps_sum = {1'b0, steps_kept} + {17'd0, step_done};
    wire [15:0] dropped_kept = status_send ? 16'd0 : total_dropped;
    wire [15:0] dropped_added = step_done ? step_dropped : 16'd0;
    wire [16:0] dropped_sum = {1'b0, dropped_kept} + {1'b0, dropped_added};

    // No reset: loads only while the request and the acknowledge are low.
    cse_clock_gate status_gate (
        .clk         (clk),
        .enable      (status_send),
        .test_enable (test_enable),
        .gated_clk   (status_clk)
    );

    always @(posedge status_clk) begin
        status_hold <= {total_steps, total_commit, total_residents, total_departures, total_overflow, total_dropped};
    end

    always @(posedge clk) begin
        if (core_reset) begin
            status_request <= 1'b0;
            total_steps <= 17'd0;
            total_commit <= 16'd0;
            total_residents <= 11'd0;
            total_departures <= 12'd0;
            total_overflow <= 1'b0;
            total_dropped <= 16'd0;
        end else begin
            status_request <= status_send | (status_request & ~status_ack_sync);
            total_steps <= steps_sum[17] ? 17'h1ffff : steps_sum[16:0];
            total_overflow <= (total_overflow & ~status_send) | (step_done & step_overflow);
            total_dropped <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
            if (step_done) begin
                total_commit <= step_commit_id;
                total_residents <= step_residents;
                total_departures <= step_departures;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Status, fabric side
    // -----------------------------------------------------------------------

    // The acknowledge has no reset and clears itself once the request has
    // fallen. After a fabric reset it therefore still marks a bundle that
    // was taken before the reset, which is not taken a second time.
    always @(posedge fclk) begin
        status_ack <= status_request_sync & (status_ack | hresetn);
    end

    assign status_take = status_request_sync & ~status_ack & hresetn;
    assign status_bundle = status_hold;

endmodule
