// ---------------------------------------------------------------------------
// cse_migrate_tb.sv : migration unit testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module cse_migrate_tb;

    parameter FLIGHT = 6;

    // -----------------------------------------------------------------------
    // Clock, reset and the block around the unit
    // -----------------------------------------------------------------------

    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    reg          core_reset;
    reg          in_valid;
    reg  [1:0]   in_keep;
    reg  [1:0]   in_depart;
    reg  [5:0]   in_face;
    reg  [255:0] in_data;
    reg          in_last;
    reg          in_ready;
    reg          eg_ready;
    reg          hold_input;
    integer      gap_left;
    integer      min_gap;
    integer      gap_spread;

    wire         space_ok;
    wire         eg_valid;
    wire [127:0] eg_data;
    wire [2:0]   eg_face;

    wire         transfer = in_valid & in_ready;
    wire [1:0]   accept_keep = transfer ? in_keep : 2'b00;

    // quantizer pipeline stand-in
    reg  [1:0]   stage_keep [0:FLIGHT-1];
    reg  [1:0]   stage_depart [0:FLIGHT-1];
    reg  [5:0]   stage_face [0:FLIGHT-1];
    reg  [255:0] stage_data [0:FLIGHT-1];
    reg          stage_last [0:FLIGHT-1];

    wire [1:0]   class_valid = stage_keep[FLIGHT-1];
    wire [1:0]   dep_valid = stage_keep[FLIGHT-1] & stage_depart[FLIGHT-1];
    wire [5:0]   dep_face = stage_face[FLIGHT-1];
    wire [255:0] dep_data = stage_data[FLIGHT-1];
    wire         dep_last = stage_last[FLIGHT-1];

    integer s;

    always @(posedge clk) begin
        if (core_reset) begin
            for (s = 0; s < FLIGHT; s = s + 1) begin
                stage_keep[s] <= 2'b00;
                stage_last[s] <= 1'b0;
            end
        end else begin
            stage_keep[0] <= accept_keep;
            stage_depart[0] <= in_depart;
            stage_face[0] <= in_face;
            stage_data[0] <= in_data;
            stage_last[0] <= transfer & in_last;
            for (s = 1; s < FLIGHT; s = s + 1) begin
                stage_keep[s] <= stage_keep[s-1];
                stage_depart[s] <= stage_depart[s-1];
                stage_face[s] <= stage_face[s-1];
                stage_data[s] <= stage_data[s-1];
                stage_last[s] <= stage_last[s-1];
            end
        end
    end

    // in_ready is a register that follows space_ok, low from the last beat
    // of a step until the step has drained
    always @(posedge clk) begin
        if (core_reset) begin
            in_ready <= 1'b0;
            gap_left <= 0;
        end else begin
            if (transfer && in_last) begin
                gap_left <= FLIGHT + 2 + min_gap + ($urandom % (gap_spread + 1));
            end else if (gap_left > 0) begin
                gap_left <= gap_left - 1;
            end
            in_ready <= space_ok & ~hold_input & ~(transfer & in_last) & (gap_left <= 1);
        end
    end

    cse_migrate #(
        .FLIGHT_BEATS (FLIGHT)
    ) dut (
        .clk         (clk),
        .core_reset  (core_reset),
        .test_enable (1'b0),
        .accept_keep (accept_keep),
        .class_valid (class_valid),
        .dep_valid   (dep_valid),
        .dep_face    (dep_face),
        .dep_data    (dep_data),
        .dep_last    (dep_last),
        .space_ok    (space_ok),
        .eg_valid    (eg_valid),
        .eg_ready    (eg_ready),
        .eg_data     (eg_data),
        .eg_face     (eg_face)
    );

    // -----------------------------------------------------------------------
    // Scoreboard
    // -----------------------------------------------------------------------

    logic [127:0] expected [6][$];
    integer       serial;
    integer       sent_total;
    integer       received_total;
    integer       errors;
    integer       queue_peak;
    integer       eg_mode;
    integer       eg_percent;
    integer       accepted_departures;

    integer       in_block;
    integer       lost_total;

    always @(posedge clk) begin
        if (transfer) begin
            accepted_departures = accepted_departures + (in_keep[0] & in_depart[0]) + (in_keep[1] & in_depart[1]);
            in_block = in_block + (in_keep[0] & in_depart[0]) + (in_keep[1] & in_depart[1]);
        end
        if (!core_reset && eg_valid && eg_ready) begin
            in_block = in_block - 1;
        end
    end

    integer lane;
    integer f;

    // records enter the expected order when they are classified
    always @(posedge clk) begin
        if (!core_reset) begin
            for (lane = 0; lane < 2; lane = lane + 1) begin
                if (dep_valid[lane]) begin
                    expected[dep_face[lane*3 +: 3]].push_back(dep_data[lane*128 +: 128]);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!core_reset && eg_valid && eg_ready) begin
            received_total = received_total + 1;
            if (expected[eg_face].size() == 0) begin
                $display("BENCH FAIL unexpected record %h on face %0d at %0t", eg_data, eg_face, $time);
                errors = errors + 1;
            end else if (expected[eg_face][0] !== eg_data) begin
                $display("BENCH FAIL face %0d got %h expected %h at %0t", eg_face, eg_data, expected[eg_face][0], $time);
                errors = errors + 1;
                void'(expected[eg_face].pop_front());
            end else begin
                void'(expected[eg_face].pop_front());
            end
        end
    end

    // egress ready patterns: 0 held low, 1 held high, 2 random
    always @(posedge clk) begin
        case (eg_mode)
            0: eg_ready <= 1'b0;
            1: eg_ready <= 1'b1;
            default: eg_ready <= (($urandom % 100) < eg_percent);
        endcase
    end

    // -----------------------------------------------------------------------
    // Internal bounds
    // -----------------------------------------------------------------------

    reg space_ok_before;

    always @(posedge clk) begin
        space_ok_before <= space_ok;
    end

    always @(posedge clk) begin
        if (!core_reset) begin
            if (dut.queue_count > queue_peak) begin
                queue_peak = dut.queue_count;
            end
            if (dut.queue_count > 4) begin
                $display("BENCH FAIL write queue holds %0d words at %0t", dut.queue_count, $time);
                errors = errors + 1;
            end
            if (dut.buffer_count > 4) begin
                $display("BENCH FAIL egress buffer holds %0d records at %0t", dut.buffer_count, $time);
                errors = errors + 1;
            end
            if (dut.flight > 2 * FLIGHT) begin
                $display("BENCH FAIL %0d records in flight at %0t", dut.flight, $time);
                errors = errors + 1;
            end
            if (in_ready && !space_ok_before) begin
                $display("BENCH FAIL in_ready without space_ok in the cycle before at %0t", $time);
                errors = errors + 1;
            end
        end
    end

    `define FACE_BOUND(N) \
        always @(posedge clk) begin \
            if (!core_reset && (dut.face_state[N].words > 10 || dut.face_state[N].stored > dut.face_state[N].words)) begin \
                $display("BENCH FAIL face %0d holds %0d words, %0d stored at %0t", N, dut.face_state[N].words, dut.face_state[N].stored, $time); \
                errors = errors + 1; \
            end \
        end

    `FACE_BOUND(0)
    `FACE_BOUND(1)
    `FACE_BOUND(2)
    `FACE_BOUND(3)
    `FACE_BOUND(4)
    `FACE_BOUND(5)

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------

    function [127:0] make_record(input integer face_code);
        make_record = {$urandom, $urandom, 29'd0, face_code[2:0], serial[31:0]};
        serial = serial + 1;
    endfunction

    // One beat; depart bit set with face code per lane, face 7 marks a resident.
    task automatic send_beat(input [1:0] keep, input integer face_lane0, input integer face_lane1, input bit last);
        in_keep = keep;
        in_depart = {(face_lane1 < 6), (face_lane0 < 6)};
        in_face = {face_lane1[2:0], face_lane0[2:0]};
        in_data = {make_record(face_lane1), make_record(face_lane0)};
        in_last = last;
        in_valid = 1'b1;
        sent_total = sent_total + ((keep[0] && face_lane0 < 6) ? 1 : 0) + ((keep[1] && face_lane1 < 6) ? 1 : 0);
        @(posedge clk);
        while (!in_ready) begin
            @(posedge clk);
        end
        #0.1;
        in_valid = 1'b0;
        in_last = 1'b0;
    endtask

    task automatic idle_cycles(input integer count);
        repeat (count) @(posedge clk);
        #0.1;
    endtask

    task automatic wait_step_end;
        @(posedge clk);
        while (gap_left > 1) begin
            @(posedge clk);
        end
        #0.1;
    endtask

    task automatic expect_drained(input integer limit, input string label);
        integer waited;
        integer pending;
        integer face_code;
        waited = 0;
        pending = 1;
        while (pending != 0 && waited < limit) begin
            @(posedge clk);
            waited = waited + 1;
            pending = in_block;
            for (face_code = 0; face_code < 6; face_code = face_code + 1) begin
                pending = pending + expected[face_code].size();
            end
        end
        #0.1;
        if (pending != 0) begin
            $display("BENCH FAIL %s: %0d records still in_block after %0d cycles", label, pending, limit);
            errors = errors + 1;
        end else begin
            $display("%s: drained in %0d cycles", label, waited);
        end
    endtask

    task automatic apply_core_reset;
        integer face_code;
        #0.1;
        core_reset = 1'b1;
        in_valid = 1'b0;
        idle_cycles(3);
        lost_total = lost_total + in_block;
        in_block = 0;
        for (face_code = 0; face_code < 6; face_code = face_code + 1) begin
            expected[face_code].delete();
        end
        core_reset = 1'b0;
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------

    integer beat;
    integer count;
    integer accepted_low;
    integer face_a;
    integer face_b;
    integer step_index;
    integer round;

    initial begin
        core_reset = 1'b1;
        in_valid = 1'b0;
        in_keep = 2'b00;
        in_depart = 2'b00;
        in_face = 6'd0;
        in_data = 256'd0;
        in_last = 1'b0;
        hold_input = 1'b0;
        serial = 0;
        sent_total = 0;
        accepted_departures = 0;
        in_block = 0;
        lost_total = 0;
        received_total = 0;
        errors = 0;
        queue_peak = 0;
        min_gap = 60;
        gap_spread = 40;
        eg_mode = 1;
        eg_percent = 100;
        idle_cycles(4);
        core_reset = 1'b0;
        idle_cycles(4);

        // odd departures per face, flushed after the last beat
        for (f = 0; f < 6; f = f + 1) begin
            for (count = 0; count < 2 * f + 1; count = count + 1) begin
                send_beat(2'b01, f, 7, 1'b0);
            end
        end
        send_beat(2'b11, 7, 7, 1'b1);
        expect_drained(120, "odd departures per face");

        // a lone record on each face with the last beat itself departing
        wait_step_end();
        send_beat(2'b11, 0, 1, 1'b0);
        send_beat(2'b11, 2, 3, 1'b0);
        send_beat(2'b10, 7, 4, 1'b1);
        expect_drained(120, "lone records and departing last beat");

        // two faces completed in one beat
        wait_step_end();
        send_beat(2'b01, 1, 7, 1'b0);
        send_beat(2'b01, 3, 7, 1'b0);
        send_beat(2'b11, 1, 3, 1'b0);
        send_beat(2'b11, 5, 5, 1'b0);
        send_beat(2'b10, 7, 5, 1'b0);
        send_beat(2'b11, 5, 2, 1'b1);
        expect_drained(120, "two faces in one beat");

        // six words in three cycles, egress held low
        wait_step_end();
        eg_mode = 0;
        queue_peak = 0;
        send_beat(2'b11, 0, 1, 1'b0);
        send_beat(2'b11, 2, 3, 1'b0);
        send_beat(2'b11, 4, 5, 1'b0);
        send_beat(2'b11, 0, 1, 1'b0);
        send_beat(2'b11, 2, 3, 1'b0);
        send_beat(2'b11, 4, 5, 1'b1);
        idle_cycles(20);
        $display("six words in three cycles: write queue peak %0d words", queue_peak);
        if (queue_peak != 4) begin
            $display("BENCH FAIL six-word burst peaked at %0d queued words, 4 expected", queue_peak);
            errors = errors + 1;
        end
        eg_mode = 1;
        expect_drained(120, "six words in three cycles");

        // each face filled while the egress is held low, records in flight
        for (f = 0; f < 6; f = f + 1) begin
            wait_step_end();
            eg_mode = 0;
            accepted_low = accepted_departures;
            fork
                begin
                    for (beat = 0; beat < 20; beat = beat + 1) begin
                        send_beat(2'b11, f, f, beat == 19);
                    end
                end
                begin
                    idle_cycles(200);
                    accepted_low = accepted_departures - accepted_low;
                    eg_mode = 1;
                end
            join
            $display("face %0d filled with the egress low: %0d records taken before the stall", f, accepted_low);
            expect_drained(400, "face filled while egress low");
        end

        // one face filled by odd records and single lanes, egress low
        wait_step_end();
        eg_mode = 0;
        fork
            begin
                for (beat = 0; beat < 30; beat = beat + 1) begin
                    send_beat(beat % 3 == 0 ? 2'b01 : 2'b11, 2, beat % 2 ? 2 : 7, beat == 29);
                end
            end
            begin
                idle_cycles(150);
                eg_mode = 2;
                eg_percent = 30;
            end
        join
        eg_mode = 1;
        expect_drained(400, "single lanes to one face, egress low");

        // random traffic with random egress stalls and core resets
        for (round = 0; round < 12; round = round + 1) begin
            eg_mode = 2;
            eg_percent = (round % 4 == 0) ? 5 : 20 + 20 * (round % 4);
            min_gap = (round % 3 == 0) ? 0 : 40;
            gap_spread = 30;
            for (step_index = 0; step_index < 6; step_index = step_index + 1) begin
                wait_step_end();
                count = 5 + ($urandom % 60);
                for (beat = 0; beat < count; beat = beat + 1) begin
                    face_a = (($urandom % 100) < 50) ? $urandom % 6 : 7;
                    face_b = (($urandom % 100) < 50) ? (round % 2 ? face_a % 6 : $urandom % 6) : 7;
                    send_beat($urandom % 4, face_a, face_b, beat == count - 1);
                    if (($urandom % 8) == 0) begin
                        idle_cycles($urandom % 4);
                    end
                end
            end
            if (round % 4 == 3) begin
                idle_cycles($urandom % 20);
                apply_core_reset();
            end
        end
        eg_mode = 1;
        wait_step_end();
        expect_drained(2000, "random traffic");

        // steps back to back, so that next-step records meet waiting flushes
        min_gap = -(FLIGHT + 2);
        gap_spread = 0;
        for (step_index = 0; step_index < 200; step_index = step_index + 1) begin
            count = 1 + ($urandom % 3);
            for (beat = 0; beat < count; beat = beat + 1) begin
                face_a = (($urandom % 100) < 60) ? $urandom % 6 : 7;
                face_b = (($urandom % 100) < 60) ? $urandom % 6 : 7;
                send_beat($urandom % 4, face_a, face_b, beat == count - 1);
            end
        end
        min_gap = 40;
        gap_spread = 30;
        wait_step_end();
        expect_drained(400, "steps back to back");

        $display("records accepted %0d, received %0d, lost to core resets %0d, errors %0d", accepted_departures, received_total, lost_total, errors);
        if (accepted_departures != received_total + lost_total) begin
            $display("BENCH FAIL record count does not balance");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #400000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
