// Clip testbench

`timescale 1ns / 1ps

module tb_clip;

  localparam int DEPTH = 1 << 16;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic        in_first;
  logic [15:0] in_re;
  logic [15:0] in_im;
  logic [14:0] thr;
  logic        out_valid;
  logic [23:0] out_data;
  logic        yc_valid;
  logic        yc_first;
  logic [15:0] yc_re;
  logic [15:0] yc_im;

  txeq_clip u_dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .thr       (thr),
    .out_valid (out_valid),
    .out_data  (out_data),
    .yc_valid  (yc_valid),
    .yc_first  (yc_first),
    .yc_re     (yc_re),
    .yc_im     (yc_im)
  );

  always #5 clk = ~clk;

  logic [49:0] stim [DEPTH];
  logic [58:0] expected [DEPTH];
  logic [31:0] length [1];

  initial begin
    string dir;
    int errors;
    int points;
    int words;
    logic [58:0] want;
    logic [58:0] seen;
    logic        bad;

    errors = 0;
    points = 0;
    words = 0;
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "tb_clip: no +dir=FOLDER with the vectors");
    end
    length[0] = 0;
    $readmemh({dir, "/length.hex"}, length);
    $readmemh({dir, "/stim.hex"}, stim);
    $readmemh({dir, "/expect.hex"}, expected);
    if (length[0] == 0 || length[0] > DEPTH) begin
      $fatal(1, "tb_clip: bad vector length %0d in %s", length[0], dir);
    end
    $display("tb_clip: %0d cycles from %s", length[0], dir);

    @(posedge clk);
    #1;
    for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
      {rst, in_valid, in_first, in_re, in_im, thr} = stim[cycle];
      @(negedge clk);
      want = expected[cycle];
      seen = {out_valid, out_data, yc_valid, yc_first, yc_re, yc_im};
      bad = seen[58] !== want[58] || seen[33:32] !== want[33:32];
      if (want[58]) begin
        words++;
        bad = bad || seen[57:34] !== want[57:34];
      end
      if (want[33]) begin
        points++;
        bad = bad || seen[31:0] !== want[31:0];
      end
      // Skip cycle 0, before the first reset edge has cleared the outputs
      if (cycle > 0 && bad) begin
        errors++;
        if (errors <= 10) begin
          $display("tb_clip: cycle %0d: got %h, expected %h", cycle, seen, want);
        end
      end
      if (cycle % 1000 == 999) begin
        $display("tb_clip: cycle %0d, %0d points checked, %0d errors", cycle + 1, points, errors);
      end
      @(posedge clk);
      #1;
    end

    $display("tb_clip: %0d points, %0d DAC words checked, %0d errors", points, words, errors);
    if (errors != 0 || points == 0 || words != points) begin
      $fatal(1, "tb_clip: FAILED");
    end
    $display("tb_clip: PASSED");
    $finish;
  end

endmodule
