// Rate buffer testbench

`timescale 1ns / 1ps

module tb_rbuf;

  parameter int FFT_POINTS = 128;

  localparam int DEPTH = 1 << 16;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic        in_first;
  logic [23:0] in_re1;
  logic [23:0] in_im1;
  logic        out_valid;
  logic        out_first;
  logic [15:0] out_re;
  logic [15:0] out_im;

  txeq_rbuf #(
    .FFT_POINTS (FFT_POINTS)
  ) u_dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re1    (in_re1),
    .in_im1    (in_im1),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #5 clk = ~clk;

  logic [50:0] stim [DEPTH];
  logic [33:0] expected [DEPTH];
  logic [31:0] length [1];

  initial begin
    string dir;
    int errors;
    int beats;
    int blocks;
    logic [33:0] want;
    logic [33:0] seen;

    errors = 0;
    beats = 0;
    blocks = 0;
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "tb_rbuf: no +dir=FOLDER with the vectors");
    end
    length[0] = 0;
    $readmemh({dir, "/length.hex"}, length);
    $readmemh({dir, "/stim.hex"}, stim);
    $readmemh({dir, "/expect.hex"}, expected);
    if (length[0] == 0 || length[0] > DEPTH) begin
      $fatal(1, "tb_rbuf: bad vector length %0d in %s", length[0], dir);
    end
    $display("tb_rbuf: %0d points, %0d cycles from %s", FFT_POINTS, length[0], dir);

    @(posedge clk);
    #1;
    for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
      {rst, in_valid, in_first, in_re1, in_im1} = stim[cycle];
      @(negedge clk);
      want = expected[cycle];
      seen = {out_valid, out_first, out_re, out_im};
      if (want[33]) begin
        beats++;
        if (want[32]) begin
          blocks++;
        end
      end
      // Skip cycle 0, before the first reset edge has cleared the outputs
      if (cycle > 0 && (seen[33:32] !== want[33:32] || (want[33] && seen !== want))) begin
        errors++;
        if (errors <= 10) begin
          $display("tb_rbuf: cycle %0d: got %h, expected %h", cycle, seen, want);
        end
      end
      if (cycle % 1000 == 999) begin
        $display("tb_rbuf: cycle %0d, %0d blocks checked, %0d errors", cycle + 1, blocks, errors);
      end
      @(posedge clk);
      #1;
    end

    $display("tb_rbuf: %0d blocks, %0d beats checked, %0d errors", blocks, beats, errors);
    if (errors != 0 || beats == 0) begin
      $fatal(1, "tb_rbuf: FAILED");
    end
    $display("tb_rbuf: PASSED");
    $finish;
  end

endmodule
