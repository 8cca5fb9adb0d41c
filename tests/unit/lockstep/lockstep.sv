// Lockstep comparison of a 2.0 unit with its 1.1 unit
module lockstep #(
    parameter int FFT_POINTS = 64,
    parameter int INVERSE = 0,
    parameter int CYCLES = 200000
);
  localparam int IN_BITS = INVERSE ? 24 : 12;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic signed [IN_BITS-1:0] in_lane [4];
  logic [101:0] out_new;
  logic [101:0] out_old;

  if (INVERSE) begin : inverse
    txeq_ifft #(.FFT_POINTS(FFT_POINTS)) u_new (
        .clk, .rst, .in_valid, .in_first, .in_re0(in_lane[0]), .in_im0(in_lane[1]), .in_re1(in_lane[2]),
        .in_im1(in_lane[3]), .out_valid(out_new[101]), .out_first(out_new[100]), .out_re0(out_new[95:72]),
        .out_im0(out_new[71:48]), .out_re1(out_new[47:24]), .out_im1(out_new[23:0]));
    golden_ifft #(.FFT_POINTS(FFT_POINTS)) u_old (
        .clk, .rst, .in_valid, .in_first, .in_re0(in_lane[0]), .in_im0(in_lane[1]), .in_re1(in_lane[2]),
        .in_im1(in_lane[3]), .out_valid(out_old[101]), .out_first(out_old[100]), .out_re0(out_old[95:72]),
        .out_im0(out_old[71:48]), .out_re1(out_old[47:24]), .out_im1(out_old[23:0]));
  end else begin : forward
    txeq_fft #(.FFT_POINTS(FFT_POINTS)) u_new (
        .clk, .rst, .in_valid, .in_first, .in_re0(in_lane[0]), .in_im0(in_lane[1]), .in_re1(in_lane[2]),
        .in_im1(in_lane[3]), .out_valid(out_new[101]), .out_first(out_new[100]), .out_re0(out_new[95:72]),
        .out_im0(out_new[71:48]), .out_re1(out_new[47:24]), .out_im1(out_new[23:0]));
    golden_fft #(.FFT_POINTS(FFT_POINTS)) u_old (
        .clk, .rst, .in_valid, .in_first, .in_re0(in_lane[0]), .in_im0(in_lane[1]), .in_re1(in_lane[2]),
        .in_im1(in_lane[3]), .out_valid(out_old[101]), .out_first(out_old[100]), .out_re0(out_old[95:72]),
        .out_im0(out_old[71:48]), .out_re1(out_old[47:24]), .out_im1(out_old[23:0]));
  end
  assign out_new[99:96] = '0;
  assign out_old[99:96] = '0;

  always #1 clk = ~clk;

  int mismatches = 0;
  int compared = 0;
  int phase = 0;
  int style = 0;

  // Pick a lane value: full scale, near zero or uniform
  function automatic logic signed [IN_BITS-1:0] pick();
    int choice = $urandom_range(0, 9);
    if (choice < 3) return choice[0] ? {1'b0, {(IN_BITS-1){1'b1}}} : {1'b1, {(IN_BITS-1){1'b0}}};
    if (choice < 4) return IN_BITS'($signed($urandom_range(0, 6)) - 3);
    return IN_BITS'($urandom);
  endfunction

  initial begin
    $display("lockstep: %s N=%0d, %0d cycles", INVERSE ? "ifft" : "fft", FFT_POINTS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % 20000 == 0) style = $urandom_range(0, 3);
      rst <= (cycle < 4) || ($urandom_range(0, 49999) == 0);
      // Mostly whole frames on a grid, sometimes a first at any beat
      in_first <= (phase == 0) || (style == 3 && $urandom_range(0, 199) == 0);
      in_valid <= (style == 1) ? $urandom_range(0, 1) : 1'b1;
      phase = (phase + 1) % (FFT_POINTS / 2);
      for (int i = 0; i < 4; i++) in_lane[i] <= (style == 2) ? (i[0] ? {1'b1, {(IN_BITS-1){1'b0}}} : {1'b0, {(IN_BITS-1){1'b1}}}) : pick();
      if (cycle > 400) begin
        compared++;
        if (out_new !== out_old) begin
          mismatches++;
          if (mismatches <= 5) $display("lockstep: cycle %0d differs: new %h old %h", cycle, out_new, out_old);
        end
      end
      if (cycle % 50000 == 0 && cycle > 0) $display("lockstep: %0d cycles, %0d mismatches", cycle, mismatches);
    end
    $display("lockstep: %0d cycles compared, %0d mismatches: %s", compared, mismatches, mismatches ? "FAIL" : "PASS");
    $finish;
  end
endmodule

