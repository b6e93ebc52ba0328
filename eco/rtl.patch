diff -ru a/rtl/sgu_ahb_regs.sv b/rtl/sgu_ahb_regs.sv
--- a/rtl/sgu_ahb_regs.sv
+++ b/rtl/sgu_ahb_regs.sv
@@ -31,7 +31,7 @@
   input  logic [287:0] counter_values
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5347_0000 | (32'(FEATURE_BANKS) << 12) | (32'(PSUM_BANKS) << 8) | 32'h03;
+  localparam logic [31:0] ID_VALUE = 32'h5347_0000 | (32'(FEATURE_BANKS) << 12) | (32'(PSUM_BANKS) << 8) | 32'h04;
 
   // WORD INDEX
   localparam logic [3:0] INDEX_ID = 4'd0;
diff -ru a/rtl/sgu_core_cdc.sv b/rtl/sgu_core_cdc.sv
--- a/rtl/sgu_core_cdc.sv
+++ b/rtl/sgu_core_cdc.sv
@@ -83,7 +83,24 @@
 
   assign control_capture = control_req_synced != control_ack_toggle;
 
+  // BUS RESET (hclk to clk_core)
+  // The bus reset crosses from a register, because hresetn's own input budget leaves no room
+  // for the crossing's bound.
+  logic bus_reset_n_held;
+  logic bus_reset_n_synced;
+
+  always_ff @(posedge hclk) begin
+    bus_reset_n_held <= hresetn;
+  end
+
+  sgu_sync u_bus_reset_sync (
+    .clk      (clk),
+    .data_in  (bus_reset_n_held),
+    .data_out (bus_reset_n_synced)
+  );
+
   // Events apply once, in the cycle after their word is taken.
+  // ENABLE is held at 0 while the bus reset is seen here, so the fill stops with the registers.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       core_enable <= 1'b0;
@@ -92,8 +109,12 @@
       core_range_clear <= 1'b0;
       core_order_clear <= 1'b0;
     end else begin
-      if (control_capture) begin
+      if (!bus_reset_n_synced) begin
+        core_enable <= 1'b0;
+      end else if (control_capture) begin
         core_enable <= control_held[0];
+      end
+      if (control_capture) begin
         core_tile_base <= control_held[16:1];
       end
       core_counter_clear <= control_capture && control_held[17];
