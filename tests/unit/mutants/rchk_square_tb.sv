// Recheck power at the square's carry boundary

`timescale 1ns / 1ps

module rchk_square_tb;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               in_valid = 1'b0;
  logic               in_first = 1'b0;
  logic signed [15:0] in_re = '0;
  logic signed [15:0] in_im = '0;
  logic               clip_first = 1'b0;
  logic [14:0]        thr;

  // Pass the input straight to z and make the threshold 32767 minus the block peak
  localparam logic [11:0] UNIT_COEF = 12'd1024;
  localparam logic [14:0] BASE = 15'd32767;

  txeq_rchk u_dut (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_re      (in_re),
    .in_im      (in_im),
    .clip_first (clip_first),
    .coef0      (UNIT_COEF),
    .coef1      (12'd0),
    .coef2      (12'd0),
    .coef3      (12'd0),
    .clip_base  (BASE),
    .lambda_max (15'd32767),
    .peak_limit (16'd0),
    .mu_shift   (4'd0),
    .thr        (thr)
  );

  always #5 clk = ~clk;

  int checks = 0;
  int errors = 0;

  // Check one value on one part of a fresh block
  task automatic check_value(int value, bit imaginary);
    int expected;

    expected = (value * value) >>> 16;

    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;

    for (int beat = 0; beat < 4; beat++) begin
      in_valid = 1'b1;
      in_first = beat == 0;
      in_re = imaginary ? 16'sd0 : 16'(value);
      in_im = imaginary ? 16'(value) : 16'sd0;
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_re = '0;
    in_im = '0;

    // Move the queued multiplier to the head once the update is in
    repeat (16) @(negedge clk);
    if (thr !== BASE) begin
      errors++;
      if (errors <= 10) $display("rchk_square: threshold moved before the block start: %0d", thr);
    end
    clip_first = 1'b1;
    @(negedge clk);
    clip_first = 1'b0;
    repeat (2) @(negedge clk);

    checks++;
    if (thr !== 15'(int'(BASE) - expected)) begin
      errors++;
      if (errors <= 10) begin
        $display("rchk_square: %s = %0d: threshold %0d, expected %0d (power %0d)", imaginary ? "im" : "re", value,
                 thr, int'(BASE) - expected, expected);
      end
    end
  endtask

  initial begin
    int low;

    // Sweep every z whose square lies within 256 of a multiple of 2^16
    for (int part = 0; part < 2; part++) begin
      $display("rchk_square: sweeping the %s part", part == 0 ? "real" : "imag");
      for (int value = -32768; value < 32768; value++) begin
        low = (value * value) & 32'hffff;
        if (low >= 32'hff00 || low < 32'h100) check_value(value, part == 1);
      end
    end

    $display("rchk_square: %0d values checked, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("rchk_square: PASS");
    end else begin
      $display("rchk_square: FAIL");
      $error("rchk_square: %0d errors", errors);
    end
    $finish;
  end

endmodule
