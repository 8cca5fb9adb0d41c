// Clock controller testbench

module txeq_clkctl_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int NUM_CLOCKS = 8;
  localparam int MIN_PHASE_PS = 400;

  logic dsp_clk = 1'b0;
  logic dac_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic dac_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic unit_clock_en = 1'b0;
  logic tap_req = 1'b0;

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
  logic dsp_alive;
  logic dac_rst;
  logic apb_rst;
  logic dsp_rst_in_dac;
  logic dac_rst_in_dsp;

  always #(444) dsp_clk = ~dsp_clk;
  initial begin
    #(211);
    forever #(445) dac_clk = ~dac_clk;
  end
  always #(5000) pclk = ~pclk;

  txeq_clkctl dut (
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

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR at %0t: %s", $time, text);
    errors++;
  endtask

  // Pulse counts and glitch checks on every gated clock
  logic [NUM_CLOCKS-1:0] gated;
  string names [NUM_CLOCKS] = '{"aon", "blk", "fft", "eq", "ifft", "rbuf", "clip", "dac"};
  int    pulses [NUM_CLOCKS];
  time   rise_time [NUM_CLOCKS];
  time   fall_time [NUM_CLOCKS];
  time   widest [NUM_CLOCKS];

  assign gated = {clk_dac, clk_clip, clk_rbuf, clk_ifft, clk_eq, clk_fft, clk_blk, clk_aon};

  for (genvar index = 0; index < NUM_CLOCKS; index++) begin : watch
    always @(posedge gated[index]) begin
      pulses[index]++;
      if (fall_time[index] != 0 && $time - fall_time[index] < MIN_PHASE_PS) begin
        fail($sformatf("clk_%s low for only %0t", names[index], $time - fall_time[index]));
      end
      rise_time[index] = $time;
    end
    always @(negedge gated[index]) begin
      if ($time - rise_time[index] < MIN_PHASE_PS) begin
        fail($sformatf("clk_%s high for only %0t", names[index], $time - rise_time[index]));
      end
      if ($time - rise_time[index] > widest[index]) begin
        widest[index] = $time - rise_time[index];
      end
      fall_time[index] = $time;
    end
  end

  task automatic clear_counts();
    for (int index = 0; index < NUM_CLOCKS; index++) begin
      pulses[index] = 0;
      widest[index] = 0;
    end
  endtask

  task automatic expect_pulses(input int index, input int low, input int high, input string when);
    if (pulses[index] < low || pulses[index] > high) begin
      fail($sformatf("clk_%s gave %0d pulses %s, expected %0d to %0d",
                     names[index], pulses[index], when, low, high));
    end
  endtask

  // Tester: one scan_clk pulse
  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(5ns);
    scan_clk = 1'b0;
    #(5ns);
  endtask

  int apb_pulses = 0;
  always @(posedge clk_apb) begin
    apb_pulses++;
  end

  initial begin
    #(150ns);
    dsp_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    apb_presetn = 1'b1;

    $display("clkctl: reset synchronizers");
    if (!dsp_rst || !dac_rst || !apb_rst || !dsp_rst_in_dac || !dac_rst_in_dsp || dsp_alive) begin
      fail("a reset released with the port");
    end
    #(30ns);
    if (dsp_rst || dac_rst || apb_rst || dsp_rst_in_dac || dac_rst_in_dsp || !dsp_alive) begin
      fail("a reset did not release");
    end
    #(1234);
    dsp_rst_n = 1'b0;
    #(1);
    if (!dsp_rst || !dsp_rst_in_dac || dsp_alive) fail("dsp reset did not assert at once");
    #(100ns);
    dsp_rst_n = 1'b1;
    #(30ns);

    $display("clkctl: functional gating");
    clear_counts();
    #(100ns);
    expect_pulses(0, 110, 114, "in func");
    expect_pulses(1, 0, 0, "while muted");
    expect_pulses(3, 0, 0, "while muted");
    expect_pulses(7, 110, 114, "in func");
    @(posedge dsp_clk);
    tap_req <= 1'b1;
    clear_counts();
    #(100ns);
    expect_pulses(3, 110, 114, "during a tap write");
    expect_pulses(2, 0, 0, "during a tap write");
    @(posedge dsp_clk);
    tap_req <= 1'b0;
    unit_clock_en <= 1'b1;
    clear_counts();
    #(100ns);
    for (int index = 0; index < NUM_CLOCKS; index++) begin
      expect_pulses(index, 110, 114, "while running");
    end
    if (clk_apb !== pclk) fail("clk_apb is not pclk in func");

    $display("clkctl: shift passes scan_clk");
    test_mode = 1'b1;
    #(50ns);
    if (!(dut.dsp_state == 3'd1 && dut.dac_state == 3'd1)) fail("controllers not holding in test mode");
    clear_counts();
    scan_en = 1'b1;
    #(25ns);
    for (int cycle = 0; cycle < 5; cycle++) begin
      scan_pulse();
    end
    for (int index = 0; index < NUM_CLOCKS; index++) begin
      expect_pulses(index, 5, 5, "in shift");
      if (widest[index] < 4900) fail($sformatf("clk_%s pulses in shift are not scan_clk", names[index]));
    end

    for (int capture = 0; capture < 4; capture++) begin
      $display("clkctl: capture %0d gives two functional pulses", capture);
      clear_counts();
      apb_pulses = 0;
      #(capture * 1777);
      scan_en = 1'b0;
      #(20ns);
      scan_pulse();
      #(capture * 3000);
      scan_en = 1'b1;
      #(20ns);
      for (int index = 0; index < NUM_CLOCKS; index++) begin
        expect_pulses(index, 2, 2, "in capture");
        if (widest[index] > 1000) fail($sformatf("clk_%s took a scan_clk pulse in capture", names[index]));
      end
      if (apb_pulses != 1) fail($sformatf("clk_apb gave %0d pulses in capture", apb_pulses));

      clear_counts();
      for (int cycle = 0; cycle < 3; cycle++) begin
        scan_pulse();
      end
      for (int index = 0; index < NUM_CLOCKS; index++) begin
        expect_pulses(index, 3, 3, "in shift after capture");
      end
    end

    $display("clkctl: reset ports drive the resets in test mode");
    dac_rst_n = 1'b0;
    #(1);
    if (!dac_rst || !dac_rst_in_dsp) fail("dac reset not asserted in test mode");
    dac_rst_n = 1'b1;
    #(1);
    if (dac_rst || dac_rst_in_dsp) fail("dac reset not released at once in test mode");

    $display("clkctl: back to func");
    scan_en = 1'b0;
    #(50ns);
    test_mode = 1'b0;
    #(20ns);
    clear_counts();
    #(100ns);
    for (int index = 0; index < NUM_CLOCKS; index++) begin
      expect_pulses(index, 110, 114, "after test mode");
    end

    $display("clkctl: %0d errors", errors);
    if (errors == 0) begin
      $display("CLKCTL PASS");
    end else begin
      $error("CLKCTL FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20us);
    $error("CLKCTL FAIL: watchdog");
    $finish;
  end

endmodule
