// ---------------------------------------------------------------------------
// sram_duty_probe.sv : per-cycle SRAM enables of the workload run
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module sram_duty_probe;

    // -----------------------------------------------------------------------
    // Macro pins
    // -----------------------------------------------------------------------

    wire       clk = gadulka_cse_tb.dut.clk;

    wire [8:0] chip_enable = {
        gadulka_cse_tb.dut.u_stage.bank0.ce,
        gadulka_cse_tb.dut.u_stage.bank1.ce,
        gadulka_cse_tb.dut.u_stage.bank2.ce,
        gadulka_cse_tb.dut.u_stage.bank3.ce,
        gadulka_cse_tb.dut.u_sorted.bank0.ce,
        gadulka_cse_tb.dut.u_sorted.bank1.ce,
        gadulka_cse_tb.dut.u_sorted.bank2.ce,
        gadulka_cse_tb.dut.u_sorted.bank3.ce,
        gadulka_cse_tb.dut.u_migrate.fifo_ram.ce
    };

    wire [8:0] write_enable = {
        gadulka_cse_tb.dut.u_stage.bank0.we,
        gadulka_cse_tb.dut.u_stage.bank1.we,
        gadulka_cse_tb.dut.u_stage.bank2.we,
        gadulka_cse_tb.dut.u_stage.bank3.we,
        gadulka_cse_tb.dut.u_sorted.bank0.we,
        gadulka_cse_tb.dut.u_sorted.bank1.we,
        gadulka_cse_tb.dut.u_sorted.bank2.we,
        gadulka_cse_tb.dut.u_sorted.bank3.we,
        gadulka_cse_tb.dut.u_migrate.fifo_ram.we
    };

    // -----------------------------------------------------------------------
    // Sequencer phase
    // -----------------------------------------------------------------------

    wire [4:0] phase = {
        gadulka_cse_tb.dut.u_seq.idle,
        gadulka_cse_tb.dut.u_seq.intake,
        gadulka_cse_tb.dut.u_seq.prefix,
        gadulka_cse_tb.dut.u_seq.scatter,
        gadulka_cse_tb.dut.u_seq.drain
    };

    // -----------------------------------------------------------------------
    // Register-based enables
    // -----------------------------------------------------------------------

    // Terms built only from registers of the unit that drives each macro,
    // each a superset of that macro's ce.
    wire       intake_mode = gadulka_cse_tb.dut.u_stage.intake_mode;
    wire [1:0] slot_valid  = gadulka_cse_tb.dut.u_stage.slot_valid;
    wire       even_upper  = gadulka_cse_tb.dut.u_stage.even_upper;
    wire       odd_upper   = gadulka_cse_tb.dut.u_stage.odd_upper;
    wire       stage_read  = gadulka_cse_tb.dut.u_scatter.started &
                             (gadulka_cse_tb.dut.u_scatter.issue_index != gadulka_cse_tb.dut.u_scatter.pair_total);

    wire       even_write  = intake_mode & slot_valid[0];
    wire       odd_write   = intake_mode & slot_valid[1];

    wire [3:0] sorted_write = gadulka_cse_tb.dut.u_scatter.write_enable;
    wire       sorted_read  = gadulka_cse_tb.dut.u_scatter.counts_final & ~gadulka_cse_tb.dut.u_drain.issue_done;

    wire       fifo_push    = gadulka_cse_tb.dut.u_migrate.queue_count != 3'd0;
    wire       fifo_read    = |gadulka_cse_tb.dut.u_migrate.nonempty;

    wire [8:0] register_enable = {
        (even_write & ~even_upper) | stage_read,
        (odd_write & ~odd_upper) | stage_read,
        (even_write & even_upper) | stage_read,
        (odd_write & odd_upper) | stage_read,
        sorted_write[0] | sorted_read,
        sorted_write[1] | sorted_read,
        sorted_write[2] | sorted_read,
        sorted_write[3] | sorted_read,
        fifo_push | fifo_read
    };

    // -----------------------------------------------------------------------
    // Record
    // -----------------------------------------------------------------------

    // Sampled in the active region of the rising edge, before the edge's
    // nonblocking updates, so each line holds what the macros take at it.
    longint cycle = 0;

    initial begin
        $display("sram_duty macros u_stage.bank0 u_stage.bank1 u_stage.bank2 u_stage.bank3 u_sorted.bank0 u_sorted.bank1 u_sorted.bank2 u_sorted.bank3 u_migrate.fifo_ram");
        $display("sram_duty phases idle intake prefix scatter drain");
        $display("sram_duty fields cycle time_ns phase ce we register_enable");
    end

    always @(posedge clk) begin
        $display("sram_duty %0d %0.3f %b %b %b %b", cycle, $realtime, phase, chip_enable, write_enable,
                 register_enable);
        cycle <= cycle + 1;
    end

    final begin
        $display("sram_duty end %0d %0.3f", cycle, $realtime);
    end

endmodule

bind gadulka_cse_tb sram_duty_probe sram_duty ();
