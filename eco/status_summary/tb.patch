diff -ruN a/tb/scd_tb.sv b/tb/scd_tb.sv
--- a/tb/scd_tb.sv
+++ b/tb/scd_tb.sv
@@ -2,8 +2,8 @@
 module scd_tb;
   import scd_model_pkg::*;
 
-  // Metal revision 0 in ID bits 15:8
-  localparam logic [31:0] EXPECTED_ID = 32'h5CD1_0000 + SUBCARRIERS;
+  // Metal revision 1 in ID bits 15:8
+  localparam logic [31:0] EXPECTED_ID = 32'h5CD1_0100 + SUBCARRIERS;
   localparam logic [7:0] ALL_SUBCARRIERS = 8'((1 << SUBCARRIERS) - 1);
 
   // Clocks
@@ -797,10 +797,10 @@
   endtask
 
   // marker_missed of every subcarrier through SC_STATUS, then the STATUS summary.
-  // Metal revision 0 keeps STATUS bits 15:8 at 0 whatever marker_missed holds.
+  // In metal revision 1 STATUS bit 8 + s reads marker_missed(s), and 0 above the size.
   task automatic check_summary(logic [7:0] missed);
     logic [31:0] rdata;
-    logic [7:0] summary = 8'h0;
+    logic [7:0] summary = missed & ALL_SUBCARRIERS;
     for (int s = 0; s < SUBCARRIERS; s++)
       cfg_read_expect(sc_status_addr(s), 32'(missed[s]), 32'h1);
     cfg_read(ADDR_STATUS, rdata);
diff -ruN a/tb/scd_tb_tests.svh b/tb/scd_tb_tests.svh
--- a/tb/scd_tb_tests.svh
+++ b/tb/scd_tb_tests.svh
@@ -672,6 +672,84 @@
     cfg_read_expect(fill_count_addr(s), 32'h0);
   end
   read_status_all();
+
+  // The summary run, from marker_missed cleared everywhere
+  for (int s = 0; s < SUBCARRIERS; s++)
+    cfg_write(sc_status_addr(s), 32'h1);
+  test_status_summary();
+endtask
+
+// Subcarriers whose modulators skip the next boundary, which a strobe then brings
+task automatic miss_boundary(logic [7:0] missing);
+  for (int s = 0; s < SUBCARRIERS; s++)
+    if (missing[s])
+      skip_next_boundary[s] = 1;
+  strobe_in(4);
+  wait_cycles(20);
+  foreach (skip_next_boundary[s])
+    if (skip_next_boundary[s])
+      fail($sformatf("subcarrier %0d met no boundary to skip", s));
+endtask
+
+// STATUS summary of marker_missed in metal revision 1
+task automatic test_status_summary();
+  logic [7:0] groups [$] = '{8'hFF, 8'h55, 8'hAA, 8'h81, 8'h3C, 8'h0F, 8'hF0};
+  logic [7:0] first = 8'h1;
+  logic [7:0] last = 8'(1 << (SUBCARRIERS - 1));
+
+  request_all(REQUEST_ALWAYS);
+  cfg_read_expect(ADDR_ID, EXPECTED_ID);
+  check_summary(8'h0);
+
+  // A boundary that every modulator meets sets nothing, and ones written to the
+  // summary do not set it
+  strobe_in(4);
+  wait_cycles(20);
+  check_summary(8'h0);
+  cfg_write(ADDR_STATUS, 32'hFFFF_FF00);
+  check_summary(8'h0);
+
+  // One subcarrier at a time
+  for (int s = 0; s < SUBCARRIERS; s++) begin
+    miss_boundary(8'(1 << s));
+    check_summary(8'(1 << s));
+    cfg_write(ADDR_STATUS, 32'hFFFF_FF00);
+    cfg_write(sc_status_addr(s), 32'h0);
+    check_summary(8'(1 << s));
+    cfg_write(sc_status_addr(s), 32'h1);
+    check_summary(8'h0);
+  end
+
+  // Several together, each cleared alone in a random order
+  foreach (groups[i]) begin
+    logic [7:0] missed = groups[i] & ALL_SUBCARRIERS;
+    miss_boundary(missed);
+    check_summary(missed);
+    cfg_write(ADDR_STATUS, 32'h0000_FF00);
+    check_summary(missed);
+    while (missed != 8'h0) begin
+      int s = stimulus.below(SUBCARRIERS);
+      if (!missed[s])
+        continue;
+      cfg_write(sc_status_addr(s), 32'h1);
+      missed[s] = 0;
+      check_summary(missed);
+    end
+  end
+
+  // Misses at two boundaries add up
+  miss_boundary(first);
+  miss_boundary(last);
+  check_summary(first | last);
+
+  // A register-port reset alone keeps the summary, a core reset clears it
+  reset_cfg(3);
+  check_summary(first | last);
+  reset_core(20);
+  clear_bench_map();
+  cfg_read_expect(ADDR_STATUS, 32'h1);
+  check_summary(8'h0);
+  read_status_all();
 endtask
 
 // Calendar alignment and a map with 12 of 20 slots
@@ -1161,6 +1239,7 @@
     "cfg_reset": test_cfg_reset();
     "slow_clock": test_slow_clock();
     "random": test_random();
+    "status_summary": test_status_summary();
     default: fail($sformatf("unknown run %s", name));
   endcase
 endtask
