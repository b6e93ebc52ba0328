diff -ru a/rtl/sgu.sv b/rtl/sgu.sv
--- a/rtl/sgu.sv
+++ b/rtl/sgu.sv
@@ -70,7 +70,7 @@
   logic         status_in_reset;
   logic         status_range_error;
   logic         status_order_error;
-  logic [255:0] status_counters;
+  logic [287:0] status_counters;
 
   sgu_ahb_regs #(
     .FEATURE_BANKS (FEATURE_BANKS),
@@ -110,7 +110,7 @@
   logic         core_clearing;
   logic         range_error_flag;
   logic         order_error_flag;
-  logic [255:0] core_counters;
+  logic [287:0] core_counters;
 
   sgu_core_cdc u_core_cdc (
     .hclk                (hclk),
@@ -166,6 +166,10 @@
   logic [2:0]   count_updates;
   logic [2:0]   count_evictions;
   logic [2:0]   count_stalls;
+  logic         psum_stall;
+
+  // Output held off by the stream engine
+  assign psum_stall = psum_valid && !psum_ready;
 
   sgu_ctrl #(
     .FEATURE_BANKS (FEATURE_BANKS)
@@ -206,7 +210,8 @@
     .clear_busy       (clear_busy),
     .count_updates    (count_updates),
     .count_evictions  (count_evictions),
-    .count_stalls     (count_stalls)
+    .count_stalls     (count_stalls),
+    .psum_stall       (psum_stall)
   );
 
   // PIN REGISTERS
diff -ru a/rtl/sgu_ahb_regs.sv b/rtl/sgu_ahb_regs.sv
--- a/rtl/sgu_ahb_regs.sv
+++ b/rtl/sgu_ahb_regs.sv
@@ -28,17 +28,17 @@
   input  logic         status_in_reset,
   input  logic         status_range_error,
   input  logic         status_order_error,
-  input  logic [255:0] counter_values
+  input  logic [287:0] counter_values
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5347_0000 | (32'(FEATURE_BANKS) << 12) | (32'(PSUM_BANKS) << 8) | 32'h01;
+  localparam logic [31:0] ID_VALUE = 32'h5347_0000 | (32'(FEATURE_BANKS) << 12) | (32'(PSUM_BANKS) << 8) | 32'h02;
 
   // WORD INDEX
   localparam logic [3:0] INDEX_ID = 4'd0;
   localparam logic [3:0] INDEX_CTRL = 4'd1;
   localparam logic [3:0] INDEX_STATUS = 4'd2;
   localparam logic [3:0] INDEX_TILE_BASE = 4'd3;
-  localparam logic [3:0] INDEX_LAST = 4'd11;
+  localparam logic [3:0] INDEX_LAST = 4'd12;
 
   logic       transfer;
   logic       mapped;
@@ -47,7 +47,7 @@
   logic       access_write;
   logic [3:0] access_index;
   logic       data_write;
-  logic [2:0] counter_index;
+  logic [3:0] counter_index;
 
   // ADDRESS PHASE
   assign transfer = hsel && hready && htrans[1];
@@ -107,7 +107,7 @@
   assign write_order_clear = data_write && access_index == INDEX_STATUS && hwdata[5];
 
   // READ DATA
-  assign counter_index = 3'(access_index - 4'd4);
+  assign counter_index = access_index - 4'd4;
 
   // Taken from the registers in the data phase, so a read right after a write sees the new value.
   always_comb begin
diff -ru a/rtl/sgu_core_cdc.sv b/rtl/sgu_core_cdc.sv
--- a/rtl/sgu_core_cdc.sv
+++ b/rtl/sgu_core_cdc.sv
@@ -12,7 +12,7 @@
   output logic         status_in_reset,
   output logic         status_range_error,
   output logic         status_order_error,
-  output logic [255:0] counter_values,
+  output logic [287:0] counter_values,
 
   // CORE CLOCK SIDE
   input  logic         clk,
@@ -27,14 +27,14 @@
   input  logic         core_clearing,
   input  logic         core_range_error,
   input  logic         core_order_error,
-  input  logic [255:0] core_counter_values
+  input  logic [287:0] core_counter_values
 );
 
   // Control word: enable, tile base and three event requests.
   localparam int CONTROL_WIDTH = 20;
 
-  // Status word: tile state, clearing, two flags and eight counters.
-  localparam int STATUS_WIDTH = 262;
+  // Status word: tile state, clearing, two flags and nine counters.
+  localparam int STATUS_WIDTH = 294;
 
   // Reads as state CLEAR with the core in reset until the first snapshot arrives.
   localparam logic [STATUS_WIDTH-1:0] STATUS_RESET = STATUS_WIDTH'(8);
diff -ru a/rtl/sgu_ctrl.sv b/rtl/sgu_ctrl.sv
--- a/rtl/sgu_ctrl.sv
+++ b/rtl/sgu_ctrl.sv
@@ -15,7 +15,7 @@
   output logic         clearing,
   output logic         range_error_flag,
   output logic         order_error_flag,
-  output logic [255:0] counter_values,
+  output logic [287:0] counter_values,
 
   // STREAM ALLOWS
   output logic         edge_allow,
@@ -46,7 +46,8 @@
   input  logic         clear_busy,
   input  logic [2:0]   count_updates,
   input  logic [2:0]   count_evictions,
-  input  logic [2:0]   count_stalls
+  input  logic [2:0]   count_stalls,
+  input  logic         psum_stall
 );
 
   localparam logic [2:0] STATE_CLEAR = 3'd0;
@@ -224,7 +225,8 @@
 
   // COUNTER EVENTS
   logic [2:0]  increment [8];
-  logic [31:0] counter [8];
+  logic        stall_event;
+  logic [31:0] counter [9];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -243,22 +245,32 @@
     end
   end
 
+  // STALL EVENT
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stall_event <= 1'b0;
+    end else begin
+      stall_event <= psum_stall;
+    end
+  end
+
   // COUNTERS
   // A clear in the cycle of an increment leaves zero.
   always_ff @(posedge clk) begin
     if (!rst_n || counter_clear) begin
-      for (int index = 0; index < 8; index++) begin
+      for (int index = 0; index < 9; index++) begin
         counter[index] <= 32'd0;
       end
     end else begin
       for (int index = 0; index < 8; index++) begin
         counter[index] <= counter[index] + 32'(increment[index]);
       end
+      counter[8] <= counter[8] + 32'(stall_event);
     end
   end
 
   always_comb begin
-    for (int index = 0; index < 8; index++) begin
+    for (int index = 0; index < 9; index++) begin
       counter_values[32 * index +: 32] = counter[index];
     end
   end
