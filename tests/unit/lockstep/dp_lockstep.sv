// Lockstep comparison of the 2.0 datapath units with their 1.1 units
module dp_lockstep #(parameter int POINTS = 64);

  logic clk = 1'b0;
  logic rst, rst_aon;
  longint cycles = 0;
  int errors = 0;
  int errors_eq = 0;
  int errors_clip = 0;
  int errors_rchk = 0;
  int mode;

  function automatic logic [31:0] pick(input int bits);
    // Full range, a limit or a value next to one
    int choice;
    logic [31:0] top;
    choice = $urandom_range(0, 9);
    top = (32'd1 << (bits - 1)) - 1;
    case (choice)
      0: pick = top;
      1: pick = ~top;
      2: pick = top - 1;
      3: pick = ~top + 1;
      4: pick = '0;
      5: pick = '1;
      default: pick = $urandom();
    endcase
  endfunction

  // Equalizer
  logic eq_in_valid, eq_in_first, eq_bypass, eq_act, eq_tap_req, eq_tap_set;
  logic [6:0] eq_tap_addr;
  logic [27:0] eq_tap_data;
  logic signed [23:0] eq_in [4];
  logic [101:0] eq_out_ref, eq_out_new;

  txeq_eq_ref #(.FFT_POINTS(POINTS)) u_eq_ref (
    .clk, .rst, .rst_aon, .in_valid(eq_in_valid), .in_first(eq_in_first),
    .in_re0(eq_in[0]), .in_im0(eq_in[1]), .in_re1(eq_in[2]), .in_im1(eq_in[3]),
    .bypass(eq_bypass), .act_set_next(eq_act), .busy(eq_out_ref[0]), .boundary(eq_out_ref[1]),
    .tap_req(eq_tap_req), .tap_addr(eq_tap_addr), .tap_data(eq_tap_data), .tap_done(eq_out_ref[2]),
    .tap_set(eq_tap_set), .out_valid(eq_out_ref[3]), .out_first(eq_out_ref[4]),
    .out_re0(eq_out_ref[28:5]), .out_im0(eq_out_ref[52:29]), .out_re1(eq_out_ref[76:53]), .out_im1(eq_out_ref[100:77])
  );
  txeq_eq #(.FFT_POINTS(POINTS)) u_eq_new (
    .clk, .rst, .rst_aon, .in_valid(eq_in_valid), .in_first(eq_in_first),
    .in_re0(eq_in[0]), .in_im0(eq_in[1]), .in_re1(eq_in[2]), .in_im1(eq_in[3]),
    .bypass(eq_bypass), .act_set_next(eq_act), .busy(eq_out_new[0]), .boundary(eq_out_new[1]),
    .tap_req(eq_tap_req), .tap_addr(eq_tap_addr), .tap_data(eq_tap_data), .tap_done(eq_out_new[2]),
    .tap_set(eq_tap_set), .out_valid(eq_out_new[3]), .out_first(eq_out_new[4]),
    .out_re0(eq_out_new[28:5]), .out_im0(eq_out_new[52:29]), .out_re1(eq_out_new[76:53]), .out_im1(eq_out_new[100:77])
  );
  assign eq_out_ref[101] = 1'b0;
  assign eq_out_new[101] = 1'b0;

  // Clipper
  logic cl_in_valid, cl_in_first;
  logic signed [15:0] cl_re, cl_im;
  logic [14:0] cl_thr;
  logic [59:0] cl_out_ref, cl_out_new;

  txeq_clip_ref u_clip_ref (
    .clk, .rst, .in_valid(cl_in_valid), .in_first(cl_in_first), .in_re(cl_re), .in_im(cl_im), .thr(cl_thr),
    .out_valid(cl_out_ref[0]), .out_data(cl_out_ref[24:1]), .yc_valid(cl_out_ref[25]), .yc_first(cl_out_ref[26]),
    .yc_re(cl_out_ref[42:27]), .yc_im(cl_out_ref[58:43])
  );
  txeq_clip u_clip_new (
    .clk, .rst, .in_valid(cl_in_valid), .in_first(cl_in_first), .in_re(cl_re), .in_im(cl_im), .thr(cl_thr),
    .out_valid(cl_out_new[0]), .out_data(cl_out_new[24:1]), .yc_valid(cl_out_new[25]), .yc_first(cl_out_new[26]),
    .yc_re(cl_out_new[42:27]), .yc_im(cl_out_new[58:43])
  );
  assign cl_out_ref[59] = 1'b0;
  assign cl_out_new[59] = 1'b0;

  // Recheck
  logic rc_in_valid, rc_in_first, rc_clip_first;
  logic signed [15:0] rc_re, rc_im;
  logic signed [11:0] rc_coef [4];
  logic [14:0] rc_base, rc_lmax;
  logic [15:0] rc_plimit;
  logic [3:0] rc_mu;
  logic [14:0] rc_thr_ref, rc_thr_new;

  txeq_rchk_ref u_rchk_ref (
    .clk, .rst, .in_valid(rc_in_valid), .in_first(rc_in_first), .in_re(rc_re), .in_im(rc_im),
    .clip_first(rc_clip_first), .coef0(rc_coef[0]), .coef1(rc_coef[1]), .coef2(rc_coef[2]), .coef3(rc_coef[3]),
    .clip_base(rc_base), .lambda_max(rc_lmax), .peak_limit(rc_plimit), .mu_shift(rc_mu), .thr(rc_thr_ref)
  );
  txeq_rchk u_rchk_new (
    .clk, .rst, .in_valid(rc_in_valid), .in_first(rc_in_first), .in_re(rc_re), .in_im(rc_im),
    .clip_first(rc_clip_first), .coef0(rc_coef[0]), .coef1(rc_coef[1]), .coef2(rc_coef[2]), .coef3(rc_coef[3]),
    .clip_base(rc_base), .lambda_max(rc_lmax), .peak_limit(rc_plimit), .mu_shift(rc_mu), .thr(rc_thr_new)
  );

  // Rate buffer
  logic rb_in_valid, rb_in_first;
  logic signed [23:0] rb_re, rb_im;
  logic [33:0] rb_out_ref, rb_out_new;
  int errors_rbuf = 0;

  txeq_rbuf_ref #(.FFT_POINTS(POINTS)) u_rbuf_ref (
    .clk, .rst, .in_valid(rb_in_valid), .in_first(rb_in_first), .in_re1(rb_re), .in_im1(rb_im),
    .out_valid(rb_out_ref[0]), .out_first(rb_out_ref[1]), .out_re(rb_out_ref[17:2]), .out_im(rb_out_ref[33:18])
  );
  txeq_rbuf #(.FFT_POINTS(POINTS)) u_rbuf_new (
    .clk, .rst, .in_valid(rb_in_valid), .in_first(rb_in_first), .in_re1(rb_re), .in_im1(rb_im),
    .out_valid(rb_out_new[0]), .out_first(rb_out_new[1]), .out_re(rb_out_new[17:2]), .out_im(rb_out_new[33:18])
  );

  // Also compare the internal sums that the outputs only see after saturation
  int sat_eq, sat_rchk;

  always #1 clk = ~clk;

  task automatic drive();
    int density;
    density = (mode % 3 == 0) ? 100 : (mode % 3 == 1) ? 90 : 50;
    eq_in_valid = $urandom_range(0, 99) < density;
    eq_in_first = $urandom_range(0, 99) < 3;
    if ($urandom_range(0, 199) == 0) eq_bypass = $urandom();
    if ($urandom_range(0, 99) == 0) eq_act = $urandom();
    eq_tap_req = $urandom_range(0, 9) == 0;
    eq_tap_set = $urandom();
    eq_tap_addr = $urandom();
    eq_tap_data = {14'(pick(14)), 14'(pick(14))};
    for (int i = 0; i < 4; i++) begin
      eq_in[i] = (mode % 2 == 0) ? 24'(pick(24)) : 24'($urandom());
    end
    cl_in_valid = $urandom_range(0, 99) < density;
    cl_in_first = $urandom_range(0, 99) < 3;
    cl_re = (mode % 2 == 0) ? 16'(pick(16)) : 16'($urandom()) >>> $urandom_range(0, 8);
    cl_im = (mode % 2 == 0) ? 16'(pick(16)) : 16'($urandom()) >>> $urandom_range(0, 8);
    if ($urandom_range(0, 9) == 0) cl_thr = (mode % 2 == 0) ? 15'(pick(15)) : 15'($urandom());
    rb_in_valid = $urandom_range(0, 99) < density;
    rb_in_first = $urandom_range(0, 99) < 2;
    rb_re = (mode % 2 == 0) ? 24'(pick(24)) : 24'($urandom());
    rb_im = (mode % 2 == 0) ? 24'(pick(24)) : 24'($urandom());
    rc_in_valid = $urandom_range(0, 99) < density;
    rc_in_first = $urandom_range(0, 99) < 3;
    rc_clip_first = $urandom_range(0, 99) < 2;
    rc_re = (mode % 2 == 0) ? 16'(pick(16)) : 16'($urandom()) >>> $urandom_range(0, 8);
    rc_im = (mode % 2 == 0) ? 16'(pick(16)) : 16'($urandom()) >>> $urandom_range(0, 8);
    if ($urandom_range(0, 499) == 0) begin
      for (int i = 0; i < 4; i++) rc_coef[i] = (mode % 2 == 0) ? 12'(pick(12)) : 12'($urandom());
      rc_base = (mode % 2 == 0) ? 15'(pick(15)) : 15'($urandom());
      rc_lmax = 15'($urandom());
      rc_plimit = 16'($urandom());
      rc_mu = 4'($urandom());
    end
  endtask

  initial begin
    longint total;
    if (!$value$plusargs("cycles=%d", total)) total = 1000000;
    mode = 0;
    rst = 1'b1;
    rst_aon = 1'b1;
    eq_bypass = 1'b0;
    eq_act = 1'b0;
    cl_thr = 15'd32767;
    for (int i = 0; i < 4; i++) rc_coef[i] = 12'sd2047;
    rc_base = 15'd32767;
    rc_lmax = 15'd32767;
    rc_plimit = 16'd0;
    rc_mu = 4'd0;
    drive();
    repeat (20) @(negedge clk) drive();
    rst = 1'b0;
    rst_aon = 1'b0;
    for (longint n = 0; n < total; n++) begin
      @(negedge clk);
      if (n % 50000 == 0) begin
        mode = $urandom_range(0, 5);
        if (n % 200000 == 0) $display("dp_lockstep: %0d cycles, %0d differences, mode %0d", n, errors, mode);
      end
      if ($urandom_range(0, 99999) == 0) begin
        rst = 1'b1;
      end else if (rst && $urandom_range(0, 9) == 0) begin
        rst = 1'b0;
      end
      drive();
      cycles++;
    end
    $display("dp_lockstep: rchk sums beyond 16 bits %0d, eq outputs at a limit %0d", sat_rchk, sat_eq);
    $display("dp_lockstep: differences eq %0d, clip %0d, rchk %0d, rbuf %0d", errors_eq, errors_clip, errors_rchk, errors_rbuf);
    $display("dp_lockstep: %0d cycles compared, %0d differences", cycles, errors);
    $finish;
  end

  // Compare just before each rising edge
  always @(negedge clk) begin
    if (cycles > 0) begin
      if (eq_out_ref !== eq_out_new) begin
        errors++;
        errors_eq++;
        if (errors < 10) $display("dp_lockstep: eq differs at %0d: %h %h", cycles, eq_out_ref, eq_out_new);
      end
      if (cl_out_ref !== cl_out_new) begin
        errors++;
        errors_clip++;
        if (errors < 10) $display("dp_lockstep: clip differs at %0d: %h %h", cycles, cl_out_ref, cl_out_new);
      end
      if ({u_rchk_ref.acc_re, u_rchk_ref.acc_im, u_rchk_ref.power, u_rchk_ref.lambda}
          !== {u_rchk_new.acc_re, u_rchk_new.acc_im, u_rchk_new.power, u_rchk_new.lambda}) begin
        errors++;
        errors_rchk++;
        if (errors < 10) $display("dp_lockstep: rchk inside differs at %0d", cycles);
      end
      if (u_rchk_ref.acc_re > 20'sd32767 || u_rchk_ref.acc_re < -20'sd32768) sat_rchk++;
      if (u_eq_ref.out_re0 == 24'sh7fffff || u_eq_ref.out_re0 == 24'sh800000) sat_eq++;
      if (rb_out_ref !== rb_out_new) begin
        errors++;
        errors_rbuf++;
        if (errors < 10) $display("dp_lockstep: rbuf differs at %0d: %h %h", cycles, rb_out_ref, rb_out_new);
      end
      if (rc_thr_ref !== rc_thr_new) begin
        errors++;
        if (errors < 10) $display("dp_lockstep: rchk differs at %0d: %h %h", cycles, rc_thr_ref, rc_thr_new);
      end
    end
  end
endmodule
