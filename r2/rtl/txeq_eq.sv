// Frequency-domain equalizer

module txeq_eq #(
  parameter int FFT_POINTS = 128
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_aon,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [23:0] in_re0,
  input  logic signed [23:0] in_im0,
  input  logic signed [23:0] in_re1,
  input  logic signed [23:0] in_im1,
  input  logic               bypass,
  input  logic               act_set_next,
  output logic               busy,
  output logic               boundary,
  input  logic               tap_req,
  // verilator lint_off UNUSEDSIGNAL
  // Bit 6 is unused at 64 points, where bins 64 to 127 alias 0 to 63
  input  logic [6:0]         tap_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [27:0]        tap_data,
  output logic               tap_done,
  input  logic               tap_set,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [23:0] out_re0,
  output logic signed [23:0] out_im0,
  output logic signed [23:0] out_re1,
  output logic signed [23:0] out_im1
);

  localparam int H = FFT_POINTS / 2;
  localparam int LOGH = $clog2(H);

  // Unity tap used in bypass
  localparam logic signed [13:0] UNITY = 14'sd4096;

  // Latch the set and bypass at the first beat
  logic            set_q;
  logic            bypass_q;
  logic            read_set;
  logic [LOGH-1:0] beat_q;
  logic [LOGH-1:0] beat;
  logic [6:0]      valid_d;
  logic [6:0]      first_d;

  assign boundary = in_valid & in_first;
  assign busy = in_valid | valid_d[0];
  assign read_set = boundary ? act_set_next : set_q;
  assign beat = boundary ? '0 : beat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_q <= 1'b0;
      bypass_q <= 1'b1;
      beat_q <= '0;
    end else begin
      if (boundary) begin
        set_q <= act_set_next;
        bypass_q <= bypass;
      end
      if (in_valid) begin
        beat_q <= beat + 1'b1;
      end
    end
  end

  // Hold a tap write until its macro is free
  typedef enum logic [1:0] {
    TAP_IDLE,
    TAP_WAIT,
    TAP_WRITE,
    TAP_HOLD
  } tap_state_t;

  tap_state_t      tap_state;
  logic            tap_set_q;
  logic            tap_high_q;
  logic [LOGH-1:0] tap_word_q;
  logic [27:0]     tap_data_q;
  logic            tap_free;

  assign tap_free = ~(in_valid & (read_set == tap_set_q));

  always_ff @(posedge clk) begin
    if (tap_state == TAP_IDLE) begin
      tap_set_q <= tap_set;
      tap_high_q <= tap_addr[LOGH];
      tap_word_q <= tap_addr[LOGH-1:0];
      tap_data_q <= tap_data;
    end
  end

  // The tap port flops run on the always-on reset, because the datapath
  // reset is held while muted and taps are written then. The eq gate is open
  // during that reset. tap_req is ignored for one cycle after tap_done, the
  // cycle in which the register side still drives it high.
  always_ff @(posedge clk) begin
    if (rst_aon) begin
      tap_state <= TAP_IDLE;
      tap_done <= 1'b0;
    end else begin
      tap_done <= 1'b0;
      case (tap_state)
        TAP_IDLE: begin
          if (tap_req) begin
            tap_state <= TAP_WAIT;
          end
        end
        TAP_WAIT: begin
          if (tap_free) begin
            tap_state <= TAP_WRITE;
          end
        end
        TAP_WRITE: begin
          tap_done <= 1'b1;
          tap_state <= TAP_HOLD;
        end
        default: begin
          tap_state <= TAP_IDLE;
        end
      endcase
    end
  end

  // Drive the four macros from flops
  // Macro 2s+h holds set s, bins h*H to h*H+H-1. Only the LOGH address bits
  // that can vary have flops, and the macro's top bit is tied low at 64 points.
  logic [3:0]      ram_ce;
  logic [3:0]      ram_we;
  logic [LOGH-1:0] ram_addr [4];
  logic [27:0]     ram_wdata;
  logic [27:0]     ram_rdata [4];
  logic            tap_issue;
  logic [3:0]      tap_target;

  assign tap_issue = (tap_state == TAP_WAIT) & tap_free;
  assign tap_target = tap_issue ? 4'b0001 << {tap_set_q, tap_high_q} : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst_aon) begin
      ram_ce <= 4'd0;
      ram_we <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        ram_we[i] <= tap_target[i];
        ram_ce[i] <= (in_valid & (read_set == i[1])) | tap_target[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_wdata <= tap_data_q;
    for (int i = 0; i < 4; i++) begin
      if (tap_target[i]) begin
        ram_addr[i] <= tap_word_q;
      end else begin
        ram_addr[i] <= beat;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_taps
    txeq_ram_64x28 u_ram (
      .clk   (clk),
      .ce    (ram_ce[i]),
      .we    (ram_we[i]),
      .addr  (6'(ram_addr[i])),
      .wdata (ram_wdata),
      .rdata (ram_rdata[i])
    );
  end

  // Register the tap words
  logic [27:0] tap_q [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      tap_q[i] <= ram_rdata[i];
    end
  end

  // Delay the spectrum to meet its taps
  // The sum of the two parts is formed in the last delay stage.
  logic signed [23:0] x_re0 [4];
  logic signed [23:0] x_im0 [4];
  logic signed [23:0] x_re1 [4];
  logic signed [23:0] x_im1 [4];
  logic signed [24:0] x_sum0;
  logic signed [24:0] x_sum1;
  logic [2:0]         set_d;
  logic [2:0]         bypass_d;

  always_ff @(posedge clk) begin
    x_re0[0] <= in_re0;
    x_im0[0] <= in_im0;
    x_re1[0] <= in_re1;
    x_im1[0] <= in_im1;
    for (int i = 1; i < 4; i++) begin
      x_re0[i] <= x_re0[i-1];
      x_im0[i] <= x_im0[i-1];
      x_re1[i] <= x_re1[i-1];
      x_im1[i] <= x_im1[i-1];
    end
    x_sum0 <= 25'(x_re0[2]) + 25'(x_im0[2]);
    x_sum1 <= 25'(x_re1[2]) + 25'(x_im1[2]);
    set_d <= {set_d[1:0], read_set};
    bypass_d <= {bypass_d[1:0], boundary ? bypass : bypass_q};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= '0;
      first_d <= '0;
    end else begin
      valid_d <= {valid_d[5:0], in_valid};
      first_d <= {first_d[5:0], boundary};
    end
  end

  // Pick the taps of the block, unity in bypass
  logic [27:0]        low_tap;
  logic [27:0]        high_tap;
  logic signed [13:0] h_re [2];
  logic signed [13:0] h_im [2];
  logic signed [14:0] h_sum [2];
  logic signed [14:0] h_diff [2];

  assign low_tap = set_d[2] ? tap_q[2] : tap_q[0];
  assign high_tap = set_d[2] ? tap_q[3] : tap_q[1];
  assign h_re[0] = bypass_d[2] ? UNITY : low_tap[13:0];
  assign h_im[0] = bypass_d[2] ? 14'sd0 : low_tap[27:14];
  assign h_re[1] = bypass_d[2] ? UNITY : high_tap[13:0];
  assign h_im[1] = bypass_d[2] ? 14'sd0 : high_tap[27:14];

  // Pre-add the taps for three multiplies a point
  // For x = a + jb and h = c + jd, re = c(a + b) - b(c + d) and
  // im = c(a + b) + a(d - c). Both are exact, since rounding follows the sum.
  for (genvar lane = 0; lane < 2; lane++) begin : g_presum
    assign h_sum[lane] = 15'(h_re[lane]) + 15'(h_im[lane]);
    assign h_diff[lane] = 15'(h_im[lane]) - 15'(h_re[lane]);
  end

  // Register the multiplier operands
  // The taps and pre-sums are recoded after the flops, which hold 44 bits a
  // lane instead of 67 code bits.
  logic signed [13:0] h_re_q [2];
  logic signed [14:0] h_sum_q [2];
  logic signed [14:0] h_diff_q [2];
  logic [23:0]        code_re [2];
  logic [23:0]        code_sum [2];
  logic [23:0]        code_diff [2];

  always_ff @(posedge clk) begin
    h_re_q <= h_re;
    h_sum_q <= h_sum;
    h_diff_q <= h_diff;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_code
    txeq_booth_code #(
      .WIDTH (14)
    ) u_code_re (
      .b    (h_re_q[lane]),
      .code (code_re[lane])
    );

    txeq_booth_code #(
      .WIDTH (15)
    ) u_code_sum (
      .b    (h_sum_q[lane]),
      .code (code_sum[lane])
    );

    txeq_booth_code #(
      .WIDTH (15)
    ) u_code_diff (
      .b    (h_diff_q[lane]),
      .code (code_diff[lane])
    );
  end

  // Multiply into carry-save form
  // Product 3 * lane + k is (a + b)c, b(c + d) and a(d - c) for k = 0 to 2.
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0] mul_sum [6];
  logic [38:0] mul_carry [6];
  // verilator lint_on UNUSEDSIGNAL

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [23:0] x_re;
    logic signed [23:0] x_im;
    logic signed [24:0] x_sum;

    assign x_re = lane == 0 ? x_re0[3] : x_re1[3];
    assign x_im = lane == 0 ? x_im0[3] : x_im1[3];
    assign x_sum = lane == 0 ? x_sum0 : x_sum1;

    txeq_mul_cs #(
      .A_WIDTH (25),
      .B_WIDTH (14)
    ) u_mul_sum (
      .a     (x_sum),
      .code  (code_re[lane]),
      .sum   (mul_sum[3*lane]),
      .carry (mul_carry[3*lane])
    );

    txeq_mul_cs #(
      .A_WIDTH (24),
      .B_WIDTH (15)
    ) u_mul_im (
      .a     (x_im),
      .code  (code_sum[lane]),
      .sum   (mul_sum[3*lane+1]),
      .carry (mul_carry[3*lane+1])
    );

    txeq_mul_cs #(
      .A_WIDTH (24),
      .B_WIDTH (15)
    ) u_mul_re (
      .a     (x_re),
      .code  (code_diff[lane]),
      .sum   (mul_sum[3*lane+2]),
      .carry (mul_carry[3*lane+2])
    );
  end

  // From the shape of the compressor tree, bits 0, 1, 3 and 5 of a carry word
  // are always zero and bit 38 of the (a + b)c sum word always one, so they
  // have no flops.
  logic [38:0] part_sum [6];
  logic [38:0] part_carry [6];
  logic [37:0] sum_low_q [6];
  logic [3:0]  sum_top_q;
  logic [32:0] carry_high_q [6];
  logic [1:0]  carry_low_q [6];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      sum_low_q[i] <= mul_sum[i][37:0];
      carry_high_q[i] <= mul_carry[i][38:6];
      carry_low_q[i] <= {mul_carry[i][4], mul_carry[i][2]};
    end
    sum_top_q <= {mul_sum[5][38], mul_sum[4][38], mul_sum[2][38], mul_sum[1][38]};
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      part_sum[3*lane] = {1'b1, sum_low_q[3*lane]};
      part_sum[3*lane+1] = {sum_top_q[2*lane], sum_low_q[3*lane+1]};
      part_sum[3*lane+2] = {sum_top_q[2*lane+1], sum_low_q[3*lane+2]};
    end
    for (int i = 0; i < 6; i++) begin
      part_carry[i] = {carry_high_q[i], 1'b0, carry_low_q[i][1], 1'b0, carry_low_q[i][0], 2'b00};
    end
  end

  // Add the products of each output part
  // Only bits 38 to 11 of a sum are kept: (v + 2^11) >> 12 equals
  // ((v >> 11) + 1) >> 1, so the rounding needs no lower bit.
  logic signed [38:0] full_re [2];
  logic signed [38:0] full_im [2];
  logic signed [27:0] half_re [2];
  logic signed [27:0] half_im [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      full_re[lane] = part_sum[3*lane] + part_carry[3*lane] - part_sum[3*lane+1] - part_carry[3*lane+1];
      full_im[lane] = part_sum[3*lane] + part_carry[3*lane] + part_sum[3*lane+2] + part_carry[3*lane+2];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      half_re[lane] <= full_re[lane][38:11];
      half_im[lane] <= full_im[lane][38:11];
    end
  end

  // Round and saturate to 24 bits
  function automatic logic signed [23:0] scale(input logic signed [27:0] half);
    logic signed [26:0] shifted;
    shifted = 27'((half + 28'sd1) >>> 1);
    if (shifted > 27'sd8388607) begin
      scale = 24'sh7fffff;
    end else if (shifted < -27'sd8388608) begin
      scale = 24'sh800000;
    end else begin
      scale = shifted[23:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    out_re0 <= scale(half_re[0]);
    out_im0 <= scale(half_im[0]);
    out_re1 <= scale(half_re[1]);
    out_im1 <= scale(half_im[1]);
  end

  assign out_valid = valid_d[6];
  assign out_first = first_d[6];

endmodule
