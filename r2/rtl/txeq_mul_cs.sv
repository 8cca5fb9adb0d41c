// Carry-save multiplier

module txeq_mul_cs #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic signed [A_WIDTH-1:0]  a,
  // verilator lint_off UNUSEDSIGNAL
  // Digits above the B_WIDTH-bit value are zero and are not read
  input  logic [23:0]                code,
  // verilator lint_on UNUSEDSIGNAL
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  // The product of a and the B_WIDTH-bit value recoded in code is
  // sum + carry, modulo 2^(A_WIDTH + B_WIDTH). The carry-propagate add is left
  // to the next stage, which keeps a full product inside one cycle at the
  // slow corner. Only sum + carry is defined, not either word alone.
  localparam int W = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROW = A_WIDTH + 2;

  // Each row carries its sign inverted in its top bit, which adds 2^(ROW-1)
  // at the row's weight. The correction row takes those constants back out.
  function automatic logic [W-1:0] correction();
    correction = '0;
    for (int i = 0; i < DIGITS; i++) begin
      correction = correction - (W'(1) << (ROW - 1 + 2 * i));
    end
  endfunction

  localparam logic [W-1:0] CORRECTION = correction();

  typedef struct packed {
    logic [W-1:0] sum;
    logic [W-1:0] carry;
  } pair_t;

  function automatic pair_t compress(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    compress.sum = x ^ y ^ z;
    compress.carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Form the radix-4 Booth rows
  // A negative row is the complement of its magnitude, and the missing one at
  // its lowest bit goes into the correction row. The correction's lowest set
  // bit is ROW - 1, above every such one, so the two share a row.
  logic [W-1:0]   rows [9];
  logic [ROW-2:0] single;
  logic [ROW-2:0] multiple;
  logic [ROW-2:0] row;

  assign single = (ROW - 1)'(a);

  always_comb begin
    rows[DIGITS] = CORRECTION;
    for (int i = 0; i < DIGITS; i++) begin
      multiple = ({(ROW - 1){code[3*i]}} & single) | ({(ROW - 1){code[3*i+1]}} & (single << 1));
      row = multiple ^ {(ROW - 1){code[3*i+2]}};
      rows[i] = W'({~row[ROW-2], row}) << (2 * i);
      rows[DIGITS][2*i] = code[3*i+2];
    end
    for (int i = DIGITS + 1; i < 9; i++) begin
      rows[i] = '0;
    end
  end

  // Reduce the rows to two in four levels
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
