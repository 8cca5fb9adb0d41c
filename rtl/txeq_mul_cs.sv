// Carry-save multiplier

module txeq_mul_cs #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic signed [A_WIDTH-1:0]  a,
  input  logic [23:0]                code,
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  // The product of a and the B_WIDTH-bit value recoded in code is
  // sum + carry, modulo 2^(A_WIDTH + B_WIDTH). The carry-propagate add is left
  // to the next stage, which keeps a full product inside one cycle at the
  // slow corner.
  localparam int W = A_WIDTH + B_WIDTH;
  localparam int DIGITS = 8;

  typedef struct packed {
    logic [W-1:0] sum;
    logic [W-1:0] carry;
  } pair_t;

  function automatic pair_t compress(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    compress.sum = x ^ y ^ z;
    compress.carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Form the radix-4 Booth rows
  // A negative row is the complement of its magnitude, and the missing one
  // at its lowest bit is collected in the last row.
  logic [W-1:0] rows [DIGITS + 1];
  logic [W-1:0] single;
  logic [W-1:0] multiple;
  logic [W-1:0] negate;

  assign single = W'(a);

  always_comb begin
    negate = '0;
    for (int i = 0; i < DIGITS; i++) begin
      multiple = ({W{code[3*i]}} & single) | ({W{code[3*i+1]}} & (single << 1));
      rows[i] = (multiple ^ {W{code[3*i+2]}}) << (2 * i);
      negate[2*i] = code[3*i+2];
    end
    rows[DIGITS] = negate;
  end

  // Reduce nine rows to two in four levels
  pair_t level1 [3];
  pair_t level2 [2];
  pair_t level3;
  pair_t level4;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1[i] = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
    level3 = compress(level2[0].sum, level2[0].carry, level2[1].sum);
    level4 = compress(level3.sum, level3.carry, level2[1].carry);
  end

  assign sum = level4.sum;
  assign carry = level4.carry;

endmodule
