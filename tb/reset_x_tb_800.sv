// Reset X testbench

module reset_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam time DSP_HALF = 400;
  localparam time DAC_HALF = 400;
  localparam time PCLK_HALF = 5000;
  localparam time RESET_LENGTH = 100ns;
  localparam time SAMPLE_LEAD = 1000;
  localparam int APB_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 5;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;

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

  // Clocks
  always #(DSP_HALF) dsp_clk = ~dsp_clk;

  initial begin
    #(123);
    forever #(DAC_HALF) dac_clk = ~dac_clk;
  end

  initial begin
    #(3210);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Unknown output counts, by group
  bit checking = 1'b0;
  int unknown_dac_valid = 0;
  int unknown_dac_data = 0;
  int unknown_apb = 0;
  int unknown_scan = 0;
  int samples_dac = 0;
  int samples_apb = 0;
  int samples_scan = 0;
  int dac_valid_high = 0;
  int unknown_valid_data = 0;
  int errors = 0;
  int unknown_scan_bits [16];
  time last_unknown_scan = 0;

  function automatic void unknown(string what, inout int count);
    if (count < REPORT_LIMIT) begin
      $display("reset_x: %0t ps: %s is unknown", $time, what);
    end
    count++;
  endfunction

  // Check the DAC outputs between dac_clk edges
  always @(negedge dac_clk) begin
    if (checking) begin
      samples_dac++;
      if ($isunknown(dac_valid)) begin
        unknown("dac_valid", unknown_dac_valid);
      end else if (!dac_valid && $isunknown({dac_i, dac_q})) begin
        unknown($sformatf("dac_i/dac_q (%b %b) with dac_valid low", dac_i, dac_q), unknown_dac_data);
      end
      if (dac_valid === 1'b1) begin
        dac_valid_high++;
        unknown_valid_data += $isunknown({dac_i, dac_q});
      end
    end
  end

  // Check the APB outputs just before each pclk rising edge
  initial begin
    forever begin
      @(negedge pclk);
      #(PCLK_HALF - SAMPLE_LEAD);
      if (checking) begin
        samples_apb++;
        if ($isunknown({apb_pready, apb_pslverr})) begin
          unknown($sformatf("apb_pready/apb_pslverr (%b %b)", apb_pready, apb_pslverr), unknown_apb);
        end
      end
    end
  end

  // Check scan_out in func mode
  always @(negedge dsp_clk) begin
    if (checking && test_mode == 1'b0) begin
      samples_scan++;
      if ($isunknown(scan_out)) begin
        unknown($sformatf("scan_out (%b)", scan_out), unknown_scan);
        last_unknown_scan = $time;
        for (int chain = 0; chain < 16; chain++) begin
          unknown_scan_bits[chain] += $isunknown(scan_out[chain]);
        end
      end
    end
  end

  // APB transfer, driven on the falling edge and sampled before the rising edge
  logic [31:0] read_data;

  task automatic apb(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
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
        $display("reset_x: APB access to 0x%03h saw no pready in %0d cycles", address, APB_TIMEOUT);
        errors++;
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Wait until the dsp side has taken the control words
  task automatic wait_ready();
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb(1'b0, STATUS, '0);
      if (read_data[1] === 1'b1) begin
        $display("reset_x: DSP_READY after %0d status reads", attempt + 1);
        return;
      end
    end
    $display("reset_x: DSP_READY never rose");
    errors++;
  endtask

  // Sample stream
  bit streaming = 1'b0;

  always @(negedge dsp_clk) begin
    s_axis_tvalid <= streaming;
    s_axis_tdata <= streaming ? $urandom : '0;
  end

  // Pulse one reset for its minimum length
  task automatic pulse(string name);
    $display("reset_x: %s low for %0t ps at %0t ps", name, RESET_LENGTH, $time);
    case (name)
      "dsp_rst_n":   dsp_rst_n = 1'b0;
      "dac_rst_n":   dac_rst_n = 1'b0;
      default:       apb_presetn = 1'b0;
    endcase
    #(RESET_LENGTH);
    dsp_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    apb_presetn = 1'b1;
  endtask

  initial begin
    // Start from power-up with every reset low
    $display("reset_x: all resets low for %0t ps from power-up", RESET_LENGTH);
    #(RESET_LENGTH);
    dsp_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1'b1;
    $display("reset_x: resets released at %0t ps, checking from here", $time);

    // Idle while muted
    #1us;
    $display("reset_x: idle check done at %0t ps", $time);

    // Unmute with the equalizer bypassed and stream samples
    wait_ready();
    apb(1'b1, CTRL, 32'h2);
    $display("reset_x: unmuted at %0t ps", $time);
    streaming = 1'b1;
    #2us;

    // Pulse each reset alone while samples stream
    pulse("dsp_rst_n");
    #1us;
    pulse("dac_rst_n");
    #1us;
    pulse("apb_presetn");
    #1us;
    wait_ready();
    #1us;
    streaming = 1'b0;
    #200ns;

    // Summary
    $display("reset_x: %0d dac_clk samples, dac_valid high in %0d", samples_dac, dac_valid_high);
    $display("reset_x: dac_i/dac_q unknown in %0d samples with dac_valid high (data, not judged)",
             unknown_valid_data);
    $display("reset_x: unknown dac_valid %0d, unknown dac_i/dac_q while not valid %0d",
             unknown_dac_valid, unknown_dac_data);
    $display("reset_x: unknown apb_pready/apb_pslverr %0d of %0d pclk samples", unknown_apb, samples_apb);
    $display("reset_x: unknown scan_out %0d of %0d dsp_clk samples", unknown_scan, samples_scan);
    if (unknown_scan != 0) begin
      $display("reset_x: scan_out last unknown at %0t ps", last_unknown_scan);
      for (int chain = 0; chain < 16; chain++) begin
        if (unknown_scan_bits[chain] != 0) begin
          $display("reset_x: scan_out[%0d] unknown in %0d samples", chain, unknown_scan_bits[chain]);
        end
      end
    end
    if (dac_valid_high == 0) begin
      $display("reset_x: dac_valid never rose, so the streaming part proved nothing");
      errors++;
    end
    errors += unknown_dac_valid + unknown_dac_data + unknown_apb + unknown_scan;
    if (errors != 0) begin
      $error("reset_x: BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
