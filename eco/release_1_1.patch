diff --git a/design.json b/design.json
index e6a300b..935cb97 100644
--- a/design.json
+++ b/design.json
@@ -82,7 +82,10 @@
       "+test=dr4",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
       "+test=framing",
-      "+test=scan"
+      "+test=scan",
+      "+test=fifo_equal",
+      "+test=fifo_slip",
+      "+test=fifo_status"
     ]
   },
   "spec": "doc/plan.rst",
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
diff --git a/tb/txeq_tb.sv b/tb/txeq_tb.sv
index 34bca74..67fc221 100644
--- a/tb/txeq_tb.sv
+++ b/tb/txeq_tb.sv
@@ -33,6 +33,9 @@ module txeq_tb;
   localparam int DSP_READY = 1;
   localparam int DSP_RESET_SEEN = 2;
   localparam int MUTED = 3;
+  localparam int FIFO_OVERFLOW = 4;
+  localparam int FIFO_UNDERFLOW = 5;
+  localparam logic [31:0] FIFO_BITS = 32'h30;
 
   // Case file directory
   localparam int DIR_FORMAT = 0;
@@ -136,7 +139,16 @@ module txeq_tb;
 
   assign scan_clk = scan_manual ? scan_level : scan_free;
 
+  // dac_clk keeps its rising edges in femtoseconds, so that a period off by a fraction of a
+  // picosecond still averages out exactly. dac_delay_ps stretches one low phase once, and
+  // pclk_rise_ps moves the next pclk rising edge later, to a given time.
+  longint dac_period_fs;
+  longint dac_rise_fs;
+  int     dac_delay_ps = 0;
+  longint pclk_rise_ps = -1;
+
   task automatic start_clocks();
+    dac_period_fs = 1000 * longint'(period_ps);
     fork
       forever begin
         #(ns_of(dsp_low_ps)) dsp_clk = 1'b1;
@@ -144,10 +156,13 @@ module txeq_tb;
       end
       begin
         #(ns_of(dac_phase_ps));
+        dac_rise_fs = 1000 * longint'(dac_phase_ps);
         forever begin
           dac_clk = 1'b1;
           #(ns_of(dsp_high_ps)) dac_clk = 1'b0;
-          #(ns_of(dsp_low_ps));
+          dac_rise_fs += dac_period_fs + 1000 * longint'(dac_delay_ps);
+          dac_delay_ps = 0;
+          #(ns_of((dac_rise_fs + 500) / 1000 - now_ps()));
         end
       end
       begin
@@ -155,7 +170,12 @@ module txeq_tb;
         forever begin
           pclk = 1'b1;
           #5.0 pclk = 1'b0;
-          #5.0;
+          if (pclk_rise_ps > now_ps() + 5000) begin
+            #(ns_of(pclk_rise_ps - now_ps()));
+            pclk_rise_ps = -1;
+          end else begin
+            #5.0;
+          end
         end
       end
       begin
@@ -191,9 +211,18 @@ module txeq_tb;
     return mem[cfg_base + 16 * cfg + index];
   endfunction
 
+  // The slip runs reuse the stimulus of other runs
+  function automatic string case_name();
+    case (test)
+      "fifo_equal": return "framing";
+      "fifo_slip", "fifo_status": return "dr2";
+      default: return test;
+    endcase
+  endfunction
+
   task automatic load_case();
     string path;
-    path = {"tests/cases/", test, ".hex"};
+    path = {"tests/cases/", case_name(), ".hex"};
     for (int i = 0; i < WORDS; i++) mem[i] = '0;
     $readmemh(path, mem);
     if (mem[DIR_FORMAT] !== 32'd1 || mem[DIR_HALF] !== H) begin
@@ -221,11 +250,27 @@ module txeq_tb;
   // the next transfer follows without an idle cycle, so the caller must start it at once.
   bit apb_burst = 1'b0;
 
+  // Transfers run in one process and the task only hands them over, because the simulator
+  // copies a task body into every caller and the bench has hundreds of transfers.
+  bit          apb_request = 1'b0;
+  bit          apb_write_request;
+  logic [11:0] apb_addr_request;
+  logic [31:0] apb_data_request;
+
   task automatic apb(bit write, logic [11:0] addr, logic [31:0] data);
+    apb_write_request = write;
+    apb_addr_request = addr;
+    apb_data_request = data;
+    apb_request = 1'b1;
+    wait (!apb_request);
+  endtask
+
+  initial forever begin
+    wait (apb_request);
     if (!apb_psel) @(negedge pclk);
-    apb_paddr = addr;
-    apb_pwrite = write;
-    apb_pwdata = data;
+    apb_paddr = apb_addr_request;
+    apb_pwrite = apb_write_request;
+    apb_pwdata = apb_data_request;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_t_setup = now_ps() + 5000;
@@ -242,7 +287,7 @@ module txeq_tb;
       end
       if (apb_pready === 1'b1) break;
       if (apb_cycles >= APB_TIMEOUT) begin
-        fail($sformatf("APB %s of 0x%03h never ended", write ? "write" : "read", addr));
+        fail($sformatf("APB %s of 0x%03h never ended", apb_write_request ? "write" : "read", apb_addr_request));
         break;
       end
       @(negedge pclk);
@@ -257,7 +302,8 @@ module txeq_tb;
       apb_psel = 1'b0;
       apb_pwrite = 1'b0;
     end
-  endtask
+    apb_request = 1'b0;
+  end
 
   task automatic apb_write(logic [11:0] addr, logic [31:0] data);
     apb(1'b1, addr, data);
@@ -502,6 +548,7 @@ module txeq_tb;
   bit     mon_timing = 1'b1;
   bit     mon_holding = 1'b0;
   bit     mon_contiguous = 1'b0;
+  bit     mon_slip = 1'b0;
   logic [23:0] mon_held;
   longint mon_t_close;
   int     mon_seg;
@@ -735,7 +782,12 @@ module txeq_tb;
         fail("dac_valid high while a fast reset is asserted");
       if (dac_valid === 1'b0 && (dac_i !== 12'h0 || dac_q !== 12'h0))
         fail($sformatf("DAC words %03h %03h while dac_valid is low", dac_i, dac_q));
-      if (mon_holding && dac_valid === 1'b1 && {dac_q, dac_i} === mon_held) begin
+
+      // Slipping clocks drop or delay words, which the stream tracker judges instead
+      if (mon_slip) begin
+        valid_run = dac_valid === 1'b1 ? valid_run + 1 : 0;
+        if (dac_valid === 1'b1) reads_since_clear++;
+      end else if (mon_holding && dac_valid === 1'b1 && {dac_q, dac_i} === mon_held) begin
       end else if (dac_valid === 1'b1) begin
         mon_holding = 1'b0;
         reads_since_clear++;
@@ -775,6 +827,221 @@ module txeq_tb;
     dsp_cycles(32);
   endtask
 
+  // Stream tracker for slipping clocks. It follows the position in the periodic segment at
+  // the DAC port and records skipped words and dips of dac_valid inside the stream, each by
+  // the dac_clk rising edge that showed it. Without data it counts words instead.
+  localparam int MAX_DIPS = 8;
+
+  bit     trk_on = 1'b0;
+  bit     trk_data = 1'b0;
+  int     trk_list;
+  int     trk_pos;
+  bit     trk_valid;
+  int     trk_skips;
+  int     trk_skip_pos;
+  int     trk_skip_size;
+  longint trk_skip_time;
+  int     trk_dips;
+  int     trk_dip_pos [MAX_DIPS];
+  longint trk_dip_time [MAX_DIPS];
+
+  function automatic logic [23:0] stream_word(int n);
+    int frame;
+    frame = n / H;
+    return mem[trk_list + (frame == 0 ? 0 : 2 - frame % 2) * H + n % H][23:0];
+  endfunction
+
+  function automatic void track(bit data);
+    trk_list = int'(mem[seg_base + 3]);
+    trk_data = data;
+    trk_pos = 0;
+    trk_valid = 1'b0;
+    trk_skips = 0;
+    trk_dips = 0;
+    trk_on = 1'b1;
+  endfunction
+
+  // A word belongs to the stream once the driver has begun its frame
+  function automatic bit in_stream(int n);
+    return drv_started && n / H <= drv_cycle / H;
+  endfunction
+
+  always @(negedge dac_clk) begin
+    logic [23:0] word;
+    longint rise;
+    int skip;
+    if (trk_on) begin
+      rise = now_ps() - dsp_high_ps;
+      if (dac_valid === 1'b1) begin
+        word = {dac_q, dac_i};
+        if (trk_data && word !== stream_word(trk_pos)) begin
+          skip = 0;
+          for (int j = 1; j < 2 * H && skip == 0; j++)
+            if (word === stream_word(trk_pos + j)) skip = j;
+          if (skip == 0) begin
+            fail($sformatf("DAC word %06h is not in the stream near word %0d", word, trk_pos));
+          end else begin
+            if (trk_skips == 0) begin
+              trk_skip_pos = trk_pos;
+              trk_skip_size = skip;
+              trk_skip_time = rise;
+            end
+            trk_skips++;
+          end
+          trk_pos += skip;
+        end
+        trk_pos++;
+      end else if (trk_valid && in_stream(trk_pos)) begin
+        if (trk_dips < MAX_DIPS) begin
+          trk_dip_pos[trk_dips] = trk_pos;
+          trk_dip_time[trk_dips] = rise;
+        end
+        trk_dips++;
+      end
+      trk_valid = dac_valid === 1'b1;
+    end
+  end
+
+  // Check that the periodic segment has distinct words over its period, so that a skip shows
+  function automatic void check_distinct();
+    trk_list = int'(mem[seg_base + 3]);
+    for (int a = H; a < 3 * H; a++)
+      for (int b = a + 1; b < 3 * H; b++)
+        if (stream_word(a) === stream_word(b)) fail($sformatf("stream words %0d and %0d are equal, so skips can hide", a, b));
+  endfunction
+
+  // STATUS poller: the first read that shows each FIFO bit set and the last that shows it
+  // clear, by the sampling point of the read, 1 ns before its pclk edge
+  bit         poll_on = 1'b0;
+  bit         poll_busy = 1'b0;
+  logic [3:0] poll_low;
+  longint     poll_set [2];
+  longint     poll_clear [2];
+
+  function automatic string flag_name(int b);
+    return b == 0 ? "FIFO_OVERFLOW" : "FIFO_UNDERFLOW";
+  endfunction
+
+  function automatic void status_seen(logic [31:0] value, longint t, string what);
+    if ($isunknown(value) || value[31:6] !== '0 || value[3:0] !== poll_low)
+      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%0h in bits 3:0 and zeros above bit 5", what, value, poll_low));
+    for (int b = 0; b < 2; b++) begin
+      if (value[FIFO_OVERFLOW + b] === 1'b1) begin
+        if (poll_set[b] < 0) poll_set[b] = t;
+      end else begin
+        if (poll_set[b] >= 0) fail($sformatf("%s: %s fell without a clearing write", what, flag_name(b)));
+        poll_clear[b] = t;
+      end
+    end
+  endfunction
+
+  string      poll_what;
+
+  task automatic poll_loop();
+    while (poll_on) begin
+      read_status();
+      status_seen(apb_rdata, apb_t_done - 1000, poll_what);
+    end
+    poll_busy = 1'b0;
+  endtask
+
+  task automatic poll_start(logic [3:0] low, string what);
+    poll_low = low;
+    poll_what = what;
+    poll_set = '{-1, -1};
+    poll_clear = '{-1, -1};
+    poll_on = 1'b1;
+    poll_busy = 1'b1;
+    fork
+      poll_loop();
+    join_none
+  endtask
+
+  task automatic poll_stop();
+    poll_on = 1'b0;
+    wait (!poll_busy);
+  endtask
+
+  // A bit must read clear up to the slip seen at the DAC port, and set once 10 pclk cycles
+  // have passed. A read that shows the bit clear puts its setting edge after its sampling point.
+  function automatic void check_flag(int b, longint slip, string what);
+    if (poll_set[b] < 0)
+      fail($sformatf("%s: %s never read set after the slip at %0.1f ns", what, flag_name(b), ns_of(slip)));
+    else if (poll_set[b] <= slip)
+      fail($sformatf("%s: %s read set at %0.1f ns, before the slip at %0.1f ns", what, flag_name(b), ns_of(poll_set[b]), ns_of(slip)));
+    if (poll_clear[b] + 1000 > slip + 100000)
+      fail($sformatf("%s: %s still read clear %0.1f ns after the slip, bound 10 pclk cycles", what, flag_name(b), ns_of(poll_clear[b] - slip)));
+    if (poll_set[b] >= 0)
+      note($sformatf("%s: %s first read set %0.1f ns after the slip", what, flag_name(b), ns_of(poll_set[b] - slip)));
+  endfunction
+
+  function automatic void check_never(int b, string what);
+    if (poll_set[b] >= 0) fail($sformatf("%s: %s read set at %0.1f ns", what, flag_name(b), ns_of(poll_set[b])));
+  endfunction
+
+  task automatic expect_fifo_bits(logic [1:0] bits, string what);
+    read_status();
+    if (apb_rdata[FIFO_UNDERFLOW:FIFO_OVERFLOW] !== bits)
+      fail($sformatf("%s: STATUS reads 0x%0h, expected FIFO_UNDERFLOW %b and FIFO_OVERFLOW %b", what, apb_rdata, bits[1], bits[0]));
+  endtask
+
+  // Rate and phase of dac_clk. The rate is given as dac_clk periods to dsp_clk periods, so
+  // that both clocks return to the same relation every cycles_dsp cycles.
+  int     grid_cycles = 1;
+  longint grid_origin = 0;
+
+  task automatic set_dac_rate(int cycles_dsp, int cycles_dac);
+    @(posedge dac_clk);
+    dac_period_fs = 1000 * longint'(period_ps) * cycles_dsp / cycles_dac;
+    grid_cycles = cycles_dsp;
+    @(posedge dsp_clk);
+    dac_cycles(2);
+    @(posedge dsp_clk);
+    grid_origin = now_ps();
+  endtask
+
+  // Move the dac_clk rising edge to offset_ps after a dsp_clk rising edge, at equal rates
+  task automatic set_dac_offset(int offset_ps);
+    int current;
+    @(posedge dac_clk);
+    current = int'((now_ps() - dsp_low_ps) % period_ps);
+    dac_delay_ps = ((offset_ps - current) % period_ps + period_ps) % period_ps;
+    dac_cycles(2);
+    lat_set = 1'b0;
+  endtask
+
+  // Start the periodic segment on a point of the clock pattern, delay cycles later, with
+  // pclk moved to the same phase. Each trial then repeats the last one exactly, pclk included.
+  longint trial_t0;
+  int     trial_frames;
+
+  task automatic stop_after();
+    wait (drv_started && drv_cycle >= (trial_frames - 1) * H);
+    drv_stop = 1'b1;
+  endtask
+
+  task automatic trial_start(int frames, int delay);
+    longint span;
+    span = longint'(grid_cycles) * period_ps;
+    trial_t0 = grid_origin + ((now_ps() + 400000 - grid_origin + span - 1) / span) * span + longint'(delay) * period_ps;
+    pclk_rise_ps = trial_t0 - 196300;
+    #(ns_of(trial_t0 - period_ps - now_ps()));
+    start_segment(0);
+    trial_frames = frames;
+    if (frames > 0) begin
+      fork
+        stop_after();
+      join_none
+    end
+  endtask
+
+  // Wait for a tracker condition within a time limit
+  task automatic wait_dips(int count, real limit_us);
+    longint limit;
+    limit = now_ps() + longint'(limit_us * 1e6);
+    while (trk_dips < count && now_ps() < limit && (drv_busy || valid_run > 0)) dac_cycles(16);
+  endtask
+
   always @(negedge dsp_rst_n or negedge apb_presetn) fresh = 1'b1;
 
   // Reset helpers
@@ -791,7 +1058,7 @@ module txeq_tb;
     first_read(CTRL, 32'h3, "first access after power-up");
     wait_ready(1'b1, "power-up");
     read_status();
-    if (apb_rdata[3:0] !== 4'b1010) fail($sformatf("STATUS after power-up is 0x%0h, expected 0xa", apb_rdata));
+    if (apb_rdata !== 32'ha) fail($sformatf("STATUS after power-up is 0x%0h, expected 0xa", apb_rdata));
   endtask
 
   task automatic clear_reset_seen(string what);
@@ -1634,6 +1901,359 @@ module txeq_tb;
     note("functional output resumed in order after test mode");
   endtask
 
+  // Equal rates: no FIFO bit at any dac_clk phase, through bursts, gaps and resets
+  task automatic run_fifo_equal();
+    int cfg;
+    int offsets [6] = '{0, 1, 222, 445, 667, 888};
+    int reset_offsets [2] = '{0, 445};
+    int phases [4] = '{0, 5, 10, 15};
+    logic [3:0] low;
+    cfg = 0;
+    power_up(RESET_NS + 20.0);
+    configure(cfg, 0);
+    set_ctrl(cfg, 1'b0);
+    dsp_cycles(16);
+    read_status();
+    low = apb_rdata[3:0];
+
+    // Bursts, gaps, single-sample frames and back-to-back frames at each dac_clk phase
+    foreach (offsets[p]) begin
+      set_dac_offset(offsets[p]);
+      restart(cfg);
+      reads_since_clear = 0;
+      poll_start(low, $sformatf("dac_clk %0d ps after dsp_clk", offsets[p]));
+      start_segment(0);
+      wait_sync(1);
+      drv_stop = 1'b1;
+      wait (!drv_busy);
+      wait_drained("bursts and gaps");
+      poll_stop();
+      for (int b = 0; b < 2; b++) check_never(b, $sformatf("bursts with dac_clk %0d ps after dsp_clk", offsets[p]));
+      note($sformatf("bursts and gaps with dac_clk %0d ps after dsp_clk, no FIFO bit", offsets[p]));
+    end
+
+    // dac reset, dsp reset and mute in mid-stream at four read pointer phases
+    foreach (reset_offsets[o]) begin
+      set_dac_offset(reset_offsets[o]);
+      restart(cfg);
+      reads_since_clear = 0;
+      start_segment(0);
+      foreach (phases[i]) begin
+        @(negedge dac_clk);
+        while (reads_since_clear % 16 != phases[i] || valid_run == 0) @(negedge dac_clk);
+        #0.1 dac_rst_n = 1'b0;
+        #(RESET_NS);
+        dac_rst_n = 1'b1;
+        mon_resync = 1'b1;
+        reads_since_clear = 0;
+        wait (valid_run > 8 || !drv_busy);
+        if (!drv_busy) fail("stream ended before the dac resets ran");
+      end
+      drv_stop = 1'b1;
+      wait (!drv_busy);
+      wait_drained("dac resets");
+      expect_fifo_bits(2'b00, "after dac resets in mid-stream");
+
+      foreach (phases[i]) begin
+        restart(cfg);
+        reads_since_clear = 0;
+        start_segment(0);
+        wait (reads_since_clear >= H);
+        @(negedge dac_clk);
+        while (reads_since_clear % 16 != phases[i] || valid_run == 0) @(negedge dac_clk);
+        mon_close();
+        #0.1 dsp_rst_n = 1'b0;
+        #(RESET_NS);
+        dsp_rst_n = 1'b1;
+        drv_abort = 1'b1;
+        mon_silence("dsp reset");
+        wait (!drv_busy);
+        wait_ready(1'b0, "dsp reset");
+        clear_reset_seen("dsp reset");
+        expect_fifo_bits(2'b00, $sformatf("after a dsp reset at read pointer phase %0d", phases[i]));
+      end
+
+      foreach (phases[i]) begin
+        restart(cfg);
+        reads_since_clear = 0;
+        start_segment(0);
+        wait (reads_since_clear >= H);
+        @(negedge dac_clk);
+        while (reads_since_clear % 16 != phases[i] || valid_run == 0) @(negedge dac_clk);
+        mute(cfg, "mute in mid-stream");
+        drv_abort = 1'b1;
+        wait (!drv_busy);
+        dsp_cycles(40);
+        set_ctrl(cfg, 1'b0);
+        dsp_cycles(40);
+        expect_fifo_bits(2'b00, $sformatf("after mute and unmute at read pointer phase %0d", phases[i]));
+      end
+      note($sformatf("dac reset, dsp reset and mute at %0d read pointer phases with dac_clk %0d ps after dsp_clk, no FIFO bit",
+                     $size(phases), reset_offsets[o]));
+    end
+    restart(cfg);
+    reads_since_clear = 0;
+    start_segment(0);
+    wait_sync(1);
+    drv_stop = 1'b1;
+    wait (!drv_busy);
+    wait_drained("after the resets");
+    expect_fifo_bits(2'b00, "at the end");
+  endtask
+
+  // dac_clk 0.1% slow, then 0.1% fast, on the periodic segment with its words checked
+  task automatic run_fifo_slip();
+    int cfg;
+    int frames;
+    int delay;
+    longint limit;
+    logic [3:0] low;
+    cfg = 0;
+    check_distinct();
+    power_up(RESET_NS + 20.0);
+    configure(cfg, 0);
+    mon_slip = 1'b1;
+
+    // Slow dac_clk: the first overwrite skips words at the port, and once the write side is
+    // 16 words ahead the read side takes the FIFO for empty
+    set_dac_rate(1001, 1000);
+    restart(cfg);
+    read_status();
+    low = apb_rdata[3:0];
+    if (apb_rdata[FIFO_UNDERFLOW:FIFO_OVERFLOW] !== 2'b00) fail($sformatf("STATUS reads 0x%0h before any slip", apb_rdata));
+    track(1'b1);
+    poll_start(low, "0.1% slow");
+    start_segment(0);
+    limit = now_ps() + 10_000_000;
+    while (trk_skips == 0 && trk_dips == 0 && now_ps() < limit) dac_cycles(16);
+    if (trk_dips > 0) fail($sformatf("0.1%% slow: dac_valid fell at word %0d, before any word was skipped", trk_dip_pos[0]));
+    if (trk_skips == 0) fail("0.1% slow: no word skipped within 10 us");
+    else note($sformatf("0.1%% slow: %0d words skipped after word %0d", trk_skip_size, trk_skip_pos));
+    wait_dips(1, 16.0);
+    if (trk_dips == 0) fail("0.1% slow: dac_valid never fell inside the stream");
+    else note($sformatf("0.1%% slow: dac_valid fell at word %0d, %0.2f us after the first skip", trk_dip_pos[0],
+                        real'(trk_dip_time[0] - trk_skip_time) / 1e6));
+    dac_cycles(160);
+    drv_stop = 1'b1;
+    wait (!drv_busy);
+    poll_stop();
+    check_flag(0, trk_skip_time, "0.1% slow, first overwrite");
+    check_flag(1, trk_dip_time[0], "0.1% slow, 16 words ahead");
+    if (poll_set[0] >= 0 && poll_set[1] >= 0 && poll_set[0] >= poll_set[1])
+      fail("0.1% slow: FIFO_UNDERFLOW read set no later than FIFO_OVERFLOW");
+    trk_on = 1'b0;
+
+    // Fast dac_clk: the read side runs dry inside the stream and loses no word
+    set_dac_rate(999, 1000);
+    restart(cfg);
+    apb_write(STATUS, FIFO_BITS);
+    expect_fifo_bits(2'b00, "cleared after 0.1% slow");
+    track(1'b1);
+    poll_start(low, "0.1% fast");
+    trial_start(0, 0);
+    wait_dips(1, 10.0);
+    if (trk_dips == 0) fail("0.1% fast: dac_valid never fell inside the stream");
+    dac_cycles(160);
+    drv_stop = 1'b1;
+    wait (!drv_busy);
+    poll_stop();
+    check_flag(1, trk_dip_time[0], "0.1% fast");
+    check_never(0, "0.1% fast");
+    if (trk_skips > 0) fail($sformatf("0.1%% fast: %0d words lost after word %0d", trk_skip_size, trk_skip_pos));
+    if (trk_pos <= trk_dip_pos[0]) fail("0.1% fast: the stream did not resume after the dip");
+    note($sformatf("0.1%% fast: dac_valid fell at word %0d and the stream resumed with it", trk_dip_pos[0]));
+
+    // Same start shifted so that the first dip falls two words before the end of a burst. The
+    // last words then stay below the prime level and are never read.
+    frames = (trk_dip_pos[0] + 2) / H;
+    delay = trk_dip_pos[0] + 2 - frames * H;
+    restart(cfg);
+    apb_write(STATUS, FIFO_BITS);
+    expect_fifo_bits(2'b00, "cleared after 0.1% fast");
+    track(1'b1);
+    poll_start(low, "0.1% fast, dip at the end of a burst");
+    trial_start(frames, delay);
+    wait (!drv_busy);
+    dac_cycles(300);
+    poll_stop();
+    if (trk_dips != 1 || trk_dip_pos[0] < frames * H - 3 || trk_dip_pos[0] >= frames * H)
+      fail($sformatf("0.1%% fast: the burst of %0d words shows %0d dips, the first at word %0d, expected one in the last three words",
+                     frames * H, trk_dips, trk_dip_pos[0]));
+    else
+      note($sformatf("0.1%% fast: dac_valid fell at word %0d of a burst of %0d words", trk_dip_pos[0], frames * H));
+    if (trk_pos != trk_dip_pos[0]) fail($sformatf("0.1%% fast: %0d words left the burst after the dip", trk_pos - trk_dip_pos[0]));
+    check_flag(1, trk_dip_time[0], "0.1% fast, dip at the end of a burst");
+    check_never(0, "0.1% fast, dip at the end of a burst");
+    trk_on = 1'b0;
+    set_ctrl(cfg, 1'b1);
+    set_dac_rate(1, 1);
+  endtask
+
+  // Slip trials for the STATUS checks, with the chain bypassed and its words not checked:
+  // mute to flush the FIFO, clear both bits, unmute and start a burst of the given frames
+  task automatic slip_trial(int frames);
+    apb_write(CTRL, 32'h3);
+    fresh = 1'b1;
+    dsp_cycles(8);
+    apb_write(STATUS, FIFO_BITS);
+    apb_write(CTRL, 32'h2);
+    dsp_cycles(16);
+    track(1'b0);
+    trial_start(frames, 0);
+  endtask
+
+  // Transfer that ends on a given pclk rising edge
+  task automatic apb_at(bit write, logic [31:0] data, longint done_at);
+    if (done_at - 20000 > now_ps()) #(ns_of(done_at - 20000 - now_ps()));
+    apb(write, STATUS, data);
+    if (apb_t_done != done_at) fail($sformatf("bench: STATUS transfer ended at %0.1f ns, planned %0.1f ns", ns_of(apb_t_done), ns_of(done_at)));
+  endtask
+
+  // The first dip of each trial must fall on the same dac_clk edge, or the trials do not repeat
+  longint dip_offset;
+
+  function automatic void check_repeat(int dips, string what);
+    if (trk_dips != dips || trk_dip_time[0] - trial_t0 != dip_offset)
+      fail($sformatf("%s: %0d dips, the first %0.3f ns after the start, expected %0d and %0.3f ns", what, trk_dips,
+                     ns_of(trk_dip_time[0] - trial_t0), dips, ns_of(dip_offset)));
+  endfunction
+
+  task automatic run_fifo_status();
+    int phases [2] = '{3, 12};
+    longint first_edge;
+    longint set_edge;
+    longint read_at;
+    longint seen_set;
+    longint seen_clear;
+    power_up(RESET_NS + 20.0);
+    mon_slip = 1'b1;
+
+    // APB reset alone in mid-stream at equal rates
+    foreach (phases[i]) begin
+      apb_write(CTRL, 32'h2);
+      dsp_cycles(16);
+      reads_since_clear = 0;
+      start_segment(0);
+      wait (reads_since_clear >= H);
+      while (reads_since_clear % 16 != phases[i] || valid_run == 0) @(negedge dac_clk);
+      #0.3 apb_presetn = 1'b0;
+      #(RESET_NS);
+      apb_presetn = 1'b1;
+      first_read(CTRL, 32'h3, "first access after APB reset");
+      wait_ready(1'b1, "APB reset in mid-stream");
+      drv_abort = 1'b1;
+      wait (!drv_busy);
+      dsp_cycles(400);
+      read_status();
+      if (apb_rdata !== 32'ha) fail($sformatf("STATUS reads 0x%0h after an APB reset in mid-stream, expected 0xa", apb_rdata));
+    end
+    note("APB reset alone in mid-stream at two read pointer phases, no FIFO bit");
+
+    // dac_clk 20% fast: a burst of one frame dips once, and one of two frames three times,
+    // the later dips before the first has reached STATUS
+    set_dac_rate(4, 5);
+    slip_trial(1);
+    poll_start(4'b0010, "20% fast after the APB reset");
+    wait (!drv_busy);
+    dac_cycles(400);
+    poll_stop();
+    dip_offset = trk_dip_time[0] - trial_t0;
+    if (trk_dips != 1) fail($sformatf("20%% fast: a burst of one frame shows %0d dips, expected one", trk_dips));
+    check_flag(1, trk_dip_time[0], "20% fast after the APB reset");
+    check_never(0, "20% fast");
+
+    // Find the pclk edge that sets FIFO_UNDERFLOW from two trials, each reading every other cycle
+    first_edge = ((dip_offset + 196300 + 9999) / 10000) * 10000 - 196300;
+    seen_set = -1;
+    seen_clear = -1;
+    for (int train = 0; train < 2; train++) begin
+      slip_trial(1);
+      apb_burst = 1'b1;
+      for (int r = 0; r < 8; r++) begin
+        if (r == 7) apb_burst = 1'b0;
+        read_at = first_edge + 10000 * (train + 2 * r);
+        apb_at(1'b0, 0, trial_t0 + read_at);
+        if (apb_rdata[FIFO_UNDERFLOW] === 1'b1 && (seen_set < 0 || read_at < seen_set)) seen_set = read_at;
+        if (apb_rdata[FIFO_UNDERFLOW] !== 1'b1 && read_at > seen_clear) seen_clear = read_at;
+      end
+      wait (!drv_busy);
+      check_repeat(1, "read train");
+    end
+    if (seen_set < 0 || seen_clear != seen_set - 10000)
+      fail($sformatf("FIFO_UNDERFLOW reads do not change once: last clear at %0.1f ns, first set at %0.1f ns after the start",
+                     ns_of(seen_clear), ns_of(seen_set)));
+    set_edge = seen_set - 10000;
+    note($sformatf("FIFO_UNDERFLOW is set on the pclk edge %0.1f ns after the dip", ns_of(set_edge - dip_offset)));
+
+    // Sweep the clearing write across the edges around the set. The bench cannot see the set
+    // itself, so it assumes that a read and a write act at the same phase of a transfer. A
+    // write that ends one cycle before the first read that shows the bit then clears on the
+    // set edge itself, and it must leave the bit set, as every earlier one, while later ones clear it.
+    for (int shift = -2; shift <= 2; shift++) begin
+      slip_trial(1);
+      apb_at(1'b1, FIFO_BITS, trial_t0 + set_edge + 10000 * shift);
+      wait (!drv_busy);
+      dac_cycles(400);
+      check_repeat(1, "clearing write");
+      read_status();
+      if (apb_rdata[FIFO_UNDERFLOW] !== (shift <= 0))
+        fail($sformatf("clearing write %0d pclk cycles from the set edge leaves FIFO_UNDERFLOW at %b", shift, apb_rdata[FIFO_UNDERFLOW]));
+    end
+    note("clearing write swept from 2 pclk cycles before to 2 after the set, the bit kept up to the set edge");
+
+    // Dips while the first is crossing, then the bit cleared right after the first set: the
+    // later dips must set it again
+    for (int shift = 1; shift <= 3; shift++) begin
+      slip_trial(2);
+      apb_at(1'b1, FIFO_BITS, trial_t0 + set_edge + 10000 * shift);
+      wait (!drv_busy);
+      dac_cycles(400);
+      check_repeat(3, "dips during the handshake");
+      if (trk_dip_time[1] - trial_t0 >= set_edge) fail("second dip came after the first set, so it did not meet a handshake");
+      read_status();
+      if (apb_rdata[FIFO_UNDERFLOW] !== 1'b1)
+        fail($sformatf("FIFO_UNDERFLOW cleared %0d pclk cycles after its set stays clear, the dips during the handshake were lost", shift));
+    end
+    note("dips during the handshake set FIFO_UNDERFLOW again after clears 1 to 3 pclk cycles after the first set");
+
+    // dac_clk 20% slow sets both bits. Writing 0 leaves them, and each bit and DSP_RESET_SEEN
+    // clear only by their own ones.
+    set_dac_rate(6, 5);
+    slip_trial(4);
+    wait (!drv_busy);
+    dac_cycles(200);
+    expect_read(STATUS, 32'h32, "20% slow");
+    apb_write(STATUS, 32'h0);
+    expect_read(STATUS, 32'h32, "write of 0");
+    apb_write(STATUS, ~FIFO_BITS);
+    expect_read(STATUS, 32'h32, "write of ones outside the FIFO bits");
+    dsp_rst_n = 1'b0;
+    #(RESET_NS);
+    dsp_rst_n = 1'b1;
+    wait_ready(1'b0, "dsp reset with the FIFO bits set");
+    expect_read(STATUS, 32'h36, "dsp reset with the FIFO bits set");
+    apb_write(STATUS, 32'(1 << FIFO_OVERFLOW));
+    expect_read(STATUS, 32'h26, "FIFO_OVERFLOW cleared");
+    apb_write(STATUS, 32'(1 << DSP_RESET_SEEN));
+    expect_read(STATUS, 32'h22, "DSP_RESET_SEEN cleared");
+    apb_write(STATUS, 32'(1 << FIFO_UNDERFLOW));
+    expect_read(STATUS, 32'h02, "FIFO_UNDERFLOW cleared");
+
+    // APB reset clears both
+    slip_trial(4);
+    wait (!drv_busy);
+    dac_cycles(200);
+    expect_read(STATUS, 32'h32, "20% slow again");
+    apb_presetn = 1'b0;
+    #(RESET_NS);
+    apb_presetn = 1'b1;
+    first_read(CTRL, 32'h3, "first access after APB reset");
+    wait_ready(1'b1, "APB reset with the FIFO bits set");
+    expect_read(STATUS, 32'ha, "APB reset with the FIFO bits set");
+    note("writes of 0 leave the FIFO bits, DSP_RESET_SEEN and the FIFO bits clear apart, APB reset clears them");
+    set_dac_rate(1, 1);
+  endtask
+
   // ---------------------------------------------------------------------------
 
   task automatic finish_bench();
@@ -1667,8 +2287,14 @@ module txeq_tb;
       "resets": run_resets();
       "framing": run_framing();
       "scan": run_scan();
+      "fifo_equal": run_fifo_equal();
+      "fifo_slip": run_fifo_slip();
+      "fifo_status": run_fifo_status();
       default: fail($sformatf("unknown test %s", test));
     endcase
+
+    // Runs at equal rates in functional mode must leave both FIFO bits clear
+    if (!finished && test != "fifo_slip" && test != "fifo_status" && test != "scan") expect_fifo_bits(2'b00, "end of the run");
     finish_bench();
   end
 
