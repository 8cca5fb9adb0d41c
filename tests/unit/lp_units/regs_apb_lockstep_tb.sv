// APB register side of release 3.2 against release 3.1's, in lockstep

`timescale 1ps / 1ps

module regs_apb_lockstep_tb;

  localparam int SHOWN = 10;
  localparam int APB_TIMEOUT = 400;
  localparam logic [31:0] RELEASE_32 = 32'h04E2_0302;
  localparam logic [31:0] RELEASE_31 = 32'h04E2_0301;

  int seed = 1;
  int transfers = 20000;

  initial begin
    void'($value$plusargs("transfers=%d", transfers));
  end

  logic pclk = 1'b0;

  initial forever #5000 pclk = ~pclk;

  // Shared inputs
  logic        prst = 1'b1;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic        ack = 1'b0;
  logic        dsp_alive = 1'b0;
  logic        dsp_muted = 1'b0;
  logic [1:0]  slip_req = '0;

  // Outputs of release 3.2 in 0 and of release 3.1 in 1
  logic [31:0] prdata [2];
  logic        pready [2];
  logic        pslverr [2];
  logic        req [2];
  logic [1:0]  hold_cmd [2];
  logic        hold_mute [2];
  logic        hold_bypass [2];
  logic        hold_active [2];
  logic [14:0] hold_clip_base [2];
  logic [14:0] hold_lambda_max [2];
  logic [15:0] hold_peak_limit [2];
  logic [3:0]  hold_mu_shift [2];
  logic [11:0] hold_coef0 [2];
  logic [11:0] hold_coef1 [2];
  logic [11:0] hold_coef2 [2];
  logic [11:0] hold_coef3 [2];
  logic [6:0]  hold_tap_addr [2];
  logic [27:0] hold_tap_data [2];
  logic [1:0]  slip_ack [2];

  txeq_regs_apb u_release_32 (
    .pclk (pclk), .prst (prst), .paddr (paddr), .psel (psel), .penable (penable), .pwrite (pwrite),
    .pwdata (pwdata), .prdata (prdata[0]), .pready (pready[0]), .pslverr (pslverr[0]), .req (req[0]),
    .hold_cmd (hold_cmd[0]), .hold_mute (hold_mute[0]), .hold_bypass (hold_bypass[0]),
    .hold_active (hold_active[0]), .hold_clip_base (hold_clip_base[0]), .hold_lambda_max (hold_lambda_max[0]),
    .hold_peak_limit (hold_peak_limit[0]), .hold_mu_shift (hold_mu_shift[0]), .hold_coef0 (hold_coef0[0]),
    .hold_coef1 (hold_coef1[0]), .hold_coef2 (hold_coef2[0]), .hold_coef3 (hold_coef3[0]),
    .hold_tap_addr (hold_tap_addr[0]), .hold_tap_data (hold_tap_data[0]), .ack (ack), .dsp_alive (dsp_alive),
    .dsp_muted (dsp_muted), .slip_req (slip_req), .slip_ack (slip_ack[0])
  );

  txeq_regs_apb_r31 u_release_31 (
    .pclk (pclk), .prst (prst), .paddr (paddr), .psel (psel), .penable (penable), .pwrite (pwrite),
    .pwdata (pwdata), .prdata (prdata[1]), .pready (pready[1]), .pslverr (pslverr[1]), .req (req[1]),
    .hold_cmd (hold_cmd[1]), .hold_mute (hold_mute[1]), .hold_bypass (hold_bypass[1]),
    .hold_active (hold_active[1]), .hold_clip_base (hold_clip_base[1]), .hold_lambda_max (hold_lambda_max[1]),
    .hold_peak_limit (hold_peak_limit[1]), .hold_mu_shift (hold_mu_shift[1]), .hold_coef0 (hold_coef0[1]),
    .hold_coef1 (hold_coef1[1]), .hold_coef2 (hold_coef2[1]), .hold_coef3 (hold_coef3[1]),
    .hold_tap_addr (hold_tap_addr[1]), .hold_tap_data (hold_tap_data[1]), .ack (ack), .dsp_alive (dsp_alive),
    .dsp_muted (dsp_muted), .slip_req (slip_req), .slip_ack (slip_ack[1])
  );

  // Answer requests as the dsp side does, after a random wait
  always @(posedge pclk) begin
    if (!dsp_alive) begin
      ack <= 1'b0;
    end else if (req[0] !== ack && $urandom_range(3) == 0) begin
      ack <= req[0];
    end
  end

  // Move the dsp side's flags now and then
  always @(posedge pclk) begin
    if (!prst) begin
      if ($urandom_range(2999) == 0) dsp_alive <= !dsp_alive;
      else if (!dsp_alive && $urandom_range(19) == 0) dsp_alive <= 1'b1;
      if ($urandom_range(499) == 0) dsp_muted <= !dsp_muted;
      if ($urandom_range(199) == 0) slip_req <= 2'($urandom);
    end
  end

  // Compare every output at the falling edge
  logic   release_read = 1'b0;
  int     differences = 0;
  int     release_differences = 0;
  longint cycles = 0;
  longint release_reads = 0;
  longint requests = 0;
  logic   req_seen = 1'b0;

  task automatic differ(input string name, input logic [63:0] new_value, input logic [63:0] old_value);
    differences++;
    if (differences <= SHOWN)
      $display("regs_apb_tb: DIFFERENCE at %0t ps in %s, address %h: 3.2 %h, 3.1 %h", $time, name, paddr,
               new_value, old_value);
  endtask

  always @(negedge pclk) begin
    cycles++;
    if (req[0] === 1'b1 && !req_seen) requests++;
    req_seen = req[0] === 1'b1;
    if (prdata[0] !== prdata[1]) begin
      if (release_read && prdata[0] === RELEASE_32 && prdata[1] === RELEASE_31)
        release_differences++;
      else
        differ("prdata", prdata[0], prdata[1]);
    end
    if (pready[0] !== pready[1]) differ("pready", pready[0], pready[1]);
    if (pslverr[0] !== pslverr[1]) differ("pslverr", pslverr[0], pslverr[1]);
    if (req[0] !== req[1]) differ("req", req[0], req[1]);
    if (hold_cmd[0] !== hold_cmd[1]) differ("hold_cmd", hold_cmd[0], hold_cmd[1]);
    if (hold_mute[0] !== hold_mute[1]) differ("hold_mute", hold_mute[0], hold_mute[1]);
    if (hold_bypass[0] !== hold_bypass[1]) differ("hold_bypass", hold_bypass[0], hold_bypass[1]);
    if (hold_active[0] !== hold_active[1]) differ("hold_active", hold_active[0], hold_active[1]);
    if (hold_clip_base[0] !== hold_clip_base[1]) differ("hold_clip_base", hold_clip_base[0], hold_clip_base[1]);
    if (hold_lambda_max[0] !== hold_lambda_max[1])
      differ("hold_lambda_max", hold_lambda_max[0], hold_lambda_max[1]);
    if (hold_peak_limit[0] !== hold_peak_limit[1])
      differ("hold_peak_limit", hold_peak_limit[0], hold_peak_limit[1]);
    if (hold_mu_shift[0] !== hold_mu_shift[1]) differ("hold_mu_shift", hold_mu_shift[0], hold_mu_shift[1]);
    if (hold_coef0[0] !== hold_coef0[1]) differ("hold_coef0", hold_coef0[0], hold_coef0[1]);
    if (hold_coef1[0] !== hold_coef1[1]) differ("hold_coef1", hold_coef1[0], hold_coef1[1]);
    if (hold_coef2[0] !== hold_coef2[1]) differ("hold_coef2", hold_coef2[0], hold_coef2[1]);
    if (hold_coef3[0] !== hold_coef3[1]) differ("hold_coef3", hold_coef3[0], hold_coef3[1]);
    if (hold_tap_addr[0] !== hold_tap_addr[1]) differ("hold_tap_addr", hold_tap_addr[0], hold_tap_addr[1]);
    if (hold_tap_data[0] !== hold_tap_data[1]) differ("hold_tap_data", hold_tap_data[0], hold_tap_data[1]);
    if (slip_ack[0] !== slip_ack[1]) differ("slip_ack", slip_ack[0], slip_ack[1]);
  end

  // Pick an address, mostly a mapped one
  function automatic logic [11:0] pick_address();
    case ($urandom_range(9))
      0:       return 12'($urandom);
      1:       return 12'h140 | 12'($urandom_range(3));
      2:       return 12'h400 | 12'($urandom_range(127) << 2);
      3:       return 12'h020 | 12'($urandom_range(3) << 2);
      default: return 12'($urandom_range(7) << 2) | 12'($urandom_range(1) << 4);
    endcase
  endfunction

  // One APB transfer, setup then access until pready
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    psel         <= 1'b1;
    penable      <= 1'b0;
    pwrite       <= write;
    paddr        <= address;
    pwdata       <= data;
    release_read <= !write && address[11:2] == 10'd80;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready[0] !== 1'b1 && waited < APB_TIMEOUT);
    if (write == 1'b0 && address[11:2] == 10'd80) release_reads++;
    psel         <= 1'b0;
    penable      <= 1'b0;
    release_read <= 1'b0;
    paddr        <= 12'($urandom);
    pwdata       <= $urandom;
    repeat ($urandom_range(2)) @(posedge pclk);
  endtask

  initial begin
    // Seed this process, which draws the stimulus
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    repeat (12) @(posedge pclk);
    prst      <= 1'b0;
    dsp_alive <= 1'b1;
    repeat (20) @(posedge pclk);

    // Read the release word at each of its byte addresses
    $display("regs_apb_tb: release word");
    for (int offset = 0; offset < 4; offset++) transfer(1'b0, 12'h140 + 12'(offset), $urandom);

    // Read and write every word address
    $display("regs_apb_tb: every word address");
    for (int word = 0; word < 1024; word++) begin
      transfer(1'b0, 12'(word << 2), $urandom);
      transfer(1'b1, 12'(word << 2), $urandom);
      transfer(1'b0, 12'(word << 2), $urandom);
    end

    // Random transfers, with a short APB reset now and then
    $display("regs_apb_tb: %0d random transfers", transfers);
    for (int count = 0; count < transfers; count++) begin
      if ($urandom_range(999) == 0) begin
        prst <= 1'b1;
        repeat ($urandom_range(12, 2)) @(posedge pclk);
        prst <= 1'b0;
      end
      transfer($urandom_range(1), pick_address(), $urandom);
    end

    repeat (4) @(posedge pclk);
    $display("regs_apb_tb: %0d cycles, %0d requests to the dsp side, %0d reads of the release word, %0d of them read differently",
             cycles, requests, release_reads, release_differences);
    if (differences == 0 && release_differences == release_reads && release_reads > 0) begin
      $display("regs_apb_tb: PASS, only the release word differs");
    end else begin
      $error("regs_apb_tb: FAIL, %0d differences elsewhere, %0d of %0d release reads differ", differences,
             release_differences, release_reads);
    end
    $finish;
  end

endmodule
