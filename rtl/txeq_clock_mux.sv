// Clock multiplexer

module txeq_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  assign sel_n = ~sel;

  // The kit has no clock mux, so an AND-OR cell is kept as the mux.
  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
