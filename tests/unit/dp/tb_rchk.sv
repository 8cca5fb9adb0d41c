// Recheck testbench

`timescale 1ns / 1ps

module tb_rchk;

  localparam int DEPTH = 1 << 16;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic        in_first;
  logic [15:0] in_re;
  logic [15:0] in_im;
  logic        clip_first;
  logic [11:0] coef0;
  logic [11:0] coef1;
  logic [11:0] coef2;
  logic [11:0] coef3;
  logic [14:0] clip_base;
  logic [14:0] lambda_max;
  logic [15:0] peak_limit;
  logic [3:0]  mu_shift;
  logic [14:0] thr;

  txeq_rchk u_dut (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_re      (in_re),
    .in_im      (in_im),
    .clip_first (clip_first),
    .coef0      (coef0),
    .coef1      (coef1),
    .coef2      (coef2),
    .coef3      (coef3),
    .clip_base  (clip_base),
    .lambda_max (lambda_max),
    .peak_limit (peak_limit),
    .mu_shift   (mu_shift),
    .thr        (thr)
  );

  always #5 clk = ~clk;

  logic [133:0] stim [DEPTH];
  logic [15:0]  expected [DEPTH];
  logic [31:0]  length [1];

  initial begin
    string dir;
    int errors;
    int checks;
    int pops;
    int clamped_high;
    int clamped_low;

    errors = 0;
    checks = 0;
    pops = 0;
    clamped_high = 0;
    clamped_low = 0;
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "tb_rchk: no +dir=FOLDER with the vectors");
    end
    length[0] = 0;
    $readmemh({dir, "/length.hex"}, length);
    $readmemh({dir, "/stim.hex"}, stim);
    $readmemh({dir, "/expect.hex"}, expected);
    if (length[0] == 0 || length[0] > DEPTH) begin
      $fatal(1, "tb_rchk: bad vector length %0d in %s", length[0], dir);
    end
    $display("tb_rchk: %0d cycles from %s", length[0], dir);

    @(posedge clk);
    #1;
    for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
      {rst, in_valid, in_first, in_re, in_im, clip_first, coef0, coef1, coef2, coef3, clip_base,
       lambda_max, peak_limit, mu_shift} = stim[cycle];
      @(negedge clk);
      if (clip_first) begin
        pops++;
      end
      if (expected[cycle][15]) begin
        checks++;
        if (thr !== expected[cycle][14:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("tb_rchk: cycle %0d: threshold %0d, expected %0d", cycle, thr, expected[cycle][14:0]);
          end
        end
      end

      // Count the updates that hit either clamp
      if (u_dut.update && lambda_max != 0) begin
        if (u_dut.lambda_sum < 0) begin
          clamped_low++;
        end
        if (u_dut.lambda_sum > 18'($unsigned(lambda_max))) begin
          clamped_high++;
        end
      end

      if (cycle % 2000 == 1999) begin
        $display("tb_rchk: cycle %0d, %0d thresholds checked, %0d errors", cycle + 1, checks, errors);
      end
      @(posedge clk);
      #1;
    end

    $display("tb_rchk: %0d thresholds checked, %0d clamped high, %0d clamped low, %0d errors", checks,
             clamped_high, clamped_low, errors);
    if (errors != 0 || checks == 0 || checks != pops || clamped_high == 0 || clamped_low == 0) begin
      $fatal(1, "tb_rchk: FAILED");
    end
    $display("tb_rchk: PASSED");
    $finish;
  end

endmodule
