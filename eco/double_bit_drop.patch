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
index cd9b322..1e6afe6 100644
--- a/tb/d2d_extender_tb.sv
+++ b/tb/d2d_extender_tb.sv
@@ -229,6 +229,8 @@ module d2d_extender_tb;
   bit           strict_rx       [GROUPS];
   bit           strict_tx       [GROUPS];
   bit           rx_quiet        [GROUPS];
+  bit           rx_blank        [GROUPS];
+  longint       drop_seen       [GROUPS];
   bit           check_tx        [GROUPS];
   bit           latency_check   [GROUPS];
   int           latency_w       [GROUPS];
@@ -914,6 +916,8 @@ module d2d_extender_tb;
       due   = sb[g].expected_rx(sched, offset_l[g], cycle);
       if (rx_quiet[g] && rx_valid[g] !== 4'h0)
         fail($sformatf("group %0d: tile_rx_valid %h while the lane group must be closed", g, rx_valid[g]));
+      if (rx_blank[g] && (rx_valid[g] !== 4'h0 || rx_data[g] !== 128'h0))
+        fail($sformatf("group %0d: tile_rx %h/%h while nothing may be delivered", g, rx_valid[g], rx_data[g]));
       for (int c = 0; c < COLUMNS && reset_acted; c++) begin
         if (rx_valid[g][c] === 1'b1) begin
           if (!due.valid[c])
@@ -939,7 +943,12 @@ module d2d_extender_tb;
         for (int c = 0; c < COLUMNS; c++) begin
           exp_corrected[g][c]   += int'(due.corrected[c]);
           exp_uncorrected[g][c] += int'(due.uncorrected[c]);
+          if (due.uncorrected[c] && rx_data[g][32*c +: 32] !== 32'h0)
+            fail($sformatf("group %0d column %0d: data %08h left on a dropped double-error word at count %02h",
+                           g, c, rx_data[g][32*c +: 32], sched));
         end
+      if (strict_rx[g] && due.uncorrected != 4'h0)
+        drop_seen[g] = cycle;
       if (latency_check[g] && due.valid != 4'h0) begin
         int latency;
         latency = int'(8'(stamp + 8'(latency_w[g]) + 8'(RELEASE_DELAY) - neighbour.cap_sched[stamp]));
@@ -989,6 +998,8 @@ module d2d_extender_tb;
       strict_rx[g]      = 1'b0;
       strict_tx[g]      = 1'b0;
       rx_quiet[g]       = 1'b0;
+      rx_blank[g]       = 1'b0;
+      drop_seen[g]      = -1;
       check_tx[g]       = 1'b1;
       latency_check[g]  = 1'b0;
       latency_w[g]      = 0;
@@ -1261,6 +1272,203 @@ module d2d_extender_tb;
     return least;
   endfunction
 
+  // ==========================================================================
+  // Double errors dropped
+  // ==========================================================================
+  localparam logic [14:0] FLAGS_ALL = 15'h7FFF;
+
+  function automatic logic [31:0] discarded_bit(int column);
+    return 32'(1) << (11 + column);
+  endfunction
+
+  function automatic logic [31:0] uncorrected_bit(int column);
+    return 32'(1) << (4 + column);
+  endfunction
+
+  // Double errors of one column by kind: the valid bit and a data bit, two
+  // data bits, a check bit and the overall parity, or three check bits whose
+  // syndrome (41) names no position.
+  function automatic logic [159:0] double_mask(int column, int kind);
+    int           positions [3];
+    logic [159:0] mask;
+    case (kind % 4)
+      0:       positions = '{39, 21, -1};
+      1:       positions = '{6, 30, -1};
+      2:       positions = '{16, 0, -1};
+      default: positions = '{1, 8, 32};
+    endcase
+    mask = '0;
+    foreach (positions[i])
+      if (positions[i] >= 0)
+        mask[flit_bit(column, positions[i])] = 1'b1;
+    return mask;
+  endfunction
+
+  // An interrupt that is still pending sets IRQ_STATUS again after the clear.
+  task automatic expect_pending(logic [7:0] groups, string what);
+    cfg_write(TOP, R_IRQ_STATUS, 32'hFF);
+    cfg_sync();
+    run_cycles(4);
+    expect_reg(TOP, R_IRQ_STATUS, 32'hFF, 32'(groups), what);
+  endtask
+
+  // one flit with a double error in column on every lane group
+  task automatic drop_column(int column);
+    for (int g = 0; g < GROUPS; g++) begin
+      cfg_write(g, R_ERR_MASK, uncorrected_bit(column));
+      cfg_write(g, R_ERR_FLAGS, 32'(FLAGS_ALL));
+    end
+    expect_pending(8'h00, $sformatf("interrupts before the double error in column %0d", column));
+    for (int g = 0; g < GROUPS; g++)
+      flip_mask[g] = double_mask(column, g + column);
+    tick();
+    for (int g = 0; g < GROUPS; g++)
+      flip_mask[g] = '0;
+    run_cycles(offset_l[0] + 20);
+
+    for (int g = 0; g < GROUPS; g++)
+      expect_reg(g, R_ERR_FLAGS, 32'(FLAGS_ALL), discarded_bit(column) | uncorrected_bit(column),
+                 $sformatf("group %0d flags after a double error in column %0d", g, column));
+    expect_pending(8'hFF, $sformatf("interrupts after a double error in column %0d", column));
+    if (spine_irq !== 1'b1)
+      fail($sformatf("spine_irq low after a double error in column %0d", column));
+
+    // the discarded flag alone holds the interrupt through its column's mask
+    for (int g = 0; g < GROUPS; g++) begin
+      cfg_write(g, R_ERR_FLAGS, uncorrected_bit(column));
+      expect_reg(g, R_ERR_FLAGS, 32'(FLAGS_ALL), discarded_bit(column),
+                 $sformatf("group %0d flags after clearing the uncorrected bit of column %0d", g, column));
+    end
+    expect_pending(8'hFF, $sformatf("interrupts held by the discarded flag of column %0d", column));
+    for (int g = 0; g < GROUPS; g++)
+      cfg_write(g, R_ERR_MASK, 32'h7FF & ~uncorrected_bit(column));
+    expect_pending(8'h00, $sformatf("interrupts with every mask bit set but column %0d's", column));
+
+    // write one to clear
+    for (int g = 0; g < GROUPS; g++) begin
+      cfg_write(g, R_ERR_MASK, uncorrected_bit(column));
+      cfg_write(g, R_ERR_FLAGS, discarded_bit(column));
+      expect_reg(g, R_ERR_FLAGS, 32'(FLAGS_ALL), 32'h0,
+                 $sformatf("group %0d flags after clearing the discarded bit of column %0d", g, column));
+    end
+    expect_pending(8'h00, $sformatf("interrupts after the discarded flag of column %0d was cleared", column));
+    if (spine_irq !== 1'b0)
+      fail($sformatf("spine_irq high after the flags of column %0d were cleared", column));
+  endtask
+
+  // Idle columns 1 and 3 and valid column 0 get double errors in one flit,
+  // column 3 and column 0 on their valid bits.
+  task automatic drop_idle();
+    force_on = 1'b1;
+    for (int g = 0; g < GROUPS; g++) begin
+      forced_valid[g] = 4'b0101;
+      cfg_write(g, R_ERR_FLAGS, 32'(FLAGS_ALL));
+    end
+    cfg_sync();
+    run_cycles(8);
+    for (int g = 0; g < GROUPS; g++)
+      flip_mask[g] = double_mask(0, 0) | double_mask(1, g + 1) | double_mask(3, 0);
+    tick();
+    for (int g = 0; g < GROUPS; g++)
+      flip_mask[g] = '0;
+    run_cycles(8);
+    force_on = 1'b0;
+    run_cycles(offset_l[0] + 20);
+    for (int g = 0; g < GROUPS; g++) begin
+      expect_reg(g, R_ERR_FLAGS, 32'(FLAGS_ALL), 32'h58B0,
+                 $sformatf("group %0d flags after double errors in idle and valid columns", g));
+      cfg_write(g, R_ERR_FLAGS, 32'(FLAGS_ALL));
+    end
+  endtask
+
+  // every column on every lane group, then idle slots
+  task automatic drop_columns();
+    cfg_write(TOP, R_IRQ_MASK, 32'hFF);
+    for (int column = 0; column < COLUMNS; column++)
+      drop_column(column);
+    drop_idle();
+    cfg_write(TOP, R_IRQ_MASK, 32'h00);
+    cfg_sync();
+  endtask
+
+  // Receive reset of group 0 with its column 2 flag set and double errors
+  // on column 1 from the assertion to the first cycles after the release,
+  // which no release may deliver. The core-side flag and interrupt stay.
+  task automatic drop_phy_reset();
+    cfg_write(0, R_ERR_MASK, uncorrected_bit(2));
+    cfg_write(0, R_ERR_FLAGS, 32'(FLAGS_ALL));
+    cfg_sync();
+    flip_mask[0] = double_mask(2, 2);
+    tick();
+    flip_mask[0] = '0;
+    run_cycles(offset_l[0] + 20);
+    cfg_write(0, R_ERR_FLAGS, uncorrected_bit(2));
+    expect_reg(0, R_ERR_FLAGS, 32'(FLAGS_ALL), discarded_bit(2), "group 0 flags before its receive reset");
+
+    strict_rx[0]    = 1'b0;
+    strict_tx[0]    = 1'b0;
+    flip_mask[0]    = double_mask(1, 1);
+    phy_rx_rst_n[0] = 1'b0;
+    tick(12);
+    phy_rx_rst_n[0] = 1'b1;
+    rx_blank[0]     = 1'b1;
+    tick(4);
+    flip_mask[0]    = '0;
+    expect_reg(0, R_ERR_FLAGS, 32'h78F0, discarded_bit(2), "group 0 flags after its receive reset");
+    expect_pending(8'h01, "interrupt of group 0 over its receive reset");
+    rx_blank[0] = 1'b0;
+    wait_running(0, 4000);
+    run_cycles(offset_l[0] + 40);
+    strict_rx[0] = 1'b1;
+    strict_tx[0] = 1'b1;
+
+    flip_mask[0] = double_mask(1, 0);
+    tick();
+    flip_mask[0] = '0;
+    run_cycles(offset_l[0] + 20);
+    expect_reg(0, R_ERR_FLAGS, 32'h78F0, discarded_bit(1) | discarded_bit(2) | uncorrected_bit(1),
+               "group 0 flags after a double error once it runs again");
+    cfg_write(0, R_ERR_FLAGS, 32'(FLAGS_ALL));
+    expect_pending(8'h00, "interrupt of group 0 after its flags were cleared");
+  endtask
+
+  // Core reset with a double error in column 3 of every flit on group 0.
+  // The first packet after the release reads ERR_FLAGS, and neither a flag
+  // nor an interrupt may follow while the errors go on.
+  task automatic drop_core_reset();
+    logic [31:0] value;
+    traffic_on   = 1'b0;
+    flip_mask[0] = double_mask(3, 3);
+    run_cycles(offset_l[0] + 20);
+    expect_reg(0, R_ERR_FLAGS, 32'h78F0, discarded_bit(3) | uncorrected_bit(3), "group 0 flags before the core reset");
+    for (int g = 0; g < GROUPS; g++) begin
+      strict_rx[g] = 1'b0;
+      strict_tx[g] = 1'b0;
+      check_tx[g]  = 1'b0;
+    end
+    core_rst_n = 1'b0;
+    xcheck_on  = 1'b0;
+    tick(3);
+    for (int g = 0; g < GROUPS; g++)
+      rx_blank[g] = 1'b1;
+    tick(10);
+    core_rst_n = 1'b1;
+    tick(RESET_TO_ACCEPT - 1);
+    xcheck_on = 1'b1;
+    cfg_read(0, R_ERR_FLAGS, value);
+    if (value !== 32'h0)
+      fail($sformatf("group 0 flags 0x%08h in the first cycle after the core reset", value));
+    cfg_write(0, R_ERR_MASK, 32'h0F0);
+    cfg_write(TOP, R_IRQ_MASK, 32'h01);
+    cfg_sync();
+    run_cycles(offset_l[0] + 20);
+    expect_reg(0, R_ERR_FLAGS, 32'(FLAGS_ALL), 32'h0, "group 0 flags after the core reset");
+    expect_reg(TOP, R_IRQ_STATUS, 32'hFF, 32'h0, "interrupts after the core reset");
+    if (spine_irq !== 1'b0)
+      fail("spine_irq high after the core reset");
+    flip_mask[0] = '0;
+  endtask
+
   // ==========================================================================
   // Runs
   // ==========================================================================
@@ -1666,6 +1874,7 @@ module d2d_extender_tb;
     run_cycles(offset_l[0] + 10);
     check_counters(0, 1'b0);
     check_counters(4, 1'b0);
+    drop_columns();
     check_running(8'hFF, 8'h00);
   endtask
 
@@ -2295,6 +2504,8 @@ module d2d_extender_tb;
     unannounced_finish();
     check_running(8'hB7, 8'h48);
     check_retrains("after the lock errors of groups 3 and 6");
+    drop_phy_reset();
+    check_running(8'hB7, 8'h48);
   endtask
 
   // every register of the lane groups and the top set before a core reset
@@ -2409,6 +2620,7 @@ module d2d_extender_tb;
     read_latencies();
     run_cycles(200);
     check_running(8'hFF, 8'h00);
+    drop_core_reset();
   endtask
 
   task automatic test_registers();
@@ -3527,6 +3739,7 @@ module d2d_extender_tb;
   // ==========================================================================
   localparam int EVENT_DROPPED   = 0;
   localparam int EVENT_CORRECTED = 1;
+  localparam int EVENT_DISCARDED = 2;
 
   function automatic int event_counter(int kind);
     return kind == EVENT_DROPPED ? K_DROPPED : K_CORRECTED;
@@ -3536,13 +3749,15 @@ module d2d_extender_tb;
     return kind == EVENT_DROPPED ? 3 : 1;
   endfunction
 
-  // one error event of lane group 0: three dropped words, or a corrected
-  // error in column 0 of one flit from the neighbour
+  // one error event of lane group 0: three dropped words, a corrected error
+  // in column 0 or a double error in column 2 of one flit from the neighbour
   task automatic drive_event(int kind, bit on);
     if (kind == EVENT_DROPPED)
       forced_valid[0] = on ? 4'b1011 : 4'b0000;
-    else
+    else if (kind == EVENT_CORRECTED)
       flip_mask[0] = on ? 160'(1) << flit_bit(0, 9) : '0;
+    else
+      flip_mask[0] = on ? double_mask(2, 1) : '0;
   endtask
 
   // An event in cycle event_cycle (none if negative) and one packet whose
@@ -3723,6 +3938,54 @@ module d2d_extender_tb;
     cfg_sync();
   endtask
 
+  // A clear of the discarded bit of column 2 on group 0 in the cycle before,
+  // of and after the edge that sets it. The delay from the flip to the
+  // dropped word on tile_rx is measured first, and the flag must be seen by
+  // a read one cycle after that word and not before. A packet whose last
+  // word is in cycle w is at node 0 in cycle w + 4.
+  task automatic discard_meeting();
+    longint      start;
+    longint      delay;
+    logic [31:0] value;
+    logic [31:0] words [$];
+    cfg_write(0, R_ERR_MASK, 32'h0);
+    cfg_write(0, R_ERR_FLAGS, 32'(FLAGS_ALL));
+    cfg_sync();
+    start = cycle;
+    drive_event(EVENT_DISCARDED, 1'b1);
+    tick();
+    drive_event(EVENT_DISCARDED, 1'b0);
+    run_cycles(offset_l[0] + 20);
+    delay = drop_seen[0] - start;
+    if (drop_seen[0] < start)
+      fail("double error on group 0 never reached tile_rx");
+    else
+      $display("NOTE dropped word on tile_rx %0d cycles after its flip", delay);
+
+    for (int lead = 0; lead <= 1; lead++) begin
+      cfg_write(0, R_ERR_FLAGS, 32'(FLAGS_ALL));
+      cfg_sync();
+      start = cycle + 4;
+      planned_packet(EVENT_DISCARDED, start, 1'b0, 0, R_ERR_FLAGS, '0, start + delay + lead - 4);
+      cfg_wait_responses(1, words);
+      value = words.size() > 0 ? words[0] : 32'hDEAD_BEEF;
+      if ((value & discarded_bit(2)) != (lead == 1 ? discarded_bit(2) : 32'h0))
+        fail($sformatf("discarded flag read 0x%08h at node %0d cycles after the dropped word", value, lead));
+      run_cycles(offset_l[0] + 20);
+    end
+
+    for (int shift = -1; shift <= 1; shift++) begin
+      cfg_write(0, R_ERR_FLAGS, 32'(FLAGS_ALL));
+      cfg_sync();
+      start = cycle + 4;
+      planned_packet(EVENT_DISCARDED, start, 1'b1, 0, R_ERR_FLAGS, discarded_bit(2), start + delay + shift - 4);
+      run_cycles(offset_l[0] + 20);
+      expect_reg(0, R_ERR_FLAGS, discarded_bit(2), shift <= 0 ? discarded_bit(2) : 32'h0,
+                 $sformatf("discarded flag after a clear %0d edges from its set", shift));
+    end
+    cfg_write(0, R_ERR_FLAGS, 32'(FLAGS_ALL));
+  endtask
+
   task automatic test_meetings();
     full_valid = 1'b1;
     force_on   = 1'b1;
@@ -3734,6 +3997,7 @@ module d2d_extender_tb;
     await_open();
     read_latencies();
     counter_meeting(EVENT_CORRECTED, 200);
+    discard_meeting();
     run_cycles(100);
     check_running(8'hFF, 8'h00);
   endtask
diff --git a/tb/d2d_ref_model.sv b/tb/d2d_ref_model.sv
index 121b3ec..f6b31d7 100644
--- a/tb/d2d_ref_model.sv
+++ b/tb/d2d_ref_model.sv
@@ -203,8 +203,8 @@ package d2d_ref_model;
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
@@ -213,8 +213,8 @@ package d2d_ref_model;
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
