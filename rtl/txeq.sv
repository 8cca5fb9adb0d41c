// txeq top level

module txeq #(
  parameter int FFT_POINTS = 64
) (
  input  logic        dsp_clk,
  input  logic        dac_clk,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        dsp_rst_n,
  input  logic        dac_rst_n,
  input  logic        apb_presetn,

  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,

  output logic [11:0] dac_i,
  output logic [11:0] dac_q,
  output logic        dac_valid,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Chain inputs are only connected once the chains are stitched in layout
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // Stop elaboration on an unsupported size
  if (FFT_POINTS != 64 && FFT_POINTS != 128) begin : bad_size
    $fatal(1, "FFT_POINTS must be 64 or 128");
  end

  // Clocks and resets
  logic clk_aon;
  logic clk_blk;
  logic clk_fft;
  logic clk_eq;
  logic clk_ifft;
  logic clk_rbuf;
  logic clk_clip;
  logic clk_dac;
  logic clk_apb;
  logic dsp_rst;
  logic dac_rst;
  logic apb_rst;
  logic dsp_rst_in_dac;
  logic dac_rst_in_dsp;

  // Control from the dsp side of the register block
  logic        dsp_alive;
  logic        dp_rst;
  logic        unit_clock_en;
  logic        eq_bypass;
  logic        act_set_next;
  logic        eq_busy;
  logic        eq_boundary;
  logic        tap_req;
  logic [6:0]  tap_addr;
  logic [27:0] tap_data;
  logic        tap_done;
  logic        tap_set;
  logic [14:0] clip_base;
  logic [14:0] lambda_max;
  logic [15:0] peak_limit;
  logic [3:0]  mu_shift;
  logic [11:0] coef0;
  logic [11:0] coef1;
  logic [11:0] coef2;
  logic [11:0] coef3;

  txeq_clkctl u_clkctl (
    .dsp_clk        (dsp_clk),
    .dac_clk        (dac_clk),
    .pclk           (pclk),
    .scan_clk       (scan_clk),
    .dsp_rst_n      (dsp_rst_n),
    .dac_rst_n      (dac_rst_n),
    .apb_presetn    (apb_presetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .unit_clock_en  (unit_clock_en),
    .tap_req        (tap_req),
    .clk_aon        (clk_aon),
    .clk_blk        (clk_blk),
    .clk_fft        (clk_fft),
    .clk_eq         (clk_eq),
    .clk_ifft       (clk_ifft),
    .clk_rbuf       (clk_rbuf),
    .clk_clip       (clk_clip),
    .clk_dac        (clk_dac),
    .clk_apb        (clk_apb),
    .dsp_rst        (dsp_rst),
    .dsp_alive      (dsp_alive),
    .dac_rst        (dac_rst),
    .apb_rst        (apb_rst),
    .dsp_rst_in_dac (dsp_rst_in_dac),
    .dac_rst_in_dsp (dac_rst_in_dsp)
  );

  txeq_regs #(
    .FFT_POINTS (FFT_POINTS)
  ) u_regs (
    .pclk          (clk_apb),
    .prst          (apb_rst),
    .paddr         (apb_paddr),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .clk           (clk_aon),
    .rst           (dsp_rst),
    .dsp_alive     (dsp_alive),
    .dp_rst        (dp_rst),
    .unit_clock_en (unit_clock_en),
    .eq_bypass     (eq_bypass),
    .act_set_next  (act_set_next),
    .eq_busy       (eq_busy),
    .eq_boundary   (eq_boundary),
    .tap_req       (tap_req),
    .tap_addr      (tap_addr),
    .tap_data      (tap_data),
    .tap_done      (tap_done),
    .tap_set       (tap_set),
    .clip_base     (clip_base),
    .lambda_max    (lambda_max),
    .peak_limit    (peak_limit),
    .mu_shift      (mu_shift),
    .coef0         (coef0),
    .coef1         (coef1),
    .coef2         (coef2),
    .coef3         (coef3)
  );

  // Block framing
  logic        blk_valid;
  logic        blk_first;
  logic [11:0] blk_re0;
  logic [11:0] blk_im0;
  logic [11:0] blk_re1;
  logic [11:0] blk_im1;

  txeq_blk #(
    .FFT_POINTS (FFT_POINTS)
  ) u_blk (
    .clk       (clk_blk),
    .rst       (dp_rst),
    .s_tdata   (s_axis_tdata),
    .s_tvalid  (s_axis_tvalid),
    .out_valid (blk_valid),
    .out_first (blk_first),
    .out_re0   (blk_re0),
    .out_im0   (blk_im0),
    .out_re1   (blk_re1),
    .out_im1   (blk_im1)
  );

  // Forward transform
  logic        fft_valid;
  logic        fft_first;
  logic [23:0] fft_re0;
  logic [23:0] fft_im0;
  logic [23:0] fft_re1;
  logic [23:0] fft_im1;

  txeq_fft #(
    .FFT_POINTS (FFT_POINTS)
  ) u_fft (
    .clk       (clk_fft),
    .rst       (dp_rst),
    .in_valid  (blk_valid),
    .in_first  (blk_first),
    .in_re0    (blk_re0),
    .in_im0    (blk_im0),
    .in_re1    (blk_re1),
    .in_im1    (blk_im1),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_re0   (fft_re0),
    .out_im0   (fft_im0),
    .out_re1   (fft_re1),
    .out_im1   (fft_im1)
  );

  // Equalizer
  logic        eq_valid;
  logic        eq_first;
  logic [23:0] eq_re0;
  logic [23:0] eq_im0;
  logic [23:0] eq_re1;
  logic [23:0] eq_im1;

  txeq_eq #(
    .FFT_POINTS (FFT_POINTS)
  ) u_eq (
    .clk          (clk_eq),
    .rst          (dp_rst),
    .rst_aon      (dsp_rst),
    .in_valid     (fft_valid),
    .in_first     (fft_first),
    .in_re0       (fft_re0),
    .in_im0       (fft_im0),
    .in_re1       (fft_re1),
    .in_im1       (fft_im1),
    .bypass       (eq_bypass),
    .act_set_next (act_set_next),
    .busy         (eq_busy),
    .boundary     (eq_boundary),
    .tap_req      (tap_req),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_done     (tap_done),
    .tap_set      (tap_set),
    .out_valid    (eq_valid),
    .out_first    (eq_first),
    .out_re0      (eq_re0),
    .out_im0      (eq_im0),
    .out_re1      (eq_re1),
    .out_im1      (eq_im1)
  );

  // Inverse transform
  logic        ifft_valid;
  logic        ifft_first;
  // verilator lint_off UNUSEDSIGNAL
  // Lane 0 carries the old half, which overlap-save discards
  logic [23:0] ifft_re0;
  logic [23:0] ifft_im0;
  // verilator lint_on UNUSEDSIGNAL
  logic [23:0] ifft_re1;
  logic [23:0] ifft_im1;

  txeq_ifft #(
    .FFT_POINTS (FFT_POINTS)
  ) u_ifft (
    .clk       (clk_ifft),
    .rst       (dp_rst),
    .in_valid  (eq_valid),
    .in_first  (eq_first),
    .in_re0    (eq_re0),
    .in_im0    (eq_im0),
    .in_re1    (eq_re1),
    .in_im1    (eq_im1),
    .out_valid (ifft_valid),
    .out_first (ifft_first),
    .out_re0   (ifft_re0),
    .out_im0   (ifft_im0),
    .out_re1   (ifft_re1),
    .out_im1   (ifft_im1)
  );

  // Rate buffer keeps the new half only
  logic        rbuf_valid;
  logic        rbuf_first;
  logic [15:0] rbuf_re;
  logic [15:0] rbuf_im;

  txeq_rbuf #(
    .FFT_POINTS (FFT_POINTS)
  ) u_rbuf (
    .clk       (clk_rbuf),
    .rst       (dp_rst),
    .in_valid  (ifft_valid),
    .in_first  (ifft_first),
    .in_re1    (ifft_re1),
    .in_im1    (ifft_im1),
    .out_valid (rbuf_valid),
    .out_first (rbuf_first),
    .out_re    (rbuf_re),
    .out_im    (rbuf_im)
  );

  // Peak limiter and its threshold loop
  logic        clip_valid;
  logic [23:0] clip_data;
  logic        yc_valid;
  logic        yc_first;
  logic [15:0] yc_re;
  logic [15:0] yc_im;
  logic [14:0] clip_thr;

  txeq_clip u_clip (
    .clk       (clk_clip),
    .rst       (dp_rst),
    .in_valid  (rbuf_valid),
    .in_first  (rbuf_first),
    .in_re     (rbuf_re),
    .in_im     (rbuf_im),
    .thr       (clip_thr),
    .out_valid (clip_valid),
    .out_data  (clip_data),
    .yc_valid  (yc_valid),
    .yc_first  (yc_first),
    .yc_re     (yc_re),
    .yc_im     (yc_im)
  );

  txeq_rchk u_rchk (
    .clk        (clk_clip),
    .rst        (dp_rst),
    .in_valid   (yc_valid),
    .in_first   (yc_first),
    .in_re      (yc_re),
    .in_im      (yc_im),
    .clip_first (rbuf_first),
    .coef0      (coef0),
    .coef1      (coef1),
    .coef2      (coef2),
    .coef3      (coef3),
    .clip_base  (clip_base),
    .lambda_max (lambda_max),
    .peak_limit (peak_limit),
    .mu_shift   (mu_shift),
    .thr        (clip_thr)
  );

  // DAC crossing
  txeq_dfifo u_dfifo (
    .wclk      (clk_aon),
    .wrst      (dsp_rst),
    .flush     (dp_rst),
    .rrst_in_w (dac_rst_in_dsp),
    .w_valid   (clip_valid),
    .w_data    (clip_data),
    .rclk      (clk_dac),
    .rrst      (dac_rst),
    .wrst_in_r (dsp_rst_in_dac),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .dac_valid (dac_valid)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
