// Clock and reset control

module txeq_clkctl (
  input  logic dsp_clk,
  input  logic dac_clk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic dsp_rst_n,
  input  logic dac_rst_n,
  input  logic apb_presetn,
  input  logic test_mode,
  input  logic scan_en,

  input  logic unit_clock_en,
  input  logic tap_req,

  output logic clk_aon,
  output logic clk_blk,
  output logic clk_fft,
  output logic clk_eq,
  output logic clk_ifft,
  output logic clk_rbuf,
  output logic clk_clip,
  output logic clk_dac,
  output logic clk_apb,

  output logic dsp_rst,
  output logic dsp_alive,
  output logic dac_rst,
  output logic apb_rst,
  output logic dsp_rst_in_dac,
  output logic dac_rst_in_dsp
);

  typedef enum logic [2:0] {
    CTL_FUNC,
    CTL_HOLD,
    CTL_SWITCH_SCAN,
    CTL_SHIFT,
    CTL_CLOSE,
    CTL_SWITCH_FUNC,
    CTL_PULSE1,
    CTL_PULSE2
  } ctl_state_t;

  // Reset synchronizers on the port clocks
  logic dsp_rst_n_sync;
  logic dac_rst_n_sync;
  logic apb_rst_n_sync;
  logic dsp_rst_n_in_dac;
  logic dac_rst_n_in_dsp;

  txeq_reset_sync u_dsp_rst_sync (
    .clk       (dsp_clk),
    .rst_n_in  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dsp_rst_n_sync)
  );

  txeq_reset_sync u_dac_rst_sync (
    .clk       (dac_clk),
    .rst_n_in  (dac_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dac_rst_n_sync)
  );

  txeq_reset_sync u_apb_rst_sync (
    .clk       (clk_apb),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  txeq_reset_sync u_dsp_rst_in_dac (
    .clk       (dac_clk),
    .rst_n_in  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dsp_rst_n_in_dac)
  );

  txeq_reset_sync u_dac_rst_in_dsp (
    .clk       (dsp_clk),
    .rst_n_in  (dac_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dac_rst_n_in_dsp)
  );

  assign dsp_rst        = ~dsp_rst_n_sync;
  assign dsp_alive      = dsp_rst_n_sync;
  assign dac_rst        = ~dac_rst_n_sync;
  assign apb_rst        = ~apb_rst_n_sync;
  assign dsp_rst_in_dac = ~dsp_rst_n_in_dac;
  assign dac_rst_in_dsp = ~dac_rst_n_in_dsp;

  // APB clock
  txeq_clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_apb)
  );

  // dsp_clk controller
  logic       dsp_scan_en;
  ctl_state_t dsp_state;
  logic       dsp_scan_select;
  logic       dsp_test_open;

  txeq_sync u_dsp_scan_en_sync (
    .clk (dsp_clk),
    .d   (scan_en),
    .q   (dsp_scan_en)
  );

  always_ff @(posedge dsp_clk) begin
    if (dsp_rst || !test_mode) begin
      dsp_state       <= CTL_FUNC;
      dsp_scan_select <= 1'b0;
      dsp_test_open   <= 1'b0;
    end else begin
      case (dsp_state)
        CTL_FUNC: begin
          dsp_state <= CTL_HOLD;
        end
        CTL_HOLD: begin
          if (dsp_scan_en) begin
            dsp_scan_select <= 1'b1;
            dsp_state    <= CTL_SWITCH_SCAN;
          end
        end
        CTL_SWITCH_SCAN: begin
          dsp_test_open <= 1'b1;
          dsp_state     <= CTL_SHIFT;
        end
        CTL_SHIFT: begin
          if (!dsp_scan_en) begin
            dsp_test_open <= 1'b0;
            dsp_state     <= CTL_CLOSE;
          end
        end
        CTL_CLOSE: begin
          dsp_scan_select <= 1'b0;
          dsp_state    <= CTL_SWITCH_FUNC;
        end
        CTL_SWITCH_FUNC: begin
          dsp_test_open <= 1'b1;
          dsp_state     <= CTL_PULSE1;
        end
        CTL_PULSE1: begin
          dsp_state <= CTL_PULSE2;
        end
        CTL_PULSE2: begin
          dsp_test_open <= 1'b0;
          dsp_state     <= CTL_HOLD;
        end
        default: begin
          dsp_state <= CTL_FUNC;
        end
      endcase
    end
  end

  // dsp_clk root gates
  logic dsp_clk_muxed;
  logic aon_en;
  logic unit_en;
  logic eq_en;

  // Retime the select to the falling edge, so the mux never switches on the
  // edge that launches its own domain. Zero-delay simulation otherwise lets
  // the gated flops see the new values of flops on the port clock.
  logic dsp_sel_scan;

  always_ff @(negedge dsp_clk) begin
    dsp_sel_scan <= dsp_scan_select;
  end

  txeq_clock_mux u_dsp_mux (
    .clk0    (dsp_clk),
    .clk1    (scan_clk),
    .sel     (dsp_sel_scan),
    .clk_out (dsp_clk_muxed)
  );

  assign aon_en  = test_mode ? dsp_test_open : 1'b1;
  assign unit_en = test_mode ? dsp_test_open : unit_clock_en;
  assign eq_en   = test_mode ? dsp_test_open : (unit_clock_en | tap_req);

  txeq_clock_gate u_gate_aon (
    .clk  (dsp_clk_muxed),
    .en   (aon_en),
    .gclk (clk_aon)
  );

  txeq_clock_gate u_gate_blk (
    .clk  (dsp_clk_muxed),
    .en   (unit_en),
    .gclk (clk_blk)
  );

  txeq_clock_gate u_gate_fft (
    .clk  (dsp_clk_muxed),
    .en   (unit_en),
    .gclk (clk_fft)
  );

  txeq_clock_gate u_gate_eq (
    .clk  (dsp_clk_muxed),
    .en   (eq_en),
    .gclk (clk_eq)
  );

  txeq_clock_gate u_gate_ifft (
    .clk  (dsp_clk_muxed),
    .en   (unit_en),
    .gclk (clk_ifft)
  );

  txeq_clock_gate u_gate_rbuf (
    .clk  (dsp_clk_muxed),
    .en   (unit_en),
    .gclk (clk_rbuf)
  );

  txeq_clock_gate u_gate_clip (
    .clk  (dsp_clk_muxed),
    .en   (unit_en),
    .gclk (clk_clip)
  );

  // dac_clk controller
  logic       dac_scan_en;
  ctl_state_t dac_state;
  logic       dac_scan_select;
  logic       dac_test_open;

  txeq_sync u_dac_scan_en_sync (
    .clk (dac_clk),
    .d   (scan_en),
    .q   (dac_scan_en)
  );

  always_ff @(posedge dac_clk) begin
    if (dac_rst || !test_mode) begin
      dac_state       <= CTL_FUNC;
      dac_scan_select <= 1'b0;
      dac_test_open   <= 1'b0;
    end else begin
      case (dac_state)
        CTL_FUNC: begin
          dac_state <= CTL_HOLD;
        end
        CTL_HOLD: begin
          if (dac_scan_en) begin
            dac_scan_select <= 1'b1;
            dac_state    <= CTL_SWITCH_SCAN;
          end
        end
        CTL_SWITCH_SCAN: begin
          dac_test_open <= 1'b1;
          dac_state     <= CTL_SHIFT;
        end
        CTL_SHIFT: begin
          if (!dac_scan_en) begin
            dac_test_open <= 1'b0;
            dac_state     <= CTL_CLOSE;
          end
        end
        CTL_CLOSE: begin
          dac_scan_select <= 1'b0;
          dac_state    <= CTL_SWITCH_FUNC;
        end
        CTL_SWITCH_FUNC: begin
          dac_test_open <= 1'b1;
          dac_state     <= CTL_PULSE1;
        end
        CTL_PULSE1: begin
          dac_state <= CTL_PULSE2;
        end
        CTL_PULSE2: begin
          dac_test_open <= 1'b0;
          dac_state     <= CTL_HOLD;
        end
        default: begin
          dac_state <= CTL_FUNC;
        end
      endcase
    end
  end

  // dac_clk root gate
  logic dac_clk_muxed;
  logic dac_en;

  // Retime the select as on dsp_clk
  logic dac_sel_scan;

  always_ff @(negedge dac_clk) begin
    dac_sel_scan <= dac_scan_select;
  end

  txeq_clock_mux u_dac_mux (
    .clk0    (dac_clk),
    .clk1    (scan_clk),
    .sel     (dac_sel_scan),
    .clk_out (dac_clk_muxed)
  );

  assign dac_en = test_mode ? dac_test_open : 1'b1;

  txeq_clock_gate u_gate_dac (
    .clk  (dac_clk_muxed),
    .en   (dac_en),
    .gclk (clk_dac)
  );

endmodule
