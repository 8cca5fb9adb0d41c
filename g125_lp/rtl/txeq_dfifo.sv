// DAC clock crossing FIFO

module txeq_dfifo (
  input  logic        wclk,
  input  logic        wrst,
  input  logic        flush,
  input  logic        rrst_in_w,
  input  logic        w_valid,
  input  logic [23:0] w_data,

  input  logic        rclk,
  input  logic        rrst,
  input  logic        wrst_in_r,
  output logic [11:0] dac_i,
  output logic [11:0] dac_q,
  output logic        dac_valid,

  // Slip requests to pclk
  output logic        overflow_req,
  output logic        underflow_req,
  input  logic [1:0]  slip_ack
);

  localparam int PRIME_LEVEL = 4;
  localparam int LAP         = 24;
  localparam int CONT        = 25;

  logic [25:0] mem [8];
  logic [3:0]  wptr;
  logic [3:0]  wptr_gray;
  logic        wr_clear;
  logic        wptr_zeroed;
  logic        rd_cleared;
  logic        rd_cleared_w;
  logic        wr_cont;
  logic        wr_primed;
  logic        wr_tail_end;

  // A burst that ends with fewer words written since the last restart than
  // the read side needs to prime would leave them for the next burst to push
  // out. Such a tail starts a flush of its own and is discarded.
  assign wr_tail_end = wr_cont && !w_valid && !wr_primed;

  // Write side handshake
  txeq_sync u_rd_cleared_sync (
    .clk (wclk),
    .d   (rd_cleared),
    .q   (rd_cleared_w)
  );

  // Zero the pointer once the read side is cleared, and release wr_clear a
  // cycle later. The read side then never sees the pointer jump after
  // wr_clear has fallen, whichever way the synchronizers resolve.
  always_ff @(posedge wclk) begin
    if (wrst || flush || rrst_in_w || wr_tail_end) begin
      wr_clear <= 1'b1;
    end else if (wptr_zeroed) begin
      wr_clear <= 1'b0;
    end

    if (wr_clear && rd_cleared_w) begin
      wptr        <= '0;
      wptr_gray   <= '0;
      wptr_zeroed <= 1'b1;
      wr_primed   <= 1'b0;
    end else begin
      wptr_zeroed <= 1'b0;
      if (!wr_clear && w_valid) begin
        wptr      <= wptr + 4'd1;
        wptr_gray <= (wptr + 4'd1) ^ ((wptr + 4'd1) >> 1);
        if (wptr[1:0] == 2'(PRIME_LEVEL - 1)) begin
          wr_primed <= 1'b1;
        end
      end
    end
  end

  // Note a committed write for the next word's cont bit
  always_ff @(posedge wclk) begin
    if (wrst) begin
      wr_cont <= 1'b0;
    end else begin
      wr_cont <= w_valid && !wr_clear;
    end
  end

  // Store at the free slot, which the read side cannot reach
  always_ff @(posedge wclk) begin
    if (w_valid) begin
      mem[wptr[2:0]] <= {wr_cont, wptr[3], w_data};
    end
  end

  // Read side
  logic [3:0]  wptr_gray_r;
  logic [3:0]  wptr_r;
  logic        wr_clear_r;
  logic [3:0]  rptr;
  logic [3:0]  level;
  logic        read_now;
  logic        rd_clear_cause;

  txeq_sync #(
    .WIDTH (4)
  ) u_wptr_sync (
    .clk (rclk),
    .d   (wptr_gray),
    .q   (wptr_gray_r)
  );

  txeq_sync u_wr_clear_sync (
    .clk (rclk),
    .d   (wr_clear),
    .q   (wr_clear_r)
  );

  // Convert the Gray pointer
  assign wptr_r[3] = wptr_gray_r[3];
  assign wptr_r[2] = ^wptr_gray_r[3:2];
  assign wptr_r[1] = ^wptr_gray_r[3:1];
  assign wptr_r[0] = ^wptr_gray_r[3:0];

  assign rd_clear_cause = rrst | wrst_in_r | wr_clear_r;
  assign level          = wptr_r - rptr;
  assign read_now       = (dac_valid || level >= 4'(PRIME_LEVEL)) && level != 4'd0;

  always_ff @(posedge rclk) begin
    if (rd_clear_cause) begin
      rptr       <= '0;
      rd_cleared <= 1'b1;
      dac_valid  <= 1'b0;
      dac_i      <= '0;
      dac_q      <= '0;
    end else begin
      rd_cleared <= 1'b0;
      dac_valid  <= read_now;
      if (read_now) begin
        rptr  <= rptr + 4'd1;
        dac_i <= mem[rptr[2:0]][11:0];
        dac_q <= mem[rptr[2:0]][23:12];
      end else begin
        dac_i <= '0;
        dac_q <= '0;
      end
    end
  end

  // Slip detection
  logic [25:0] head;
  logic        lap_mismatch;
  logic        lap_mismatch_late;
  logic        dip_flagged;
  logic        overflow_event;
  logic        underflow_event;

  assign head            = mem[rptr[2:0]];
  assign overflow_event  = lap_mismatch_late;
  assign underflow_event = !rd_clear_cause && !dac_valid && level != 4'd0 && head[CONT] && !dip_flagged;

  // Retime the lap compare, because a read can meet the overwrite of its entry
  always_ff @(posedge rclk) begin
    if (rd_clear_cause) begin
      lap_mismatch      <= 1'b0;
      lap_mismatch_late <= 1'b0;
      dip_flagged       <= 1'b0;
    end else begin
      lap_mismatch      <= read_now && head[LAP] != rptr[3];
      lap_mismatch_late <= lap_mismatch;
      if (dac_valid) begin
        dip_flagged <= 1'b0;
      end else if (underflow_event) begin
        dip_flagged <= 1'b1;
      end
    end
  end

  // Hold each request until pclk acknowledges it
  logic [1:0] slip_ack_r;
  logic       overflow_pending;
  logic       underflow_pending;

  txeq_sync #(
    .WIDTH (2)
  ) u_slip_ack_sync (
    .clk (rclk),
    .d   (slip_ack),
    .q   (slip_ack_r)
  );

  always_ff @(posedge rclk) begin
    if (rrst) begin
      overflow_req     <= 1'b0;
      overflow_pending <= 1'b0;
    end else if (!overflow_req && !slip_ack_r[0]) begin
      overflow_req     <= overflow_event || overflow_pending;
      overflow_pending <= 1'b0;
    end else begin
      if (overflow_req && slip_ack_r[0]) begin
        overflow_req <= 1'b0;
      end
      if (overflow_event) begin
        overflow_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (rrst) begin
      underflow_req     <= 1'b0;
      underflow_pending <= 1'b0;
    end else if (!underflow_req && !slip_ack_r[1]) begin
      underflow_req     <= underflow_event || underflow_pending;
      underflow_pending <= 1'b0;
    end else begin
      if (underflow_req && slip_ack_r[1]) begin
        underflow_req <= 1'b0;
      end
      if (underflow_event) begin
        underflow_pending <= 1'b1;
      end
    end
  end

endmodule
