--- a/model/cse_model.sv
+++ b/model/cse_model.sv
@@ -24,6 +24,40 @@
     endfunction
 
     // -----------------------------------------------------------------------
+    // Register map and bus response
+    // -----------------------------------------------------------------------
+
+    typedef enum int { ACCESS_NONE, ACCESS_RO, ACCESS_RW, ACCESS_WO, ACCESS_W1C, ACCESS_WC } access_t;
+
+    function automatic access_t register_access(logic [11:0] addr);
+        case (addr)
+            12'h000, 12'h004, 12'h044, 12'h050, 12'h054, 12'h058:
+                return ACCESS_RO;
+            12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038:
+                return ACCESS_RW;
+            12'h040: return ACCESS_WO;
+            12'h060: return ACCESS_W1C;
+            12'h064: return ACCESS_WC;
+            default: return ACCESS_NONE;
+        endcase
+    endfunction
+
+    // 1 where a decoded transfer gets ERROR. commit_busy is LINK.BUSY or a
+    // COMMIT in its data phase. Release 2.0 answered unmapped words, writes
+    // to RO registers and reads of COMMIT with OKAY instead.
+    function automatic bit access_refused(logic write, logic [11:0] addr, logic [2:0] size,
+                                          bit commit_busy);
+        if (size != 3'b010 || addr[1:0] != 2'b00)
+            return 1;
+        case (register_access(addr))
+            ACCESS_NONE: return 1;
+            ACCESS_RO:   return write;
+            ACCESS_WO:   return !write || commit_busy;
+            default:     return 0;
+        endcase
+    endfunction
+
+    // -----------------------------------------------------------------------
     // Configuration set
     // -----------------------------------------------------------------------
 
