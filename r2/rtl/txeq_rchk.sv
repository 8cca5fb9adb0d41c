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

  // Pick the taps
  logic signed [15:0] tap_re [4];
  logic signed [15:0] tap_im [4];
  logic signed [11:0] coef [4];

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

  // Register the coefficients one cycle ahead
  // The coefficients are static while points flow, so the extra cycle before
  // a new value takes effect does no harm. They are recoded after the flops,
  // which hold 12 bits a coefficient instead of its 18 code bits.
  logic signed [11:0] coef_q [4];
  logic [23:0]        coef_code [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      coef_q[k] <= coef[k];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_coef
    txeq_booth_code #(
      .WIDTH (12)
    ) u_code (
      .b    (coef_q[k]),
      .code (coef_code[k])
    );
  end

  // Multiply at the width of the sum of four products
  // The taps are sign-extended to 18 bits, so that the eight words of a part
  // add modulo 2^30 to the exact sum of its four products.
  // verilator lint_off UNUSEDSIGNAL
  logic [29:0] mul_sum [8];
  logic [29:0] mul_carry [8];
  // verilator lint_on UNUSEDSIGNAL

  for (genvar k = 0; k < 4; k++) begin : g_tap
    txeq_mul_cs #(
      .A_WIDTH (18),
      .B_WIDTH (12)
    ) u_mul_re (
      .a     (18'(tap_re[k])),
      .code  (coef_code[k]),
      .sum   (mul_sum[k]),
      .carry (mul_carry[k])
    );

    txeq_mul_cs #(
      .A_WIDTH (18),
      .B_WIDTH (12)
    ) u_mul_im (
      .a     (18'(tap_im[k])),
      .code  (coef_code[k]),
      .sum   (mul_sum[4+k]),
      .carry (mul_carry[4+k])
    );
  end

  // From the shape of the compressor tree, bits 28 and 29 of a sum word are
  // always one and bits 0, 1, 3, 5 and 29 of a carry word always zero. With
  // the taps sign-extended from 16 bits, bit 28 of a carry word is the
  // complement of bit 27 of its sum word. Those bits have no flops of their
  // own.
  logic [29:0] word_sum [8];
  logic [29:0] word_carry [8];
  logic [27:0] tap_sum_q [8];
  logic [21:0] tap_carry_q [8];
  logic [1:0]  tap_carry_low_q [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      tap_sum_q[i] <= mul_sum[i][27:0];
      tap_carry_q[i] <= mul_carry[i][27:6];
      tap_carry_low_q[i] <= {mul_carry[i][4], mul_carry[i][2]};
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_sum[i] = {2'b11, tap_sum_q[i]};
      word_carry[i] = {1'b0, ~tap_sum_q[i][27], tap_carry_q[i], 1'b0, tap_carry_low_q[i][1], 1'b0,
                       tap_carry_low_q[i][0], 2'b00};
    end
  end

  // Add the four products of each part
  // Only bits 29 to 9 of a sum are kept: (v + 2^9) >> 10 equals
  // ((v >> 9) + 1) >> 1, so the rounding needs no lower bit.
  // verilator lint_off UNUSEDSIGNAL
  logic [29:0]        total_re;
  logic [29:0]        total_im;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [20:0] half_re;
  logic signed [20:0] half_im;

  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int k = 0; k < 4; k++) begin
      total_re = total_re + word_sum[k] + word_carry[k];
      total_im = total_im + word_sum[4+k] + word_carry[4+k];
    end
  end

  always_ff @(posedge clk) begin
    half_re <= total_re[29:9];
    half_im <= total_im[29:9];
  end

  // Round
  logic signed [19:0] acc_re;
  logic signed [19:0] acc_im;

  always_ff @(posedge clk) begin
    acc_re <= 20'((half_re + 21'sd1) >>> 1);
    acc_im <= 20'((half_im + 21'sd1) >>> 1);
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
  // The bits of z_re^2 + z_im^2 are stacked by column and reduced by
  // carry-save adders to two words. For a signed 16-bit x, x^2 has x_i at 2i,
  // x_i x_j at i + j + 1 for i < j < 15, the complement of x_15 x_i at i + 16
  // for i < 15, and the constant 2^31 + 2^16, which is -x_15 (x mod 2^15) 2^16
  // modulo 2^32. The two constants add to 2^17.
  // A bit is coded as {kind, operand, i, j} in fields of 3, 1, 5 and 5 bits.
  localparam int KIND_SQUARE = 1;
  localparam int KIND_PAIR = 2;
  localparam int KIND_SIGN = 3;
  localparam int KIND_ONE = 4;

  function automatic int square_bit(input int column, input int row);
    int count;
    count = 0;
    square_bit = -1;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 16; i++) begin
        if (2 * i == column) begin
          if (count == row) square_bit = (KIND_SQUARE << 11) | (k << 10) | (i << 5);
          count++;
        end
      end
      for (int i = 0; i < 15; i++) begin
        for (int j = i + 1; j < 15; j++) begin
          if (i + j + 1 == column) begin
            if (count == row) square_bit = (KIND_PAIR << 11) | (k << 10) | (i << 5) | j;
            count++;
          end
        end
      end
      for (int i = 0; i < 15; i++) begin
        if (i + 16 == column) begin
          if (count == row) square_bit = (KIND_SIGN << 11) | (k << 10) | (i << 5);
          count++;
        end
      end
    end
    if (column == 17) begin
      if (count == row) square_bit = KIND_ONE << 11;
    end
  endfunction

  function automatic int square_rows();
    square_rows = 0;
    for (int column = 0; column < 32; column++) begin
      for (int row = 0; row < 40; row++) begin
        if (square_bit(column, row) >= 0 && row + 1 > square_rows) square_rows = row + 1;
      end
    end
  endfunction

  // Rows left after a number of carry-save levels
  function automatic int rows_after(input int rows, input int levels);
    rows_after = rows;
    for (int level = 0; level < levels; level++) begin
      rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
  endfunction

  function automatic int levels_for(input int rows);
    levels_for = 0;
    while (rows_after(rows, levels_for) > 2) begin
      levels_for++;
    end
  endfunction

  localparam int ROWS = square_rows();
  localparam int LEVELS = levels_for(ROWS);

  logic signed [15:0] square_in [2];

  assign square_in[0] = z_re;
  assign square_in[1] = z_im;

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] stack [LEVELS+1][ROWS] /* verilator split_var */;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar column = 0; column < 32; column++) begin : g_column
      localparam int CODE = square_bit(column, row);
      localparam int KIND = CODE < 0 ? 0 : CODE >> 11;
      localparam int K = (CODE >> 10) & 1;
      localparam int I = (CODE >> 5) & 31;
      localparam int J = CODE & 31;

      if (KIND == KIND_SQUARE) begin : g_square
        assign stack[0][row][column] = square_in[K][I];
      end else if (KIND == KIND_PAIR) begin : g_pair
        assign stack[0][row][column] = square_in[K][I] & square_in[K][J];
      end else if (KIND == KIND_SIGN) begin : g_sign
        assign stack[0][row][column] = ~(square_in[K][15] & square_in[K][I]);
      end else if (KIND == KIND_ONE) begin : g_one
        assign stack[0][row][column] = 1'b1;
      end else begin : g_zero
        assign stack[0][row][column] = 1'b0;
      end
    end
  end

  // Reduce the stack to two words
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int BEFORE = rows_after(ROWS, level - 1);
    localparam int GROUPS = BEFORE / 3;
    localparam int AFTER = rows_after(ROWS, level);

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      if (row < 2 * GROUPS) begin : g_add
        logic [31:0] x;
        logic [31:0] y;
        logic [31:0] z;

        assign x = stack[level-1][3*(row/2)];
        assign y = stack[level-1][3*(row/2)+1];
        assign z = stack[level-1][3*(row/2)+2];

        if (row % 2 == 0) begin : g_sum
          assign stack[level][row] = x ^ y ^ z;
        end else begin : g_carry
          assign stack[level][row] = ((x & y) | (x & z) | (y & z)) << 1;
        end
      end else if (row < AFTER) begin : g_pass
        assign stack[level][row] = stack[level-1][row+GROUPS];
      end else begin : g_zero
        assign stack[level][row] = '0;
      end
    end
  end

  // Bits 0 to 6 of the carry word are always zero, from the shape of the
  // tree, so bits 0 to 6 of the sum word cannot carry into the power either.
  // None of these bits have flops.
  logic [24:0] z_sq_sum_q;
  logic [24:0] z_sq_carry_q;

  always_ff @(posedge clk) begin
    z_sq_sum_q <= stack[LEVELS][0][31:7];
    z_sq_carry_q <= stack[LEVELS][1][31:7];
  end

  // Keep the top of the power
  // verilator lint_off UNUSEDSIGNAL
  logic [24:0] power_full;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] power;

  assign power_full = z_sq_sum_q + z_sq_carry_q;

  always_ff @(posedge clk) begin
    power <= power_full[24:9];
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
