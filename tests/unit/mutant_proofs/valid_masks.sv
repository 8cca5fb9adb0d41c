// Valid-beat views of u_rbuf and u_blk

module txeq_rbuf_valid (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [23:0] in_re1,
  input  logic signed [23:0] in_im1,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic signed [15:0] re;
  logic signed [15:0] im;

  txeq_rbuf #(
    .FFT_POINTS (64)
  ) u_rbuf (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re1    (in_re1),
    .in_im1    (in_im1),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_re    (re),
    .out_im    (im)
  );

  // Hide the data of beats with out_valid low
  assign out_re = out_valid ? re : '0;
  assign out_im = out_valid ? im : '0;

endmodule

module txeq_blk_valid (
  input  logic               clk,
  input  logic               rst,
  input  logic [23:0]        s_tdata,
  input  logic               s_tvalid,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [11:0] out_re0,
  output logic signed [11:0] out_im0,
  output logic signed [11:0] out_re1,
  output logic signed [11:0] out_im1
);

  logic signed [11:0] re0;
  logic signed [11:0] im0;
  logic signed [11:0] re1;
  logic signed [11:0] im1;

  txeq_blk #(
    .FFT_POINTS (64)
  ) u_blk (
    .clk       (clk),
    .rst       (rst),
    .s_tdata   (s_tdata),
    .s_tvalid  (s_tvalid),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_re0   (re0),
    .out_im0   (im0),
    .out_re1   (re1),
    .out_im1   (im1)
  );

  // Hide the data of beats with out_valid low
  assign out_re0 = out_valid ? re0 : '0;
  assign out_im0 = out_valid ? im0 : '0;
  assign out_re1 = out_valid ? re1 : '0;
  assign out_im1 = out_valid ? im1 : '0;

endmodule
