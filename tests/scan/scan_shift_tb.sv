// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS      = 16;
    localparam int CORE_CHAINS = 15;

    // Shift runs both clocks at 100 MHz. The fabric clock is offset, so the
    // two domains never share an edge.
    localparam real CLK_NS     = 10.0;
    localparam real FCLK_NS    = 10.0;
    localparam real FCLK_PHASE = 3.7;
    localparam real DRIVE_NS   = 2.0;

    // ---------------------------------------------------------------------------
    // Pattern
    // ---------------------------------------------------------------------------

    // Alternating bits, then a one that walks one place later in each byte
    localparam int PATTERN_BITS = 40;
    localparam int TAIL_BITS    = 8;

    function automatic bit pattern_bit(int index);
        if (index < 16)
            return (index % 2) == 0;
        if (index < PATTERN_BITS)
            return (index - 16) % 8 == (index - 16) / 8;
        return 1'b0;
    endfunction

    // ---------------------------------------------------------------------------
    // Chain table from plusargs
    // ---------------------------------------------------------------------------

    int length     [CHAINS];
    int inversions [CHAINS];
    int compared   [CHAINS];
    int mismatches [CHAINS];
    int first_bad  [CHAINS];
    bit done       [CHAINS];
    int table_errors;

    initial begin
        table_errors = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
                !$value$plusargs($sformatf("inversions%0d=%%d", c), inversions[c]) || length[c] < 1) begin
                $display("FAIL chain %0d: no length or inversion count given", c);
                table_errors++;
                length[c] = 1;
                inversions[c] = 0;
            end
            compared[c]   = 0;
            mismatches[c] = 0;
            first_bad[c]  = -1;
            done[c]       = 1'b0;
        end
    end

    // ---------------------------------------------------------------------------
    // Device
    // ---------------------------------------------------------------------------

    logic        clk     = 1'b0;
    logic        fclk    = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    always #(CLK_NS / 2.0) clk = ~clk;

    initial begin
        #(FCLK_PHASE);
        forever #(FCLK_NS / 2.0) fclk = ~fclk;
    end

    // Functional inputs rest at their idle values and both resets are off,
    // since scan_en = 1 takes every flop's data from its scan input.
    gadulka_cse dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .fclk      (fclk),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .in_valid  (1'b0),
        .in_ready  (),
        .in_data   (256'd0),
        .in_keep   (2'b00),
        .in_last   (1'b0),
        .fp_valid  (),
        .fp_ready  (1'b0),
        .fp_data   (),
        .fp_keep   (),
        .fp_first  (),
        .fp_cell   (),
        .fp_last   (),
        .eg_valid  (),
        .eg_ready  (1'b0),
        .eg_data   (),
        .eg_face   (),
        .hresetn   (1'b1),
        .hsel      (1'b0),
        .haddr     (12'd0),
        .htrans    (2'b00),
        .hwrite    (1'b0),
        .hsize     (3'b010),
        .hwdata    (32'd0),
        .hready    (1'b1),
        .hreadyout (),
        .hresp     (),
        .hrdata    ()
    );

    // ---------------------------------------------------------------------------
    // Shift and compare
    // ---------------------------------------------------------------------------

    // Bit k of the pattern enters scan_in before edge k + 1 and must leave
    // scan_out after edge k + length, inverted once for each inversion.
    function automatic void step_chain(int chain, int edges);
        int index;
        logic expected;
        index = edges - length[chain];
        if (index >= 0 && index < PATTERN_BITS + TAIL_BITS) begin
            expected = pattern_bit(index) ^ inversions[chain][0];
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
                mismatches[chain]++;
                if (first_bad[chain] < 0)
                    first_bad[chain] = index;
            end
        end
        if (index >= PATTERN_BITS + TAIL_BITS - 1)
            done[chain] = 1'b1;
        scan_in[chain] = pattern_bit(edges);
    endfunction

    int core_edges   = 0;
    int fabric_edges = 0;

    initial begin
        for (int c = 0; c < CHAINS; c++)
            scan_in[c] = pattern_bit(0);
    end

    always @(posedge clk) begin
        core_edges++;
        #(DRIVE_NS);
        for (int c = 0; c < CORE_CHAINS; c++)
            step_chain(c, core_edges);
    end

    always @(posedge fclk) begin
        fabric_edges++;
        #(DRIVE_NS);
        for (int c = CORE_CHAINS; c < CHAINS; c++)
            step_chain(c, fabric_edges);
    end

    // ---------------------------------------------------------------------------
    // Verdict
    // ---------------------------------------------------------------------------

    function automatic bit all_done();
        foreach (done[c])
            if (!done[c])
                return 1'b0;
        return 1'b1;
    endfunction

    initial begin
        int failed;
        int limit;
        limit = 0;
        #1;
        foreach (length[c])
            if (length[c] > limit)
                limit = length[c];
        limit = limit + PATTERN_BITS + TAIL_BITS + 4;
        while (!all_done() && core_edges < limit && fabric_edges < limit)
            @(posedge clk);
        #(CLK_NS / 2.0);

        failed = table_errors;
        for (int c = 0; c < CHAINS; c++) begin
            if (!done[c] || compared[c] != PATTERN_BITS + TAIL_BITS || mismatches[c] > 0) begin
                failed++;
                $display("FAIL chain %0d: length %0d, %0d inversions, %0d of %0d bits wrong, first wrong bit %0d",
                         c, length[c], inversions[c], mismatches[c] + (PATTERN_BITS + TAIL_BITS - compared[c]),
                         PATTERN_BITS + TAIL_BITS, first_bad[c]);
            end else begin
                $display("chain %0d: %0d bits after %0d edges, %s, passed", c, compared[c], length[c],
                         inversions[c][0] ? "inverted" : "not inverted");
            end
        end
        if (failed == 0) begin
            $display("SCAN_SHIFT PASS");
        end else begin
            $error("%0d scan chains failed", failed);
            $display("SCAN_SHIFT FAIL");
        end
        $finish;
    end

endmodule
