// txeq top-level testbench

`timescale 1ns / 1ps

module txeq_tb;

  localparam int FFT_POINTS = 64;
  localparam int H = FFT_POINTS / 2;
  localparam int WORDS = 1 << 18;
  localparam int LATENCY_LIMIT = 360;
  localparam int MAX_PAUSES = 64;
  localparam int MAX_GROUPS = 256;
  localparam int MAX_SWAPS = 256;
  localparam int WRITE_BOUND = 10;
  localparam int REFUSE_BOUND = 4;
  localparam int APB_TIMEOUT = 2000;
  localparam int SWAP_ROUNDS = 2;
  localparam real RESET_NS = 100.0;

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
  localparam int DSP_RESET_SEEN = 2;
  localparam int MUTED = 3;

  // Case file directory
  localparam int DIR_FORMAT = 0;
  localparam int DIR_HALF = 1;
  localparam int DIR_CONFIGS = 2;
  localparam int DIR_TABLES = 4;
  localparam int DIR_SEGMENTS = 6;
  localparam int DIR_PARAMS = 8;

  // Ports
  logic        dsp_clk = 1'b0;
  logic        dac_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk;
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

  // Run settings
  string test;
  real   period_ns;
  int    period_ps;
  int    dsp_high_ps;
  int    dsp_low_ps;
  int    dac_phase_ps;
  int    errors = 0;
  bit    finished = 1'b0;

  logic [31:0] mem [0:WORDS-1];
  bit          fresh = 1'b1;

  // Copy $realtime into a real first, because Verilator rounds it to whole nanoseconds inside an expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic real ns_of(longint ps);
    return real'(ps) / 1000.0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", real'(now_ps()) / 1e3, message);
    if (errors == 41) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[%s %0.2f us] %s", test, real'(now_ps()) / 1e6, message);
  endfunction

  // Clocks
  logic scan_free = 1'b0;
  logic scan_level = 1'b0;
  bit   scan_manual = 1'b0;

  assign scan_clk = scan_manual ? scan_level : scan_free;

  task automatic start_clocks();
    fork
      forever begin
        #(ns_of(dsp_low_ps)) dsp_clk = 1'b1;
        #(ns_of(dsp_high_ps)) dsp_clk = 1'b0;
      end
      begin
        #(ns_of(dac_phase_ps));
        forever begin
          dac_clk = 1'b1;
          #(ns_of(dsp_high_ps)) dac_clk = 1'b0;
          #(ns_of(dsp_low_ps));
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
          scan_free = 1'b1;
          #5.0 scan_free = 1'b0;
          #5.0;
        end
      end
    join_none
  endtask

  task automatic dsp_cycles(int count);
    repeat (count) @(posedge dsp_clk);
  endtask

  task automatic dac_cycles(int count);
    repeat (count) @(posedge dac_clk);
  endtask

  // Case data
  int cfg_base;
  int table_base;
  int seg_base;
  int param_base;

  function automatic int param(int index);
    return int'(mem[param_base + index]);
  endfunction

  function automatic logic [31:0] cfg_word(int cfg, int index);
    return mem[cfg_base + 16 * cfg + index];
  endfunction

  task automatic load_case();
    string path;
    path = {"tests/cases/", test, ".hex"};
    for (int i = 0; i < WORDS; i++) mem[i] = '0;
    $readmemh(path, mem);
    if (mem[DIR_FORMAT] !== 32'd1 || mem[DIR_HALF] !== H) begin
      fail($sformatf("%s is missing or not a case file for H = %0d", path, H));
      finish_bench();
    end
    cfg_base = int'(mem[DIR_CONFIGS]);
    table_base = int'(mem[DIR_TABLES]);
    seg_base = int'(mem[DIR_SEGMENTS]);
    param_base = int'(mem[DIR_PARAMS]);
    note($sformatf("read %s: %0d configurations, %0d tap tables, %0d segments",
                   path, mem[DIR_CONFIGS + 1], mem[DIR_TABLES + 1], mem[DIR_SEGMENTS + 1]));
  endtask

  // APB master
  logic [31:0] apb_rdata;
  bit          apb_err;
  bit          apb_aborted;
  int          apb_cycles;
  longint      apb_t_setup;
  longint      apb_t_done;
  int          max_write_cycles = 0;

  // Drive on the falling edge, sample 1 ns before the rising edge. With apb_burst set,
  // the next transfer follows without an idle cycle, so the caller must start it at once.
  bit apb_burst = 1'b0;

  task automatic apb(bit write, logic [11:0] addr, logic [31:0] data);
    if (!apb_psel) @(negedge pclk);
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_t_setup = now_ps() + 5000;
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
      if (apb_pready === 1'b1) break;
      if (apb_cycles >= APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h never ended", write ? "write" : "read", addr));
        break;
      end
      @(negedge pclk);
    end
    apb_rdata = apb_prdata;
    apb_err = apb_pslverr;
    @(posedge pclk);
    apb_t_done = now_ps();
    @(negedge pclk);
    apb_penable = 1'b0;
    if (!apb_burst || apb_aborted) begin
      apb_psel = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    apb(1'b1, addr, data);
    if (!apb_aborted && apb_err !== 1'b0) fail($sformatf("write of 0x%08h to 0x%03h ended with PSLVERR", data, addr));
    if (!apb_aborted && apb_cycles > max_write_cycles) max_write_cycles = apb_cycles;
    if (!apb_aborted && apb_cycles > WRITE_BOUND)
      fail($sformatf("write to 0x%03h took %0d pclk cycles, bound %0d", addr, apb_cycles, WRITE_BOUND));
  endtask

  task automatic apb_refused(logic [11:0] addr, logic [31:0] data, string what);
    apb(1'b1, addr, data);
    if (apb_err !== 1'b1) fail($sformatf("%s: write to 0x%03h ended without PSLVERR", what, addr));
    if (apb_cycles > REFUSE_BOUND)
      fail($sformatf("%s: refusal took %0d pclk cycles, bound %0d", what, apb_cycles, REFUSE_BOUND));
  endtask

  task automatic apb_read(logic [11:0] addr);
    apb(1'b0, addr, '0);
    if (!apb_aborted && apb_err !== 1'b0) fail($sformatf("read of 0x%03h ended with PSLVERR", addr));
    if (!apb_aborted && apb_cycles != 1) fail($sformatf("read of 0x%03h took %0d pclk cycles, expected none waited", addr, apb_cycles));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
    apb_read(addr);
    if (apb_rdata !== value) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, apb_rdata, value));
  endtask

  task automatic first_read(logic [11:0] addr, logic [31:0] value, string what);
    apb(1'b0, addr, '0);
    if (apb_err !== 1'b0 || apb_rdata !== value || apb_cycles > REFUSE_BOUND)
      fail($sformatf("%s: 0x%03h reads 0x%08h with PSLVERR %b after %0d pclk cycles, expected 0x%08h", what, addr, apb_rdata, apb_err, apb_cycles, value));
  endtask

  task automatic read_status();
    apb_read(STATUS);
  endtask

  task automatic wait_ready(bit muted, string what);
    int polls;
    polls = 0;
    forever begin
      read_status();
      if (apb_rdata[DSP_READY] === 1'b1 && apb_rdata[MUTED] === muted) break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: STATUS stays 0x%0h, waiting for DSP_READY with MUTED = %0d", what, apb_rdata, muted));
        break;
      end
    end
  endtask

  // Firmware steps
  task automatic load_taps(int table_index);
    apb_burst = 1'b1;
    for (int k = 0; k < FFT_POINTS; k++) begin
      if (k == FFT_POINTS - 1) apb_burst = 1'b0;
      apb_write(TAP0 + 12'(4 * k), mem[table_base + FFT_POINTS * table_index + k]);
    end
  endtask

  task automatic swap_sets();
    logic was_set;
    read_status();
    was_set = apb_rdata[ACTIVE_SET];
    apb_write(SWAP, 32'h1);
    read_status();
    if (apb_rdata[ACTIVE_SET] !== !was_set) fail($sformatf("STATUS.ACTIVE_SET is %b after a swap from %b", apb_rdata[ACTIVE_SET], was_set));
  endtask

  task automatic write_settings(int cfg);
    apb_write(CLIP_BASE, cfg_word(cfg, 1));
    apb_write(LAMBDA_MAX, cfg_word(cfg, 2));
    apb_write(PEAK_LIMIT, cfg_word(cfg, 3));
    apb_write(MU_SHIFT, cfg_word(cfg, 4));
    for (int c = 0; c < 4; c++) apb_write(FIR_COEF0 + 12'(4 * c), cfg_word(cfg, 5 + c));
  endtask

  task automatic set_ctrl(int cfg, bit mute);
    apb_write(CTRL, cfg_word(cfg, 0) | 32'(mute));
    if (mute) fresh = 1'b1;
  endtask

  // Mute and unmute, so that the next sample opens frame 0 again
  task automatic restart(int cfg);
    set_ctrl(cfg, 1'b1);
    dsp_cycles(8);
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);
  endtask

  task automatic check_settings(int cfg, bit mute, string what);
    expect_read(CTRL, cfg_word(cfg, 0) | 32'(mute), what);
    expect_read(CLIP_BASE, cfg_word(cfg, 1), what);
    expect_read(LAMBDA_MAX, cfg_word(cfg, 2), what);
    expect_read(PEAK_LIMIT, cfg_word(cfg, 3), what);
    expect_read(MU_SHIFT, cfg_word(cfg, 4), what);
    for (int c = 0; c < 4; c++) expect_read(FIR_COEF0 + 12'(4 * c), cfg_word(cfg, 5 + c), what);
  endtask

  task automatic check_reset_values(string what);
    expect_read(CTRL, 32'h3, what);
    expect_read(CLIP_BASE, 32'd8191, what);
    expect_read(LAMBDA_MAX, 32'd0, what);
    expect_read(PEAK_LIMIT, 32'd65535, what);
    expect_read(MU_SHIFT, 32'd4, what);
    expect_read(FIR_COEF0, 32'd1024, what);
    for (int c = 1; c < 4; c++) expect_read(FIR_COEF0 + 12'(4 * c), 32'd0, what);
  endtask

  // Load a table into the shadow set and make it active, then set up the limiter (chain stays muted)
  task automatic configure(int cfg, int table_index);
    load_taps(table_index);
    swap_sets();
    write_settings(cfg);
    note($sformatf("configured with tap table %0d and settings %0d", table_index, cfg));
  endtask

  // Sample driver
  int     drv_sync = -1;
  int     drv_release = -1;
  bit     drv_busy = 1'b0;
  bit     drv_abort = 1'b0;
  bit     drv_stop = 1'b0;
  bit     drv_started = 1'b0;
  int     drv_cycle = 0;
  int     drv_frames = 0;
  int     drv_stim_frames = 0;
  bit     drv_frame_active = 1'b0;
  longint seg_t0 = 0;
  int     pause_count = 0;
  int     pause_frame [MAX_PAUSES];
  int     pause_extra [MAX_PAUSES];
  logic [23:0] junk = 24'h5a3c96;

  function automatic int actual_frame(int frame);
    int shifted;
    shifted = frame;
    for (int p = 0; p < pause_count; p++)
      if (pause_frame[p] <= frame) shifted += pause_extra[p];
    return shifted;
  endfunction

  task automatic drive(bit valid, logic [23:0] data);
    @(negedge dsp_clk);
    if (drv_abort) begin
      s_axis_tvalid = 1'b0;
      return;
    end

    // Idle cycles carry changing data, which must be ignored
    junk = {junk[22:0], junk[23] ^ junk[22] ^ junk[21] ^ junk[16]};
    s_axis_tvalid = valid;
    s_axis_tdata = valid ? data : junk;
    if (!drv_started && valid) begin
      drv_started = 1'b1;
      seg_t0 = now_ps() + dsp_low_ps;
      drv_cycle = 0;
    end else if (drv_started) begin
      drv_cycle++;
    end
    if (drv_started) begin
      if (drv_cycle % H == 0) drv_frame_active = 1'b0;
      if (valid) drv_frame_active = 1'b1;
      if (drv_cycle % H == H - 1 && drv_frame_active) drv_frames++;
    end
  endtask

  function automatic bit stop_now();
    return drv_abort || (drv_stop && drv_started && (drv_cycle + 1) % H == 0);
  endfunction

  task automatic play(int seg);
    int start;
    int length;
    logic [31:0] stim;
    start = int'(mem[seg_base + 8 * seg + 1]);
    length = int'(mem[seg_base + 8 * seg + 2]);
    drv_busy = 1'b1;
    drv_abort = 1'b0;
    drv_stop = 1'b0;
    drv_started = 1'b0;
    drv_sync = -1;
    drv_release = -1;
    drv_frames = 0;
    pause_count = 0;
    mon_begin(seg);
    for (int i = start; i < start + length && !stop_now(); i++) begin
      stim = mem[i];
      case (stim[31:30])
        2'd0: drive(stim[24], stim[23:0]);
        2'd1: repeat (int'(stim[23:0])) drive(1'b0, '0);
        2'd2: begin
          drv_sync = int'(stim[7:0]);
          if (stim[8]) pause(int'(stim[7:0]));
        end
        default: begin
          for (int r = 0; r < int'(stim[11:0]) && !stop_now(); r++)
            for (int j = i - int'(stim[23:12]); j < i && !stop_now(); j++) drive(mem[j][24], mem[j][23:0]);
        end
      endcase
    end
    drv_stim_frames = (drv_cycle + 1) / H;
    for (int p = 0; p < pause_count; p++) drv_stim_frames -= pause_extra[p];
    @(negedge dsp_clk);
    s_axis_tvalid = 1'b0;
    drv_busy = 1'b0;
  endtask

  task automatic pause(int event_id);
    int frame;
    int idle;
    frame = (drv_cycle + 1) / H;
    for (int p = 0; p < pause_count; p++) frame -= pause_extra[p];
    idle = 0;
    while (drv_release != event_id && !drv_abort) begin
      drive(1'b0, '0);
      idle++;
    end
    while ((drv_cycle + 1) % H != 0 && !drv_abort) begin
      drive(1'b0, '0);
      idle++;
    end
    pause_frame[pause_count] = frame;
    pause_extra[pause_count] = idle / H;
    pause_count++;
  endtask

  task automatic wait_sync(int event_id);
    wait (drv_sync == event_id || !drv_busy);
    if (drv_sync != event_id) fail($sformatf("the stimulus ended before sync point %0d", event_id));
  endtask

  // DAC monitor
  bit     mon_enabled = 1'b0;
  bit     mon_scan = 1'b0;
  bit     mon_active = 1'b0;
  bit     mon_state_mode = 1'b0;
  bit     mon_done = 1'b0;
  bit     mon_lost = 1'b0;
  bit     mon_closing = 1'b0;
  bit     mon_resync = 1'b0;
  bit     mon_timing = 1'b1;
  bit     mon_holding = 1'b0;
  bit     mon_contiguous = 1'b0;
  logic [23:0] mon_held;
  longint mon_t_close;
  int     mon_seg;
  int     mon_list;
  int     mon_blocks;
  int     mon_block;
  int     mon_loaded;
  int     mon_k;
  int     mon_frame;
  int     mon_nvar;
  int     mon_group;
  int     mon_ptr [2];
  bit     mon_ok [2];
  bit     mon_reported;
  int     mon_state;
  int     mon_states;
  int     mon_delivered;
  int     mon_segments = 0;
  int     blocks_checked = 0;
  int     samples_checked = 0;
  bit     group_switched [MAX_GROUPS];
  int     group_frame [MAX_GROUPS];
  int     state_frame [MAX_SWAPS];

  bit     lat_set = 1'b0;
  longint lat_ref;
  longint lat_min;
  longint lat_max;
  int     reads_since_clear = 0;
  int     valid_run = 0;
  int     dac_rst_edges = 0;
  int     dsp_rst_edges = 0;

  // Throughput window
  bit     spc_armed = 1'b0;
  longint spc_from;
  int     spc_window;
  int     spc_cycles = 0;
  int     spc_valid = 0;

  function automatic void mon_begin(int seg);
    mon_seg = seg;
    mon_state_mode = mem[seg_base + 8 * seg][0];
    mon_list = int'(mem[seg_base + 8 * seg + 3]);
    mon_blocks = int'(mem[seg_base + 8 * seg + 4]);
    mon_states = mon_blocks;
    mon_block = 0;
    mon_loaded = -1;
    mon_k = 0;
    mon_state = 0;
    mon_delivered = 0;
    mon_done = 1'b0;
    mon_lost = 1'b0;
    mon_closing = 1'b0;
    mon_resync = 1'b0;
    mon_timing = 1'b1;
    mon_contiguous = 1'b0;
    for (int g = 0; g < MAX_GROUPS; g++) group_switched[g] = 1'b0;
    mon_segments++;
    mon_active = 1'b1;
  endfunction

  function automatic int block_frame(int block);
    if (mon_state_mode) return block;
    return int'(mem[mon_list + 3 * block][15:0]);
  endfunction

  function automatic void mon_load_block();
    logic [31:0] header;
    int kind;
    if (mon_state_mode) begin
      mon_frame = mon_block;
      kind = mon_frame == 0 ? 0 : (mon_frame % 2 == 1 ? 1 : 2);
      mon_nvar = mon_state + 1 < mon_states ? 2 : 1;
      mon_group = 0;
      mon_ptr[0] = mon_list + (3 * mon_state + kind) * H;
      mon_ptr[1] = mon_list + (3 * (mon_state + 1) + kind) * H;
    end else begin
      header = mem[mon_list + 3 * mon_block];
      mon_frame = int'(header[15:0]);
      mon_group = int'(header[23:16]);
      mon_nvar = int'(header[27:24]);
      mon_ptr[0] = int'(mem[mon_list + 3 * mon_block + 1]);
      mon_ptr[1] = int'(mem[mon_list + 3 * mon_block + 2]);
    end
    mon_ok[0] = 1'b1;
    mon_ok[1] = mon_nvar > 1;
    if (!mon_state_mode && mon_nvar > 1 && group_switched[mon_group]) mon_ok[0] = 1'b0;
    mon_reported = 1'b0;
    mon_loaded = mon_block;
  endfunction

  function automatic longint taken_at(int frame, int k);
    return seg_t0 + (longint'(actual_frame(frame)) * H + k) * period_ps;
  endfunction

  // A stream stopped early on a frame boundary leaves out the blocks of later frames
  function automatic bit more_blocks();
    if (mon_state_mode) return drv_busy || mon_block < drv_frames;
    return mon_block < mon_blocks && (drv_busy || block_frame(mon_block) < drv_stim_frames);
  endfunction

  // Find the position of the first output after a dac reset, by its word and time
  function automatic bit mon_locate(logic [23:0] word, longint t);
    int block;
    int k;
    longint expected;
    block = mon_block;
    k = mon_k;
    for (int n = 0; n < 64 * H && block < mon_blocks; n++) begin
      expected = taken_at(block_frame(block), k) + lat_ref;
      if (mem[int'(mem[mon_list + 3 * block + 1]) + k][23:0] === word &&
          t - expected <= 2 * period_ps && expected - t <= 2 * period_ps) begin
        mon_block = block;
        mon_load_block();
        mon_k = k;
        return 1'b1;
      end
      k++;
      if (k == H) begin
        k = 0;
        block++;
      end
    end
    return 1'b0;
  endfunction

  function automatic void mon_end_block();
    int chosen;
    chosen = mon_ok[0] ? 0 : (mon_ok[1] ? 1 : -1);
    if (chosen == 1) begin
      if (mon_state_mode) begin
        mon_state++;
        state_frame[mon_state] = mon_frame;
      end else if (!group_switched[mon_group]) begin
        group_switched[mon_group] = 1'b1;
        group_frame[mon_group] = mon_frame;
      end
    end
    blocks_checked++;
    mon_k = 0;
    mon_block++;
    if (!more_blocks()) mon_done = 1'b1;
  endfunction

  function automatic void mon_sample(logic [23:0] word, longint t);
    longint latency;
    logic [23:0] expected [2];
    if (!mon_active || mon_done || mon_lost) begin
      fail($sformatf("DAC word %06h with dac_valid high while no output is expected", word));
      return;
    end
    if (mon_resync) begin
      mon_resync = 1'b0;
      if (!mon_locate(word, t)) begin
        fail($sformatf("segment %0d: DAC word %06h after recovery is not a next model output at the latency", mon_seg, word));
        mon_lost = 1'b1;
        return;
      end
    end
    if (mon_loaded != mon_block) mon_load_block();
    for (int v = 0; v < 2; v++) begin
      expected[v] = mem[mon_ptr[v] + mon_k][23:0];
      if (mon_ok[v] && expected[v] !== word) mon_ok[v] = 1'b0;
    end
    if (!mon_ok[0] && !mon_ok[1] && !mon_reported) begin
      mon_reported = 1'b1;
      if (mon_nvar > 1)
        fail($sformatf("segment %0d frame %0d sample %0d: got %06h, expected %06h or %06h", mon_seg, mon_frame, mon_k, word, expected[0], expected[1]));
      else
        fail($sformatf("segment %0d frame %0d sample %0d: got %06h, expected %06h", mon_seg, mon_frame, mon_k, word, expected[0]));
    end

    // Latency from the cycle the sample was taken
    if (mon_timing) begin
      latency = t - taken_at(mon_frame, mon_k);
      if (!lat_set) begin
        lat_set = 1'b1;
        lat_ref = latency;
        lat_min = latency;
        lat_max = latency;
      end
      if (latency < lat_min) lat_min = latency;
      if (latency > lat_max) lat_max = latency;
      if (latency > longint'(LATENCY_LIMIT) * period_ps)
        fail($sformatf("segment %0d frame %0d sample %0d left after %0.2f cycles, limit %0d",
                       mon_seg, mon_frame, mon_k, real'(latency) / period_ps, LATENCY_LIMIT));
      if (latency - lat_ref > period_ps || lat_ref - latency > period_ps)
        fail($sformatf("segment %0d frame %0d sample %0d: latency %0.2f cycles, first seen %0.2f",
                       mon_seg, mon_frame, mon_k, real'(latency) / period_ps, real'(lat_ref) / period_ps));
    end
    samples_checked++;
    mon_delivered++;
    mon_k++;
    if (mon_k == H) mon_end_block();

    // The next sample follows in the next cycle within a frame and across consecutive active frames
    mon_contiguous = !mon_done && (mon_k != 0 || (!mon_state_mode && actual_frame(block_frame(mon_block)) == actual_frame(mon_frame) + 1) ||
                                   (mon_state_mode && mon_block == mon_frame + 1));
  endfunction

  // Stop expecting output: every sample due before the close must have left
  function automatic void mon_silence(string what);
    longint due;
    if (mon_active && !mon_done && !mon_lost && lat_set && mon_timing) begin
      due = taken_at(block_frame(mon_block), mon_k) + lat_ref;
      if (mon_block < mon_blocks && due < mon_t_close - 2 * period_ps)
        fail($sformatf("%s: frame %0d sample %0d was due %0.1f ns before the close and never left",
                       what, block_frame(mon_block), mon_k, ns_of(mon_t_close - due)));
    end
    mon_active = 1'b0;
  endfunction

  function automatic void mon_close();
    mon_closing = 1'b1;
    mon_contiguous = 1'b0;
    mon_t_close = now_ps();
  endfunction

  always @(negedge dac_clk) begin
    dac_rst_edges = dac_rst_n === 1'b1 ? 0 : dac_rst_edges + 1;
    dsp_rst_edges = dsp_rst_n === 1'b1 ? 0 : dsp_rst_edges + 1;
    if (spc_armed && now_ps() >= spc_from && spc_cycles < spc_window) begin
      spc_cycles++;
      if (dac_valid === 1'b1) spc_valid++;
    end
    if (mon_enabled && !mon_scan) begin
      if (dac_valid !== 1'b0 && dac_valid !== 1'b1) fail("dac_valid is unknown");
      if (scan_out !== 16'h0) fail($sformatf("scan_out is %04h", scan_out));
      if (dac_valid === 1'b1 && (dac_rst_edges >= 2 || dsp_rst_edges >= 4))
        fail("dac_valid high while a fast reset is asserted");
      if (dac_valid === 1'b0 && (dac_i !== 12'h0 || dac_q !== 12'h0))
        fail($sformatf("DAC words %03h %03h while dac_valid is low", dac_i, dac_q));
      if (mon_holding && dac_valid === 1'b1 && {dac_q, dac_i} === mon_held) begin
      end else if (dac_valid === 1'b1) begin
        mon_holding = 1'b0;
        reads_since_clear++;
        valid_run++;
        mon_sample({dac_q, dac_i}, now_ps() - dsp_high_ps);
      end else begin
        valid_run = 0;
        if (mon_contiguous && mon_active && !mon_closing && !mon_resync && !mon_holding && dac_rst_edges == 0 && dsp_rst_edges == 0)
          fail($sformatf("dac_valid fell between consecutive samples (segment %0d frame %0d sample %0d next)", mon_seg, mon_frame, mon_k));
        mon_contiguous = 1'b0;
      end
    end
  end

  // The DAC port is registered, so it may change only at a rising edge of its clock
  longint dac_rise = -1;
  longint scan_rise = -1;
  int     port_changes = 0;

  always @(posedge dac_clk) dac_rise = now_ps();
  always @(posedge scan_clk) scan_rise = now_ps();

  always @(dac_valid or dac_i or dac_q) begin
    if (mon_enabled && now_ps() != dac_rise && now_ps() != scan_rise) begin
      port_changes++;
      if (port_changes <= 4)
        fail($sformatf("DAC port changed to valid %b, %03h %03h between clock edges (dac_rst_n %b, dsp_rst_n %b)",
                       dac_valid, dac_q, dac_i, dac_rst_n, dsp_rst_n));
    end
  end

  task automatic wait_drained(string what);
    longint limit;
    limit = now_ps() + 600_000;
    while (!mon_done && !mon_lost && now_ps() < limit) dsp_cycles(16);
    if (!mon_done) fail($sformatf("%s: %0d of the expected blocks arrived", what, mon_block));
    dsp_cycles(32);
  endtask

  always @(negedge dsp_rst_n or negedge apb_presetn) fresh = 1'b1;

  // Reset helpers
  task automatic power_up(real low_ns);
    dsp_rst_n = 1'b0;
    dac_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(low_ns);
    apb_presetn = 1'b1;
    #0.37 dsp_rst_n = 1'b1;
    #0.21 dac_rst_n = 1'b1;
    dac_cycles(4);
    mon_enabled = 1'b1;
    first_read(CTRL, 32'h3, "first access after power-up");
    wait_ready(1'b1, "power-up");
    read_status();
    if (apb_rdata[3:0] !== 4'b1010) fail($sformatf("STATUS after power-up is 0x%0h, expected 0xa", apb_rdata));
  endtask

  task automatic clear_reset_seen(string what);
    read_status();
    if (apb_rdata[DSP_RESET_SEEN] !== 1'b1) fail($sformatf("%s: STATUS.DSP_RESET_SEEN is not set", what));
    apb_write(STATUS, 32'(1 << DSP_RESET_SEEN));
    read_status();
    if (apb_rdata[DSP_RESET_SEEN] !== 1'b0) fail($sformatf("%s: STATUS.DSP_RESET_SEEN did not clear", what));
  endtask

  task automatic start_segment(int seg);
    if (!fresh) fail("bench sequence: a segment must follow a mute or reset, since the frame grid keeps running");
    fresh = 1'b0;
    fork
      play(seg);
    join_none
    wait (drv_busy);
  endtask

  // Run of one segment from start to the last output
  task automatic stream(int seg, string what);
    reads_since_clear = 0;
    note($sformatf("%s: segment %0d", what, seg));
    start_segment(seg);
    wait (!drv_busy);
    wait_drained(what);
  endtask

  // Mute with the stream running: no output after the write ends
  task automatic mute(int cfg, string what);
    mon_close();
    set_ctrl(cfg, 1'b1);
    mon_silence(what);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int cfg;
    cfg = 0;
    power_up(RESET_NS + 50.0);
    configure(cfg, 0);
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);

    // Count valid cycles over a window that starts after the FIFO has primed
    reads_since_clear = 0;
    start_segment(0);
    note("streaming");
    wait (reads_since_clear > 0);
    spc_from = now_ps() + 128 * period_ps;
    spc_window = 9000;
    spc_armed = 1'b1;
    wait (!drv_busy);
    wait_drained("workload");
    if (spc_cycles < spc_window) fail($sformatf("throughput window has %0d cycles", spc_cycles));
    note($sformatf("%0d blocks, %0d samples compared", blocks_checked, samples_checked));
    $display("FIGURE latency_cycles %0d", (lat_max + period_ps - 1) / period_ps);
    $display("FIGURE samples_per_cycle %0.4f", real'(spc_valid) / real'(spc_cycles));
  endtask

  task automatic run_dr1();
    int cfg;
    int refused_tap;
    logic [31:0] refused_value;
    cfg = 0;
    refused_tap = param(0);
    refused_value = param(1);
    power_up(RESET_NS + 20.0);
    configure(cfg, 0);
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);
    stream(0, "set B with table 0");

    // Muted chain: gates closed, then a full table and a swap
    set_ctrl(cfg, 1'b1);
    dsp_cycles(500);
    max_write_cycles = 0;
    load_taps(1);
    swap_sets();
    note($sformatf("muted load of %0d taps and a swap, longest transfer %0d pclk cycles", FFT_POINTS, max_write_cycles));
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);
    stream(1, "set A with table 1 after the muted load");

    // dsp_clk domain held in reset: tap write and swap are refused
    #3.3 dsp_rst_n = 1'b0;
    #(RESET_NS);
    apb_refused(TAP0 + 12'(4 * refused_tap), refused_value, "tap write during dsp reset");
    apb_refused(SWAP, 32'h1, "swap during dsp reset");
    read_status();
    if (apb_rdata[DSP_READY] !== 1'b0) fail("STATUS.DSP_READY is set during dsp reset");
    apb_write(CLIP_BASE, cfg_word(1, 1));
    if (apb_cycles != 1) fail($sformatf("CLIP_BASE write during dsp reset took %0d pclk cycles, expected none waited", apb_cycles));
    #(RESET_NS);
    dsp_rst_n = 1'b1;

    // Writes that straddle the reload must all reach the dsp side
    apb_burst = 1'b1;
    for (int w = 11; w >= 0; w--) begin
      if (w == 0) apb_burst = 1'b0;
      apb_write(CLIP_BASE, cfg_word(1, 1) + 32'(100 * w));
    end
    wait_ready(1'b0, "after dsp reset");
    clear_reset_seen("dsp reset");
    read_status();
    if (apb_rdata[ACTIVE_SET] !== 1'b0) fail("active set changed by the refused swap");
    check_settings(1, 1'b0, "after dsp reset");
    dsp_cycles(16);

    // Swap with the stream stopped, then a table load in an idle window
    note("segment 2 with a swap and a table load while the stream is stopped");
    reads_since_clear = 0;
    start_segment(2);
    wait_sync(1);
    apb_write(SWAP, 32'h1);
    note($sformatf("swap with the stream stopped took %0d pclk cycles", apb_cycles));
    drv_release = 1;
    wait_sync(2);
    max_write_cycles = 0;
    load_taps(2);
    swap_sets();
    note($sformatf("idle-window load, longest transfer %0d pclk cycles", max_write_cycles));
    drv_release = 2;
    wait (!drv_busy);
    wait_drained("idle-window load");
  endtask

  // Swap then an immediate tap write, at every offset of the request in a frame
  task automatic run_dr2();
    int cfg;
    int max_swaps;
    int swaps;
    int covered;
    int offsets [H];
    longint request [MAX_SWAPS];
    longint done [MAX_SWAPS];
    longint window_end;
    longint first_edge;
    longint chosen;
    longint lo;
    longint hi;
    longint cand_lo;
    longint cand_hi;
    int offset;
    int first_frame;
    cfg = 0;
    max_swaps = param(0);
    power_up(RESET_NS + 20.0);
    configure(cfg, 0);
    load_taps(1);
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);
    note("periodic stream with swaps at every request offset");
    start_segment(0);
    wait (drv_started);
    for (int o = 0; o < H; o++) offsets[o] = 0;
    covered = 0;
    swaps = 0;
    while (covered < H && swaps < max_swaps) begin
      // First pclk edge ahead whose offset still lacks a round; every offset recurs within 256 edges
      first_frame = drv_cycle / H + 1;
      first_edge = seg_t0 + longint'(first_frame) * H * period_ps;
      if (first_edge < now_ps() + 20000) first_edge = now_ps() + 20000;
      first_edge = 1300 + ((first_edge - 1300 + 9999) / 10000) * 10000;
      window_end = first_edge + 256 * 10000;
      chosen = first_edge;
      for (longint e = first_edge; e < window_end; e += 10000) begin
        offset = int'(((e - seg_t0) / period_ps) % H);
        if (offsets[offset] < SWAP_ROUNDS) begin
          chosen = e;
          break;
        end
      end
      offset = int'(((chosen - seg_t0) / period_ps) % H);
      while (now_ps() < chosen - 15000) @(negedge pclk);
      apb_write(SWAP, 32'h1);
      if (apb_t_setup != chosen) fail($sformatf("swap request at %0d ps, planned %0d ps", apb_t_setup, chosen));
      request[swaps] = apb_t_setup;
      done[swaps] = apb_t_done;
      apb_write(TAP0 + 12'(4 * param(1 + 2 * swaps)), param(2 + 2 * swaps));
      offsets[offset]++;
      if (offsets[offset] == SWAP_ROUNDS) covered++;
      swaps++;
    end
    note($sformatf("%0d swaps cover %0d of %0d request offsets %0d times each, longest transfer %0d pclk cycles",
                   swaps, covered, H, SWAP_ROUNDS, max_write_cycles));
    if (covered < H) fail($sformatf("only %0d request offsets were reached %0d times", covered, SWAP_ROUNDS));
    dsp_cycles(4 * H);
    drv_stop = 1'b1;
    wait (!drv_busy);
    wait_drained("swap series");
    if (mon_state != swaps) fail($sformatf("blocks show %0d swaps, %0d were made", mon_state, swaps));

    // Each swap must land on the first block that reaches the equalizer after the request
    lo = -(longint'(1) << 40);
    hi = longint'(1) << 40;
    for (int s = 0; s < swaps && s < mon_state; s++) begin
      cand_lo = request[s] - taken_at(state_frame[s + 1], 0) - 2 * period_ps;
      if (cand_lo > lo) lo = cand_lo;
      if (state_frame[s + 1] > 0) begin
        cand_hi = request[s] + 20000 + 4 * period_ps - taken_at(state_frame[s + 1] - 1, 0);
        if (cand_hi < hi) hi = cand_hi;
      end
    end
    if (lo > hi) fail("the swaps do not land at one fixed offset behind the frame start");

    // A swap transfer ends only once the swap has taken effect
    for (int s = 0; s < swaps && s < mon_state; s++)
      if (state_frame[s + 1] > 0 && done[s] < taken_at(state_frame[s + 1], 0) + lo)
        fail($sformatf("swap %0d ended %0.1f cycles before its block reached the equalizer", s,
                       real'(taken_at(state_frame[s + 1], 0) + lo - done[s]) / period_ps));
    if (lo <= hi) note($sformatf("every swap took effect at the next block boundary, %0.1f to %0.1f cycles behind the input frame",
                        real'(lo) / period_ps, real'(hi) / period_ps));
  endtask

  task automatic run_dr3();
    int cfg;
    int offsets [5] = '{0, H / 4 + 1, H / 2 + 1, 3 * H / 4, H - 1};
    cfg = 0;
    power_up(RESET_NS + 20.0);
    configure(cfg, 0);
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);

    // Mute at several points of a frame, and a partial load into the shadow set while muted
    foreach (offsets[m]) begin
      reads_since_clear = 0;
      start_segment(0);
      wait_sync(1);
      dsp_cycles(offsets[m]);
      mute(cfg, $sformatf("mute at offset %0d", offsets[m]));
      wait (!drv_busy);
      if (m == 2) begin
        for (int k = 0; k < 40; k++) apb_write(TAP0 + 12'(4 * k), mem[table_base + FFT_POINTS + k]);
        note("40 taps of table 1 written to the shadow set while muted");
      end
      dsp_cycles(300);
      read_status();
      if (apb_rdata[3:0] !== 4'b1011) fail($sformatf("STATUS while muted is 0x%0h, expected 0xb", apb_rdata[3:0]));
      set_ctrl(cfg, 1'b0);
      dsp_cycles(16);
      note($sformatf("mute at offset %0d of a frame and unmute", offsets[m]));
    end
    stream(0, "after the mutes");

    // dsp reset alone during traffic, with MUTE = 0
    restart(cfg);
    start_segment(0);
    wait_sync(1);
    dsp_cycles(21);
    mon_close();
    dsp_rst_n = 1'b0;
    #(RESET_NS);
    dsp_rst_n = 1'b1;
    drv_abort = 1'b1;
    mon_silence("dsp reset with MUTE = 0");
    wait (!drv_busy);
    wait_ready(1'b0, "dsp reset with MUTE = 0");
    clear_reset_seen("dsp reset with MUTE = 0");
    read_status();
    if (apb_rdata[ACTIVE_SET] !== 1'b1) fail("active set not restored after dsp reset");
    check_settings(cfg, 1'b0, "after dsp reset");
    dsp_cycles(16);
    stream(0, "after dsp reset with MUTE = 0");

    // dsp reset alone during traffic, with MUTE = 1
    restart(cfg);
    start_segment(0);
    wait_sync(1);
    mute(cfg, "mute before dsp reset");
    dsp_cycles(40);
    dsp_rst_n = 1'b0;
    #(RESET_NS);
    dsp_rst_n = 1'b1;
    wait_ready(1'b1, "dsp reset with MUTE = 1");
    drv_abort = 1'b1;
    wait (!drv_busy);
    clear_reset_seen("dsp reset with MUTE = 1");
    check_settings(cfg, 1'b1, "after dsp reset while muted");
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);
    stream(0, "after dsp reset with MUTE = 1");

    // APB reset alone during traffic: the dsp side reloads the reset values and mutes
    restart(cfg);
    start_segment(0);
    wait_sync(1);
    mon_close();
    #1.7 apb_presetn = 1'b0;
    #(RESET_NS);
    apb_presetn = 1'b1;
    first_read(CTRL, 32'h3, "first read after APB reset");
    wait_ready(1'b1, "APB reset");
    mon_silence("APB reset");
    drv_abort = 1'b1;
    wait (!drv_busy);
    read_status();
    if (apb_rdata[3:0] !== 4'b1010) fail($sformatf("STATUS after APB reset is 0x%0h, expected 0xa", apb_rdata[3:0]));
    check_reset_values("after APB reset");
    apb_write(CTRL, 32'h2);
    dsp_cycles(16);
    stream(1, "reset values after APB reset");
  endtask

  task automatic run_dr4();
    int cfg;
    cfg = 0;
    power_up(RESET_NS + 20.0);
    configure(cfg, 0);
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);

    // dac reset alone at each read pointer phase, stream running
    reads_since_clear = 0;
    start_segment(0);
    wait (reads_since_clear >= H);
    for (int extra = 0; extra < 2; extra++) begin
      for (int phase = 0; phase < 16; phase++) begin
        @(negedge dac_clk);
        while (reads_since_clear % 16 != phase || valid_run == 0) @(negedge dac_clk);
        dac_cycles(extra);
        #0.1 dac_rst_n = 1'b0;
        #(RESET_NS);
        dac_rst_n = 1'b1;
        mon_resync = 1'b1;
        reads_since_clear = 0;
        wait (valid_run > 8 || !drv_busy);
        if (!drv_busy) fail("stream ended before all dac reset cases ran");
      end
      note($sformatf("dac reset at 16 pointer phases, %0d extra cycle", extra));
    end
    drv_stop = 1'b1;
    wait (!drv_busy);
    wait_drained("dac resets");
    write_settings(1);
    restart(cfg);

    // dsp reset alone at each read pointer phase
    for (int extra = 0; extra < 2; extra++) begin
      for (int phase = 0; phase < 16; phase++) begin
        reads_since_clear = 0;
        start_segment(1);
        wait (reads_since_clear >= H);
        @(negedge dac_clk);
        while (reads_since_clear % 16 != phase || valid_run == 0) @(negedge dac_clk);
        dac_cycles(extra);
        mon_close();
        #0.1 dsp_rst_n = 1'b0;
        #(RESET_NS);
        dsp_rst_n = 1'b1;
        drv_abort = 1'b1;
        mon_silence("dsp reset");
        wait (!drv_busy);
        wait_ready(1'b0, "dsp reset");
        clear_reset_seen("dsp reset");
        dsp_cycles(16);
      end
      note($sformatf("dsp reset at 16 pointer phases, %0d extra cycle", extra));
    end
    stream(1, "after the dsp resets");
  endtask

  // First accesses after a reset: samples offered at once must be dropped
  task automatic offer_samples(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge dsp_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = 24'h123456 + 24'(i);
    end
    @(negedge dsp_clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic run_resets();
    int cfg;
    int tap;
    logic [31:0] value;
    int write_dsp_cycles;
    int refused;
    int completed;
    longint reset_at;
    cfg = 0;
    tap = param(0);
    value = param(1);

    // All three together at the minimum length from the random start state
    dsp_rst_n = 1'b0;
    dac_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_NS);
    dsp_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    apb_presetn = 1'b1;
    fork
      offer_samples(8);
      begin
        dac_cycles(2);
        mon_enabled = 1'b1;
      end
    join_none
    first_read(CTRL, 32'h3, "first access after power-up");
    wait_ready(1'b1, "power-up");
    note("all resets together from a random state, first accesses served");
    configure(cfg, 0);
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);
    stream(0, "after power-up");

    // dsp_rst_n alone in mid-traffic, samples offered in the first cycle after it
    restart(cfg);
    start_segment(0);
    wait_sync(1);
    mon_close();
    dsp_rst_n = 1'b0;
    #(RESET_NS - 10.0);
    drv_abort = 1'b1;
    wait (!drv_busy);
    #(10.0 - 2 * period_ns);
    @(negedge dsp_clk);
    #0.2 dsp_rst_n = 1'b1;
    offer_samples(8);
    mon_silence("dsp reset");
    wait_ready(1'b0, "dsp reset");
    clear_reset_seen("dsp reset");
    dsp_cycles(16);
    stream(0, "after dsp reset alone");

    // dac_rst_n alone in mid-traffic, output checked from the first cycle after it
    restart(cfg);
    reads_since_clear = 0;
    start_segment(0);
    wait_sync(1);
    dac_cycles(30);
    dac_rst_n = 1'b0;
    #(RESET_NS);
    dac_rst_n = 1'b1;
    mon_resync = 1'b1;
    wait (!drv_busy);
    wait_drained("dac reset alone");
    note("dac reset alone, output resumed with the next samples");

    // apb_presetn alone in mid-traffic, a read in the first pclk cycle after it
    restart(cfg);
    start_segment(0);
    wait_sync(1);
    mon_close();
    apb_presetn = 1'b0;
    #(RESET_NS);
    apb_presetn = 1'b1;
    first_read(CTRL, 32'h3, "first access after APB reset");
    wait_ready(1'b1, "APB reset");
    mon_silence("APB reset");
    drv_abort = 1'b1;
    wait (!drv_busy);
    check_reset_values("after APB reset");
    configure(cfg, 0);
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);
    stream(0, "after APB reset alone");

    // All three together in mid-traffic
    restart(cfg);
    start_segment(0);
    wait_sync(1);
    mon_close();
    dsp_rst_n = 1'b0;
    dac_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_NS - 10.0);
    drv_abort = 1'b1;
    wait (!drv_busy);
    #(10.0 - 2 * period_ns);
    dsp_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    apb_presetn = 1'b1;
    mon_silence("all resets");
    fork
      offer_samples(8);
    join_none
    first_read(CTRL, 32'h3, "first access after all resets");
    wait_ready(1'b1, "all resets");
    configure(cfg, 0);
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);
    stream(0, "after all resets together");
    restart(cfg);

    // dsp reset in each dsp_clk cycle of a tap write
    apb_write(TAP0 + 12'(4 * tap), value);
    write_dsp_cycles = int'((apb_t_done - apb_t_setup) / period_ps) + 4;
    refused = 0;
    completed = 0;
    for (int c = 0; c <= write_dsp_cycles; c++) begin
      fork
        apb(1'b1, TAP0 + 12'(4 * tap), value ^ 32'(c));
        begin
          wait (apb_psel);
          #(ns_of(5000 + longint'(c) * period_ps));
          reset_at = now_ps();
          dsp_rst_n = 1'b0;
          #(RESET_NS);
          dsp_rst_n = 1'b1;
        end
      join
      if (apb_err === 1'b1) begin
        refused++;
        if (apb_t_done - reset_at > 50000)
          fail($sformatf("tap write hit by dsp reset %0d cycles in ended %0.1f ns after the reset", c, ns_of(apb_t_done - reset_at)));
      end else begin
        completed++;
        if (apb_t_done > reset_at + 50000)
          fail($sformatf("tap write hit by dsp reset %0d cycles in ended without PSLVERR %0.1f ns after the reset", c, ns_of(apb_t_done - reset_at)));
      end
      wait_ready(1'b0, "dsp reset during a tap write");
      clear_reset_seen("dsp reset during a tap write");
    end
    note($sformatf("dsp reset at %0d points of a tap write: %0d completed, %0d refused", write_dsp_cycles + 1, completed, refused));

    // APB reset in each pclk cycle of a tap write
    for (int c = 0; c < 8; c++) begin
      fork
        apb(1'b1, TAP0 + 12'(4 * tap), value);
        begin
          wait (apb_psel);
          #(5.0 + 10.0 * c);
          apb_presetn = 1'b0;
          #(RESET_NS);
          apb_presetn = 1'b1;
        end
      join
      first_read(CTRL, 32'h3, "first access after APB reset in a tap write");
      wait_ready(1'b1, "APB reset during a tap write");
      read_status();
      if (apb_rdata[3:0] !== 4'b1010) fail($sformatf("STATUS after APB reset in a tap write is 0x%0h", apb_rdata[3:0]));
    end
    note("APB reset at 8 points of a tap write");

    // Taps are reloaded after resets, as firmware must
    configure(cfg, 0);
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);
    stream(0, "after the resets in transfers");
  endtask

  task automatic run_framing();
    int cfg;
    int tap;
    logic [31:0] value;
    int refusals;
    logic [31:0] status;
    logic [11:0] bad [12] = '{12'h00C, 12'h030, 12'h034, 12'h03C, 12'h100, 12'h3FC, TAP0 + 12'(4 * FFT_POINTS),
                              12'h5FC, 12'h600, 12'h7FC, 12'h800, 12'hFFC};
    cfg = 0;
    tap = param(0);
    value = param(1);
    power_up(RESET_NS + 20.0);
    configure(cfg, 0);
    load_taps(1);

    // Tap writes past the last bin are refused and must leave both sets alone, which
    // the blocks of table 0 before the swap and of table 1 after it show
    for (int k = FFT_POINTS; k < 128; k++) begin
      apb(1'b1, TAP0 + 12'(4 * k), {2'b0, 14'h2000 ^ 14'(k), 2'b0, 14'h1FFF ^ 14'(3 * k)});
      if (apb_err !== 1'b1) fail($sformatf("write to TAP[%0d] at 0x%03h ended without PSLVERR", k, TAP0 + 12'(4 * k)));
    end
    note($sformatf("writes to TAP[%0d] to TAP[127] refused", FFT_POINTS));
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);

    // Bursts, gaps, skipped frames, bypass changes in traffic, swap with the stream stopped
    note("bursts, gaps and skipped frames");
    reads_since_clear = 0;
    start_segment(0);
    wait_sync(1);
    set_ctrl(1, 1'b0);
    note("bypass set during traffic");
    wait_sync(2);
    set_ctrl(cfg, 1'b0);
    note("bypass cleared during traffic");
    wait_sync(3);
    apb_write(SWAP, 32'h1);
    note($sformatf("swap with the stream stopped took %0d pclk cycles", apb_cycles));
    drv_release = 3;
    wait (!drv_busy);
    wait_drained("framing");
    for (int g = 1; g <= 2; g++)
      if (!group_switched[g]) fail($sformatf("bypass change %0d never showed in the output", g));
      else note($sformatf("bypass change %0d first seen in frame %0d", g, group_frame[g]));

    // Tap write right after a dsp reset is refused until DSP_READY
    dsp_rst_n = 1'b0;
    #(RESET_NS);
    dsp_rst_n = 1'b1;
    refusals = 0;
    forever begin
      apb(1'b1, TAP0 + 12'(4 * tap), value);
      if (apb_err !== 1'b1) break;
      if (apb_cycles > REFUSE_BOUND) fail($sformatf("refused tap write took %0d pclk cycles", apb_cycles));
      refusals++;
      read_status();
      if (apb_rdata[DSP_READY] === 1'b1) begin
        apb(1'b1, TAP0 + 12'(4 * tap), value);
        if (apb_err !== 1'b0) fail("tap write refused with DSP_READY set");
        break;
      end
      if (refusals > 100) begin
        fail("tap writes stay refused after a dsp reset");
        break;
      end
    end
    if (refusals == 0) fail("tap write in the first cycle after a dsp reset was not refused");
    note($sformatf("tap write refused %0d times after a dsp reset, then accepted", refusals));
    clear_reset_seen("dsp reset");

    // Undefined addresses and register fields
    foreach (bad[a]) begin
      apb(1'b1, bad[a], 32'hFFFF_FFFF);
      if (apb_err !== 1'b1) fail($sformatf("write to undefined 0x%03h without PSLVERR", bad[a]));
      apb(1'b0, bad[a], '0);
      if (apb_err !== 1'b1 || apb_rdata !== 32'h0) fail($sformatf("read of undefined 0x%03h: PSLVERR %b, data 0x%08h", bad[a], apb_err, apb_rdata));
    end
    check_settings(cfg, 1'b0, "after writes to undefined addresses");
    expect_read(SWAP, 32'h0, "SWAP reads 0");
    expect_read(TAP0 + 12'h10, 32'h0, "TAP reads 0");
    expect_read(CLIP_BASE | 12'h3, cfg_word(cfg, 1), "byte offset ignored");
    apb_write(CLIP_BASE | 12'h2, 32'hFFFF_FFFF);
    expect_read(CLIP_BASE, 32'h7FFF, "CLIP_BASE width");
    apb_write(LAMBDA_MAX, 32'hFFFF_FFFF);
    expect_read(LAMBDA_MAX, 32'h7FFF, "LAMBDA_MAX width");
    apb_write(PEAK_LIMIT, 32'hFFFF_FFFF);
    expect_read(PEAK_LIMIT, 32'hFFFF, "PEAK_LIMIT width");
    apb_write(MU_SHIFT, 32'hFFFF_FFFF);
    expect_read(MU_SHIFT, 32'hF, "MU_SHIFT width");
    for (int c = 0; c < 4; c++) begin
      apb_write(FIR_COEF0 + 12'(4 * c), 32'hFFFF_FFFF);
      expect_read(FIR_COEF0 + 12'(4 * c), 32'hFFF, "FIR_COEF width");
    end
    apb_write(CTRL, 32'hFFFF_FFFF);
    expect_read(CTRL, 32'h3, "CTRL width");
    read_status();
    status = apb_rdata;
    apb_write(SWAP, 32'hFFFF_FFFE);
    apb_write(STATUS, 32'hFFFF_FFFF);
    read_status();
    if (apb_rdata[31:4] !== 28'h0) fail($sformatf("STATUS unused bits read 0x%08h", apb_rdata));
    if (apb_rdata[3:0] !== (status[3:0] & 4'b1011))
      fail($sformatf("STATUS is 0x%0h after a SWAP write of 0 and a STATUS write of ones, was 0x%0h", apb_rdata[3:0], status[3:0]));
    note("undefined addresses refused, register widths and byte offsets as specified");

    // Saturation at every stage with full-scale input
    configure(2, 2);
    set_ctrl(2, 1'b0);
    dsp_cycles(16);
    stream(1, "full-scale input");

    // Clipped products next to a DAC rounding step
    set_ctrl(3, 1'b1);
    configure(3, 3);
    set_ctrl(3, 1'b0);
    dsp_cycles(16);
    stream(2, "clip products next to a rounding step");
  endtask

  // Scan controls seen from the ports
  int scan_pos;

  function automatic bit scan_position(output int position);
    int block;
    int k;
    if (dac_valid !== 1'b1) return 1'b0;
    for (int n = scan_pos; n < scan_pos + 24 && n < mon_blocks * H; n++) begin
      block = n / H;
      k = n % H;
      if (mem[int'(mem[mon_list + 3 * block + 1]) + k][23:0] === {dac_q, dac_i}) begin
        position = n;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic scan_advance(int expected, bit checked, string what);
    int position;
    if (!scan_position(position)) begin
      if (checked) fail($sformatf("%s: DAC output %06h (valid %b) is not in the stream ahead", what, {dac_q, dac_i}, dac_valid));
      else note($sformatf("%s: DAC output %06h (valid %b) is not in the stream ahead (outside the scan_en protocol, not checked)", what, {dac_q, dac_i}, dac_valid));
      return;
    end
    if (checked && position - scan_pos != expected)
      fail($sformatf("%s: output advanced by %0d entries, expected %0d", what, position - scan_pos, expected));
    if (checked)
      note($sformatf("%s: output advanced by %0d entries, expected %0d", what, position - scan_pos, expected));
    else
      note($sformatf("%s: output advanced by %0d entries (outside the scan_en protocol, not checked)", what, position - scan_pos));
    scan_pos = position;
  endtask

  // Change scan_en a set time after a scan_clk rise, then hold scan_clk low
  task automatic scan_en_after_rise(real placement, logic value);
    scan_level = 1'b1;
    if (placement < 5.0) begin
      #(placement) scan_en = value;
      #(5.0 - placement) scan_level = 1'b0;
    end else begin
      #5.0;
      if (placement == 5.0) scan_en = value;
      scan_level = 1'b0;
      if (placement > 5.0) #(placement - 5.0) scan_en = value;
    end
    #25.0;
  endtask

  task automatic scan_pulse();
    scan_level = 1'b1;
    #5.0 scan_level = 1'b0;
    #5.0;
  endtask

  // Pulse scan_clk in shift mode, one output entry a pulse
  task automatic shift_pulses(int count, string what);
    for (int p = 0; p < count; p++) begin
      scan_pulse();
      scan_advance(1, 1'b1, what);
    end
  endtask

  // scan_en edges at set points after a scan_clk rise
  task automatic scan_en_placements();
    real placement [5] = '{5.1, 0.1, 2.0, 4.9, 5.0};
    bit in_protocol;
    foreach (placement[i]) begin
      in_protocol = placement[i] > 5.0;

      // Shift to capture
      scan_en_after_rise(placement[i], 1'b0);
      dac_cycles(100);
      scan_advance(3, in_protocol, $sformatf("scan_en falls %0.1f ns after a shift rise", placement[i]));

      // Capture to shift
      scan_en_after_rise(placement[i], 1'b1);
      scan_advance(0, in_protocol, $sformatf("scan_en rises %0.1f ns after a capture-mode rise", placement[i]));
      scan_pulse();
      scan_advance(1, in_protocol, $sformatf("first shift pulse after scan_en rose %0.1f ns after a rise", placement[i]));
      #20.0;
    end
  endtask

  // The shift pulses run only with +shift_pulses, which the RTL bench alone gives. In a
  // netlist with stitched chains the same pulses shift the chains, not the datapath.
  task automatic run_scan();
    int cfg;
    bit shifting;
    cfg = 0;
    shifting = $test$plusargs("shift_pulses");
    if (shifting) note("with shift pulses, for the RTL only");
    else note("capture and held scan_clk only, valid on every netlist");
    power_up(RESET_NS + 20.0);
    configure(cfg, 0);
    set_ctrl(cfg, 1'b0);
    dsp_cycles(16);
    reads_since_clear = 0;
    start_segment(0);

    // Enter test mode only after the last sample is taken, because samples offered in test
    // mode are lost. The pipeline then still holds about a latency of output to shift out.
    wait (!drv_busy);
    if (mon_done || H * mon_blocks - mon_delivered < 64)
      fail($sformatf("only %0d outputs left in the pipeline for the scan steps", H * mon_blocks - mon_delivered));
    @(negedge scan_free);
    #1.0;
    scan_manual = 1'b1;
    mon_scan = 1'b1;
    scan_pos = mon_block * H + mon_k - 1;
    if (!scan_position(scan_pos)) fail("no stream position before entering test mode");

    // Enter test mode before raising scan_en, because a netlist's scan flops take their scan
    // input whenever scan_en is high and would shift on the functional clocks
    test_mode = 1'b1;
    #30.0;
    scan_advance(0, 1'b0, "entering test mode");

    // Enter shift with scan_clk held low
    scan_en = 1'b1;
    #25.0;
    scan_advance(0, 1'b1, "scan_en rises after entering test mode");
    dac_cycles(200);
    scan_advance(0, 1'b1, "scan_clk held low for 200 dac_clk cycles");
    if (shifting) shift_pulses(5, "shift pulse");
    #20.0;

    // Capture with scan_clk low
    scan_en = 1'b0;
    #25.0;
    scan_advance(2, 1'b1, "capture");
    dac_cycles(300);
    scan_advance(0, 1'b1, "300 dac_clk cycles after a capture");

    // Pulse scan_clk in capture mode, which clocks only the pclk flops
    scan_pulse();
    scan_advance(0, 1'b1, "scan_clk pulse in capture mode");

    // Return to shift with scan_clk low
    scan_en = 1'b1;
    #25.0;
    scan_advance(0, 1'b1, "scan_en rises with scan_clk low after a capture");
    if (shifting) begin
      shift_pulses(3, "shift pulse after capture");
      note("shift and capture advance the DAC output by one and two entries");
      scan_en_placements();
    end else begin
      note("capture advances the DAC output by two entries, held scan_clk by none");
    end

    // Back to functional mode, the rest of the stream must follow in order
    scan_en = 1'b0;
    #25.0;
    scan_advance(2, 1'b1, "last capture");

    // The output register holds its word until the functional clock returns
    @(negedge dac_clk);
    mon_block = (scan_pos + 1) / H;
    mon_k = (scan_pos + 1) % H;
    mon_loaded = -1;
    mon_timing = 1'b0;
    mon_held = {dac_q, dac_i};
    mon_holding = 1'b1;

    // Leave test mode with the monitor still off and turn it on at the next rising edge. A
    // netlist gates scan_out with test_mode, and those gates can settle after the monitor
    // has checked this falling edge.
    test_mode = 1'b0;
    @(posedge dac_clk);
    mon_scan = 1'b0;
    #30.0;
    scan_manual = 1'b0;
    wait (!drv_busy);
    wait_drained("after test mode");
    note("functional output resumed in order after test mode");
  endtask

  // ---------------------------------------------------------------------------

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (port_changes > 0) note($sformatf("the DAC port changed between clock edges %0d times", port_changes));
    if (lat_set)
      note($sformatf("latency %0.2f to %0.2f dsp_clk cycles", real'(lat_min) / period_ps, real'(lat_max) / period_ps));
    note($sformatf("%0d segments, %0d blocks, %0d samples compared, %0d errors", mon_segments, blocks_checked, samples_checked, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    period_ps = int'(period_ns * 1000.0);
    dsp_high_ps = (period_ps + 1) / 2;
    dsp_low_ps = period_ps - dsp_high_ps;
    dac_phase_ps = period_ps * 37 / 100;
    note($sformatf("dsp_clk and dac_clk %0d ps, dac_clk %0d ps behind", period_ps, dac_phase_ps));
    load_case();
    start_clocks();
    case (test)
      "workload": run_workload();
      "dr1": run_dr1();
      "dr2": run_dr2();
      "dr3": run_dr3();
      "dr4": run_dr4();
      "resets": run_resets();
      "framing": run_framing();
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

  // Watchdog
  initial begin
    #2_000_000.0;
    fail("watchdog: the run did not finish within 2 ms");
    finish_bench();
  end

  initial begin
    wait (errors > 200);
    finish_bench();
  end

endmodule
