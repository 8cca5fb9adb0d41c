// Gated RAM wrapper against release 3.1's, in lockstep

`timescale 1ps / 1ps

module ram_lockstep_tb;

  localparam int ADDR_BITS = 6;
  localparam int WIDTH = 28;
  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int SHOWN = 10;

  int seed = 1;
  int random_cycles = 40000;

  initial begin
    void'($value$plusargs("random_cycles=%d", random_cycles));
  end

  logic clk = 1'b0;

  initial forever #500 clk = ~clk;

  // Inputs, driven after each rising edge as the unit's flops drive them
  logic                 ce = 1'b0;
  logic                 we = 1'b0;
  logic [ADDR_BITS-1:0] addr = '0;
  logic [WIDTH-1:0]     wdata = '0;

  // Read data of release 3.2 in 0 and of release 3.1 in 1
  logic [WIDTH-1:0] rdata [2];

  txeq_ram_64x28 u_gated (
    .clk (clk), .ce (ce), .we (we), .addr (addr), .wdata (wdata), .rdata (rdata[0])
  );

  txeq_ram_64x28_r31 u_plain (
    .clk (clk), .ce (ce), .we (we), .addr (addr), .wdata (wdata), .rdata (rdata[1])
  );

  // Expected contents, kept beside both copies
  logic [WIDTH-1:0] shadow [DEPTH];
  logic [WIDTH-1:0] expected = 'x;

  // Counters
  int differences = 0;
  int wrong_reads = 0;
  int hold_breaks = 0;
  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  longint gated_cycles = 0;

  // Sample what each edge applied, then check at the falling edge
  logic             applied_read;
  logic [WIDTH-1:0] previous [2];

  always @(posedge clk) begin
    applied_read <= ce && !we;
    previous     <= rdata;
    cycles++;
    if (ce && we) begin
      writes++;
      shadow[addr] <= wdata;
    end else if (ce) begin
      reads++;
      expected <= shadow[addr];
    end else begin
      gated_cycles++;
    end
  end

  always @(negedge clk) begin
    if (rdata[0] !== rdata[1]) begin
      differences++;
      if (differences <= SHOWN)
        $display("ram_tb: DIFFERENCE at %0t ps: 3.2 %h, 3.1 %h", $time, rdata[0], rdata[1]);
    end
    if (applied_read === 1'b1 && !$isunknown(expected) && rdata[0] !== expected) begin
      wrong_reads++;
      if (wrong_reads <= SHOWN)
        $display("ram_tb: WRONG READ at %0t ps: 3.2 %h, expected %h", $time, rdata[0], expected);
    end
    for (int copy = 0; copy < 2; copy++) begin
      if (applied_read === 1'b0 && rdata[copy] !== previous[copy]) begin
        hold_breaks++;
        if (hold_breaks <= SHOWN)
          $display("ram_tb: HOLD BROKEN at %0t ps in %s: %h became %h", $time,
                   copy == 0 ? "3.2" : "3.1", previous[copy], rdata[copy]);
      end
    end
  end

  // Drive one cycle
  task automatic cycle(input logic enable, input logic write, input logic [ADDR_BITS-1:0] address,
                       input logic [WIDTH-1:0] data);
    ce    <= enable;
    we    <= write;
    addr  <= address;
    wdata <= data;
    @(posedge clk);
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    return WIDTH'($urandom);
  endfunction

  function automatic logic [ADDR_BITS-1:0] random_address();
    return ADDR_BITS'($urandom);
  endfunction

  int held_cycles = 0;

  initial begin
    // Seed this process, which draws the stimulus
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    @(posedge clk);

    // Fill and read every word
    $display("ram_tb: fill and read %0d words", DEPTH);
    for (int address = 0; address < DEPTH; address++)
      cycle(1'b1, 1'b1, address, random_word());
    for (int address = 0; address < DEPTH; address++)
      cycle(1'b1, 1'b0, address, random_word());

    // Read just written words, back to back, with gaps of one gated cycle
    $display("ram_tb: back-to-back accesses");
    for (int address = 0; address < DEPTH; address++) begin
      cycle(1'b1, 1'b1, address, random_word());
      cycle(1'b1, 1'b0, address, random_word());
      cycle(1'b1, 1'b1, address, random_word());
      cycle(1'b0, $urandom_range(1), random_address(), random_word());
      cycle(1'b1, 1'b0, address, random_word());
      cycle(1'b1, 1'b0, ADDR_BITS'(address + 1), random_word());
    end

    // Hold the read data through long gated runs and writes while every input moves
    $display("ram_tb: held read data");
    for (int run = 0; run < 8; run++) begin
      logic [WIDTH-1:0]     held [2];
      logic [ADDR_BITS-1:0] read_address;
      read_address = random_address();
      cycle(1'b1, 1'b0, read_address, random_word());
      @(negedge clk);
      held = rdata;
      for (int gap = 0; gap < 200 + 50 * run; gap++) begin
        // Half of the runs also write, to the read word among others
        if (run % 2 == 1 && gap % 3 == 0)
          cycle(1'b1, 1'b1, gap % 5 == 0 ? read_address : random_address(), random_word());
        else
          cycle(1'b0, $urandom_range(1), random_address(), random_word());
        @(negedge clk);
        for (int copy = 0; copy < 2; copy++) begin
          if (rdata[copy] !== held[copy]) begin
            hold_breaks++;
            $display("ram_tb: HOLD BROKEN in run %0d after %0d gated cycles in %s", run, gap,
                     copy == 0 ? "3.2" : "3.1");
          end
        end
        held_cycles++;
      end
    end

    // Every sequence of three enable patterns, at random and colliding addresses
    $display("ram_tb: enable sequences");
    for (int sequence_code = 0; sequence_code < 64; sequence_code++) begin
      for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
        logic [ADDR_BITS-1:0] pick [2];
        pick[0] = random_address();
        pick[1] = repeat_index % 2 ? pick[0] : random_address();
        for (int step = 0; step < 3; step++) begin
          int pattern;
          pattern = (sequence_code >> (2 * step)) & 3;
          cycle(pattern[0], pattern[1], pick[$urandom_range(1)], random_word());
        end
      end
    end

    // Random traffic, with the enable rates changed in phases and long gated runs
    $display("ram_tb: %0d random cycles", random_cycles);
    for (int count = 0; count < random_cycles;) begin
      int enable_rate;
      int write_rate;
      int length;
      int narrow;
      enable_rate = $urandom_range(4) * 25;
      write_rate  = $urandom_range(4) * 25;
      length      = $urandom_range(400, 20);
      narrow      = $urandom_range(3) == 0;
      for (int step = 0; step < length; step++)
        cycle($urandom_range(99) < enable_rate, $urandom_range(99) < write_rate,
              narrow ? ADDR_BITS'($urandom_range(3)) : random_address(), random_word());
      count += length;
    end

    cycle(1'b0, 1'b0, '0, '0);
    repeat (2) @(posedge clk);
    $display("ram_tb: %0d cycles, %0d reads, %0d writes, %0d with ce low", cycles, reads, writes, gated_cycles);
    $display("ram_tb: %0d cycles checked in held runs", held_cycles);
    if (differences == 0 && wrong_reads == 0 && hold_breaks == 0) begin
      $display("ram_tb: PASS %0dx%0d", DEPTH, WIDTH);
    end else begin
      $error("ram_tb: FAIL %0dx%0d, %0d differences, %0d wrong reads, %0d hold breaks", DEPTH, WIDTH,
             differences, wrong_reads, hold_breaks);
    end
    $finish;
  end

endmodule
