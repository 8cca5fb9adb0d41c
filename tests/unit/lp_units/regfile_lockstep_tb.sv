// Gated register file wrapper against release 3.1's, in lockstep

`timescale 1ps / 1ps

module regfile_lockstep_tb #(
  parameter int ADDR_BITS = 6,
  parameter int WIDTH = 64
);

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
  logic                 ren = 1'b0;
  logic [ADDR_BITS-1:0] raddr = '0;
  logic                 wen = 1'b0;
  logic [ADDR_BITS-1:0] waddr = '0;
  logic [WIDTH-1:0]     wdata = '0;
  logic [WIDTH-1:0]     wmask = '0;

  // Read data of release 3.2 in 0 and of release 3.1 in 1
  logic [WIDTH-1:0] rdata [2];

  if (WIDTH == 64) begin : g_64x64
    txeq_regfile_64x64 u_gated (
      .clk (clk), .ren (ren), .raddr (raddr), .rdata (rdata[0]),
      .wen (wen), .waddr (waddr), .wdata (wdata), .wmask (wmask)
    );
    txeq_regfile_64x64_r31 u_plain (
      .clk (clk), .ren (ren), .raddr (raddr), .rdata (rdata[1]),
      .wen (wen), .waddr (waddr), .wdata (wdata), .wmask (wmask)
    );
  end else begin : g_32x46
    txeq_regfile_32x46 u_gated (
      .clk (clk), .ren (ren), .raddr (raddr), .rdata (rdata[0]),
      .wen (wen), .waddr (waddr), .wdata (wdata), .wmask (wmask)
    );
    txeq_regfile_32x46_r31 u_plain (
      .clk (clk), .ren (ren), .raddr (raddr), .rdata (rdata[1]),
      .wen (wen), .waddr (waddr), .wdata (wdata), .wmask (wmask)
    );
  end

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
  longint gated_read_cycles = 0;
  longint gated_write_cycles = 0;

  // Sample what each edge applied, then check at the falling edge
  logic             applied_ren;
  logic [WIDTH-1:0] previous [2];

  always @(posedge clk) begin
    applied_ren <= ren;
    previous    <= rdata;
    cycles++;
    if (ren) begin
      reads++;
      expected <= shadow[raddr];
    end else begin
      gated_read_cycles++;
    end
    if (wen) begin
      writes++;
      shadow[waddr] <= (shadow[waddr] & ~wmask) | (wdata & wmask);
    end else begin
      gated_write_cycles++;
    end
  end

  always @(negedge clk) begin
    if (rdata[0] !== rdata[1]) begin
      differences++;
      if (differences <= SHOWN)
        $display("regfile_tb: DIFFERENCE at %0t ps: 3.2 %h, 3.1 %h", $time, rdata[0], rdata[1]);
    end
    if (applied_ren === 1'b1 && !$isunknown(expected) && rdata[0] !== expected) begin
      wrong_reads++;
      if (wrong_reads <= SHOWN)
        $display("regfile_tb: WRONG READ at %0t ps: 3.2 %h, expected %h", $time, rdata[0], expected);
    end
    for (int copy = 0; copy < 2; copy++) begin
      if (applied_ren === 1'b0 && rdata[copy] !== previous[copy]) begin
        hold_breaks++;
        if (hold_breaks <= SHOWN)
          $display("regfile_tb: HOLD BROKEN at %0t ps in %s: %h became %h", $time,
                   copy == 0 ? "3.2" : "3.1", previous[copy], rdata[copy]);
      end
    end
  end

  // Drive one cycle
  task automatic cycle(input logic read, input logic [ADDR_BITS-1:0] read_address, input logic write,
                       input logic [ADDR_BITS-1:0] write_address, input logic [WIDTH-1:0] data,
                       input logic [WIDTH-1:0] mask);
    ren   <= read;
    raddr <= read_address;
    wen   <= write;
    waddr <= write_address;
    wdata <= data;
    wmask <= mask;
    @(posedge clk);
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index += 32) word[bit_index +: 32] = $urandom;
    return word;
  endfunction

  function automatic logic [ADDR_BITS-1:0] random_address();
    return ADDR_BITS'($urandom);
  endfunction

  // Idle cycle with both enables low and every other input moving
  task automatic idle();
    cycle(1'b0, random_address(), 1'b0, random_address(), random_word(), random_word());
  endtask

  int held_cycles = 0;

  initial begin
    // Seed this process, which draws the stimulus
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    @(posedge clk);

    // Fill every word, full mask
    $display("regfile_tb: fill %0d words", DEPTH);
    for (int address = 0; address < DEPTH; address++)
      cycle(1'b0, random_address(), 1'b1, address, random_word(), '1);

    // Read every word
    $display("regfile_tb: read every word");
    for (int address = 0; address < DEPTH; address++)
      cycle(1'b1, address, 1'b0, random_address(), random_word(), random_word());

    // Walk a one through the mask of every word, each read back at once
    $display("regfile_tb: walking masks");
    for (int address = 0; address < DEPTH; address++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        cycle(1'b0, random_address(), 1'b1, address, random_word(), WIDTH'(1) << bit_index);
        cycle(1'b1, address, 1'b0, random_address(), random_word(), random_word());
      end
      cycle(1'b1, address, 1'b1, address, random_word(), random_word());
      cycle(1'b1, address, 1'b0, address, random_word(), random_word());
    end

    // Read just written words, back to back, and read and write together
    $display("regfile_tb: back-to-back accesses");
    for (int address = 0; address < DEPTH; address++) begin
      cycle(1'b0, random_address(), 1'b1, address, random_word(), '1);
      cycle(1'b1, address, 1'b1, address, random_word(), random_word());
      cycle(1'b1, address, 1'b1, ADDR_BITS'(address + 1), random_word(), '1);
      cycle(1'b1, ADDR_BITS'(address + 1), 1'b0, address, random_word(), '1);
    end

    // Hold the read data through long gated runs while every input moves
    $display("regfile_tb: held read data");
    for (int run = 0; run < 8; run++) begin
      logic [WIDTH-1:0]     held [2];
      logic [ADDR_BITS-1:0] read_address;
      read_address = random_address();
      cycle(1'b1, read_address, 1'b0, random_address(), random_word(), random_word());
      @(negedge clk);
      held = rdata;
      for (int gap = 0; gap < 200 + 50 * run; gap++) begin
        // Half of the runs also write, to the read word among others
        if (run % 2 == 1 && gap % 3 == 0)
          cycle(1'b0, random_address(), 1'b1, gap % 5 == 0 ? read_address : random_address(), random_word(), random_word());
        else
          idle();
        @(negedge clk);
        for (int copy = 0; copy < 2; copy++) begin
          if (rdata[copy] !== held[copy]) begin
            hold_breaks++;
            $display("regfile_tb: HOLD BROKEN in run %0d after %0d gated cycles in %s", run, gap,
                     copy == 0 ? "3.2" : "3.1");
          end
        end
        held_cycles++;
      end
    end

    // Every sequence of three enable patterns, at random and colliding addresses
    $display("regfile_tb: enable sequences");
    for (int sequence_code = 0; sequence_code < 64; sequence_code++) begin
      for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
        logic [ADDR_BITS-1:0] pick [2];
        pick[0] = random_address();
        pick[1] = repeat_index % 2 ? pick[0] : random_address();
        for (int step = 0; step < 3; step++) begin
          int pattern;
          pattern = (sequence_code >> (2 * step)) & 3;
          cycle(pattern[0], pick[$urandom_range(1)], pattern[1], pick[$urandom_range(1)], random_word(),
                repeat_index < 4 ? '1 : random_word());
        end
      end
    end

    // Random traffic, with the enable rates changed in phases and long gated runs
    $display("regfile_tb: %0d random cycles", random_cycles);
    for (int count = 0; count < random_cycles;) begin
      int read_rate;
      int write_rate;
      int length;
      int narrow;
      read_rate  = $urandom_range(4) * 25;
      write_rate = $urandom_range(4) * 25;
      length     = $urandom_range(400, 20);
      narrow     = $urandom_range(3) == 0;
      if ($urandom_range(4) == 0) begin
        read_rate  = 0;
        write_rate = 0;
      end
      for (int step = 0; step < length; step++) begin
        logic [ADDR_BITS-1:0] read_address;
        logic [ADDR_BITS-1:0] write_address;
        read_address  = narrow ? ADDR_BITS'($urandom_range(3)) : random_address();
        write_address = narrow ? ADDR_BITS'($urandom_range(3)) : random_address();
        cycle($urandom_range(99) < read_rate, read_address, $urandom_range(99) < write_rate, write_address,
              random_word(), $urandom_range(1) ? '1 : random_word());
      end
      count += length;
    end

    cycle(1'b0, '0, 1'b0, '0, '0, '0);
    repeat (2) @(posedge clk);
    $display("regfile_tb: %0d cycles, %0d reads, %0d writes, %0d without a read, %0d without a write", cycles,
             reads, writes, gated_read_cycles, gated_write_cycles);
    $display("regfile_tb: %0d cycles checked in held runs", held_cycles);
    if (differences == 0 && wrong_reads == 0 && hold_breaks == 0) begin
      $display("regfile_tb: PASS %0dx%0d", DEPTH, WIDTH);
    end else begin
      $error("regfile_tb: FAIL %0dx%0d, %0d differences, %0d wrong reads, %0d hold breaks", DEPTH, WIDTH,
             differences, wrong_reads, hold_breaks);
    end
    $finish;
  end

endmodule
