--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,7 +12,8 @@
 transfer against the reference model ``cse_model_pkg`` in
 ``model/cse_model.sv``. The model is written from the Gadulka-CSE Interface
 Datasheet and holds the classification, the stable sort by cell key, the
-face and rebase of departures, and the status registers of each step.
+face and rebase of departures, the status registers of each step, and the
+register map with the response that each access gets.
 
 1. Structure
 ============
@@ -116,13 +117,24 @@
    ahb          DR-5, DR-9 Reset values, RW, RO, W1C, unmapped, sub-word and
                            misaligned, IDLE, BUSY and SEQ, hsel low, hready low from
                            another slave, COMMIT with bit 0 clear, back to back and
-                           while BUSY, COMMIT during a step.
+                           while BUSY, COMMIT during a step. Each transfer's response
+                           and wait states are predicted by the model.
    core_reset   DR-7       rst_n in intake, scatter, drain and egress, near a COMMIT
                            and near the end of a step, COMMIT during the reset, beats
                            offered as it ends.
    fabric_reset DR-7       hresetn during a step, at and after the data phase of a
                            COMMIT, near the end of a step and across two steps,
                            accesses in the first cycle after it.
+   access_error ECO 1      Release 2.1 refusals: every hole and every word from 0x068
+                           to 0xFFC read and written, writes to each read-only
+                           register, reads of COMMIT idle and while BUSY, back-to-back
+                           ERRORs with transfers pipelined behind them, a write
+                           cancelled to IDLE behind an ERROR, IDLE, BUSY and
+                           deselected transfers to refused words, sub-word accesses to
+                           unmapped words, a SEQ burst into the words above DROPPED,
+                           hready low from another slave, hresetn falling in the
+                           address phase and in each ERROR cycle. The registers are
+                           read back after each group.
    ============ ========== ============================================================
 
 4. Figures
--- a/tb/gadulka_cse_tb.sv
+++ b/tb/gadulka_cse_tb.sv
@@ -823,6 +823,9 @@
             logic [31:0] wdata;
             logic [31:0] rdata;
             logic        resp;
+            int          waits;
+            logic        wait_resp;
+            logic [31:0] wait_rdata;
         } ahb_xfer_t;
 
         function automatic ahb_xfer_t xfer(logic write, logic [11:0] addr, logic [31:0] wdata = '0,
@@ -836,6 +839,9 @@
             x.wdata = wdata;
             x.rdata = 'x;
             x.resp  = 1'bx;
+            x.waits = 0;
+            x.wait_resp = 1'bx;
+            x.wait_rdata = 'x;
             return x;
         endfunction
 
@@ -895,6 +901,12 @@
                         drive_address(xs[address_index]);
                     else
                         drive_idle();
+                end else if (data_index >= 0) begin
+                    if (xs[data_index].waits == 0) begin
+                        xs[data_index].wait_resp = resp;
+                        xs[data_index].wait_rdata = rdata;
+                    end
+                    xs[data_index].waits++;
                 end
             end
             drive_idle();
@@ -952,10 +964,16 @@
             logic [31:0] data;
             logic resp;
             logic [31:0] mask;
+            bit refused;
             ahb_read(addr, data, resp);
             mask = (addr == LINK) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
+            refused = access_refused(1'b0, addr, 3'b010, 1'b0);
             checks++;
-            if (resp !== 1'b0)
+            if (refused && resp !== 1'b1)
+                fail($sformatf("read of %03h answered OKAY, expected ERROR", addr));
+            else if (refused)
+                return;
+            else if (resp !== 1'b0)
                 fail($sformatf("read of %03h answered ERROR", addr));
             else if ((data & mask) !== (expected_register(addr) & mask))
                 fail($sformatf("register %03h reads %08h, expected %08h", addr, data & mask,
@@ -1447,6 +1465,7 @@
             "ahb":          sequences.test_ahb();
             "core_reset":   sequences.test_core_reset();
             "fabric_reset": sequences.test_fabric_reset();
+            "access_error": sequences.test_access_error();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
--- a/tb/gadulka_cse_tests.svh
+++ b/tb/gadulka_cse_tests.svh
@@ -896,27 +896,35 @@
             endcase
         endfunction
 
-        // Predicts responses and read data of a burst, in bus order
-        task automatic run_predicted(ref ahb_xfer_t xs [$]);
+        // Predicts responses, wait states and read data of a burst, in bus
+        // order. No transfer of the burst may be an accepted COMMIT.
+        task automatic run_predicted(ref ahb_xfer_t xs [$], input bit aligned = 1'b0);
             logic [31:0] want_data [$];
             logic        want_resp [$];
             logic        decoded;
             logic        bad;
             foreach (xs[k]) begin
                 decoded = xs[k].sel && xs[k].trans[1];
-                bad = decoded && (xs[k].size != 3'b010 || xs[k].addr[1:0] != 2'b00);
+                bad = decoded && access_refused(xs[k].write, xs[k].addr, xs[k].size, 1'b0);
                 want_resp.push_back(bad);
                 want_data.push_back(expected_register(xs[k].addr));
                 if (decoded && !bad && xs[k].write)
                     note_write(xs[k].addr, xs[k].wdata);
             end
-            ahb_run(xs);
+            ahb_run(xs, aligned);
             foreach (xs[k]) begin
                 checks++;
                 if (xs[k].resp !== want_resp[k])
                     fail($sformatf("transfer %0d (%s %03h size %0d htrans %0d hsel %0d): %s, expected %s", k,
                                    xs[k].write ? "write" : "read", xs[k].addr, xs[k].size, xs[k].trans,
                                    xs[k].sel, xs[k].resp ? "ERROR" : "OKAY", want_resp[k] ? "ERROR" : "OKAY"));
+                else if (xs[k].waits != (want_resp[k] ? 1 : 0) || (want_resp[k] && xs[k].wait_resp !== 1'b1))
+                    fail($sformatf("transfer %0d (%s %03h): %0d wait states with hresp %b, expected %0d", k,
+                                   xs[k].write ? "write" : "read", xs[k].addr, xs[k].waits, xs[k].wait_resp,
+                                   want_resp[k] ? 1 : 0));
+                else if (!xs[k].write && want_resp[k] && (xs[k].wait_rdata !== 32'd0 || xs[k].rdata !== 32'd0))
+                    fail($sformatf("transfer %0d (read %03h size %0d): ERROR with read data %08h then %08h, expected 0", k,
+                                   xs[k].addr, xs[k].size, xs[k].wait_rdata, xs[k].rdata));
                 else if (!xs[k].write && xs[k].sel && xs[k].trans[1] && !want_resp[k] &&
                          (xs[k].rdata & (xs[k].addr == LINK ? 32'hFFFF_FFFE : 32'hFFFF_FFFF)) !==
                          (want_data[k] & (xs[k].addr == LINK ? 32'hFFFF_FFFE : 32'hFFFF_FFFF)))
@@ -949,7 +957,8 @@
                 write_register(working[k], random32());
             check_all_registers();
 
-            // Read-only registers and unmapped addresses ignore writes
+            // Writes to read-only registers and unmapped words, and reads of
+            // unmapped words, are refused
             xs.delete();
             foreach (readonly[k])
                 xs.push_back(xfer(1'b1, readonly[k], random32()));
@@ -1162,6 +1171,370 @@
         endtask
 
         // -----------------------------------------------------------------------
+        // Refused accesses
+        // -----------------------------------------------------------------------
+
+        // The words that the register map of the datasheet leaves out
+        function automatic bit unmapped_word(logic [11:0] addr);
+            case (addr)
+                12'h008, 12'h00C, 12'h01C, 12'h02C, 12'h03C, 12'h048, 12'h04C, 12'h05C: return 1;
+                default: return addr >= 12'h068;
+            endcase
+        endfunction
+
+        function automatic logic [11:0] random_unmapped();
+            logic [11:0] addr;
+            do
+                addr = 12'(random32()) & 12'hFFC;
+            while (!unmapped_word(addr));
+            return addr;
+        endfunction
+
+        task automatic sample_response(output logic ready, output logic resp);
+            @(posedge fclk);
+            ready = hreadyout;
+            resp  = hresp;
+            #(drive_delay(fclk_period));
+        endtask
+
+        task automatic write_working();
+            logic [11:0] working [] = '{12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028, 12'h030,
+                                        12'h034, 12'h038};
+            foreach (working[k])
+                write_register(working[k], random32());
+        endtask
+
+        // The master sees the first ERROR cycle and turns the write waiting
+        // behind it into IDLE, as AHB-Lite allows
+        task automatic cancel_behind_error();
+            ahb_xfer_t refused;
+            ahb_xfer_t behind;
+            logic ready [3];
+            logic resp [3];
+
+            refused = xfer(1'b1, random_unmapped(), random32());
+            behind = xfer(1'b1, axis_address(ORIGIN_X, random_range(0, 2)), random32());
+            bus_lock.get(1);
+            fclk_drive_point();
+            drive_address(refused);
+            fclk_drive_point();
+            set_hwdata = refused.wdata;
+            drive_address(behind);
+            sample_response(ready[0], resp[0]);
+            set_htrans = IDLE;
+            -> apply_inputs;
+            sample_response(ready[1], resp[1]);
+            set_hwdata = behind.wdata;
+            drive_idle();
+            sample_response(ready[2], resp[2]);
+            bus_lock.put(1);
+            checks++;
+            if ({ready[0], resp[0], ready[1], resp[1], ready[2], resp[2]} !== 6'b011110)
+                fail($sformatf("write cancelled behind an ERROR: hreadyout %b%b%b hresp %b%b%b", ready[0],
+                               ready[1], ready[2], resp[0], resp[1], resp[2]));
+            check_register(behind.addr);
+        endtask
+
+        // hresetn falls at the drive point of the address phase (phase 0), of
+        // the first ERROR cycle (1) or of the second (2) of a refused write,
+        // with a working register write waiting behind it
+        task automatic reset_in_error(int phase);
+            ahb_xfer_t refused;
+            ahb_xfer_t behind;
+            ahb_xfer_t xs [$];
+            logic ready [4];
+            logic resp [4];
+            logic [1:0] want [4];
+            logic [31:0] value;
+
+            refused = xfer(1'b1, random_unmapped(), random32() | 32'h1);
+            behind = xfer(1'b1, 12'h010, random32());
+            bus_lock.get(1);
+            fclk_drive_point();
+            drive_address(refused);
+            if (phase == 0) begin
+                set_hresetn = 1'b0;
+                -> apply_inputs;
+            end
+            sample_response(ready[0], resp[0]);
+            set_hwdata = refused.wdata;
+            drive_address(behind);
+            if (phase == 1) begin
+                set_hresetn = 1'b0;
+                -> apply_inputs;
+            end
+            sample_response(ready[1], resp[1]);
+            if (phase == 2) begin
+                set_hresetn = 1'b0;
+                -> apply_inputs;
+            end
+            sample_response(ready[2], resp[2]);
+            drive_idle();
+            sample_response(ready[3], resp[3]);
+            bus_lock.put(1);
+
+            case (phase)
+                0:       want = '{2'b10, 2'b10, 2'b10, 2'b10};
+                1:       want = '{2'b10, 2'b01, 2'b10, 2'b10};
+                default: want = '{2'b10, 2'b01, 2'b11, 2'b10};
+            endcase
+            foreach (want[k]) begin
+                checks++;
+                if ({ready[k], resp[k]} !== want[k])
+                    fail($sformatf("hresetn falling in phase %0d of a refused write: cycle %0d shows hreadyout %b hresp %b, expected %b %b",
+                                   phase, k, ready[k], resp[k], want[k][1], want[k][0]));
+            end
+
+            // Refused words while hresetn is 0: OKAY, zero wait
+            xs.delete();
+            xs.push_back(xfer(1'b1, random_unmapped(), random32()));
+            xs.push_back(xfer(1'b0, random_unmapped()));
+            xs.push_back(xfer(1'b1, ID, random32()));
+            xs.push_back(xfer(1'b0, COMMIT));
+            xs.push_back(xfer(1'b1, random_unmapped(), random32(), 3'b000));
+            ahb_run(xs);
+            foreach (xs[k]) begin
+                checks++;
+                if (xs[k].resp !== 1'b0 || xs[k].waits != 0)
+                    fail($sformatf("transfer %0d to %03h during the fabric reset: hresp %b after %0d wait states",
+                                   k, xs[k].addr, xs[k].resp, xs[k].waits));
+            end
+
+            // Release, with a refused access in the first cycle after it
+            value = random32();
+            xs.delete();
+            xs.push_back(xfer(1'b1, random_unmapped(), random32()));
+            xs.push_back(xfer(1'b0, ID));
+            xs.push_back(xfer(1'b1, 12'h014, value));
+            xs.push_back(xfer(1'b0, COMMIT));
+            xs.push_back(xfer(1'b0, 12'h014));
+            fclk_drive_point();
+            set_hresetn = 1'b1;
+            -> apply_inputs;
+            fabric_defaults();
+            run_predicted(xs, 1'b1);
+            check_all_registers();
+        endtask
+
+        task automatic test_access_error();
+            cse_config cfg;
+            cse_config next;
+            logic [127:0] records [$];
+            ahb_xfer_t xs [$];
+            ahb_xfer_t x;
+            logic [11:0] holes [] = '{12'h008, 12'h00C, 12'h01C, 12'h02C, 12'h03C, 12'h048, 12'h04C, 12'h05C};
+            logic [11:0] readonly [] = '{ID, PARAMS, LINK, STEP_COUNT, LAST_COMMIT, LAST_COUNTS};
+            logic [11:0] working [] = '{12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028, 12'h030,
+                                        12'h034, 12'h038};
+            logic [11:0] addr;
+            logic [31:0] data;
+            logic ready;
+            logic resp;
+            int okay_cycles;
+
+            // The model's map against the datasheet's
+            for (int word = 0; word < 1024; word++) begin
+                addr = 12'(4 * word);
+                checks++;
+                if ((register_access(addr) == ACCESS_NONE) != unmapped_word(addr))
+                    fail($sformatf("bench: the model maps %03h otherwise than the datasheet", addr));
+            end
+
+            // An overflow step and random working registers, so that a
+            // refused write that reaches any register shows
+            cfg = random_geometry();
+            configure(cfg);
+            fp_mode = READY_HIGH;
+            eg_mode = READY_HIGH;
+            records.delete();
+            overflow_box(cfg, 5, records);
+            run_records(records);
+            write_working();
+            check_all_registers();
+
+            // Every hole and every word from 0x068 to 0xFFC, written and
+            // read back to back, and every read-only register written
+            xs.delete();
+            foreach (holes[k]) begin
+                xs.push_back(xfer(1'b1, holes[k], random32() | 32'h1));
+                xs.push_back(xfer(1'b0, holes[k]));
+            end
+            for (int word = 'h068 / 4; word < 1024; word++) begin
+                xs.push_back(xfer(1'b1, 12'(4 * word), random32() | 32'h1));
+                xs.push_back(xfer(1'b0, 12'(4 * word)));
+            end
+            run_predicted(xs);
+            checks++;
+            if (xs[xs.size()-2].addr != 12'hFFC || xs[xs.size()-2].resp !== 1'b1 || xs[xs.size()-1].resp !== 1'b1)
+                fail("write and read of 0xFFC not refused");
+            check_all_registers();
+
+            // Read-only registers written, each read back behind its ERROR
+            xs.delete();
+            foreach (readonly[k]) begin
+                xs.push_back(xfer(1'b1, readonly[k], ~expected_register(readonly[k])));
+                xs.push_back(xfer(1'b0, readonly[k]));
+            end
+            run_predicted(xs);
+            check_all_registers();
+
+            // COMMIT read with the link idle, then behind it a COMMIT that is
+            // taken, a second one refused while BUSY, and reads of COMMIT and LINK
+            next = random_geometry();
+            write_set(next);
+            wait_not_busy(200);
+            ahb_read(LINK, data, resp);
+            xs.delete();
+            xs.push_back(xfer(1'b0, COMMIT));
+            xs.push_back(xfer(1'b1, COMMIT, 32'h1));
+            xs.push_back(xfer(1'b1, COMMIT, 32'h1));
+            xs.push_back(xfer(1'b0, COMMIT));
+            xs.push_back(xfer(1'b0, LINK));
+            ahb_run(xs);
+            checks++;
+            if (xs[0].resp !== 1'b1 || xs[0].waits != 1)
+                fail($sformatf("read of COMMIT with the link idle: hresp %b after %0d wait states", xs[0].resp,
+                               xs[0].waits));
+            if (xs[1].resp !== 1'b0 || xs[1].waits != 0)
+                fail("COMMIT behind a refused read of COMMIT not taken with OKAY");
+            if (xs[2].resp !== 1'b1 || xs[2].waits != 1)
+                fail("COMMIT right behind a COMMIT not refused");
+            if (xs[3].resp !== 1'b1 || xs[3].waits != 1)
+                fail("read of COMMIT while BUSY not refused");
+            if (xs[4].resp !== 1'b0 || xs[4].rdata[31:16] !== data[31:16] + 16'd1 || xs[4].rdata[1] !== 1'b1)
+                fail($sformatf("LINK %08h after one taken COMMIT, %08h before", xs[4].rdata, data));
+            note_commit();
+            wait_not_busy(200);
+            core_set = held_set;
+            check_all_registers();
+
+            // Refused and accepted transfers mixed back to back
+            for (int round = 0; round < 6; round++) begin
+                xs.delete();
+                for (int k = 0; k < 40; k++) begin
+                    case (random_range(0, 9))
+                        0, 1: x = xfer(1'(random32()), random_unmapped(), random32());
+                        2:    x = xfer(1'b1, readonly[random_range(0, 5)], random32());
+                        3:    x = xfer(1'b0, readonly[random_range(0, 5)]);
+                        4:    x = xfer(1'b0, COMMIT);
+                        5:    x = xfer(1'b1, working[random_range(0, 8)], random32());
+                        6:    x = xfer(1'b0, working[random_range(0, 8)]);
+                        7:    x = xfer(1'(random32()), random_unmapped() + 12'(random_range(0, 3)), random32(),
+                                       3'(random_range(0, 3)), 2'(random32()));
+                        8:    x = xfer(1'b0, holes[random_range(0, 7)], 32'd0, 3'b010, 2'(random32()));
+                        default: x = xfer(1'b0, chance(50) ? ERRORS : DROPPED);
+                    endcase
+                    x.sel = chance(90);
+                    xs.push_back(x);
+                end
+                run_predicted(xs);
+            end
+            check_all_registers();
+
+            // IDLE, BUSY and deselected transfers to refused words: OKAY
+            xs.delete();
+            foreach (holes[k]) begin
+                xs.push_back(xfer(1'b1, holes[k], random32(), 3'b010, IDLE));
+                xs.push_back(xfer(1'b0, holes[k], 32'd0, 3'b010, BUSY));
+            end
+            for (int k = 0; k < 8; k++) begin
+                xs.push_back(xfer(1'b1, random_unmapped(), random32(), 3'b010, BUSY));
+                xs.push_back(xfer(1'b0, random_unmapped(), 32'd0, 3'b010, IDLE));
+                x = xfer(1'(random32()), random_unmapped(), random32());
+                x.sel = 1'b0;
+                xs.push_back(x);
+            end
+            xs.push_back(xfer(1'b1, 12'hFFC, random32(), 3'b010, IDLE));
+            xs.push_back(xfer(1'b0, 12'hFFC, 32'd0, 3'b010, BUSY));
+            foreach (readonly[k])
+                xs.push_back(xfer(1'b1, readonly[k], random32(), 3'b010, k % 2 == 0 ? IDLE : BUSY));
+            xs.push_back(xfer(1'b0, COMMIT, 32'd0, 3'b010, IDLE));
+            xs.push_back(xfer(1'b0, COMMIT, 32'd0, 3'b010, BUSY));
+            x = xfer(1'b0, COMMIT);
+            x.sel = 1'b0;
+            xs.push_back(x);
+            run_predicted(xs);
+            check_all_registers();
+
+            // Sub-word and misaligned accesses to unmapped words: one ERROR
+            xs.delete();
+            foreach (holes[k]) begin
+                xs.push_back(xfer(1'b1, holes[k], random32(), 3'b000));
+                xs.push_back(xfer(1'b0, holes[k] + 12'd2, 32'd0, 3'b001));
+            end
+            xs.push_back(xfer(1'b1, 12'h068, random32(), 3'b001));
+            xs.push_back(xfer(1'b0, 12'h069, 32'd0, 3'b000));
+            xs.push_back(xfer(1'b1, 12'hFFD, random32()));
+            xs.push_back(xfer(1'b0, 12'hFFC, 32'd0, 3'b011));
+            xs.push_back(xfer(1'b1, 12'h800, random32(), 3'b100));
+            xs.push_back(xfer(1'b0, COMMIT, 32'd0, 3'b000));
+            xs.push_back(xfer(1'b1, ID + 12'd1, random32()));
+
+            // Sub-word reads of mapped words, whose refused data must read 0
+            xs.push_back(xfer(1'b0, ID, 32'd0, 3'b001));
+            xs.push_back(xfer(1'b0, PARAMS + 12'd2, 32'd0, 3'b000));
+            xs.push_back(xfer(1'b0, ID + 12'd1, 32'd0));
+            run_predicted(xs);
+            check_all_registers();
+
+            // A SEQ burst that runs from ERRORS into the words above DROPPED
+            xs.delete();
+            xs.push_back(xfer(1'b0, ERRORS, 32'd0, 3'b010, NONSEQ));
+            xs.push_back(xfer(1'b0, DROPPED, 32'd0, 3'b010, SEQ));
+            xs.push_back(xfer(1'b0, 12'h068, 32'd0, 3'b010, SEQ));
+            xs.push_back(xfer(1'b0, 12'h06C, 32'd0, 3'b010, SEQ));
+            xs.push_back(xfer(1'b1, 12'h070, random32(), 3'b010, NONSEQ));
+            xs.push_back(xfer(1'b1, 12'h074, random32(), 3'b010, SEQ));
+            xs.push_back(xfer(1'b0, ORIGIN_X, 32'd0, 3'b010, NONSEQ));
+            run_predicted(xs);
+            check_all_registers();
+
+            // Another slave holds hready low over a selected refused NONSEQ
+            okay_cycles = 0;
+            fclk_drive_point();
+            set_hready_forced = 1'b1;
+            set_hready_other  = 1'b0;
+            set_hsel   = 1'b1;
+            set_haddr  = random_unmapped();
+            set_htrans = NONSEQ;
+            set_hwrite = 1'b0;
+            set_hsize  = 3'b010;
+            -> apply_inputs;
+            repeat (3) begin
+                sample_response(ready, resp);
+                okay_cycles += (ready === 1'b1 && resp === 1'b0);
+            end
+            set_hsel   = 1'b0;
+            set_htrans = IDLE;
+            -> apply_inputs;
+            sample_response(ready, resp);
+            okay_cycles += (ready === 1'b1 && resp === 1'b0);
+            set_hready_other = 1'b1;
+            -> apply_inputs;
+            repeat (2) begin
+                sample_response(ready, resp);
+                okay_cycles += (ready === 1'b1 && resp === 1'b0);
+            end
+            set_hready_forced = 1'b0;
+            -> apply_inputs;
+            checks++;
+            if (okay_cycles != 6)
+                fail($sformatf("refused NONSEQ held while hready was low: OKAY in %0d of 6 cycles", okay_cycles));
+            check_all_registers();
+
+            // A write cancelled to IDLE behind an ERROR has no effect
+            repeat (3)
+                cancel_behind_error();
+            check_all_registers();
+
+            // hresetn falling around a refused write
+            for (int phase = 0; phase < 3; phase++) begin
+                write_working();
+                reset_in_error(phase);
+            end
+        endtask
+
+        // -----------------------------------------------------------------------
         // Core reset
         // -----------------------------------------------------------------------
 
