// Register block testbench

module txeq_regs_tb #(
  parameter int FFT_POINTS = 128
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PCLK_HALF = 5000;
  localparam int DSP_HALF = 444;

  logic pclk = 1'b0;
  logic dsp_clk = 1'b0;
  logic apb_presetn = 1'b0;
  logic dsp_rst_n = 1'b0;

  always #(PCLK_HALF) pclk = ~pclk;
  always #(DSP_HALF) dsp_clk = ~dsp_clk;

  // Reset synchronizers as in the top level
  logic prst_n;
  logic dsp_rst_n_sync;

  txeq_reset_sync u_prst (.clk(pclk), .rst_n_in(apb_presetn), .test_mode(1'b0), .rst_n_out(prst_n));
  txeq_reset_sync u_dsp_rst (.clk(dsp_clk), .rst_n_in(dsp_rst_n), .test_mode(1'b0), .rst_n_out(dsp_rst_n_sync));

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

  txeq_regs #(
    .FFT_POINTS (FFT_POINTS)
  ) dut (
    .pclk          (pclk),
    .prst          (~prst_n),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .clk           (dsp_clk),
    .rst           (~dsp_rst_n_sync),
    .dsp_alive     (dsp_rst_n_sync),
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
    .coef3         (coef3)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR at %0t: %s", $time, text);
    errors++;
  endtask

  // Equalizer model: latches the set at each boundary and writes taps
  logic [27:0] taps [2][128];
  logic        eq_set = 1'b0;
  int          tap_writes = 0;
  int          tap_delay = 3;
  logic        tap_hold = 1'b0;
  int          tap_wait = 0;

  always @(posedge dsp_clk) begin
    tap_done <= 1'b0;
    if (eq_boundary) begin
      eq_set <= act_set_next;
    end
    if (tap_req && !tap_done && !tap_hold) begin
      tap_wait++;
      if (tap_wait == tap_delay) begin
        taps[tap_set][tap_addr] = tap_data;
        tap_writes++;
        tap_done <= 1'b1;
        tap_wait = 0;
      end
    end
  end

  // APB master
  int waits;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    @(posedge pclk);
    #1000;
    paddr   = addr;
    pwrite  = write;
    pwdata  = data;
    psel    = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1000;
    penable = 1'b1;
    waits   = 0;
    @(posedge pclk);
    while (!pready) begin
      waits++;
      if (waits > 200) begin
        fail($sformatf("transfer to 0x%03h never ends", addr));
        break;
      end
      @(posedge pclk);
    end
    rdata = prdata;
    err   = pslverr;
    #1000;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    apb_access(1'b1, addr, data, rdata, err);
    if (err) begin
      fail($sformatf("write to 0x%03h ended with an error", addr));
    end
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic err;
    apb_access(1'b0, addr, 32'd0, rdata, err);
    if (err || rdata !== expected) begin
      fail($sformatf("read 0x%03h gave 0x%08h err %0b, expected 0x%08h", addr, rdata, err, expected));
    end
    if (waits != 0) begin
      fail($sformatf("read 0x%03h took %0d wait states", addr, waits));
    end
  endtask

  task automatic wait_ready();
    logic [31:0] rdata;
    logic err;
    for (int tries = 0; tries < 100; tries++) begin
      apb_access(1'b0, 12'h008, 32'd0, rdata, err);
      if (rdata[1]) begin
        return;
      end
    end
    fail("DSP_READY never rose");
  endtask

  task automatic check_dsp_defaults(input string when);
    if (!(dp_rst && eq_bypass && clip_base == 15'd8191 && lambda_max == 15'd0
          && peak_limit == 16'd65535 && mu_shift == 4'd4 && coef0 == 12'd1024
          && coef1 == 12'd0 && coef2 == 12'd0 && coef3 == 12'd0 && tap_set == 1'b1)) begin
      fail($sformatf("dsp copies are not at their reset values %s", when));
    end
  endtask

  // Mute sequence timing on dsp_clk
  int dp_rst_edge = 0;
  int gate_edge = 0;
  int dsp_cycle = 0;
  logic dp_rst_last = 1'b1;
  logic gate_last = 1'b0;

  always @(posedge dsp_clk) begin
    dsp_cycle++;
    if (dp_rst !== dp_rst_last) begin
      dp_rst_edge = dsp_cycle;
    end
    if (unit_clock_en !== gate_last) begin
      gate_edge = dsp_cycle;
    end
    dp_rst_last = dp_rst;
    gate_last   = unit_clock_en;
  end

  task automatic expect_error_within(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    logic err;
    int writes_before;
    writes_before = tap_writes;
    apb_access(1'b1, addr, data, rdata, err);
    if (!err) begin
      fail($sformatf("%s ended without PSLVERR", what));
    end
    if (waits > 3) begin
      fail($sformatf("%s took %0d wait states", what, waits));
    end
    if (tap_writes != writes_before) begin
      fail($sformatf("%s still wrote a tap", what));
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic err;
    logic expected_set;
    time start;

    #(300ns);
    dsp_rst_n   = 1'b1;
    apb_presetn = 1'b1;

    $display("regs: FFT_POINTS=%0d, reset values and reload", FFT_POINTS);
    check_dsp_defaults("in reset");
    wait_ready();
    read_check(12'h000, 32'h3);
    read_check(12'h008, 32'ha);
    read_check(12'h010, 32'd8191);
    read_check(12'h014, 32'd0);
    read_check(12'h018, 32'd65535);
    read_check(12'h01c, 32'd4);
    read_check(12'h020, 32'd1024);
    read_check(12'h02c, 32'd0);
    read_check(12'h004, 32'd0);
    read_check(12'h400, 32'd0);
    check_dsp_defaults("after the reload");

    $display("regs: unmapped addresses");
    apb_access(1'b1, 12'h00c, 32'hffff_ffff, rdata, err);
    if (!err || waits != 0) fail("write to 0x00c was accepted");
    apb_access(1'b0, 12'h030, 32'd0, rdata, err);
    if (!err || rdata != 0) fail("read of 0x030 was accepted");
    apb_access(1'b0, 12'h600, 32'd0, rdata, err);
    if (!err || rdata != 0) fail("read of 0x600 was accepted");

    $display("regs: control words reach the dsp side");
    write_ok(12'h010, 32'hffff_1234);
    if (waits == 0) fail("CLIP_BASE write did not wait for the dsp side");
    if (clip_base != 15'h1234) fail("CLIP_BASE not loaded");
    write_ok(12'h014, 32'd77);
    write_ok(12'h018, 32'd40000);
    write_ok(12'h01c, 32'd9);
    write_ok(12'h020, 32'd2000);
    write_ok(12'h024, 32'hfff);
    write_ok(12'h028, 32'd5);
    write_ok(12'h02c, 32'd6);
    if (!(lambda_max == 15'd77 && peak_limit == 16'd40000 && mu_shift == 4'd9 && coef0 == 12'd2000
          && coef1 == 12'hfff && coef2 == 12'd5 && coef3 == 12'd6)) begin
      fail("control words not loaded");
    end
    read_check(12'h010, 32'h1234);
    read_check(12'h024, 32'hfff);

    $display("regs: unmute and mute sequence");
    write_ok(12'h000, 32'h0);
    repeat (10) @(posedge dsp_clk);
    if (dp_rst || !unit_clock_en || eq_bypass) fail("unmute did not take effect");
    if (dp_rst_edge - gate_edge != 2) fail($sformatf("datapath reset fell %0d cycles after the gates opened",
                                                     dp_rst_edge - gate_edge));
    read_check(12'h008, 32'h2);
    write_ok(12'h000, 32'h1);
    repeat (10) @(posedge dsp_clk);
    if (!dp_rst || unit_clock_en) fail("mute did not take effect");
    if (gate_edge - dp_rst_edge != 4) fail($sformatf("gates closed %0d cycles after the datapath reset",
                                                     gate_edge - dp_rst_edge));
    read_check(12'h008, 32'ha);

    $display("regs: tap write goes to the shadow set");
    write_ok(12'h400 + 4 * 17, 32'h1abc_2def);
    if (tap_writes != 1 || taps[1][17] !== {14'h1abc, 14'h2def}) fail("tap 17 not written to set B");
    tap_delay = 20;
    write_ok(12'h400 + 12'(4 * (FFT_POINTS - 1)), 32'h0123_0456);
    if (tap_writes != 2 || taps[1][FFT_POINTS - 1] !== {14'h0123, 14'h0456}) fail("last tap not written to set B");
    tap_delay = 3;
    if (FFT_POINTS == 64) begin
      expect_error_within(12'h500, 32'h1, "tap write beyond the last bin");
    end

    $display("regs: swap while idle");
    write_ok(12'h004, 32'h1);
    read_check(12'h008, 32'hb);
    if (act_set_next != 1'b1 || tap_set != 1'b0) fail("swap while idle did not make set B active");
    write_ok(12'h400, 32'h0000_0001);
    if (taps[0][0] !== 28'd1) fail("tap after swap did not go to the new shadow set A");
    write_ok(12'h004, 32'h0);
    read_check(12'h008, 32'hb);

    $display("regs: swap with busy held waits for the boundary");
    write_ok(12'h000, 32'h0);
    @(posedge dsp_clk);
    eq_busy <= 1'b1;
    fork
      begin
        write_ok(12'h004, 32'h1);
      end
      begin
        repeat (300) @(posedge dsp_clk);
        if (act_set_next != 1'b1 || dut.u_regs_dsp.exec_state != 2'd2) begin
          fail("swap applied while the equalizer was busy");
        end
        if (pready) fail("swap ended before the boundary");
        eq_boundary <= 1'b1;
        expected_set = 1'b0;
        @(posedge dsp_clk);
        eq_boundary <= 1'b0;
      end
    join
    @(posedge dsp_clk);
    if (eq_set != expected_set) fail("the boundary did not latch the new set");
    read_check(12'h008, 32'h2);
    @(posedge dsp_clk);
    eq_busy <= 1'b0;

    $display("regs: swap while busy ends when busy falls");
    @(posedge dsp_clk);
    eq_busy <= 1'b1;
    fork
      write_ok(12'h004, 32'h1);
      begin
        repeat (100) @(posedge dsp_clk);
        eq_busy <= 1'b0;
      end
    join
    read_check(12'h008, 32'h3);

    $display("regs: bypass change loads with CTRL");
    write_ok(12'h000, 32'h2);
    if (!eq_bypass || dp_rst) fail("bypass not loaded");
    write_ok(12'h000, 32'h0);

    $display("regs: dsp reset refuses taps and swaps");
    dsp_rst_n = 1'b0;
    #(60ns);
    read_check(12'h008, 32'hd);
    expect_error_within(12'h404, 32'h1, "tap write in dsp reset");
    expect_error_within(12'h004, 32'h1, "swap in dsp reset");
    write_ok(12'h000, 32'h0);
    if (waits != 0) fail("CTRL write in dsp reset waited");
    write_ok(12'h010, 32'd555);
    if (waits != 0) fail("CLIP_BASE write in dsp reset waited");
    check_dsp_defaults("in dsp reset");
    if (!unit_clock_en) fail("unit gates closed during the dsp reset");
    #(60ns);
    dsp_rst_n = 1'b1;
    expect_error_within(12'h404, 32'h1, "tap write before DSP_READY");
    wait_ready();
    if (clip_base != 15'd555 || dp_rst || tap_set != 1'b0) begin
      fail("reload after the dsp reset did not carry the registers");
    end
    read_check(12'h008, 32'h7);
    write_ok(12'h008, 32'h4);
    read_check(12'h008, 32'h3);

    $display("regs: control write at each point of the reload");
    for (int delay = 0; delay < 10; delay++) begin
      dsp_rst_n = 1'b0;
      #(100ns);
      dsp_rst_n = 1'b1;
      repeat (delay) @(posedge pclk);
      write_ok(12'h014, 32'(100 + delay));
      wait_ready();
      repeat (20) @(posedge dsp_clk);
      if (lambda_max != 15'(100 + delay)) begin
        fail($sformatf("LAMBDA_MAX written %0d cycles after the reset was lost", delay));
      end
    end
    write_ok(12'h008, 32'h4);

    $display("regs: dsp reset during a tap write");
    tap_hold = 1'b1;
    fork
      begin
        apb_access(1'b1, 12'h408, 32'h5, rdata, err);
        if (!err) fail("tap write in flight ended without PSLVERR");
        if ($time - start > 4 * 2 * PCLK_HALF) begin
          fail($sformatf("tap write in flight ended %0t after the reset", $time - start));
        end
      end
      begin
        #(200ns);
        start = $time;
        dsp_rst_n = 1'b0;
      end
    join
    tap_hold = 1'b0;
    #(100ns);
    dsp_rst_n = 1'b1;
    wait_ready();

    $display("regs: dsp reset during a swap");
    eq_busy <= 1'b1;
    fork
      begin
        apb_access(1'b1, 12'h004, 32'h1, rdata, err);
        if (!err) fail("swap in flight ended without PSLVERR");
        if ($time - start > 4 * 2 * PCLK_HALF) begin
          fail($sformatf("swap in flight ended %0t after the reset", $time - start));
        end
      end
      begin
        #(153ns);
        start = $time;
        dsp_rst_n = 1'b0;
      end
    join
    eq_busy <= 1'b0;
    #(100ns);
    dsp_rst_n = 1'b1;
    wait_ready();
    read_check(12'h008, 32'h7);
    write_ok(12'h008, 32'h4);

    $display("regs: APB reset alone reloads the dsp side");
    write_ok(12'h000, 32'h0);
    write_ok(12'h014, 32'd99);
    if (dp_rst || lambda_max != 15'd99 || tap_set != 1'b0) fail("setup before the APB reset failed");
    apb_presetn = 1'b0;
    #(20ns);
    @(posedge pclk);
    #1000;
    psel = 1'b1;
    paddr = 12'h000;
    pwrite = 1'b0;
    repeat (3) begin
      @(posedge pclk);
      #1000;
      penable = 1'b1;
      if (pready) fail("pready high during the APB reset");
    end
    psel = 1'b0;
    penable = 1'b0;
    #(80ns);
    apb_presetn = 1'b1;
    wait_ready();
    check_dsp_defaults("after the APB reset");
    read_check(12'h008, 32'ha);
    read_check(12'h014, 32'd0);

    $display("regs: %0d errors", errors);
    if (errors == 0) begin
      $display("REGS PASS");
    end else begin
      $error("REGS FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100us);
    $error("REGS FAIL: watchdog");
    $finish;
  end

endmodule
