--- a/rtl/scd_regs.sv
+++ b/rtl/scd_regs.sv
@@ -269,11 +269,13 @@
 
   always_comb begin
     read_value = '0;
+    // metal revision 1 in bits 15:8
     if (is_id) begin
-      read_value = 32'h5CD1_0000 + 32'(SUBCARRIERS);
+      read_value = 32'h5CD1_0100 + 32'(SUBCARRIERS);
     end
     if (is_status) begin
       read_value[4:0] = {commit_pending, active_bank, swap_pending, cal_misaligned, core_reset_seen};
+      read_value[8 +: SUBCARRIERS] = marker_missed;
     end
     if (is_swap) begin
       read_value[1:0] = {swap_pending, active_bank};
