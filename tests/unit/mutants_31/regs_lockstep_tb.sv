// Register block against a mutant of itself, in lockstep

`timescale 1ps / 1ps

// Equalizer side of one copy: tap port and blocks of traffic
module txeq_regs_lockstep_eq (
  input  logic        clk,
  input  logic        rst,
  input  logic        traffic,
  input  logic        dp_rst,
  input  logic        tap_req,
  input  logic        tap_set,
  input  logic [6:0]  tap_addr,
  input  logic [27:0] tap_data,
  output logic        tap_done,
  output logic        eq_busy,
  output logic        eq_boundary
);

  localparam int BLOCK_CYCLES = 32;

  typedef enum logic [1:0] {
    TAP_IDLE,
    TAP_WAIT,
    TAP_WRITE,
    TAP_HOLD
  } tap_state_t;

  tap_state_t tap_state = TAP_IDLE;
  int         block_cycle = 0;

  initial begin
    tap_done    = 1'b0;
    eq_busy     = 1'b0;
    eq_boundary = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      tap_state <= TAP_IDLE;
      tap_done  <= 1'b0;
    end else begin
      tap_done <= 1'b0;
      case (tap_state)
        TAP_IDLE:  if (tap_req) tap_state <= TAP_WAIT;
        TAP_WAIT:  tap_state <= TAP_WRITE;
        TAP_WRITE: begin
          tap_done  <= 1'b1;
          tap_state <= TAP_HOLD;
        end
        default:   tap_state <= TAP_IDLE;
      endcase
    end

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

endmodule

module txeq_regs_lockstep_tb;

  localparam int APB_TIMEOUT = 400;
  localparam int SHOWN = 10;

  // Run settings
  int seed = 1;
  int run_us = 200;
  int pclk_period = 10000;
  int dsp_period = 800;
  int dsp_phase = -1;
  int prst_cycles_min = 11;
  int rst_ps_min = 100000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("pclk_period_ps=%d", pclk_period));
    void'($value$plusargs("dsp_period_ps=%d", dsp_period));
    void'($value$plusargs("dsp_phase_ps=%d", dsp_phase));
    void'($value$plusargs("prst_cycles_min=%d", prst_cycles_min));
    void'($value$plusargs("rst_ps_min=%d", rst_ps_min));
    process::self().srandom(seed);
    if (dsp_phase < 0) dsp_phase = $urandom_range(dsp_period - 1);
  end

  logic pclk = 1'b0;
  logic clk = 1'b0;

  initial begin
    #7;
    forever begin
      #(pclk_period / 2) pclk = 1'b1;
      #(pclk_period - pclk_period / 2) pclk = 1'b0;
    end
  end

  initial begin
    #1;
    #(dsp_phase);
    forever begin
      clk = 1'b1;
      #(dsp_period / 2) clk = 1'b0;
      #(dsp_period - dsp_period / 2);
    end
  end

  // Shared inputs
  logic        prst = 1'b1;
  logic        rst = 1'b1;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [1:0]  slip_req = '0;
  logic        traffic = 1'b0;

  // Outputs of each copy, design in 0 and mutant in 1
  logic [31:0] prdata [2];
  logic        pready [2];
  logic        pslverr [2];
  logic [1:0]  slip_ack [2];
  logic        dp_rst [2];
  logic        unit_clock_en [2];
  logic        eq_bypass [2];
  logic        act_set_next [2];
  logic        eq_busy [2];
  logic        eq_boundary [2];
  logic        tap_req [2];
  logic [6:0]  tap_addr [2];
  logic [27:0] tap_data [2];
  logic        tap_done [2];
  logic        tap_set [2];
  logic [14:0] clip_base [2];
  logic [14:0] lambda_max [2];
  logic [15:0] peak_limit [2];
  logic [3:0]  mu_shift [2];
  logic [11:0] coef0 [2];
  logic [11:0] coef1 [2];
  logic [11:0] coef2 [2];
  logic [11:0] coef3 [2];

  txeq_regs u_design (
    .pclk (pclk), .prst (prst), .paddr (paddr), .psel (psel), .penable (penable),
    .pwrite (pwrite), .pwdata (pwdata), .prdata (prdata[0]), .pready (pready[0]),
    .pslverr (pslverr[0]), .clk (clk), .rst (rst), .dsp_alive (!rst), .dp_rst (dp_rst[0]),
    .unit_clock_en (unit_clock_en[0]), .eq_bypass (eq_bypass[0]), .act_set_next (act_set_next[0]),
    .eq_busy (eq_busy[0]), .eq_boundary (eq_boundary[0]), .tap_req (tap_req[0]),
    .tap_addr (tap_addr[0]), .tap_data (tap_data[0]), .tap_done (tap_done[0]), .tap_set (tap_set[0]),
    .clip_base (clip_base[0]), .lambda_max (lambda_max[0]), .peak_limit (peak_limit[0]),
    .mu_shift (mu_shift[0]), .coef0 (coef0[0]), .coef1 (coef1[0]), .coef2 (coef2[0]),
    .coef3 (coef3[0]), .slip_req (slip_req), .slip_ack (slip_ack[0])
  );

  txeq_regs_mutant u_mutant (
    .pclk (pclk), .prst (prst), .paddr (paddr), .psel (psel), .penable (penable),
    .pwrite (pwrite), .pwdata (pwdata), .prdata (prdata[1]), .pready (pready[1]),
    .pslverr (pslverr[1]), .clk (clk), .rst (rst), .dsp_alive (!rst), .dp_rst (dp_rst[1]),
    .unit_clock_en (unit_clock_en[1]), .eq_bypass (eq_bypass[1]), .act_set_next (act_set_next[1]),
    .eq_busy (eq_busy[1]), .eq_boundary (eq_boundary[1]), .tap_req (tap_req[1]),
    .tap_addr (tap_addr[1]), .tap_data (tap_data[1]), .tap_done (tap_done[1]), .tap_set (tap_set[1]),
    .clip_base (clip_base[1]), .lambda_max (lambda_max[1]), .peak_limit (peak_limit[1]),
    .mu_shift (mu_shift[1]), .coef0 (coef0[1]), .coef1 (coef1[1]), .coef2 (coef2[1]),
    .coef3 (coef3[1]), .slip_req (slip_req), .slip_ack (slip_ack[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_eq
    txeq_regs_lockstep_eq u_eq (
      .clk         (clk),
      .rst         (rst),
      .traffic     (traffic),
      .dp_rst      (dp_rst[copy]),
      .tap_req     (tap_req[copy]),
      .tap_set     (tap_set[copy]),
      .tap_addr    (tap_addr[copy]),
      .tap_data    (tap_data[copy]),
      .tap_done    (tap_done[copy]),
      .eq_busy     (eq_busy[copy]),
      .eq_boundary (eq_boundary[copy])
    );
  end

  // Compare every output on its own clock
  int differences = 0;
  longint pclk_cycles = 0;
  longint dsp_cycles = 0;

  task automatic differ(input string name, input logic [63:0] design_value, input logic [63:0] mutant_value);
    differences++;
    if (differences <= SHOWN)
      $display("lockstep: DIFFERENCE at %0t ps in %s: design %0h, mutant %0h", $time, name, design_value, mutant_value);
  endtask

  always @(posedge pclk) begin
    pclk_cycles++;
    if (pready[0] !== pready[1]) differ("apb pready", 64'(pready[0]), 64'(pready[1]));
    if (pslverr[0] !== pslverr[1]) differ("apb pslverr", 64'(pslverr[0]), 64'(pslverr[1]));
    if (prdata[0] !== prdata[1]) differ("apb prdata", 64'(prdata[0]), 64'(prdata[1]));
    if (slip_ack[0] !== slip_ack[1]) differ("slip_ack", 64'(slip_ack[0]), 64'(slip_ack[1]));
  end

  always @(posedge clk) begin
    dsp_cycles++;
    if (dp_rst[0] !== dp_rst[1]) differ("dp_rst", 64'(dp_rst[0]), 64'(dp_rst[1]));
    if (unit_clock_en[0] !== unit_clock_en[1]) differ("unit_clock_en", 64'(unit_clock_en[0]), 64'(unit_clock_en[1]));
    if (eq_bypass[0] !== eq_bypass[1]) differ("eq_bypass", 64'(eq_bypass[0]), 64'(eq_bypass[1]));
    if (act_set_next[0] !== act_set_next[1]) differ("act_set_next", 64'(act_set_next[0]), 64'(act_set_next[1]));
    if (tap_req[0] !== tap_req[1]) differ("tap_req", 64'(tap_req[0]), 64'(tap_req[1]));
    if (tap_set[0] !== tap_set[1]) differ("tap_set", 64'(tap_set[0]), 64'(tap_set[1]));
    if (tap_req[0] === 1'b1 && {tap_addr[0], tap_data[0]} !== {tap_addr[1], tap_data[1]})
      differ("tap address and data", 64'({tap_addr[0], tap_data[0]}), 64'({tap_addr[1], tap_data[1]}));
    if (clip_base[0] !== clip_base[1]) differ("clip_base", 64'(clip_base[0]), 64'(clip_base[1]));
    if (lambda_max[0] !== lambda_max[1]) differ("lambda_max", 64'(lambda_max[0]), 64'(lambda_max[1]));
    if (peak_limit[0] !== peak_limit[1]) differ("peak_limit", 64'(peak_limit[0]), 64'(peak_limit[1]));
    if (mu_shift[0] !== mu_shift[1]) differ("mu_shift", 64'(mu_shift[0]), 64'(mu_shift[1]));
    if ({coef0[0], coef1[0], coef2[0], coef3[0]} !== {coef0[1], coef1[1], coef2[1], coef3[1]})
      differ("coefficients", 64'({coef0[0], coef1[0], coef2[0], coef3[0]}), 64'({coef0[1], coef1[1], coef2[1], coef3[1]}));
  end

  // APB master, driven from the design's pready
  int transfers = 0;
  int errors = 0;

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
      if (pready[0] === 1'b1) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        $display("lockstep: ERROR at %0t ps: transfer to 0x%03h never ended", $time, address);
        errors++;
        break;
      end
    end
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    transfers++;
  endtask

  // Pick an address, mostly among the defined registers
  function automatic logic [11:0] random_address();
    int pick = $urandom_range(99);
    if (pick < 12) return 12'h000;
    if (pick < 24) return 12'h004;
    if (pick < 34) return 12'h008;
    if (pick < 60) return 12'h010 + 12'(4 * $urandom_range(7));
    if (pick < 88) return 12'h400 + 12'(4 * $urandom_range(63));
    if (pick < 92) return 12'h140 + 12'($urandom_range(3));
    return 12'($urandom);
  endfunction

  // Random traffic on the APB
  task automatic apb_traffic(input longint stop);
    while ($time < stop) begin
      logic        write = $urandom_range(3) != 0;
      logic [11:0] address = random_address();
      logic [31:0] data = $urandom;
      if (address == 12'h004 && $urandom_range(3) != 0) data[0] = 1'b1;
      transfer(write, address, data);
      if ($urandom_range(1) == 0) begin
        repeat ($urandom_range(1, 30)) @(posedge pclk);
        #1;
      end
    end
  endtask

  // Resets of each side at random times, never shorter than the minimum
  int apb_resets = 0;
  int dsp_resets = 0;

  task automatic apb_reset_events(input longint stop);
    while ($time < stop) begin
      #($urandom_range(1000, 10000) * 1000 + $urandom_range(pclk_period));
      prst = 1'b1;
      apb_resets++;
      repeat (prst_cycles_min + $urandom_range(10)) @(posedge pclk);
      #1 prst = 1'b0;
    end
  endtask

  task automatic dsp_reset_events(input longint stop);
    while ($time < stop) begin
      #($urandom_range(1000, 10000) * 1000 + $urandom_range(dsp_period));
      rst = 1'b1;
      dsp_resets++;
      #(rst_ps_min + $urandom_range(100000));
      @(posedge clk);
      #1 rst = 1'b0;
    end
  endtask

  task automatic traffic_events(input longint stop);
    while ($time < stop) begin
      #($urandom_range(100, 5000) * 1000);
      traffic = !traffic;
      slip_req = 2'($urandom);
    end
  endtask

  initial begin
    longint stop;
    #1;
    process::self().srandom(seed);
    stop = longint'(run_us) * 1000000;
    $display("lockstep: seed %0d, %0d us, pclk %0d ps, dsp_clk %0d ps at phase %0d ps, APB reset %0d pclk cycles or more, dsp reset %0d ps or more",
             seed, run_us, pclk_period, dsp_period, dsp_phase, prst_cycles_min, rst_ps_min);

    // Power up with both resets held
    #200000;
    @(posedge clk);
    #1 rst = 1'b0;
    @(posedge pclk);
    #1 prst = 1'b0;

    fork
      apb_traffic(stop);
      apb_reset_events(stop);
      dsp_reset_events(stop);
      traffic_events(stop);
    join
    $display("lockstep: %0d pclk cycles, %0d dsp_clk cycles, %0d transfers, %0d APB resets, %0d dsp resets",
             pclk_cycles, dsp_cycles, transfers, apb_resets, dsp_resets);
    if (differences == 0 && errors == 0) $display("lockstep: PASS, no difference");
    else $error("lockstep: FAIL, %0d differences, %0d errors", differences, errors);
    $finish;
  end

endmodule
