diff --git a/rtl/txeq.sv b/rtl/txeq.sv
index 0622497..03aea72 100644
--- a/rtl/txeq.sv
+++ b/rtl/txeq.sv
@@ -78,6 +78,8 @@ module txeq #(
   logic [11:0] coef1;
   logic [11:0] coef2;
   logic [11:0] coef3;
+  logic [1:0]  slip_req;
+  logic [1:0]  slip_ack;
 
   txeq_clkctl u_clkctl (
     .dsp_clk        (dsp_clk),
@@ -142,7 +144,9 @@ module txeq #(
     .coef0         (coef0),
     .coef1         (coef1),
     .coef2         (coef2),
-    .coef3         (coef3)
+    .coef3         (coef3),
+    .slip_req      (slip_req),
+    .slip_ack      (slip_ack)
   );
 
   // Block framing
@@ -329,18 +333,21 @@ module txeq #(
 
   // DAC crossing
   txeq_dfifo u_dfifo (
-    .wclk      (clk_aon),
-    .wrst      (dsp_rst),
-    .flush     (dp_rst),
-    .rrst_in_w (dac_rst_in_dsp),
-    .w_valid   (clip_valid),
-    .w_data    (clip_data),
-    .rclk      (clk_dac),
-    .rrst      (dac_rst),
-    .wrst_in_r (dsp_rst_in_dac),
-    .dac_i     (dac_i),
-    .dac_q     (dac_q),
-    .dac_valid (dac_valid)
+    .wclk          (clk_aon),
+    .wrst          (dsp_rst),
+    .flush         (dp_rst),
+    .rrst_in_w     (dac_rst_in_dsp),
+    .w_valid       (clip_valid),
+    .w_data        (clip_data),
+    .rclk          (clk_dac),
+    .rrst          (dac_rst),
+    .wrst_in_r     (dsp_rst_in_dac),
+    .dac_i         (dac_i),
+    .dac_q         (dac_q),
+    .dac_valid     (dac_valid),
+    .overflow_req  (slip_req[0]),
+    .underflow_req (slip_req[1]),
+    .slip_ack      (slip_ack)
   );
 
   // Scan chains are stitched in layout
diff --git a/rtl/txeq_dfifo.sv b/rtl/txeq_dfifo.sv
index 95073f7..7234a37 100644
--- a/rtl/txeq_dfifo.sv
+++ b/rtl/txeq_dfifo.sv
@@ -13,18 +13,26 @@ module txeq_dfifo (
   input  logic        wrst_in_r,
   output logic [11:0] dac_i,
   output logic [11:0] dac_q,
-  output logic        dac_valid
+  output logic        dac_valid,
+
+  // Slip requests to pclk
+  output logic        overflow_req,
+  output logic        underflow_req,
+  input  logic [1:0]  slip_ack
 );
 
   localparam int PRIME_LEVEL = 4;
+  localparam int LAP         = 24;
+  localparam int CONT        = 25;
 
-  logic [23:0] mem [8];
+  logic [25:0] mem [8];
   logic [3:0]  wptr;
   logic [3:0]  wptr_gray;
   logic        wr_clear;
   logic        wptr_zeroed;
   logic        rd_cleared;
   logic        rd_cleared_w;
+  logic        wr_cont;
 
   // Write side handshake
   txeq_sync u_rd_cleared_sync (
@@ -56,10 +64,19 @@ module txeq_dfifo (
     end
   end
 
+  // Note a committed write for the next word's cont bit
+  always_ff @(posedge wclk) begin
+    if (wrst) begin
+      wr_cont <= 1'b0;
+    end else begin
+      wr_cont <= w_valid && !wr_clear;
+    end
+  end
+
   // Store at the free slot, which the read side cannot reach
   always_ff @(posedge wclk) begin
     if (w_valid) begin
-      mem[wptr[2:0]] <= w_data;
+      mem[wptr[2:0]] <= {wr_cont, wptr[3], w_data};
     end
   end
 
@@ -117,4 +134,80 @@ module txeq_dfifo (
     end
   end
 
+  // Slip detection
+  logic [25:0] head;
+  logic        lap_mismatch;
+  logic        lap_mismatch_late;
+  logic        dip_flagged;
+  logic        overflow_event;
+  logic        underflow_event;
+
+  assign head            = mem[rptr[2:0]];
+  assign overflow_event  = lap_mismatch_late;
+  assign underflow_event = !rd_clear_cause && !dac_valid && level != 4'd0 && head[CONT] && !dip_flagged;
+
+  // Retime the lap compare, because a read can meet the overwrite of its entry
+  always_ff @(posedge rclk) begin
+    if (rd_clear_cause) begin
+      lap_mismatch      <= 1'b0;
+      lap_mismatch_late <= 1'b0;
+      dip_flagged       <= 1'b0;
+    end else begin
+      lap_mismatch      <= read_now && head[LAP] != rptr[3];
+      lap_mismatch_late <= lap_mismatch;
+      if (dac_valid) begin
+        dip_flagged <= 1'b0;
+      end else if (underflow_event) begin
+        dip_flagged <= 1'b1;
+      end
+    end
+  end
+
+  // Hold each request until pclk acknowledges it
+  logic [1:0] slip_ack_r;
+  logic       overflow_pending;
+  logic       underflow_pending;
+
+  txeq_sync #(
+    .WIDTH (2)
+  ) u_slip_ack_sync (
+    .clk (rclk),
+    .d   (slip_ack),
+    .q   (slip_ack_r)
+  );
+
+  always_ff @(posedge rclk) begin
+    if (rrst) begin
+      overflow_req     <= 1'b0;
+      overflow_pending <= 1'b0;
+    end else if (!overflow_req && !slip_ack_r[0]) begin
+      overflow_req     <= overflow_event || overflow_pending;
+      overflow_pending <= 1'b0;
+    end else begin
+      if (overflow_req && slip_ack_r[0]) begin
+        overflow_req <= 1'b0;
+      end
+      if (overflow_event) begin
+        overflow_pending <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge rclk) begin
+    if (rrst) begin
+      underflow_req     <= 1'b0;
+      underflow_pending <= 1'b0;
+    end else if (!underflow_req && !slip_ack_r[1]) begin
+      underflow_req     <= underflow_event || underflow_pending;
+      underflow_pending <= 1'b0;
+    end else begin
+      if (underflow_req && slip_ack_r[1]) begin
+        underflow_req <= 1'b0;
+      end
+      if (underflow_event) begin
+        underflow_pending <= 1'b1;
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/txeq_regs.sv b/rtl/txeq_regs.sv
index 7b87356..62419f6 100644
--- a/rtl/txeq_regs.sv
+++ b/rtl/txeq_regs.sv
@@ -37,7 +37,11 @@ module txeq_regs #(
   output logic [11:0] coef0,
   output logic [11:0] coef1,
   output logic [11:0] coef2,
-  output logic [11:0] coef3
+  output logic [11:0] coef3,
+
+  // DAC FIFO slip handshake
+  input  logic [1:0]  slip_req,
+  output logic [1:0]  slip_ack
 );
 
   logic        req;
@@ -88,7 +92,9 @@ module txeq_regs #(
     .hold_tap_data   (hold_tap_data),
     .ack             (ack),
     .dsp_alive       (dsp_alive),
-    .dsp_muted       (muted)
+    .dsp_muted       (muted),
+    .slip_req        (slip_req),
+    .slip_ack        (slip_ack)
   );
 
   txeq_regs_dsp u_regs_dsp (
diff --git a/rtl/txeq_regs_apb.sv b/rtl/txeq_regs_apb.sv
index 9a7e74f..ae910cd 100644
--- a/rtl/txeq_regs_apb.sv
+++ b/rtl/txeq_regs_apb.sv
@@ -35,7 +35,11 @@ module txeq_regs_apb #(
   output logic [27:0] hold_tap_data,
   input  logic        ack,
   input  logic        dsp_alive,
-  input  logic        dsp_muted
+  input  logic        dsp_muted,
+
+  // DAC FIFO slip requests, overflow in bit 0
+  input  logic [1:0]  slip_req,
+  output logic [1:0]  slip_ack
 );
 
   localparam logic [1:0] CMD_LOAD = 2'd0;
@@ -77,6 +81,14 @@ module txeq_regs_apb #(
     .q   (muted_p)
   );
 
+  txeq_sync #(
+    .WIDTH (2)
+  ) u_slip_sync (
+    .clk (pclk),
+    .d   (slip_req),
+    .q   (slip_ack)
+  );
+
   // Decode the address
   logic [9:0] word_index;
   logic       sel_ctrl;
@@ -113,6 +125,8 @@ module txeq_regs_apb #(
   logic        ctrl_bypass;
   logic        active_set;
   logic        reset_seen;
+  logic [1:0]  slip_seen;
+  logic [1:0]  fifo_slip;
   logic        dirty;
   logic [14:0] clip_base;
   logic [14:0] lambda_max;
@@ -145,7 +159,7 @@ module txeq_regs_apb #(
       read_data[1:0] = {ctrl_bypass, ctrl_mute};
     end
     if (sel_status) begin
-      read_data[3:0] = {muted_p, reset_seen, dsp_ready, active_set};
+      read_data[5:0] = {fifo_slip, muted_p, reset_seen, dsp_ready, active_set};
     end
     if (sel_clip_base) begin
       read_data[14:0] = clip_base;
@@ -257,6 +271,23 @@ module txeq_regs_apb #(
     end
   end
 
+  // Set the FIFO slip bits on each new request
+  always_ff @(posedge pclk) begin
+    if (prst) begin
+      slip_seen <= '0;
+      fifo_slip <= '0;
+    end else begin
+      slip_seen <= slip_ack;
+      for (int bit_index = 0; bit_index < 2; bit_index++) begin
+        if (slip_ack[bit_index] && !slip_seen[bit_index]) begin
+          fifo_slip[bit_index] <= 1'b1;
+        end else if (write_start && sel_status && pwdata[4 + bit_index]) begin
+          fifo_slip[bit_index] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // Request and held data
   always_ff @(posedge pclk) begin
     if (prst) begin
