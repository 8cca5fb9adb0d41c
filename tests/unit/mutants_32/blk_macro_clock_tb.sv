// Macro clock edges of the block builder

`timescale 1ps / 1ps

module blk_macro_clock_tb;

  localparam int FFT_POINTS = 64;
  localparam int H = FFT_POINTS / 2;
  localparam int LOGH = $clog2(H);
  localparam int SHOWN = 5;

  int seed = 1;
  int rounds = 12;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
  end

  logic clk = 1'b0;

  initial forever #400 clk = ~clk;

  logic        rst = 1'b1;
  logic [23:0] s_tdata = '0;
  logic        s_tvalid = 1'b0;
  logic        out_valid;
  logic        out_first;
  logic signed [11:0] out_re0;
  logic signed [11:0] out_im0;
  logic signed [11:0] out_re1;
  logic signed [11:0] out_im1;

  txeq_blk #(
    .FFT_POINTS (FFT_POINTS)
  ) u_blk (
    .clk       (clk),
    .rst       (rst),
    .s_tdata   (s_tdata),
    .s_tvalid  (s_tvalid),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_re0   (out_re0),
    .out_im0   (out_im0),
    .out_re1   (out_re1),
    .out_im1   (out_im1)
  );

  // Pins: read and write clocks of the half macros 0 and 1
  localparam int PINS = 4;
  string pin_name [PINS] = '{"half 0 rclk", "half 0 wclk", "half 1 rclk", "half 1 wclk"};

  longint edges [PINS] = '{default: 0};

  always @(posedge u_blk.g_half[0].u_regfile.u_macro.rclk) edges[0]++;
  always @(posedge u_blk.g_half[0].u_regfile.u_macro.wclk) edges[1]++;
  always @(posedge u_blk.g_half[1].u_regfile.u_macro.rclk) edges[2]++;
  always @(posedge u_blk.g_half[1].u_regfile.u_macro.wclk) edges[3]++;

  // Accesses that the unit needs: reads of both halves on every cycle from
  // the third after the first sample until the first cycle of a reset, and a
  // write of one half on every odd point, alternating halves by frame
  logic            model_valid = 1'b0;
  logic            model_started = 1'b0;
  logic            model_read = 1'b0;
  logic [1:0]      model_write = 2'b00;
  logic [LOGH+1:0] model_position = '0;
  logic [PINS-1:0] expected;
  logic            reset_held;
  logic            rst_before = 1'b1;
  logic            checking = 1'b0;
  longint          seen [PINS] = '{default: 0};
  longint          judged [PINS] = '{default: 0};
  longint          needed [PINS] = '{default: 0};
  longint          reset_edges = 0;
  longint          reset_cycles = 0;
  int              mismatches = 0;

  always @(posedge clk) begin
    logic running;
    expected   = {model_write[1], model_read, model_write[0], model_read};
    reset_held = rst && rst_before;
    rst_before <= rst;
    running = model_started | model_valid;
    if (rst) begin
      model_valid    <= 1'b0;
      model_started  <= 1'b0;
      model_read     <= 1'b0;
      model_write    <= 2'b00;
      model_position <= '0;
    end else begin
      model_valid    <= s_tvalid;
      model_read     <= model_started;
      model_write[0] <= running & model_position[0] & ~model_position[LOGH];
      model_write[1] <= running & model_position[0] & model_position[LOGH];
      if (running) begin
        model_started  <= 1'b1;
        model_position <= model_position + 1'b1;
      end
    end
  end

  // Compare each cycle's edges in the low phase. The enables are unknown
  // until the first edge in reset, so that cycle is not judged.
  always @(negedge clk) begin
    if (!checking) begin
      seen = edges;
      checking = 1'b1;
    end else begin
      cycle_check();
    end
  end

  task automatic cycle_check();
    if (reset_held) reset_cycles++;
    for (int pin = 0; pin < PINS; pin++) begin
      longint count;
      count = edges[pin] - seen[pin];
      seen[pin] = edges[pin];
      judged[pin] += count;
      needed[pin] += expected[pin];
      if (reset_held) reset_edges += count;
      if (count != longint'(expected[pin])) begin
        mismatches++;
        if (mismatches <= SHOWN)
          $display("blk_macro_clock_tb: EDGES at %0t ps on %s: %0d edges, expected %0d%s", $time, pin_name[pin],
                   count, expected[pin], reset_held ? " while the datapath is reset" : "");
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    $display("blk_macro_clock_tb: %0d points, seed %0d, %0d rounds", FFT_POINTS, seed, rounds);
    @(posedge clk);
    #1;
    for (int round = 0; round < rounds; round++) begin
      int frames;

      // Hold the datapath in reset, then leave it idle
      rst = 1'b1;
      idle(20 + $urandom_range(100));
      rst = 1'b0;
      idle($urandom_range(40));

      // Stream frames, with gaps in some rounds
      frames = 2 + $urandom_range(6);
      for (int step = 0; step < frames * H; step++) begin
        s_tdata  = 24'($urandom);
        s_tvalid = round % 3 == 2 ? $urandom_range(3) != 0 : 1'b1;
        idle(1);
      end
      s_tvalid = 1'b0;
      idle($urandom_range(3 * H));
    end
    rst = 1'b1;
    idle(50);

    $display("blk_macro_clock_tb: %0d cycles of held reset, %0d macro clock edges in them", reset_cycles, reset_edges);
    for (int pin = 0; pin < PINS; pin++)
      $display("blk_macro_clock_tb: %s: %0d edges, %0d accesses needed", pin_name[pin], judged[pin], needed[pin]);
    if (mismatches == 0 && needed[0] > 0 && needed[1] > 0) begin
      $display("blk_macro_clock_tb: PASS, one macro clock edge per access");
    end else begin
      $error("blk_macro_clock_tb: FAIL, %0d cycles with a wrong edge count", mismatches);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $error("blk_macro_clock_tb: FAIL, watchdog");
    $finish;
  end

endmodule
