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
  logic            read_q;

  assign boundary = in_valid & in_first;
  assign busy = in_valid | read_q;
  assign read_set = boundary ? act_set_next : set_q;
  assign beat = boundary ? '0 : beat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_q <= 1'b0;
      bypass_q <= 1'b1;
      beat_q <= '0;
      read_q <= 1'b0;
    end else begin
      read_q <= in_valid;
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

  tap_state_t  tap_state;
  logic        tap_set_q;
  logic        tap_high_q;
  logic [5:0]  tap_word_q;
  logic [27:0] tap_data_q;
  logic        tap_free;

  assign tap_free = ~(in_valid & (read_set == tap_set_q));

  always_ff @(posedge clk) begin
    if (tap_state == TAP_IDLE) begin
      tap_set_q <= tap_set;
      tap_high_q <= tap_addr[LOGH];
      tap_word_q <= 6'(tap_addr[LOGH-1:0]);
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
  // Macro 2s+h holds set s, bins h*H to h*H+H-1.
  logic [3:0]  ram_ce;
  logic [3:0]  ram_we;
  logic [5:0]  ram_addr [4];
  logic [27:0] ram_wdata;
  logic [27:0] ram_rdata [4];
  logic        tap_issue;
  logic [3:0]  tap_target;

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
        ram_addr[i] <= 6'(beat);
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_taps
    txeq_ram_64x28 u_ram (
      .clk   (clk),
      .ce    (ram_ce[i]),
      .we    (ram_we[i]),
      .addr  (ram_addr[i]),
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
  logic signed [23:0] x_re0 [4];
  logic signed [23:0] x_im0 [4];
  logic signed [23:0] x_re1 [4];
  logic signed [23:0] x_im1 [4];
  logic [6:0]         valid_d;
  logic [6:0]         first_d;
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

  assign low_tap = set_d[2] ? tap_q[2] : tap_q[0];
  assign high_tap = set_d[2] ? tap_q[3] : tap_q[1];
  assign h_re[0] = bypass_d[2] ? UNITY : low_tap[13:0];
  assign h_im[0] = bypass_d[2] ? 14'sd0 : low_tap[27:14];
  assign h_re[1] = bypass_d[2] ? UNITY : high_tap[13:0];
  assign h_im[1] = bypass_d[2] ? 14'sd0 : high_tap[27:14];

  // Recode the taps before the multiply stage
  logic [23:0] code_re [2];
  logic [23:0] code_im [2];
  logic [23:0] code_re_q [2];
  logic [23:0] code_im_q [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_code
    txeq_booth_code #(
      .WIDTH (14)
    ) u_code_re (
      .b    (h_re[lane]),
      .code (code_re[lane])
    );

    txeq_booth_code #(
      .WIDTH (14)
    ) u_code_im (
      .b    (h_im[lane]),
      .code (code_im[lane])
    );
  end

  always_ff @(posedge clk) begin
    code_re_q <= code_re;
    code_im_q <= code_im;
  end

  // Multiply into carry-save form
  logic signed [23:0] x_re [2];
  logic signed [23:0] x_im [2];
  logic signed [23:0] mul_x [8];
  logic [23:0]        mul_code [8];
  logic [37:0]        mul_sum [8];
  logic [37:0]        mul_carry [8];
  logic [37:0]        part_sum [8];
  logic [37:0]        part_carry [8];

  assign x_re[0] = x_re0[3];
  assign x_im[0] = x_im0[3];
  assign x_re[1] = x_re1[3];
  assign x_im[1] = x_im1[3];

  // Product 4 * lane + k is re * re, im * im, re * im and im * re for k = 0 to 3
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign mul_x[4*lane] = x_re[lane];
    assign mul_code[4*lane] = code_re_q[lane];
    assign mul_x[4*lane+1] = x_im[lane];
    assign mul_code[4*lane+1] = code_im_q[lane];
    assign mul_x[4*lane+2] = x_re[lane];
    assign mul_code[4*lane+2] = code_im_q[lane];
    assign mul_x[4*lane+3] = x_im[lane];
    assign mul_code[4*lane+3] = code_re_q[lane];
  end

  for (genvar i = 0; i < 8; i++) begin : g_mul
    txeq_mul_cs #(
      .A_WIDTH (24),
      .B_WIDTH (14)
    ) u_mul (
      .a     (mul_x[i]),
      .code  (mul_code[i]),
      .sum   (mul_sum[i]),
      .carry (mul_carry[i])
    );
  end

  always_ff @(posedge clk) begin
    part_sum <= mul_sum;
    part_carry <= mul_carry;
  end

  // Add the carries
  logic signed [37:0] product [8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      product[i] <= part_sum[i] + part_carry[i];
    end
  end

  // Add, round and saturate to 24 bits
  localparam logic signed [38:0] HALF = 39'sd2048;

  function automatic logic signed [23:0] scale(input logic signed [26:0] shifted);
    if (shifted > 27'sd8388607) begin
      scale = 24'sh7fffff;
    end else if (shifted < -27'sd8388608) begin
      scale = 24'sh800000;
    end else begin
      scale = shifted[23:0];
    end
  endfunction

  function automatic logic signed [23:0] combine(input logic signed [37:0] left, input logic signed [37:0] right,
                                                 input logic subtract);
    logic signed [38:0] other;
    other = subtract ? -39'(right) : 39'(right);
    combine = scale(27'((39'(left) + other + HALF) >>> 12));
  endfunction

  always_ff @(posedge clk) begin
    out_re0 <= combine(product[0], product[1], 1'b1);
    out_im0 <= combine(product[2], product[3], 1'b0);
    out_re1 <= combine(product[4], product[5], 1'b1);
    out_im1 <= combine(product[6], product[7], 1'b0);
  end

  assign out_valid = valid_d[6];
  assign out_first = first_d[6];

endmodule
