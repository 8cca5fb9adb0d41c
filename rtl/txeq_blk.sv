// Block builder

module txeq_blk #(
  parameter int FFT_POINTS = 128
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [23:0]       s_tdata,
  input  logic              s_tvalid,
  output logic              out_valid,
  output logic              out_first,
  output logic signed [11:0] out_re0,
  output logic signed [11:0] out_im0,
  output logic signed [11:0] out_re1,
  output logic signed [11:0] out_im1
);

  localparam int H = FFT_POINTS / 2;
  localparam int LOGH = $clog2(H);
  localparam int WORDS = H / 2;

  // Read addresses lead the frame end by four cycles, enough for the
  // address, macro and read data registers.
  localparam int READ_LEAD = 4;

  function automatic logic [LOGH-1:0] bitrev(input logic [LOGH-1:0] value);
    for (int i = 0; i < LOGH; i++) begin
      bitrev[i] = value[LOGH-1-i];
    end
  endfunction

  function automatic logic [5:0] word_address(input logic slot, input logic [LOGH-2:0] word);
    word_address = 6'(slot * WORDS + int'(word));
  endfunction

  // Register the sample input
  logic [23:0] tdata_q;
  logic        tvalid_q;

  always_ff @(posedge clk) begin
    tdata_q <= s_tdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tvalid_q <= 1'b0;
    end else begin
      tvalid_q <= s_tvalid;
    end
  end

  // Track the frame grid
  logic            started;
  logic [1:0]      frame;
  logic [LOGH-1:0] offset;
  logic            cur_active;
  logic            prev_active;
  logic            running;
  logic            frame_end;
  logic            frame_active;

  assign running = started | tvalid_q;
  assign frame_end = started & (offset == LOGH'(H - 1));
  assign frame_active = cur_active | tvalid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      frame <= 2'd0;
      offset <= '0;
      cur_active <= 1'b0;
      prev_active <= 1'b0;
    end else if (running) begin
      started <= 1'b1;
      {frame, offset} <= {frame, offset} + 1'b1;
      if (frame_end) begin
        cur_active <= 1'b0;
        prev_active <= frame_active;
      end else begin
        cur_active <= frame_active;
      end
    end
  end

  // Pack two samples a word, zero when no sample was taken
  logic [23:0] sample;
  logic [23:0] wdata_lo;
  logic [23:0] wdata_hi;
  logic [5:0]  waddr;
  logic [1:0]  wen;

  assign sample = tvalid_q ? tdata_q : 24'd0;

  always_ff @(posedge clk) begin
    if (running) begin
      if (offset[0]) begin
        wdata_hi <= sample;
        waddr <= word_address(frame[1], offset[LOGH-1:1]);
      end else begin
        wdata_lo <= sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wen <= 2'b00;
    end else begin
      wen[0] <= running & offset[0] & ~frame[0];
      wen[1] <= running & offset[0] & frame[0];
    end
  end

  // Issue bit-reversed read addresses for both halves
  logic [LOGH+1:0] read_pos;
  logic [1:0]      read_frame;
  logic            old_slot;
  logic [LOGH-1:0] point;
  logic [5:0]      raddr [2];
  logic            ren;
  logic [2:0]      new_macro_d;
  logic [2:0]      odd_d;

  assign read_pos = {frame, offset} - (LOGH+2)'(H - READ_LEAD);
  assign read_frame = read_pos[LOGH+1:LOGH];
  assign old_slot = read_frame[1] ~^ read_frame[0];
  assign point = bitrev(read_pos[LOGH-1:0]);

  always_ff @(posedge clk) begin
    if (read_frame[0]) begin
      raddr[1] <= word_address(read_frame[1], point[LOGH-1:1]);
      raddr[0] <= word_address(old_slot, point[LOGH-1:1]);
    end else begin
      raddr[0] <= word_address(read_frame[1], point[LOGH-1:1]);
      raddr[1] <= word_address(old_slot, point[LOGH-1:1]);
    end
    new_macro_d <= {new_macro_d[1:0], read_frame[0]};
    odd_d <= {odd_d[1:0], point[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ren <= 1'b0;
    end else begin
      ren <= started;
    end
  end

  // Store the two half macros
  logic [63:0] rdata [2];

  for (genvar m = 0; m < 2; m++) begin : g_half
    txeq_regfile_64x64 u_regfile (
      .clk   (clk),
      .ren   (ren),
      .raddr (raddr[m]),
      .rdata (rdata[m]),
      .wen   (wen[m]),
      .waddr (waddr),
      .wdata ({8'd0, wdata_hi, 8'd0, wdata_lo}),
      .wmask ({8'd0, {24{1'b1}}, 8'd0, {24{1'b1}}})
    );
  end

  // Register the read data
  logic [47:0] rdata_q [2];

  always_ff @(posedge clk) begin
    rdata_q[0] <= {rdata[0][55:32], rdata[0][23:0]};
    rdata_q[1] <= {rdata[1][55:32], rdata[1][23:0]};
  end

  // Select the point of each half
  logic [47:0] new_word;
  logic [47:0] old_word;
  logic [23:0] new_point;
  logic [23:0] old_point;
  logic        old_valid;
  logic        old_valid_q;

  assign new_word = new_macro_d[2] ? rdata_q[1] : rdata_q[0];
  assign old_word = new_macro_d[2] ? rdata_q[0] : rdata_q[1];
  assign new_point = odd_d[2] ? new_word[47:24] : new_word[23:0];
  assign old_point = odd_d[2] ? old_word[47:24] : old_word[23:0];
  assign old_valid = frame_end ? prev_active : old_valid_q;

  always_ff @(posedge clk) begin
    out_re1 <= new_point[11:0];
    out_im1 <= new_point[23:12];
    out_re0 <= old_valid ? old_point[11:0] : 12'sd0;
    out_im0 <= old_valid ? old_point[23:12] : 12'sd0;
  end

  // Mark the blocks of active frames
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      old_valid_q <= 1'b0;
    end else begin
      out_first <= frame_end & frame_active;
      if (frame_end) begin
        out_valid <= frame_active;
        old_valid_q <= prev_active;
      end
    end
  end

endmodule
