// Mute tests of release 3.1 at the chip ports

`timescale 1ps / 1ps

module txeq_mute_mutants_tb;

  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam int APB_TIMEOUT = 400;
  localparam int BURST_SAMPLES = 64;
  localparam int LATENCY_LIMIT = 360;
  localparam int DRAIN_CYCLES = 600;

  // The mute reaches the datapath about this long after its write starts
  localparam int MUTE_DELAY = 23000;

  // Clock and sweep settings
  localparam int dsp_period = 800;
  int dac_phase = 311;
  int pclk_period = 10000;
  int sweep_first = -24;
  int sweep_last = 24;
  string test_name = "mute_priming";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("dac_phase_ps=%d", dac_phase));
    void'($value$plusargs("sweep_first=%d", sweep_first));
    void'($value$plusargs("sweep_last=%d", sweep_last));
  end

  logic dsp_clk = 1'b0;
  logic dac_clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #1;
    forever begin
      dsp_clk = 1'b1;
      #(dsp_period / 2) dsp_clk = 1'b0;
      #(dsp_period - dsp_period / 2);
    end
  end

  initial begin
    #(dac_phase);
    forever begin
      dac_clk = 1'b1;
      #(dsp_period / 2) dac_clk = 1'b0;
      #(dsp_period - dsp_period / 2);
    end
  end

  initial begin
    #3;
    forever begin
      #(pclk_period / 2) pclk = ~pclk;
    end
  end

  // Chip under test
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
  logic [15:0] scan_out;

  txeq u_txeq (
    .dsp_clk       (dsp_clk),
    .dac_clk       (dac_clk),
    .pclk          (pclk),
    .scan_clk      (1'b0),
    .dsp_rst_n     (dsp_rst_n),
    .dac_rst_n     (dac_rst_n),
    .apb_presetn   (apb_presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_valid     (dac_valid),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(input string text);
    if (errors < 10) $display("mute_tb: ERROR at %0t ps: %s", $time, text);
    errors++;
  endtask

  // DAC monitor
  int     words = 0;
  int     valid_rises = 0;
  longint first_valid = -1;
  logic   valid_before = 1'b0;
  logic   muted = 1'b1;
  logic   started = 1'b0;

  always @(posedge dac_clk) begin
    if (started && dac_valid === 1'b1) begin
      words++;
      if (!valid_before) begin
        valid_rises++;
        if (first_valid < 0) first_valid = $time;
      end
      if (muted) fail("dac_valid high while the chain is muted");
    end else if (started && (dac_valid !== 1'b0 || {dac_i, dac_q} !== '0)) begin
      fail($sformatf("DAC port %b %03h %03h with dac_valid not high", dac_valid, dac_i, dac_q));
    end
    valid_before = dac_valid === 1'b1;
  end

  task automatic clear_monitor();
    words = 0;
    valid_rises = 0;
    first_valid = -1;
  endtask

  // APB master
  logic [31:0] last_read;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits = 0;
    @(posedge pclk);
    #1;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = data;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("transfer to 0x%03h never ended", address));
        break;
      end
    end
    last_read = apb_prdata;
    if (apb_pslverr) fail($sformatf("transfer to 0x%03h ended with pslverr", address));
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // Send a burst of samples, one per dsp_clk cycle, and return its start
  task automatic burst(input int samples, input int seed, output longint first_taken);
    @(posedge dsp_clk);
    #1;
    for (int index = 0; index < samples; index++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {12'((index * 37 + seed) % 1024 - 512), 12'((index * 91 + seed * 5) % 1024 - 512)};
      @(posedge dsp_clk);
      if (index == 0) first_taken = $time;
      #1;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
  endtask

  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(posedge dsp_clk);
    #1;
  endtask

  // Unmute, send one burst and mute again. The burst is the first since the
  // unmute, so its frames start at its first sample, and its first word and
  // word count must match the reference run.
  longint reference_latency = -1;
  int     reference_words = -1;

  task automatic unmuted_burst(input string when, input int seed);
    longint taken;
    longint latency;
    transfer(1'b1, CTRL, 32'h2);
    muted = 1'b0;
    wait_dsp(10);
    clear_monitor();
    burst(BURST_SAMPLES, seed, taken);
    wait_dsp(DRAIN_CYCLES);
    latency = first_valid < 0 ? -1 : first_valid - taken;
    if (reference_words < 0) begin
      reference_latency = latency;
      reference_words = words;
      $display("mute_tb: reference burst: %0d words, first after %0d ps", words, latency);
      if (words == 0 || latency > longint'(LATENCY_LIMIT) * dsp_period) fail("reference burst out of bounds");
    end
    if (valid_rises != 1) fail($sformatf("%s: dac_valid rose %0d times, expected once", when, valid_rises));
    if (words != reference_words) fail($sformatf("%s: %0d DAC words, expected %0d", when, words, reference_words));
    if (latency != reference_latency) fail($sformatf("%s: first word after %0d ps, expected %0d", when, latency, reference_latency));
    transfer(1'b1, CTRL, 32'h3);
    muted = 1'b1;
  endtask

  // Count pclk edges, so that every mute starts at one phase of dsp_clk
  int pclk_edges = 0;

  always @(posedge pclk) pclk_edges++;

  // Unmute, then start a burst and mute so that the mute lands near its
  // first DAC FIFO words, offset dsp_clk cycles later as the offset grows
  task automatic mute_during_burst(input int offset, input int seed);
    longint taken;
    longint lead = reference_latency - MUTE_DELAY + longint'(offset) * dsp_period;
    int     lead_cycles = int'((reference_latency - MUTE_DELAY + longint'(sweep_last) * dsp_period) / pclk_period) + 2;
    transfer(1'b1, CTRL, 32'h2);
    muted = 1'b0;
    wait_dsp(10);
    clear_monitor();

    // Start on an even pclk edge, because two pclk cycles are 25 dsp_clk cycles at 800 ps
    do @(posedge pclk); while (pclk_edges % 2 != 0);
    #1;
    fork
      begin
        #(longint'(lead_cycles) * pclk_period - lead - 2);
        burst(BURST_SAMPLES, seed, taken);
      end
      begin
        repeat (lead_cycles - 1) @(posedge pclk);
        #1;
        // The transfer task waits for the next edge before its setup phase
        transfer(1'b1, CTRL, 32'h3);
        muted = 1'b1;
      end
    join
    wait_dsp(DRAIN_CYCLES);
    $display("mute_tb: offset %0d: %0d words of the muted burst reached the DAC", offset, words);
  endtask

  // Stream samples without a gap until stopped
  logic streaming = 1'b0;

  always @(posedge dsp_clk) begin
    if (streaming) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= {12'($urandom_range(1023)) - 12'd512, 12'($urandom_range(1023)) - 12'd512};
    end
  end

  // An unmuting CTRL write that apb_presetn cuts right after its setup
  // edge. The firmware never sees it end and the registers return to
  // MUTE = 1, so the chain must stay muted through the reset and the reload.
  task automatic unmute_cut(input int fall_ps, input int reset_ps);
    int reads = 0;
    clear_monitor();
    fork
      transfer(1'b1, CTRL, 32'h2);
      begin
        repeat (2) @(posedge pclk);
        #(fall_ps);
        apb_presetn = 1'b0;
      end
    join_any
    disable fork;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    #(reset_ps);
    apb_presetn = 1'b1;
    forever begin
      transfer(1'b0, STATUS, 32'd0);
      if (last_read[1]) break;
      reads++;
      if (reads > 100) begin
        fail("DSP_READY never rose after the APB reset");
        break;
      end
    end
    transfer(1'b0, CTRL, 32'd0);
    if (last_read[1:0] !== 2'b11) fail($sformatf("CTRL reads 0x%0h after the APB reset", last_read));
    wait_dsp(2000);
    $display("mute_tb: unmute cut %0d ps after its setup edge, apb_presetn low %0d ps: %0d DAC words",
             fall_ps, reset_ps, words);
  endtask

  task automatic test_unmute_cut();
    int fall [] = '{1000, 5000, 9000};
    int held [] = '{100000, 300000, 1000000};
    streaming = 1'b1;
    wait_dsp(1000);
    foreach (held[length]) begin
      foreach (fall[phase]) begin
        unmute_cut(fall[phase], held[length]);
      end
    end

    // The bench must see DAC words once the chain is unmuted
    clear_monitor();
    transfer(1'b1, CTRL, 32'h2);
    muted = 1'b0;
    wait_dsp(1000);
    if (words == 0) fail("no DAC words after a real unmute");
  endtask

  initial begin
    $display("mute_tb: %s, dsp_clk %0d ps, dac_clk phase %0d ps", test_name, dsp_period, dac_phase);
    #100000;
    dsp_rst_n   = 1'b1;
    dac_rst_n   = 1'b1;
    apb_presetn = 1'b1;
    wait_dsp(4);
    started = 1'b1;
    forever begin
      transfer(1'b0, STATUS, 32'd0);
      if (last_read[1]) break;
    end
    case (test_name)
      "mute_priming": begin
        unmuted_burst("reference", 1);
        for (int offset = sweep_first; offset <= sweep_last; offset++) begin
          mute_during_burst(offset, offset + 100);
          unmuted_burst($sformatf("burst after a mute at offset %0d", offset), offset + 200);
        end
      end
      "unmute_cut": test_unmute_cut();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) $display("mute_tb: %s PASS", test_name);
    else $error("mute_tb: %s FAIL, %0d errors", test_name, errors);
    $finish;
  end

endmodule
