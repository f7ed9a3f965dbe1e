Trial metal-only change through a spare flop: STATUS[4] (waiting) reads one pclk cycle later, and metal revision bit 0 is 1 (ID 0xE5AC0111).

--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -56,7 +56,7 @@ module acq_regs (
   // moving the net's loads to a spare tie cell of the other value.
   logic [3:0] metal_revision;
 
-  sg13g2_tielo u_metal_revision_0 (.L_LO(metal_revision[0]));
+  sg13g2_tiehi u_metal_revision_0 (.L_HI(metal_revision[0]));
   sg13g2_tielo u_metal_revision_1 (.L_LO(metal_revision[1]));
   sg13g2_tielo u_metal_revision_2 (.L_LO(metal_revision[2]));
   sg13g2_tielo u_metal_revision_3 (.L_LO(metal_revision[3]));
@@ -107,7 +107,17 @@ module acq_regs (
   logic [8:0]  latency_max;
   logic [31:0] status;
 
-  assign status = {12'd0, count, pass_tag, result, 3'd0, waiting, replica_valid,
+  logic        waiting_q;
+
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      waiting_q <= 1'b0;
+    end else begin
+      waiting_q <= waiting;
+    end
+  end
+
+  assign status = {12'd0, count, pass_tag, result, 3'd0, waiting_q, replica_valid,
                    record_valid, core_reset, busy};
 
   // Address decode
