// Register receiver on dsp_clk

module txeq_regs_dsp (
  input  logic        clk,
  input  logic        rst,

  // Crossing from the APB side
  input  logic        req,
  input  logic [1:0]  hold_cmd,
  input  logic        hold_mute,
  input  logic        hold_bypass,
  input  logic        hold_active,
  input  logic [14:0] hold_clip_base,
  input  logic [14:0] hold_lambda_max,
  input  logic [15:0] hold_peak_limit,
  input  logic [3:0]  hold_mu_shift,
  input  logic [11:0] hold_coef0,
  input  logic [11:0] hold_coef1,
  input  logic [11:0] hold_coef2,
  input  logic [11:0] hold_coef3,
  input  logic [6:0]  hold_tap_addr,
  input  logic [27:0] hold_tap_data,
  output logic        ack,
  output logic        muted,

  // Mute sequencing
  output logic        dp_rst,
  output logic        unit_clock_en,

  // Equalizer set control and tap port
  output logic        eq_bypass,
  output logic        act_set_next,
  input  logic        eq_busy,
  input  logic        eq_boundary,
  output logic        tap_req,
  output logic [6:0]  tap_addr,
  output logic [27:0] tap_data,
  input  logic        tap_done,
  output logic        tap_set,

  // Peak limiter settings
  output logic [14:0] clip_base,
  output logic [14:0] lambda_max,
  output logic [15:0] peak_limit,
  output logic [3:0]  mu_shift,
  output logic [11:0] coef0,
  output logic [11:0] coef1,
  output logic [11:0] coef2,
  output logic [11:0] coef3
);

  localparam logic [1:0] CMD_LOAD = 2'd0;
  localparam logic [1:0] CMD_TAP  = 2'd1;

  typedef enum logic [1:0] {
    EXEC_IDLE,
    EXEC_TAP,
    EXEC_SWAP,
    EXEC_ACK
  } exec_state_t;

  typedef enum logic [1:0] {
    MUTE_HOLD,
    MUTE_OPENING,
    MUTE_RUN,
    MUTE_CLOSING
  } mute_state_t;

  logic        req_d;
  exec_state_t exec_state;
  mute_state_t mute_state;
  logic [1:0]  mute_count;
  logic        mute;
  logic        active;
  logic        swap_apply;

  txeq_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_d)
  );

  // Apply a pending swap between blocks
  assign swap_apply   = exec_state == EXEC_SWAP && (!eq_busy || eq_boundary || dp_rst);
  assign act_set_next = active ^ swap_apply;
  assign tap_set      = ~active;

  // Execute requests
  always_ff @(posedge clk) begin
    if (rst) begin
      exec_state <= EXEC_IDLE;
      ack        <= 1'b0;
      tap_req    <= 1'b0;
      mute       <= 1'b1;
      eq_bypass  <= 1'b1;
      active     <= 1'b0;
      clip_base  <= 15'd8191;
      lambda_max <= 15'd0;
      peak_limit <= 16'd65535;
      mu_shift   <= 4'd4;
      coef0      <= 12'd1024;
      coef1      <= 12'd0;
      coef2      <= 12'd0;
      coef3      <= 12'd0;
    end else begin
      case (exec_state)
        EXEC_IDLE: begin
          if (req_d) begin
            case (hold_cmd)
              CMD_LOAD: begin
                mute       <= hold_mute;
                eq_bypass  <= hold_bypass;
                active     <= hold_active;
                clip_base  <= hold_clip_base;
                lambda_max <= hold_lambda_max;
                peak_limit <= hold_peak_limit;
                mu_shift   <= hold_mu_shift;
                coef0      <= hold_coef0;
                coef1      <= hold_coef1;
                coef2      <= hold_coef2;
                coef3      <= hold_coef3;
                ack        <= 1'b1;
                exec_state <= EXEC_ACK;
              end
              CMD_TAP: begin
                tap_req    <= 1'b1;
                exec_state <= EXEC_TAP;
              end
              default: begin
                exec_state <= EXEC_SWAP;
              end
            endcase
          end
        end
        EXEC_TAP: begin
          if (tap_done) begin
            tap_req    <= 1'b0;
            ack        <= 1'b1;
            exec_state <= EXEC_ACK;
          end
        end
        EXEC_SWAP: begin
          if (swap_apply) begin
            active     <= !active;
            ack        <= 1'b1;
            exec_state <= EXEC_ACK;
          end
        end
        default: begin
          if (!req_d) begin
            ack        <= 1'b0;
            exec_state <= EXEC_IDLE;
          end
        end
      endcase
    end
  end

  // Take the tap word with its request
  always_ff @(posedge clk) begin
    if (exec_state == EXEC_IDLE && req_d) begin
      tap_addr <= hold_tap_addr;
      tap_data <= hold_tap_data;
    end
  end

  // Sequence mute and unmute
  // The gates stay open through a dsp reset and close as after a mute, so
  // every unit is clocked in reset however it powered up.
  always_ff @(posedge clk) begin
    if (rst) begin
      mute_state    <= MUTE_CLOSING;
      mute_count    <= '0;
      dp_rst        <= 1'b1;
      unit_clock_en <= 1'b1;
    end else begin
      case (mute_state)
        MUTE_HOLD: begin
          if (!mute) begin
            unit_clock_en <= 1'b1;
            mute_count    <= '0;
            mute_state    <= MUTE_OPENING;
          end
        end
        MUTE_OPENING: begin
          mute_count <= mute_count + 2'd1;
          if (mute) begin
            mute_count <= '0;
            mute_state <= MUTE_CLOSING;
          end else if (mute_count == 2'd1) begin
            dp_rst     <= 1'b0;
            mute_state <= MUTE_RUN;
          end
        end
        MUTE_RUN: begin
          if (mute) begin
            dp_rst     <= 1'b1;
            mute_count <= '0;
            mute_state <= MUTE_CLOSING;
          end
        end
        default: begin
          mute_count <= mute_count + 2'd1;
          if (!mute) begin
            mute_count <= '0;
            mute_state <= MUTE_OPENING;
          end else if (mute_count == 2'd3) begin
            unit_clock_en <= 1'b0;
            mute_state    <= MUTE_HOLD;
          end
        end
      endcase
    end
  end

  assign muted = dp_rst;

endmodule
