// Rate buffer

module txeq_rbuf #(
  parameter int FFT_POINTS = 128
) (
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

  localparam int H = FFT_POINTS / 2;
  localparam int LOGH = $clog2(H);
  localparam int WORDS = H / 2;

  // The first read address is issued this many beats after the first write,
  // the earliest at which every word is complete when it is read.
  localparam int READ_START = (FFT_POINTS == 128) ? 52 : 24;

  function automatic logic [LOGH-1:0] bitrev(input logic [LOGH-1:0] value);
    for (int i = 0; i < LOGH; i++) begin
      bitrev[i] = value[LOGH-1-i];
    end
  endfunction

  function automatic logic [LOGH-1:0] word_address(input logic bank, input logic [LOGH-2:0] word);
    word_address = LOGH'(bank * WORDS + int'(word));
  endfunction

  function automatic logic signed [15:0] convert(input logic signed [23:0] value);
    logic signed [22:0] rounded;
    rounded = 23'((25'(value) + 25'sd2) >>> 2);
    if (rounded > 23'sd32767) begin
      convert = 16'sh7fff;
    end else if (rounded < -23'sd32768) begin
      convert = 16'sh8000;
    end else begin
      convert = rounded[15:0];
    end
  endfunction

  // Count the write beats and alternate the banks
  logic            boundary;
  logic [LOGH-1:0] write_beat_q;
  logic [LOGH-1:0] write_beat;
  logic            bank_q;
  logic            write_bank;
  logic [LOGH-1:0] point;

  assign boundary = in_valid & in_first;
  assign write_beat = boundary ? '0 : write_beat_q;
  assign write_bank = boundary ? ~bank_q : bank_q;
  assign point = bitrev(write_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_beat_q <= '0;
      bank_q <= 1'b0;
    end else if (in_valid) begin
      write_beat_q <= write_beat + 1'b1;
      bank_q <= write_bank;
    end
  end

  // Write each point into its half word
  // Both halves of the write word are the same point, so it has one set of
  // flops. The mask has four flops for each half, each driving eight pins,
  // since a half is all ones or all zeros. Only the LOGH address bits that
  // can vary have flops, and the macro's top bit is tied low at 64 points.
  logic [LOGH-1:0] waddr;
  logic [31:0]     wdata;
  logic [7:0]      wmask_q;
  logic [63:0]     wmask;
  logic            wen;
  logic [31:0]     packed_point;

  assign packed_point = {convert(in_im1), convert(in_re1)};

  always_ff @(posedge clk) begin
    waddr <= word_address(write_bank, point[LOGH-1:1]);
    wdata <= packed_point;
    wmask_q <= {{4{point[0]}}, {4{~point[0]}}};
  end

  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign wmask[8*i +: 8] = {8{wmask_q[i]}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wen <= 1'b0;
    end else begin
      wen <= in_valid;
    end
  end

  // Read one word every two beats in natural order
  logic            read_go;
  logic            read_on_q;
  logic            read_on;
  logic [LOGH-1:0] read_beat_q;
  logic [LOGH-1:0] read_beat;
  logic            read_bank_q;
  logic            read_bank;
  logic [LOGH-1:0] raddr;
  logic            ren;

  assign read_go = in_valid & (write_beat == LOGH'(READ_START - 1));
  assign read_on = read_go | read_on_q;
  assign read_beat = read_go ? '0 : read_beat_q;
  assign read_bank = read_go ? write_bank : read_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_on_q <= 1'b0;
      read_beat_q <= '0;
      read_bank_q <= 1'b0;
      ren <= 1'b0;
    end else begin
      read_on_q <= read_on & (read_beat != LOGH'(H - 1));
      read_beat_q <= read_beat + 1'b1;
      read_bank_q <= read_bank;
      ren <= read_on & ~read_beat[0];
    end
  end

  always_ff @(posedge clk) begin
    raddr <= word_address(read_bank, read_beat[LOGH-1:1]);
  end

  // Store both banks in one macro
  logic [63:0] rdata;

  txeq_regfile_64x64 u_regfile (
    .clk   (clk),
    .ren   (ren),
    .raddr (6'(raddr)),
    .rdata (rdata),
    .wen   (wen),
    .waddr (6'(waddr)),
    .wdata ({wdata, wdata}),
    .wmask (wmask)
  );

  // Register the word read and pick its half
  logic [2:0]  odd_d;
  logic [2:0]  valid_d;
  logic [2:0]  first_d;
  logic        read_done;
  logic [63:0] rdata_q;

  always_ff @(posedge clk) begin
    odd_d <= {odd_d[1:0], read_beat[0]};
    if (read_done) begin
      rdata_q <= rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= '0;
      first_d <= '0;
      read_done <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      valid_d <= {valid_d[1:0], read_on};
      first_d <= {first_d[1:0], read_go};
      read_done <= ren;
      out_valid <= valid_d[2];
      out_first <= first_d[2];
    end
  end

  always_ff @(posedge clk) begin
    if (odd_d[2]) begin
      out_re <= rdata_q[47:32];
      out_im <= rdata_q[63:48];
    end else begin
      out_re <= rdata_q[15:0];
      out_im <= rdata_q[31:16];
    end
  end

endmodule
