// Inverse FFT unit testbench
`timescale 1ns / 1ps

module txeq_ifft_tb;

  parameter int FFT_POINTS = 128;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_BEATS = 4096;
  localparam int DRAIN_CYCLES = 256;
  localparam int HALF = FFT_POINTS / 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic signed [23:0] in_re0 = '0;
  logic signed [23:0] in_im0 = '0;
  logic signed [23:0] in_re1 = '0;
  logic signed [23:0] in_im1 = '0;
  logic out_valid;
  logic out_first;
  logic signed [23:0] out_re0;
  logic signed [23:0] out_im0;
  logic signed [23:0] out_re1;
  logic signed [23:0] out_im1;

  txeq_ifft #(
      .FFT_POINTS(FFT_POINTS)
  ) dut (
      .clk      (clk),
      .rst      (rst),
      .in_valid (in_valid),
      .in_first (in_first),
      .in_re0   (in_re0),
      .in_im0   (in_im0),
      .in_re1   (in_re1),
      .in_im1   (in_im1),
      .out_valid(out_valid),
      .out_first(out_first),
      .out_re0  (out_re0),
      .out_im0  (out_im0),
      .out_re1  (out_re1),
      .out_im1  (out_im1)
  );

  always #0.5 clk = ~clk;

  // Each line holds a control digit and four 24-bit fields
  logic [99:0] stimulus [0:MAX_CYCLES-1];
  logic [99:0] expected [0:MAX_BEATS-1];

  int cycle;
  int beat;
  int passed;
  int failed;
  int blocks;
  int latency;
  int first_cycles [$];
  string stimulus_file;
  string expected_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "missing +stimulus=FILE");
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "missing +expected=FILE");
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    $display("ifft tb: N=%0d, stimulus %s", FFT_POINTS, stimulus_file);

    cycle = 0;
    beat = 0;
    passed = 0;
    failed = 0;
    blocks = 0;
    latency = -1;

    // Check the outputs and drive the next line between clock edges
    forever begin
      @(negedge clk);
      check_output();
      if (stimulus[cycle][99:96] === 4'h8 || cycle == MAX_CYCLES - 1) begin
        drive('0);
        cycle++;
        break;
      end
      drive(stimulus[cycle]);
      cycle++;
    end

    // Let the pipeline drain
    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      check_output();
      drive('0);
      cycle++;
    end

    if (expected[beat][99:96] !== 4'h8) begin
      $display("ERROR: only %0d output beats arrived", beat);
      failed++;
    end
    $display("ifft tb: %0d blocks, latency %0d cycles", blocks, latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ifft tb: FAIL");
    end
    $display("ifft tb: PASS");
    $finish;
  end

  task automatic drive(input logic [99:0] line);
    rst = line[96];
    in_valid = line[97];
    in_first = line[98];
    in_re0 = line[95:72];
    in_im0 = line[71:48];
    in_re1 = line[47:24];
    in_im1 = line[23:0];
    if (line[97] && line[98]) begin
      first_cycles.push_back(cycle);
    end
    if (line[96]) begin
      first_cycles.delete();
    end
  endtask

  // Compare one output beat with the next expected line
  task automatic check_output();
    logic [99:0] want;
    logic [99:0] got;
    int measured;
    if (!out_valid) begin
      return;
    end
    want = expected[beat];
    got = {3'b000, out_first, out_re0, out_im0, out_re1, out_im1};
    if (want[99:96] === 4'h8 || beat == MAX_BEATS - 1) begin
      $display("ERROR: output beat %0d at cycle %0d was not expected", beat, cycle);
      failed++;
      return;
    end
    if (out_first) begin
      measured = cycle - first_cycles.pop_front();
      if (latency >= 0 && measured != latency) begin
        $display("ERROR: block %0d latency %0d, earlier blocks %0d", blocks, measured, latency);
        failed++;
      end
      latency = measured;
      blocks++;
    end
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("ERROR: beat %0d (block %0d, offset %0d) got %h want %h", beat, blocks - 1, beat % HALF, got, want);
      end
    end
    beat++;
  endtask

endmodule
