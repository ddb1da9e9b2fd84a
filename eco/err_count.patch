diff --git a/rtl/sfe_port.sv b/rtl/sfe_port.sv
index 87d8535..973fa13 100644
--- a/rtl/sfe_port.sv
+++ b/rtl/sfe_port.sv
@@ -129,6 +129,10 @@ module sfe_port
   logic slot_overflow;
   logic bc_refused;
   logic frame_error;
+  logic data_was_open;
+  logic bc_was_open;
+  logic was_sbf;
+  logic was_ebf;
   logic frame_accepted;
   logic rx_frame_open;
 
@@ -255,6 +259,10 @@ module sfe_port
     .slot_overflow   (slot_overflow),
     .bc_refused      (bc_refused),
     .frame_error     (frame_error),
+    .data_was_open   (data_was_open),
+    .bc_was_open     (bc_was_open),
+    .was_sbf         (was_sbf),
+    .was_ebf         (was_ebf),
     .frame_accepted  (frame_accepted),
     .frame_open      (rx_frame_open)
   );
@@ -528,6 +536,11 @@ module sfe_port
     .timeout_event   (timeout_event),
     .bc_refused      (bc_refused),
     .frame_error     (frame_error),
+    .slot_overflow   (slot_overflow),
+    .data_was_open   (data_was_open),
+    .bc_was_open     (bc_was_open),
+    .was_sbf         (was_sbf),
+    .was_ebf         (was_ebf),
     .frame_sent      (frame_sent),
     .frame_accepted  (frame_accepted),
     .replay_event    (replay_start)
diff --git a/rtl/sfe_port_regs.sv b/rtl/sfe_port_regs.sv
index e728b04..4fa005d 100644
--- a/rtl/sfe_port_regs.sv
+++ b/rtl/sfe_port_regs.sv
@@ -38,6 +38,11 @@ module sfe_port_regs
   input  logic                         timeout_event,
   input  logic                         bc_refused,
   input  logic                         frame_error,
+  input  logic                         slot_overflow,
+  input  logic                         data_was_open,
+  input  logic                         bc_was_open,
+  input  logic                         was_sbf,
+  input  logic                         was_ebf,
   input  logic                         frame_sent,
   input  logic                         frame_accepted,
   input  logic                         replay_event
@@ -82,6 +87,9 @@ module sfe_port_regs
   logic [7:0] sticky;
   logic [7:0] sticky_set;
   logic [15:0] error_count;
+  logic discard_error;
+  logic [1:0] frames_discarded;
+  logic [16:0] error_sum;
   logic [2:0] count_event;
   logic [2:0][15:0] count_low;
   logic [2:0][15:0] count_high;
@@ -91,6 +99,15 @@ module sfe_port_regs
 
   assign sticky_set = {bc_refused, timeout_event, credit_overflow, sequence_error, misuse_error, delimiter_error, crc_error, restart_event};
 
+  // Frames that the flagged word discarded: each open frame on a frame error, except that an
+  // sbf and a sequence error on an ebf leave the data frame around the broadcast open, and one
+  // more for a data frame refused at its sdf. A refusal alone discards no open frame.
+  assign discard_error = frame_error & ~(slot_overflow & ~delimiter_error);
+  assign frames_discarded = {1'b0, discard_error & bc_was_open}
+    + {1'b0, discard_error & data_was_open & ~(was_sbf | (was_ebf & sequence_error))}
+    + {1'b0, slot_overflow};
+  assign error_sum = {1'b0, error_count} + {15'd0, frames_discarded};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sticky <= '0;
@@ -108,9 +125,9 @@ module sfe_port_regs
         sticky <= sticky | sticky_set;
       end
       if (write && addr_q == PORT_REG_ERR_COUNT) begin
-        error_count <= {15'd0, frame_error};
-      end else if (frame_error && error_count != 16'hFFFF) begin
-        error_count <= error_count + 1'b1;
+        error_count <= {14'd0, frames_discarded};
+      end else if (frames_discarded != 2'd0 && error_count != 16'hFFFF) begin
+        error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
       end
       for (int i = 0; i < 3; i++) begin
         count_low[i] <= count_low[i] + {15'd0, count_event[i]};
diff --git a/rtl/sfe_rx.sv b/rtl/sfe_rx.sv
index 8d0e293..9cf2905 100644
--- a/rtl/sfe_rx.sv
+++ b/rtl/sfe_rx.sv
@@ -65,6 +65,10 @@ module sfe_rx
   output logic                         slot_overflow,
   output logic                         bc_refused,
   output logic                         frame_error,
+  output logic                         data_was_open,
+  output logic                         bc_was_open,
+  output logic                         was_sbf,
+  output logic                         was_ebf,
   output logic                         frame_accepted,
   output logic                         frame_open
 );
@@ -550,6 +554,10 @@ module sfe_rx
       bc_refused <= 1'b0;
       frame_error <= 1'b0;
       frame_accepted <= 1'b0;
+      data_was_open <= 1'b0;
+      bc_was_open <= 1'b0;
+      was_sbf <= 1'b0;
+      was_ebf <= 1'b0;
     end else begin
       crc_error <= active & (error_crc | d_bad_crc8);
       delimiter_error <= active & error_delimiter;
@@ -559,6 +567,12 @@ module sfe_rx
       bc_refused <= active & refuse_bc;
       frame_error <= error;
       frame_accepted <= active & accepted;
+
+      // the frames open at the word that these events belong to, for ERR_COUNT
+      data_was_open <= data_state == FRAME_OPEN;
+      bc_was_open <= bc_state == FRAME_OPEN;
+      was_sbf <= d_sbf;
+      was_ebf <= d_ebf;
     end
   end
 
