// Clock controller netlist testbench

module clkctl_net_tb;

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
  localparam real RESET_LENGTH = 120000.0;

  // Placements of the scan_en changes
  localparam int OFFSETS = 6;
  localparam int PHASES = 16;
  localparam int VARIANTS = 2;
  localparam int FUNC_CYCLES = 200;
  localparam int SHIFT_BURST = 8;

  // The phase step is a sixteenth of the period plus 1 fs, so that phase 0 puts
  // the scan_en change exactly on a dsp_clk rising edge and phase 5 on a dac_clk
  // one. At exactly 50 ps some scan_clk rises land on port clock rises, and the
  // pulse check then takes the port clock pulse that the mux passes for a
  // narrow scan_clk pulse.
  localparam real PHASE_STEP = 50.001;
  localparam real DAC_DELAY = 5 * PHASE_STEP;
  localparam real DSP_FIRST_RISE = DSP_PERIOD / 2;
  localparam real DAC_FIRST_RISE = DAC_DELAY + DAC_PERIOD / 2;
  localparam real PCLK_DELAY = 3210.0;
  localparam real PCLK_FIRST_RISE = PCLK_DELAY + PCLK_PERIOD / 2;

  // Watched nets
  localparam int GATES = 8;
  localparam int DAC_GATE = 7;
  localparam int DSP_MUX = 8;
  localparam int DAC_MUX = 9;
  localparam int APB = 10;
  localparam int SCAN = 11;
  localparam int WATCHED = 12;
  localparam int RECORD_DEPTH = 512;

  function automatic string output_name(int index);
    case (index)
      0:       return "gate aon";
      1:       return "gate blk";
      2:       return "gate fft";
      3:       return "gate eq";
      4:       return "gate ifft";
      5:       return "gate rbuf";
      6:       return "gate clip";
      7:       return "gate dac";
      8:       return "dsp mux";
      9:       return "dac mux";
      10:      return "pclk mux";
      default: return "scan_clk";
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

  // The implicit connection leaves out scan_in and scan_out where a netlist
  // has no scan ports.
  txeq dut (.*);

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

  // Cell pins of the controller
  wire [GATES-1:0] gate_out = {
    dut.\u_clkctl.u_gate_dac.u_icg .GCLK,  dut.\u_clkctl.u_gate_clip.u_icg .GCLK,
    dut.\u_clkctl.u_gate_rbuf.u_icg .GCLK, dut.\u_clkctl.u_gate_ifft.u_icg .GCLK,
    dut.\u_clkctl.u_gate_eq.u_icg .GCLK,   dut.\u_clkctl.u_gate_fft.u_icg .GCLK,
    dut.\u_clkctl.u_gate_blk.u_icg .GCLK,  dut.\u_clkctl.u_gate_aon.u_icg .GCLK};

  wire [GATES-1:0] gate_enable = {
    dut.\u_clkctl.u_gate_dac.u_icg .ENA,  dut.\u_clkctl.u_gate_clip.u_icg .ENA,
    dut.\u_clkctl.u_gate_rbuf.u_icg .ENA, dut.\u_clkctl.u_gate_ifft.u_icg .ENA,
    dut.\u_clkctl.u_gate_eq.u_icg .ENA,   dut.\u_clkctl.u_gate_fft.u_icg .ENA,
    dut.\u_clkctl.u_gate_blk.u_icg .ENA,  dut.\u_clkctl.u_gate_aon.u_icg .ENA};

  // A gate is only closed once its cell has latched a low enable, which needs a
  // low phase of the muxed clock, so the latch is read inside the cell model.
  wire [GATES-1:0] gate_held = {
    dut.\u_clkctl.u_gate_dac.u_icg .int_fwire_IQ,  dut.\u_clkctl.u_gate_clip.u_icg .int_fwire_IQ,
    dut.\u_clkctl.u_gate_rbuf.u_icg .int_fwire_IQ, dut.\u_clkctl.u_gate_ifft.u_icg .int_fwire_IQ,
    dut.\u_clkctl.u_gate_eq.u_icg .int_fwire_IQ,   dut.\u_clkctl.u_gate_fft.u_icg .int_fwire_IQ,
    dut.\u_clkctl.u_gate_blk.u_icg .int_fwire_IQ,  dut.\u_clkctl.u_gate_aon.u_icg .int_fwire_IQ};

  // The AND-OR mux takes the functional clock with A1 and A2, scan_clk with B1 and B2
  wire [1:0] select_scan = {dut.\u_clkctl.u_dac_mux.u_mux .B2, dut.\u_clkctl.u_dsp_mux.u_mux .B2};
  wire [1:0] select_func = {dut.\u_clkctl.u_dac_mux.u_mux .A2, dut.\u_clkctl.u_dsp_mux.u_mux .A2};

  wire [WATCHED-1:0] watched = {scan_clk, dut.\u_clkctl.u_pclk_mux.u_mux .Y,
                                dut.\u_clkctl.u_dac_mux.u_mux .Y, dut.\u_clkctl.u_dsp_mux.u_mux .Y,
                                gate_out};

  // Record every pulse at the watched nets
  realtime rise_time [WATCHED][RECORD_DEPTH];
  realtime fall_time [WATCHED][RECORD_DEPTH];
  realtime open_rise [WATCHED];
  bit      open_pulse [WATCHED];
  int      pulses [WATCHED];
  bit      overflow = 1'b0;

  for (genvar index = 0; index < WATCHED; index++) begin : record
    always @(posedge watched[index]) begin
      if (watched[index] === 1'b1) begin
        open_rise[index] = $realtime;
        open_pulse[index] = 1'b1;
      end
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
    for (int index = 0; index < WATCHED; index++) begin
      pulses[index] = 0;
    end
    overflow = 1'b0;
  endfunction

  // Watch for unknown values once the resets have acted
  bit      unknown_watch = 1'b0;
  int      unknown_count = 0;
  string   unknown_first = "";

  for (genvar index = 0; index < SCAN; index++) begin : unknown_check
    always @(watched[index]) begin
      if (unknown_watch && $isunknown(watched[index])) begin
        if (unknown_count == 0) begin
          unknown_first = $sformatf("%s at %.3f ns", output_name(index), $realtime / 1000.0);
        end
        unknown_count++;
      end
    end
  end

  // Order of the gates and the mux switch
  realtime enable_changed [GATES];
  realtime held_changed [GATES];
  realtime select_changed [2];
  bit      awaiting_open [2];
  bit      watching = 1'b0;
  bit      margins_judged = 1'b0;
  real     close_margin [2];
  real     open_margin [2];
  string   order_note [$];
  realtime order_time [$];

  initial begin
    for (int domain = 0; domain < 2; domain++) begin
      close_margin[domain] = 1.0e9;
      open_margin[domain] = 1.0e9;
    end
  end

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

  for (genvar gate = 0; gate < GATES; gate++) begin : track
    always @(gate_enable[gate]) begin
      enable_changed[gate] = $realtime;
    end

    // Check that no gate opens in the time step of a mux switch
    always @(gate_held[gate]) begin
      int domain;
      domain = domain_of(gate);
      held_changed[gate] = $realtime;
      if (watching && gate_held[gate] === 1'b1 && awaiting_open[domain]) begin
        awaiting_open[domain] = 1'b0;
        if ($realtime == select_changed[domain]) begin
          note_order($realtime, $sformatf("%s %s opened in the time step of the mux switch",
                                          domain_name(domain), output_name(gate)));
        end else if (margins_judged && $realtime - select_changed[domain] < open_margin[domain]) begin
          open_margin[domain] = $realtime - select_changed[domain];
        end
      end
    end
  end

  // Check that every gate of a domain is closed when its mux switches
  for (genvar domain = 0; domain < 2; domain++) begin : order
    always @(select_scan[domain] or select_func[domain]) begin
      realtime at;
      int      changing;
      int      held_open;
      real     closed_for;
      at = $realtime;
      if (select_changed[domain] != at) begin
        select_changed[domain] = at;
        if (watching) begin
          awaiting_open[domain] = 1'b1;
          #(0.001);
          changing = 0;
          held_open = 0;
          closed_for = 1.0e9;
          if (select_scan[domain] === select_func[domain] || $isunknown({select_scan[domain], select_func[domain]})) begin
            note_order(at, $sformatf("%s mux select pins %b and %b", domain_name(domain),
                                     select_scan[domain], select_func[domain]));
          end
          for (int gate = 0; gate < GATES; gate++) begin
            if (domain_of(gate) == domain) begin
              if (gate_enable[gate] !== 1'b0 || enable_changed[gate] >= at) changing++;
              if (gate_held[gate] !== 1'b0 || held_changed[gate] >= at) held_open++;
              if (at - held_changed[gate] < closed_for) closed_for = at - held_changed[gate];
            end
          end
          if (changing > 0) begin
            note_order(at, $sformatf("%s mux switched to %s with %0d enable(s) high or changing in that step",
                                     domain_name(domain), select_name(select_scan[domain]), changing));
          end
          if (held_open > 0) begin
            note_order(at, $sformatf("%s mux switched to %s with %0d gate(s) still latched open",
                                     domain_name(domain), select_name(select_scan[domain]), held_open));
          end else if (margins_judged && closed_for < close_margin[domain]) begin
            close_margin[domain] = closed_for;
          end
        end
      end
    end
  end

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

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic real port_period(int index);
    if (index == APB) return PCLK_PERIOD;
    if (index == DAC_GATE || index == DAC_MUX) return DAC_PERIOD;
    return DSP_PERIOD;
  endfunction

  function automatic real port_first_rise(int index);
    if (index == APB) return PCLK_FIRST_RISE;
    if (index == DAC_GATE || index == DAC_MUX) return DAC_FIRST_RISE;
    return DSP_FIRST_RISE;
  endfunction

  // Find the scan_clk pulse that starts with a given rise
  function automatic int scan_pulse_at(realtime rise);
    for (int pulse = 0; pulse < pulses[SCAN]; pulse++) begin
      if (near(rise, rise_time[SCAN][pulse])) return pulse;
    end
    return -1;
  endfunction

  // Narrowest full pulses and low phases seen in the judged parts of the run
  real narrowest_port [WATCHED];
  real narrowest_scan [WATCHED];
  real narrowest_low [WATCHED];
  bit  judged = 1'b0;

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      narrowest_port[index] = 1.0e9;
      narrowest_scan[index] = 1.0e9;
      narrowest_low[index] = 1.0e9;
    end
  end

  // Kinds of window
  localparam int EXPECT_SCAN = 0;
  localparam int EXPECT_CAPTURE = 1;
  localparam int EXPECT_PORT = 2;
  localparam int EXPECT_ANY = 3;

  function automatic string pulse_count_text(int count, string kind, realtime at [2], realtime reference);
    if (count == 0) return "";
    if (count == 1) return $sformatf("%s pulse at %s", kind, ns(at[0] - reference));
    return $sformatf("%0d %s pulses from %s to %s", count, kind, ns(at[0] - reference), ns(at[1] - reference));
  endfunction

  // Classify every pulse of one net in a window against what the window expects
  function automatic string pulse_check(int index, realtime from, realtime to, realtime reference,
                                        int expect_kind, int expected_port, output int port_count);
    string   seen;
    real     width;
    real     low;
    real     source_width;
    real     period;
    int      scan_pulse;
    bit      used [RECORD_DEPTH];
    realtime previous_port;
    bit      in_step;
    string   kind;
    int      extra_scan;
    int      extra_port;
    int      missing;
    realtime extra_scan_at [2];
    realtime extra_port_at [2];
    realtime missing_at [2];
    seen = "";
    port_count = 0;
    extra_scan = 0;
    extra_port = 0;
    missing = 0;
    previous_port = 0.0;
    in_step = 1'b1;
    period = port_period(index);
    for (int pulse = 0; pulse < pulses[index]; pulse++) begin
      if (rise_time[index][pulse] < from || rise_time[index][pulse] >= to) continue;
      width = fall_time[index][pulse] - rise_time[index][pulse];
      scan_pulse = (index == SCAN) ? pulse : scan_pulse_at(rise_time[index][pulse]);

      // Check the low phase before the pulse
      if (pulse > 0) begin
        low = rise_time[index][pulse] - fall_time[index][pulse - 1];
        if (low < MIN_WIDTH * period) begin
          seen = joined(seen, $sformatf("low phase of %s before %s (narrow)", ns(low),
                                        ns(rise_time[index][pulse] - reference)));
        end else if (judged && low < narrowest_low[index]) begin
          narrowest_low[index] = low;
        end
      end

      // Check a pulse that starts with scan_clk
      if (scan_pulse >= 0) begin
        used[scan_pulse] = 1'b1;
        source_width = fall_time[SCAN][scan_pulse] - rise_time[SCAN][scan_pulse];
        if (width < MIN_WIDTH * SCAN_PERIOD) begin
          seen = joined(seen, $sformatf("scan_clk pulse of %s at %s (narrow)", ns(width),
                                        ns(rise_time[index][pulse] - reference)));
        end else if (!near(width, source_width) && expect_kind != EXPECT_ANY) begin
          kind = (width < source_width) ? "cut" : "stretched";
          seen = joined(seen, $sformatf("%s scan_clk pulse of %s at %s", kind, ns(width),
                                        ns(rise_time[index][pulse] - reference)));
        end else if (expect_kind == EXPECT_CAPTURE || expect_kind == EXPECT_PORT) begin
          if (extra_scan == 0) extra_scan_at[0] = rise_time[index][pulse];
          extra_scan_at[1] = rise_time[index][pulse];
          extra_scan++;
        end else if (judged && width < narrowest_scan[index]) begin
          narrowest_scan[index] = width;
        end

      // Check a pulse that starts with the port clock
      end else if (on_edge(rise_time[index][pulse], port_first_rise(index), period)) begin
        if (width < MIN_WIDTH * period) begin
          seen = joined(seen, $sformatf("port clock pulse of %s at %s (narrow)", ns(width),
                                        ns(rise_time[index][pulse] - reference)));
        end else if (!near(width, period / 2) && expect_kind != EXPECT_ANY) begin
          kind = (width < period / 2) ? "cut" : "stretched";
          seen = joined(seen, $sformatf("%s port clock pulse of %s at %s", kind, ns(width),
                                        ns(rise_time[index][pulse] - reference)));
        end else if (expect_kind == EXPECT_SCAN) begin
          if (extra_port == 0) extra_port_at[0] = rise_time[index][pulse];
          extra_port_at[1] = rise_time[index][pulse];
          extra_port++;
        end else begin
          if (port_count > 0 && !near(rise_time[index][pulse] - previous_port, period)) in_step = 1'b0;
          previous_port = rise_time[index][pulse];
          port_count++;
          if (judged && width < narrowest_port[index]) narrowest_port[index] = width;
        end

      // Report a pulse that starts with neither clock
      end else begin
        seen = joined(seen, $sformatf("stray pulse of %s at %s", ns(width), ns(rise_time[index][pulse] - reference)));
      end
    end

    // Look for scan_clk pulses that never arrived
    if (expect_kind == EXPECT_SCAN) begin
      for (int pulse = 0; pulse < pulses[SCAN]; pulse++) begin
        if (rise_time[SCAN][pulse] < from || rise_time[SCAN][pulse] >= to || used[pulse]) continue;
        if (missing == 0) missing_at[0] = rise_time[SCAN][pulse];
        missing_at[1] = rise_time[SCAN][pulse];
        missing++;
      end
    end
    seen = joined(seen, pulse_count_text(extra_scan, "extra scan_clk", extra_scan_at, reference));
    seen = joined(seen, pulse_count_text(extra_port, "extra port clock", extra_port_at, reference));
    seen = joined(seen, pulse_count_text(missing, "missing scan_clk", missing_at, reference));

    // Count the capture and functional pulses
    if (expect_kind == EXPECT_CAPTURE || (expect_kind == EXPECT_PORT && expected_port >= 0)) begin
      if (port_count != expected_port) begin
        seen = joined(seen, $sformatf("%0d port clock pulses where %0d were due", port_count, expected_port));
      end else if (expect_kind == EXPECT_CAPTURE && !in_step) begin
        seen = joined(seen, "capture pulses not in consecutive cycles");
      end
    end
    return seen;
  endfunction

  // Merge the findings of all nets into one line
  string net_seen [WATCHED];

  function automatic string merged_findings();
    string text;
    bit    same;
    text = "";
    same = 1'b1;
    for (int gate = 1; gate < DAC_GATE; gate++) begin
      if (net_seen[gate] != net_seen[0]) same = 1'b0;
    end
    if (same) begin
      if (net_seen[0] != "") text = {"every dsp gate: ", net_seen[0]};
    end else begin
      for (int gate = 0; gate < DAC_GATE; gate++) begin
        if (net_seen[gate] != "") begin
          text = (text == "") ? {output_name(gate), ": ", net_seen[gate]}
                              : {text, "; ", output_name(gate), ": ", net_seen[gate]};
        end
      end
    end
    for (int index = DAC_GATE; index < SCAN; index++) begin
      if (net_seen[index] != "") begin
        text = (text == "") ? {output_name(index), ": ", net_seen[index]}
                            : {text, "; ", output_name(index), ": ", net_seen[index]};
      end
    end
    if (overflow) text = joined(text, "pulse records overflowed");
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

  int    failures = 0;
  string failed_checks [$];

  function automatic void fail(string check);
    failures++;
    failed_checks.push_back(check);
  endfunction

  function automatic void judge(string step, string seen);
    if (seen == "") begin
      $display("clkctl_net: %s clean", step);
    end else begin
      $display("clkctl_net: %s FAILED: %s", step, seen);
      fail(step);
    end
  endfunction

  // Reset in func mode and check the gates of a muted chain
  task automatic run_func();
    realtime from;
    realtime to;
    bit      done;
    string   seen;
    int      count;
    $display("clkctl_net: func mode, resets low for %s", ns(RESET_LENGTH));
    #(RESET_LENGTH);
    dsp_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("clkctl_net: resets released at %s", ns($realtime));

    // Let the synchronizers release and the mute sequence close the unit gates
    repeat (40) @(posedge dsp_clk);
    unknown_watch = 1'b1;

    // Hold scan_en low, because it selects the scan input of every stitched flop
    // whatever test_mode is
    $display("clkctl_net: %0d dsp_clk cycles with scan_clk running and scan_en low", FUNC_CYCLES);
    done = 1'b0;
    @(negedge dsp_clk);
    from = $realtime;
    clear_records();
    fork
      begin
        repeat (FUNC_CYCLES) @(posedge dsp_clk);
        @(negedge dsp_clk);
        to = $realtime;
        done = 1'b1;
      end
      begin
        while (!done) begin
          #(SCAN_HIGH) scan_clk = 1'b1;
          #(SCAN_HIGH) scan_clk = 1'b0;
        end
      end
    join

    // Expect full port pulses at aon and dac, none at the muted unit gates
    judged = 1'b1;
    for (int index = 0; index < SCAN; index++) begin
      if (index == APB) begin
        net_seen[index] = pulse_check(index, from, to, from, EXPECT_PORT, -1, count);
      end else if (index == DSP_MUX || index == DAC_MUX) begin
        net_seen[index] = pulse_check(index, from, to, from, EXPECT_PORT, -1, count);
        if (count == 0) net_seen[index] = joined(net_seen[index], "no port clock pulses");
      end else begin
        net_seen[index] = pulse_check(index, from, to, from, EXPECT_PORT,
                                      (index == 0) ? FUNC_CYCLES : (index == DAC_GATE) ? -1 : 0, count);
        if (index == DAC_GATE && count < FUNC_CYCLES - 1) begin
          net_seen[index] = joined(net_seen[index], $sformatf("only %0d dac_clk pulses", count));
        end
      end
    end
    judged = 1'b0;
    $display("clkctl_net: func pulses: aon %0d, blk %0d, eq %0d, dac %0d, dsp mux %0d, pclk mux %0d",
             pulses[0], pulses[1], pulses[3], pulses[DAC_GATE], pulses[DSP_MUX], pulses[APB]);
    judge("func mode", merged_findings());
  endtask

  // Domain whose controller is held in reset, or -1
  int held_domain = -1;

  // Check every watched net over one window
  function automatic string window_check(realtime from, realtime to, realtime reference, int gate_kind,
                                         int expected);
    int count;
    for (int index = 0; index < SCAN; index++) begin
      if (index == DSP_MUX || index == DAC_MUX) begin
        net_seen[index] = pulse_check(index, from, to, reference, EXPECT_ANY, -1, count);
      end else if (index == APB) begin
        net_seen[index] = pulse_check(index, from, to, reference, EXPECT_SCAN, -1, count);
      end else if (domain_of(index) == held_domain) begin
        net_seen[index] = pulse_check(index, from, to, reference, EXPECT_PORT, 0, count);
      end else begin
        net_seen[index] = pulse_check(index, from, to, reference, gate_kind, expected, count);
      end
    end
    return merged_findings();
  endfunction

  // Enter test mode with scan_en low, then raise it and shift
  task automatic run_shift_entry();
    realtime from;
    realtime to;
    realtime rises [$];
    string   seen;
    $display("clkctl_net: test mode entry with scan_en low and the resets held high");
    @(negedge dsp_clk);
    test_mode = 1'b1;
    repeat (20) @(posedge dsp_clk);
    from = $realtime;
    clear_records();
    repeat (40) @(posedge dsp_clk);
    to = $realtime;
    judged = 1'b1;
    seen = window_check(from, to, from, EXPECT_PORT, 0);
    judged = 1'b0;
    judge("test mode with scan_en low, every gate closed", seen);

    $display("clkctl_net: scan_en rises, then %0d shift pulses", SHIFT_BURST);
    order_note.delete();
    order_time.delete();
    watching = 1'b1;
    margins_judged = 1'b1;
    from = $realtime;
    clear_records();
    scan_en = 1'b1;
    for (int pulse = 0; pulse < SHIFT_BURST; pulse++) begin
      rises.push_back(from + SCAN_EN_LEAD + 5000.0 + pulse * SCAN_PERIOD);
    end
    drive_scan(rises);
    #(SCAN_PERIOD);
    to = $realtime;
    judged = 1'b1;
    seen = joined(window_check(from, to, from, EXPECT_SCAN, -1), taken_order_notes(from, to));
    judged = 1'b0;
    margins_judged = 1'b0;
    if (pulses[SCAN] != SHIFT_BURST) seen = joined(seen, "scan_clk pulses not recorded");
    judge("shift after test mode entry, every gate follows scan_clk", seen);
  endtask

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

    // Drive the pattern
    clear_records();
    order_note.delete();
    order_time.delete();
    margins_judged = (placement_protocol[0] == "" && placement_protocol[1] == "");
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
    margins_judged = 1'b0;

    // Check shift, then exactly two capture pulses
    judged = (placement_protocol[0] == "");
    placement_seen[0] = joined(window_check(begin_at, fall_at, fall_at, EXPECT_SCAN, -1),
                               window_check(fall_at, rise_at, fall_at, EXPECT_CAPTURE, 2));
    placement_seen[0] = joined(placement_seen[0], taken_order_notes(begin_at, rise_at));

    // Check shift pulses only after the rise
    judged = (placement_protocol[1] == "");
    placement_seen[1] = joined(window_check(rise_at, end_at, rise_at, EXPECT_SCAN, -1),
                               taken_order_notes(rise_at, end_at));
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
    if (broken != "") name = "seen out of protocol";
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

  function automatic string width_text(real width);
    if (width > 1.0e8) return "-";
    return $sformatf("%.1f ps", width);
  endfunction

  function automatic void drive_domain_reset(int domain, logic level);
    if (domain == 0) dsp_rst_n = level;
    else dac_rst_n = level;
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
    $display("clkctl_net: %s, scan_clk paused, scan_en changes %.1f ns after a scan_clk rise, %0d phases",
             step, offset_of(OFFSETS - 1) / 1000.0, PHASES);

    // Close both domains, then hold one in reset
    scan_en = 1'b0;
    repeat (30) @(posedge dsp_clk);
    drive_domain_reset(held, 1'b0);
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
    drive_domain_reset(held, 1'b1);
    repeat (10) @(posedge dsp_clk);
    scan_en = 1'b1;
    repeat (30) @(posedge dsp_clk);
    if (clean == 2 * PHASES) begin
      $display("clkctl_net: %s clean", step);
    end else begin
      $display("clkctl_net: %s FAILED in %0d of %0d placements", step, 2 * PHASES - clean, 2 * PHASES);
      fail(step);
    end
  endtask

  // Stop a run that hangs
  initial begin
    #(1.0e9);
    $display("clkctl_net: timeout");
    $display("BENCH FAIL");
    $fatal(1, "clock controller netlist bench timed out");
  end

  initial begin
    string line;
    run_func();
    run_shift_entry();

    for (int variant = 0; variant < VARIANTS; variant++) begin
      for (int offset_index = 0; offset_index < OFFSETS; offset_index++) begin
        $display("clkctl_net: scan_clk %s, scan_en changes %.1f ns after a scan_clk rise, %0d phases",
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
    $display("clkctl_net: clean phases of %0d, by scan_en offset after a scan_clk rise", PHASES);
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

    $display("clkctl_net: narrowest full pulses and low phases in the judged windows");
    $display("  net        high (port clock)  high (scan_clk)  low");
    for (int index = 0; index < SCAN; index++) begin
      $display("  %s  %s  %s  %s", padded(output_name(index), 9), padded(width_text(narrowest_port[index]), 17),
               padded(width_text(narrowest_scan[index]), 15), width_text(narrowest_low[index]));
    end

    $display("clkctl_net: gate and mux order in the in-protocol runs");
    $display("  domain   last gate closed before a switch  first gate opened after a switch");
    for (int domain = 0; domain < 2; domain++) begin
      $display("  %s  %s  %s", padded(domain_name(domain), 7), padded(width_text(close_margin[domain]), 32),
               width_text(open_margin[domain]));
      if (close_margin[domain] > 1.0e8 || open_margin[domain] > 1.0e8) begin
        $display("clkctl_net: no %s mux switch with every gate closed was measured", domain_name(domain));
        fail($sformatf("%s switch order not measured", domain_name(domain)));
      end
    end

    if (unknown_count > 0) begin
      $display("clkctl_net: %0d unknown values on the watched nets after reset, first %s", unknown_count, unknown_first);
      fail("unknown values");
    end else begin
      $display("clkctl_net: no unknown value on the watched nets after reset");
    end

    if (placements != VARIANTS * OFFSETS * PHASES) begin
      $display("clkctl_net: only %0d placements ran", placements);
      fail("placement count");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      foreach (failed_checks[check]) $display("clkctl_net: failed: %s", failed_checks[check]);
      $display("clkctl_net: %0d failed checks", failures);
      $display("BENCH FAIL");
      $fatal(1, "clock controller netlist bench failed");
    end
  end

endmodule
