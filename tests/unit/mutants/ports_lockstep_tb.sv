// Design against mutant at the chip ports

`timescale 1ps / 1ps

module ports_lockstep_tb;

  localparam int FFT_POINTS = 64;
  localparam int DSP_PERIOD = 800;
  localparam int DAC_PERIOD = 800;
  localparam int DAC_PHASE = 137;
  localparam int PCLK_PERIOD = 10000;
  localparam int APB_TIMEOUT = 2000;
  localparam int SHOWN = 10;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] SWAP = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CLIP_BASE = 12'h010;
  localparam logic [11:0] LAMBDA_MAX = 12'h014;
  localparam logic [11:0] PEAK_LIMIT = 12'h018;
  localparam logic [11:0] MU_SHIFT = 12'h01c;
  localparam logic [11:0] COEF0 = 12'h020;
  localparam logic [11:0] TAP0 = 12'h400;

  logic        dsp_clk = 1'b0;
  logic        dac_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        dsp_rst_n;
  logic        dac_rst_n;
  logic        apb_presetn;
  logic [23:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;

  logic [11:0] dac_i [2];
  logic [11:0] dac_q [2];
  logic        dac_valid [2];
  logic [31:0] apb_prdata [2];
  logic        apb_pready [2];
  logic        apb_pslverr [2];
  logic [15:0] scan_out [2];

  // Both copies see the same inputs
  txeq #(
    .FFT_POINTS (FFT_POINTS)
  ) u_design (
    .dsp_clk       (dsp_clk),
    .dac_clk       (dac_clk),
    .pclk          (pclk),
    .scan_clk      (1'b0),
    .dsp_rst_n     (dsp_rst_n),
    .dac_rst_n     (dac_rst_n),
    .apb_presetn   (apb_presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .dac_i         (dac_i[0]),
    .dac_q         (dac_q[0]),
    .dac_valid     (dac_valid[0]),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata[0]),
    .apb_pready    (apb_pready[0]),
    .apb_pslverr   (apb_pslverr[0]),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out[0])
  );

  txeq_mutant #(
    .FFT_POINTS (FFT_POINTS)
  ) u_mutant (
    .dsp_clk       (dsp_clk),
    .dac_clk       (dac_clk),
    .pclk          (pclk),
    .scan_clk      (1'b0),
    .dsp_rst_n     (dsp_rst_n),
    .dac_rst_n     (dac_rst_n),
    .apb_presetn   (apb_presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .dac_i         (dac_i[1]),
    .dac_q         (dac_q[1]),
    .dac_valid     (dac_valid[1]),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata[1]),
    .apb_pready    (apb_pready[1]),
    .apb_pslverr   (apb_pslverr[1]),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out[1])
  );

  // Run the clocks
  always #(DSP_PERIOD / 2) dsp_clk = ~dsp_clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  initial begin
    #(DAC_PHASE);
    forever #(DAC_PERIOD / 2) dac_clk = ~dac_clk;
  end

  // Draw from a xorshift generator, one state for each process
  function automatic int unsigned draw(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned pick(ref int unsigned state, input int unsigned low, input int unsigned high);
    return low + draw(state) % (high - low + 1);
  endfunction

  // Take the options before any process starts
  function automatic int unsigned plusarg(string name, int unsigned fallback);
    int unsigned value;
    if (!$value$plusargs({name, "=%d"}, value) || value == 0) value = fallback;
    return value;
  endfunction

  int unsigned seed = plusarg("seed", 1);
  int unsigned run_us = plusarg("run_us", 2000);

  // Hold each reset low while any pulse asks for it
  int dsp_holds = 1;
  int dac_holds = 1;
  int apb_holds = 1;

  assign dsp_rst_n = dsp_holds == 0;
  assign dac_rst_n = dac_holds == 0;
  assign apb_presetn = apb_holds == 0;

  int dsp_pulses = 0;
  int dac_pulses = 0;
  int apb_pulses = 0;

  task automatic pulse_dsp(int length_ps);
    dsp_holds++;
    dsp_pulses++;
    #(length_ps);
    dsp_holds--;
  endtask

  task automatic pulse_dac(int length_ps);
    dac_holds++;
    dac_pulses++;
    #(length_ps);
    dac_holds--;
  endtask

  task automatic pulse_apb(int length_ps);
    apb_holds++;
    apb_pulses++;
    #(length_ps);
    apb_holds--;
  endtask

  // Stream samples in bursts and gaps
  int words_in = 0;

  initial begin
    int unsigned state;
    int          left;
    bit          sending;
    int          scale;

    state = seed * 32'h9e3779b9 + 32'd1;
    left = 0;
    sending = 1'b0;
    scale = 11;
    forever begin
      @(negedge dsp_clk);
      if (left == 0) begin
        sending = !sending;
        if (sending) begin
          left = pick(state, 1, 8) == 1 ? pick(state, 1, 40) : pick(state, 100, 4000);
          scale = pick(state, 6, 11);
        end else begin
          left = pick(state, 1, 4) == 1 ? pick(state, 1, 300) : pick(state, 1, 3);
        end
      end
      left--;
      s_axis_tvalid = sending;
      if (sending) begin
        s_axis_tdata = {12'(signed'(draw(state)) >>> (31 - scale)), 12'(signed'(draw(state)) >>> (31 - scale))};
        words_in++;
      end else begin
        s_axis_tdata = draw(state) % 4 == 0 ? 24'(draw(state)) : '0;
      end
    end
  end

  // Pulse the resets at random
  initial begin
    int unsigned state;

    state = seed * 32'h85ebca6b + 32'd7;
    #(200_000);
    dsp_holds--;
    #(pick(state, 0, 20_000));
    dac_holds--;
    #(pick(state, 0, 20_000));
    apb_holds--;
    forever begin
      #(pick(state, 3_000_000, 40_000_000));
      case (pick(state, 0, 9))
        0, 1, 2, 3: pulse_dsp(pick(state, 100_000, 400_000));
        4, 5, 6: pulse_apb(pick(state, 100_000, 300_000));
        default: pulse_dac(pick(state, 100_000, 300_000));
      endcase
    end
  end

  // Run one APB transfer, dropped if apb_presetn falls
  int apb_writes = 0;
  int apb_errors = 0;
  bit apb_busy = 1'b0;

  task automatic apb(bit write, logic [11:0] address, logic [31:0] data);
    int cycles;

    wait (!apb_busy);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      #(PCLK_PERIOD / 2 - 1000);
      cycles++;
      if (apb_pready[0] === 1'b1 || cycles > APB_TIMEOUT) break;
      @(negedge pclk);
    end
    if (cycles > APB_TIMEOUT) begin
      $error("lockstep: APB transfer to 0x%03h never ended", address);
    end
    if (write) apb_writes++;
    if (apb_pslverr[0] === 1'b1) apb_errors++;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] data);
    apb(1'b1, address, data);
  endtask

  // Load a live threshold loop, so that MU_SHIFT moves the output
  task automatic load_controls(ref int unsigned state);
    write_word(MU_SHIFT, pick(state, 0, 15));
    write_word(LAMBDA_MAX, pick(state, 256, 16383));
    write_word(PEAK_LIMIT, pick(state, 0, 3000));
    write_word(CLIP_BASE, pick(state, 500, 16383));
    write_word(MU_SHIFT, pick(state, 0, 15));
    write_word(CTRL, {30'd0, 1'(pick(state, 0, 1)), 1'b0});
  endtask

  // Drive the register traffic
  int swaps = 0;
  int tap_writes = 0;
  int mutes = 0;
  int reloads = 0;

  initial begin
    int unsigned state;
    int          seen_dsp;
    int          seen_apb;

    state = seed * 32'hc2b2ae35 + 32'd3;
    wait (apb_presetn === 1'b1 && dsp_rst_n === 1'b1);
    repeat (4) @(negedge pclk);
    load_controls(state);
    seen_dsp = dsp_pulses;
    seen_apb = apb_pulses;

    forever begin
      repeat (pick(state, 0, 40)) @(negedge pclk);

      // Reload at once after a reset, while the link is still reloading
      if (seen_dsp != dsp_pulses || seen_apb != apb_pulses) begin
        wait (apb_presetn === 1'b1 && dsp_rst_n === 1'b1);
        repeat (pick(state, 0, 6)) @(negedge pclk);
        reloads++;
        load_controls(state);
        seen_dsp = dsp_pulses;
        seen_apb = apb_pulses;
        continue;
      end

      case (pick(state, 0, 19))
        0, 1, 2, 3: write_word(MU_SHIFT, pick(state, 0, 15));
        4: write_word(PEAK_LIMIT, pick(state, 0, 4000));
        5: write_word(LAMBDA_MAX, pick(state, 0, 16383));
        6: write_word(CLIP_BASE, pick(state, 200, 16383));
        7: write_word(COEF0 + 12'(4 * pick(state, 0, 3)), pick(state, 0, 1) ? 32'd1024 : draw(state) % 4096);
        8, 9: begin
          write_word(TAP0 + 12'(4 * pick(state, 0, FFT_POINTS - 1)), draw(state));
          tap_writes++;
        end
        10: begin
          write_word(SWAP, 32'd1);
          swaps++;
        end
        11: begin
          mutes++;
          write_word(CTRL, 32'd1);
          repeat (pick(state, 0, 200)) @(negedge pclk);
          write_word(CTRL, {30'd0, 1'(pick(state, 0, 1)), 1'b0});
        end
        12, 13: apb(1'b0, pick(state, 0, 1) ? STATUS : MU_SHIFT, '0);

        // Cut a tap write, swap or control write with an APB or dsp reset
        14, 15, 16: begin
          int          what;
          int          delay;
          int unsigned data;

          what = pick(state, 0, 2);
          delay = pick(state, 0, 6) * PCLK_PERIOD + pick(state, 0, PCLK_PERIOD - 1);
          data = draw(state);
          fork
            case (what)
              0: write_word(TAP0 + 12'(4 * (data % FFT_POINTS)), data);
              1: write_word(SWAP, 32'd1);
              default: write_word(MU_SHIFT, data % 16);
            endcase
            begin
              #(delay);
              if (pick(state, 0, 1)) pulse_apb(pick(state, 100_000, 200_000));
              else pulse_dsp(pick(state, 100_000, 200_000));
            end
          join
        end
        default: write_word(MU_SHIFT, pick(state, 0, 15));
      endcase
    end
  end

  // Compare the chip ports
  int port_differences = 0;
  int dac_words = 0;

  task automatic port_difference(string what);
    port_differences++;
    if (port_differences <= SHOWN) $display("lockstep: %0t ps: %s differs", $time, what);
  endtask

  always @(negedge dac_clk) begin
    if ({dac_i[0], dac_q[0], dac_valid[0]} !== {dac_i[1], dac_q[1], dac_valid[1]}) begin
      port_difference($sformatf("DAC word (design %h %h %b, mutant %h %h %b)", dac_i[0], dac_q[0], dac_valid[0],
                                dac_i[1], dac_q[1], dac_valid[1]));
    end
    if (dac_valid[0] === 1'b1) dac_words++;
  end

  always @(negedge pclk) begin
    if ({apb_prdata[0], apb_pready[0], apb_pslverr[0]} !== {apb_prdata[1], apb_pready[1], apb_pslverr[1]}) begin
      port_difference($sformatf("APB response (design %h %b %b, mutant %h %b %b)", apb_prdata[0], apb_pready[0],
                                apb_pslverr[0], apb_prdata[1], apb_pready[1], apb_pslverr[1]));
    end
    if (scan_out[0] !== scan_out[1]) port_difference("scan_out");
  end

  // Compare the unit outputs that the six mutants reach
  // Data on a beat with out_valid low is counted apart, because no later unit uses it.
  int valid_differences = 0;
  int idle_differences = 0;
  int setting_differences = 0;
  int mu_shift_changes = 0;
  int lambda_changes = 0;

  task automatic unit_difference(string unit, bit valid, bit data_differs, bit flags_differ);
    if (flags_differ || (valid && data_differs)) begin
      valid_differences++;
      if (valid_differences <= SHOWN) $display("lockstep: %0t ps: %s differs on a valid beat or in its flags", $time, unit);
    end else if (data_differs) begin
      idle_differences++;
    end
  endtask

  always @(negedge dsp_clk) begin
    unit_difference("u_blk", u_design.u_blk.out_valid,
                    {u_design.u_blk.out_re0, u_design.u_blk.out_im0, u_design.u_blk.out_re1, u_design.u_blk.out_im1}
                    !== {u_mutant.u_blk.out_re0, u_mutant.u_blk.out_im0, u_mutant.u_blk.out_re1, u_mutant.u_blk.out_im1},
                    {u_design.u_blk.out_valid, u_design.u_blk.out_first}
                    !== {u_mutant.u_blk.out_valid, u_mutant.u_blk.out_first});
    unit_difference("u_ifft", u_design.u_ifft.out_valid,
                    {u_design.u_ifft.out_re0, u_design.u_ifft.out_im0, u_design.u_ifft.out_re1, u_design.u_ifft.out_im1}
                    !== {u_mutant.u_ifft.out_re0, u_mutant.u_ifft.out_im0, u_mutant.u_ifft.out_re1,
                         u_mutant.u_ifft.out_im1},
                    {u_design.u_ifft.out_valid, u_design.u_ifft.out_first}
                    !== {u_mutant.u_ifft.out_valid, u_mutant.u_ifft.out_first});
    unit_difference("u_rbuf", u_design.u_rbuf.out_valid,
                    {u_design.u_rbuf.out_re, u_design.u_rbuf.out_im} !== {u_mutant.u_rbuf.out_re, u_mutant.u_rbuf.out_im},
                    {u_design.u_rbuf.out_valid, u_design.u_rbuf.out_first}
                    !== {u_mutant.u_rbuf.out_valid, u_mutant.u_rbuf.out_first});
    if (u_design.u_regs.mu_shift !== u_mutant.u_regs.mu_shift) begin
      setting_differences++;
      if (setting_differences <= SHOWN) $display("lockstep: %0t ps: MU_SHIFT on the dsp side differs", $time);
    end
  end

  // Count the cycles in which a mutated signal differs inside
  int hold_differences = 0;
  int reload_windows = 0;
  int tap_reload_windows = 0;
  int rbuf_word_differences = 0;
  int blk_word_differences = 0;

  always @(negedge dsp_clk) begin
    if (u_design.u_regs.u_regs_apb.hold_mu_shift !== u_mutant.u_regs.u_regs_apb.hold_mu_shift) hold_differences++;
    if (u_design.u_regs.u_regs_dsp.req_d && u_design.u_regs.u_regs_dsp.hold_cmd == 2'd0) begin
      case (u_design.u_regs.u_regs_dsp.exec_state)
        2'd1, 2'd2: tap_reload_windows++;
        2'd3: reload_windows++;
        default: ;
      endcase
    end
    if (u_design.u_rbuf.rdata_q !== u_mutant.u_rbuf.rdata_q) rbuf_word_differences++;
    if (u_design.u_blk.rdata[0] !== u_mutant.u_blk.rdata[0] || u_design.u_blk.rdata[1] !== u_mutant.u_blk.rdata[1]) begin
      blk_word_differences++;
    end
  end

  logic [3:0]  last_mu_shift;
  logic [14:0] last_lambda;

  always @(posedge dsp_clk) begin
    if (u_design.u_regs.mu_shift !== last_mu_shift) mu_shift_changes++;
    if (u_design.u_rchk.lambda !== last_lambda) lambda_changes++;
    last_mu_shift <= u_design.u_regs.mu_shift;
    last_lambda <= u_design.u_rchk.lambda;
  end

  initial begin
    $display("lockstep: seed %0d, %0d us", seed, run_us);
    #(longint'(run_us) * 1_000_000);

    $display("lockstep: %0d words in, %0d DAC words, %0d APB writes (%0d PSLVERR), %0d tap writes, %0d swaps, %0d mutes",
             words_in, dac_words, apb_writes, apb_errors, tap_writes, swaps, mutes);
    $display("lockstep: resets %0d dsp, %0d dac, %0d APB, %0d reloads right after one", dsp_pulses, dac_pulses,
             apb_pulses, reloads);
    $display("lockstep: MU_SHIFT changed %0d times and lambda %0d times on the dsp side", mu_shift_changes,
             lambda_changes);
    $display("lockstep: %0d port differences, %0d unit differences on valid beats, %0d MU_SHIFT differences",
             port_differences, valid_differences, setting_differences);
    $display("lockstep: %0d unit data differences on beats with out_valid low (not used downstream)",
             idle_differences);
    $display("lockstep: inside, cycles with held MU_SHIFT apart %0d, with a load request in acknowledge %0d and in a tap or swap %0d",
             hold_differences, reload_windows, tap_reload_windows);
    $display("lockstep: inside, cycles with u_rbuf's word apart %0d and u_blk's read data apart %0d", rbuf_word_differences,
             blk_word_differences);
    if (port_differences == 0 && valid_differences == 0 && setting_differences == 0) begin
      $display("lockstep: PASS");
    end else begin
      $display("lockstep: FAIL");
      $error("lockstep: the mutant differs from the design");
    end
    $finish;
  end

endmodule
