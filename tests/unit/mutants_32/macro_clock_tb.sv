// Macro clock edges of the gated wrappers

`timescale 1ps / 1ps

module macro_clock_tb;

  localparam int SHOWN = 5;

  int seed = 1;
  int random_cycles = 20000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("random_cycles=%d", random_cycles));
  end

  logic clk = 1'b0;

  initial forever #400 clk = ~clk;

  // Inputs, driven after each rising edge as the units' flops drive them
  logic        big_ren = 1'b0;
  logic        big_wen = 1'b0;
  logic [5:0]  big_raddr = '0;
  logic [5:0]  big_waddr = '0;
  logic [63:0] big_wdata = '0;
  logic [63:0] big_wmask = '0;
  logic [63:0] big_rdata;

  logic        small_ren = 1'b0;
  logic        small_wen = 1'b0;
  logic [4:0]  small_raddr = '0;
  logic [4:0]  small_waddr = '0;
  logic [45:0] small_wdata = '0;
  logic [45:0] small_wmask = '0;
  logic [45:0] small_rdata;

  logic        ram_ce = 1'b0;
  logic        ram_we = 1'b0;
  logic [5:0]  ram_addr = '0;
  logic [27:0] ram_wdata = '0;
  logic [27:0] ram_rdata;

  txeq_regfile_64x64 u_big (
    .clk (clk), .ren (big_ren), .raddr (big_raddr), .rdata (big_rdata),
    .wen (big_wen), .waddr (big_waddr), .wdata (big_wdata), .wmask (big_wmask)
  );

  txeq_regfile_32x46 u_small (
    .clk (clk), .ren (small_ren), .raddr (small_raddr), .rdata (small_rdata),
    .wen (small_wen), .waddr (small_waddr), .wdata (small_wdata), .wmask (small_wmask)
  );

  txeq_ram_64x28 u_ram (
    .clk (clk), .ce (ram_ce), .we (ram_we), .addr (ram_addr), .wdata (ram_wdata), .rdata (ram_rdata)
  );

  // Pins: 0 and 1 read and write of 64x64, 2 and 3 of 32x46, 4 the RAM
  localparam int PINS = 5;
  string pin_name [PINS] = '{"64x64 rclk", "64x64 wclk", "32x46 rclk", "32x46 wclk", "64x28 clk"};

  longint edges [PINS] = '{default: 0};
  longint accesses [PINS] = '{default: 0};
  longint idle_cycles [PINS] = '{default: 0};
  int     mismatches [PINS] = '{default: 0};
  longint cycles = 0;

  // Count the rising edges at the macro pins
  always @(posedge u_big.u_macro.rclk) edges[0]++;
  always @(posedge u_big.u_macro.wclk) edges[1]++;
  always @(posedge u_small.u_macro.rclk) edges[2]++;
  always @(posedge u_small.u_macro.wclk) edges[3]++;
  always @(posedge u_ram.u_macro.clk) edges[4]++;

  // Count the cycles that access each pin, as the enables stand at the edge
  always @(posedge clk) begin
    cycles++;
    if (big_ren) accesses[0]++; else idle_cycles[0]++;
    if (big_wen) accesses[1]++; else idle_cycles[1]++;
    if (small_ren) accesses[2]++; else idle_cycles[2]++;
    if (small_wen) accesses[3]++; else idle_cycles[3]++;
    if (ram_ce) accesses[4]++; else idle_cycles[4]++;
  end

  // Compare in the low phase, when every edge of the cycle has passed
  always @(negedge clk) begin
    for (int pin = 0; pin < PINS; pin++) begin
      if (edges[pin] != accesses[pin]) begin
        mismatches[pin]++;
        if (mismatches[pin] <= SHOWN)
          $display("macro_clock_tb: EDGES at %0t ps on %s: %0d edges for %0d accesses", $time,
                   pin_name[pin], edges[pin], accesses[pin]);
        edges[pin] = accesses[pin];
      end
    end
  end

  // Expected contents and read data
  logic [63:0] big_shadow [64];
  logic [45:0] small_shadow [32];
  logic [27:0] ram_shadow [64];
  logic [63:0] big_expected = 'x;
  logic [45:0] small_expected = 'x;
  logic [27:0] ram_expected = 'x;
  int wrong_reads = 0;

  always @(posedge clk) begin
    if (big_ren) big_expected <= big_shadow[big_raddr];
    if (big_wen) big_shadow[big_waddr] <= (big_shadow[big_waddr] & ~big_wmask) | (big_wdata & big_wmask);
    if (small_ren) small_expected <= small_shadow[small_raddr];
    if (small_wen) small_shadow[small_waddr] <= (small_shadow[small_waddr] & ~small_wmask) | (small_wdata & small_wmask);
    if (ram_ce && ram_we) ram_shadow[ram_addr] <= ram_wdata;
    else if (ram_ce) ram_expected <= ram_shadow[ram_addr];
  end

  always @(negedge clk) begin
    if (!$isunknown(big_expected) && big_rdata !== big_expected
        || !$isunknown(small_expected) && small_rdata !== small_expected
        || !$isunknown(ram_expected) && ram_rdata !== ram_expected) begin
      wrong_reads++;
      if (wrong_reads <= SHOWN)
        $display("macro_clock_tb: WRONG READ at %0t ps: %h %h %h, expected %h %h %h", $time, big_rdata,
                 small_rdata, ram_rdata, big_expected, small_expected, ram_expected);
    end
  end

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Drive one cycle of every wrapper from a 5-bit enable pattern
  task automatic cycle(input logic [4:0] pattern);
    big_ren     <= pattern[0];
    big_wen     <= pattern[1];
    big_raddr   <= 6'($urandom);
    big_waddr   <= 6'($urandom);
    big_wdata   <= random_word();
    big_wmask   <= $urandom_range(1) ? '1 : random_word();
    small_ren   <= pattern[2];
    small_wen   <= pattern[3];
    small_raddr <= 5'($urandom);
    small_waddr <= 5'($urandom);
    small_wdata <= 46'(random_word());
    small_wmask <= $urandom_range(1) ? '1 : 46'(random_word());
    ram_ce      <= pattern[4];
    ram_we      <= $urandom_range(1);
    ram_addr    <= 6'($urandom);
    ram_wdata   <= 28'($urandom);
    @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    @(posedge clk);

    // Fill every word
    $display("macro_clock_tb: fill");
    for (int address = 0; address < 64; address++) begin
      big_wen <= 1'b1; big_waddr <= 6'(address); big_wdata <= random_word(); big_wmask <= '1;
      small_wen <= address < 32; small_waddr <= 5'(address); small_wdata <= 46'(random_word()); small_wmask <= '1;
      ram_ce <= 1'b1; ram_we <= 1'b1; ram_addr <= 6'(address); ram_wdata <= 28'($urandom);
      @(posedge clk);
    end

    // Every pair of successive enable patterns, so that each pin sees every transition
    $display("macro_clock_tb: enable patterns");
    for (int first = 0; first < 32; first++)
      for (int second = 0; second < 32; second++) begin
        cycle(5'(first));
        cycle(5'(second));
      end

    // Long idle stretch with every other input moving
    $display("macro_clock_tb: idle");
    repeat (500) cycle(5'b00000);

    // Random enables at changing rates
    $display("macro_clock_tb: %0d random cycles", random_cycles);
    for (int count = 0; count < random_cycles;) begin
      int rate;
      int length;
      rate   = $urandom_range(4) * 25;
      length = $urandom_range(300, 20);
      for (int step = 0; step < length; step++) begin
        logic [4:0] pattern;
        for (int pin = 0; pin < PINS; pin++) pattern[pin] = $urandom_range(99) < rate;
        cycle(pattern);
      end
      count += length;
    end

    cycle(5'b00000);
    repeat (2) @(posedge clk);
    @(negedge clk);
    begin
      int failed_pins;
      failed_pins = 0;
      for (int pin = 0; pin < PINS; pin++) begin
        $display("macro_clock_tb: %s: %0d accesses, %0d idle cycles, %0d cycles with a wrong edge count",
                 pin_name[pin], accesses[pin], idle_cycles[pin], mismatches[pin]);
        if (mismatches[pin] != 0) failed_pins++;
      end
      if (failed_pins == 0 && wrong_reads == 0 && accesses[0] > 0) begin
        $display("macro_clock_tb: PASS, one macro clock edge per access over %0d cycles", cycles);
      end else begin
        $error("macro_clock_tb: FAIL, %0d pins with extra or missing edges, %0d wrong reads", failed_pins, wrong_reads);
      end
    end
    $finish;
  end

  initial begin
    #2000000000;
    $error("macro_clock_tb: FAIL, watchdog");
    $finish;
  end

endmodule
