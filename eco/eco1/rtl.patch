--- a/rtl/cse_ahb_regs.v
+++ b/rtl/cse_ahb_regs.v
@@ -80,7 +80,39 @@
     // A COMMIT in its data phase counts as busy, because BUSY rises only at
     // the end of that phase.
     wire       busy_now = busy | commit;
-    wire       refused = ~word_access | (hwrite & (index == INDEX_COMMIT) & busy_now);
+
+    // Release 2.1 (ECO 1): a word that the map cannot serve is refused, as
+    // are a write to a read-only register and a read of COMMIT. Release 2.0
+    // answered these with OKAY, reads 0 and writes ignored.
+    reg        mapped;
+    reg        read_only;
+
+    always @* begin
+        case (index)
+            INDEX_ID, INDEX_PARAMS, INDEX_LINK, INDEX_STEP_COUNT,
+            INDEX_LAST_COMMIT, INDEX_LAST_COUNTS: begin
+                mapped = 1'b1;
+                read_only = 1'b1;
+            end
+            INDEX_ORIGIN_X, INDEX_ORIGIN_Y, INDEX_ORIGIN_Z,
+            INDEX_LENGTH_X, INDEX_LENGTH_Y, INDEX_LENGTH_Z,
+            INDEX_RECIP_X, INDEX_RECIP_Y, INDEX_RECIP_Z,
+            INDEX_COMMIT, INDEX_ERRORS, INDEX_DROPPED: begin
+                mapped = 1'b1;
+                read_only = 1'b0;
+            end
+            default: begin
+                mapped = 1'b0;
+                read_only = 1'b0;
+            end
+        endcase
+    end
+
+    wire       write_only = (index == INDEX_COMMIT);
+    wire       refused = ~word_access | ~mapped
+                       | (hwrite & read_only)
+                       | (~hwrite & write_only)
+                       | (hwrite & write_only & busy_now);
     wire       error_start = request & refused;
     wire       write_start = request & ~refused & hwrite;
     wire       read_start = request & ~refused & ~hwrite;
