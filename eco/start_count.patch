--- a/rtl/top/d2d_lock_ctrl.sv
+++ b/rtl/top/d2d_lock_ctrl.sv
@@ -51,6 +51,7 @@
   logic        started;
   logic        start_reached;
   logic        deadline;
+  logic        limit_tick;
 
   // West-end capture of the relay outputs. No reset and no logic in front,
   // so the channel wire from the relay runs flop to flop.
@@ -70,6 +71,8 @@
   // start count of the bring-up
   assign start_reached = (epoch == start_count);
   assign deadline      = start_reached && !started;
+  // every 1,024 cycles of the epoch, for the retrain limit
+  assign limit_tick    = (epoch[9:0] == 10'd0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -89,6 +92,7 @@
       .bringup_start    (bringup_start),
       .deadline         (deadline),
       .started          (started),
+      .limit_tick       (limit_tick),
       .target_latency   (target_latency),
       .rx_trained       (rx_trained_q[g]),
       .peer_trained     (peer_trained_q[g]),
--- a/rtl/top/d2d_lock_fsm.sv
+++ b/rtl/top/d2d_lock_fsm.sv
@@ -9,6 +9,7 @@
   input  logic       bringup_start,
   input  logic       deadline,
   input  logic       started,
+  input  logic       limit_tick,
   input  logic [7:0] target_latency,
 
   // lane-group status, registered at the west end
@@ -56,6 +57,10 @@
   localparam logic [7:0] ANSWER_SPACING  = 8'd31;
   localparam logic [8:0] MARGIN_MIN      = 9'd4;
   localparam logic [8:0] MARGIN_MAX      = 9'd53;
+  // After the start count a retrain gives up at the fourth limit tick, and
+  // the closing retrain that follows reports the lock error at the second.
+  localparam logic [1:0] LIMIT_TICKS     = 2'd3;
+  localparam logic [1:0] CLOSING_TICKS   = 2'd2;
 
   state_t     state;
   state_t     state_next;
@@ -68,6 +73,9 @@
   logic       answer_pending;
   logic       peer_training_last;
   logic       peer_trained_last;
+  logic       lock_announced;
+  logic       closing;
+  logic [1:0] limit_count;
 
   logic       settled;
   logic       send_marker;
@@ -82,6 +90,10 @@
   logic       peer_trained_fall;
   logic       link_lost;
   logic       measure;
+  logic       waiting;
+  logic       give_up;
+  logic       closed;
+  logic       goes_on;
 
   // margin L - W
   assign margin    = {1'b0, target_latency} - {1'b0, latency_value};
@@ -96,6 +108,12 @@
   assign peer_trained_fall  = peer_trained_last && !peer_trained;
   assign link_lost          = !rx_trained || peer_trained_fall;
 
+  // retrain limit, from the start count on
+  assign waiting  = (state == TRAIN) || (state == MARKER) || ((state == LOCKED) && !peer_locked);
+  assign give_up  = started && limit_tick && waiting && !closing && (limit_count == LIMIT_TICKS);
+  assign closed   = started && limit_tick && closing && (limit_count == CLOSING_TICKS - 2'd1);
+  assign goes_on  = lock_announced || (state == LOCKED);
+
   // next state
   always_comb begin
     state_next  = state;
@@ -105,15 +123,21 @@
     end else begin
       case (state)
         TRAIN: begin
-          if (deadline) begin
+          if (closed) begin
+            state_next = ERROR;
+          end else if (give_up) begin
+            state_next = TRAIN;
+          end else if (deadline && !goes_on) begin
             state_next = ERROR;
-          end else if (settled && rx_trained && peer_trained) begin
+          end else if (settled && rx_trained && peer_trained && !closing) begin
             state_next  = MARKER;
             send_marker = 1'b1;
           end
         end
         MARKER: begin
-          if (deadline) begin
+          if (give_up) begin
+            state_next = TRAIN;
+          end else if (deadline && !goes_on) begin
             state_next = ERROR;
           end else if (link_lost) begin
             state_next = TRAIN;
@@ -128,19 +152,22 @@
             send_marker = 1'b1;
           end
         end
+        // A retrain takes precedence in the start-count cycle too. A lane
+        // group that has announced its lock goes on after the start count,
+        // since its neighbour may be running on that announcement.
         LOCKED: begin
-          if (deadline) begin
-            state_next = peer_locked ? RUN : ERROR;
+          if (give_up) begin
+            state_next = TRAIN;
           end else if (link_lost) begin
             state_next = TRAIN;
-          end else if (started && peer_locked) begin
+          end else if ((deadline || started) && peer_locked) begin
             state_next = RUN;
           end else if (answer_due || (timeout_due && !peer_locked)) begin
             send_marker = 1'b1;
           end
         end
         RUN: begin
-          if (loss || peer_training_rise) begin
+          if (loss || peer_training_rise || peer_trained_fall) begin
             state_next = TRAIN;
           end else if (answer_due) begin
             send_marker = 1'b1;
@@ -153,7 +180,7 @@
     end
   end
 
-  assign enter_train  = (state_next == TRAIN) && ((state != TRAIN) || bringup_start);
+  assign enter_train  = (state_next == TRAIN) && ((state != TRAIN) || bringup_start || give_up);
   assign enter_locked = (state_next == LOCKED) && (state != LOCKED);
 
   // state
@@ -176,6 +203,36 @@
     end
   end
 
+  // lock announced since the restart, and the closing retrain
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lock_announced <= 1'b0;
+      closing        <= 1'b0;
+    end else if (bringup_start) begin
+      lock_announced <= 1'b0;
+      closing        <= 1'b0;
+    end else begin
+      if (enter_locked) begin
+        lock_announced <= 1'b1;
+      end
+      if (give_up) begin
+        closing <= 1'b1;
+      end
+    end
+  end
+
+  // Limit ticks of a retrain after the start count. Rounds of one fault
+  // keep the count, and only a retrain from RUN starts it again.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      limit_count <= 2'd0;
+    end else if (bringup_start || deadline || give_up || (enter_train && (state == RUN))) begin
+      limit_count <= 2'd0;
+    end else if (started && limit_tick && (waiting || closing) && (limit_count != LIMIT_TICKS)) begin
+      limit_count <= limit_count + 2'd1;
+    end
+  end
+
   // cycles since the last marker pair
   always_ff @(posedge clk) begin
     if (!rst_n) begin
