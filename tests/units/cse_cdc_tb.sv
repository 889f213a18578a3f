// ---------------------------------------------------------------------------
// cse_cdc_tb.sv : register and handshake unit testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module cse_cdc_tb;

    // -----------------------------------------------------------------------
    // Clocks and units
    // -----------------------------------------------------------------------

    reg clk = 1'b0;
    reg fclk = 1'b0;

    always #0.5 clk = ~clk;

    initial begin
        #0.37;
        forever #1.25 fclk = ~fclk;
    end

    reg          hresetn;
    reg          core_reset;
    reg          hsel;
    reg  [11:0]  haddr;
    reg  [1:0]   htrans;
    reg          hwrite;
    reg  [2:0]   hsize;
    reg  [31:0]  hwdata;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;

    reg          step_done;
    reg  [15:0]  step_commit_id;
    reg  [10:0]  step_residents;
    reg  [11:0]  step_departures;
    reg          step_overflow;
    reg  [15:0]  step_dropped;

    wire         commit;
    wire [203:0] working;
    wire         busy;
    wire         held;
    wire [15:0]  commit_count;
    wire         status_take;
    wire [72:0]  status_bundle;
    wire         cfg_valid;
    wire [203:0] cfg_set;
    wire [15:0]  cfg_commit_id;

    cse_ahb_regs #(
        .NUM_CELLS (128)
    ) u_regs (
        .fclk          (fclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hreadyout),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .commit        (commit),
        .working       (working),
        .busy          (busy),
        .held          (held),
        .commit_count  (commit_count),
        .status_take   (status_take),
        .status_bundle (status_bundle)
    );

    cse_cdc u_cdc (
        .fclk            (fclk),
        .hresetn         (hresetn),
        .commit          (commit),
        .working         (working),
        .busy            (busy),
        .held            (held),
        .commit_count    (commit_count),
        .status_take     (status_take),
        .status_bundle   (status_bundle),
        .clk             (clk),
        .core_reset      (core_reset),
        .test_enable     (1'b0),
        .cfg_valid       (cfg_valid),
        .cfg_set         (cfg_set),
        .cfg_commit_id   (cfg_commit_id),
        .step_done       (step_done),
        .step_commit_id  (step_commit_id),
        .step_residents  (step_residents),
        .step_departures (step_departures),
        .step_overflow   (step_overflow),
        .step_dropped    (step_dropped)
    );

    localparam [11:0] ADDR_ID          = 12'h000;
    localparam [11:0] ADDR_PARAMS      = 12'h004;
    localparam [11:0] ADDR_ORIGIN_X    = 12'h010;
    localparam [11:0] ADDR_ORIGIN_Y    = 12'h014;
    localparam [11:0] ADDR_ORIGIN_Z    = 12'h018;
    localparam [11:0] ADDR_LENGTH_X    = 12'h020;
    localparam [11:0] ADDR_RECIP_X     = 12'h030;
    localparam [11:0] ADDR_RECIP_Z     = 12'h038;
    localparam [11:0] ADDR_COMMIT      = 12'h040;
    localparam [11:0] ADDR_LINK        = 12'h044;
    localparam [11:0] ADDR_STEP_COUNT  = 12'h050;
    localparam [11:0] ADDR_LAST_COMMIT = 12'h054;
    localparam [11:0] ADDR_LAST_COUNTS = 12'h058;
    localparam [11:0] ADDR_ERRORS      = 12'h060;
    localparam [11:0] ADDR_DROPPED     = 12'h064;

    localparam [11:0] WORKING_ADDR [0:8] = '{12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038};

    integer errors = 0;

    task automatic fail(input string text);
        $display("BENCH FAIL %s at %0t", text, $time);
        errors = errors + 1;
    endtask

    // -----------------------------------------------------------------------
    // AHB-Lite master
    // -----------------------------------------------------------------------

    // A list of transfers is run with pipelined address and data phases.
    localparam MAX_TRANSFERS = 8;

    reg         list_write [0:MAX_TRANSFERS-1];
    reg  [11:0] list_addr [0:MAX_TRANSFERS-1];
    reg  [2:0]  list_size [0:MAX_TRANSFERS-1];
    reg  [1:0]  list_trans [0:MAX_TRANSFERS-1];
    reg  [31:0] list_wdata [0:MAX_TRANSFERS-1];
    reg         list_error [0:MAX_TRANSFERS-1];
    reg  [31:0] list_rdata [0:MAX_TRANSFERS-1];
    integer     list_length;

    task automatic list_clear;
        list_length = 0;
    endtask

    task automatic list_add(input bit write, input [11:0] addr, input [31:0] wdata, input [2:0] size = 3'b010, input [1:0] trans = 2'b10);
        list_write[list_length] = write;
        list_addr[list_length] = addr;
        list_size[list_length] = size;
        list_trans[list_length] = trans;
        list_wdata[list_length] = wdata;
        list_error[list_length] = 1'b0;
        list_rdata[list_length] = 32'd0;
        list_length = list_length + 1;
    endtask

    task automatic drive_address(input integer item);
        if (item < list_length) begin
            hsel = 1'b1;
            haddr = list_addr[item];
            htrans = list_trans[item];
            hwrite = list_write[item];
            hsize = list_size[item];
        end else begin
            hsel = 1'b0;
            htrans = 2'b00;
            haddr = 12'hfff;
            hwrite = 1'b0;
            hsize = 3'b000;
        end
    endtask

    task automatic list_run;
        integer presented;
        integer data_item;
        integer low_cycles;
        presented = 0;
        data_item = -1;
        low_cycles = 0;
        @(posedge fclk);
        #0.1;
        drive_address(presented);
        while (presented < list_length || data_item >= 0) begin
            @(posedge fclk);
            if (data_item >= 0) begin
                if (!hreadyout) begin
                    if (!hresp) begin
                        fail("wait state without ERROR");
                    end
                    low_cycles = low_cycles + 1;
                end else begin
                    list_error[data_item] = hresp;
                    list_rdata[data_item] = hrdata;
                    if (hresp && low_cycles != 1) begin
                        fail("ERROR response without exactly one low cycle");
                    end
                    if (!hresp && low_cycles != 0) begin
                        fail("OKAY after a low cycle");
                    end
                end
            end
            if (hreadyout) begin
                data_item = (presented < list_length && list_trans[presented][1]) ? presented : -1;
                if (presented < list_length) begin
                    presented = presented + 1;
                end
                low_cycles = 0;
            end
            #0.1;
            drive_address(presented);
            if (data_item >= 0) begin
                hwdata = list_wdata[data_item];
            end else begin
                hwdata = 32'hdead_beef;
            end
        end
    endtask

    task automatic write_reg(input [11:0] addr, input [31:0] data, input bit expect_error = 1'b0);
        list_clear();
        list_add(1'b1, addr, data);
        list_run();
        if (list_error[0] !== expect_error) begin
            fail($sformatf("write %h: response %b, expected %b", addr, list_error[0], expect_error));
        end
    endtask

    task automatic read_reg(input [11:0] addr, output [31:0] data);
        list_clear();
        list_add(1'b0, addr, 32'd0);
        list_run();
        if (list_error[0]) begin
            fail($sformatf("read %h: ERROR", addr));
        end
        data = list_rdata[0];
    endtask

    task automatic check_reg(input [11:0] addr, input [31:0] expected, input string label);
        reg [31:0] value;
        read_reg(addr, value);
        if (value !== expected) begin
            fail($sformatf("%s: register %h reads %h, expected %h", label, addr, value, expected));
        end
    endtask

    // -----------------------------------------------------------------------
    // Core side monitors
    // -----------------------------------------------------------------------

    // every set sent, with its commit count, since the start
    bit         sent_set [reg [207:0]];
    reg [191:0] model_working;
    integer     model_count;

    // The core may hold only a complete set that was committed.
    always @(posedge clk) begin
        if (cfg_valid) begin
            if (!sent_set.exists({cfg_commit_id, cfg_set[191:0]})) begin
                fail($sformatf("core holds commit %0d with a set never sent: %h", cfg_commit_id, cfg_set[191:0]));
            end
            if (cfg_set[203:192] !== 12'd0) begin
                fail("spare set bits not zero");
            end
        end
    end

    // Every bundle that the fabric takes must be one the core built.
    always @(posedge fclk) begin
        if (status_take) begin
            if (status_bundle[39:29] !== status_bundle[50:40] || status_bundle[28:17] !== {status_bundle[50:40], 1'b1}) begin
                fail($sformatf("mixed status bundle %h", status_bundle));
            end
        end
    end

    integer steps_done_count = 0;

    // Step fields are derived from the commit id so that a mixed bundle shows.
    task automatic finish_step(input [15:0] id, input bit overflow, input [15:0] drops);
        @(posedge clk);
        #0.1;
        step_done = 1'b1;
        step_commit_id = id;
        step_residents = id[10:0];
        step_departures = {id[10:0], 1'b1};
        step_overflow = overflow;
        step_dropped = drops;
        @(posedge clk);
        #0.1;
        step_done = 1'b0;
        steps_done_count = steps_done_count + 1;
    endtask

    task automatic wait_fclk(input integer count);
        repeat (count) @(posedge fclk);
        #0.1;
    endtask

    task automatic wait_idle(input string label);
        reg [31:0] link;
        integer polls;
        polls = 0;
        link = 32'd1;
        while (link[0] && polls < 100) begin
            read_reg(ADDR_LINK, link);
            polls = polls + 1;
        end
        if (link[0]) begin
            fail($sformatf("%s: BUSY stuck", label));
        end
    endtask

    task automatic commit_set(input string label);
        expect_set();
        write_reg(ADDR_COMMIT, 32'd1);
        model_count = model_count + 1;
    endtask

    // The core can hold the set before the COMMIT response has ended.
    task automatic expect_set;
        reg [15:0] next_count;
        next_count = model_count + 1;
        sent_set[{next_count, model_working}] = 1'b1;
    endtask

    task automatic write_working(input integer field, input [31:0] data);
        write_reg(WORKING_ADDR[field], data);
        if (field < 6) begin
            model_working[field * 20 +: 20] = data[19:0];
        end else begin
            model_working[120 + (field - 6) * 24 +: 24] = data[23:0];
        end
    endtask

    task automatic randomize_working;
        integer field;
        for (field = 0; field < 9; field = field + 1) begin
            write_working(field, $urandom);
        end
    endtask

    task automatic fabric_reset(input integer cycles);
        @(posedge fclk);
        #0.3;
        hresetn = 1'b0;
        wait_fclk(cycles);
        @(negedge fclk);
        hresetn = 1'b1;
        model_working = 192'd0;
        model_count = 0;
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------

    reg  [31:0] value;
    reg  [31:0] link;
    integer     offset;
    integer     round;
    integer     steps_before;
    integer     last_id;
    integer     refused;

    initial begin
        hresetn = 1'b0;
        core_reset = 1'b1;
        hsel = 1'b0;
        haddr = 12'd0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'b010;
        hwdata = 32'd0;
        step_done = 1'b0;
        step_commit_id = 16'd0;
        step_residents = 11'd0;
        step_departures = 12'd0;
        step_overflow = 1'b0;
        step_dropped = 16'd0;
        model_working = 192'd0;
        model_count = 0;
        wait_fclk(6);
        core_reset = 1'b0;
        @(negedge fclk);
        hresetn = 1'b1;

        // reset values
        check_reg(ADDR_ID, 32'h4353_4531, "ID");
        check_reg(ADDR_PARAMS, 32'h0000_0780, "PARAMS");
        for (offset = 0; offset < 9; offset = offset + 1) begin
            check_reg(WORKING_ADDR[offset], 32'd0, "working reset");
        end
        check_reg(ADDR_COMMIT, 32'd0, "COMMIT reads 0");
        check_reg(ADDR_LINK, 32'd0, "LINK reset");
        check_reg(ADDR_STEP_COUNT, 32'd0, "STEP_COUNT reset");
        check_reg(ADDR_ERRORS, 32'd0, "ERRORS reset");
        check_reg(ADDR_DROPPED, 32'd0, "DROPPED reset");
        check_reg(12'h068, 32'd0, "unmapped");
        check_reg(12'hffc, 32'd0, "unmapped top");
        write_reg(12'h0fc, 32'hffff_ffff);
        if (cfg_valid) begin
            fail("core holds a set before any COMMIT");
        end

        // working registers keep their listed bits only
        for (offset = 0; offset < 9; offset = offset + 1) begin
            write_working(offset, 32'hffff_ffff);
            check_reg(WORKING_ADDR[offset], offset < 6 ? 32'h000f_ffff : 32'h00ff_ffff, "working mask");
        end
        randomize_working();

        // COMMIT, then LINK read in the next address phase
        list_clear();
        list_add(1'b1, ADDR_COMMIT, 32'd1);
        list_add(1'b0, ADDR_LINK, 32'd0);
        expect_set();
        list_run();
        model_count = model_count + 1;
        if (list_error[0] || list_rdata[1] !== 32'h0001_0003) begin
            fail($sformatf("LINK after COMMIT reads %h", list_rdata[1]));
        end
        wait_idle("first COMMIT");
        if (!cfg_valid || cfg_commit_id !== 16'd1) begin
            fail("first set not received");
        end

        // read right after a write returns the new value
        list_clear();
        list_add(1'b1, ADDR_ORIGIN_Y, 32'h0001_2345);
        list_add(1'b0, ADDR_ORIGIN_Y, 32'd0);
        list_run();
        model_working[20 +: 20] = 20'h12345;
        if (list_rdata[1] !== 32'h0001_2345) begin
            fail("read after write");
        end

        // COMMIT with bit 0 clear
        write_reg(ADDR_COMMIT, 32'hffff_fffe);
        check_reg(ADDR_LINK, 32'h0001_0002, "COMMIT with bit 0 clear");

        // COMMIT while BUSY, back to back and one cycle later
        randomize_working();
        list_clear();
        list_add(1'b1, ADDR_COMMIT, 32'd1);
        list_add(1'b1, ADDR_COMMIT, 32'd1);
        list_add(1'b1, ADDR_COMMIT, 32'd1);
        expect_set();
        list_run();
        model_count = model_count + 1;
        if (list_error[0] || !list_error[1] || !list_error[2]) begin
            fail($sformatf("COMMIT while BUSY responses %b%b%b", list_error[0], list_error[1], list_error[2]));
        end
        write_reg(ADDR_COMMIT, 32'd1, 1'b1);
        wait_idle("COMMIT while BUSY");
        check_reg(ADDR_LINK, 32'h0002_0002, "count after refused COMMITs");
        if (cfg_commit_id !== 16'd2) begin
            fail("second set not received");
        end

        // a COMMIT with bit 0 clear in the data phase does not refuse the next
        list_clear();
        list_add(1'b1, ADDR_COMMIT, 32'd0);
        list_add(1'b1, ADDR_COMMIT, 32'd1);
        expect_set();
        list_run();
        model_count = model_count + 1;
        if (list_error[0] || list_error[1]) begin
            fail("COMMIT after a cleared COMMIT refused");
        end
        wait_idle("COMMIT after cleared COMMIT");

        // sub-word, misaligned, IDLE, BUSY and SEQ transfers
        list_clear();
        list_add(1'b1, ADDR_ORIGIN_X, 32'h0000_0011, 3'b000);
        list_add(1'b1, ADDR_ORIGIN_X, 32'h0000_0022, 3'b001);
        list_add(1'b1, ADDR_ORIGIN_X, 32'h0000_0033, 3'b011);
        list_add(1'b1, ADDR_ORIGIN_X + 12'd1, 32'h0000_0044);
        list_add(1'b1, ADDR_ORIGIN_X + 12'd2, 32'h0000_0055);
        list_add(1'b0, ADDR_ID + 12'd2, 32'd0);
        list_add(1'b0, ADDR_ID + 12'd3, 32'd0);
        list_add(1'b1, ADDR_ORIGIN_X, 32'h0000_0066, 3'b100);
        list_run();
        for (offset = 0; offset < 8; offset = offset + 1) begin
            if (!list_error[offset]) begin
                fail($sformatf("sub-word or misaligned transfer %0d not refused", offset));
            end
        end
        list_clear();
        list_add(1'b1, ADDR_ORIGIN_X, 32'h0000_0066, 3'b010, 2'b00);
        list_add(1'b1, ADDR_ORIGIN_X, 32'h0000_0077, 3'b010, 2'b01);
        list_add(1'b1, ADDR_COMMIT, 32'd1, 3'b010, 2'b01);
        list_run();
        list_clear();
        list_add(1'b1, ADDR_ORIGIN_X, 32'h0000_0077, 3'b101);
        list_add(1'b1, ADDR_ORIGIN_X, 32'h0000_0088, 3'b110);
        list_add(1'b0, ADDR_ORIGIN_X, 32'h0000_0000, 3'b111);
        list_add(1'b1, ADDR_COMMIT, 32'h0000_0001, 3'b000);
        list_run();
        for (offset = 0; offset < 4; offset = offset + 1) begin
            if (!list_error[offset]) begin
                fail($sformatf("wide transfer %0d not refused", offset));
            end
        end
        check_reg(ADDR_ORIGIN_X, {12'd0, model_working[19:0]}, "refused and idle writes");
        check_reg(ADDR_LINK, 32'h0003_0002, "BUSY transfer to COMMIT");
        list_clear();
        list_add(1'b1, ADDR_ORIGIN_X, 32'h0000_0088, 3'b010, 2'b10);
        list_add(1'b1, ADDR_ORIGIN_Y, 32'h0000_0099, 3'b010, 2'b11);
        list_add(1'b0, ADDR_ORIGIN_Y, 32'd0, 3'b010, 2'b11);
        list_run();
        model_working[19:0] = 20'h88;
        model_working[39:20] = 20'h99;
        if (list_error[1] || list_rdata[2] !== 32'h99) begin
            fail("SEQ transfers");
        end

        // resend after a core reset, without software
        @(posedge clk);
        #0.1;
        core_reset = 1'b1;
        repeat (4) @(posedge clk);
        #0.1;
        core_reset = 1'b0;
        if (cfg_valid) begin
            fail("set kept through core reset");
        end
        wait_fclk(30);
        if (!cfg_valid || cfg_commit_id !== 16'd3) begin
            fail("set not sent again after core reset");
        end
        wait_idle("resend");

        // COMMIT while the core is in reset completes after it
        randomize_working();
        @(posedge clk);
        #0.1;
        core_reset = 1'b1;
        commit_set("COMMIT in core reset");
        wait_fclk(20);
        if (cfg_valid) begin
            fail("set taken in core reset");
        end
        read_reg(ADDR_LINK, link);
        if (!link[0]) begin
            fail("BUSY low while the core is in reset");
        end
        @(posedge clk);
        #0.1;
        core_reset = 1'b0;
        wait_idle("COMMIT in core reset");
        if (!cfg_valid || cfg_commit_id !== 16'd4) begin
            fail("COMMIT in core reset not completed");
        end

        // COMMIT right at the resend after a core reset
        refused = 0;
        for (offset = 0; offset < 40; offset = offset + 1) begin
            randomize_working();
            @(posedge clk);
            #0.1;
            core_reset = 1'b1;
            @(posedge clk);
            #0.1;
            core_reset = 1'b0;
            wait_fclk(offset % 8);
            repeat (offset / 8) @(posedge clk);
            #0.1;
            list_clear();
            list_add(1'b1, ADDR_COMMIT, 32'd1);
            expect_set();
            list_run();
            if (!list_error[0]) begin
                model_count = model_count + 1;
            end else begin
                refused = refused + 1;
            end
            wait_idle("COMMIT against resend");
            if (!cfg_valid || cfg_commit_id !== model_count) begin
                fail($sformatf("core holds commit %0d after COMMIT against resend, %0d expected", cfg_commit_id, model_count));
            end
        end

        $display("COMMIT against resend: %0d of 40 refused while the resend was armed or open", refused);
        if (refused == 0) begin
            fail("no COMMIT met the resend");
        end

        // status totals
        steps_before = steps_done_count;
        finish_step(16'd4, 1'b0, 16'd3);
        finish_step(16'd4, 1'b0, 16'd4);
        finish_step(16'd4, 1'b1, 16'd5);
        wait_fclk(40);
        check_reg(ADDR_STEP_COUNT, 32'd3, "STEP_COUNT");
        check_reg(ADDR_LAST_COMMIT, 32'd4, "LAST_COMMIT");
        check_reg(ADDR_LAST_COUNTS, {4'd0, 12'd9, 5'd0, 11'd4}, "LAST_COUNTS");
        check_reg(ADDR_ERRORS, 32'd1, "ERRORS");
        check_reg(ADDR_DROPPED, 32'd12, "DROPPED");
        write_reg(ADDR_ERRORS, 32'd0);
        check_reg(ADDR_ERRORS, 32'd1, "ERRORS after writing 0");
        write_reg(ADDR_ERRORS, 32'd1);
        check_reg(ADDR_ERRORS, 32'd0, "ERRORS after writing 1");
        write_reg(ADDR_DROPPED, 32'd0);
        check_reg(ADDR_DROPPED, 32'd0, "DROPPED after write");
        finish_step(16'd7, 1'b0, 16'h9000);
        finish_step(16'd7, 1'b0, 16'h9000);
        wait_fclk(40);
        check_reg(ADDR_DROPPED, 32'h0000_ffff, "DROPPED saturates");
        check_reg(ADDR_STEP_COUNT, 32'd5, "STEP_COUNT adds");

        // a bundle arriving on the edge of a clearing write is kept
        for (round = 0; round < 2; round = round + 1) begin
            write_reg(ADDR_DROPPED, 32'd1);
            write_reg(ADDR_ERRORS, 32'd1);
            finish_step(16'd8, 1'b0, 16'd2);
            wait_fclk(40);
            check_reg(ADDR_DROPPED, 32'd2, "DROPPED before clear");
            finish_step(16'd9, 1'b1, 16'd6);
            @(posedge fclk);
            while (!(u_cdc.status_request && !u_cdc.status_request_to_fabric.stage1)) begin
                @(posedge fclk);
            end
            #0.1;
            hsel = 1'b1;
            haddr = round == 0 ? ADDR_DROPPED : ADDR_ERRORS;
            htrans = 2'b10;
            hwrite = 1'b1;
            hsize = 3'b010;
            @(posedge fclk);
            #0.1;
            hsel = 1'b0;
            htrans = 2'b00;
            hwdata = 32'd1;
            if (!status_take) begin
                fail("take not in the data phase of the clearing write");
            end
            @(posedge fclk);
            #0.1;
            if (round == 0) begin
                check_reg(ADDR_DROPPED, 32'd6, "DROPPED cleared on the take edge");
            end else begin
                check_reg(ADDR_ERRORS, 32'd1, "ERRORS cleared on the take edge");
            end
        end

        // core reset in the middle of status transfers
        for (offset = 0; offset < 24; offset = offset + 1) begin
            finish_step(16'h100 + offset, 1'b0, 16'd1);
            repeat (offset) @(posedge clk);
            #0.1;
            core_reset = 1'b1;
            repeat (3) @(posedge clk);
            #0.1;
            core_reset = 1'b0;
            wait_fclk(30);
        end
        wait_idle("after core resets");

        // fabric reset in the middle of configuration transfers
        for (offset = 0; offset < 24; offset = offset + 1) begin
            randomize_working();
            commit_set("before fabric reset");
            wait_fclk(offset % 12);
            last_id = cfg_commit_id;
            fabric_reset(1 + offset % 5);
            read_reg(ADDR_LINK, link);
            if (link[31:1] !== 31'd0) begin
                fail("LINK after fabric reset");
            end
            check_reg(ADDR_ORIGIN_X, 32'd0, "working after fabric reset");
            wait_fclk(20);
            if (!cfg_valid) begin
                fail("fabric reset took the core's set");
            end
        end

        // fabric reset falling inside the data phase of a COMMIT
        for (offset = 0; offset < 8; offset = offset + 1) begin
            wait_idle("before COMMIT cut by reset");
            randomize_working();
            expect_set();
            model_count = model_count + 1;
            last_id = cfg_commit_id;
            hsel = 1'b1;
            haddr = ADDR_COMMIT;
            htrans = 2'b10;
            hwrite = 1'b1;
            hsize = 3'b010;
            @(posedge fclk);
            #0.1;
            hsel = 1'b0;
            htrans = 2'b00;
            hwdata = 32'd1;
            #(0.2 * offset);
            hresetn = 1'b0;
            wait_fclk(3);
            @(negedge fclk);
            hresetn = 1'b1;
            wait_fclk(30);
            if (!cfg_valid || cfg_commit_id !== last_id) begin
                fail("COMMIT cut by fabric reset reached the core");
            end
            model_working = 192'd0;
            model_count = 0;
        end

        // transfer in the first cycle after the fabric reset ends
        @(posedge fclk);
        #0.1;
        hresetn = 1'b0;
        wait_fclk(3);
        hsel = 1'b1;
        haddr = ADDR_ORIGIN_Z;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'b010;
        hresetn = 1'b1;
        @(posedge fclk);
        #0.1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = 32'h0000_0abc;
        @(posedge fclk);
        #0.1;
        check_reg(ADDR_ORIGIN_Z, 32'h0000_0abc, "write in the first cycle after fabric reset");

        // accesses during fabric reset are ignored with OKAY
        hresetn = 1'b0;
        list_clear();
        list_add(1'b1, ADDR_ORIGIN_Z, 32'h0000_0123);
        list_add(1'b1, ADDR_ORIGIN_Z, 32'h0000_0456, 3'b000);
        list_run();
        if (list_error[0] || list_error[1]) begin
            fail("response during fabric reset");
        end
        @(negedge fclk);
        hresetn = 1'b1;
        check_reg(ADDR_ORIGIN_Z, 32'd0, "write during fabric reset");

        // core reset alone keeps the registers, fabric reset alone keeps the set
        write_reg(ADDR_ORIGIN_Z, 32'h0000_0def);
        @(posedge clk);
        #0.1;
        core_reset = 1'b1;
        repeat (3) @(posedge clk);
        #0.1;
        core_reset = 1'b0;
        check_reg(ADDR_ORIGIN_Z, 32'h0000_0def, "working kept through core reset");
        check_reg(ADDR_LINK, 32'd0, "LINK with no set held");
        wait_fclk(20);
        if (cfg_valid) begin
            fail("set appeared without COMMIT after both resets");
        end

        // status taken before a fabric reset is not counted again after it
        randomize_working();
        commit_set("status across fabric reset");
        wait_idle("status across fabric reset");
        for (offset = 0; offset < 12; offset = offset + 1) begin
            finish_step(16'h200 + offset, 1'b0, 16'd1);
            @(posedge fclk);
            while (!status_take) begin
                @(posedge fclk);
            end
            wait_fclk(offset % 4);
            hresetn = 1'b0;
            wait_fclk(2);
            @(negedge fclk);
            hresetn = 1'b1;
            wait_fclk(40);
            check_reg(ADDR_STEP_COUNT, 32'd0, "step taken before fabric reset");
        end

        // steps during a long fabric reset arrive after it
        hresetn = 1'b0;
        for (offset = 0; offset < 5; offset = offset + 1) begin
            finish_step(16'h300 + offset, 1'b1, 16'd2);
            repeat (50) @(posedge clk);
        end
        @(negedge fclk);
        hresetn = 1'b1;
        wait_fclk(60);
        check_reg(ADDR_STEP_COUNT, 32'd5, "steps during a long fabric reset");
        check_reg(ADDR_DROPPED, 32'd10, "drops during a long fabric reset");
        check_reg(ADDR_LAST_COMMIT, 32'h304, "last commit after a long fabric reset");

        $display("commits since the last fabric reset %0d, steps %0d, errors %0d", model_count, steps_done_count, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #200000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
