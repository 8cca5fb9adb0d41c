// RELEASE register testbench

`timescale 1ns / 1ps

module txeq_release_tb;

  localparam int FFT_POINTS = 64;
  localparam int H = FFT_POINTS / 2;
  localparam int PERIOD_PS = 800;
  localparam int DAC_PHASE_PS = PERIOD_PS * 37 / 100;
  localparam real RESET_NS = 100.0;
  localparam int WRITE_BOUND = 10;
  localparam int REFUSE_BOUND = 4;
  localparam int APB_TIMEOUT = 200;
  localparam int LATENCY_LIMIT = 360;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] SWAP = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CLIP_BASE = 12'h010;
  localparam logic [11:0] LAMBDA_MAX = 12'h014;
  localparam logic [11:0] PEAK_LIMIT = 12'h018;
  localparam logic [11:0] MU_SHIFT = 12'h01C;
  localparam logic [11:0] FIR_COEF0 = 12'h020;
  localparam logic [11:0] RELEASE = 12'h140;
  localparam logic [11:0] TAP0 = 12'h400;
  localparam logic [31:0] RELEASE_VALUE = 32'h04E2_0301;

  // STATUS bits
  localparam int ACTIVE_SET = 0;
  localparam int DSP_READY = 1;
  localparam int DSP_RESET_SEEN = 2;
  localparam int MUTED = 3;
  localparam logic [31:0] STICKY_BITS = 32'h34;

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

  txeq dut (
    .dsp_clk       (dsp_clk),
    .dac_clk       (dac_clk),
    .pclk          (pclk),
    .scan_clk      (scan_clk),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Reporting
  string test;
  int    errors = 0;
  int    test_errors = 0;
  int    failed_tests = 0;

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (test_errors <= 20) $display("release_tb: ERROR at %0.3f ns in %s: %s", $realtime, test, message);
    if (test_errors == 21) $display("release_tb: further errors of %s are counted but not printed", test);
  endfunction

  function automatic void note(string message);
    $display("[%s %0.3f us] %s", test, $realtime / 1000.0, message);
  endfunction

  // Clocks
  initial begin
    #0.4;
    forever #0.4 dsp_clk = ~dsp_clk;
  end

  initial begin
    #(real'(DAC_PHASE_PS) / 1000.0);
    forever begin
      dac_clk = 1'b1;
      #0.4 dac_clk = 1'b0;
      #0.4;
    end
  end

  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  end

  task automatic dsp_cycles(int count);
    repeat (count) @(posedge dsp_clk);
  endtask

  // Bus outputs with apb_pready low
  // Checking starts on the second pclk edge of the first APB reset, because a netlist
  // keeps its power-up state on these outputs until then.
  int reset_edges = 0;
  int quiet_cycles = 0;
  int quiet_faults = 0;

  always @(posedge pclk)
    if (apb_presetn === 1'b0 && reset_edges < 2) reset_edges++;

  always @(negedge pclk) begin
    if (reset_edges == 2 && apb_pready !== 1'b1) begin
      quiet_cycles++;
      if (apb_prdata !== 32'h0 || apb_pslverr !== 1'b0) begin
        quiet_faults++;
        if (quiet_faults <= 4)
          fail($sformatf("apb_prdata 0x%08h and apb_pslverr %b while apb_pready is %b", apb_prdata, apb_pslverr, apb_pready));
      end
    end
  end

  // APB master
  // Drive on the falling edge and sample 1 ns before the rising edge. With burst set, the
  // next transfer follows without an idle cycle, so the caller must start it at once.
  bit          burst = 1'b0;
  bit          request = 1'b0;
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic [31:0] read_data;
  bit          slave_error;
  bit          aborted;
  int          access_cycles;

  // Transfers are served by one process, so that the body is not copied into every caller
  task automatic apb(bit write, logic [11:0] addr, logic [31:0] data);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request = 1'b1;
    wait (!request);
  endtask

  initial forever begin
    wait (request);
    if (!apb_psel) @(negedge pclk);
    apb_paddr = request_addr;
    apb_pwrite = request_write;
    apb_pwdata = request_data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    aborted = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    access_cycles = 0;
    forever begin
      #4.0;
      access_cycles++;
      if (apb_presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      if (access_cycles >= APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h never ended", request_write ? "write" : "read", request_addr));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(negedge pclk);
    apb_penable = 1'b0;
    if (!burst || aborted) begin
      apb_psel = 1'b0;
      apb_pwrite = 1'b0;
    end
    request = 1'b0;
  end

  // Idle cycles carry changing address, direction and data, which must be ignored
  logic [11:0] idle_addr [8] = '{RELEASE, CTRL, 12'h13C, SWAP, RELEASE + 12'h2, STATUS, 12'h144, TAP0 + 12'h40};
  logic [31:0] idle_data = 32'h6A09_E667;

  task automatic idle_bus(int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(negedge pclk);
      idle_data = {idle_data[30:0], idle_data[31] ^ idle_data[21] ^ idle_data[1] ^ idle_data[0]};
      apb_paddr = idle_addr[idle_data[2:0]];
      apb_pwrite = idle_data[3];
      apb_pwdata = idle_data;
    end
  endtask

  // Transfers with their checks
  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    apb(1'b1, addr, data);
    if (aborted) fail($sformatf("write to 0x%03h aborted by an APB reset", addr));
    else if (slave_error !== 1'b0) fail($sformatf("write of 0x%08h to 0x%03h ended with PSLVERR", data, addr));
    else if (access_cycles > WRITE_BOUND)
      fail($sformatf("write to 0x%03h took %0d pclk cycles, bound %0d", addr, access_cycles, WRITE_BOUND));
  endtask

  task automatic apb_read(logic [11:0] addr);
    apb(1'b0, addr, '0);
    if (aborted) fail($sformatf("read of 0x%03h aborted by an APB reset", addr));
    else if (slave_error !== 1'b0) fail($sformatf("read of 0x%03h ended with PSLVERR", addr));
    else if (access_cycles != 1) fail($sformatf("read of 0x%03h waited %0d pclk cycles", addr, access_cycles - 1));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
    apb_read(addr);
    if (read_data !== value) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, read_data, value));
  endtask

  task automatic read_status();
    apb_read(STATUS);
  endtask

  // RELEASE access, no wait state unless a bound for the first access after an APB reset is given
  int release_reads = 0;
  int release_writes = 0;

  task automatic release_read(logic [11:0] addr, string what, int bound = 1);
    apb(1'b0, addr, '0);
    release_reads++;
    if (aborted || slave_error !== 1'b0 || read_data !== RELEASE_VALUE || access_cycles > bound)
      fail($sformatf("%s: read of 0x%03h gave 0x%08h, PSLVERR %b, %0d pclk cycles%s, expected 0x%08h in at most %0d",
                     what, addr, read_data, slave_error, access_cycles, aborted ? ", aborted" : "", RELEASE_VALUE, bound));
  endtask

  task automatic release_write(logic [11:0] addr, logic [31:0] data, string what, int bound = 1);
    apb(1'b1, addr, data);
    release_writes++;
    if (aborted || slave_error !== 1'b0 || access_cycles > bound)
      fail($sformatf("%s: write of 0x%08h to 0x%03h ended with PSLVERR %b after %0d pclk cycles%s, expected none in at most %0d",
                     what, data, addr, slave_error, access_cycles, aborted ? ", aborted" : "", bound));
  endtask

  // Every byte offset read back to back, then each written and read back
  logic [31:0] patterns [8] = '{32'h0000_0000, 32'hFFFF_FFFF, ~RELEASE_VALUE, 32'hA5A5_5A5A,
                                32'h0000_0001, 32'h0000_0003, 32'h0000_003C, 32'h1234_5678};

  task automatic release_check(string what);
    burst = 1'b1;
    for (int offset = 0; offset < 4; offset++) begin
      if (offset == 3) burst = 1'b0;
      release_read(RELEASE + 12'(offset), what);
    end
    burst = 1'b1;
    for (int offset = 0; offset < 4; offset++) begin
      release_write(RELEASE + 12'(offset), patterns[(2 * offset + 1) % 8], what);
      if (offset == 3) burst = 1'b0;
      release_read(RELEASE + 12'(3 - offset), what);
    end
    note($sformatf("%s: RELEASE read and written at every byte offset", what));
  endtask

  // Read-write registers with their widths, and the values this bench writes
  localparam int RW_COUNT = 9;
  logic [11:0] rw_addr [RW_COUNT] = '{CTRL, CLIP_BASE, LAMBDA_MAX, PEAK_LIMIT, MU_SHIFT,
                                      FIR_COEF0, FIR_COEF0 + 12'h4, FIR_COEF0 + 12'h8, FIR_COEF0 + 12'hC};
  logic [31:0] rw_mask [RW_COUNT] = '{32'h3, 32'h7FFF, 32'h7FFF, 32'hFFFF, 32'hF, 32'hFFF, 32'hFFF, 32'hFFF, 32'hFFF};
  logic [31:0] rw_default [RW_COUNT] = '{32'h3, 32'd8191, 32'd0, 32'd65535, 32'd4, 32'd1024, 32'd0, 32'd0, 32'd0};
  logic [31:0] rw_known [RW_COUNT] = '{32'h0, 32'h3A5C, 32'h0123, 32'hE1C3, 32'h6, 32'h3F0, 32'hFE3, 32'h012, 32'hFFA};

  // Write the known values with ones in the unused bits, CTRL last, so the chain ends unmuted and equalized
  task automatic write_known();
    for (int r = RW_COUNT - 1; r >= 0; r--) apb_write(rw_addr[r], rw_known[r] | ~rw_mask[r]);
  endtask

  task automatic check_rw(logic [31:0] values [RW_COUNT], string what);
    burst = 1'b1;
    for (int r = 0; r < RW_COUNT; r++) begin
      if (r == RW_COUNT - 1) burst = 1'b0;
      expect_read(rw_addr[r], values[r], what);
    end
  endtask

  // Resets
  task automatic wait_ready(string what);
    for (int polls = 0; polls < 400; polls++) begin
      read_status();
      if (read_data[DSP_READY] === 1'b1) return;
    end
    fail($sformatf("%s: DSP_READY stays low, STATUS 0x%0h", what, read_data));
  endtask

  task automatic clear_reset_seen();
    apb_write(STATUS, 32'(1 << DSP_RESET_SEEN));
  endtask

  // The first access comes right after apb_presetn and may wait for its synchronizer. It reads
  // CTRL in the tests that must also pass on a release without RELEASE.
  task automatic power_up(bit release_first = 1'b1);
    dsp_rst_n = 1'b0;
    dac_rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    s_axis_tvalid = 1'b0;
    #(RESET_NS + 20.0);
    apb_presetn = 1'b1;
    #0.37 dsp_rst_n = 1'b1;
    #0.21 dac_rst_n = 1'b1;
    if (release_first) begin
      release_read(RELEASE, "first access after power-up", REFUSE_BOUND);
    end else begin
      apb(1'b0, CTRL, '0);
      if (slave_error !== 1'b0 || read_data !== 32'h3 || access_cycles > REFUSE_BOUND)
        fail($sformatf("first access after power-up: CTRL reads 0x%08h with PSLVERR %b after %0d pclk cycles",
                       read_data, slave_error, access_cycles));
    end
    wait_ready("power-up");
    read_status();
    if (read_data !== 32'ha) fail($sformatf("STATUS after power-up is 0x%0h, expected 0xa", read_data));
  endtask

  // Pulse one reset port low for the minimum length, starting just after a pclk falling edge
  task automatic pulse_low(bit dac);
    @(negedge pclk);
    #1.0;
    if (dac) dac_rst_n = 1'b0;
    else dsp_rst_n = 1'b0;
    #(RESET_NS);
    if (dac) dac_rst_n = 1'b1;
    else dsp_rst_n = 1'b1;
  endtask

  // Taps
  function automatic logic [31:0] tap_word(int table_index, int k);
    logic [13:0] re;
    logic [13:0] im;
    re = 14'(2900 + 41 * k + 700 * table_index);
    im = 14'(-700 + 23 * k - 1100 * table_index);
    return {2'b0, im, 2'b0, re};
  endfunction

  task automatic load_taps(int table_index);
    burst = 1'b1;
    for (int k = 0; k < FFT_POINTS; k++) begin
      if (k == FFT_POINTS - 1) burst = 1'b0;
      apb_write(TAP0 + 12'(4 * k), tap_word(table_index, k));
    end
  endtask

  task automatic swap_sets(string what);
    logic was_set;
    read_status();
    was_set = read_data[ACTIVE_SET];
    apb_write(SWAP, 32'h1);
    read_status();
    if (read_data[ACTIVE_SET] !== !was_set)
      fail($sformatf("%s: STATUS.ACTIVE_SET is %b after a swap from %b", what, read_data[ACTIVE_SET], was_set));
  endtask

  // Sample source, a fixed pseudo-random sequence of about a quarter of full scale
  bit          streaming = 1'b0;
  logic [31:0] sample_state;

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic drive_samples(int count, logic [31:0] seed);
    sample_state = seed;
    for (int n = 0; count < 0 ? streaming : n < count; n++) begin
      @(negedge dsp_clk);
      sample_state = next_state(sample_state);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {{3{sample_state[19]}}, sample_state[19:11], {3{sample_state[8]}}, sample_state[8:0]};
    end
    @(negedge dsp_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
  endtask

  // DAC words with dac_valid high
  bit          capturing = 1'b0;
  logic [23:0] captured [$];

  always @(negedge dac_clk) begin
    if (capturing) begin
      if ($isunknown(dac_valid)) fail("dac_valid is unknown");
      else if (dac_valid) begin
        if ($isunknown({dac_q, dac_i})) fail($sformatf("DAC word %0d is unknown", captured.size()));
        captured.push_back({dac_q, dac_i});
      end
    end
  end

  // Restart the chain with a mute and unmute, send a burst and keep every DAC word it gives
  task automatic record_burst(int frames, logic [31:0] ctrl, output logic [23:0] words [$], input string what);
    int waited;
    apb_write(CTRL, ctrl | 32'h1);
    dsp_cycles(16);
    apb_write(CTRL, ctrl);
    dsp_cycles(16);
    captured.delete();
    capturing = 1'b1;
    drive_samples(frames * H, 32'h2545_F491);
    waited = 0;
    while (captured.size() < frames * H && waited < 4 * LATENCY_LIMIT) begin
      dsp_cycles(1);
      waited++;
    end
    dsp_cycles(2 * LATENCY_LIMIT);
    capturing = 1'b0;
    if (captured.size() != frames * H)
      fail($sformatf("%s: %0d DAC words for a burst of %0d samples", what, captured.size(), frames * H));
    words = captured;
    note($sformatf("%s: %0d DAC words recorded", what, words.size()));
  endtask

  function automatic int count_differences(logic [23:0] first [$], logic [23:0] second [$]);
    int count;
    count = first.size() == second.size() ? 0 : 1;
    for (int n = 0; n < first.size() && n < second.size(); n++)
      if (first[n] !== second[n]) count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Reads and writes with no traffic, at every byte offset
  task automatic run_idle();
    power_up();
    release_check("after power-up, muted");
    idle_bus(20);
    release_check("after an idle bus");

    // Interleave with writes to the read-write registers
    for (int r = 0; r < RW_COUNT; r++) begin
      burst = 1'b1;
      apb_write(rw_addr[r], rw_known[r]);
      burst = 1'b0;
      release_read(RELEASE + 12'(r % 4), $sformatf("right after a write to 0x%03h", rw_addr[r]));
    end
    check_rw(rw_known, "after the interleaved RELEASE reads");
    release_check("unmuted and equalized");

    // Every pattern at every byte offset
    for (int p = 0; p < 8; p++)
      for (int offset = 0; offset < 4; offset++) begin
        release_write(RELEASE + 12'(offset), patterns[p], "pattern write");
        release_read(RELEASE + 12'((offset + p) % 4), "read after a pattern write");
      end
    check_rw(rw_known, "after the pattern writes");
    note($sformatf("%0d RELEASE reads and %0d writes", release_reads, release_writes));
  endtask

  // Reads and writes with either fast domain in reset, across the releases and across the resets' edges
  task automatic run_resets();
    int not_ready;
    int sweeps;
    power_up();
    release_check("DSP_READY = 1");

    // dsp_rst_n held low, the link down
    @(negedge pclk);
    #1.0 dsp_rst_n = 1'b0;
    idle_bus(12);
    read_status();
    if (read_data[DSP_READY] !== 1'b0 || read_data[DSP_RESET_SEEN] !== 1'b1)
      fail($sformatf("STATUS is 0x%0h with dsp_rst_n low", read_data));
    release_check("dsp_rst_n held low");

    // Both held low, then dac_rst_n alone
    dac_rst_n = 1'b0;
    idle_bus(12);
    release_check("dsp_rst_n and dac_rst_n held low");
    dsp_rst_n = 1'b1;
    wait_ready("after dsp_rst_n");
    clear_reset_seen();
    release_check("dac_rst_n held low");
    dac_rst_n = 1'b1;
    idle_bus(4);
    release_check("after dac_rst_n");

    // Access on each pclk edge after dsp_rst_n rises, through the reload
    not_ready = 0;
    sweeps = 16;
    for (int delay = 0; delay < sweeps; delay++) begin
      pulse_low(1'b0);
      idle_bus(delay);
      burst = 1'b1;
      release_read(RELEASE + 12'(delay % 4), $sformatf("read %0d idle cycles after dsp_rst_n rose", delay));
      release_write(RELEASE + 12'((delay + 1) % 4), patterns[delay % 8], $sformatf("write %0d idle cycles after dsp_rst_n rose", delay));
      burst = 1'b0;
      read_status();
      if (read_data[DSP_READY] === 1'b0) not_ready++;
      wait_ready("dsp_rst_n sweep");
      release_read(RELEASE, "after the reload");
      clear_reset_seen();
    end
    note($sformatf("dsp_rst_n release: accesses on %0d delays, %0d of them with DSP_READY still 0 after them", sweeps, not_ready));
    if (not_ready == 0) fail("no access of the dsp_rst_n sweep fell into the reload");

    // Access on each pclk edge after dac_rst_n rises
    for (int delay = 0; delay < 4; delay++) begin
      pulse_low(1'b1);
      idle_bus(delay);
      burst = 1'b1;
      release_read(RELEASE + 12'(delay % 4), $sformatf("read %0d idle cycles after dac_rst_n rose", delay));
      burst = 1'b0;
      release_write(RELEASE + 12'((delay + 2) % 4), patterns[(delay + 3) % 8], $sformatf("write %0d idle cycles after dac_rst_n rose", delay));
    end

    // Reset edges at 1 ns steps across the setup and access phases
    for (int step = 0; step < 20; step++) begin
      for (int port = 0; port < 2; port++) begin
        for (int rising = 0; rising < 2; rising++) begin
          if (rising) begin
            if (port == 0) dsp_rst_n = 1'b0;
            else dac_rst_n = 1'b0;
            #(RESET_NS);
          end
          fork
            if (step % 2) release_write(RELEASE + 12'(step % 4), patterns[step % 8], "write across a reset edge");
            else release_read(RELEASE + 12'(step % 4), "read across a reset edge");
            begin
              wait (apb_psel);
              #(1.0 * step + 0.5);
              if (port == 0) dsp_rst_n = logic'(rising);
              else dac_rst_n = logic'(rising);
            end
          join
          if (!rising) begin
            #(RESET_NS);
            dsp_rst_n = 1'b1;
            dac_rst_n = 1'b1;
          end
          if (port == 0) begin
            wait_ready("after a reset edge in a transfer");
            clear_reset_seen();
          end
        end
      end
    end
    note("dsp_rst_n and dac_rst_n falling and rising at 20 points of a RELEASE transfer");
    release_check("after the resets");
    note($sformatf("%0d RELEASE reads and %0d writes", release_reads, release_writes));
  endtask

  // Reads and writes around tap writes and swaps, muted and in traffic
  task automatic run_traffic();
    int tap_cycles;
    int swap_cycles;
    int worst_tap;
    int worst_swap;
    power_up();

    // Each tap write followed at once by a RELEASE access
    worst_tap = 0;
    burst = 1'b1;
    for (int k = 0; k < FFT_POINTS; k++) begin
      apb_write(TAP0 + 12'(4 * k), tap_word(0, k));
      worst_tap = access_cycles > worst_tap ? access_cycles : worst_tap;
      if (k % 2) release_write(RELEASE + 12'(k % 4), patterns[k % 8], $sformatf("write right after TAP[%0d]", k));
      if (k == FFT_POINTS - 1) burst = 1'b0;
      release_read(RELEASE + 12'((k + 1) % 4), $sformatf("read right after TAP[%0d]", k));
    end
    note($sformatf("64 tap writes, each followed at once by RELEASE, longest tap write %0d pclk cycles", worst_tap));

    // Swap followed at once, muted
    burst = 1'b1;
    apb_write(SWAP, 32'h1);
    release_read(RELEASE, "read right after a muted swap");
    release_write(RELEASE + 12'h1, 32'hFFFF_FFFF, "write right after a muted swap");
    burst = 1'b0;
    release_read(RELEASE + 12'h2, "second read after a muted swap");
    read_status();
    if (read_data[ACTIVE_SET] !== 1'b1) fail("ACTIVE_SET is not 1 after the first swap");

    // RELEASE after 0 to 7 idle cycles behind a tap write and a swap
    for (int delay = 0; delay < 8; delay++) begin
      apb_write(TAP0 + 12'(4 * (delay * 9 % FFT_POINTS)), tap_word(1, delay * 9 % FFT_POINTS));
      idle_bus(delay);
      release_read(RELEASE + 12'(delay % 4), $sformatf("%0d idle cycles after a tap write", delay));
      apb_write(SWAP, 32'h1);
      idle_bus(delay);
      release_read(RELEASE + 12'((delay + 1) % 4), $sformatf("%0d idle cycles after a swap", delay));
    end
    load_taps(1);
    swap_sets("before traffic");
    load_taps(2);

    // Unmute and equalize, then stream while swaps and tap writes go on
    apb_write(CTRL, 32'h0);
    streaming = 1'b1;
    fork
      drive_samples(-1, 32'h1F83_D9AB);
    join_none
    dsp_cycles(4 * H);
    worst_tap = 0;
    worst_swap = 0;
    for (int round = 0; round < 12; round++) begin
      read_status();
      if (read_data[DSP_READY] !== 1'b1 || read_data[MUTED] !== 1'b0) fail($sformatf("STATUS is 0x%0h in traffic", read_data));

      // Swap, then RELEASE at once
      burst = 1'b1;
      apb_write(SWAP, 32'h1);
      swap_cycles = access_cycles;
      worst_swap = swap_cycles > worst_swap ? swap_cycles : worst_swap;
      release_read(RELEASE + 12'(round % 4), $sformatf("read right after swap %0d in traffic", round));
      release_write(RELEASE + 12'((round + 1) % 4), patterns[round % 8], $sformatf("write right after swap %0d in traffic", round));
      burst = 1'b0;
      release_read(RELEASE + 12'((round + 2) % 4), $sformatf("read after swap %0d in traffic", round));

      // Tap writes with RELEASE between them
      burst = 1'b1;
      for (int k = 0; k < 8; k++) begin
        apb_write(TAP0 + 12'(4 * ((round * 8 + k) % FFT_POINTS)), tap_word(round % 3, (round * 8 + k) % FFT_POINTS));
        tap_cycles = access_cycles;
        worst_tap = tap_cycles > worst_tap ? tap_cycles : worst_tap;
        if (k % 2) release_write(RELEASE + 12'(k % 4), patterns[(k + round) % 8], "write between tap writes in traffic");
        if (k == 7) burst = 1'b0;
        release_read(RELEASE + 12'((k + 3) % 4), "read between tap writes in traffic");
      end
      idle_bus(round % 5);
    end
    streaming = 1'b0;
    dsp_cycles(2 * LATENCY_LIMIT);
    note($sformatf("12 swaps and 96 tap writes in traffic, longest swap %0d and tap write %0d pclk cycles", worst_swap, worst_tap));
    if (worst_swap < 2) fail("no swap in traffic waited, so none was seen in flight");
    release_check("after the traffic");
    note($sformatf("%0d RELEASE reads and %0d writes", release_reads, release_writes));
  endtask

  // Accesses during apb_presetn and on each pclk edge after it
  task automatic run_apb_reset();
    int not_ready;
    int first_cycles [10];
    realtime fall;
    power_up();
    not_ready = 0;
    for (int delay = 0; delay < 10; delay++) begin
      @(negedge pclk);
      #1.0 apb_presetn = 1'b0;
      fall = $realtime;

      // An access held during the reset is never served
      @(negedge pclk);
      apb_paddr = RELEASE + 12'(delay % 4);
      apb_pwrite = logic'(delay % 2);
      apb_pwdata = patterns[delay % 8];
      apb_psel = 1'b1;
      @(negedge pclk);
      apb_penable = 1'b1;
      for (int c = 0; c < 6; c++) begin
        #4.0;
        if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b in cycle %0d of an access during apb_presetn", apb_pready, c));
        @(negedge pclk);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      while ($realtime < fall + RESET_NS - 10.0) idle_bus(1);
      @(negedge pclk);
      #1.0 apb_presetn = 1'b1;

      // The first access may wait for the synchronizer only when it starts within two cycles
      idle_bus(delay);
      burst = 1'b1;
      if (delay % 2) begin
        release_write(RELEASE + 12'(delay % 4), patterns[delay % 8], $sformatf("write %0d idle cycles after apb_presetn", delay),
                      delay < 2 ? REFUSE_BOUND : 1);
        first_cycles[delay] = access_cycles;
        release_read(RELEASE + 12'((delay + 1) % 4), $sformatf("read after a write %0d idle cycles after apb_presetn", delay));
      end else begin
        release_read(RELEASE + 12'(delay % 4), $sformatf("read %0d idle cycles after apb_presetn", delay),
                     delay < 2 ? REFUSE_BOUND : 1);
        first_cycles[delay] = access_cycles;
        release_write(RELEASE + 12'((delay + 1) % 4), patterns[delay % 8], $sformatf("write after a read %0d idle cycles after apb_presetn", delay));
      end
      burst = 1'b0;
      read_status();
      if (read_data[DSP_READY] === 1'b0) not_ready++;
      wait_ready("after apb_presetn");
      check_rw(rw_default, "reset values after apb_presetn");
      release_check($sformatf("after apb_presetn, sweep %0d", delay));
    end
    note($sformatf("apb_presetn: first accesses on 10 delays, %0d of them with DSP_READY still 0 after them", not_ready));
    note($sformatf("apb_presetn: pclk cycles of the first access for 0 to 9 idle cycles: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                   first_cycles[0], first_cycles[1], first_cycles[2], first_cycles[3], first_cycles[4],
                   first_cycles[5], first_cycles[6], first_cycles[7], first_cycles[8], first_cycles[9]));
    if (not_ready == 0) fail("no access of the apb_presetn sweep fell into the reload");
    note($sformatf("%0d RELEASE reads and %0d writes", release_reads, release_writes));
  endtask

  // Addresses around RELEASE stay refused
  task automatic run_neighbours();
    logic [11:0] nearby [12] = '{12'h100, 12'h13C, 12'h144, 12'h148, 12'h150, 12'h160, 12'h1C0,
                               12'h040, 12'h340, 12'h540, 12'h940, 12'hD40};
    logic [31:0] status;
    logic [11:0] addr;
    int refused;
    power_up(1'b0);
    write_known();
    apb_write(STATUS, 32'hFFFF_FFFF);
    check_rw(rw_known, "known values");
    read_status();
    status = read_data;
    refused = 0;
    foreach (nearby[a]) begin
      for (int offset = 0; offset < 4; offset++) begin
        addr = nearby[a] + 12'(offset);
        apb(1'b1, addr, offset % 2 ? 32'hFFFF_FFFF : RELEASE_VALUE);
        if (slave_error !== 1'b1 || access_cycles > REFUSE_BOUND)
          fail($sformatf("write to 0x%03h: PSLVERR %b after %0d pclk cycles, expected a refusal", addr, slave_error, access_cycles));
        apb(1'b0, addr, '0);
        if (slave_error !== 1'b1 || read_data !== 32'h0 || access_cycles > REFUSE_BOUND)
          fail($sformatf("read of 0x%03h: 0x%08h with PSLVERR %b after %0d pclk cycles, expected 0 and a refusal",
                         addr, read_data, slave_error, access_cycles));
        refused += 2;
      end
    end
    check_rw(rw_known, "after the refused accesses");
    read_status();
    if (read_data !== status) fail($sformatf("STATUS is 0x%0h after the refused accesses, was 0x%0h", read_data, status));
    expect_read(SWAP, 32'h0, "SWAP after the refused accesses");
    note($sformatf("%0d accesses to %0d addresses next to RELEASE refused, read 0 and changed nothing", refused, $size(nearby)));
  endtask

  // The whole map written, RELEASE written with every pattern, the map read back and the taps replayed
  task automatic run_readback();
    logic [23:0] active_before [$];
    logic [23:0] shadow_before [$];
    logic [23:0] active_after [$];
    logic [23:0] shadow_after [$];
    logic [31:0] status;
    int errors_before;
    int differences;
    power_up(1'b0);

    // Both tap sets, set B active, then every control word
    load_taps(0);
    swap_sets("set B");
    load_taps(1);
    write_known();
    apb_write(STATUS, 32'hFFFF_FFFF);
    check_rw(rw_known, "known values");
    expect_read(SWAP, 32'h0, "SWAP reads 0");
    expect_read(TAP0, 32'h0, "TAP[0] reads 0");
    expect_read(TAP0 + 12'h0FC, 32'h0, "TAP[63] reads 0");

    // Both sets seen through the datapath
    record_burst(8, rw_known[0], active_before, "set B before");
    swap_sets("to set A before");
    record_burst(8, rw_known[0], shadow_before, "set A before");
    swap_sets("back to set B before");
    differences = count_differences(active_before, shadow_before);
    note($sformatf("the two tap sets give %0d different DAC words", differences));
    if (differences == 0) fail("the two tap sets give the same output, so the replay cannot see a tap change");
    apb_write(STATUS, STICKY_BITS);
    read_status();
    status = read_data;

    // RELEASE written with every pattern at every offset; its own responses are judged by the other tests
    // Check the registers after each write, because an even number of stray swaps would cancel
    errors_before = errors;
    for (int p = 0; p < 8; p++)
      for (int offset = 0; offset < 4; offset++) begin
        apb(1'b1, RELEASE + 12'(offset), patterns[p]);
        if (access_cycles > REFUSE_BOUND)
          fail($sformatf("write of 0x%08h to 0x%03h took %0d pclk cycles", patterns[p], RELEASE + 12'(offset), access_cycles));
        check_rw(rw_known, $sformatf("after a RELEASE write of 0x%08h", patterns[p]));
        read_status();
        if (read_data !== status)
          fail($sformatf("STATUS is 0x%0h after a RELEASE write of 0x%08h to 0x%03h, was 0x%0h",
                         read_data, patterns[p], RELEASE + 12'(offset), status));
      end
    apb(1'b0, RELEASE, '0);
    note($sformatf("32 RELEASE writes, then RELEASE reads 0x%08h with PSLVERR %b (not judged here)", read_data, slave_error));

    // Everything reads as before
    expect_read(SWAP, 32'h0, "SWAP after the RELEASE writes");
    expect_read(TAP0 + 12'h080, 32'h0, "TAP[32] after the RELEASE writes");

    // Both sets replayed
    record_burst(8, rw_known[0], active_after, "set B after");
    swap_sets("to set A after");
    record_burst(8, rw_known[0], shadow_after, "set A after");
    swap_sets("back to set B after");
    differences = count_differences(active_before, active_after);
    if (differences != 0) fail($sformatf("active set B gives %0d different DAC words after the RELEASE writes", differences));
    differences = count_differences(shadow_before, shadow_after);
    if (differences != 0) fail($sformatf("shadow set A gives %0d different DAC words after the RELEASE writes", differences));
    check_rw(rw_known, "at the end");
    note($sformatf("map read back and both tap sets replayed, %0d errors", errors - errors_before));
  endtask

  // ---------------------------------------------------------------------------

  task automatic run_one(string name);
    test = name;
    test_errors = 0;
    release_reads = 0;
    release_writes = 0;
    note("start");
    case (name)
      "idle": run_idle();
      "resets": run_resets();
      "traffic": run_traffic();
      "apb_reset": run_apb_reset();
      "neighbours": run_neighbours();
      "readback": run_readback();
      default: fail($sformatf("unknown test %s", name));
    endcase
    if (test_errors == 0) $display("release_tb: %s PASS", name);
    else begin
      $display("release_tb: %s FAIL (%0d errors)", name, test_errors);
      failed_tests++;
    end
  endtask

  task automatic finish_bench();
    note($sformatf("apb_prdata and apb_pslverr checked in %0d pclk cycles with apb_pready low, %0d nonzero",
                   quiet_cycles, quiet_faults));
    if (errors == 0) $display("BENCH PASS");
    else $error("release_tb: BENCH FAIL (%0d errors in %0d tests)", errors, failed_tests);
    $finish;
  endtask

  string names [6] = '{"idle", "resets", "traffic", "apb_reset", "neighbours", "readback"};

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "all";
    $display("release_tb: dsp_clk and dac_clk %0d ps, dac_clk %0d ps behind, pclk 10 ns", PERIOD_PS, DAC_PHASE_PS);
    if (test == "all") foreach (names[n]) run_one(names[n]);
    else run_one(test);
    finish_bench();
  end

  // Watchdog
  initial begin
    #1_000_000.0;
    fail("watchdog: the run did not finish within 1 ms");
    finish_bench();
  end

endmodule
