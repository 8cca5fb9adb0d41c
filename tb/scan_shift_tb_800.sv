// Scan shift testbench

module scan_shift_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam time DSP_HALF = 400;
  localparam time DAC_HALF = 400;
  localparam time PCLK_HALF = 5000;
  localparam time SCAN_HALF = 5000;
  localparam time RESET_LENGTH = 100ns;
  localparam time SCAN_EN_WAIT = 20ns;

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
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  txeq dut (.*);

  // Functional clocks
  always #(DSP_HALF) dsp_clk = ~dsp_clk;

  initial begin
    #(123);
    forever #(DAC_HALF) dac_clk = ~dac_clk;
  end

  always #(PCLK_HALF) pclk = ~pclk;

  // Shift sequence
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string pattern_file;
  string capture_file;
  int cycles;
  int capture;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb: give +pattern=FILE +capture=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_tb: cycles must be 1 to %0d", MAX_CYCLES);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    capture = $fopen(capture_file, "w");
    if (capture == 0) begin
      $fatal(1, "scan_tb: cannot write %s", capture_file);
    end

    // Reset in func mode
    $display("scan_tb: reset for %0t", RESET_LENGTH);
    #(RESET_LENGTH);
    dsp_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    apb_presetn = 1'b1;
    #(RESET_LENGTH);

    // Enter shift mode with scan_clk low
    test_mode = 1'b1;
    #(SCAN_EN_WAIT);
    scan_en = 1'b1;
    #(SCAN_EN_WAIT);
    $display("scan_tb: shift mode at %0t, shifting %0d cycles", $time, cycles);

    // Shift, sampling scan_out before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(SCAN_HALF);
      $fwrite(capture, "%b\n", scan_out);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      if ((cycle + 1) % 250 == 0) begin
        $display("scan_tb: %0d cycles shifted", cycle + 1);
      end
    end

    $fclose(capture);
    $display("scan_tb: wrote %0d samples to %s", cycles, capture_file);
    $finish;
  end

endmodule
