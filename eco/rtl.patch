diff -ru a/rtl/csr_regs.v b/rtl/csr_regs.v
--- a/rtl/csr_regs.v
+++ b/rtl/csr_regs.v
@@ -213,7 +213,7 @@
     end
 
     // read data
-    wire busy = !queue_empty || pipes_busy;
+    wire busy = !queue_empty || pipes_busy || bist_running;
     wire bist_fail = (|bank_fail) || (|buffer_fail);
 
     reg [31:0] read_value;
