// DAC FIFO testbench

module txeq_dfifo_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int WRITE_HALF = 444;
  localparam int EVENTS_PER_KIND = 16;

  logic wclk = 1'b0;
  logic rclk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic dac_rst_n = 1'b0;
  logic flush = 1'b1;
  logic w_valid = 1'b0;
  logic [23:0] w_data = '0;
  logic [11:0] dac_i;
  logic [11:0] dac_q;
  logic dac_valid;

  int read_half;
  int read_phase;
  int errors = 0;
  int outputs = 0;
  int runs = 0;

  // Clocks at the same rate, the read clock slightly slow so phases sweep
  initial begin
    if (!$value$plusargs("read_phase=%d", read_phase)) begin
      read_phase = 137;
    end
    read_half = WRITE_HALF;
    forever #(WRITE_HALF) wclk = ~wclk;
  end

  initial begin
    #(read_phase);
    forever begin
      #(read_half) rclk = ~rclk;
      #(read_half + 1) rclk = ~rclk;
    end
  end

  // Reset synchronizers as in the top level
  logic wrst_n_sync;
  logic rrst_n_sync;
  logic rrst_in_w_n;
  logic wrst_in_r_n;

  txeq_reset_sync u_wrst (.clk(wclk), .rst_n_in(dsp_rst_n), .test_mode(1'b0), .rst_n_out(wrst_n_sync));
  txeq_reset_sync u_rrst (.clk(rclk), .rst_n_in(dac_rst_n), .test_mode(1'b0), .rst_n_out(rrst_n_sync));
  txeq_reset_sync u_rrst_in_w (.clk(wclk), .rst_n_in(dac_rst_n), .test_mode(1'b0), .rst_n_out(rrst_in_w_n));
  txeq_reset_sync u_wrst_in_r (.clk(rclk), .rst_n_in(dsp_rst_n), .test_mode(1'b0), .rst_n_out(wrst_in_r_n));

  txeq_dfifo dut (
    .wclk      (wclk),
    .wrst      (~wrst_n_sync),
    .flush     (flush),
    .rrst_in_w (~rrst_in_w_n),
    .w_valid   (w_valid),
    .w_data    (w_data),
    .rclk      (rclk),
    .rrst      (~rrst_n_sync),
    .wrst_in_r (~wrst_in_r_n),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .dac_valid (dac_valid)
  );

  // Record every accepted word with its write time
  longint write_time [int];
  int epoch = 0;
  int epoch_of [int];
  logic wr_clear_seen = 1'b0;

  always @(posedge wclk) begin
    if (w_valid && !dut.wr_clear) begin
      write_time[int'(w_data)] = $time;
      epoch_of[int'(w_data)] = epoch;
    end
    if (dut.wr_clear && !wr_clear_seen) begin
      epoch++;
    end
    wr_clear_seen <= dut.wr_clear;
  end

  // Check every DAC word
  int last_value = -1;
  int last_epoch = 0;
  logic last_valid = 1'b0;
  logic reset_was_low = 1'b0;

  always @(posedge rclk) begin
    int value;
    value = int'({dac_q, dac_i});
    if (dac_valid && reset_was_low && (!dsp_rst_n || !dac_rst_n)) begin
      $error("dac_valid high during reset at %0t", $time);
      errors++;
    end
    if (!dac_valid && value != 0) begin
      $error("nonzero DAC word without dac_valid at %0t", $time);
      errors++;
    end
    if (dac_valid) begin
      outputs++;
      if (!write_time.exists(value)) begin
        $error("word %0d was never accepted (at %0t)", value, $time);
        errors++;
      end else begin
        if (value <= last_value) begin
          $error("word %0d replayed after %0d at %0t", value, last_value, $time);
          errors++;
        end
        if (last_valid && value != last_value + 1) begin
          $error("gap inside a run, %0d after %0d at %0t", value, last_value, $time);
          errors++;
        end
        if (!last_valid && value != last_value + 1 && epoch_of[value] == last_epoch) begin
          $error("word %0d lost without a flush (last %0d) at %0t", value, last_value, $time);
          errors++;
        end
        if (!last_valid) begin
          runs++;
          if (!write_time.exists(value + 3) || write_time[value + 3] > $time - 2 * WRITE_HALF) begin
            $error("run started at %0d before four words were held at %0t", value, $time);
            errors++;
          end
        end
        last_value = value;
        last_epoch = epoch_of[value];
      end
    end
    last_valid = dac_valid;
    reset_was_low = !dsp_rst_n || !dac_rst_n;
  end

  // Writer: bursts of counted words with gaps
  logic writing = 1'b0;
  int burst_left = 0;
  int gap_left = 0;

  always @(posedge wclk) begin
    w_data  <= w_data + 24'(w_valid);
    w_valid <= 1'b0;
    if (writing) begin
      if (burst_left > 0) begin
        w_valid <= 1'b1;
        burst_left--;
      end else if (gap_left > 0) begin
        gap_left--;
      end else begin
        burst_left = 40 + $urandom_range(0, 200);
        gap_left   = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 80);
      end
    end
  end

  // Apply one disturbance at a given write pointer
  bit phase_seen [4][16];

  task automatic disturb(input int kind, input int phase);
    int start;
    start = int'(w_data);
    while (int'(w_data) < start + 20 || dut.wptr != 4'(phase) || dut.wr_clear) begin
      @(posedge wclk);
    end
    phase_seen[kind][dut.wptr] = 1'b1;
    case (kind)
      0: begin
        dsp_rst_n = 1'b0;
        #100ns;
        dsp_rst_n = 1'b1;
      end
      1: begin
        dac_rst_n = 1'b0;
        #100ns;
        dac_rst_n = 1'b1;
      end
      2: begin
        @(posedge wclk);
        flush <= 1'b1;
        repeat (3 + phase % 5) @(posedge wclk);
        flush <= 1'b0;
      end
      default: begin
        @(posedge wclk);
        flush <= 1'b1;
        @(posedge wclk);
        flush <= 1'b0;
        while (dut.wr_clear) begin
          @(posedge wclk);
        end
        repeat (phase % 8) @(posedge wclk);
        flush <= 1'b1;
        @(posedge wclk);
        flush <= 1'b0;
      end
    endcase
  endtask

  initial begin
    int kind_outputs;
    #200ns;
    dsp_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    repeat (5) @(posedge wclk);
    flush <= 1'b0;
    writing = 1'b1;

    for (int kind = 0; kind < 4; kind++) begin
      case (kind)
        0:       $display("dfifo: dsp reset at every write pointer");
        1:       $display("dfifo: dac reset at every write pointer");
        2:       $display("dfifo: flush at every write pointer");
        default: $display("dfifo: flush again just after a flush");
      endcase
      for (int phase = 0; phase < EVENTS_PER_KIND; phase++) begin
        kind_outputs = outputs;
        disturb(kind, phase);
        #300ns;
        if (outputs == kind_outputs) begin
          $error("no output after disturbance %0d of kind %0d", phase, kind);
          errors++;
        end
      end
      for (int phase = 0; phase < 16; phase++) begin
        if (!phase_seen[kind][phase]) begin
          $display("dfifo: kind %0d never hit write pointer %0d", kind, phase);
          errors++;
        end
      end
    end

    // Both resets together while words are in flight
    $display("dfifo: both resets together");
    dsp_rst_n = 1'b0;
    #20ns;
    dac_rst_n = 1'b0;
    #100ns;
    dac_rst_n = 1'b1;
    #30ns;
    dsp_rst_n = 1'b1;
    #600ns;

    $display("dfifo: %0d words in %0d runs, %0d errors", outputs, runs, errors);
    if (errors == 0 && outputs > 1000) begin
      $display("DFIFO PASS");
    end else begin
      $error("DFIFO FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $error("DFIFO FAIL: watchdog");
    $finish;
  end

endmodule
