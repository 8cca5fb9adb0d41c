// Muted idle testbench

module idle_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int FFT_POINTS = 64;
  localparam time DSP_LOW = 400;
  localparam time DSP_HIGH = 400;
  localparam time DAC_PHASE = 296;
  localparam time PCLK_HALF = 5000;
  localparam time SCAN_HALF = 5000;
  localparam time RESET_LENGTH = 150ns;
  localparam time STREAM_LENGTH = 2us;
  localparam time GATE_SETTLE = 100ns;
  localparam time IDLE_LENGTH = 10us;
  localparam time SAMPLE_LEAD = 1000;
  localparam int APB_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 5;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] SWAP = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CLIP_BASE = 12'h010;
  localparam logic [11:0] LAMBDA_MAX = 12'h014;
  localparam logic [11:0] PEAK_LIMIT = 12'h018;
  localparam logic [11:0] MU_SHIFT = 12'h01C;
  localparam logic [11:0] FIR_COEF0 = 12'h020;
  localparam logic [11:0] TAP0 = 12'h400;

  // STATUS bits
  localparam int ACTIVE_SET = 0;
  localparam int DSP_READY = 1;
  localparam int MUTED = 3;

  // Ports
  logic        dsp_clk = 1'b0;
  logic        dac_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        dac_rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [23:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [11:0] dac_i;
  logic [11:0] dac_q;
  logic        dac_valid;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  txeq dut (.*);

  // Clocks, all running for the whole run
  initial begin
    forever begin
      #(DSP_LOW) dsp_clk = 1'b1;
      #(DSP_HIGH) dsp_clk = 1'b0;
    end
  end

  initial begin
    #(DAC_PHASE);
    forever begin
      dac_clk = 1'b1;
      #(DSP_HIGH) dac_clk = 1'b0;
      #(DSP_LOW);
    end
  end

  initial begin
    #1300;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    #2100;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("idle_tb: ERROR at %0t ps: %s", $time, message);
  endfunction

  // Sample source
  // Keep sending samples while the chain is muted, which is the harder case for idle power.
  logic [23:0] noise = 24'h5a3c96;

  always @(negedge dsp_clk) begin
    noise <= {noise[22:0], noise[23] ^ noise[22] ^ noise[21] ^ noise[16]};
    s_axis_tvalid <= dsp_rst_n;
    s_axis_tdata <= noise;
  end

  // DAC monitor
  bit muted_window = 1'b0;
  int valid_samples = 0;
  int idle_samples = 0;
  int idle_faults = 0;

  always @(posedge dac_clk) begin
    if (dac_valid === 1'b1) valid_samples++;
    if (muted_window) begin
      idle_samples++;
      if (dac_valid !== 1'b0 || dac_i !== '0 || dac_q !== '0) begin
        if (idle_faults < REPORT_LIMIT) fail($sformatf("DAC port shows %b %03h %03h while muted", dac_valid, dac_i, dac_q));
        idle_faults++;
      end
    end
  end

  // APB master, driven on the falling edge and sampled before the rising edge
  logic [31:0] read_data;
  bit          slave_error;
  int          waited;

  task automatic apb(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #(PCLK_HALF - SAMPLE_LEAD);
      if (apb_pready === 1'b1) break;
      if (++waited >= APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%03h saw no pready in %0d cycles", address, APB_TIMEOUT));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    apb(1'b1, address, data);
    if (slave_error !== 1'b0) fail($sformatf("write of 0x%08h to 0x%03h ended with PSLVERR", data, address));
  endtask

  task automatic read(logic [11:0] address);
    apb(1'b0, address, '0);
    if (slave_error !== 1'b0) fail($sformatf("read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic wait_status(bit muted);
    for (int attempt = 0; attempt < 200; attempt++) begin
      read(STATUS);
      if (read_data[DSP_READY] === 1'b1 && read_data[MUTED] === muted) return;
    end
    fail($sformatf("STATUS stays 0x%0h, waiting for DSP_READY with MUTED = %0d", read_data, muted));
  endtask

  // Tap table
  // A gentle slope across the band, with a small imaginary part.
  function automatic logic [31:0] tap_word(int k);
    logic [13:0] re;
    logic [13:0] im;
    re = 14'(3584 + 8 * k);
    im = 14'(96 - 3 * k);
    return {2'b00, im, 2'b00, re};
  endfunction

  time idle_from;

  initial begin
    // Power up with every reset low
    $display("idle_tb: all resets low for %0t ps", RESET_LENGTH);
    #(RESET_LENGTH);
    apb_presetn = 1'b1;
    #370 dsp_rst_n = 1'b1;
    #210 dac_rst_n = 1'b1;
    wait_status(1'b1);
    $display("idle_tb: DSP_READY at %0t ps, chain muted", $time);

    // Configure as firmware does: limiter, taps into set B, swap, unmute
    write(CLIP_BASE, 32'd5000);
    write(LAMBDA_MAX, 32'd3000);
    write(PEAK_LIMIT, 32'd30000);
    write(MU_SHIFT, 32'd3);
    write(FIR_COEF0, 32'd820);
    write(FIR_COEF0 + 12'h4, 32'h0c4);
    write(FIR_COEF0 + 12'h8, 32'hfd8);
    write(FIR_COEF0 + 12'hc, 32'd0);
    for (int k = 0; k < FFT_POINTS; k++) write(TAP0 + 12'(4 * k), tap_word(FFT_POINTS - 1 - k));
    write(SWAP, 32'h1);
    write(CTRL, 32'h0);
    wait_status(1'b0);
    $display("idle_tb: configured and unmuted at %0t ps", $time);

    // Stream for a while
    #(STREAM_LENGTH);
    if (valid_samples == 0) fail("dac_valid never rose while streaming");
    $display("idle_tb: %0d valid DAC samples while streaming", valid_samples);

    // Mute and let the root gates close
    write(CTRL, 32'h1);
    wait_status(1'b1);
    #(GATE_SETTLE);
    idle_from = $time;
    muted_window = 1'b1;
    $display("idle_tb: idle window opens at %0t ps", idle_from);

    // Reload every tap and swap inside the window, with the chain muted
    read(STATUS);
    begin
      logic was_set;
      was_set = read_data[ACTIVE_SET];
      for (int k = 0; k < FFT_POINTS; k++) write(TAP0 + 12'(4 * k), tap_word(k));
      $display("idle_tb: %0d taps written at %0t ps", FFT_POINTS, $time);
      write(SWAP, 32'h1);
      read(STATUS);
      if (read_data[ACTIVE_SET] !== !was_set) fail($sformatf("ACTIVE_SET is %b after a swap from %b", read_data[ACTIVE_SET], was_set));
      $display("idle_tb: swap to set %s done at %0t ps", read_data[ACTIVE_SET] ? "B" : "A", $time);
    end

    // Stay muted with every clock running
    #(IDLE_LENGTH);
    read(STATUS);
    if (read_data[MUTED] !== 1'b1 || read_data[DSP_READY] !== 1'b1) fail($sformatf("STATUS is 0x%0h at the end of the idle window", read_data));
    muted_window = 1'b0;
    $display("idle_tb: idle window closes at %0t ps after %0t ps, %0d dac_clk samples all zero and invalid",
             $time, $time - idle_from, idle_samples - idle_faults);

    if (errors != 0) begin
      $error("idle_tb: BENCH FAIL (%0d errors)", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
