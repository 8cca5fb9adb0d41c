// Control registers

module txeq_regs #(
  parameter int FFT_POINTS = 64
) (
  // APB side
  input  logic        pclk,
  input  logic        prst,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // dsp side
  input  logic        clk,
  input  logic        rst,
  input  logic        dsp_alive,
  output logic        dp_rst,
  output logic        unit_clock_en,
  output logic        eq_bypass,
  output logic        act_set_next,
  input  logic        eq_busy,
  input  logic        eq_boundary,
  output logic        tap_req,
  output logic [6:0]  tap_addr,
  output logic [27:0] tap_data,
  input  logic        tap_done,
  output logic        tap_set,
  output logic [14:0] clip_base,
  output logic [14:0] lambda_max,
  output logic [15:0] peak_limit,
  output logic [3:0]  mu_shift,
  output logic [11:0] coef0,
  output logic [11:0] coef1,
  output logic [11:0] coef2,
  output logic [11:0] coef3
);

  logic        req;
  logic        ack;
  logic        muted;
  logic [1:0]  hold_cmd;
  logic        hold_mute;
  logic        hold_bypass;
  logic        hold_active;
  logic [14:0] hold_clip_base;
  logic [14:0] hold_lambda_max;
  logic [15:0] hold_peak_limit;
  logic [3:0]  hold_mu_shift;
  logic [11:0] hold_coef0;
  logic [11:0] hold_coef1;
  logic [11:0] hold_coef2;
  logic [11:0] hold_coef3;
  logic [6:0]  hold_tap_addr;
  logic [27:0] hold_tap_data;

  txeq_regs_apb #(
    .FFT_POINTS (FFT_POINTS)
  ) u_regs_apb (
    .pclk            (pclk),
    .prst            (prst),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .req             (req),
    .hold_cmd        (hold_cmd),
    .hold_mute       (hold_mute),
    .hold_bypass     (hold_bypass),
    .hold_active     (hold_active),
    .hold_clip_base  (hold_clip_base),
    .hold_lambda_max (hold_lambda_max),
    .hold_peak_limit (hold_peak_limit),
    .hold_mu_shift   (hold_mu_shift),
    .hold_coef0      (hold_coef0),
    .hold_coef1      (hold_coef1),
    .hold_coef2      (hold_coef2),
    .hold_coef3      (hold_coef3),
    .hold_tap_addr   (hold_tap_addr),
    .hold_tap_data   (hold_tap_data),
    .ack             (ack),
    .dsp_alive       (dsp_alive),
    .dsp_muted       (muted)
  );

  txeq_regs_dsp u_regs_dsp (
    .clk             (clk),
    .rst             (rst),
    .req             (req),
    .hold_cmd        (hold_cmd),
    .hold_mute       (hold_mute),
    .hold_bypass     (hold_bypass),
    .hold_active     (hold_active),
    .hold_clip_base  (hold_clip_base),
    .hold_lambda_max (hold_lambda_max),
    .hold_peak_limit (hold_peak_limit),
    .hold_mu_shift   (hold_mu_shift),
    .hold_coef0      (hold_coef0),
    .hold_coef1      (hold_coef1),
    .hold_coef2      (hold_coef2),
    .hold_coef3      (hold_coef3),
    .hold_tap_addr   (hold_tap_addr),
    .hold_tap_data   (hold_tap_data),
    .ack             (ack),
    .muted           (muted),
    .dp_rst          (dp_rst),
    .unit_clock_en   (unit_clock_en),
    .eq_bypass       (eq_bypass),
    .act_set_next    (act_set_next),
    .eq_busy         (eq_busy),
    .eq_boundary     (eq_boundary),
    .tap_req         (tap_req),
    .tap_addr        (tap_addr),
    .tap_data        (tap_data),
    .tap_done        (tap_done),
    .tap_set         (tap_set),
    .clip_base       (clip_base),
    .lambda_max      (lambda_max),
    .peak_limit      (peak_limit),
    .mu_shift        (mu_shift),
    .coef0           (coef0),
    .coef1           (coef1),
    .coef2           (coef2),
    .coef3           (coef3)
  );

endmodule
