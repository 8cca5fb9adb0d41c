// Whole-chip lockstep of release 3.2 against 3.1

`timescale 1ns / 1ps

module lockstep_chip_tb #(
  parameter bit QUIET_TWIN = 1'b0
);

  localparam int FFT_POINTS = 64;
  localparam int H = FFT_POINTS / 2;
  localparam int WORDS = 1 << 18;
  localparam int PERIOD_PS = 800;
  localparam int APB_TIMEOUT = 2000;
  localparam int PRINTED = 10;
  localparam real RESET_NS = 100.0;
  localparam int TAIL_OFFSET = 10;
  localparam int TAIL_WORDS = 3;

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
  localparam logic [31:0] RELEASE_32 = 32'h04E2_0302;
  localparam logic [31:0] RELEASE_31 = 32'h04E2_0301;
  localparam int DSP_READY = 1;
  localparam int READBACK_COUNT = 21;
  localparam logic [11:0] READBACK [READBACK_COUNT] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
    12'h02C, 12'h030, 12'h100, 12'h13C, 12'h140, 12'h143, 12'h144, 12'h400, 12'h4FC, 12'h500};

  // Inputs, shared by every instance
  logic        dsp_clk = 1'b0;
  logic        dac_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        dac_rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [23:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs of each instance
  logic [11:0] new_dac_i, old_dac_i, quiet_dac_i;
  logic [11:0] new_dac_q, old_dac_q, quiet_dac_q;
  logic        new_dac_valid, old_dac_valid, quiet_dac_valid;
  logic [31:0] new_prdata, old_prdata, quiet_prdata;
  logic        new_pready, old_pready, quiet_pready;
  logic        new_pslverr, old_pslverr, quiet_pslverr;
  logic [15:0] new_scan_out, old_scan_out, quiet_scan_out;

  txeq u_new (
    .dsp_clk, .dac_clk, .pclk, .scan_clk, .dsp_rst_n, .dac_rst_n, .apb_presetn, .s_axis_tdata, .s_axis_tvalid,
    .dac_i(new_dac_i), .dac_q(new_dac_q), .dac_valid(new_dac_valid), .apb_paddr, .apb_psel, .apb_penable,
    .apb_pwrite, .apb_pwdata, .apb_prdata(new_prdata), .apb_pready(new_pready), .apb_pslverr(new_pslverr),
    .test_mode, .scan_en, .scan_in, .scan_out(new_scan_out));

  r31_txeq u_old (
    .dsp_clk, .dac_clk, .pclk, .scan_clk, .dsp_rst_n, .dac_rst_n, .apb_presetn, .s_axis_tdata, .s_axis_tvalid,
    .dac_i(old_dac_i), .dac_q(old_dac_q), .dac_valid(old_dac_valid), .apb_paddr, .apb_psel, .apb_penable,
    .apb_pwrite, .apb_pwdata, .apb_prdata(old_prdata), .apb_pready(old_pready), .apb_pslverr(old_pslverr),
    .test_mode, .scan_en, .scan_in, .scan_out(old_scan_out));

  // A second 3.2 instance that never sees scan_en, for the scan_en run
  if (QUIET_TWIN) begin : twin
    txeq u_quiet (
      .dsp_clk, .dac_clk, .pclk, .scan_clk, .dsp_rst_n, .dac_rst_n, .apb_presetn, .s_axis_tdata, .s_axis_tvalid,
      .dac_i(quiet_dac_i), .dac_q(quiet_dac_q), .dac_valid(quiet_dac_valid), .apb_paddr, .apb_psel, .apb_penable,
      .apb_pwrite, .apb_pwdata, .apb_prdata(quiet_prdata), .apb_pready(quiet_pready), .apb_pslverr(quiet_pslverr),
      .test_mode, .scan_en(1'b0), .scan_in(16'h0), .scan_out(quiet_scan_out));
  end else begin : no_twin
    assign {quiet_dac_i, quiet_dac_q, quiet_dac_valid} = {new_dac_i, new_dac_q, new_dac_valid};
    assign {quiet_prdata, quiet_pready, quiet_pslverr, quiet_scan_out} = {new_prdata, new_pready, new_pslverr, new_scan_out};
  end

  // Run state
  string  test;
  int     dac_phase_ps;
  int     errors = 0;
  int     mismatches = 0;
  int     onsets = 0;
  longint compares = 0;
  int     release_reads = 0;
  int     transfers = 0;
  int     dac_words = 0;
  int     disturbances = 0;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED) $error("at %0.3f ns: %s", real'(now_ps()) / 1e3, message);
  endfunction

  function automatic void note(string message);
    $display("[%s %0.2f us] %s", test, real'(now_ps()) / 1e6, message);
  endfunction

  // Clocks
  initial begin
    fork
      forever begin
        #0.4 dsp_clk = 1'b1;
        #0.4 dsp_clk = 1'b0;
      end
      begin
        #(real'(dac_phase_ps) / 1000.0);
        forever begin
          dac_clk = 1'b1;
          #0.4 dac_clk = 1'b0;
          #0.4;
        end
      end
      begin
        #1.3;
        forever begin
          pclk = 1'b1;
          #5.0 pclk = 1'b0;
          #5.0;
        end
      end
      begin
        #2.1;
        forever begin
          scan_clk = 1'b1;
          #5.0 scan_clk = 1'b0;
          #5.0;
        end
      end
    join_none
  end

  task automatic dsp_cycles(int count);
    repeat (count) @(posedge dsp_clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(negedge pclk);
  endtask

  // Port comparison
  // Every change of an output and every edge of a clock or reset is followed by a
  // comparison 1 ps later, once both instances have settled in that time step.
  logic [74:0] new_out;
  logic [74:0] old_out;
  logic [74:0] quiet_out;
  bit          release_phase = 1'b0;
  longint      first_mismatch_ps = -1;

  // 3.1 may send a kept DAC tail in these cycles of the dac_tail run, where 3.2 sends nothing
  bit          late_window = 1'b0;

  assign new_out = {new_dac_i, new_dac_q, new_dac_valid, new_prdata, new_pready, new_pslverr, new_scan_out};
  assign old_out = {old_dac_i, old_dac_q, old_dac_valid, old_prdata, old_pready, old_pslverr, old_scan_out};
  assign quiet_out = {quiet_dac_i, quiet_dac_q, quiet_dac_valid, quiet_prdata, quiet_pready, quiet_pslverr, quiet_scan_out};

  // The block answers at the rise that samples the setup phase, so both phases count
  function automatic bit release_access();
    return apb_psel === 1'b1 && apb_pwrite === 1'b0 && apb_paddr[11:2] === RELEASE[11:2];
  endfunction

  // Remember whether the bus at the last pclk rise carried a RELEASE read
  always @(posedge pclk) release_phase <= release_access();

  // Report each port when it starts to differ, and count every differing comparison
  bit differing [16];

  function automatic void differ(int key, string port, bit now_differs, logic [31:0] value_32, logic [31:0] value_31,
                                 string against);
    if (now_differs) begin
      mismatches++;
      if (first_mismatch_ps < 0) first_mismatch_ps = now_ps();
      if (!differing[key]) begin
        onsets++;
        if (onsets <= PRINTED)
          $error("MISMATCH at %0.3f ns on %s: 3.2 %h, %s %h", real'(now_ps()) / 1e3, port, value_32, against, value_31);
      end
    end
    differing[key] = now_differs;
  endfunction

  function automatic void compare_ports(logic [74:0] a, logic [74:0] b, bit release_allowed, int base, string against);
    bit release_read;
    bit late_word;
    release_read = release_allowed && (release_phase || release_access()) && a[17] === 1'b1 && b[17] === 1'b1 &&
                   a[49:18] === RELEASE_32 && b[49:18] === RELEASE_31;
    late_word = release_allowed && late_window && a[74:50] === 25'h0 && b[50] === 1'b1;
    differ(base + 0, "dac_i", a[74:63] !== b[74:63] && !late_word, 32'(a[74:63]), 32'(b[74:63]), against);
    differ(base + 1, "dac_q", a[62:51] !== b[62:51] && !late_word, 32'(a[62:51]), 32'(b[62:51]), against);
    differ(base + 2, "dac_valid", a[50] !== b[50] && !late_word, 32'(a[50]), 32'(b[50]), against);
    differ(base + 3, "apb_prdata", a[49:18] !== b[49:18] && !release_read, a[49:18], b[49:18], against);
    differ(base + 4, "apb_pready", a[17] !== b[17], 32'(a[17]), 32'(b[17]), against);
    differ(base + 5, "apb_pslverr", a[16] !== b[16], 32'(a[16]), 32'(b[16]), against);
    differ(base + 6, "scan_out", a[15:0] !== b[15:0], 32'(a[15:0]), 32'(b[15:0]), against);
  endfunction

  task automatic compare_all();
    compares++;
    compare_ports(new_out, old_out, 1'b1, 0, "3.1");
    if (QUIET_TWIN) compare_ports(new_out, quiet_out, 1'b0, 8, "3.2 without scan_en");
  endtask

  initial begin
    #0.001;
    compare_all();
    forever begin
      @(new_out or old_out or quiet_out or dsp_clk or dac_clk or pclk or scan_clk or dsp_rst_n or dac_rst_n or apb_presetn);
      #0.001;
      compare_all();
    end
  end

  // Count the words and find the largest, to show that clipped streams were reached
  int dac_peak = 0;

  function automatic int magnitude(logic [11:0] word);
    int value;
    value = int'($signed(word));
    return value < 0 ? -value : value;
  endfunction

  always @(posedge dac_clk) begin
    if (new_dac_valid === 1'b1) begin
      dac_words++;
      if (magnitude(new_dac_i) > dac_peak) dac_peak = magnitude(new_dac_i);
      if (magnitude(new_dac_q) > dac_peak) dac_peak = magnitude(new_dac_q);
    end
  end

  // APB master
  // Drive on the falling edge and sample 1 ns before the rising edge. Transfers run in
  // this one process, and the tasks below only hand them over.
  bit          apb_request = 1'b0;
  bit          apb_write_request;
  logic [11:0] apb_addr_request;
  logic [31:0] apb_data_request;
  bit          apb_burst = 1'b0;
  logic [31:0] apb_rdata;
  logic [31:0] apb_rdata_old;
  bit          apb_err;
  bit          apb_aborted;
  int          apb_cycles;

  task automatic apb(bit write, logic [11:0] addr, logic [31:0] data);
    apb_write_request = write;
    apb_addr_request = addr;
    apb_data_request = data;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  initial forever begin
    wait (apb_request);
    if (!apb_psel) @(negedge pclk);
    apb_paddr = apb_addr_request;
    apb_pwrite = apb_write_request;
    apb_pwdata = apb_data_request;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_aborted = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_cycles = 0;
    forever begin
      #4.0;
      apb_cycles++;
      if (apb_presetn !== 1'b1) begin
        apb_aborted = 1'b1;
        break;
      end
      if (new_pready === 1'b1) break;
      if (apb_cycles >= APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h never ended", apb_write_request ? "write" : "read", apb_addr_request));
        break;
      end
      @(negedge pclk);
    end
    apb_rdata = new_prdata;
    apb_rdata_old = old_prdata;
    apb_err = new_pslverr;
    transfers++;

    // Check the one allowed difference on every RELEASE read
    if (!apb_write_request && !apb_aborted && apb_addr_request[11:2] == RELEASE[11:2]) begin
      release_reads++;
      if (apb_rdata !== RELEASE_32 || apb_rdata_old !== RELEASE_31 || apb_err !== 1'b0 || old_pslverr !== 1'b0)
        fail($sformatf("RELEASE read at 0x%03h gave 0x%08h and 0x%08h, PSLVERR %b and %b", apb_addr_request,
                       apb_rdata, apb_rdata_old, apb_err, old_pslverr));
    end
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b0;
    if (!apb_burst || apb_aborted) begin
      apb_psel = 1'b0;
      apb_pwrite = 1'b0;
    end
    apb_request = 1'b0;
  end

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    apb(1'b1, addr, data);
  endtask

  task automatic apb_read(logic [11:0] addr);
    apb(1'b0, addr, '0);
  endtask

  // Read every register, the undefined neighbours and RELEASE at two byte offsets
  task automatic readback(string what);
    for (int r = 0; r < READBACK_COUNT; r++) apb_read(READBACK[r]);
    note($sformatf("read back every register %s", what));
  endtask

  task automatic wait_ready(string what);
    int polls;
    polls = 0;
    forever begin
      apb_read(STATUS);
      if (!apb_aborted && apb_rdata[DSP_READY] === 1'b1) break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: STATUS stays 0x%0h, waiting for DSP_READY", what, apb_rdata));
        break;
      end
    end
  endtask

  // Taps and settings
  logic [31:0] mem [0:WORDS-1];
  int          cfg_base;
  int          table_base;
  int          seg_base;
  int          param_base;
  int          configs;
  int          tables;
  int          segments;
  int          params;

  function automatic logic [31:0] random_tap(int style);
    logic [13:0] re;
    logic [13:0] im;
    case (style)
      0: begin
        re = 14'(4096 + $urandom_range(0, 400) - 200);
        im = 14'($urandom_range(0, 400) - 200);
      end
      1: begin
        re = $urandom_range(0, 1) != 0 ? 14'h1FFF : 14'h2000;
        im = $urandom_range(0, 1) != 0 ? 14'h1FFF : 14'h2000;
      end
      default: begin
        re = 14'($urandom);
        im = 14'($urandom);
      end
    endcase
    // Unused bits are set at times, which the block must ignore
    return {$urandom_range(0, 3) == 0 ? 2'($urandom) : 2'b00, im, $urandom_range(0, 3) == 0 ? 2'($urandom) : 2'b00, re};
  endfunction

  task automatic load_random_taps(int style);
    apb_burst = 1'b1;
    for (int k = 0; k < FFT_POINTS; k++) begin
      if (k == FFT_POINTS - 1) apb_burst = 1'b0;
      apb_write(TAP0 + 12'(4 * k), random_tap(style == 3 ? int'($urandom_range(0, 2)) : style));
    end
  endtask

  task automatic load_case_taps(int table_index);
    apb_burst = 1'b1;
    for (int k = 0; k < FFT_POINTS; k++) begin
      if (k == FFT_POINTS - 1) apb_burst = 1'b0;
      apb_write(TAP0 + 12'(4 * k), mem[table_base + FFT_POINTS * table_index + k]);
    end
  endtask

  task automatic write_settings(logic [31:0] clip_base, logic [31:0] lambda_max, logic [31:0] peak_limit,
                                logic [31:0] mu_shift, logic [31:0] coef0, logic [31:0] coef1,
                                logic [31:0] coef2, logic [31:0] coef3);
    apb_write(CLIP_BASE, clip_base);
    apb_write(LAMBDA_MAX, lambda_max);
    apb_write(PEAK_LIMIT, peak_limit);
    apb_write(MU_SHIFT, mu_shift);
    apb_write(FIR_COEF0, coef0);
    apb_write(FIR_COEF0 + 12'h4, coef1);
    apb_write(FIR_COEF0 + 12'h8, coef2);
    apb_write(FIR_COEF0 + 12'hC, coef3);
  endtask

  task automatic case_settings(int cfg);
    logic [31:0] word [9];
    for (int i = 0; i < 9; i++) word[i] = mem[cfg_base + 16 * cfg + i];
    write_settings(word[1], word[2], word[3], word[4], word[5], word[6], word[7], word[8]);
  endtask

  // Settings that clip most blocks and keep the multiplier moving
  task automatic clipping_settings();
    write_settings(32'd2600, 32'd2000, 32'd1200, 32'd1, 32'd1024, 32'hF00, 32'd200, 32'd40);
  endtask

  task automatic random_settings();
    write_settings($urandom, $urandom_range(0, 1) != 0 ? 32'($urandom_range(0, 4000)) : $urandom,
                   32'($urandom_range(0, 65535)), $urandom, $urandom, $urandom, $urandom, $urandom);
  endtask

  // Load both tap sets again and set the chain running, as firmware must after a dsp reset
  task automatic reload(int style, bit bypass);
    load_random_taps(style);
    apb_write(SWAP, 32'h1);
    load_random_taps(style);
    apb_write(SWAP, 32'h1);
    clipping_settings();
    apb_write(STATUS, 32'h34);
    apb_write(CTRL, {30'h0, bypass, 1'b0});
  endtask

  // Sample sources
  // The case player and the random feeder share the port. The feeder is quiet while the player runs.
  logic [23:0] junk = 24'h5a3c96;
  bit          play_busy = 1'b0;
  int          feed_style = -1;
  int          feed_left = -1;

  function automatic logic [23:0] next_junk();
    junk = {junk[22:0], junk[23] ^ junk[22] ^ junk[21] ^ junk[16]};
    return junk;
  endfunction

  function automatic logic [11:0] full_scale();
    case ($urandom_range(0, 5))
      0: return 12'h7FF;
      1: return 12'h800;
      default: return 12'($urandom);
    endcase
  endfunction

  // Styles: 0 continuous full scale, 1 bursts, 2 sparse, 3 small, 4 whole frames with gaps
  int burst_left = 0;
  int gap_left = 0;

  initial forever begin
    bit valid;
    logic [23:0] data;
    @(negedge dsp_clk);
    if (!play_busy) begin
      valid = 1'b0;
      case (feed_style)
        0: valid = 1'b1;
        1, 4: begin
          if (burst_left > 0) begin
            valid = 1'b1;
            burst_left--;
          end else if (gap_left > 0) begin
            gap_left--;
          end else begin
            burst_left = feed_style == 1 ? int'($urandom_range(1, 200)) : H * int'($urandom_range(1, 4));
            gap_left = feed_style == 1 ? int'($urandom_range(1, 120)) : H * int'($urandom_range(1, 3));
          end
        end
        2: valid = $urandom_range(0, 9) < 3;
        3: valid = 1'b1;
        default: valid = 1'b0;
      endcase
      if (feed_left == 0) valid = 1'b0;
      if (valid && feed_left > 0) feed_left--;
      if (feed_style == 3) data = {12'($signed(8'($urandom))), 12'($signed(8'($urandom)))};
      else data = {full_scale(), full_scale()};
      s_axis_tvalid = valid;
      s_axis_tdata = valid ? data : next_junk();
    end
  end

  task automatic feed(int style);
    burst_left = 0;
    gap_left = 0;
    feed_left = -1;
    feed_style = style;
  endtask

  task automatic feed_samples(int style, int count);
    burst_left = 0;
    gap_left = 0;
    feed_left = count;
    feed_style = style;
  endtask

  // Case player
  int drv_sync = -1;
  bit drv_pause = 1'b0;
  int drv_release = -1;
  bit drv_stop = 1'b0;
  int drv_cycle = 0;
  bit drv_started = 1'b0;

  task automatic drive(bit valid, logic [23:0] data);
    @(negedge dsp_clk);
    s_axis_tvalid = valid;
    s_axis_tdata = valid ? data : next_junk();
    if (drv_started) drv_cycle++;
    else if (valid) begin
      drv_started = 1'b1;
      drv_cycle = 0;
    end
  endtask

  function automatic bit stop_now();
    return drv_stop && drv_started && (drv_cycle + 1) % H == 0;
  endfunction

  task automatic play(int seg);
    int start;
    int length;
    logic [31:0] stim;
    start = int'(mem[seg_base + 8 * seg + 1]);
    length = int'(mem[seg_base + 8 * seg + 2]);
    drv_sync = -1;
    drv_release = -1;
    drv_stop = 1'b0;
    drv_started = 1'b0;
    for (int i = start; i < start + length && !stop_now(); i++) begin
      stim = mem[i];
      case (stim[31:30])
        2'd0: drive(stim[24], stim[23:0]);
        2'd1: repeat (int'(stim[23:0])) drive(1'b0, '0);
        2'd2: begin
          drv_pause = stim[8];
          drv_sync = int'(stim[7:0]);
          if (stim[8]) begin
            while (drv_release != int'(stim[7:0])) drive(1'b0, '0);
            while ((drv_cycle + 1) % H != 0) drive(1'b0, '0);
          end
        end
        default: begin
          for (int r = 0; r < int'(stim[11:0]) && !stop_now(); r++)
            for (int j = i - int'(stim[23:12]); j < i && !stop_now(); j++) drive(mem[j][24], mem[j][23:0]);
        end
      endcase
    end
    @(negedge dsp_clk);
    s_axis_tvalid = 1'b0;
    play_busy = 1'b0;
  endtask

  task automatic load_case(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < WORDS; i++) mem[i] = '0;
    $readmemh(path, mem);
    if (mem[0] !== 32'd1 || mem[1] !== H) begin
      fail($sformatf("%s is missing or not a case file for H = %0d", path, H));
      finish_bench();
    end
    cfg_base = int'(mem[2]);
    configs = int'(mem[3]);
    table_base = int'(mem[4]);
    tables = int'(mem[5]);
    seg_base = int'(mem[6]);
    segments = int'(mem[7]);
    param_base = int'(mem[8]);
    params = int'(mem[9]);
    note($sformatf("read %s: %0d settings, %0d tap tables, %0d segments", path, configs, tables, segments));
  endtask

  function automatic logic [31:0] param(int index);
    return index < params ? mem[param_base + index] : 32'h0;
  endfunction

  // Resets
  task automatic power_up();
    dsp_rst_n = 1'b0;
    dac_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_NS + 20.0);
    apb_presetn = 1'b1;
    #0.37 dsp_rst_n = 1'b1;
    #0.21 dac_rst_n = 1'b1;
    wait_ready("power-up");
    readback("after power-up");
  endtask

  task automatic reset_pulse(int which, real length_ns);
    disturbances++;
    case (which)
      0: dsp_rst_n = 1'b0;
      1: dac_rst_n = 1'b0;
      default: apb_presetn = 1'b0;
    endcase
    #(length_ns);
    case (which)
      0: dsp_rst_n = 1'b1;
      1: dac_rst_n = 1'b1;
      default: apb_presetn = 1'b1;
    endcase
  endtask

  // Reset pulses at given starts and lengths, -1 for a domain left alone
  task automatic resets(real dsp_at, real dsp_ns, real dac_at, real dac_ns, real apb_at, real apb_ns);
    fork
      if (dsp_at >= 0.0) begin
        #(dsp_at);
        reset_pulse(0, dsp_ns);
      end
      if (dac_at >= 0.0) begin
        #(dac_at);
        reset_pulse(1, dac_ns);
      end
      if (apb_at >= 0.0) begin
        #(apb_at);
        reset_pulse(2, apb_ns);
      end
    join
  endtask

  // One transfer of a random kind, to be hit by a reset
  task automatic random_transfer();
    case ($urandom_range(0, 7))
      0: apb_write(TAP0 + 12'(4 * $urandom_range(0, FFT_POINTS - 1)), random_tap(2));
      1: apb_write(SWAP, 32'h1);
      2: apb_write(CTRL, 32'($urandom_range(0, 3)));
      3: apb_write(CLIP_BASE + 12'(4 * $urandom_range(0, 7)), $urandom);
      4: apb_read(READBACK[$urandom_range(0, READBACK_COUNT - 1)]);
      5: load_random_taps(0);
      6: apb_write(STATUS, 32'h34);
      default: dsp_cycles($urandom_range(1, 100));
    endcase
  endtask

  // Tests

  // Locked or extreme case: each segment with its own settings and table, the sync
  // points used for swaps and table loads
  task automatic run_case(string name);
    int cfg;
    int table_index;
    int seen;
    int swaps;
    int max_swaps;
    bit periodic;
    load_case(name);
    power_up();
    for (int seg = 0; seg < segments; seg++) begin
      cfg = seg % configs;
      table_index = seg % tables;
      periodic = mem[seg_base + 8 * seg][0];
      load_case_taps(table_index);
      apb_write(SWAP, 32'h1);
      if (periodic) load_case_taps((table_index + 1) % tables);
      case_settings(cfg);
      apb_write(CTRL, mem[cfg_base + 16 * cfg] & ~32'h1);
      dsp_cycles(16);
      note($sformatf("segment %0d with settings %0d and table %0d", seg, cfg, table_index));

      play_busy = 1'b1;
      drv_sync = -1;
      drv_release = -1;
      fork
        play(seg);
      join_none
      seen = -1;
      swaps = 0;
      max_swaps = periodic ? int'(param(0)) : 0;
      while (play_busy) begin
        if (drv_sync != seen) begin
          seen = drv_sync;
          if (drv_pause) begin
            readback($sformatf("at pause %0d", seen));
            load_case_taps((table_index + 1 + seen) % tables);
            apb_write(SWAP, 32'h1);
            drv_release = seen;
          end else begin
            apb_write(SWAP, 32'h1);
            apb_write(TAP0 + 12'(4 * (seen % FFT_POINTS)), mem[table_base + seen % FFT_POINTS]);
          end
        end else if (swaps < max_swaps) begin
          pclk_cycles(3 + swaps % 11);
          apb_write(SWAP, 32'h1);
          apb_write(TAP0 + 12'(4 * (param(1 + 2 * swaps) % FFT_POINTS)), param(2 + 2 * swaps));
          swaps++;
          if (swaps == max_swaps) begin
            dsp_cycles(4 * H);
            drv_stop = 1'b1;
          end
        end else begin
          @(negedge dsp_clk);
        end
      end
      if (periodic) note($sformatf("%0d swaps with a tap write after each, during traffic", swaps));
      dsp_cycles(400);
      apb_write(CTRL, mem[cfg_base + 16 * cfg] | 32'h1);
      readback($sformatf("after segment %0d", seg));
    end
  endtask

  // Random traffic on the bus while samples stream
  task automatic run_random(int ops);
    logic [11:0] addr;
    int choice;
    power_up();
    reload(3, 1'b0);
    feed(0);
    for (int op = 0; op < ops; op++) begin
      choice = $urandom_range(0, 99);
      if (choice < 8) begin
        load_random_taps($urandom_range(0, 3));
        apb_write(SWAP, 32'h1);
        note("tap reload and swap");
      end else if (choice < 20) begin
        apb_write(SWAP, 32'h1);
      end else if (choice < 30) begin
        apb_write(TAP0 + 12'(4 * $urandom_range(0, FFT_POINTS - 1)), random_tap($urandom_range(0, 2)));
      end else if (choice < 45) begin
        addr = CLIP_BASE + 12'(4 * $urandom_range(0, 7));
        apb_write(addr, $urandom_range(0, 1) != 0 ? $urandom : 32'($urandom_range(0, 4000)));
      end else if (choice < 52) begin
        apb_write(CTRL, 32'($urandom_range(0, 3)) | ($urandom_range(0, 3) == 0 ? $urandom & ~32'h3 : 32'h0));
      end else if (choice < 56) begin
        apb_write(CTRL, 32'h1);
        dsp_cycles($urandom_range(2, 80));
        apb_write(CTRL, 32'($urandom_range(0, 1)) << 1);
        disturbances++;
        readback("after a mute and unmute");
      end else if (choice < 60) begin
        apb_write(STATUS, $urandom);
      end else if (choice < 80) begin
        apb_read(READBACK[$urandom_range(0, READBACK_COUNT - 1)]);
      end else if (choice < 84) begin
        apb_write(READBACK[$urandom_range(0, READBACK_COUNT - 1)] | 12'($urandom_range(0, 3)), $urandom);
      end else if (choice < 88) begin
        apb_read(12'($urandom));
      end else if (choice < 94) begin
        feed($urandom_range(0, 5));
        note($sformatf("sample style %0d", feed_style));
      end else begin
        dsp_cycles($urandom_range(1, 600));
      end
    end
    feed(-1);
    dsp_cycles(400);
    readback("after the random traffic");
  endtask

  // Mute right after clipped blocks, at a sweep of delays, then unmute
  task automatic run_mute_clip();
    int delays [18] = '{0, 1, 3, 9, 17, 30, 45, 60, 80, 100, 120, 140, 160, 170, 176, 178, 185, 230};
    power_up();
    reload(0, 1'b0);
    foreach (delays[d]) begin
      feed_samples(0, H * (1 + d % 3) - (d % 4 == 3 ? 5 : 0));
      wait (feed_left == 0);
      dsp_cycles(delays[d]);
      apb_write(CTRL, 32'h1);
      disturbances++;
      readback($sformatf("after a mute %0d cycles behind the last clipped sample", delays[d]));
      apb_write(CTRL, 32'h0);
      dsp_cycles(16);
    end

    // Mute inside a stream, a few cycles into a block
    for (int trial = 0; trial < 6; trial++) begin
      feed(0);
      dsp_cycles(H * (6 + trial) + 3 * trial);
      apb_write(CTRL, 32'h1);
      disturbances++;
      feed(-1);
      readback($sformatf("after a mute in a clipped stream, trial %0d", trial));
      apb_write(CTRL, 32'h0);
      dsp_cycles(16 + trial);
    end

    feed(4);
    dsp_cycles(30 * H);
    feed(-1);
    dsp_cycles(400);
    readback("after the last unmute");
  endtask

  // apb_presetn alone against a streaming chain, with a transfer of each kind in flight
  task automatic run_apb_reset(int trials);
    real at;
    power_up();
    reload(0, 1'b0);
    for (int trial = 0; trial < 7; trial++) begin
      feed(0);
      dsp_cycles(H * 12);
      at = 3.0 + 7.3 * trial;
      note($sformatf("apb_presetn alone, %0.1f ns into transfer kind %0d", at, trial));
      fork
        resets(-1.0, 0.0, -1.0, 0.0, at, RESET_NS + 13.0 * trial);
        case (trial)
          0: dsp_cycles(10);
          1: apb_write(TAP0 + 12'h10, random_tap(0));
          2: apb_write(SWAP, 32'h1);
          3: apb_write(CTRL, 32'h2);
          4: apb_read(RELEASE);
          5: load_random_taps(0);
          default: apb_write(CLIP_BASE, 32'd1000);
        endcase
      join
      wait_ready("APB reset");
      readback("after the APB reset");
      dsp_cycles(H * 4);
      if (trial == 6) apb_write(CTRL, 32'h0);
      else reload(trial % 3, trial == 2);
    end

    // Random points of random transfers
    for (int trial = 0; trial < trials; trial++) begin
      feed($urandom_range(0, 4));
      dsp_cycles($urandom_range(H * 4, H * 12));
      at = real'($urandom_range(0, 60000)) / 1000.0;
      note($sformatf("apb_presetn alone, random trial %0d at %0.3f ns", trial, at));
      fork
        resets(-1.0, 0.0, -1.0, 0.0, at, real'($urandom_range(100000, 300000)) / 1000.0);
        random_transfer();
      join
      wait_ready("APB reset");
      readback("after the APB reset");
      if (trial % 4 == 3) apb_write(CTRL, 32'h0);
      else reload($urandom_range(0, 3), $urandom_range(0, 3) == 0);
      dsp_cycles(H * 6);
    end
    feed(0);
    dsp_cycles(H * 20);
    feed(-1);
    dsp_cycles(400);
    readback("at the end");
  endtask

  // Each fast and bus reset alone and overlapping, mid-stream
  task automatic run_resets(int trials);
    real scenarios [12][6] = '{
      '{0.0, 100.0, -1.0, 0.0, -1.0, 0.0},
      '{-1.0, 0.0, 0.0, 100.0, -1.0, 0.0},
      '{-1.0, 0.0, -1.0, 0.0, 0.0, 100.0},
      '{0.0, 150.0, 37.3, 100.0, -1.0, 0.0},
      '{41.1, 100.0, 0.0, 200.0, -1.0, 0.0},
      '{0.0, 130.0, -1.0, 0.0, 55.7, 100.0},
      '{63.9, 100.0, -1.0, 0.0, 0.0, 240.0},
      '{-1.0, 0.0, 0.0, 120.0, 21.4, 100.0},
      '{12.2, 100.0, 0.0, 180.0, 33.3, 170.0},
      '{0.0, 100.0, 0.0, 100.0, 0.0, 100.0},
      '{0.0, 300.0, 150.0, 100.0, 90.0, 100.0},
      '{-1.0, 0.0, 0.0, 100.0, -1.0, 0.0}};
    power_up();
    reload(0, 1'b0);
    foreach (scenarios[s]) begin
      feed(s % 2 == 0 ? 0 : 1);
      dsp_cycles(H * 10 + 7 * s);
      note($sformatf("reset scenario %0d", s));
      fork
        resets(scenarios[s][0], scenarios[s][1], scenarios[s][2], scenarios[s][3], scenarios[s][4], scenarios[s][5]);
        if (s % 3 == 1) apb_write(TAP0 + 12'(4 * s), random_tap(2));
        else if (s % 3 == 2) apb_write(SWAP, 32'h1);
        else apb_read(STATUS);
      join
      wait_ready("after the resets");
      readback($sformatf("after reset scenario %0d", s));
      if (scenarios[s][0] >= 0.0 || scenarios[s][4] >= 0.0) reload(s % 3, 1'b0);
      else apb_write(STATUS, 32'h34);
      dsp_cycles(H * 8);
      feed(-1);
      dsp_cycles(H * 3);
    end

    // Random overlaps of one, two or three resets, each with a transfer in flight
    for (int trial = 0; trial < trials; trial++) begin
      real start [3];
      real length [3];
      int hit;
      hit = $urandom_range(1, 7);
      for (int r = 0; r < 3; r++) begin
        start[r] = hit[r] ? real'($urandom_range(0, 150000)) / 1000.0 : -1.0;
        length[r] = real'($urandom_range(100000, 350000)) / 1000.0;
      end
      feed($urandom_range(0, 4));
      dsp_cycles($urandom_range(H * 6, H * 14));
      note($sformatf("random resets %0d: dsp %0.3f ns, dac %0.3f ns, APB %0.3f ns", trial, start[0], start[1], start[2]));
      fork
        resets(start[0], length[0], start[1], length[1], start[2], length[2]);
        random_transfer();
      join
      wait_ready("after random resets");
      readback($sformatf("after random resets %0d", trial));
      if (hit[0] || hit[2]) reload($urandom_range(0, 3), $urandom_range(0, 3) == 0);
      else apb_write(STATUS, 32'h34);
      dsp_cycles(H * 6);
    end
    feed(0);
    dsp_cycles(H * 12);
    feed(-1);
    dsp_cycles(400);
    readback("at the end");
  endtask

  // scan_en toggled with test_mode at 0, against an instance that never sees it
  task automatic run_scan_en();
    power_up();
    reload(0, 1'b0);
    fork
      begin
        for (int toggle = 0; toggle < 60; toggle++) begin
          #(real'($urandom_range(3, 900)) + real'($urandom_range(0, 999)) / 1000.0);
          scan_en = !scan_en;
          scan_in = 16'($urandom);
        end
        scan_en = 1'b1;
        #(2000.0);
        scan_en = 1'b0;
      end
      begin
        feed(0);
        for (int op = 0; op < 40; op++) begin
          case (op % 8)
            0: apb_write(SWAP, 32'h1);
            1: apb_write(TAP0 + 12'(4 * op), random_tap(0));
            2: apb_write(CTRL, 32'h1);
            3: apb_write(CTRL, 32'h0);
            4: apb_write(CLIP_BASE + 12'(4 * (op % 8)), $urandom_range(0, 4000));
            5: feed($urandom_range(0, 4));
            6: begin
              apb_read(STATUS);
              apb_read(RELEASE);
            end
            default: dsp_cycles($urandom_range(50, 400));
          endcase
        end
        dsp_cycles(H * 20);
      end
    join
    note("scan_en held at 1 across resets");
    scan_en = 1'b1;
    resets(0.0, 100.0, 20.0, 100.0, 40.0, 100.0);
    wait_ready("resets with scan_en high");
    readback("after resets with scan_en high");
    reload(0, 1'b0);
    feed(0);
    dsp_cycles(H * 10);
    scan_en = 1'b0;
    dsp_cycles(H * 10);
    feed(-1);
    dsp_cycles(400);
    readback("at the end");
  endtask

  // dac_rst_n rising TAIL_OFFSET cycles before the last word of a one-frame burst is due.
  // 3.1 keeps the words that follow the rise below the FIFO's prime level and sends them
  // just before the next burst, 3.2 drops them. A pass without the reset gives the words.
  logic [23:0] tail_burst [2][H];
  int          dsp_cycle = -1;
  longint      tail_rise_ps = -1;
  int          tail_cycle = -1;
  int          late_from = -1;
  int          late_to = -1;
  logic [24:0] new_trace [int];
  logic [24:0] old_trace [int];

  always @(posedge dsp_clk) dsp_cycle++;

  // File each DAC word under the dsp_clk cycle of the dac_clk edge that launched it
  always @(posedge dac_clk) begin
    tail_rise_ps = now_ps();
    tail_cycle = tail_rise_ps < PERIOD_PS / 2 ? -1 : int'((tail_rise_ps - PERIOD_PS / 2) / PERIOD_PS);
    late_window = late_from >= 0 && tail_cycle >= late_from && tail_cycle <= late_to;
  end

  always @(negedge dac_clk) begin
    if (test == "dac_tail" && tail_cycle >= 0) begin
      new_trace[tail_cycle] = {new_dac_valid, new_dac_q, new_dac_i};
      old_trace[tail_cycle] = {old_dac_valid, old_dac_q, old_dac_i};
    end
  end

  function automatic logic [24:0] traced(const ref logic [24:0] trace [int], input int index);
    return trace.exists(index) ? trace[index] : 'x;
  endfunction

  task automatic tail_offer(int start, int burst, int count);
    if (dsp_cycle >= start - 1) fail($sformatf("dac_tail: burst for cycle %0d set up in cycle %0d", start, dsp_cycle));
    wait (dsp_cycle >= start - 1);
    for (int k = 0; k < count; k++) begin
      @(negedge dsp_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = tail_burst[burst][k];
    end
    @(negedge dsp_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = next_junk();
  endtask

  task automatic tail_reset(int release_cycle);
    wait (dsp_cycle >= release_cycle - int'(RESET_NS * 1000.0) / PERIOD_PS);
    #0.1 dac_rst_n = 1'b0;
    disturbances++;
    wait (dsp_cycle >= release_cycle);
    #0.1 dac_rst_n = 1'b1;
  endtask

  task automatic run_dac_tail();
    int grid;
    int latency;
    int gap;
    int pass_length;
    int first;
    int second;
    int release_cycle;
    int window_from;
    int window_to;
    int late_words;
    int new_left;
    logic [24:0] word;
    power_up();
    apb_write(CTRL, 32'h2);
    dsp_cycles(16);
    play_busy = 1'b1;
    for (int burst = 0; burst < 2; burst++)
      for (int k = 0; k < H; k++) tail_burst[burst][k] = {12'($signed(11'($urandom))), 12'($signed(11'($urandom)))};

    // Fix the frame grid with one sample and measure the latency on it
    grid = dsp_cycle + 4;
    tail_offer(grid, 0, 1);
    dsp_cycles(400);
    latency = -1;
    for (int c = grid; c < grid + 400 && latency < 0; c++)
      if (traced(new_trace, c) >> 24 === 25'h1) latency = c - grid;
    if (latency < 0) begin
      fail("dac_tail: the grid sample did not reach the DAC port");
      return;
    end
    note($sformatf("grid sample in cycle %0d, latency %0d cycles", grid, latency));

    // Reference pass
    gap = H * ((H + 1150 + H - 1) / H);
    pass_length = gap + H * ((latency + H + 40 + H - 1) / H);
    first = grid + H * ((dsp_cycle + 2 * H - grid) / H);
    note($sformatf("reference pass, bursts in cycles %0d and %0d", first, first + gap));
    tail_offer(first, 0, H);
    tail_offer(first + gap, 1, H);

    // Pass with the reset
    second = first + pass_length;
    release_cycle = second + latency + H - 1 - TAIL_OFFSET;
    window_from = second + gap + latency - TAIL_WORDS;
    window_to = second + gap + latency - 1;
    late_from = window_from;
    late_to = window_to;
    note($sformatf("bursts in cycles %0d and %0d, dac_rst_n rises in cycle %0d, %0d cycles before the last word is due",
                   second, second + gap, release_cycle, TAIL_OFFSET));
    fork
      tail_offer(second, 0, H);
      tail_reset(release_cycle);
    join
    tail_offer(second + gap, 1, H);
    wait (dsp_cycle >= second + gap + latency + H + 40);
    late_from = -1;
    late_to = -1;
    readback("after the dac_tail passes");

    // Check 3.1's late words against the last words of the burst
    late_words = 0;
    for (int c = window_to; c >= window_from; c--) begin
      word = traced(old_trace, c);
      if (word[24] !== 1'b1) break;
      late_words++;
      if (traced(new_trace, c) !== 25'h0)
        fail($sformatf("dac_tail: 3.2 sent %h in cycle %0d, where 3.1 sent its late word", traced(new_trace, c), c));
      if (word !== traced(new_trace, first + latency + H - late_words))
        fail($sformatf("dac_tail: 3.1 sent %h in cycle %0d, expected word %0d of the burst, %h", word, c, H - late_words,
                       traced(new_trace, first + latency + H - late_words)));
    end
    for (int c = window_from; c <= window_to - late_words; c++)
      if (traced(old_trace, c) !== 25'h0) fail($sformatf("dac_tail: 3.1 sent %h in cycle %0d, apart from its tail", traced(old_trace, c), c));
    new_left = 0;
    for (int j = 0; j < H; j++) if (traced(new_trace, second + latency + j) >> 24 === 25'h1) new_left++;
    note($sformatf("3.1 sent %0d words of the burst late, just before the next burst, and 3.2 sent %0d of its words on time",
                   late_words, new_left));
    if (late_words == 0) fail("dac_tail: 3.1 sent no late word, so the run does not show the difference");
  endtask

  // Results
  task automatic finish_bench();
    string verdict;
    if (dac_words == 0 && test != "none") fail("no DAC word with dac_valid high was seen");
    if (release_reads == 0) fail("RELEASE was never read");
    verdict = (errors == 0 && mismatches == 0) ? "PASS" : "FAIL";
    $display("LOCKSTEP %s test=%s time_us=%0.2f compares=%0d dac_words=%0d dac_peak=%0d transfers=%0d release_reads=%0d disturbances=%0d mismatches=%0d onsets=%0d errors=%0d",
             verdict, test, real'(now_ps()) / 1e6, compares, dac_words, dac_peak, transfers, release_reads, disturbances,
             mismatches, onsets, errors);
    if (first_mismatch_ps >= 0) $display("LOCKSTEP first mismatch at %0.3f ns", real'(first_mismatch_ps) / 1e3);
    $finish;
  endtask

  // Stop soon after the first mismatch
  initial begin
    wait (mismatches > 0);
    #1000.0;
    finish_bench();
  end

  initial begin
    int ops;
    int trials;
    real limit_us;
    if (!$value$plusargs("test=%s", test)) test = "case_workload";
    if (!$value$plusargs("dac_phase_ps=%d", dac_phase_ps)) dac_phase_ps = 290;
    if (!$value$plusargs("ops=%d", ops)) ops = 300;
    if (!$value$plusargs("trials=%d", trials)) trials = 12;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 1000.0;
    note($sformatf("dac_clk %0d ps behind dsp_clk, seed %0d", dac_phase_ps, $urandom));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("the run did not end within %0.1f us", limit_us));
        finish_bench();
      end
    join_none
    if (test.substr(0, 4) == "case_") run_case(test.substr(5, test.len() - 1));
    else if (test == "random") run_random(ops);
    else if (test == "mute_clip") run_mute_clip();
    else if (test == "apb_reset") run_apb_reset(trials);
    else if (test == "resets") run_resets(trials);
    else if (test == "dac_tail") run_dac_tail();
    else if (test == "scan_en") begin
      if (!QUIET_TWIN) fail("the scan_en run needs QUIET_TWIN = 1");
      run_scan_en();
    end else fail($sformatf("unknown test %s", test));
    finish_bench();
  end

endmodule
