// Clip and recheck pair lockstep

`timescale 1ps / 1ps

module clip_pair_tb #(
  parameter int POINTS = 64,
  parameter int EXTRA_DEPTH = 0
);

  localparam int H = POINTS / 2;
  localparam time HALF_PERIOD = 400;
  localparam time SETTLE = 100;
  localparam int REPORT_LIMIT = 10;
  localparam int MAX_TAKES = 4096;

  // The recheck settings change only after the last block has left both
  // pairs and its multiplier has been pushed, because the interface defines
  // no cycle for a change in flight.
  localparam int DRAIN = 9 + 6 + 4 + EXTRA_DEPTH + 8;
  localparam int EPOCH_GAP_FRAMES = (DRAIN + H - 1) / H + 1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(HALF_PERIOD) clk = ~clk;

  // Stimulus
  logic               in_valid = 1'b0;
  logic               in_first = 1'b0;
  logic signed [15:0] in_re = '0;
  logic signed [15:0] in_im = '0;
  logic signed [11:0] coef [4];
  logic [14:0]        clip_base;
  logic [14:0]        lambda_max;
  logic [15:0]        peak_limit;
  logic [3:0]         mu_shift;

  // Candidate pair, connected as in the top
  logic               cand_valid;
  logic [23:0]        cand_data;
  logic               cand_yc_valid;
  logic               cand_yc_first;
  logic signed [15:0] cand_yc_re;
  logic signed [15:0] cand_yc_im;
  logic [14:0]        cand_thr;

  txeq_clip u_clip (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .thr       (cand_thr),
    .out_valid (cand_valid),
    .out_data  (cand_data),
    .yc_valid  (cand_yc_valid),
    .yc_first  (cand_yc_first),
    .yc_re     (cand_yc_re),
    .yc_im     (cand_yc_im)
  );

  txeq_rchk u_rchk (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (cand_yc_valid),
    .in_first   (cand_yc_first),
    .in_re      (cand_yc_re),
    .in_im      (cand_yc_im),
    .clip_first (in_first),
    .coef0      (coef[0]),
    .coef1      (coef[1]),
    .coef2      (coef[2]),
    .coef3      (coef[3]),
    .clip_base  (clip_base),
    .lambda_max (lambda_max),
    .peak_limit (peak_limit),
    .mu_shift   (mu_shift),
    .thr        (cand_thr)
  );

  // Reference pair
  logic               ref_valid;
  logic [23:0]        ref_data;
  logic               ref_yc_valid;
  logic               ref_yc_first;
  logic signed [15:0] ref_yc_re;
  logic signed [15:0] ref_yc_im;
  logic [14:0]        ref_thr;

  txeq_clip_ref u_clip_ref (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .thr       (ref_thr),
    .out_valid (ref_valid),
    .out_data  (ref_data),
    .yc_valid  (ref_yc_valid),
    .yc_first  (ref_yc_first),
    .yc_re     (ref_yc_re),
    .yc_im     (ref_yc_im)
  );

  txeq_rchk_ref u_rchk_ref (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (ref_yc_valid),
    .in_first   (ref_yc_first),
    .in_re      (ref_yc_re),
    .in_im      (ref_yc_im),
    .clip_first (in_first),
    .coef0      (coef[0]),
    .coef1      (coef[1]),
    .coef2      (coef[2]),
    .coef3      (coef[3]),
    .clip_base  (clip_base),
    .lambda_max (lambda_max),
    .peak_limit (peak_limit),
    .mu_shift   (mu_shift),
    .thr        (ref_thr)
  );

  // Value pickers over the legal ranges
  function automatic logic signed [15:0] signed_pick(input int bits);
    int top;
    top = (1 << (bits - 1)) - 1;
    case ($urandom_range(0, 9))
      0: return 16'(top);
      1: return 16'(-top - 1);
      2: return 16'(top - 1);
      3: return 16'(-top);
      4: return '0;
      5: return '1;
      default: return 16'($signed(17'($urandom_range(0, 2 * top + 1)) - 17'(top + 1)));
    endcase
  endfunction

  function automatic logic [15:0] unsigned_pick(input int bits);
    int top;
    top = (1 << bits) - 1;
    case ($urandom_range(0, 9))
      0: return 16'(top);
      1: return '0;
      2: return 16'(1);
      3: return 16'(top - 1);
      4: return 16'(1 << (bits - 1));
      5: return 16'($urandom_range(0, 255));
      default: return 16'($urandom_range(0, top));
    endcase
  endfunction

  // Point of a block at the given loudness
  int loudness;

  function automatic logic signed [15:0] point_part();
    case (loudness)
      0: return 16'($signed(5'($urandom_range(0, 31))) >>> $urandom_range(0, 4));
      1: return 16'($signed(16'($urandom())) >>> $urandom_range(3, 8));
      default: return ($urandom_range(0, 3) == 0) ? signed_pick(16) : 16'($urandom());
    endcase
  endfunction

  // Delayed reference output
  logic [24:0] ref_line [EXTRA_DEPTH+1];

  initial begin
    for (int stage = 0; stage <= EXTRA_DEPTH; stage++) ref_line[stage] = '0;
  end

  // Counters
  longint cycle = 0;
  int     data_errors = 0;
  int     thr_errors = 0;
  int     schedule_errors = 0;
  int     words = 0;
  int     takes = 0;
  int     blocks_in_run = 0;
  int     restarts = 0;
  int     epochs = 0;
  int     clip_base_changes = 0;
  int     rises = 0;
  int     falls = 0;
  int     clamped_high = 0;
  int     clamped_low = 0;
  int     lambda_peak = 0;
  int     thresholds_seen [bit [14:0]];

  // Takes and pushes since the last restart
  longint take_cycle [MAX_TAKES];
  int     take_gap [MAX_TAKES];
  int     take_count = 0;
  longint push_cycle [MAX_TAKES];
  int     push_lambda [MAX_TAKES];
  int     push_count = 0;
  longint cand_push_cycle [MAX_TAKES];
  int     cand_push_count = 0;
  longint last_take = -1;

  // Distances from the push of lambda_b to the take of block b+2
  int tight_min = 1 << 30;
  int tight_max = -1;
  int tight_pairs = 0;
  int gap_min = 1 << 30;
  int gap_pairs = 0;
  int cand_min = 1 << 30;
  int cand_pairs = 0;

  function automatic void restart_lists();
    take_count = 0;
    push_count = 0;
    cand_push_count = 0;
    last_take = -1;
  endfunction

  // Check one cycle, just before the edge that takes the inputs
  function automatic void check();
    logic [24:0] expected;
    int          distance;
    int          lambda_b;
    logic [14:0] due;

    // Compare the data output with the reference's, EXTRA_DEPTH cycles late
    for (int stage = EXTRA_DEPTH; stage > 0; stage--) ref_line[stage] = ref_line[stage-1];
    ref_line[0] = {ref_valid, ref_data};
    expected = ref_line[EXTRA_DEPTH];
    if (cand_valid !== expected[24] || (expected[24] && cand_data !== expected[23:0])) begin
      data_errors++;
      if (data_errors <= REPORT_LIMIT) begin
        $display("clip_pair: cycle %0d: data %b %h, reference %0d cycles earlier %b %h", cycle, cand_valid,
                 cand_data, EXTRA_DEPTH, expected[24], expected[23:0]);
      end
    end
    if (expected[24]) words++;

    // A restart drops what the candidate still holds in its extra stages
    if (rst) begin
      for (int stage = 0; stage < EXTRA_DEPTH; stage++) ref_line[stage][24] = 1'b0;
    end

    // Record the pushes of the multiplier
    if (!rst && u_rchk_ref.push === 1'b1 && push_count < MAX_TAKES) begin
      push_cycle[push_count] = cycle;
      push_lambda[push_count] = int'(u_rchk_ref.lambda);
      push_count++;
    end
`ifdef CANDIDATE_PUSH
    if (!rst && u_rchk.`CANDIDATE_PUSH === 1'b1 && cand_push_count < MAX_TAKES) begin
      cand_push_cycle[cand_push_count] = cycle;
      cand_push_count++;
    end
`endif

    // Follow the multiplier's steps in the reference
    if (!rst && u_rchk_ref.update === 1'b1) begin
      if (u_rchk_ref.lambda_sum < 0) begin
        if (u_rchk_ref.lambda != 0) falls++;
        clamped_low++;
      end else if (u_rchk_ref.lambda_sum > 18'($unsigned(lambda_max))) begin
        if (lambda_max != 0) clamped_high++;
        if (u_rchk_ref.lambda < lambda_max) rises++;
      end else if (u_rchk_ref.lambda_sum[14:0] > u_rchk_ref.lambda) begin
        rises++;
      end else if (u_rchk_ref.lambda_sum[14:0] < u_rchk_ref.lambda) begin
        falls++;
      end
      if (int'(u_rchk_ref.lambda) > lambda_peak) lambda_peak = int'(u_rchk_ref.lambda);
    end

    // Compare the threshold that each pair takes at the block's first point
    if (!rst && in_valid && in_first) begin
      takes++;
      thresholds_seen[ref_thr] = 1'b1;
      if (cand_thr !== ref_thr) begin
        thr_errors++;
        if (thr_errors <= REPORT_LIMIT) begin
          $display("clip_pair: cycle %0d: block %0d of the run takes threshold %0d, reference %0d", cycle,
                   take_count, cand_thr, ref_thr);
        end
      end

      // Check the reference against the schedule T_(b+2) = max(CLIP_BASE - lambda_b, 0)
      if (take_count >= 2) begin
        if (take_count - 2 < push_count) begin
          lambda_b = push_lambda[take_count - 2];
          due = (int'(clip_base) > lambda_b) ? 15'(int'(clip_base) - lambda_b) : 15'd0;
        end else begin
          lambda_b = -1;
          due = 'x;
        end
        if (lambda_b < 0 || ref_thr !== due) begin
          schedule_errors++;
          if (schedule_errors <= REPORT_LIMIT) begin
            $display("clip_pair: cycle %0d: reference block %0d takes %0d, the schedule gives %0d", cycle,
                     take_count, ref_thr, due);
          end
        end else begin
          distance = int'(cycle - push_cycle[take_count - 2]);
          if (take_gap[take_count - 1] == H && cycle - last_take == H) begin
            tight_pairs++;
            if (distance < tight_min) tight_min = distance;
            if (distance > tight_max) tight_max = distance;
          end else begin
            gap_pairs++;
            if (distance < gap_min) gap_min = distance;
          end
        end
      end else if (ref_thr !== clip_base) begin
        schedule_errors++;
        if (schedule_errors <= REPORT_LIMIT) begin
          $display("clip_pair: cycle %0d: reference block %0d after a restart takes %0d, CLIP_BASE is %0d", cycle,
                   take_count, ref_thr, clip_base);
        end
      end
      if (take_count >= 2 && take_count - 2 < cand_push_count) begin
        cand_pairs++;
        if (int'(cycle - cand_push_cycle[take_count - 2]) < cand_min) begin
          cand_min = int'(cycle - cand_push_cycle[take_count - 2]);
        end
      end
      if (take_count < MAX_TAKES) begin
        take_cycle[take_count] = cycle;
        take_gap[take_count] = (last_take < 0) ? 0 : int'(cycle - last_take);
        take_count++;
      end
      last_take = cycle;
    end
    if (rst) restart_lists();
  endfunction

  // Drive one cycle on the falling edge and check it
  task automatic tick(input logic valid, input logic first);
    @(negedge clk);
    in_valid = valid;
    in_first = first;
    if (valid) begin
      in_re = point_part();
      in_im = point_part();
    end else begin
      in_re = 16'($urandom());
      in_im = 16'($urandom());
    end

    // Move CLIP_BASE at any cycle, as a control write can
    if ($urandom_range(0, 299) == 0) begin
      clip_base = 15'(unsigned_pick(15));
      clip_base_changes++;
    end
    #(SETTLE);
    check();
    cycle++;
    if (cycle % 100000 == 0) begin
      $display("clip_pair: %0d cycles, %0d blocks, %0d DAC words, differences: data %0d, threshold %0d", cycle,
               takes, words, data_errors, thr_errors);
    end
  endtask

  task automatic block();
    for (int beat = 0; beat < H; beat++) tick(1'b1, beat == 0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick(1'b0, 1'b0);
  endtask

  // Restart the datapath, as a mute or a dsp_clk reset does
  task automatic restart();
    rst = 1'b1;
    idle($urandom_range(1, 4));
    rst = 1'b0;
    restarts++;
    idle($urandom_range(0, H - 1));
  endtask

  // Draw the recheck settings over their legal ranges
  task automatic draw_settings();
    for (int k = 0; k < 4; k++) coef[k] = 12'(signed_pick(12));
    if ($urandom_range(0, 3) == 0) coef = '{12'sd1024, 12'sd0, 12'sd0, 12'sd0};
    lambda_max = 15'(unsigned_pick(15));
    peak_limit = unsigned_pick(16);
    mu_shift = ($urandom_range(0, 2) == 0) ? 4'(($urandom_range(0, 1) == 0) ? 0 : 15) : 4'($urandom_range(0, 15));
    clip_base = 15'(unsigned_pick(15));
  endtask

  // One settings epoch: loud and quiet runs, back to back or with gaps
  task automatic epoch(input longint total);
    int runs;
    int style;
    int length;
    int cut_at;
    runs = $urandom_range(4, 12);
    cut_at = ($urandom_range(0, 3) == 0) ? $urandom_range(0, runs - 1) : -1;
    for (int run = 0; run < runs && cycle < total; run++) begin
      loudness = (run % 2 == 0) ? 2 : $urandom_range(0, 1);
      style = $urandom_range(0, 2);
      length = $urandom_range(1, 10);
      for (int index = 0; index < length; index++) begin
        if (run == cut_at && index == length / 2) begin
          tick(1'b1, 1'b1);
          repeat ($urandom_range(0, H - 2)) tick(1'b1, 1'b0);
          restart();
        end
        block();
        if (style == 1) idle(H * $urandom_range(1, 3));
        if (style == 2 && $urandom_range(0, 2) == 0) idle(H * $urandom_range(1, 2));
      end
    end

    // Let the last block drain, then change the settings
    idle(DRAIN);
    draw_settings();
    if ($urandom_range(0, 2) == 0) begin
      restart();
    end else begin
      idle(EPOCH_GAP_FRAMES * H - DRAIN);
    end
    epochs++;
  endtask

  int    seed;
  longint total;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", total)) total = 300000;
    void'($urandom(seed));
    $display("clip_pair: %0d points, extra depth %0d, %0d cycles, seed %0d", POINTS, EXTRA_DEPTH, total, seed);

    // Start at the reset values of the registers
    coef = '{12'sd1024, 12'sd0, 12'sd0, 12'sd0};
    clip_base = 15'd8191;
    lambda_max = 15'd0;
    peak_limit = 16'd65535;
    mu_shift = 4'd4;
    rst = 1'b1;
    idle(12);
    rst = 1'b0;
    idle(5);

    // Settle the first epoch at settings that move the multiplier
    lambda_max = 15'd32767;
    peak_limit = 16'd1000;
    mu_shift = 4'd2;
    while (cycle < total) epoch(total);
    idle(DRAIN + 8);
    report();
    $finish;
  end

  // Summary and verdict
  task automatic report();
    int failures;
    failures = 0;
    $display("clip_pair: %0d cycles, %0d blocks, %0d DAC words, %0d epochs, %0d restarts, %0d CLIP_BASE changes",
             cycle, takes, words, epochs, restarts, clip_base_changes);
    $display("clip_pair: multiplier %0d rises, %0d falls, %0d clamped high, %0d clamped low, largest %0d",
             rises, falls, clamped_high, clamped_low, lambda_peak);
    $display("clip_pair: %0d distinct thresholds taken", thresholds_seen.num());
    $display("clip_pair: differences: data %0d (reference %0d cycles late), threshold %0d (not delayed)",
             data_errors, EXTRA_DEPTH, thr_errors);
    $display("clip_pair: reference against the threshold schedule: %0d differences", schedule_errors);
    $display("clip_pair: reference, push of lambda_b to the take of block b+2: back to back %0d to %0d cycles (%0d blocks), after gaps from %0d (%0d blocks)",
             tight_min, tight_max, tight_pairs, gap_min, gap_pairs);
    $display("clip_pair: reference margin %0d cycles: 2H = %0d less %0d cycles from the take of block b to the push of lambda_b",
             tight_min, 2 * H, 2 * H - tight_min);
`ifdef CANDIDATE_PUSH
    $display("clip_pair: candidate, push of lambda_b to the take of block b+2: at least %0d cycles (%0d blocks)",
             cand_min, cand_pairs);
`endif
    if (data_errors != 0) failures++;
    if (thr_errors != 0) failures++;
    if (schedule_errors != 0) failures++;
    if (words == 0 || takes < 100) begin
      $display("clip_pair: too few blocks ran");
      failures++;
    end
    if (tight_pairs == 0 || gap_pairs == 0) begin
      $display("clip_pair: the margin was not measured both back to back and after gaps");
      failures++;
    end
    if (rises == 0 || falls == 0 || clamped_high == 0 || clamped_low == 0) begin
      $display("clip_pair: the multiplier did not both rise and fall and reach both clamps");
      failures++;
    end
    if (failures == 0) begin
      $display("clip_pair: PASS");
    end else begin
      $display("clip_pair: FAIL");
      $fatal(1, "clip_pair: %0d checks failed", failures);
    end
  endtask

endmodule
