diff -ru a/tb/vdsp_ref_pkg.sv b/tb/vdsp_ref_pkg.sv
--- a/tb/vdsp_ref_pkg.sv
+++ b/tb/vdsp_ref_pkg.sv
@@ -503,6 +503,7 @@
     static bit [63:0] err_op;
     static bit [31:0] op_count;
     static bit [31:0] bist_status;
+    static bit bist_running;
     static string fault;
 
     static function void init();
@@ -530,10 +531,12 @@
       err_op = 64'd0;
       op_count = 32'd0;
       bist_status = 32'd0;
+      bist_running = 1'b0;
     endfunction
 
+    // nothing queued or in flight, so only BIST holds busy up
     static function bit [31:0] status_idle();
-      return {28'd0, 1'b1, 1'b0, framing, illegal};
+      return {28'd0, 1'b1, bist_running, framing, illegal};
     endfunction
 
     static function void take_ingress(int beat, int words, output bit [255:0] data);
@@ -684,6 +687,7 @@
 
     // March C- leaves zeros, except where an operation that was taken before may still write
     static function void bist();
+      bist_running = 1'b1;
       for (int s = 0; s < SLICES; s++)
         for (int v = 0; v < REGS; v++)
           for (int w = 0; w < WORDS; w++) begin
@@ -700,6 +704,11 @@
         expected_beats[i].defined = 4'd0;
     endfunction
 
+    static function void bist_end(bit [31:0] status);
+      bist_status = status;
+      bist_running = 1'b0;
+    endfunction
+
     static function int defined_words();
       int count = 0;
       for (int s = 0; s < SLICES; s++)
diff -ru a/tb/vdsp_tb.sv b/tb/vdsp_tb.sv
--- a/tb/vdsp_tb.sv
+++ b/tb/vdsp_tb.sv
@@ -1778,7 +1778,7 @@
     compared_regs++;
     if (status !== 32'h0000_0002)
       fail($sformatf("BIST_STATUS %h at the end of BIST%s", status, timeout_note(status, 32'h0000_0002)));
-    ref_model::bist_status = status;
+    ref_model::bist_end(status);
   endtask
 
   // a read of ID raised during a reset and held until csr_ack, which gives the edge of its answer
@@ -1946,13 +1946,44 @@
   bit [3:0] fail_forced_slices = 4'h0;
   bit [3:0] forced_fail = 4'h0;
 
+  // BIST alone in the block gets a STATUS read ahead of every BIST_STATUS poll
+  bit bist_from_idle = 1'b0;
+  int bist_accepted = 0;
+  logic [31:0] busy_status;
+
+  function automatic bit bist_alone();
+    return bist_from_idle && accepted == bist_accepted && op_queue.size() == 0;
+  endfunction
+
   task automatic start_bist();
+    bist_from_idle = op_queue.size() == 0 && ref_model::unsettled.size() == 0;
+    bist_accepted = accepted;
     csr_write_reg(ADDR_BIST_CTRL, 32'h1);
     bist_start_raised = csr_raise_cycle;
     bist_start_acked = csr_ack_cycle;
     ref_model::bist();
   endtask
 
+  // Running stays 1 from the answer to the start until the end of BIST, so a STATUS read made just
+  // ahead of a poll that shows running must show busy.
+  function automatic void check_busy(logic [31:0] polled, string what);
+    if (polled[0] !== 1'b1)
+      return;
+    compared_regs++;
+    if (busy_status[2] !== 1'b1)
+      fail($sformatf("%s: STATUS.busy is %b (STATUS %h) just ahead of BIST_STATUS %h with running 1", what,
+                     busy_status[2], busy_status, polled));
+    else if (busy_status[3] === 1'b1 && busy_status !== ref_model::status_idle())
+      fail($sformatf("%s: STATUS %h with the queue empty while BIST runs, expected %h", what, busy_status,
+                     ref_model::status_idle()));
+  endfunction
+
+  // with nothing taken since an idle start, busy falls with running
+  task automatic check_busy_fall(string what);
+    if (bist_alone())
+      expect_reg(ADDR_STATUS, ref_model::status_idle(), {what, ": STATUS.busy right after BIST_STATUS.done"});
+  endtask
+
   // poll BIST_STATUS until done, checking that queued work waits and that done comes within its bounds
   task automatic wait_bist(input int watched_seq, input bit second_start, output real took_ns);
     logic [31:0] status;
@@ -1962,12 +1993,22 @@
     int request_cycle;
     int start_raised = bist_start_raised;
     int start_acked = bist_start_acked;
+    int status_acked = -1;
+    int done_acked;
+    bit paired = 1'b0;
     real begin_ns = $realtime;
     bit seen_running = 1'b0;
     took_ns = 0.0;
     forever begin
+      paired = bist_alone();
+      if (paired) begin
+        csr_read(ADDR_STATUS, busy_status);
+        status_acked = csr_ack_cycle;
+      end
       request_cycle = cycle;
       csr_read(ADDR_BIST_STATUS, status);
+      if (paired)
+        check_busy(status, "BIST alone");
       if (status[1] !== 1'b1 && csr_raise_cycle - start_acked > bist_most_cycles)
         fail($sformatf("BIST_STATUS %h more than %0d cycles after the start was answered", status,
                        bist_most_cycles));
@@ -2005,12 +2046,17 @@
     if (!seen_running)
       fail("BIST_STATUS.running never seen");
 
-    // the start reached the core after its request rose, and the done read was made before its answer
-    $display("BIST done seen %0d to %0d cycles after the start", csr_ack_cycle - start_raised,
-             csr_ack_cycle - start_acked);
-    if (csr_ack_cycle - start_raised < bist_least_cycles)
-      fail($sformatf("BIST done at most %0d cycles after its start reached the core", csr_ack_cycle - start_raised));
-    ref_model::bist_status = status;
+    // The start reached the core after its request rose, and the done read was made before its answer.
+    // A STATUS read ahead of that read with busy low already shows BIST over.
+    done_acked = csr_ack_cycle;
+    if (paired && busy_status[2] === 1'b0)
+      done_acked = status_acked;
+    $display("BIST done seen %0d to %0d cycles after the start", done_acked - start_raised,
+             done_acked - start_acked);
+    if (done_acked - start_raised < bist_least_cycles)
+      fail($sformatf("BIST done at most %0d cycles after its start reached the core", done_acked - start_raised));
+    ref_model::bist_end(status);
+    check_busy_fall("BIST alone");
     if (watched_seq >= 0) begin
       if (!egress_first_cycle.exists(watched_seq))
         wait_egress();
@@ -2057,6 +2103,9 @@
     int start_raised;
     int start_acked;
     int busy_raised = -1;
+    int status_raised;
+    int status_acked;
+    int done_acked;
     bit first = 1'b1;
     silent_slices = silent;
     fail_forced_slices = forced;
@@ -2068,10 +2117,21 @@
 
     // sparse polls until near the time-out, then back to back
     forever begin
+      csr_read(ADDR_STATUS, busy_status);
+      status_raised = csr_raise_cycle;
+      status_acked = csr_ack_cycle;
       csr_read(ADDR_BIST_STATUS, status);
+      check_busy(status, what);
       compared_regs++;
-      if (status[1] === 1'b1)
+
+      // Nothing is queued, so STATUS.busy shows whether BIST still runs. The STATUS read then stands in
+      // for a poll in the bounds on done, which stay as tight as with BIST_STATUS polls alone.
+      if (busy_status[3:2] === 2'b11)
+        busy_raised = status_raised;
+      if (status[1] === 1'b1) begin
+        done_acked = busy_status[3:2] === 2'b10 ? status_acked : csr_ack_cycle;
         break;
+      end
       if (first && status !== 32'h0000_0001)
         fail($sformatf("%s: BIST_STATUS %h on the first read after the start%s", what, status,
                        timeout_note(status, 32'h0000_0001)));
@@ -2094,15 +2154,17 @@
 
     // the start reached the core between its raise and its answer
     $display("%s: done %0d to %0d cycles after the start", what, busy_raised - start_acked,
-             csr_ack_cycle - start_raised);
+             done_acked - start_raised);
     if (first)
       fail($sformatf("%s: BIST_STATUS.running never seen", what));
-    if (csr_ack_cycle - start_raised < bist_timeout_least)
+    if (done_acked - start_raised < bist_timeout_least)
       fail($sformatf("%s: done at most %0d cycles after the start reached the core", what,
-                     csr_ack_cycle - start_raised));
+                     done_acked - start_raised));
     if (busy_raised - start_acked >= bist_timeout_most)
       fail($sformatf("%s: done later than %0d cycles after the start reached the core", what,
                      busy_raised - start_acked));
+    ref_model::bist_end(status);
+    check_busy_fall(what);
 
     // silent slices fail every bank, the others keep their own result
     for (int s = 0; s < SLICES; s++)
@@ -2126,7 +2188,7 @@
     fail_forced_slices = 4'h0;
     wait_cycles(20);
     expect_reg(ADDR_BIST_STATUS, expected, {what, ": BIST_STATUS after the force is released"});
-    ref_model::bist_status = expected;
+    ref_model::bist_end(expected);
   endtask
 
   // time-outs with every slice silent once, a core reset between them, then a clean run
@@ -2230,11 +2292,23 @@
     drain();
     check_registers_idle("bist");
 
+    // busy follows running with nothing queued
+    start_bist();
+    wait_bist(-1, 1'b0, took);
+    check_registers_idle("bist from idle");
+
+    // waiting for busy to fall never cuts a BIST short
+    start_bist();
+    drain();
+    expect_reg(ADDR_BIST_STATUS, 32'h0000_0002, "BIST_STATUS once STATUS.busy has fallen after a start");
+    ref_model::bist_end(32'h0000_0002);
+    check_registers_idle("bist waited on busy");
+
     // BIST runs once for a start that no register access follows
     start_bist();
     wait_cycles(bist_most_cycles);
     expect_reg(ADDR_BIST_STATUS, 32'h0000_0002, "BIST_STATUS long after a start with the register port idle");
-    ref_model::bist_status = 32'h0000_0002;
+    ref_model::bist_end(32'h0000_0002);
     check_registers_idle("bist once");
 
     // the core reset clears the result
