diff -ru a/rtl/csr_regs.v b/rtl/csr_regs.v
--- a/rtl/csr_regs.v
+++ b/rtl/csr_regs.v
@@ -27,7 +27,8 @@
     input  wire        bist_running,
     input  wire        bist_done,
     input  wire [15:0] bank_fail,
-    input  wire [3:0]  buffer_fail
+    input  wire [3:0]  buffer_fail,
+    input  wire [3:0]  slice_timeout
 );
 
     localparam [31:0] BLOCK_ID = 32'h5644_5350;
@@ -226,7 +227,7 @@
             10'd4:   read_value = error_op[63:32];
             10'd5:   read_value = {28'd0, gate_state};
             10'd6:   read_value = op_count;
-            10'd9:   read_value = {8'd0, buffer_fail, bank_fail, 1'b0, bist_fail, bist_done, bist_running};
+            10'd9:   read_value = {4'd0, slice_timeout, buffer_fail, bank_fail, 1'b0, bist_fail, bist_done, bist_running};
             default: read_value = 32'd0;
         endcase
     end
diff -ru a/rtl/top_bist.v b/rtl/top_bist.v
--- a/rtl/top_bist.v
+++ b/rtl/top_bist.v
@@ -9,6 +9,7 @@
     output reg         done,
     output reg  [15:0] bank_fail,
     output reg  [3:0]  buffer_fail,
+    output reg  [3:0]  slice_timeout,
 
     output reg         slice_start,
     input  wire [3:0]  slice_done,
@@ -156,6 +157,7 @@
         if (rst || clear || go) begin
             slice_seen <= 4'd0;
             bank_fail <= 16'd0;
+            slice_timeout <= 4'd0;
         end else if (slices_active) begin
             for (i = 0; i < 4; i = i + 1) begin
                 if (!slice_seen[i] && armed && slice_done[i]) begin
@@ -164,6 +166,7 @@
                 end else if (!slice_seen[i] && timeout) begin
                     slice_seen[i] <= 1'b1;
                     bank_fail[4*i +: 4] <= 4'hf;
+                    slice_timeout[i] <= 1'b1;
                 end
             end
         end
diff -ru a/rtl/vdsp_top.v b/rtl/vdsp_top.v
--- a/rtl/vdsp_top.v
+++ b/rtl/vdsp_top.v
@@ -521,28 +521,30 @@
     wire        bist_done;
     wire [15:0] bank_fail;
     wire [3:0]  buffer_fail;
+    wire [3:0]  slice_timeout;
 
     top_bist u_top_bist (
-        .clk         (clk),
-        .rst         (rst_late),
-        .scan_en     (scan_en),
-        .clear       (bist_accept),
-        .go          (bist_go),
-        .finished    (bist_finished),
-        .done        (bist_done),
-        .bank_fail   (bank_fail),
-        .buffer_fail (buffer_fail),
-        .slice_start (bist_slice_start),
-        .slice_done  (bist_slice_done),
-        .slice_fail  (bist_slice_fail),
-        .mode        (buffer_bist_mode),
-        .ce          (buffer_bist_ce),
-        .we          (buffer_bist_we),
-        .addr        (buffer_bist_addr),
-        .data_bit    (buffer_bist_bit),
-        .check       (buffer_bist_check),
-        .expected    (buffer_bist_expect),
-        .mismatch    (buffer_bist_mismatch)
+        .clk           (clk),
+        .rst           (rst_late),
+        .scan_en       (scan_en),
+        .clear         (bist_accept),
+        .go            (bist_go),
+        .finished      (bist_finished),
+        .done          (bist_done),
+        .bank_fail     (bank_fail),
+        .buffer_fail   (buffer_fail),
+        .slice_timeout (slice_timeout),
+        .slice_start   (bist_slice_start),
+        .slice_done    (bist_slice_done),
+        .slice_fail    (bist_slice_fail),
+        .mode          (buffer_bist_mode),
+        .ce            (buffer_bist_ce),
+        .we            (buffer_bist_we),
+        .addr          (buffer_bist_addr),
+        .data_bit      (buffer_bist_bit),
+        .check         (buffer_bist_check),
+        .expected      (buffer_bist_expect),
+        .mismatch      (buffer_bist_mismatch)
     );
 
     // register port
@@ -572,7 +574,8 @@
         .bist_running   (bist_running),
         .bist_done      (bist_done),
         .bank_fail      (bank_fail),
-        .buffer_fail    (buffer_fail)
+        .buffer_fail    (buffer_fail),
+        .slice_timeout  (slice_timeout)
     );
 
 endmodule
