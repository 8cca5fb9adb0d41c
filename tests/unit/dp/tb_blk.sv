// Block builder testbench

`timescale 1ns / 1ps

module tb_blk;

  parameter int FFT_POINTS = 128;

  localparam int DEPTH = 1 << 16;

  logic        clk = 1'b0;
  logic        rst;
  logic [23:0] s_tdata;
  logic        s_tvalid;
  logic        out_valid;
  logic        out_first;
  logic [11:0] out_re0;
  logic [11:0] out_im0;
  logic [11:0] out_re1;
  logic [11:0] out_im1;

  txeq_blk #(
    .FFT_POINTS (FFT_POINTS)
  ) u_dut (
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

  always #5 clk = ~clk;

  logic [25:0] stim [DEPTH];
  logic [49:0] expected [DEPTH];
  logic [31:0] length [1];

  initial begin
    string dir;
    int errors;
    int beats;
    int blocks;
    logic [49:0] want;
    logic [49:0] seen;

    errors = 0;
    beats = 0;
    blocks = 0;
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "tb_blk: no +dir=FOLDER with the vectors");
    end
    length[0] = 0;
    $readmemh({dir, "/length.hex"}, length);
    $readmemh({dir, "/stim.hex"}, stim);
    $readmemh({dir, "/expect.hex"}, expected);
    if (length[0] == 0 || length[0] > DEPTH) begin
      $fatal(1, "tb_blk: bad vector length %0d in %s", length[0], dir);
    end
    $display("tb_blk: %0d points, %0d cycles from %s", FFT_POINTS, length[0], dir);

    @(posedge clk);
    #1;
    for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
      {rst, s_tvalid, s_tdata} = stim[cycle];
      @(negedge clk);
      want = expected[cycle];
      seen = {out_valid, out_first, out_re0, out_im0, out_re1, out_im1};
      if (want[49]) begin
        beats++;
        if (want[48]) begin
          blocks++;
        end
      end
      // Skip cycle 0, before the first reset edge has cleared the outputs
      if (cycle > 0 && (seen[49:48] !== want[49:48] || (want[49] && seen !== want))) begin
        errors++;
        if (errors <= 10) begin
          $display("tb_blk: cycle %0d: got %h, expected %h", cycle, seen, want);
        end
      end
      if (cycle % 1000 == 999) begin
        $display("tb_blk: cycle %0d, %0d blocks checked, %0d errors", cycle + 1, blocks, errors);
      end
      @(posedge clk);
      #1;
    end

    $display("tb_blk: %0d blocks, %0d beats checked, %0d errors", blocks, beats, errors);
    if (errors != 0 || beats == 0) begin
      $fatal(1, "tb_blk: FAILED");
    end
    $display("tb_blk: PASSED");
    $finish;
  end

endmodule
