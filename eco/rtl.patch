--- a/rtl/sgu_ahb_regs.sv
+++ b/rtl/sgu_ahb_regs.sv
@@ -31,7 +31,7 @@
   input  logic [287:0] counter_values
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5347_0000 | (32'(FEATURE_BANKS) << 12) | (32'(PSUM_BANKS) << 8) | 32'h02;
+  localparam logic [31:0] ID_VALUE = 32'h5347_0000 | (32'(FEATURE_BANKS) << 12) | (32'(PSUM_BANKS) << 8) | 32'h03;
 
   // WORD INDEX
   localparam logic [3:0] INDEX_ID = 4'd0;
@@ -42,17 +42,21 @@
 
   logic       transfer;
   logic       mapped;
+  logic       read_only;
   logic       access_ok;
   logic       access_valid;
   logic       access_write;
   logic [3:0] access_index;
   logic       data_write;
   logic [3:0] counter_index;
+  logic       bus_error_clear;
+  logic       bus_error;
 
   // ADDRESS PHASE
   assign transfer = hsel && hready && htrans[1];
   assign mapped = haddr[11:6] == 6'd0 && haddr[1:0] == 2'd0 && haddr[5:2] <= INDEX_LAST;
-  assign access_ok = mapped && hsize == 3'b010;
+  assign read_only = haddr[5:2] == INDEX_ID || haddr[5:2] > INDEX_TILE_BASE;
+  assign access_ok = mapped && hsize == 3'b010 && !(hwrite && read_only);
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -106,6 +110,21 @@
   assign write_range_clear = data_write && access_index == INDEX_STATUS && hwdata[4];
   assign write_order_clear = data_write && access_index == INDEX_STATUS && hwdata[5];
 
+  // BUS ERROR FLAG
+  // Set at the edge that ends the first ERROR cycle.  hreadyout is low in that cycle, so no data
+  // phase completes on the same edge and a clear never meets a set.
+  assign bus_error_clear = data_write && access_index == INDEX_STATUS && hwdata[6];
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      bus_error <= 1'b0;
+    end else if (!hreadyout) begin
+      bus_error <= 1'b1;
+    end else if (bus_error_clear) begin
+      bus_error <= 1'b0;
+    end
+  end
+
   // READ DATA
   assign counter_index = access_index - 4'd4;
 
@@ -116,7 +135,7 @@
       case (access_index)
         INDEX_ID: hrdata = ID_VALUE;
         INDEX_CTRL: hrdata = {31'd0, enable};
-        INDEX_STATUS: hrdata = {26'd0, status_order_error, status_range_error, status_in_reset, status_state};
+        INDEX_STATUS: hrdata = {25'd0, bus_error, status_order_error, status_range_error, status_in_reset, status_state};
         INDEX_TILE_BASE: hrdata = {16'd0, tile_base};
         default: hrdata = counter_values[32 * counter_index +: 32];
       endcase
