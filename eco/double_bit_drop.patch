diff --git a/rtl/lane_group/d2d_lane_errors.sv b/rtl/lane_group/d2d_lane_errors.sv
index 5c7072b..3afe10f 100644
--- a/rtl/lane_group/d2d_lane_errors.sv
+++ b/rtl/lane_group/d2d_lane_errors.sv
@@ -12,8 +12,8 @@ module d2d_lane_errors (
   input  logic [3:0]  dropped_words,
   input  logic        flags_clear,
   input  logic        mask_write,
-  input  logic [10:0] write_data,
-  output logic [10:0] flags,
+  input  logic [14:0] write_data,
+  output logic [14:0] flags,
   output logic [10:0] mask,
   output logic [3:0]  err_corrected,
   output logic [3:0]  err_uncorrected,
@@ -24,8 +24,8 @@ module d2d_lane_errors (
 );
 
   logic [2:0]  dropped_count;
-  logic [10:0] events;
-  logic [10:0] cleared;
+  logic [14:0] events;
+  logic [14:0] cleared;
   logic        mask_enable;
   logic        mask_clk;
 
@@ -55,12 +55,12 @@ module d2d_lane_errors (
   end
 
   // ERR_FLAGS
-  assign events  = {|dropped_words, framing, slip, uncorrected, corrected};
-  assign cleared = flags & ~(write_data & {11{flags_clear}});
+  assign events  = {uncorrected, |dropped_words, framing, slip, uncorrected, corrected};
+  assign cleared = flags & ~(write_data & {15{flags_clear}});
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      flags <= 11'd0;
+      flags <= 15'd0;
     end else begin
       flags <= cleared | events;
     end
@@ -80,16 +80,18 @@ module d2d_lane_errors (
     if (!rst_n) begin
       mask <= 11'd0;
     end else begin
-      mask <= write_data;
+      mask <= write_data[10:0];
     end
   end
 
   // interrupt
+  // The discarded-word bits (14:11) have no mask bits of their own and are
+  // masked by the uncorrected bits of their column (7:4).
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       err_irq <= 1'b0;
     end else begin
-      err_irq <= |(flags & mask);
+      err_irq <= |(flags & {mask[7:4], mask});
     end
   end
 
diff --git a/rtl/lane_group/d2d_lane_group.sv b/rtl/lane_group/d2d_lane_group.sv
index 15e0baa..6eb0616 100644
--- a/rtl/lane_group/d2d_lane_group.sv
+++ b/rtl/lane_group/d2d_lane_group.sv
@@ -106,7 +106,7 @@ module d2d_lane_group #(
   logic [3:0]  dropped_words;
   logic        err_flags_clear;
   logic        err_mask_write;
-  logic [10:0] err_flags;
+  logic [14:0] err_flags;
   logic [10:0] err_mask;
 
   // scan placeholder, replaced by stitching
@@ -286,7 +286,7 @@ module d2d_lane_group #(
     .dropped_words   (dropped_words),
     .flags_clear     (err_flags_clear),
     .mask_write      (err_mask_write),
-    .write_data      (ring_in_data[10:0]),
+    .write_data      (ring_in_data[14:0]),
     .flags           (err_flags),
     .mask            (err_mask),
     .err_corrected   (err_corrected),
diff --git a/rtl/lane_group/d2d_ring_node.sv b/rtl/lane_group/d2d_ring_node.sv
index 552f3bd..349d481 100644
--- a/rtl/lane_group/d2d_ring_node.sv
+++ b/rtl/lane_group/d2d_ring_node.sv
@@ -21,7 +21,7 @@ module d2d_ring_node (
   input  logic [7:0]  offset_value,
   input  logic [6:0]  status,
   input  logic [23:0] latency,
-  input  logic [10:0] err_flags,
+  input  logic [14:0] err_flags,
   input  logic [10:0] err_mask,
   output logic        err_flags_clear,
   output logic        err_mask_write,
@@ -238,7 +238,7 @@ module d2d_ring_node (
       ADDR_OFFSET:      read_data = {24'd0, offset};
       ADDR_STATUS:      read_data = {25'd0, status};
       ADDR_LATENCY:     read_data = {8'd0, latency};
-      ADDR_ERR_FLAGS:   read_data = {21'd0, err_flags};
+      ADDR_ERR_FLAGS:   read_data = {17'd0, err_flags};
       ADDR_ERR_MASK:    read_data = {21'd0, err_mask};
       ADDR_PRESKEW:     read_data = preskew_bank[0];
       ADDR_PRESKEW + 1: read_data = preskew_bank[1];
diff --git a/rtl/lane_group/d2d_rx_decode.sv b/rtl/lane_group/d2d_rx_decode.sv
index 60cc978..77176c7 100644
--- a/rtl/lane_group/d2d_rx_decode.sv
+++ b/rtl/lane_group/d2d_rx_decode.sv
@@ -35,6 +35,7 @@ module d2d_rx_decode (
   logic [3:0][32:0]  info;
   logic [3:0]        single_again;
   logic [3:0]        double_again;
+  logic [3:0]        keep;
 
   // ==========================================================================
   // R9: timestamp check, syndromes and error flags
@@ -94,9 +95,11 @@ module d2d_rx_decode (
       .double_error (double_again[column])
     );
 
-    // A double error is delivered as received, with its valid set.
+    // A double error drops the word, with its valid low and its data zero.
+    assign keep[column] = deliver & !double_error[column];
+
     always_ff @(posedge clk) begin
-      tile_rx_data[32*column +: 32] <= deliver ? info[column][31:0] : 32'h00000000;
+      tile_rx_data[32*column +: 32] <= keep[column] ? info[column][31:0] : 32'h00000000;
     end
 
     always_ff @(posedge clk) begin
@@ -105,7 +108,7 @@ module d2d_rx_decode (
         err_corrected[column]   <= 1'b0;
         err_uncorrected[column] <= 1'b0;
       end else begin
-        tile_rx_valid[column]   <= deliver & (double_error[column] | info[column][32]);
+        tile_rx_valid[column]   <= keep[column] & info[column][32];
         err_corrected[column]   <= deliver & single_error[column];
         err_uncorrected[column] <= deliver & double_error[column];
       end
diff --git a/tb/d2d_extender_tb.sv b/tb/d2d_extender_tb.sv
index 37b2640..accefd8 100644
--- a/tb/d2d_extender_tb.sv
+++ b/tb/d2d_extender_tb.sv
@@ -612,6 +612,9 @@ module d2d_extender_tb;
         for (int c = 0; c < COLUMNS; c++) begin
           exp_corrected[g][c]   += int'(due.corrected[c]);
           exp_uncorrected[g][c] += int'(due.uncorrected[c]);
+          if (due.uncorrected[c] && rx_data[g][32*c +: 32] !== 32'h0)
+            fail($sformatf("group %0d column %0d: data %08h left on a dropped double-error word at count %02h",
+                           g, c, rx_data[g][32*c +: 32], sched));
         end
       if (latency_check[g] && due.valid != 4'h0) begin
         int latency;
diff --git a/tb/d2d_ref_model.sv b/tb/d2d_ref_model.sv
index ee06d3d..0243f1b 100644
--- a/tb/d2d_ref_model.sv
+++ b/tb/d2d_ref_model.sv
@@ -188,8 +188,8 @@ package d2d_ref_model;
   // ==========================================================================
   // Receiver decode
   // ==========================================================================
-  // Every codeword is decoded. A double error delivers the received data
-  // bits with the valid driven high.
+  // Every codeword is decoded. A double error drops the word, with its
+  // valid low and its data zero, idle slots included.
   function automatic delivery_t deliver(flit_t lanes);
     delivery_t       words;
     flit_codewords_t received;
@@ -198,8 +198,8 @@ package d2d_ref_model;
     for (int c = 0; c < COLUMNS; c++) begin
       column = secded_decode(received[c]);
       if (column.uncorrected) begin
-        words.valid[c]         = 1'b1;
-        words.data[32*c +: 32] = secded_extract(received[c]);
+        words.valid[c]         = 1'b0;
+        words.data[32*c +: 32] = 32'h0;
       end else begin
         words.valid[c]         = column.info[32];
         words.data[32*c +: 32] = column.info[31:0];
