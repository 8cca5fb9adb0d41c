// Recheck and threshold update

module txeq_rchk (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               clip_first,
  input  logic signed [11:0] coef0,
  input  logic signed [11:0] coef1,
  input  logic signed [11:0] coef2,
  input  logic signed [11:0] coef3,
  input  logic [14:0]        clip_base,
  input  logic [14:0]        lambda_max,
  input  logic [15:0]        peak_limit,
  input  logic [3:0]         mu_shift,
  output logic [14:0]        thr
);

  // Shift the history on valid points
  logic signed [15:0] hist_re [3];
  logic signed [15:0] hist_im [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        hist_re[i] <= '0;
        hist_im[i] <= '0;
      end
    end else if (in_valid) begin
      hist_re[0] <= in_re;
      hist_im[0] <= in_im;
      for (int i = 1; i < 3; i++) begin
        hist_re[i] <= hist_re[i-1];
        hist_im[i] <= hist_im[i-1];
      end
    end
  end

  // Carry the controls
  logic [5:0] valid_d;
  logic [5:0] first_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= '0;
      first_d <= '0;
    end else begin
      valid_d <= {valid_d[4:0], in_valid};
      first_d <= {first_d[4:0], in_valid & in_first};
    end
  end

  // Every product is formed in carry-save form and added in the next stage.

  // Multiply the taps
  logic signed [15:0] tap_re [4];
  logic signed [15:0] tap_im [4];
  logic signed [11:0] coef [4];
  logic [27:0]        mul_sum [8];
  logic [27:0]        mul_carry [8];
  logic [27:0]        part_sum [8];
  logic [27:0]        part_carry [8];

  assign tap_re[0] = in_re;
  assign tap_im[0] = in_im;
  assign coef[0] = coef0;
  assign coef[1] = coef1;
  assign coef[2] = coef2;
  assign coef[3] = coef3;

  for (genvar k = 1; k < 4; k++) begin : g_history
    assign tap_re[k] = hist_re[k-1];
    assign tap_im[k] = hist_im[k-1];
  end

  // Recode the coefficients one cycle ahead
  // The coefficients are static while points flow, so the extra cycle before
  // a new value takes effect does no harm.
  logic [23:0] coef_code [4];
  logic [23:0] coef_code_q [4];

  for (genvar k = 0; k < 4; k++) begin : g_coef
    txeq_booth_code #(
      .WIDTH (12)
    ) u_code (
      .b    (coef[k]),
      .code (coef_code[k])
    );
  end

  always_ff @(posedge clk) begin
    coef_code_q <= coef_code;
  end

  // Product k is the real part of tap k and product 4 + k its imaginary part
  for (genvar k = 0; k < 4; k++) begin : g_tap
    txeq_mul_cs #(
      .A_WIDTH (16),
      .B_WIDTH (12)
    ) u_mul_re (
      .a     (tap_re[k]),
      .code  (coef_code_q[k]),
      .sum   (mul_sum[k]),
      .carry (mul_carry[k])
    );

    txeq_mul_cs #(
      .A_WIDTH (16),
      .B_WIDTH (12)
    ) u_mul_im (
      .a     (tap_im[k]),
      .code  (coef_code_q[k]),
      .sum   (mul_sum[4+k]),
      .carry (mul_carry[4+k])
    );
  end

  always_ff @(posedge clk) begin
    part_sum <= mul_sum;
    part_carry <= mul_carry;
  end

  // Add the carries
  logic signed [27:0] prod_re [4];
  logic signed [27:0] prod_im [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      prod_re[k] <= part_sum[k] + part_carry[k];
      prod_im[k] <= part_sum[4+k] + part_carry[4+k];
    end
  end

  // Sum and round
  localparam logic signed [29:0] HALF = 30'sd512;

  logic signed [19:0] acc_re;
  logic signed [19:0] acc_im;

  always_ff @(posedge clk) begin
    acc_re <= 20'((30'(prod_re[0]) + 30'(prod_re[1]) + 30'(prod_re[2]) + 30'(prod_re[3]) + HALF) >>> 10);
    acc_im <= 20'((30'(prod_im[0]) + 30'(prod_im[1]) + 30'(prod_im[2]) + 30'(prod_im[3]) + HALF) >>> 10);
  end

  // Saturate to 16 bits
  function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      sat16 = 16'sh7fff;
    end else if (value < -20'sd32768) begin
      sat16 = 16'sh8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  logic signed [15:0] z_re;
  logic signed [15:0] z_im;

  always_ff @(posedge clk) begin
    z_re <= sat16(acc_re);
    z_im <= sat16(acc_im);
  end

  // Square the output
  logic [31:0] z_re_sq_sum;
  logic [31:0] z_re_sq_carry;
  logic [31:0] z_im_sq_sum;
  logic [31:0] z_im_sq_carry;
  logic [31:0] z_sq [4];

  logic [23:0] re_sq_code;

  txeq_booth_code #(
    .WIDTH (16)
  ) u_re_sq_code (
    .b    (z_re),
    .code (re_sq_code)
  );

  txeq_mul_cs #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_re_sq (
    .a     (z_re),
    .code  (re_sq_code),
    .sum   (z_re_sq_sum),
    .carry (z_re_sq_carry)
  );

  logic [23:0] im_sq_code;

  txeq_booth_code #(
    .WIDTH (16)
  ) u_im_sq_code (
    .b    (z_im),
    .code (im_sq_code)
  );

  txeq_mul_cs #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_im_sq (
    .a     (z_im),
    .code  (im_sq_code),
    .sum   (z_im_sq_sum),
    .carry (z_im_sq_carry)
  );

  always_ff @(posedge clk) begin
    z_sq[0] <= z_re_sq_sum;
    z_sq[1] <= z_re_sq_carry;
    z_sq[2] <= z_im_sq_sum;
    z_sq[3] <= z_im_sq_carry;
  end

  // Keep the top of the power
  logic [15:0] power;

  always_ff @(posedge clk) begin
    power <= 16'((z_sq[0] + z_sq[1] + z_sq[2] + z_sq[3]) >> 16);
  end

  // Track the block peak
  // A block ends when its last point is followed by a gap or by the first
  // point of the next block.
  logic [15:0] peak;
  logic        peak_live;
  logic        block_end;

  assign block_end = peak_live & (~valid_d[5] | first_d[5]);

  always_ff @(posedge clk) begin
    if (valid_d[5]) begin
      if (first_d[5] || power > peak) begin
        peak <= power;
      end
    end
  end

  // Step the multiplier
  logic signed [16:0] excess;
  logic signed [16:0] step;
  logic               update;

  assign excess = 17'({1'b0, peak}) - 17'({1'b0, peak_limit});

  always_ff @(posedge clk) begin
    step <= excess >>> mu_shift;
  end

  // Accumulate and clamp in one update
  logic [14:0]        lambda;
  logic signed [17:0] lambda_sum;
  logic               push;

  assign lambda_sum = 18'({1'b0, lambda}) + 18'(step);

  always_ff @(posedge clk) begin
    if (rst) begin
      lambda <= '0;
    end else if (update) begin
      if (lambda_sum < 18'sd0) begin
        lambda <= '0;
      end else if (lambda_sum > 18'({1'b0, lambda_max})) begin
        lambda <= lambda_max;
      end else begin
        lambda <= lambda_sum[14:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_live <= 1'b0;
      update <= 1'b0;
      push <= 1'b0;
    end else begin
      peak_live <= valid_d[5];
      update <= block_end;
      push <= update;
    end
  end

  // Queue the multiplier for two blocks on
  // The queue holds lambda, not the threshold, so that a CLIP_BASE reload
  // reaches every block that starts after it, the first two after reset too.
  logic [14:0] queue [2];
  logic [1:0]  count;

  assign thr = (clip_base > queue[0]) ? clip_base - queue[0] : 15'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue[0] <= '0;
      queue[1] <= '0;
      count <= 2'd2;
    end else begin
      case ({clip_first, push})
        2'b10: begin
          queue[0] <= queue[1];
          count <= count - 1'b1;
        end
        2'b01: begin
          if (count == 2'd0) begin
            queue[0] <= lambda;
          end else begin
            queue[1] <= lambda;
          end
          count <= count + 1'b1;
        end
        2'b11: begin
          if (count == 2'd2) begin
            queue[0] <= queue[1];
            queue[1] <= lambda;
          end else begin
            queue[0] <= lambda;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
