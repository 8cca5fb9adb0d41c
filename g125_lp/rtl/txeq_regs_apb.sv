// APB register file and request side

module txeq_regs_apb #(
  parameter int FFT_POINTS = 64
) (
  input  logic        pclk,
  input  logic        prst,
  // verilator lint_off UNUSEDSIGNAL
  // Byte lanes and the top data bits are ignored by the register map
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Crossing to the dsp side
  output logic        req,
  output logic [1:0]  hold_cmd,
  output logic        hold_mute,
  output logic        hold_bypass,
  output logic        hold_active,
  output logic [14:0] hold_clip_base,
  output logic [14:0] hold_lambda_max,
  output logic [15:0] hold_peak_limit,
  output logic [3:0]  hold_mu_shift,
  output logic [11:0] hold_coef0,
  output logic [11:0] hold_coef1,
  output logic [11:0] hold_coef2,
  output logic [11:0] hold_coef3,
  output logic [6:0]  hold_tap_addr,
  output logic [27:0] hold_tap_data,
  input  logic        ack,
  input  logic        dsp_alive,
  input  logic        dsp_muted,

  // DAC FIFO slip requests, overflow in bit 0
  input  logic [1:0]  slip_req,
  output logic [1:0]  slip_ack
);

  localparam logic [1:0] CMD_LOAD = 2'd0;
  localparam logic [1:0] CMD_TAP  = 2'd1;
  localparam logic [1:0] CMD_SWAP = 2'd2;

  // Read-only release word: rate in MHz, major, minor
  localparam logic [31:0] RELEASE_ID = {16'd1250, 8'd3, 8'd2};

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_RELOAD,
    LINK_READY
  } link_state_t;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_DONE
  } bus_state_t;

  // Synchronize the dsp side flags
  logic ack_p;
  logic alive_p;
  logic muted_p;

  txeq_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_p)
  );

  txeq_sync u_alive_sync (
    .clk (pclk),
    .d   (dsp_alive),
    .q   (alive_p)
  );

  txeq_sync u_muted_sync (
    .clk (pclk),
    .d   (dsp_muted),
    .q   (muted_p)
  );

  txeq_sync #(
    .WIDTH (2)
  ) u_slip_sync (
    .clk (pclk),
    .d   (slip_req),
    .q   (slip_ack)
  );

  // Decode the address
  logic [9:0] word_index;
  logic       sel_ctrl;
  logic       sel_swap;
  logic       sel_status;
  logic       sel_clip_base;
  logic       sel_lambda_max;
  logic       sel_peak_limit;
  logic       sel_mu_shift;
  logic       sel_coef;
  logic       sel_tap;
  logic       sel_control_word;
  logic       sel_release;
  logic       sel_valid;

  assign word_index       = paddr[11:2];
  assign sel_ctrl         = word_index == 10'd0;
  assign sel_swap         = word_index == 10'd1;
  assign sel_status       = word_index == 10'd2;
  assign sel_clip_base    = word_index == 10'd4;
  assign sel_lambda_max   = word_index == 10'd5;
  assign sel_peak_limit   = word_index == 10'd6;
  assign sel_mu_shift     = word_index == 10'd7;
  assign sel_coef         = word_index[9:2] == 8'd2;
  assign sel_tap          = paddr[11:9] == 3'b010 && 32'(paddr[8:2]) < FFT_POINTS;
  assign sel_release      = word_index == 10'd80;
  assign sel_control_word = sel_ctrl | sel_clip_base | sel_lambda_max | sel_peak_limit
                          | sel_mu_shift | sel_coef;
  assign sel_valid        = sel_control_word | sel_swap | sel_status | sel_tap | sel_release;

  // Register copies
  link_state_t link_state;
  bus_state_t  bus_state;
  logic [1:0]  bus_cmd;
  logic        ctrl_mute;
  logic        ctrl_bypass;
  logic        active_set;
  logic        reset_seen;
  logic [1:0]  slip_seen;
  logic [1:0]  fifo_slip;
  logic        dirty;
  logic [14:0] clip_base;
  logic [14:0] lambda_max;
  logic [15:0] peak_limit;
  logic [3:0]  mu_shift;
  logic [11:0] coef0;
  logic [11:0] coef1;
  logic [11:0] coef2;
  logic [11:0] coef3;
  logic        dsp_ready;
  logic        write_start;
  logic        hs_idle;
  logic        hs_done;
  logic        link_start;
  logic        bus_start;

  assign dsp_ready   = link_state == LINK_READY;
  assign write_start = bus_state == BUS_IDLE && psel && pwrite;
  assign hs_idle     = !req && !ack_p;
  assign hs_done     = req && ack_p;
  assign link_start  = link_state == LINK_RELOAD && hs_idle;
  assign bus_start   = bus_state == BUS_WAIT && dsp_ready && hs_idle;

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (sel_ctrl) begin
      read_data[1:0] = {ctrl_bypass, ctrl_mute};
    end
    if (sel_status) begin
      read_data[5:0] = {fifo_slip, muted_p, reset_seen, dsp_ready, active_set};
    end
    if (sel_clip_base) begin
      read_data[14:0] = clip_base;
    end
    if (sel_lambda_max) begin
      read_data[14:0] = lambda_max;
    end
    if (sel_peak_limit) begin
      read_data[15:0] = peak_limit;
    end
    if (sel_mu_shift) begin
      read_data[3:0] = mu_shift;
    end
    if (sel_coef) begin
      case (word_index[1:0])
        2'd0:    read_data[11:0] = coef0;
        2'd1:    read_data[11:0] = coef1;
        2'd2:    read_data[11:0] = coef2;
        default: read_data[11:0] = coef3;
      endcase
    end
    if (sel_release) begin
      read_data = RELEASE_ID;
    end
  end

  // Control words
  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl_mute   <= 1'b1;
      ctrl_bypass <= 1'b1;
      clip_base   <= 15'd8191;
      lambda_max  <= 15'd0;
      peak_limit  <= 16'd65535;
      mu_shift    <= 4'd4;
      coef0       <= 12'd1024;
      coef1       <= 12'd0;
      coef2       <= 12'd0;
      coef3       <= 12'd0;
    end else if (write_start) begin
      if (sel_ctrl) begin
        ctrl_mute   <= pwdata[0];
        ctrl_bypass <= pwdata[1];
      end
      if (sel_clip_base) begin
        clip_base <= pwdata[14:0];
      end
      if (sel_lambda_max) begin
        lambda_max <= pwdata[14:0];
      end
      if (sel_peak_limit) begin
        peak_limit <= pwdata[15:0];
      end
      if (sel_mu_shift) begin
        mu_shift <= pwdata[3:0];
      end
      if (sel_coef && word_index[1:0] == 2'd0) begin
        coef0 <= pwdata[11:0];
      end
      if (sel_coef && word_index[1:0] == 2'd1) begin
        coef1 <= pwdata[11:0];
      end
      if (sel_coef && word_index[1:0] == 2'd2) begin
        coef2 <= pwdata[11:0];
      end
      if (sel_coef && word_index[1:0] == 2'd3) begin
        coef3 <= pwdata[11:0];
      end
    end
  end

  // Link to the dsp side
  always_ff @(posedge pclk) begin
    if (prst) begin
      link_state <= LINK_DOWN;
      reset_seen <= 1'b0;
      dirty      <= 1'b0;
    end else begin
      case (link_state)
        LINK_RELOAD: begin
          if (!alive_p) begin
            link_state <= LINK_DOWN;
          end else if (hs_done && !dirty && !(write_start && sel_control_word)) begin
            link_state <= LINK_READY;
          end
        end
        LINK_READY: begin
          if (!alive_p) begin
            link_state <= LINK_DOWN;
          end
        end
        default: begin
          if (alive_p) begin
            link_state <= LINK_RELOAD;
          end
        end
      endcase

      // Note a dsp reset seen from the ready or reloading link
      if (link_state != LINK_DOWN && !alive_p) begin
        reset_seen <= 1'b1;
      end else if (write_start && sel_status && pwdata[2]) begin
        reset_seen <= 1'b0;
      end

      // Mark a reload as stale when a word changes under it
      if (write_start && sel_control_word && !dsp_ready) begin
        dirty <= 1'b1;
      end else if (link_start) begin
        dirty <= 1'b0;
      end
    end
  end

  // Set the FIFO slip bits on each new request
  always_ff @(posedge pclk) begin
    if (prst) begin
      slip_seen <= '0;
      fifo_slip <= '0;
    end else begin
      slip_seen <= slip_ack;
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if (slip_ack[bit_index] && !slip_seen[bit_index]) begin
          fifo_slip[bit_index] <= 1'b1;
        end else if (write_start && sel_status && pwdata[4 + bit_index]) begin
          fifo_slip[bit_index] <= 1'b0;
        end
      end
    end
  end

  // Request and held data
  always_ff @(posedge pclk) begin
    if (prst) begin
      req      <= 1'b0;
      hold_cmd <= CMD_LOAD;
    end else if (!alive_p || hs_done) begin
      req <= 1'b0;
    end else if (link_start || bus_start) begin
      req      <= 1'b1;
      hold_cmd <= link_start ? CMD_LOAD : bus_cmd;
    end
  end

  always_ff @(posedge pclk) begin
    if (link_start || bus_start) begin
      hold_mute       <= ctrl_mute;
      hold_bypass     <= ctrl_bypass;
      hold_active     <= active_set;
      hold_clip_base  <= clip_base;
      hold_lambda_max <= lambda_max;
      hold_peak_limit <= peak_limit;
      hold_mu_shift   <= mu_shift;
      hold_coef0      <= coef0;
      hold_coef1      <= coef1;
      hold_coef2      <= coef2;
      hold_coef3      <= coef3;
      hold_tap_addr   <= paddr[8:2];
      hold_tap_data   <= {pwdata[29:16], pwdata[13:0]};
    end
  end

  // Bus transfers
  always_ff @(posedge pclk) begin
    if (prst) begin
      bus_state  <= BUS_IDLE;
      bus_cmd    <= CMD_LOAD;
      active_set <= 1'b0;
      pready     <= 1'b0;
      pslverr    <= 1'b0;
      prdata     <= '0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (psel) begin
            bus_state <= BUS_DONE;
            pready    <= 1'b1;
            pslverr   <= !sel_valid;
            prdata    <= pwrite ? 32'd0 : read_data;
            if (pwrite && dsp_ready) begin
              if (sel_control_word) begin
                bus_state <= BUS_WAIT;
                bus_cmd   <= CMD_LOAD;
                pready    <= 1'b0;
              end
              if (sel_tap) begin
                bus_state <= BUS_WAIT;
                bus_cmd   <= CMD_TAP;
                pready    <= 1'b0;
              end
              if (sel_swap && pwdata[0]) begin
                bus_state <= BUS_WAIT;
                bus_cmd   <= CMD_SWAP;
                pready    <= 1'b0;
              end
            end
            if (pwrite && !dsp_ready && (sel_tap || (sel_swap && pwdata[0]))) begin
              pslverr <= 1'b1;
            end
          end
        end
        BUS_WAIT: begin
          if (!alive_p) begin
            bus_state <= BUS_DONE;
            pready    <= 1'b1;
            pslverr   <= bus_cmd != CMD_LOAD;
          end else if (hs_done) begin
            bus_state <= BUS_DONE;
            pready    <= 1'b1;
            if (bus_cmd == CMD_SWAP) begin
              active_set <= !active_set;
            end
          end
        end
        default: begin
          if (penable) begin
            bus_state <= BUS_IDLE;
            pready    <= 1'b0;
            pslverr   <= 1'b0;
            prdata    <= '0;
          end
        end
      endcase
    end
  end

endmodule
