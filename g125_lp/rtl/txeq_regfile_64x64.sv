// Register file wrapper, 64 x 64, with a clock gate on each macro clock pin
//
// The macro charges each edge of rclk and of wclk whether it reads or writes,
// so each pin gets its own integrated clock gate, opened only in a cycle that
// reads (ren) or writes (wen). Both enables come from flops of the unit. A
// read with ren low leaves rdata as it is, so a clock edge without the read
// changes nothing that the gate takes away. SE is tied low here; layout joins
// it to the scan_en tree, so that shift clocks the macro as before.

module txeq_regfile_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic rclk;
  logic wclk;

  ICGx1_ASAP7_75t_SL u_rclk_gate (
    .CLK  (clk),
    .ENA  (ren),
    .SE   (1'b0),
    .GCLK (rclk)
  );

  ICGx1_ASAP7_75t_SL u_wclk_gate (
    .CLK  (clk),
    .ENA  (wen),
    .SE   (1'b0),
    .GCLK (wclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
