// Register handshake and held words under reloads

`timescale 1ps / 1ps

module regs_handshake_tb;

  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] CLIP_BASE  = 12'h010;
  localparam logic [11:0] LAMBDA_MAX = 12'h014;
  localparam logic [11:0] PEAK_LIMIT = 12'h018;
  localparam logic [11:0] MU_SHIFT   = 12'h01c;
  localparam logic [11:0] COEF0      = 12'h020;
  localparam int APB_TIMEOUT = 400;
  localparam int SHOWN = 5;

  // Clock settings
  int pclk_period = 10000;
  int dsp_period = 800;
  int dsp_phase = 137;
  int seed = 1;
  int rounds = 40;

  initial begin
    void'($value$plusargs("dsp_period_ps=%d", dsp_period));
    void'($value$plusargs("dsp_phase_ps=%d", dsp_phase));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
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

  // Register block with the dsp side idle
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
  logic        tap_req;
  logic [6:0]  tap_addr;
  logic [27:0] tap_data;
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
    .eq_busy       (1'b0),
    .eq_boundary   (1'b0),
    .tap_req       (tap_req),
    .tap_addr      (tap_addr),
    .tap_data      (tap_data),
    .tap_done      (1'b0),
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
    errors++;
    if (errors <= 4 * SHOWN) $display("regs_handshake_tb: ERROR at %0t ps: %s", $time, text);
  endtask

  // Handshake ports and held words of the APB side
  wire        req = u_regs.u_regs_apb.req;
  wire        ack = u_regs.u_regs_apb.ack;
  wire        alive = u_regs.u_regs_apb.alive_p;
  wire [1:0]  held_cmd = u_regs.u_regs_apb.hold_cmd;
  wire [147:0] held = {
    u_regs.u_regs_apb.hold_mute, u_regs.u_regs_apb.hold_bypass, u_regs.u_regs_apb.hold_active,
    u_regs.u_regs_apb.hold_clip_base, u_regs.u_regs_apb.hold_lambda_max, u_regs.u_regs_apb.hold_peak_limit,
    u_regs.u_regs_apb.hold_mu_shift, u_regs.u_regs_apb.hold_coef0, u_regs.u_regs_apb.hold_coef1,
    u_regs.u_regs_apb.hold_coef2, u_regs.u_regs_apb.hold_coef3, u_regs.u_regs_apb.hold_tap_addr,
    u_regs.u_regs_apb.hold_tap_data
  };

  // Check the four-phase rules on every pclk edge. The APB side sees ack
  // through a two-flop synchronizer, so ack must have been sampled at an edge
  // two or more before the one where req moves on it.
  int   ack_high_edges = 0;
  int   ack_low_edges = 0;
  int   held_changes = 0;
  int   early_falls = 0;
  int   early_rises = 0;
  int   requests = 0;
  int   reload_writes = 0;
  logic req_before;
  logic alive_before;
  logic prst_before;
  logic [147:0] held_before;
  logic [1:0]   cmd_before;

  always @(posedge pclk) begin
    req_before   = req;
    alive_before = alive;
    prst_before  = prst;
    held_before  = held;
    cmd_before   = held_cmd;
    #1;
    if (req_before && (held !== held_before || held_cmd !== cmd_before)) begin
      held_changes++;
      if (held_changes <= SHOWN)
        fail($sformatf("held words changed while req was high: %h became %h", held_before, held));
    end
    if (req_before && !req && !prst_before && alive_before && ack_high_edges < 2) begin
      early_falls++;
      if (early_falls <= SHOWN)
        fail($sformatf("req fell with ack sampled high at %0d pclk edges since it rose", ack_high_edges));
    end
    if (!req_before && req) begin
      requests++;
      if (ack_low_edges < 2) begin
        early_rises++;
        if (early_rises <= SHOWN)
          fail($sformatf("req rose with ack sampled low at %0d pclk edges since it fell", ack_low_edges));
      end
    end

    // Count the samples of ack that the synchronizer has taken in this phase
    if (req_before != req) begin
      ack_high_edges = 0;
      ack_low_edges  = 0;
    end else if (req && ack) begin
      ack_high_edges++;
    end else if (!req && !ack) begin
      ack_low_edges++;
    end
  end

  // APB master, as in the unit benches of release 3.1
  logic [31:0] last_read;
  logic        last_error;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits = 0;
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

  // Firmware copies of the words
  logic [14:0] clip_base_expected = 15'd8191;
  logic [3:0]  mu_shift_expected = 4'd4;
  logic [11:0] coef0_expected = 12'd1024;

  function automatic logic [11:0] pick_address();
    case ($urandom_range(3))
      0:       return MU_SHIFT;
      1:       return CLIP_BASE;
      2:       return COEF0;
      default: return MU_SHIFT;
    endcase
  endfunction

  task automatic write_word(input logic [11:0] address);
    logic [31:0] data;
    data = $urandom;
    case (address)
      MU_SHIFT:  mu_shift_expected = data[3:0];
      CLIP_BASE: clip_base_expected = data[14:0];
      default:   coef0_expected = data[11:0];
    endcase
    transfer(1'b1, address, data);
    if (last_error) fail($sformatf("write of 0x%08h to 0x%03h ended with pslverr", data, address));
  endtask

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
    if (mu_shift !== mu_shift_expected || clip_base !== clip_base_expected || coef0 !== coef0_expected)
      fail($sformatf("%s: dsp side holds MU_SHIFT %0d CLIP_BASE %0d COEF0 %0d, expected %0d %0d %0d", when,
                     mu_shift, clip_base, coef0, mu_shift_expected, clip_base_expected, coef0_expected));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    $display("regs_handshake_tb: dsp_clk %0d ps, phase %0d ps, seed %0d, %0d rounds", dsp_period, dsp_phase, seed, rounds);
    idle(12);
    @(posedge clk);
    #1 rst = 1'b0;
    @(posedge pclk);
    #1 prst = 1'b0;
    wait_ready("start-up");

    // Reset the dsp side, then write words while the link reloads, starting
    // at every pclk offset from the release, back to back or with gaps
    for (int round = 0; round < rounds; round++) begin
      int offset;
      int writes;
      offset = round % 12;
      writes = 1 + $urandom_range(4);
      @(posedge clk);
      #1 rst = 1'b1;
      idle(10 + $urandom_range(20));
      @(posedge clk);
      #1 rst = 1'b0;
      idle(offset);
      for (int count = 0; count < writes; count++) begin
        write_word(pick_address());
        reload_writes++;
        if ($urandom_range(1)) idle($urandom_range(3));
      end
      wait_ready($sformatf("round %0d", round));

      // Waited writes on the ready link
      repeat ($urandom_range(3)) write_word(pick_address());
    end

    idle(20);
    $display("regs_handshake_tb: %0d requests, %0d writes during reloads", requests, reload_writes);
    $display("regs_handshake_tb: %0d held word changes under req, %0d early falls, %0d early rises",
             held_changes, early_falls, early_rises);
    if (errors == 0 && requests > rounds) begin
      $display("regs_handshake_tb: PASS");
    end else begin
      $error("regs_handshake_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $error("regs_handshake_tb: FAIL, watchdog");
    $finish;
  end

endmodule
