--- a/rtl/txeq_regs_apb.sv
+++ b/rtl/txeq_regs_apb.sv
@@ -46,6 +46,9 @@
   localparam logic [1:0] CMD_TAP  = 2'd1;
   localparam logic [1:0] CMD_SWAP = 2'd2;
 
+  // Read-only release word: rate in MHz, major, minor
+  localparam logic [31:0] RELEASE_ID = {16'd1250, 8'd3, 8'd1};
+
   typedef enum logic [1:0] {
     LINK_DOWN,
     LINK_RELOAD,
@@ -101,6 +104,7 @@
   logic       sel_coef;
   logic       sel_tap;
   logic       sel_control_word;
+  logic       sel_release;
   logic       sel_valid;
 
   assign word_index       = paddr[11:2];
@@ -113,9 +117,10 @@
   assign sel_mu_shift     = word_index == 10'd7;
   assign sel_coef         = word_index[9:2] == 8'd2;
   assign sel_tap          = paddr[11:9] == 3'b010 && 32'(paddr[8:2]) < FFT_POINTS;
+  assign sel_release      = word_index == 10'd80;
   assign sel_control_word = sel_ctrl | sel_clip_base | sel_lambda_max | sel_peak_limit
                           | sel_mu_shift | sel_coef;
-  assign sel_valid        = sel_control_word | sel_swap | sel_status | sel_tap;
+  assign sel_valid        = sel_control_word | sel_swap | sel_status | sel_tap | sel_release;
 
   // Register copies
   link_state_t link_state;
@@ -181,6 +186,9 @@
         default: read_data[11:0] = coef3;
       endcase
     end
+    if (sel_release) begin
+      read_data = RELEASE_ID;
+    end
   end
 
   // Control words
