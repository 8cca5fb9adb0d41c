// Equalizer testbench

`timescale 1ns / 1ps

module tb_eq;

  parameter int FFT_POINTS = 128;

  localparam int DEPTH = 1 << 16;

  logic        clk = 1'b0;
  logic        rst;
  logic        rst_aon;
  logic        in_valid;
  logic        in_first;
  logic [23:0] in_re0;
  logic [23:0] in_im0;
  logic [23:0] in_re1;
  logic [23:0] in_im1;
  logic        bypass;
  logic        act_set_next;
  logic        busy;
  logic        boundary;
  logic        tap_req = 1'b0;
  logic [6:0]  tap_addr;
  logic [27:0] tap_data;
  logic        tap_done;
  logic        tap_set;
  logic        out_valid;
  logic        out_first;
  logic [23:0] out_re0;
  logic [23:0] out_im0;
  logic [23:0] out_re1;
  logic [23:0] out_im1;

  txeq_eq #(
    .FFT_POINTS (FFT_POINTS)
  ) u_dut (
    .clk          (clk),
    .rst          (rst),
    .rst_aon      (rst_aon),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_re0       (in_re0),
    .in_im0       (in_im0),
    .in_re1       (in_re1),
    .in_im1       (in_im1),
    .bypass       (bypass),
    .act_set_next (act_set_next),
    .busy         (busy),
    .boundary     (boundary),
    .tap_req      (tap_req),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_done     (tap_done),
    .tap_set      (tap_set),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_re0      (out_re0),
    .out_im0      (out_im0),
    .out_re1      (out_re1),
    .out_im1      (out_im1)
  );

  always #5 clk = ~clk;

  logic [101:0] stim [DEPTH];
  logic [99:0]  expected [DEPTH];
  logic [59:0]  taps [DEPTH];
  logic [31:0]  length [1];
  logic [31:0]  tap_count [1];

  // Serve the tap writes as the register side does
  // tap_req is held until tap_done and dropped on the next edge.
  int now = 0;
  int tap_next = 0;

  always @(posedge clk) begin
    if (tap_req) begin
      if (tap_done) begin
        tap_req <= 1'b0;
        tap_next <= tap_next + 1;
      end
    end else if (tap_next < int'(tap_count[0]) && int'(taps[tap_next][59:36]) <= now && !rst_aon) begin
      tap_req <= 1'b1;
      tap_set <= taps[tap_next][35];
      tap_addr <= taps[tap_next][34:28];
      tap_data <= taps[tap_next][27:0];
    end
  end

  initial begin
    string dir;
    int errors;
    int beats;
    int blocks;
    int dones;
    logic [99:0] want;
    logic [99:0] seen;
    logic [1:0]  reads;
    logic [1:0]  writes;

    errors = 0;
    beats = 0;
    blocks = 0;
    dones = 0;
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "tb_eq: no +dir=FOLDER with the vectors");
    end
    length[0] = 0;
    tap_count[0] = 0;
    $readmemh({dir, "/length.hex"}, length);
    $readmemh({dir, "/tap_count.hex"}, tap_count);
    $readmemh({dir, "/stim.hex"}, stim);
    $readmemh({dir, "/expect.hex"}, expected);
    $readmemh({dir, "/taps.hex"}, taps);
    if (length[0] == 0 || length[0] > DEPTH || tap_count[0] == 0) begin
      $fatal(1, "tb_eq: bad vector lengths in %s", dir);
    end
    $display("tb_eq: %0d points, %0d cycles, %0d tap writes from %s", FFT_POINTS, length[0],
             tap_count[0], dir);

    @(posedge clk);
    #1;
    for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
      now = cycle;
      {rst, rst_aon, in_valid, in_first, bypass, act_set_next, in_re0, in_im0, in_re1, in_im1} = stim[cycle];
      @(negedge clk);
      want = expected[cycle];
      seen = {out_valid, out_first, busy, boundary, out_re0, out_im0, out_re1, out_im1};
      if (want[99]) begin
        beats++;
        if (want[98]) begin
          blocks++;
        end
      end
      // Skip cycle 0, before the first reset edge has cleared the outputs
      if (cycle > 0 && (seen[99:96] !== want[99:96] || (want[99] && seen !== want))) begin
        errors++;
        if (errors <= 10) begin
          $display("tb_eq: cycle %0d: got %h, expected %h", cycle, seen, want);
        end
      end

      // Check the tap port and that no set is read and written at once
      if (tap_done) begin
        dones++;
        if (!tap_req) begin
          errors++;
          $display("tb_eq: cycle %0d: tap_done without a request", cycle);
        end
      end
      for (int set = 0; set < 2; set++) begin
        reads[set] = (u_dut.ram_ce[2*set] & ~u_dut.ram_we[2*set]) | (u_dut.ram_ce[2*set+1] & ~u_dut.ram_we[2*set+1]);
        writes[set] = u_dut.ram_we[2*set] | u_dut.ram_we[2*set+1];
      end
      if ((reads & writes) != 2'b00) begin
        errors++;
        $display("tb_eq: cycle %0d: a tap set is read and written in one cycle", cycle);
      end

      if (cycle % 1000 == 999) begin
        $display("tb_eq: cycle %0d, %0d blocks checked, %0d tap writes done, %0d errors", cycle + 1,
                 blocks, dones, errors);
      end
      @(posedge clk);
      #1;
    end

    if (dones != int'(tap_count[0]) || tap_next != int'(tap_count[0])) begin
      errors++;
      $display("tb_eq: %0d of %0d tap writes done", dones, tap_count[0]);
    end
    $display("tb_eq: %0d blocks, %0d beats, %0d tap writes checked, %0d errors", blocks, beats, dones,
             errors);
    if (errors != 0 || beats == 0) begin
      $fatal(1, "tb_eq: FAILED");
    end
    $display("tb_eq: PASSED");
    $finish;
  end

endmodule
