--- a/model/scd_model.sv
+++ b/model/scd_model.sv
@@ -13,7 +13,8 @@
   localparam int PREFETCH_WORDS = 4;
   localparam int ANSWER_DELAY = 3;
   localparam int BOUNDARY_DELAY = 2;
-  localparam logic [31:0] ID_VALUE = 32'h5CD1_0000 + SUBCARRIERS;
+  // Metal revision 1 in bits 15:8
+  localparam logic [31:0] ID_VALUE = 32'h5CD1_0100 + SUBCARRIERS;
 
   // A word whose last token was at the pins in cycle c, or a padded word whose calendar
   // started in c, must be sent to a request from cycle c + PAYLOAD_DELAY on.
@@ -864,6 +865,11 @@
           o.data = {27'b0, commit_pending, active_bank, swap_pending, cal_misaligned, core_reset_seen};
           if (misaligned_unsure)
             o.mask[1] = 0;
+          for (int s = 0; s < SUBCARRIERS; s++) begin
+            o.data[8 + s] = marker_missed[s];
+            if (missed_unsure[s])
+              o.mask[8 + s] = 0;
+          end
         end
         REG_SWAP: o.data = {30'b0, swap_pending, active_bank};
         REG_COMMIT: o.data = {31'b0, commit_pending};
