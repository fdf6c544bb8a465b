module eqc_errfft
  import eqc_pkg::*;
  import eqc_twiddle_pkg::*;
#(
  parameter int LATENCY = 97
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [5:0]                   frame_position,
  input  logic signed [8:0]            error_i,
  input  logic signed [8:0]            error_q,
  input  logic                         block_valid,
  input  logic [1:0]                   block_slot,
  output logic                         err_valid,
  output logic [1:0]                   err_slot,
  output logic signed [ERROR_BITS-1:0] err_i,
  output logic signed [ERROR_BITS-1:0] err_q
);

  // Errors of odd samples are zero, so every odd position stays zero up to stage 6. Each stage
  // keeps only the even positions and shifts every other cycle, stage 6 repeats each even
  // result, and the stage 1 and stage 2 twiddles share one multiplier on alternate cycles.
  localparam int W1 = 10;
  localparam int W2 = 11;
  localparam int W3 = 12;
  localparam int W4 = 13;
  localparam int W5 = 14;

  // pipeline, counted from the stage 1 multiplier input
  localparam int AT_STAGE2 = 4;
  localparam int AT_TWIDDLE2 = AT_STAGE2 + 17;
  localparam int AT_STAGE3 = AT_TWIDDLE2 + 4;
  localparam int AT_TWIDDLE3 = AT_STAGE3 + 9;
  localparam int AT_STAGE4 = AT_TWIDDLE3 + 2;
  localparam int AT_STAGE5 = AT_STAGE4 + 5;
  localparam int AT_STAGE6 = AT_STAGE5 + 3;
  localparam int TRANSFORM_LATENCY = AT_STAGE6 + 1;

  // phase delay ahead of stage 1
  localparam int STAGE1_LAG = LATENCY - TRANSFORM_LATENCY;
  localparam int DIRECT_TAP = (STAGE1_LAG - HALF_BINS - 1) / 2;
  localparam int MIRROR_TAP = DIRECT_TAP + HALF_BINS / 2;
  localparam int HISTORY = MIRROR_TAP + 1;

  logic [5:0] stage1_position;
  logic [5:0] stage2_position;
  logic [5:0] twiddle2_position;
  logic [5:0] stage3_position;
  logic [5:0] twiddle3_position;
  logic [5:0] stage4_position;
  logic [5:0] stage5_position;
  logic [5:0] stage6_position;

  assign stage1_position = frame_position - 6'(STAGE1_LAG);
  assign stage2_position = stage1_position - 6'(AT_STAGE2);
  assign twiddle2_position = stage1_position - 6'(AT_TWIDDLE2);
  assign stage3_position = stage1_position - 6'(AT_STAGE3);
  assign twiddle3_position = stage1_position - 6'(AT_TWIDDLE3);
  assign stage4_position = stage1_position - 6'(AT_STAGE4);
  assign stage5_position = stage1_position - 6'(AT_STAGE5);
  assign stage6_position = stage1_position - 6'(AT_STAGE6);

  // error history, even samples only
  logic signed [8:0] history_i [HISTORY];
  logic signed [8:0] history_q [HISTORY];

  always_ff @(posedge clk) begin
    if (!frame_position[0]) begin
      history_i[0] <= error_i;
      history_q[0] <= error_q;
      for (int k = 1; k < HISTORY; k++) begin
        history_i[k] <= history_i[k-1];
        history_q[k] <= history_q[k-1];
      end
    end
  end

  // stage 1 on even cycles, stage 2 twiddles on odd cycles
  logic                  first_stage;
  logic signed [W2-1:0]  stage2_i;
  logic signed [W2-1:0]  stage2_q;
  logic signed [W2-1:0]  operand_i;
  logic signed [W2-1:0]  operand_q;
  logic signed [15:0]    twiddle_i;
  logic signed [15:0]    twiddle_q;
  logic signed [W2+16:0] product_i;
  logic signed [W2+16:0] product_q;

  assign first_stage = !stage1_position[0];

  // stage 1 gives e[j] and then rot(-e[j], tw(64, j)), taken as e[j] times -tw
  always_comb begin
    if (first_stage) begin
      if (stage1_position[5]) begin
        operand_i = W2'(history_i[MIRROR_TAP]);
        operand_q = W2'(history_q[MIRROR_TAP]);
        twiddle_i = -TW64_I[stage1_position[4:0]];
        twiddle_q = -TW64_Q[stage1_position[4:0]];
      end else begin
        operand_i = W2'(history_i[DIRECT_TAP]);
        operand_q = W2'(history_q[DIRECT_TAP]);
        twiddle_i = TW64_I[0];
        twiddle_q = TW64_Q[0];
      end
    end else begin
      operand_i = stage2_i;
      operand_q = stage2_q;
      twiddle_i = TW64_I[{twiddle2_position[3:0], 1'b0} & {5{twiddle2_position[4]}}];
      twiddle_q = TW64_Q[{twiddle2_position[3:0], 1'b0} & {5{twiddle2_position[4]}}];
    end
  end

  eqc_cmul #(
    .A_BITS (W2),
    .B_BITS (16)
  ) u_cmul (
    .clk (clk),
    .a_i (operand_i),
    .a_q (operand_q),
    .b_i (twiddle_i),
    .b_q (twiddle_q),
    .p_i (product_i),
    .p_q (product_q)
  );

  // stage 2, span 16
  eqc_sdf_butterfly #(
    .DEPTH    (8),
    .IN_BITS  (W1),
    .OUT_BITS (W2)
  ) u_stage2 (
    .clk     (clk),
    .shift   (!stage2_position[0]),
    .combine (stage2_position[4]),
    .in_i    (product_i[W1+13:14]),
    .in_q    (product_q[W1+13:14]),
    .carry_i (product_i[13]),
    .carry_q (product_q[13]),
    .out_i   (stage2_i),
    .out_q   (stage2_q)
  );

  // stage 3, span 8
  logic signed [W3-1:0] stage3_i;
  logic signed [W3-1:0] stage3_q;

  eqc_sdf_butterfly #(
    .DEPTH    (4),
    .IN_BITS  (W2),
    .OUT_BITS (W3)
  ) u_stage3 (
    .clk     (clk),
    .shift   (!stage3_position[0]),
    .combine (stage3_position[3]),
    .in_i    (product_i[W2+13:14]),
    .in_q    (product_q[W2+13:14]),
    .carry_i (product_i[13]),
    .carry_q (product_q[13]),
    .out_i   (stage3_i),
    .out_q   (stage3_q)
  );

  // stage 3 twiddles tw(16, j) at even j are multiples of 45 degrees
  logic [1:0]            twiddle3_angle;
  logic signed [W3+14:0] rotated_i;
  logic signed [W3+14:0] rotated_q;

  assign twiddle3_angle = twiddle3_position[3] ? twiddle3_position[2:1] : 2'd0;

  eqc_rot45 #(
    .BITS    (W3),
    .INVERSE (1'b0)
  ) u_twiddle3 (
    .clk   (clk),
    .angle (twiddle3_angle),
    .in_i  (stage3_i),
    .in_q  (stage3_q),
    .p_i   (rotated_i),
    .p_q   (rotated_q)
  );

  // stage 4, span 4
  logic signed [W4-1:0] stage4_i;
  logic signed [W4-1:0] stage4_q;

  eqc_sdf_butterfly #(
    .DEPTH    (2),
    .IN_BITS  (W3),
    .OUT_BITS (W4)
  ) u_stage4 (
    .clk     (clk),
    .shift   (!stage4_position[0]),
    .combine (stage4_position[2]),
    .in_i    (rotated_i[W3+13:14]),
    .in_q    (rotated_q[W3+13:14]),
    .carry_i (rotated_i[13]),
    .carry_q (rotated_q[13]),
    .out_i   (stage4_i),
    .out_q   (stage4_q)
  );

  // stage 5, span 2; the stage 4 twiddle -j at position 6 of 8 is folded in as (x_q, -x_i)
  logic                 minus_j;
  logic signed [W4-1:0] stage5_in_i;
  logic signed [W4-1:0] stage5_in_q;
  logic signed [W5-1:0] stage5_i;
  logic signed [W5-1:0] stage5_q;

  assign minus_j = stage5_position[2] & stage5_position[1];
  assign stage5_in_i = minus_j ? stage4_q : stage4_i;
  assign stage5_in_q = minus_j ? ~stage4_i : stage4_q;

  eqc_sdf_butterfly #(
    .DEPTH    (1),
    .IN_BITS  (W4),
    .OUT_BITS (W5)
  ) u_stage5 (
    .clk     (clk),
    .shift   (!stage5_position[0]),
    .combine (stage5_position[1]),
    .in_i    (stage5_in_i),
    .in_q    (stage5_in_q),
    .carry_i (1'b0),
    .carry_q (minus_j),
    .out_i   (stage5_i),
    .out_q   (stage5_q)
  );

  // stage 6, span 1, against a zero partner
  always_ff @(posedge clk) begin
    if (!stage6_position[0]) begin
      err_i <= stage5_i;
      err_q <= stage5_q;
    end
  end

  // position bits beside those decoded, product bits below the rounding bit or above the range
  logic unused_bits;

  assign unused_bits = ^{stage2_position[5], stage2_position[3:1], twiddle2_position[5],
                         stage3_position[5:4], stage3_position[2:1], twiddle3_position[5:4],
                         twiddle3_position[0], stage4_position[5:3], stage4_position[1],
                         stage5_position[5:3], product_i[W2+16:W2+14], product_q[W2+16:W2+14],
                         product_i[12:0], product_q[12:0], rotated_i[W3+14], rotated_q[W3+14],
                         rotated_i[12:0], rotated_q[12:0]};

  // block flags, taken with the last error of the block and sent with bin 0
  logic       frame_valid;
  logic [1:0] frame_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_slot <= '0;
      err_valid <= 1'b0;
      err_slot <= '0;
    end else begin
      if (frame_position == 6'(FFT_BINS - 1)) begin
        frame_valid <= block_valid;
        frame_slot <= block_slot;
      end
      if (stage6_position == '0) begin
        err_valid <= frame_valid;
        err_slot <= frame_slot;
      end
    end
  end

endmodule
