// ---------------------------------------------------------------------------
// cse_core_tb.sv : sort path bench of the core units
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module cse_core_tb;

    localparam int BOX = 100000;
    localparam int BOX_Z = 200000;

    logic clk = 1'b0;
    logic fclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;

    always #0.5 clk = ~clk;
    always #1.25 fclk = ~fclk;

    logic         in_valid = 1'b0;
    logic [255:0] in_data = '0;
    logic [1:0]   in_keep = 2'b00;
    logic         in_last = 1'b0;
    logic         fp_ready = 1'b0;
    logic         eg_ready = 1'b0;
    logic         hsel = 1'b0;
    logic [11:0]  haddr = '0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [31:0]  hwdata = '0;
    wire          in_ready;
    wire          fp_valid;
    wire [255:0]  fp_data;
    wire [1:0]    fp_keep;
    wire [1:0]    fp_first;
    wire [15:0]   fp_cell;
    wire          fp_last;
    wire          eg_valid;
    wire [127:0]  eg_data;
    wire [2:0]    eg_face;
    wire          hreadyout;
    wire          hresp;
    wire [31:0]   hrdata;
    wire [15:0]   scan_out;

    gadulka_cse dut (
        .clk (clk), .rst_n (rst_n), .fclk (fclk), .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out),
        .in_valid (in_valid), .in_ready (in_ready), .in_data (in_data), .in_keep (in_keep), .in_last (in_last),
        .fp_valid (fp_valid), .fp_ready (fp_ready), .fp_data (fp_data), .fp_keep (fp_keep), .fp_first (fp_first),
        .fp_cell (fp_cell), .fp_last (fp_last),
        .eg_valid (eg_valid), .eg_ready (eg_ready), .eg_data (eg_data), .eg_face (eg_face),
        .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite), .hsize (3'b010),
        .hwdata (hwdata), .hready (hreadyout), .hreadyout (hreadyout), .hresp (hresp), .hrdata (hrdata)
    );

    int cells = 128;
    int errors = 0;
    int seed = 1;
    string order = "random";

    function automatic void fail(string text);
        errors++;
        if (errors < 20)
            $display("ERROR %0t: %s", $realtime, text);
    endfunction

    // -----------------------------------------------------------------------
    // Configuration
    // -----------------------------------------------------------------------

    task automatic ahb_write(logic [11:0] address, logic [31:0] data);
        @(negedge fclk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = 1'b1;
        @(negedge fclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = data;
        @(negedge fclk);
    endtask

    task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
        @(negedge fclk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = 1'b0;
        @(negedge fclk);
        hsel = 1'b0;
        htrans = 2'b00;
        data = hrdata;
        @(negedge fclk);
    endtask

    // Cells per axis times 2^24 over the length, rounded to nearest
    function automatic int recip(int count, int length);
        return int'((longint'(count) * 64'd16777216 + longint'(length) / 2) / longint'(length));
    endfunction

    function automatic int key_of(logic [127:0] record);
        int lengths [3] = '{BOX, BOX, BOX_Z};
        int counts [3] = '{4, 4, cells / 16};
        int index [3];
        for (int a = 0; a < 3; a++) begin
            longint offset = longint'(record[20*a +: 20]);
            index[a] = int'((offset * longint'(recip(counts[a], lengths[a]))) >>> 24);
            if (index[a] > counts[a] - 1)
                index[a] = counts[a] - 1;
        end
        return 16 * index[2] + 4 * index[1] + index[0];
    endfunction

    // -----------------------------------------------------------------------
    // Stimulus and expected output
    // -----------------------------------------------------------------------

    logic [127:0] residents [$];
    logic [127:0] arrivals [$];
    int           departures;

    function automatic logic [127:0] place(int key, int serial);
        logic [127:0] record;
        int low [3];
        int span [3];
        low[0] = (key % 4) * BOX / 4;
        low[1] = ((key / 4) % 4) * BOX / 4;
        low[2] = (key / 16) * BOX_Z / (cells / 16);
        span[0] = BOX / 4;
        span[1] = BOX / 4;
        span[2] = BOX_Z / (cells / 16);
        record = {$urandom(), $urandom(), $urandom(), $urandom()};
        // a margin of a twentieth of the cell keeps rounding from moving it
        for (int a = 0; a < 3; a++)
            record[20*a +: 20] = 20'(low[a] + span[a] / 20 + int'($urandom_range(span[a] * 9 / 10)));
        record[123:108] = 16'(serial);
        return record;
    endfunction

    task automatic build_box();
        int serial = 0;
        logic [127:0] record;
        residents.delete();
        arrivals.delete();
        departures = 0;
        if (order == "lattice") begin
            for (int site = 0; site < 8; site++)
                for (int key = 0; key < cells; key++)
                    arrivals.push_back(place(key, serial++));
        end else begin
            for (int key = 0; key < cells; key++)
                for (int site = 0; site < 8; site++)
                    arrivals.push_back(place(key, serial++));
            if (order == "random")
                arrivals.shuffle();
        end
        // departures at every tenth place in the mixed order
        if (order == "mixed") begin
            arrivals.shuffle();
            for (int k = 0; k < arrivals.size(); k += 10) begin
                record = arrivals[k];
                record[19:0] = 20'(BOX + 5 + k);
                arrivals[k] = record;
                departures++;
            end
        end
        foreach (arrivals[k])
            if (arrivals[k][19:0] < 20'(BOX))
                residents.push_back(arrivals[k]);
    endtask

    // Stable sort by key, which is the order the drain must give
    function automatic void expected_order(ref logic [127:0] sorted [$]);
        sorted.delete();
        for (int key = 0; key < cells; key++)
            foreach (residents[k])
                if (key_of(residents[k]) == key)
                    sorted.push_back(residents[k]);
    endfunction

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------

    // Every input and ready changes just after a falling edge, and every
    // transfer is judged there, before the rising edge that makes it, where
    // every simulator agrees on the values.
    initial begin
        logic [127:0] sorted [$];
        logic [127:0] lane;
        logic [31:0] params;
        logic [255:0] beat;
        int taken;
        int egress;
        int previous;
        int sent;
        longint cycle;
        longint first_edge;
        longint valid_edge;
        bit done;
        bit accepted;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("order=%s", order));
        void'($urandom(seed));

        repeat (4) @(negedge fclk);
        hresetn = 1'b1;
        rst_n = 1'b1;
        ahb_read(12'h004, params);
        cells = int'(params[7:0]);
        build_box();
        expected_order(sorted);
        ahb_write(12'h020, BOX);
        ahb_write(12'h024, BOX);
        ahb_write(12'h028, BOX_Z);
        ahb_write(12'h030, recip(4, BOX));
        ahb_write(12'h034, recip(4, BOX));
        ahb_write(12'h038, recip(cells / 16, BOX_Z));
        ahb_write(12'h040, 1);

        taken = 0;
        egress = 0;
        previous = -1;
        sent = 0;
        cycle = 0;
        first_edge = -1;
        valid_edge = -1;
        done = 1'b0;
        @(negedge clk);
        while (!done || cycle < valid_edge + 3000) begin
            // integrator input
            if (!in_valid && sent < arrivals.size()) begin
                in_keep = (order == "mixed") ? 2'($urandom_range(3)) : 2'b11;
                beat = '0;
                for (int l = 0; l < 2; l++) begin
                    if (in_keep[l] && sent < arrivals.size())
                        beat[128*l +: 128] = arrivals[sent++];
                    else
                        in_keep[l] = 1'b0;
                end
                in_data = beat;
                in_last = (sent == arrivals.size());
                in_valid = 1'b1;
            end
            if (in_valid && in_ready && first_edge < 0)
                first_edge = cycle;

            // force pipeline and egress
            fp_ready = ($urandom_range(3) != 0) || order != "mixed";
            eg_ready = 1'($urandom_range(1));
            if (fp_valid && valid_edge < 0 && first_edge >= 0)
                valid_edge = cycle;
            if (fp_valid && fp_ready && !done) begin
                for (int l = 0; l < 2; l++) begin
                    if (!fp_keep[l])
                        continue;
                    lane = fp_data[128*l +: 128];
                    if (taken >= sorted.size())
                        fail("more records than residents");
                    else if (lane !== sorted[taken])
                        fail($sformatf("record %0d out of order", taken));
                    if (fp_cell[8*l +: 8] != 8'(key_of(lane)))
                        fail($sformatf("record %0d cell marker %0d", taken, fp_cell[8*l +: 8]));
                    if (fp_first[l] != (key_of(lane) != previous))
                        fail($sformatf("record %0d first marker", taken));
                    previous = key_of(lane);
                    taken++;
                end
                done = fp_last;
            end
            if (eg_valid && eg_ready)
                egress++;
            accepted = in_valid && in_ready;

            // the transfers take place at this rising edge
            @(negedge clk);
            cycle++;
            if (accepted) begin
                in_valid = 1'b0;
                in_last = 1'b0;
            end
        end

        if (taken != sorted.size())
            fail($sformatf("%0d of %0d records sorted", taken, sorted.size()));
        if (egress != departures)
            fail($sformatf("%0d of %0d departures left", egress, departures));
        $display("order %s: %0d residents, sort %0d cycles", order, sorted.size(), valid_edge - first_edge);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #500000;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
