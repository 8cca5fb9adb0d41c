// Register crossing tests of release 3.1

`timescale 1ps / 1ps

module txeq_regs_mutants_tb;

  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] SWAP       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] CLIP_BASE  = 12'h010;
  localparam logic [11:0] LAMBDA_MAX = 12'h014;
  localparam logic [11:0] PEAK_LIMIT = 12'h018;
  localparam logic [11:0] MU_SHIFT   = 12'h01c;
  localparam logic [11:0] COEF0      = 12'h020;
  localparam logic [11:0] TAP0       = 12'h400;
  localparam int APB_TIMEOUT = 400;
  localparam int BLOCK_CYCLES = 32;

  // Clock settings
  string test_name = "clip_base";
  int    pclk_period = 10000;
  int    dsp_period = 800;
  int    dsp_phase = 137;
  int    reset_cycles = 11;
  int    seed = 1;
  int    run_us = 100;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("pclk_period_ps=%d", pclk_period));
    void'($value$plusargs("dsp_period_ps=%d", dsp_period));
    void'($value$plusargs("dsp_phase_ps=%d", dsp_phase));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_us=%d", run_us));
  end

  logic pclk = 1'b0;
  logic clk = 1'b0;

  initial begin
    #1;
    forever begin
      #(pclk_period / 2) pclk = 1'b1;
      #(pclk_period - pclk_period / 2) pclk = 1'b0;
    end
  end

  initial begin
    #(dsp_phase);
    forever begin
      clk = 1'b1;
      #(dsp_period / 2) clk = 1'b0;
      #(dsp_period - dsp_period / 2);
    end
  end

  // Unit under test
  logic        prst = 1'b1;
  logic        rst = 1'b1;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        dp_rst;
  logic        unit_clock_en;
  logic        eq_bypass;
  logic        act_set_next;
  logic        eq_busy = 1'b0;
  logic        eq_boundary = 1'b0;
  logic        tap_req;
  logic [6:0]  tap_addr;
  logic [27:0] tap_data;
  logic        tap_done = 1'b0;
  logic        tap_set;
  logic [14:0] clip_base;
  logic [14:0] lambda_max;
  logic [15:0] peak_limit;
  logic [3:0]  mu_shift;
  logic [11:0] coef0;
  logic [11:0] coef1;
  logic [11:0] coef2;
  logic [11:0] coef3;
  logic [1:0]  slip_ack;

  txeq_regs u_regs (
    .pclk          (pclk),
    .prst          (prst),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .clk           (clk),
    .rst           (rst),
    .dsp_alive     (!rst),
    .dp_rst        (dp_rst),
    .unit_clock_en (unit_clock_en),
    .eq_bypass     (eq_bypass),
    .act_set_next  (act_set_next),
    .eq_busy       (eq_busy),
    .eq_boundary   (eq_boundary),
    .tap_req       (tap_req),
    .tap_addr      (tap_addr),
    .tap_data      (tap_data),
    .tap_done      (tap_done),
    .tap_set       (tap_set),
    .clip_base     (clip_base),
    .lambda_max    (lambda_max),
    .peak_limit    (peak_limit),
    .mu_shift      (mu_shift),
    .coef0         (coef0),
    .coef1         (coef1),
    .coef2         (coef2),
    .coef3         (coef3),
    .slip_req      (2'b00),
    .slip_ack      (slip_ack)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("regs_tb: ERROR at %0t ps: %s", $time, text);
    errors++;
  endtask

  // Equalizer tap port, as u_eq answers it with the shadow set free
  typedef enum logic [1:0] {
    TAP_IDLE,
    TAP_WAIT,
    TAP_WRITE,
    TAP_HOLD
  } tap_state_t;

  tap_state_t  tap_state = TAP_IDLE;
  logic        tap_set_q;
  logic [6:0]  tap_addr_q;
  logic [27:0] tap_data_q;
  logic [27:0] taps [2][128];
  int          tap_writes = 0;

  always @(posedge clk) begin
    if (tap_state == TAP_IDLE) begin
      tap_set_q  <= tap_set;
      tap_addr_q <= tap_addr;
      tap_data_q <= tap_data;
    end
    if (rst) begin
      tap_state <= TAP_IDLE;
      tap_done  <= 1'b0;
    end else begin
      tap_done <= 1'b0;
      case (tap_state)
        TAP_IDLE:  if (tap_req) tap_state <= TAP_WAIT;
        TAP_WAIT:  tap_state <= TAP_WRITE;
        TAP_WRITE: begin
          taps[tap_set_q][tap_addr_q] = tap_data_q;
          tap_writes++;
          tap_done  <= 1'b1;
          tap_state <= TAP_HOLD;
        end
        default:   tap_state <= TAP_IDLE;
      endcase
    end
  end

  // Blocks of traffic while the chain runs
  logic traffic = 1'b0;
  int   block_cycle = 0;

  always @(posedge clk) begin
    if (traffic && !dp_rst) begin
      eq_busy     <= 1'b1;
      eq_boundary <= block_cycle == 0;
      block_cycle <= (block_cycle + 1) % BLOCK_CYCLES;
    end else begin
      eq_busy     <= 1'b0;
      eq_boundary <= 1'b0;
      block_cycle <= 0;
    end
  end

  // APB master. A transfer starts just after a pclk edge and ends just
  // after the edge that takes pready, so a following call is back to back.
  logic [31:0] last_read;
  logic        last_error;
  int          last_waits;
  logic        transfer_ended;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits = 0;
    transfer_ended = 1'b0;
    paddr   = address;
    pwrite  = write;
    pwdata  = data;
    psel    = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (pready) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("transfer to 0x%03h never ended", address));
        break;
      end
    end
    last_read  = prdata;
    last_error = pslverr;
    last_waits = waits;
    transfer_ended = 1'b1;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  // Register copies that the firmware expects
  logic        mute_expected;
  logic        bypass_expected;
  logic        active_expected;
  logic [14:0] clip_base_expected;
  logic [14:0] lambda_max_expected;
  logic [15:0] peak_limit_expected;
  logic [3:0]  mu_shift_expected;
  logic [11:0] coef_expected [4];

  task automatic expect_reset_values();
    mute_expected       = 1'b1;
    bypass_expected     = 1'b1;
    active_expected     = 1'b0;
    clip_base_expected  = 15'd8191;
    lambda_max_expected = 15'd0;
    peak_limit_expected = 16'd65535;
    mu_shift_expected   = 4'd4;
    coef_expected       = '{12'd1024, 12'd0, 12'd0, 12'd0};
  endtask

  // Check that the dsp side holds every control word
  task automatic check_dsp_words(input string when);
    if (eq_bypass !== bypass_expected) fail($sformatf("%s: dsp side bypass %b, expected %b", when, eq_bypass, bypass_expected));
    if (act_set_next !== active_expected) fail($sformatf("%s: dsp side active set %b, expected %b", when, act_set_next, active_expected));
    if (clip_base !== clip_base_expected) fail($sformatf("%s: dsp side CLIP_BASE %0d, expected %0d", when, clip_base, clip_base_expected));
    if (lambda_max !== lambda_max_expected) fail($sformatf("%s: dsp side LAMBDA_MAX %0d, expected %0d", when, lambda_max, lambda_max_expected));
    if (peak_limit !== peak_limit_expected) fail($sformatf("%s: dsp side PEAK_LIMIT %0d, expected %0d", when, peak_limit, peak_limit_expected));
    if (mu_shift !== mu_shift_expected) fail($sformatf("%s: dsp side MU_SHIFT %0d, expected %0d", when, mu_shift, mu_shift_expected));
    if ({coef0, coef1, coef2, coef3} !== {coef_expected[0], coef_expected[1], coef_expected[2], coef_expected[3]})
      fail($sformatf("%s: dsp side coefficients %0d %0d %0d %0d", when, coef0, coef1, coef2, coef3));
  endtask

  function automatic logic [31:0] expected_word(input logic [11:0] address);
    case (address)
      CTRL:       return 32'({bypass_expected, mute_expected});
      CLIP_BASE:  return 32'(clip_base_expected);
      LAMBDA_MAX: return 32'(lambda_max_expected);
      PEAK_LIMIT: return 32'(peak_limit_expected);
      MU_SHIFT:   return 32'(mu_shift_expected);
      default:    return 32'(coef_expected[address[3:2]]);
    endcase
  endfunction

  // Write a control word; the dsp side must hold it when pready ends the write
  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    case (address)
      CTRL:       {bypass_expected, mute_expected} = data[1:0];
      CLIP_BASE:  clip_base_expected = data[14:0];
      LAMBDA_MAX: lambda_max_expected = data[14:0];
      PEAK_LIMIT: peak_limit_expected = data[15:0];
      MU_SHIFT:   mu_shift_expected = data[3:0];
      default:    coef_expected[address[3:2]] = data[11:0];
    endcase
    transfer(1'b1, address, data);
    if (last_error) fail($sformatf("write of 0x%08h to 0x%03h ended with pslverr", data, address));
    check_dsp_words($sformatf("write of 0x%08h to 0x%03h", data, address));
  endtask

  // Write a tap; the shadow set must hold it when pready ends the write
  task automatic write_tap(input int bin, input logic [27:0] value);
    int writes_before = tap_writes;
    transfer(1'b1, TAP0 + 12'(4 * bin), {2'b00, value[27:14], 2'b00, value[13:0]});
    if (last_error) fail($sformatf("tap write to bin %0d ended with pslverr", bin));
    if (tap_writes != writes_before + 1) fail($sformatf("tap write to bin %0d: %0d macro writes, expected 1", bin, tap_writes - writes_before));
    if (taps[!active_expected][bin] !== value) fail($sformatf("tap write to bin %0d: shadow set holds 0x%07h, expected 0x%07h", bin, taps[!active_expected][bin], value));
  endtask

  // Wait for DSP_READY and check the reloaded words at once
  task automatic wait_ready(input string when);
    int reads = 0;
    forever begin
      transfer(1'b0, STATUS, 32'd0);
      if (last_read[1]) break;
      reads++;
      if (reads > 200) begin
        fail($sformatf("%s: DSP_READY never rose", when));
        return;
      end
    end
    if (last_read[0] !== active_expected) fail($sformatf("%s: ACTIVE_SET reads %b", when, last_read[0]));
    check_dsp_words($sformatf("%s, DSP_READY", when));
  endtask

  // Release both resets the way the synchronizers do
  task automatic start_up();
    expect_reset_values();
    prst = 1'b1;
    rst  = 1'b1;
    idle(12);
    @(posedge clk);
    #1 rst = 1'b0;
    @(posedge pclk);
    #1 prst = 1'b0;
    wait_ready("start-up");
  endtask

  // Tests
  task automatic test_clip_base();
    logic [14:0] values [] = '{15'd1, 15'd2, 15'd8190, 15'd8191, 15'd32767, 15'd0, 15'h1235, 15'h1234};
    start_up();
    foreach (values[index]) begin
      write_word(CLIP_BASE, 32'(values[index]));
      idle(index % 3);
    end
    transfer(1'b0, CLIP_BASE, 32'd0);
    if (last_read !== 32'h1234) fail($sformatf("CLIP_BASE reads 0x%08h", last_read));
  endtask

  task automatic test_back_to_back();
    start_up();
    write_word(CLIP_BASE, 32'd100);
    write_word(CLIP_BASE, 32'd200);
    write_word(PEAK_LIMIT, 32'd300);
    write_tap(5, 28'h1234567);
    write_tap(6, 28'h7654321);
    write_word(MU_SHIFT, 32'd7);
    write_word(COEF0 + 12'd4, 32'd5);
    write_tap(7, 28'h0abcdef);
    write_word(CTRL, 32'd0);
    idle(4);
    write_word(LAMBDA_MAX, 32'd9);
    write_word(COEF0 + 12'd8, 32'd11);
  endtask

  // An APB reset right after a swap request, while a block is running
  task automatic test_apb_reset_swap();
    start_up();
    write_word(CLIP_BASE, 32'd1000);
    write_word(CTRL, 32'd0);
    idle(8);
    fork
      transfer(1'b1, SWAP, 32'd1);
      begin
        // Start a block 5 ns before the request, so the swap waits one block
        #(3 * pclk_period / 2);
        @(posedge clk);
        traffic = 1'b1;
        @(posedge pclk);
        #2000 prst = 1'b1;
      end
    join_any
    disable fork;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    // Hold the reset over reset_cycles edges. The default of 11 is the
    // shortest that the 100 ns minimum of apb_presetn gives after the
    // synchronizer, and 2 is what a pulse of a few ns leaves.
    repeat (reset_cycles) @(posedge pclk);
    #1 prst = 1'b0;
    expect_reset_values();
    wait_ready("APB reset during a swap");
    idle(2);
    if (dp_rst !== 1'b1) fail("dsp side runs unmuted after the APB reset");
  endtask

  // Random transfers and resets, checked against the register rules. A
  // reset may cut a transfer, which is then dropped as the bus master would.
  int checked_writes = 0;
  int checked_ready = 0;
  int cut_transfers = 0;

  task automatic random_reset(input logic apb_side);
    if (apb_side) begin
      prst = 1'b1;
      repeat (11 + $urandom_range(10)) @(posedge pclk);
      #1 prst = 1'b0;
      expect_reset_values();
    end else begin
      rst = 1'b1;
      #(100000 + $urandom_range(100000));
      @(posedge clk);
      #1 rst = 1'b0;
    end
  endtask

  // Update the firmware's copy of a control word as the register does
  task automatic update_copy(input logic write, input logic [11:0] address, input logic [31:0] data);
    if (write && address < TAP0 && address != SWAP && address != STATUS) begin
      case (address)
        CTRL:       {bypass_expected, mute_expected} = data[1:0];
        CLIP_BASE:  clip_base_expected = data[14:0];
        LAMBDA_MAX: lambda_max_expected = data[14:0];
        PEAK_LIMIT: peak_limit_expected = data[15:0];
        MU_SHIFT:   mu_shift_expected = data[3:0];
        default:    coef_expected[address[3:2]] = data[11:0];
      endcase
    end
  endtask

  // Check the rules of a completed transfer
  task automatic check_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                input int writes_before);
    if (!write && address == STATUS && last_read[1]) begin
      checked_ready++;
      if (last_read[0] !== active_expected) fail($sformatf("ACTIVE_SET reads %b, expected %b", last_read[0], active_expected));
      check_dsp_words("STATUS read with DSP_READY");
    end else if (!write && address != STATUS && last_error) begin
      fail($sformatf("read of 0x%03h ended with pslverr", address));
    end else if (address == SWAP && !last_error) begin
      active_expected = !active_expected;
      if (act_set_next !== active_expected) fail($sformatf("swap ended with the dsp side on set %b", act_set_next));
    end else if (address >= TAP0) begin
      if (!last_error && tap_writes != writes_before + 1) fail($sformatf("tap write ended with %0d macro writes", tap_writes - writes_before));
      if (last_error && tap_writes != writes_before) fail("refused tap write wrote the macro");
      if (!last_error && taps[!active_expected][address[7:2]] !== {data[29:16], data[13:0]})
        fail($sformatf("tap write to bin %0d left 0x%07h in set %b", address[7:2], taps[!active_expected][address[7:2]], !active_expected));
    end else if (!write && address != STATUS) begin
      if (last_read !== expected_word(address)) fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h", address, last_read, expected_word(address)));
    end else if (write && last_waits > 0 && address != STATUS) begin
      checked_writes++;
      check_dsp_words($sformatf("write of 0x%08h to 0x%03h", data, address));
    end
  endtask

  task automatic checked_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int writes_before = tap_writes;
    update_copy(write, address, data);
    transfer(write, address, data);
    check_transfer(write, address, data, writes_before);
  endtask

  task automatic random_transfer();
    int          pick = $urandom_range(99);
    logic [11:0] address;
    logic [31:0] data = $urandom;
    logic        write = 1'b1;
    int          writes_before = tap_writes;
    logic        cut = 1'b0;
    if (pick < 10) address = CTRL;
    else if (pick < 40) address = CLIP_BASE + 12'(4 * $urandom_range(7));
    else if (pick < 60) address = TAP0 + 12'(4 * $urandom_range(63));
    else if (pick < 70) begin
      address = SWAP;
      data[0] = 1'b1;
    end else begin
      address = pick < 80 ? CLIP_BASE + 12'(4 * $urandom_range(7)) : STATUS;
      write = pick >= 95;
      if (write) data[2] = 1'b0;
    end

    update_copy(write, address, data);

    // Cut one transfer in twenty with a reset of either side
    if ($urandom_range(19) == 0) begin
      logic apb_side = $urandom_range(1);
      fork
        transfer(write, address, data);
        begin
          repeat ($urandom_range(1, 6)) @(posedge pclk);
          #($urandom_range(pclk_period - 2) + 1);
          cut = !transfer_ended;
        end
      join_any
      if (!cut) begin
        wait fork;
      end else begin
        disable fork;
        cut_transfers++;
        if (apb_side) begin
          prst = 1'b1;
          psel    = 1'b0;
          penable = 1'b0;
          pwrite  = 1'b0;
          repeat (11 + $urandom_range(10)) @(posedge pclk);
          #1 prst = 1'b0;
          expect_reset_values();
        end else begin
          rst = 1'b1;
          fork
            begin
              #(100000 + $urandom_range(100000));
              @(posedge clk);
              #1 rst = 1'b0;
            end
            begin
              // The bus ends the cut transfer itself within a few cycles
              forever begin
                @(negedge pclk);
                if (pready) break;
              end
              if (address == SWAP && !pslverr) active_expected = !active_expected;
              @(posedge pclk);
              #1;
              psel    = 1'b0;
              penable = 1'b0;
              pwrite  = 1'b0;
            end
          join
        end
        return;
      end
    end else begin
      transfer(write, address, data);
    end

    check_transfer(write, address, data, writes_before);
  endtask

  // Dirty reloads after a dsp reset, each followed by back-to-back transfers
  // that start on every pclk edge around the end of the reload
  task automatic test_reload_window();
    start_up();
    for (int delay = 0; delay < 24; delay++) begin
      for (int kind = 0; kind < 4; kind++) begin
        rst = 1'b1;
        idle(11);
        @(posedge clk);
        #1 rst = 1'b0;
        idle(delay % 6);
        checked_transfer(1'b1, CLIP_BASE, 32'(delay * 4 + kind));
        idle(delay / 6);
        for (int index = 0; index < 12; index++) begin
          case (kind)
            0: checked_transfer(1'b1, TAP0 + 12'(4 * index), $urandom);
            1: checked_transfer(1'b1, SWAP, 32'd1);
            2: checked_transfer(1'b1, COEF0 + 12'(4 * (index % 4)), $urandom);
            default: checked_transfer(1'b0, STATUS, 32'd0);
          endcase
        end
        wait_ready($sformatf("reload at delay %0d", delay));
      end
    end
    $display("regs_tb: %0d waited control writes and %0d DSP_READY reads checked", checked_writes, checked_ready);
  endtask

  task automatic test_random();
    longint stop = longint'(run_us) * 1000000;
    process::self().srandom(seed);
    start_up();
    while ($time < stop && errors < 10) begin
      case ($urandom_range(29))
        0:       random_reset(1'b1);
        1:       random_reset(1'b0);
        2:       traffic = !traffic;
        default: random_transfer();
      endcase
      if ($urandom_range(1) == 0) idle($urandom_range(1, 20));
    end
    $display("regs_tb: %0d waited control writes and %0d DSP_READY reads checked, %0d transfers cut by a reset",
             checked_writes, checked_ready, cut_transfers);
  endtask

  initial begin
    $display("regs_tb: %s, pclk %0d ps, dsp_clk %0d ps, phase %0d ps", test_name, pclk_period, dsp_period, dsp_phase);
    case (test_name)
      "clip_base":       test_clip_base();
      "back_to_back":    test_back_to_back();
      "apb_reset_swap":  test_apb_reset_swap();
      "random":          test_random();
      "reload_window":   test_reload_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    idle(4);
    if (errors == 0) $display("regs_tb: %s PASS", test_name);
    else $error("regs_tb: %s FAIL, %0d errors", test_name, errors);
    $finish;
  end

endmodule
