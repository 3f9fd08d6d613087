--- a/tb/vdsp_tb.sv
+++ b/tb/vdsp_tb.sv
@@ -588,13 +588,23 @@
       ref_model::ctrl = data & CTRL_BITS;
   endtask
 
+  // slice_timeout named in a BIST_STATUS mismatch
+  function automatic string timeout_note(logic [31:0] status, bit [31:0] expected);
+    if (status[27:24] === expected[27:24])
+      return "";
+    return $sformatf(", slice_timeout (bits 27:24) %b, expected %b", status[27:24], expected[27:24]);
+  endfunction
+
   task automatic expect_reg(input bit [11:0] addr, input bit [31:0] expected, input string what,
                             input bit [31:0] mask = 32'hFFFF_FFFF);
     logic [31:0] data;
+    string note = "";
     csr_read(addr, data);
     compared_regs++;
+    if (addr[11:2] == ADDR_BIST_STATUS[11:2])
+      note = timeout_note(data & mask, expected & mask);
     if ((data & mask) !== (expected & mask))
-      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
+      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)%s", what, addr, data, expected, mask, note));
   endtask
 
   // wait until STATUS.busy is low, which settles every operation taken before
@@ -1767,7 +1777,7 @@
     end
     compared_regs++;
     if (status !== 32'h0000_0002)
-      fail($sformatf("BIST_STATUS %h at the end of BIST", status));
+      fail($sformatf("BIST_STATUS %h at the end of BIST%s", status, timeout_note(status, 32'h0000_0002)));
     ref_model::bist_status = status;
   endtask
 
@@ -1961,6 +1971,8 @@
       if (status[1] !== 1'b1 && csr_raise_cycle - start_acked > bist_most_cycles)
         fail($sformatf("BIST_STATUS %h more than %0d cycles after the start was answered", status,
                        bist_most_cycles));
+      if (status[27:24] !== 4'h0)
+        fail($sformatf("BIST_STATUS %h while every slice answers%s", status, timeout_note(status, 32'd0)));
       if (status[0] === 1'b1) begin
         last_running_cycle = request_cycle;
         if (!seen_running) begin
@@ -1989,7 +2001,7 @@
     took_ns = $realtime - begin_ns;
     compared_regs++;
     if (status !== 32'h0000_0002)
-      fail($sformatf("BIST_STATUS %h at the end of BIST", status));
+      fail($sformatf("BIST_STATUS %h at the end of BIST%s", status, timeout_note(status, 32'h0000_0002)));
     if (!seen_running)
       fail("BIST_STATUS.running never seen");
 
@@ -2026,8 +2038,10 @@
   function automatic bit [31:0] timeout_result(bit [3:0] silent, bit [3:0] forced, bit [3:0] pattern);
     bit [31:0] result = 32'h0000_0002;
     for (int s = 0; s < SLICES; s++)
-      if (silent[s])
+      if (silent[s]) begin
         result[4 + 4 * s +: 4] = 4'hF;
+        result[24 + s] = 1'b1;
+      end
       else if (forced[s])
         result[4 + 4 * s +: 4] = pattern;
     result[2] = result[19:4] != 16'd0;
@@ -2037,7 +2051,7 @@
   // BIST from an idle block with the silent slices' bist_done held low and the forced ones' bist_fail
   // set to the pattern, both at the slice port
   task automatic bist_timeout(input bit [3:0] silent, input bit [3:0] forced, input bit [3:0] pattern);
-    string what = $sformatf("BIST with slices %b silent", silent);
+    string what = $sformatf("BIST with slices %b silent and %b failing %b", silent, forced & ~silent, pattern);
     bit [31:0] expected = timeout_result(silent, forced, pattern);
     logic [31:0] status;
     int start_raised;
@@ -2059,9 +2073,13 @@
       if (status[1] === 1'b1)
         break;
       if (first && status !== 32'h0000_0001)
-        fail($sformatf("%s: BIST_STATUS %h on the first read after the start", what, status));
+        fail($sformatf("%s: BIST_STATUS %h on the first read after the start%s", what, status,
+                       timeout_note(status, 32'h0000_0001)));
       else if (status[0] !== 1'b1)
         fail($sformatf("%s: BIST_STATUS %h before the time-out", what, status));
+      else if (status[27:24] !== 4'h0 && csr_ack_cycle - start_raised < bist_timeout_least - 1)
+        fail($sformatf("%s: BIST_STATUS %h %0d cycles after the start, before the time-out%s", what, status,
+                       csr_ack_cycle - start_raised, timeout_note(status, 32'd0)));
       first = 1'b0;
       busy_raised = csr_raise_cycle;
       if (busy_raised - start_acked > bist_timeout_most + 2000) begin
@@ -2093,7 +2111,14 @@
                        expected[4 + 4 * s +: 4]));
     if (status[23:20] !== 4'h0)
       fail($sformatf("%s: buffer fail bits %b", what, status[23:20]));
-    if ({status[31:24], status[3:0]} !== {expected[31:24], expected[3:0]})
+
+    // slice_timeout only for the silent slices, whatever the others' banks reported
+    for (int s = 0; s < SLICES; s++)
+      if (status[24 + s] !== expected[24 + s])
+        fail($sformatf("%s: slice_timeout bit %0d is %b for slice %0d, which %s", what, 24 + s, status[24 + s], s,
+                       silent[s] ? "never answered" : $sformatf("answered with bank fail bits %b",
+                                                                 expected[4 + 4 * s +: 4])));
+    if ({status[31:28], status[3:0]} !== {expected[31:28], expected[3:0]})
       fail($sformatf("%s: BIST_STATUS %h, expected %h", what, status, expected));
 
     // release after the check, the result stays
@@ -2104,13 +2129,25 @@
     ref_model::bist_status = expected;
   endtask
 
-  // time-outs with every slice silent once, then a clean run
+  // time-outs with every slice silent once, a core reset between them, then a clean run
   task automatic test_bist_timeout();
     real took;
     if (bound_slices !== 4'hF)
       fail($sformatf("BIST injection bound in slices %b only", bound_slices));
     bist_timeout(4'b1010, 4'b0100, 4'b1101);
-    bist_timeout(4'b0101, 4'b0000, 4'h0);
+
+    // the core reset clears the time-out result
+    @(core_edge);
+    pulse_reset(1'b1, 1'b0, 0.4 * period_ns);
+    wait_cycles(10);
+    expect_reg(ADDR_BIST_STATUS, 32'd0, "BIST_STATUS after a core reset that follows a time-out");
+    check_registers_idle("core reset after a time-out");
+
+    // The answering slices fail all four banks, so every bank bit is set and only slice_timeout
+    // tells the silent slices apart.
+    bist_timeout(4'b0101, 4'b1010, 4'b1111);
+
+    // the next start clears it
     start_bist();
     expect_reg(ADDR_BIST_STATUS, 32'h0000_0001, "BIST_STATUS after a start that follows a time-out");
     wait_bist(-1, 1'b0, took);
