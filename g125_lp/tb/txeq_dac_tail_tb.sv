// DAC tail after a dac_rst_n pulse

`timescale 1ns / 1ps

module txeq_dac_tail_tb;

  localparam int OFFSETS = 14;
  localparam int ITERATIONS = OFFSETS + 2;
  localparam int LATENCY_LIMIT = 360;
  localparam int GAP_CYCLES = 1150;
  localparam int TRACE = 1 << 16;
  localparam int APB_TIMEOUT = 200;
  localparam int PRINTED = 40;
  localparam real RESET_NS = 100.0;
  localparam real WATCHDOG_US = 300.0;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam int DSP_READY = 1;
  localparam logic [31:0] FIFO_BITS = 32'h30;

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

  // Run settings
  int  points;
  int  half;
  real period_ns;
  int  period_ps;
  int  dsp_high_ps;
  int  dsp_low_ps;
  int  dac_phase_ps;
  int  release_ps;
  int  reset_cycles;
  int  errors = 0;
  bit  finished = 1'b0;

  // Copy $realtime into a real first, because Verilator rounds it to whole nanoseconds inside an expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic real ns_of(int ps);
    return real'(ps) / 1000.0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED) $display("ERROR at %0.3f ns: %s", real'(now_ps()) / 1e3, message);
    if (errors == PRINTED + 1) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[dac_tail %0.2f us] %s", real'(now_ps()) / 1e6, message);
  endfunction

  // Clocks
  // Cycle n of dsp_clk starts with its rising edge at dsp_low_ps + n * period_ps.
  int cycle = -1;

  task automatic start_clocks();
    fork
      forever begin
        #(ns_of(dsp_low_ps)) dsp_clk = 1'b1;
        #(ns_of(dsp_high_ps)) dsp_clk = 1'b0;
      end
      begin
        #(ns_of(dsp_low_ps + dac_phase_ps));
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
    join_none
  endtask

  always @(posedge dsp_clk) cycle++;

  function automatic int cycle_of(longint t);
    return int'((t - longint'(dsp_low_ps)) / longint'(period_ps));
  endfunction

  // DAC port trace
  // Each word is filed under the dsp_clk cycle of the dac_clk edge that launched it.
  logic [24:0] trace [TRACE];
  bit          traced [TRACE];
  longint      dac_rise_ps = -1;
  int          first_valid = -1;
  int          watch_from = -1;
  int          reset_leaks = 0;
  bit          powered = 1'b0;

  always @(posedge dac_clk) dac_rise_ps = now_ps();

  always @(negedge dac_clk) begin
    int index;
    index = cycle_of(dac_rise_ps);
    if (dac_rise_ps >= 0 && index >= 0 && index < TRACE) begin
      trace[index[15:0]] = {dac_valid, dac_q, dac_i};
      traced[index[15:0]] = 1'b1;
      if (watch_from >= 0 && index >= watch_from && first_valid < 0 && dac_valid === 1'b1) first_valid = index;
    end
    if (powered && dac_rst_n === 1'b0 && dac_valid !== 1'b0) begin
      reset_leaks++;
      if (reset_leaks <= 4) fail($sformatf("dac_valid is %b while dac_rst_n is low", dac_valid));
    end
  end

  function automatic logic [24:0] port_at(int index);
    if (index < 0 || index >= TRACE || !traced[index[15:0]]) return 'x;
    return trace[index[15:0]];
  endfunction

  function automatic string show(logic [24:0] word);
    if (word[24] === 1'b1) return $sformatf("word %03h %03h", word[23:12], word[11:0]);
    if (word === 25'h0) return "dac_valid low";
    return $sformatf("dac_valid %b with %03h %03h", word[24], word[23:12], word[11:0]);
  endfunction

  // APB master
  // Drive on the falling edge and sample 1 ns before the rising edge.
  logic [31:0] apb_rdata;
  bit          apb_err;

  task automatic apb(bit write, logic [11:0] addr, logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #4.0;
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h never ended", write ? "write" : "read", addr));
        break;
      end
      @(negedge pclk);
    end
    apb_rdata = apb_prdata;
    apb_err = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (apb_err !== 1'b0) fail($sformatf("APB %s of 0x%03h ended with PSLVERR", write ? "write" : "read", addr));
  endtask

  task automatic wait_ready();
    for (int polls = 0; polls < 400; polls++) begin
      apb(1'b0, STATUS, '0);
      if (apb_rdata[DSP_READY] === 1'b1) return;
    end
    fail($sformatf("STATUS stays 0x%0h, waiting for DSP_READY", apb_rdata));
  endtask

  // Samples
  // Moderate amplitudes keep the limiter out of the way, and every burst carries the same words.
  function automatic logic [11:0] pseudo(int index);
    logic [31:0] x;
    x = 32'(index) * 32'h9E37_79B1 + 32'h7F4A_7C15;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return {x[10], x[10:0]};
  endfunction

  function automatic logic [23:0] sample(int burst, int k);
    return {pseudo(4096 * burst + 2 * k + 1), pseudo(4096 * burst + 2 * k)};
  endfunction

  task automatic offer(int start, int burst, int count);
    if (cycle >= start - 1) fail($sformatf("bench sequence: burst for cycle %0d set up in cycle %0d", start, cycle));
    wait (cycle >= start - 1);
    for (int k = 0; k < count; k++) begin
      @(negedge dsp_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = sample(burst, k);
    end
    @(negedge dsp_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
  endtask

  // Hold dac_rst_n low for reset_cycles and release it release_ps into the given cycle
  task automatic dac_reset_pulse(int release_cycle);
    wait (cycle >= release_cycle - reset_cycles);
    #(ns_of(release_ps));
    dac_rst_n = 1'b0;
    wait (cycle >= release_cycle);
    #(ns_of(release_ps));
    dac_rst_n = 1'b1;
  endtask

  // Sequence
  int     grid;
  int     latency = -1;
  int     first_start;
  int     gap;
  int     period;

  function automatic int start_of(int iteration);
    return first_start + iteration * period;
  endfunction

  function automatic int round_up(int value);
    return half * ((value + half - 1) / half);
  endfunction

  task automatic power_up();
    #(RESET_NS + 20.0);
    apb_presetn = 1'b1;
    #0.37 dsp_rst_n = 1'b1;
    #0.21 dac_rst_n = 1'b1;
    wait_ready();
    powered = 1'b1;
    apb(1'b1, CTRL, 32'h2);
    repeat (16) @(posedge dsp_clk);
  endtask

  // Fix the frame grid with one sample and measure the latency on it
  task automatic grid_sample();
    grid = cycle + 4;
    watch_from = grid;
    offer(grid, 2, 1);
    wait (first_valid >= 0 || cycle > grid + LATENCY_LIMIT + half);
    if (first_valid < 0) begin
      fail($sformatf("the grid sample in cycle %0d did not reach the DAC within %0d cycles", grid, LATENCY_LIMIT));
      return;
    end
    latency = int'(first_valid - grid);
    note($sformatf("grid sample in cycle %0d, first word in cycle %0d: latency %0d cycles", grid, first_valid, latency));
    if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
  endtask

  // Warm-up pass, reference pass, then one pass for each release offset
  task automatic sweep();
    int release_cycle;
    int last_cycle;
    gap = round_up(half + GAP_CYCLES);
    period = gap + round_up(latency + half + 20 > reset_cycles + OFFSETS + 20 ?
                            latency + half + 20 : reset_cycles + OFFSETS + 20);
    first_start = grid + round_up(latency + 2 * half + 40);
    if (start_of(ITERATIONS) + LATENCY_LIMIT + half >= TRACE) begin
      fail($sformatf("bench sequence: %0d cycles do not fit the trace", start_of(ITERATIONS)));
      return;
    end
    note($sformatf("%0d passes of %0d cycles from cycle %0d, second burst %0d cycles after the first",
                   ITERATIONS, period, first_start, gap));
    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      if (iteration < 2) begin
        note($sformatf("%s pass, first burst in cycle %0d", iteration == 0 ? "warm-up" : "reference", start_of(iteration)));
        offer(start_of(iteration), 0, half);
      end else begin
        release_cycle = start_of(iteration) + latency + half - 1 - (iteration - 2);
        note($sformatf("dac_rst_n rises in cycle %0d, %0d cycles before the last word is due", release_cycle, iteration - 2));
        fork
          offer(start_of(iteration), 0, half);
          dac_reset_pulse(release_cycle);
        join
      end
      offer(start_of(iteration) + gap, 1, half);
    end
    // Wait on a variable, because a function call inside wait breaks Verilator's coverage build
    last_cycle = start_of(ITERATIONS) + LATENCY_LIMIT + half;
    wait (cycle >= last_cycle);
  endtask

  // Checks
  int  left_count [OFFSETS];
  int  lost_count [OFFSETS];
  int  late_count [OFFSETS];
  int  left_first [OFFSETS];
  int  left_last [OFFSETS];
  int  earliest_left;
  int  latest_left;
  int  latest_lost;
  bit  seen_left = 1'b0;
  bit  seen_lost = 1'b0;

  function automatic bit reference_valid(int n);
    return (n >= latency && n < latency + half) || (n >= gap + latency && n < gap + latency + half);
  endfunction

  function automatic void check_grid();
    logic [24:0] word;
    for (int c = grid; c < first_start; c++) begin
      word = port_at(c);
      if (c >= grid + latency && c < grid + latency + half) begin
        if (word[24] !== 1'b1) fail($sformatf("grid sample: no word in cycle %0d, %0d words expected at %0d points",
                                              c, half, points));
      end else if (word !== 25'h0) begin
        fail($sformatf("grid sample: cycle %0d has %s, %0d words expected at %0d points", c, show(word), half, points));
      end
    end
  endfunction

  function automatic void check_reference();
    logic [24:0] word;
    logic [24:0] warm;
    int differences;
    differences = 0;
    for (int n = 0; n < period; n++) begin
      word = port_at(start_of(1) + n);
      warm = port_at(start_of(0) + n);
      if (reference_valid(n) ? word[24] !== 1'b1 : word !== 25'h0)
        fail($sformatf("reference pass: %s in cycle %0d after the burst start", show(word), n));
      if (warm !== word) differences++;
    end
    if (differences > 0) note($sformatf("the warm-up pass differs from the reference pass in %0d cycles", differences));
  endfunction

  // Find a word of the first burst that appears where it is not due
  function automatic int burst_word(logic [24:0] word);
    for (int j = 0; j < half; j++)
      if (word[24] === 1'b1 && port_at(start_of(1) + latency + j) === word) return j;
    return -1;
  endfunction

  function automatic void check_pass(int offset);
    int start;
    int release_at;
    int after_rise;
    int j;
    logic [24:0] word;
    logic [24:0] want;
    start = start_of(offset + 2);
    release_at = latency + half - 1 - offset;
    left_count[offset] = 0;
    lost_count[offset] = 0;
    late_count[offset] = 0;
    left_first[offset] = -1;
    left_last[offset] = -1;
    for (int n = 0; n < period; n++) begin
      word = port_at(start + n);
      want = port_at(start_of(1) + n);
      if (n >= latency && n < latency + half) begin
        j = n - latency;
        after_rise = n - release_at;
        if (word === want) begin
          left_count[offset]++;
          if (left_first[offset] < 0) left_first[offset] = j;
          left_last[offset] = j;
          if (!seen_left || after_rise < earliest_left) earliest_left = after_rise;
          if (!seen_left || after_rise > latest_left) latest_left = after_rise;
          seen_left = 1'b1;
        end else if (word === 25'h0) begin
          lost_count[offset]++;
          if (!seen_lost || after_rise > latest_lost) latest_lost = after_rise;
          seen_lost = 1'b1;
        end else begin
          fail($sformatf("offset %0d: word %0d of the first burst, due in cycle %0d, is %s, expected %s or dac_valid low",
                         offset, j, start + n, show(word), show(want)));
        end
      end else if (word !== want) begin
        j = burst_word(word);
        if (j >= 0) begin
          late_count[offset]++;
          fail($sformatf("offset %0d: word %0d of the first burst left in cycle %0d, %0d cycles after it was due",
                         offset, j, start + n, n - latency - j));
        end else if (n >= gap + latency && n < gap + latency + half) begin
          fail($sformatf("offset %0d: word %0d of the second burst, due in cycle %0d, is %s, expected %s",
                         offset, n - gap - latency, start + n, show(word), show(want)));
        end else begin
          fail($sformatf("offset %0d: cycle %0d has %s, expected %s", offset, start + n, show(word), show(want)));
        end
      end
    end

    // The words that left run without a gap to the last one
    if (left_count[offset] > 0 && (left_last[offset] != half - 1 || left_last[offset] - left_first[offset] + 1 != left_count[offset]))
      fail($sformatf("offset %0d: words %0d to %0d left with a gap (%0d of them)", offset, left_first[offset],
                     left_last[offset], left_count[offset]));
  endfunction

  task automatic report();
    string summary;
    check_grid();
    check_reference();
    for (int offset = 0; offset < OFFSETS; offset++) check_pass(offset);
    for (int c = start_of(ITERATIONS); c < start_of(ITERATIONS) + LATENCY_LIMIT + half; c++)
      if (port_at(c) !== 25'h0) fail($sformatf("after the last pass: cycle %0d has %s", c, show(port_at(c))));

    note($sformatf("%0d points, dac_clk %0d ps behind dsp_clk, latency %0d cycles, dac_rst_n rises %0d ps into its cycle",
                   points, dac_phase_ps, latency, release_ps));
    note("offset  words left  words lost  left late  words that left (due after the rise)");
    for (int offset = 0; offset < OFFSETS; offset++)
      note($sformatf("%6d  %10d  %10d  %9d  %s", offset, left_count[offset], lost_count[offset], late_count[offset],
                     left_count[offset] == 0 ? "none" :
                     $sformatf("%0d to %0d (%0d to %0d cycles)", left_first[offset], left_last[offset],
                               left_first[offset] - half + 1 + offset, left_last[offset] - half + 1 + offset)));
    summary = "";
    for (int offset = 0; offset < OFFSETS; offset++) summary = {summary, $sformatf(" %0d", left_count[offset])};
    note({$sformatf("words left by offset 0 to %0d:", OFFSETS - 1), summary});
    if (seen_left) note($sformatf("words that left were due %0d to %0d cycles after the dac_rst_n rise", earliest_left, latest_left));
    else note("no word of a first burst left after a dac_rst_n pulse");
    if (seen_lost) note($sformatf("the latest lost word was due %0d cycles after the dac_rst_n rise", latest_lost));
  endtask

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("points=%d", points)) points = 64;
    if (!$value$plusargs("dac_phase_ps=%d", dac_phase_ps)) dac_phase_ps = 244;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8;
    period_ps = int'(period_ns * 1000.0);
    dsp_high_ps = (period_ps + 1) / 2;
    dsp_low_ps = period_ps - dsp_high_ps;
    // Release dac_rst_n an eighth of a period into the cycle, clear of the dac_clk edges of the phases that are run
    release_ps = period_ps / 8;
    reset_cycles = int'($ceil(RESET_NS * 1000.0 / period_ps));
    half = points / 2;
    note($sformatf("%0d points, dsp_clk and dac_clk %0d ps, dac_clk %0d ps behind", points, period_ps, dac_phase_ps));
    if (points != 64 && points != 128) fail($sformatf("+points=%0d, expected 64 or 128", points));
    if (dac_phase_ps < 0 || dac_phase_ps >= period_ps) fail($sformatf("+dac_phase_ps=%0d is outside one period", dac_phase_ps));
    if (errors > 0) finish_bench();

    start_clocks();
    power_up();
    grid_sample();
    if (latency >= 0) begin
      sweep();
      apb(1'b0, STATUS, '0);
      if ((apb_rdata & FIFO_BITS) !== 32'h0) fail($sformatf("STATUS reads 0x%0h after the sweep, FIFO bits set", apb_rdata));
      report();
    end
    finish_bench();
  end

  // Watchdog
  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: the run did not finish within %0.0f us", WATCHDOG_US));
    finish_bench();
  end

endmodule
