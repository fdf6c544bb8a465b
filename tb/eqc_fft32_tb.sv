module eqc_fft32_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eqc_pkg::*;


  localparam int MAX_BLOCKS = 128;
  localparam int MAX_WORDS = 32 * MAX_BLOCKS;
  localparam int MAX_LATENCY = 192;
  localparam int FORWARD_IN_BITS = SAMPLE_BITS + 2;
  localparam int FORWARD_OUT_BITS = FORWARD_IN_BITS + POS_BITS;
  localparam int INVERSE_OUT_BITS = SUM_BITS + 6;

  string case_dir = "tests/cases/fft32";
  bit failed = 1'b0;
  real clk_period = 1.0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s", message);
      $finish;
    end
  endfunction

  logic clk = 1'b0;
  logic [POS_BITS-1:0] forward_pos = '0;
  logic signed [FORWARD_IN_BITS-1:0] forward_in_i = '0;
  logic signed [FORWARD_IN_BITS-1:0] forward_in_q = '0;
  logic signed [FORWARD_OUT_BITS-1:0] forward_out_i;
  logic signed [FORWARD_OUT_BITS-1:0] forward_out_q;
  logic [4:0] inverse_pos = '0;
  logic signed [SUM_BITS-1:0] inverse_in_i = '0;
  logic signed [SUM_BITS-1:0] inverse_in_q = '0;
  logic signed [INVERSE_OUT_BITS-1:0] inverse_out_i;
  logic signed [INVERSE_OUT_BITS-1:0] inverse_out_q;

  eqc_fft32_dif u_forward (
    .clk    (clk),
    .in_pos (forward_pos),
    .in_i   (forward_in_i),
    .in_q   (forward_in_q),
    .out_i  (forward_out_i),
    .out_q  (forward_out_q)
  );

  eqc_ifft32_dit u_inverse (
    .clk      (clk),
    .position (inverse_pos),
    .in_i     (inverse_in_i),
    .in_q     (inverse_in_q),
    .out_i    (inverse_out_i),
    .out_q    (inverse_out_q)
  );

  // vectors, {Q, I} a word; the top bit marks a word the file did not hold
  logic [2*FORWARD_IN_BITS:0] forward_in [0:MAX_WORDS-1];
  logic [2*FORWARD_OUT_BITS:0] forward_expected [0:MAX_WORDS-1];
  logic [2*SUM_BITS:0] inverse_in [0:MAX_WORDS-1];
  logic [2*INVERSE_OUT_BITS:0] inverse_expected [0:MAX_WORDS-1];
  logic [2*FORWARD_OUT_BITS-1:0] forward_seen [0:MAX_WORDS+MAX_LATENCY-1];
  logic [2*INVERSE_OUT_BITS-1:0] inverse_seen [0:MAX_WORDS+MAX_LATENCY-1];
  int forward_words = 0;
  int inverse_words = 0;
  int cycle = -1;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic void load();
    foreach (forward_in[k]) begin
      forward_in[k] = {1'b1, {(2*FORWARD_IN_BITS){1'b0}}};
      forward_expected[k] = {1'b1, {(2*FORWARD_OUT_BITS){1'b0}}};
      inverse_in[k] = {1'b1, {(2*SUM_BITS){1'b0}}};
      inverse_expected[k] = {1'b1, {(2*INVERSE_OUT_BITS){1'b0}}};
    end
    foreach (forward_seen[k]) begin
      forward_seen[k] = '0;
      inverse_seen[k] = '0;
    end
    if (!file_exists({case_dir, "/fft32_dif_in.hex"}) || !file_exists({case_dir, "/fft32_dif_out.hex"}) ||
        !file_exists({case_dir, "/ifft32_dit_in.hex"}) || !file_exists({case_dir, "/ifft32_dit_out.hex"})) begin
      fail($sformatf("the transform vectors in %s are incomplete", case_dir));
      return;
    end
    $readmemh({case_dir, "/fft32_dif_in.hex"}, forward_in);
    $readmemh({case_dir, "/fft32_dif_out.hex"}, forward_expected);
    $readmemh({case_dir, "/ifft32_dit_in.hex"}, inverse_in);
    $readmemh({case_dir, "/ifft32_dit_out.hex"}, inverse_expected);

    while (forward_words < MAX_WORDS && !forward_in[forward_words][2*FORWARD_IN_BITS]) begin
      forward_words++;
    end
    while (inverse_words < MAX_WORDS && !inverse_in[inverse_words][2*SUM_BITS]) begin
      inverse_words++;
    end
    if (forward_words == 0 || forward_words % 32 != 0 || inverse_words == 0 || inverse_words % 32 != 0) begin
      fail($sformatf("the vectors hold %0d forward and %0d inverse words, not whole blocks", forward_words, inverse_words));
      return;
    end
    if (forward_expected[forward_words - 1][2*FORWARD_OUT_BITS] || inverse_expected[inverse_words - 1][2*INVERSE_OUT_BITS]) begin
      fail("an output vector is shorter than its input vector");
      return;
    end
    $display("%0d forward and %0d inverse blocks", forward_words / 32, inverse_words / 32);
  endfunction

  // blocks back to back, position 0 first
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    void'($value$plusargs("case_dir=%s", case_dir));
    load();
    drive(0);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // word k is driven in the cycle before edge k
  function automatic void drive(int next);
    forward_pos = POS_BITS'(next % 32);
    inverse_pos = 5'(next % 32);
    if (next < forward_words) begin
      {forward_in_q, forward_in_i} = forward_in[next][2*FORWARD_IN_BITS-1:0];
    end else begin
      {forward_in_q, forward_in_i} = '0;
    end
    if (next < inverse_words) begin
      {inverse_in_q, inverse_in_i} = inverse_in[next][2*SUM_BITS-1:0];
    end else begin
      {inverse_in_q, inverse_in_i} = '0;
    end
  endfunction

  always @(negedge clk) begin
    drive(cycle + 1);
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle < MAX_WORDS + MAX_LATENCY) begin
      forward_seen[cycle] = {forward_out_q, forward_out_i};
      inverse_seen[cycle] = {inverse_out_q, inverse_out_i};
    end
  end

  // the latency is not part of the contract, so the alignment of the first block is searched
  function automatic int forward_matches(int latency);
    int count = 0;
    for (int k = 0; k < forward_words; k++) begin
      if (forward_seen[k + latency] == forward_expected[k][2*FORWARD_OUT_BITS-1:0]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int inverse_matches(int latency);
    int count = 0;
    for (int k = 0; k < inverse_words; k++) begin
      if (inverse_seen[k + latency] == inverse_expected[k][2*INVERSE_OUT_BITS-1:0]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void check_forward();
    int best = 0;
    int best_count = -1;
    int count;
    int position;
    logic signed [FORWARD_OUT_BITS-1:0] want_i;
    logic signed [FORWARD_OUT_BITS-1:0] want_q;
    logic signed [FORWARD_OUT_BITS-1:0] got_i;
    logic signed [FORWARD_OUT_BITS-1:0] got_q;

    for (int latency = 1; latency < MAX_LATENCY; latency++) begin
      count = forward_matches(latency);
      if (count > best_count) begin
        best = latency;
        best_count = count;
      end
    end
    $display("eqc_fft32_dif: latency %0d cycles, %0d of %0d words match", best, best_count, forward_words);
    for (int k = 0; k < forward_words; k++) begin
      {want_q, want_i} = forward_expected[k][2*FORWARD_OUT_BITS-1:0];
      {got_q, got_i} = forward_seen[k + best];
      if (got_i != want_i || got_q != want_q) begin
        position = k % 32;
        fail($sformatf("eqc_fft32_dif block %0d position %0d (bin %0d): expected I %0d Q %0d, got I %0d Q %0d",
                       k / 32, position, {position[0], position[1], position[2], position[3], position[4]},
                       want_i, want_q, got_i, got_q));
        return;
      end
    end
  endfunction

  function automatic void check_inverse();
    int best = 0;
    int best_count = -1;
    int count;
    logic signed [INVERSE_OUT_BITS-1:0] want_i;
    logic signed [INVERSE_OUT_BITS-1:0] want_q;
    logic signed [INVERSE_OUT_BITS-1:0] got_i;
    logic signed [INVERSE_OUT_BITS-1:0] got_q;

    for (int latency = 1; latency < MAX_LATENCY; latency++) begin
      count = inverse_matches(latency);
      if (count > best_count) begin
        best = latency;
        best_count = count;
      end
    end
    $display("eqc_ifft32_dit: latency %0d cycles, %0d of %0d words match", best, best_count, inverse_words);
    for (int k = 0; k < inverse_words; k++) begin
      {want_q, want_i} = inverse_expected[k][2*INVERSE_OUT_BITS-1:0];
      {got_q, got_i} = inverse_seen[k + best];
      if (got_i != want_i || got_q != want_q) begin
        fail($sformatf("eqc_ifft32_dit block %0d sample %0d: expected I %0d Q %0d, got I %0d Q %0d",
                       k / 32, k % 32, want_i, want_q, got_i, got_q));
        return;
      end
    end
  endfunction

  initial begin
    wait (cycle >= MAX_WORDS + MAX_LATENCY - 1 || (forward_words > 0 && inverse_words > 0 &&
          cycle >= (forward_words > inverse_words ? forward_words : inverse_words) + MAX_LATENCY));
    check_forward();
    check_inverse();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(real'(MAX_WORDS + 2 * MAX_LATENCY) * clk_period * 1.5 + 10.0);
    fail("watchdog: the run did not finish");
  end

endmodule
