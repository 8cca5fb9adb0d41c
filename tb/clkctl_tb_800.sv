// Clock controller testbench

module clkctl_tb;

  timeunit 1ps;
  timeprecision 1fs;

  // Clocks
  localparam real DSP_PERIOD = 800.0;
  localparam real DAC_PERIOD = 800.0;
  localparam real PCLK_PERIOD = 10000.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam real SCAN_HIGH = 5000.0;

  // Tester timing and pulse limits
  localparam real SCAN_EN_LEAD = 20000.0;
  localparam real MIN_WIDTH = 0.4;
  localparam real TOLERANCE = 0.002;

  // Placements of the scan_en changes
  localparam int OFFSETS = 6;
  localparam int PHASES = 16;
  localparam int VARIANTS = 2;
  localparam int FUNC_CYCLES = 330;
  localparam int SHIFT_BURST = 8;

  // The phase step is a sixteenth of the period, so that phase 0 puts the
  // scan_en change exactly on a dsp_clk rising edge and phase 5 on a dac_clk one.
  localparam real PHASE_STEP = 50.0;
  localparam real DAC_DELAY = 5 * PHASE_STEP;
  localparam real DSP_FIRST_RISE = DSP_PERIOD / 2;
  localparam real DAC_FIRST_RISE = DAC_DELAY + DAC_PERIOD / 2;
  localparam real PCLK_DELAY = 3210.0;
  localparam real PCLK_FIRST_RISE = PCLK_DELAY + PCLK_PERIOD / 2;

  // Watched outputs and clocks
  localparam int GATES = 8;
  localparam int DAC_GATE = 7;
  localparam int APB = 8;
  localparam int SCAN = 9;
  localparam int PCLK = 10;
  localparam int OUTPUTS = 11;
  localparam int RECORD_DEPTH = 512;

  function automatic string output_name(int index);
    case (index)
      0:       return "clk_aon";
      1:       return "clk_blk";
      2:       return "clk_fft";
      3:       return "clk_eq";
      4:       return "clk_ifft";
      5:       return "clk_rbuf";
      6:       return "clk_clip";
      7:       return "clk_dac";
      8:       return "clk_apb";
      9:       return "scan_clk";
      default: return "pclk";
    endcase
  endfunction

  function automatic real offset_of(int index);
    case (index)
      0:       return 100.0;
      1:       return 2000.0;
      2:       return 4900.0;
      3:       return 5000.0;
      4:       return 5100.0;
      default: return 7500.0;
    endcase
  endfunction

  function automatic string variant_name(int variant);
    string name;
    name = "paused";
    if (variant == 1) name = "free";
    return name;
  endfunction

  // Ports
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

  // Free-running clocks
  always #(DSP_PERIOD / 2) dsp_clk = ~dsp_clk;

  initial begin
    #(DAC_DELAY);
    forever #(DAC_PERIOD / 2) dac_clk = ~dac_clk;
  end

  initial begin
    #(PCLK_DELAY);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Drive the unit enables just after each dsp_clk edge, as the register block does
  int enable_cycle = 0;

  always @(posedge dsp_clk) begin
    #(100.0);
    enable_cycle = (enable_cycle + 1) % 320;
    if (enable_cycle < 200) begin
      {unit_clock_en, tap_req} = 2'($urandom);
    end else if (enable_cycle < 240) begin
      {unit_clock_en, tap_req} = 2'b01;
    end else if (enable_cycle < 280) begin
      {unit_clock_en, tap_req} = 2'b00;
    end else begin
      {unit_clock_en, tap_req} = 2'b10;
    end
  end

  // Record every pulse at the watched outputs
  wire [OUTPUTS-1:0] watched = {pclk, scan_clk, clk_apb, clk_dac, clk_clip, clk_rbuf,
                                clk_ifft, clk_eq, clk_fft, clk_blk, clk_aon};

  realtime rise_time [OUTPUTS][RECORD_DEPTH];
  realtime fall_time [OUTPUTS][RECORD_DEPTH];
  realtime open_rise [OUTPUTS];
  bit      open_pulse [OUTPUTS];
  int      pulses [OUTPUTS];
  bit      overflow = 1'b0;

  for (genvar index = 0; index < OUTPUTS; index++) begin : record
    always @(posedge watched[index]) begin
      open_rise[index] = $realtime;
      open_pulse[index] = 1'b1;
    end

    always @(negedge watched[index]) begin
      if (open_pulse[index]) begin
        if (pulses[index] < RECORD_DEPTH) begin
          rise_time[index][pulses[index]] = open_rise[index];
          fall_time[index][pulses[index]] = $realtime;
          pulses[index] = pulses[index] + 1;
        end else begin
          overflow = 1'b1;
        end
      end
      open_pulse[index] = 1'b0;
    end
  end

  function automatic void clear_records();
    for (int index = 0; index < OUTPUTS; index++) begin
      pulses[index] = 0;
    end
    overflow = 1'b0;
  endfunction

  // Mux selects and gate enables at the wrapper pins
  wire [1:0] mux_select = {dut.u_dac_mux.sel, dut.u_dsp_mux.sel};

  wire [GATES-1:0] gate_enable = {dut.u_gate_dac.en, dut.u_gate_clip.en, dut.u_gate_rbuf.en,
                                  dut.u_gate_ifft.en, dut.u_gate_eq.en, dut.u_gate_fft.en,
                                  dut.u_gate_blk.en, dut.u_gate_aon.en};

  // A gate is only closed once its cell has latched a low enable, which needs a
  // low phase of the muxed clock, so the latch is read from the cell model.
  wire [GATES-1:0] gate_held = {dut.u_gate_dac.u_icg.enable_latch, dut.u_gate_clip.u_icg.enable_latch,
                                dut.u_gate_rbuf.u_icg.enable_latch, dut.u_gate_ifft.u_icg.enable_latch,
                                dut.u_gate_eq.u_icg.enable_latch, dut.u_gate_fft.u_icg.enable_latch,
                                dut.u_gate_blk.u_icg.enable_latch, dut.u_gate_aon.u_icg.enable_latch};

  realtime enable_changed [GATES];
  realtime held_changed [GATES];
  realtime select_changed [2];
  bit      opened_noted [2];
  bit      watching = 1'b0;
  string   order_note [$];
  realtime order_time [$];

  function automatic int domain_of(int gate);
    return (gate == DAC_GATE) ? 1 : 0;
  endfunction

  function automatic string domain_name(int domain);
    string name;
    name = "dsp_clk";
    if (domain == 1) name = "dac_clk";
    return name;
  endfunction

  function automatic string select_name(logic select);
    string name;
    name = "the port clock";
    if (select) name = "scan_clk";
    return name;
  endfunction

  function automatic void note_order(realtime at, string text);
    order_time.push_back(at);
    order_note.push_back(text);
  endfunction

  // Check that no gate opens in the cycle of a mux switch
  for (genvar gate = 0; gate < GATES; gate++) begin : track
    always @(gate_enable[gate]) begin
      enable_changed[gate] = $realtime;
      if (watching && gate_enable[gate] === 1'b1 && $realtime == select_changed[domain_of(gate)]
          && !opened_noted[domain_of(gate)]) begin
        opened_noted[domain_of(gate)] = 1'b1;
        note_order($realtime, $sformatf("%s gates opened in the cycle of the mux switch",
                                        domain_name(domain_of(gate))));
      end
    end

    always @(gate_held[gate]) begin
      held_changed[gate] = $realtime;
    end
  end

  // Check that every gate was closed before a mux switch
  for (genvar domain = 0; domain < 2; domain++) begin : order
    always @(mux_select[domain]) begin
      realtime at;
      int changing;
      int held_open;
      at = $realtime;
      select_changed[domain] = at;
      opened_noted[domain] = 1'b0;
      if (watching) begin
        #(0.001);
        changing = 0;
        held_open = 0;
        for (int gate = 0; gate < GATES; gate++) begin
          if (domain_of(gate) == domain) begin
            if (gate_enable[gate] !== 1'b0 || enable_changed[gate] >= at) changing++;
            if (gate_held[gate] !== 1'b0 || held_changed[gate] >= at) held_open++;
          end
        end
        if (changing > 0) begin
          note_order(at, $sformatf("%s mux switched to %s with %0d enable(s) high or falling in that cycle",
                                   domain_name(domain), select_name(mux_select[domain]),
                                   changing));
        end
        if (held_open > 0) begin
          note_order(at, $sformatf("%s mux switched to %s with %0d gate(s) still latched open",
                                   domain_name(domain), select_name(mux_select[domain]),
                                   held_open));
        end
      end
    end
  end

  // Pulse helpers
  function automatic bit near(real first, real second);
    return (first - second) < TOLERANCE && (second - first) < TOLERANCE;
  endfunction

  function automatic bit on_edge(realtime at, real first_rise, real period);
    real cycles;
    cycles = (at - first_rise) / period;
    return near((cycles - $floor(cycles + 0.5)) * period, 0.0);
  endfunction

  function automatic string joined(string text, string more);
    if (more == "") return text;
    if (text == "") return more;
    return {text, ", ", more};
  endfunction

  function automatic string ns(real value);
    return $sformatf("%.3f ns", value / 1000.0);
  endfunction

  function automatic string runt_mark(real width, real period);
    string text;
    text = "";
    if (width < MIN_WIDTH * period) text = " (runt)";
    return text;
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic string source_of(realtime rise);
    for (int pulse = 0; pulse < pulses[SCAN]; pulse++) begin
      if (near(rise, rise_time[SCAN][pulse])) return "scan_clk";
    end
    if (on_edge(rise, DSP_FIRST_RISE, DSP_PERIOD)) return "dsp_clk";
    if (on_edge(rise, DAC_FIRST_RISE, DAC_PERIOD)) return "dac_clk";
    return "stray";
  endfunction

  // Narrowest full pulses seen in the judged parts of the run
  real narrowest_functional [OUTPUTS];
  real narrowest_follow [OUTPUTS];
  real narrowest_low [OUTPUTS];
  bit  judged = 1'b0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      narrowest_functional[index] = 1.0e9;
      narrowest_follow[index] = 1.0e9;
      narrowest_low[index] = 1.0e9;
    end
  end

  // Compare an output with every pulse of the clock it should follow
  function automatic string follow_check(int index, int source, realtime from, realtime to,
                                         realtime reference);
    string seen;
    bit    used [RECORD_DEPTH];
    int    match;
    real   width;
    real   full;
    real   period;
    string change;
    seen = "";
    period = (source == PCLK) ? PCLK_PERIOD : SCAN_PERIOD;
    for (int pulse = 0; pulse < pulses[source]; pulse++) begin
      if (rise_time[source][pulse] < from || rise_time[source][pulse] >= to) continue;
      match = -1;
      for (int candidate = 0; candidate < pulses[index] && match < 0; candidate++) begin
        if (!used[candidate] && near(rise_time[index][candidate], rise_time[source][pulse])) begin
          match = candidate;
        end
      end
      if (match < 0) begin
        seen = joined(seen, $sformatf("missing %s pulse at %s", output_name(source),
                                      ns(rise_time[source][pulse] - reference)));
      end else begin
        used[match] = 1'b1;
        width = fall_time[index][match] - rise_time[index][match];
        full = fall_time[source][pulse] - rise_time[source][pulse];
        if (!near(width, full)) begin
          change = "stretched";
          if (width < full) change = "cut";
          seen = joined(seen, $sformatf("%s %s pulse of %s at %s%s", change, output_name(source), ns(width),
                                        ns(rise_time[index][match] - reference), runt_mark(width, period)));
        end else if (judged && width < narrowest_follow[index]) begin
          narrowest_follow[index] = width;
        end
      end
    end
    for (int candidate = 0; candidate < pulses[index]; candidate++) begin
      if (!used[candidate] && rise_time[index][candidate] >= from && rise_time[index][candidate] < to) begin
        width = fall_time[index][candidate] - rise_time[index][candidate];
        seen = joined(seen, $sformatf("extra %s pulse of %s at %s", source_of(rise_time[index][candidate]),
                                      ns(width), ns(rise_time[index][candidate] - reference)));
      end
    end
    return seen;
  endfunction

  // Check the pulses of a gate against its own port clock
  function automatic string functional_check(int gate, realtime from, realtime to, realtime reference,
                                             int expected, bit consecutive);
    string   seen;
    real     period;
    real     first_rise;
    real     width;
    int      functional;
    realtime previous;
    bit      in_step;
    string   source;
    seen = "";
    period = (gate == DAC_GATE) ? DAC_PERIOD : DSP_PERIOD;
    first_rise = (gate == DAC_GATE) ? DAC_FIRST_RISE : DSP_FIRST_RISE;
    functional = 0;
    previous = 0.0;
    in_step = 1'b1;
    for (int pulse = 0; pulse < pulses[gate]; pulse++) begin
      if (rise_time[gate][pulse] < from || rise_time[gate][pulse] >= to) continue;
      width = fall_time[gate][pulse] - rise_time[gate][pulse];
      if (on_edge(rise_time[gate][pulse], first_rise, period) && near(width, period / 2)) begin
        if (functional > 0 && !near(rise_time[gate][pulse] - previous, period)) in_step = 1'b0;
        previous = rise_time[gate][pulse];
        functional++;
        if (judged && width < narrowest_functional[gate]) narrowest_functional[gate] = width;
      end else begin
        source = source_of(rise_time[gate][pulse]);
        seen = joined(seen, $sformatf("%s pulse of %s at %s%s", source, ns(width),
                                      ns(rise_time[gate][pulse] - reference),
                                      runt_mark(width, (source == "scan_clk") ? SCAN_PERIOD : period)));
      end
    end
    if (functional != expected) begin
      seen = joined(seen, $sformatf("%0d functional pulses where %0d were due", functional, expected));
    end else if (consecutive && !in_step) begin
      seen = joined(seen, "functional pulses not in consecutive cycles");
    end
    return seen;
  endfunction

  // Check the low phases between pulses
  function automatic string low_check(int index, realtime from, realtime to, realtime reference);
    string seen;
    real   low;
    seen = "";
    for (int pulse = 1; pulse < pulses[index]; pulse++) begin
      if (rise_time[index][pulse] < from || rise_time[index][pulse] >= to) continue;
      low = rise_time[index][pulse] - fall_time[index][pulse - 1];
      if (low < MIN_WIDTH * DSP_PERIOD) begin
        seen = joined(seen, $sformatf("low phase of %s before %s", ns(low),
                                      ns(rise_time[index][pulse] - reference)));
      end else if (judged && low < narrowest_low[index]) begin
        narrowest_low[index] = low;
      end
    end
    return seen;
  endfunction

  // Merge the findings of all gates into one line
  string gate_seen [OUTPUTS];

  function automatic string merged_findings();
    string text;
    bit    same;
    text = "";
    same = 1'b1;
    for (int gate = 1; gate < DAC_GATE; gate++) begin
      if (gate_seen[gate] != gate_seen[0]) same = 1'b0;
    end
    if (same) begin
      if (gate_seen[0] != "") text = {"dsp gates: ", gate_seen[0]};
    end else begin
      for (int gate = 0; gate < DAC_GATE; gate++) begin
        if (gate_seen[gate] != "") begin
          text = (text == "") ? {output_name(gate), ": ", gate_seen[gate]}
                              : {text, "; ", output_name(gate), ": ", gate_seen[gate]};
        end
      end
    end
    for (int index = DAC_GATE; index <= APB; index++) begin
      if (gate_seen[index] != "") begin
        text = (text == "") ? {output_name(index), ": ", gate_seen[index]}
                            : {text, "; ", output_name(index), ": ", gate_seen[index]};
      end
    end
    if (overflow) text = joined(text, "pulse records overflowed");
    return text;
  endfunction

  function automatic string taken_order_notes(realtime from, realtime to);
    string text;
    text = "";
    for (int note = 0; note < order_note.size(); note++) begin
      if (order_time[note] >= from && order_time[note] < to) begin
        text = (text == "") ? order_note[note] : {text, "; ", order_note[note]};
      end
    end
    return text;
  endfunction

  // Tell whether a scan_en change keeps to the tester timing
  function automatic string protocol_check(realtime change_at, realtime rises [$]);
    string   broken;
    realtime next_rise;
    broken = "";
    next_rise = -1.0;
    foreach (rises[pulse]) begin
      if (near(change_at, rises[pulse] + SCAN_HIGH)) begin
        broken = joined(broken, "scan_en changes on the scan_clk falling edge");
      end else if (rises[pulse] <= change_at && change_at < rises[pulse] + SCAN_HIGH) begin
        broken = joined(broken, "scan_en changes while scan_clk is high");
      end
      if (rises[pulse] > change_at && next_rise < 0.0) next_rise = rises[pulse];
    end
    if (next_rise >= 0.0 && next_rise - change_at < SCAN_EN_LEAD) begin
      broken = joined(broken, $sformatf("next scan_clk rise only %s after the change", ns(next_rise - change_at)));
    end
    return broken;
  endfunction

  // Scan clock pulses at given rise times
  task automatic drive_scan(input realtime rises [$]);
    foreach (rises[pulse]) begin
      #(rises[pulse] - $realtime);
      scan_clk = 1'b1;
      #(SCAN_HIGH);
      scan_clk = 1'b0;
    end
  endtask

  // Reset outputs, asserted high, and the time each was last released
  wire [5:0] reset_out = {dac_rst_in_dsp, dsp_rst_in_dac, apb_rst, dac_rst, ~dsp_alive, dsp_rst};
  realtime   reset_released [6];

  for (genvar index = 0; index < 6; index++) begin : reset_watch
    always @(negedge reset_out[index]) begin
      reset_released[index] = $realtime;
    end
  end

  function automatic string reset_name(int index);
    case (index)
      0:       return "dsp_rst";
      1:       return "dsp_alive";
      2:       return "dac_rst";
      3:       return "apb_rst";
      4:       return "dsp_rst_in_dac";
      default: return "dac_rst_in_dsp";
    endcase
  endfunction

  function automatic string port_name(int port);
    case (port)
      0:       return "dsp_rst_n";
      1:       return "dac_rst_n";
      default: return "apb_presetn";
    endcase
  endfunction

  function automatic logic [5:0] reset_mask(int port);
    case (port)
      0:       return 6'b010011;
      1:       return 6'b100100;
      default: return 6'b001000;
    endcase
  endfunction

  function automatic real reset_clock_first(int index);
    case (index)
      2, 4:    return DAC_FIRST_RISE;
      3:       return PCLK_FIRST_RISE;
      default: return DSP_FIRST_RISE;
    endcase
  endfunction

  function automatic real reset_clock_period(int index);
    case (index)
      2, 4:    return DAC_PERIOD;
      3:       return PCLK_PERIOD;
      default: return DSP_PERIOD;
    endcase
  endfunction

  function automatic void drive_reset_port(int port, logic level);
    case (port)
      0:       dsp_rst_n = level;
      1:       dac_rst_n = level;
      default: apb_presetn = level;
    endcase
  endfunction

  // Second rising edge of a clock after a given time
  function automatic realtime second_rise(realtime after, real first_rise, real period);
    realtime rising;
    rising = first_rise + $ceil((after - first_rise) / period) * period;
    if (rising <= after) rising = rising + period;
    return rising + period;
  endfunction

  // First time at least 100 ps away from every rising edge of the port clocks
  function automatic realtime clear_of_edges(realtime from);
    realtime at;
    real     cycles;
    bit      close;
    at = from;
    do begin
      close = 1'b0;
      for (int clock = 0; clock < 3; clock++) begin
        real first_rise;
        real period;
        first_rise = (clock == 0) ? DSP_FIRST_RISE : (clock == 1) ? DAC_FIRST_RISE : PCLK_FIRST_RISE;
        period = (clock == 2) ? PCLK_PERIOD : DSP_PERIOD;
        cycles = (at - first_rise) / period;
        if ((cycles - $floor(cycles + 0.5)) * period < 100.0 && ($floor(cycles + 0.5) - cycles) * period < 100.0) begin
          close = 1'b1;
        end
      end
      if (close) at = at + 37.0;
    end while (close);
    return at;
  endfunction

  // Assert and release each reset port alone
  function automatic string reset_port_check(int port, bit test, bit asserting, realtime released);
    string seen;
    realtime due;
    seen = "";
    if (asserting) begin
      if (reset_out !== reset_mask(port)) begin
        seen = $sformatf("%s low gives resets %b where %b was due", port_name(port), reset_out, reset_mask(port));
      end
    end else if (test) begin
      if (reset_out !== 6'b0) seen = $sformatf("%s high leaves resets %b in test mode", port_name(port), reset_out);
    end else begin
      for (int index = 0; index < 6; index++) begin
        if (!reset_mask(port)[index]) continue;
        due = second_rise(released, reset_clock_first(index), reset_clock_period(index));
        if (reset_out[index] !== 1'b0 || !near(reset_released[index], due)) begin
          seen = joined(seen, $sformatf("%s released %s after %s rose where %s was due", reset_name(index),
                                        ns(reset_released[index] - released), port_name(port), ns(due - released)));
        end
      end
      if (reset_out !== 6'b0) seen = joined(seen, $sformatf("resets %b after the release", reset_out));
    end
    return seen;
  endfunction

  task automatic run_resets(input bit test, output string seen);
    realtime released;
    seen = "";
    for (int port = 0; port < 3; port++) begin
      #(clear_of_edges($realtime + 1000.0) - $realtime);
      drive_reset_port(port, 1'b0);
      #(0.001);
      seen = joined(seen, reset_port_check(port, test, 1'b1, 0.0));
      #(120000.0);
      #(clear_of_edges($realtime) - $realtime);
      released = $realtime;
      drive_reset_port(port, 1'b1);
      if (test) begin
        #(0.001);
      end else begin
        #(3 * PCLK_PERIOD);
      end
      seen = joined(seen, reset_port_check(port, test, 1'b0, released));
    end
  endtask

  int    failures = 0;
  string failed_checks [$];

  function automatic void fail(string check);
    failures++;
    failed_checks.push_back(check);
  endfunction

  // Strobe the gates in func mode
  bit func_checking = 1'b0;
  int func_expected [GATES];
  int func_mismatches = 0;
  string func_first_mismatch = "";

  always @(posedge dsp_clk) begin
    logic unit_open;
    logic eq_open;
    if (func_checking) begin
      unit_open = unit_clock_en;
      eq_open = unit_clock_en | tap_req;
      func_expected[0]++;
      for (int gate = 1; gate < DAC_GATE; gate++) begin
        if ((gate == 3) ? eq_open : unit_open) func_expected[gate]++;
      end
      #(DSP_PERIOD / 4);
      if ({clk_clip, clk_rbuf, clk_ifft, clk_eq, clk_fft, clk_blk, clk_aon}
          !== {{2{unit_open}}, unit_open, eq_open, {2{unit_open}}, 1'b1}) begin
        func_mismatches++;
        if (func_first_mismatch == "") begin
          func_first_mismatch = $sformatf("at %s: gates %b with unit enable %b and eq enable %b",
                                          ns($realtime),
                                          {clk_clip, clk_rbuf, clk_ifft, clk_eq, clk_fft, clk_blk, clk_aon},
                                          unit_open, eq_open);
        end
      end
    end
  end

  always @(posedge dac_clk) begin
    if (func_checking) begin
      func_expected[DAC_GATE]++;
      #(DAC_PERIOD / 4);
      if (clk_dac !== 1'b1) begin
        func_mismatches++;
        if (func_first_mismatch == "") func_first_mismatch = $sformatf("at %s: clk_dac low", ns($realtime));
      end
    end
  end

  // Func mode
  task automatic run_func();
    realtime from;
    realtime to;
    bit      done;
    string   seen;
    string   counts;
    $display("clkctl_tb: func mode, %0d dsp_clk cycles with changing unit enables and a running scan_clk",
             FUNC_CYCLES);
    test_mode = 1'b0;
    scan_en = 1'b0;
    dsp_rst_n = 1'b0;
    dac_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(120000.0);
    dsp_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (10) @(posedge dsp_clk);

    done = 1'b0;
    fork
      begin
        @(negedge dsp_clk);
        from = $realtime;
        clear_records();
        for (int gate = 0; gate < GATES; gate++) func_expected[gate] = 0;
        func_checking = 1'b1;
        repeat (FUNC_CYCLES) @(posedge dsp_clk);
        @(negedge dsp_clk);
        to = $realtime;
        func_checking = 1'b0;
        #(DSP_PERIOD);
        done = 1'b1;
      end
      begin
        // Toggle scan_en while scan_clk is low, which func mode must ignore
        while (!done) begin
          #(SCAN_HIGH) scan_clk = 1'b1;
          #(SCAN_HIGH) scan_clk = 1'b0;
          scan_en = ~scan_en;
        end
        scan_en = 1'b0;
      end
    join

    judged = 1'b1;
    counts = "";
    for (int index = 0; index <= APB; index++) begin
      if (index == APB) begin
        gate_seen[index] = follow_check(APB, PCLK, from, to, from);
      end else begin
        gate_seen[index] = joined(functional_check(index, from, to, from, func_expected[index], 1'b0),
                                  low_check(index, from, to, from));
      end
      counts = {counts, $sformatf(" %s %0d", output_name(index), (index == APB) ? pulses[APB] : pulses[index])};
    end
    judged = 1'b0;
    seen = merged_findings();
    if (func_mismatches > 0) begin
      seen = joined(seen, $sformatf("%0d strobe mismatches, first %s", func_mismatches, func_first_mismatch));
    end
    if (pulses[0] < FUNC_CYCLES) seen = joined(seen, "too few clk_aon pulses recorded");
    $display("clkctl_tb: func pulses:%s", counts);
    if (seen == "") begin
      $display("clkctl_tb: func mode clean, every gate pulse is a full port clock pulse when enabled");
    end else begin
      $display("clkctl_tb: func mode FAILED: %s", seen);
      fail("func mode");
    end

    $display("clkctl_tb: reset ports one at a time in func mode");
    run_resets(1'b0, seen);
    if (seen == "") begin
      $display("clkctl_tb: func resets clean, each asserts at once and releases on the second edge of its clock");
    end else begin
      $display("clkctl_tb: func resets FAILED: %s", seen);
      fail("resets in func mode");
    end
  endtask

  // Enter test mode in shift and check a burst of shift pulses
  task automatic run_shift_entry();
    realtime from;
    realtime to;
    realtime rises [$];
    string   seen;
    // Toggle the reset ports with scan_en low, while the controllers hold their gates closed
    $display("clkctl_tb: reset ports one at a time in test mode");
    scan_en = 1'b0;
    test_mode = 1'b1;
    run_resets(1'b1, seen);
    if (seen == "") begin
      $display("clkctl_tb: test mode resets clean, each follows its port at once");
    end else begin
      $display("clkctl_tb: test mode resets FAILED: %s", seen);
      fail("resets in test mode");
    end

    $display("clkctl_tb: test mode entry with scan_en high, then %0d shift pulses", SHIFT_BURST);
    dsp_rst_n = 1'b0;
    dac_rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_en = 1'b1;
    order_note.delete();
    order_time.delete();
    watching = 1'b1;
    #(120000.0);
    dsp_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (20) @(posedge dsp_clk);

    from = $realtime;
    clear_records();
    for (int pulse = 0; pulse < SHIFT_BURST; pulse++) begin
      rises.push_back(from + 5000.0 + pulse * SCAN_PERIOD);
    end
    drive_scan(rises);
    #(10000.0);
    to = $realtime;

    judged = 1'b1;
    for (int index = 0; index <= APB; index++) begin
      gate_seen[index] = joined(follow_check(index, SCAN, from, to, from), low_check(index, from, to, from));
    end
    judged = 1'b0;
    seen = joined(merged_findings(), taken_order_notes(0.0, to));
    if (pulses[SCAN] != SHIFT_BURST) seen = joined(seen, "scan_clk pulses not recorded");
    if (seen == "") begin
      $display("clkctl_tb: shift clean, every gate output follows scan_clk with full pulses");
    end else begin
      $display("clkctl_tb: shift FAILED: %s", seen);
      fail("shift after test mode entry");
    end
  endtask

  // Domain whose controller is held in reset, or -1
  int held_domain = -1;

  // One placement of the scan_en fall and rise against scan_clk, dsp_clk and dac_clk
  string placement_seen [2];
  string placement_protocol [2];

  task automatic run_placement(input int variant, input int offset_index, input int phase);
    real     offset;
    realtime base;
    realtime fall_at;
    realtime rise_at;
    realtime begin_at;
    realtime end_at;
    realtime rises [$];
    offset = offset_of(offset_index);

    // Place both changes on a chosen phase of dsp_clk
    @(posedge dsp_clk);
    base = $realtime;
    fall_at = base + 60 * DSP_PERIOD + phase * PHASE_STEP;
    rise_at = fall_at + 50 * DSP_PERIOD;

    // Build the scan_clk pattern around the changes
    if (variant == 0) begin
      for (int pulse = -3; pulse <= 0; pulse++) rises.push_back(fall_at - offset + pulse * SCAN_PERIOD);
      rises.push_back(rise_at - offset);
      for (int pulse = 3; pulse <= 5; pulse++) rises.push_back(rise_at - offset + pulse * SCAN_PERIOD);
    end else begin
      for (int pulse = -3; fall_at - offset + pulse * SCAN_PERIOD <= rise_at - offset - 2 * SCAN_PERIOD; pulse++) begin
        rises.push_back(fall_at - offset + pulse * SCAN_PERIOD);
      end
      for (int pulse = -1; pulse <= 5; pulse++) rises.push_back(rise_at - offset + pulse * SCAN_PERIOD);
    end
    begin_at = rises[0] - 1000.0;
    end_at = rises[rises.size() - 1] + 1.5 * SCAN_PERIOD;
    placement_protocol[0] = protocol_check(fall_at, rises);
    placement_protocol[1] = protocol_check(rise_at, rises);

    clear_records();
    order_note.delete();
    order_time.delete();
    fork
      drive_scan(rises);
      begin
        #(fall_at - $realtime);
        scan_en = 1'b0;
        #(rise_at - $realtime);
        scan_en = 1'b1;
      end
    join
    #(end_at - $realtime);

    // Shift to capture: shift pulses, then two functional pulses
    judged = (placement_protocol[0] == "");
    for (int index = 0; index <= APB; index++) begin
      if (index == APB) begin
        gate_seen[index] = follow_check(APB, SCAN, begin_at, rise_at, fall_at);
      end else if (domain_of(index) == held_domain) begin
        gate_seen[index] = functional_check(index, begin_at, rise_at, fall_at, 0, 1'b0);
      end else begin
        gate_seen[index] = joined(follow_check(index, SCAN, begin_at, fall_at, fall_at),
                                  joined(functional_check(index, fall_at, rise_at, fall_at, 2, 1'b1),
                                         low_check(index, begin_at, rise_at, fall_at)));
      end
    end
    placement_seen[0] = merged_findings();
    placement_seen[0] = (placement_seen[0] == "") ? taken_order_notes(begin_at, rise_at)
                                                  : joined(placement_seen[0], taken_order_notes(begin_at, rise_at));

    // Capture to shift: shift pulses only
    judged = (placement_protocol[1] == "");
    for (int index = 0; index <= APB; index++) begin
      if (index != APB && domain_of(index) == held_domain) begin
        gate_seen[index] = functional_check(index, rise_at, end_at, rise_at, 0, 1'b0);
      end else begin
        gate_seen[index] = joined(follow_check(index, SCAN, rise_at, end_at, rise_at),
                                  low_check(index, rise_at, end_at, rise_at));
      end
    end
    placement_seen[1] = merged_findings();
    placement_seen[1] = (placement_seen[1] == "") ? taken_order_notes(rise_at, end_at)
                                                  : joined(placement_seen[1], taken_order_notes(rise_at, end_at));
    judged = 1'b0;
  endtask

  // Results of every placement
  int    clean_phases [VARIANTS][OFFSETS][2];
  string protocol_text [VARIANTS][OFFSETS][2];
  int    placements = 0;

  function automatic string direction_name(int direction);
    string name;
    name = "shift to capture";
    if (direction == 1) name = "capture to shift";
    return name;
  endfunction

  function automatic string protocol_name(string broken);
    string name;
    name = "in protocol";
    if (broken != "") name = "out of protocol";
    return name;
  endfunction

  function automatic string finding_name(string broken);
    string name;
    name = "FAILED in protocol";
    if (broken != "") name = "out of protocol";
    return name;
  endfunction

  function automatic string phase_text(int phase);
    string text;
    text = $sformatf("phase %0d (%.1f ps after a dsp_clk rise", phase, phase * PHASE_STEP);
    if (phase == 0) text = {text, ", on a dsp_clk rise"};
    if (phase == PHASES / 2) text = {text, ", near a dsp_clk fall"};
    if (phase == 5) text = {text, ", on a dac_clk rise"};
    return {text, ")"};
  endfunction

  // Hold one controller in reset while the other shifts and captures alone
  // The gates of the held domain must stay closed, which tells the root gate
  // enables of the two domains apart. The reset port goes low only with scan_en
  // low and every gate closed, and scan_clk is paused whenever scan_en changes.
  task automatic run_held_domain(input int held);
    string step;
    int    clean;
    step = $sformatf("%s controller held in reset while %s shifts and captures",
                     domain_name(held), domain_name(1 - held));
    $display("clkctl_tb: %s, scan_clk paused, scan_en changes %.1f ns after a scan_clk rise, %0d phases",
             step, offset_of(OFFSETS - 1) / 1000.0, PHASES);

    // Close both domains, then hold one in reset
    scan_en = 1'b0;
    repeat (30) @(posedge dsp_clk);
    drive_reset_port(held, 1'b0);
    repeat (10) @(posedge dsp_clk);
    scan_en = 1'b1;
    repeat (30) @(posedge dsp_clk);

    // Run every phase of one in-protocol placement
    held_domain = held;
    clean = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      run_placement(0, OFFSETS - 1, phase);
      for (int direction = 0; direction < 2; direction++) begin
        if (placement_protocol[direction] != "") begin
          $display("  %s, %s: out of protocol (%s)", direction_name(direction), phase_text(phase),
                   placement_protocol[direction]);
        end else if (placement_seen[direction] != "") begin
          $display("  %s, %s: %s", direction_name(direction), phase_text(phase), placement_seen[direction]);
        end else begin
          clean++;
        end
      end
    end
    held_domain = -1;
    $display("  %0d of %0d placements clean", clean, 2 * PHASES);

    // Release the reset with both domains closed, and shift again
    scan_en = 1'b0;
    repeat (30) @(posedge dsp_clk);
    drive_reset_port(held, 1'b1);
    repeat (10) @(posedge dsp_clk);
    scan_en = 1'b1;
    repeat (30) @(posedge dsp_clk);
    if (clean == 2 * PHASES) begin
      $display("clkctl_tb: %s clean", step);
    end else begin
      $display("clkctl_tb: %s FAILED in %0d of %0d placements", step, 2 * PHASES - clean, 2 * PHASES);
      fail(step);
    end
  endtask

  initial begin
    #(1.0e9);
    $display("clkctl_tb: timeout");
    $display("BENCH FAIL");
    $fatal(1, "clock controller bench timed out");
  end

  initial begin
    string line;
    string functional;
    run_func();
    run_shift_entry();

    for (int variant = 0; variant < VARIANTS; variant++) begin
      for (int offset_index = 0; offset_index < OFFSETS; offset_index++) begin
        $display("clkctl_tb: scan_clk %s, scan_en changes %.1f ns after a scan_clk rise, %0d phases",
                 variant_name(variant), offset_of(offset_index) / 1000.0, PHASES);
        for (int direction = 0; direction < 2; direction++) clean_phases[variant][offset_index][direction] = 0;
        for (int phase = 0; phase < PHASES; phase++) begin
          run_placement(variant, offset_index, phase);
          placements++;
          for (int direction = 0; direction < 2; direction++) begin
            protocol_text[variant][offset_index][direction] = placement_protocol[direction];
            if (placement_seen[direction] == "") begin
              clean_phases[variant][offset_index][direction]++;
            end else begin
              $display("  %s, %s, %s: %s", direction_name(direction), phase_text(phase),
                       finding_name(placement_protocol[direction]), placement_seen[direction]);
            end
          end
        end
        for (int direction = 0; direction < 2; direction++) begin
          if (protocol_text[variant][offset_index][direction] == "") begin
            $display("  %s: %0d of %0d phases clean, in protocol", direction_name(direction),
                     clean_phases[variant][offset_index][direction], PHASES);
            if (clean_phases[variant][offset_index][direction] != PHASES) begin
              fail($sformatf("scan_clk %s, %.1f ns, %s", variant_name(variant), offset_of(offset_index) / 1000.0,
                             direction_name(direction)));
            end
          end else begin
            $display("  %s: %0d of %0d phases clean, out of protocol (%s)", direction_name(direction),
                     clean_phases[variant][offset_index][direction], PHASES,
                     protocol_text[variant][offset_index][direction]);
          end
        end
      end
    end

    for (int held = 1; held >= 0; held--) run_held_domain(held);

    // Summary
    $display("clkctl_tb: clean phases of %0d, by scan_en offset after a scan_clk rise", PHASES);
    $display("  scan_clk  offset    shift to capture      capture to shift");
    for (int variant = 0; variant < VARIANTS; variant++) begin
      for (int offset_index = 0; offset_index < OFFSETS; offset_index++) begin
        line = {"  ", padded(variant_name(variant), 8), "  ",
                padded($sformatf("%.1f ns", offset_of(offset_index) / 1000.0), 8)};
        line = {line, "  ", padded($sformatf("%0d, %s", clean_phases[variant][offset_index][0],
                                             protocol_name(protocol_text[variant][offset_index][0])), 20),
                "  ", $sformatf("%0d, %s", clean_phases[variant][offset_index][1],
                                protocol_name(protocol_text[variant][offset_index][1]))};
        $display("%s", line);
      end
    end
    $display("clkctl_tb: narrowest full pulses in the judged runs");
    $display("  output    high (port clock)  high (scan_clk or pclk)  low");
    for (int index = 0; index <= APB; index++) begin
      functional = "-";
      if (index != APB) functional = $sformatf("%.3f ps", narrowest_functional[index]);
      line = {"  ", padded(output_name(index), 8), "  ", padded(functional, 17), "  ",
              padded($sformatf("%.3f ps", narrowest_follow[index]), 23), "  ",
              $sformatf("%.3f ps", narrowest_low[index])};
      $display("%s", line);
    end

    if (placements != VARIANTS * OFFSETS * PHASES) begin
      $display("clkctl_tb: only %0d placements ran", placements);
      fail("placement count");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      foreach (failed_checks[check]) $display("clkctl_tb: failed: %s", failed_checks[check]);
      $display("clkctl_tb: %0d failed checks", failures);
      $display("BENCH FAIL");
      $fatal(1, "clock controller bench failed");
    end
  end

endmodule
