// Single-port RAM wrapper, 64 x 28, with a clock gate on the macro clock pin
//
// The macro charges each edge of clk whether it is selected or not, so its
// pin gets an integrated clock gate, opened only in a cycle that reads or
// writes (ce). ce comes from a flop of the unit. A cycle with ce low leaves
// the word read and the array as they are, so the gate takes away no edge
// that changes anything. SE is tied low here; layout joins it to the scan_en
// tree, so that shift clocks the macro as before.

module txeq_ram_64x28 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic gclk;

  ICGx1_ASAP7_75t_SL u_clk_gate (
    .CLK  (clk),
    .ENA  (ce),
    .SE   (1'b0),
    .GCLK (gclk)
  );

  fakeram7_64x28 u_macro (
    .clk    (gclk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
