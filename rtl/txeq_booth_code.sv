// Booth recoder

module txeq_booth_code #(
  parameter int WIDTH = 16
) (
  input  logic signed [WIDTH-1:0] b,
  output logic [23:0]             code
);

  // Recode b (at most 16 bits) into eight radix-4 digits, each given as
  // {negative, two, one}
  logic [16:0] bits;

  assign bits = {16'(b), 1'b0};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      code[3*i] = bits[2*i+1] ^ bits[2*i];
      code[3*i+1] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      code[3*i+2] = bits[2*i+2] & ~(bits[2*i+1] & bits[2*i]);
    end
  end

endmodule
