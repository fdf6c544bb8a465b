module eqc_ifft32_dit
  import eqc_pkg::*;
  import eqc_twiddle_pkg::*;
(
  input  logic                       clk,
  input  logic [4:0]                 position,
  input  logic signed [SUM_BITS-1:0] in_i,
  input  logic signed [SUM_BITS-1:0] in_q,
  output logic signed [SUM_BITS+5:0] out_i,
  output logic signed [SUM_BITS+5:0] out_q
);

  // stage s output has 18 + s bits
  localparam int W1 = SUM_BITS + 2;
  localparam int W2 = SUM_BITS + 3;
  localparam int W3 = SUM_BITS + 4;
  localparam int W4 = SUM_BITS + 5;
  localparam int W5 = SUM_BITS + 6;

  // pipeline, counted from the input of the position in each step
  localparam int ROT45_LATENCY = 2;
  localparam int CMUL_LATENCY = 4;
  localparam int AT_STAGE2 = 2;
  localparam int AT_ROT3 = AT_STAGE2 + 3;
  localparam int AT_STAGE3 = AT_ROT3 + ROT45_LATENCY;
  localparam int AT_CMUL4 = AT_STAGE3 + 5;
  localparam int AT_STAGE4 = AT_CMUL4 + CMUL_LATENCY;
  localparam int AT_CMUL5 = AT_STAGE4 + 9;
  localparam int AT_STAGE5 = AT_CMUL5 + CMUL_LATENCY;

  logic [4:0] stage2_position;
  logic [4:0] rot3_position;
  logic [4:0] stage3_position;
  logic [4:0] cmul4_position;
  logic [4:0] stage4_position;
  logic [4:0] cmul5_position;
  logic [4:0] stage5_position;

  assign stage2_position = position - 5'(AT_STAGE2);
  assign rot3_position = position - 5'(AT_ROT3);
  assign stage3_position = position - 5'(AT_STAGE3);
  assign cmul4_position = position - 5'(AT_CMUL4);
  assign stage4_position = position - 5'(AT_STAGE4);
  assign cmul5_position = position - 5'(AT_CMUL5);
  assign stage5_position = position - 5'(AT_STAGE5);

  // stage 1, span 1
  logic signed [W1-1:0] stage1_i;
  logic signed [W1-1:0] stage1_q;

  eqc_sdf_butterfly #(
    .DEPTH    (1),
    .IN_BITS  (SUM_BITS),
    .OUT_BITS (W1)
  ) u_stage1 (
    .clk     (clk),
    .shift   (1'b1),
    .combine (position[0]),
    .in_i    (in_i),
    .in_q    (in_q),
    .carry_i (1'b0),
    .carry_q (1'b0),
    .out_i   (stage1_i),
    .out_q   (stage1_q)
  );

  // stage 2, span 2; twiddle +j is folded into the butterfly as (-x_q, x_i)
  logic                 plus_j;
  logic signed [W1-1:0] stage2_in_i;
  logic signed [W1-1:0] stage2_in_q;
  logic signed [W2-1:0] stage2_i;
  logic signed [W2-1:0] stage2_q;

  assign plus_j = stage2_position[1] & stage2_position[0];
  assign stage2_in_i = plus_j ? ~stage1_q : stage1_i;
  assign stage2_in_q = plus_j ? stage1_i : stage1_q;

  eqc_sdf_butterfly #(
    .DEPTH    (2),
    .IN_BITS  (W1),
    .OUT_BITS (W2)
  ) u_stage2 (
    .clk     (clk),
    .shift   (1'b1),
    .combine (stage2_position[1]),
    .in_i    (stage2_in_i),
    .in_q    (stage2_in_q),
    .carry_i (plus_j),
    .carry_q (1'b0),
    .out_i   (stage2_i),
    .out_q   (stage2_q)
  );

  // stage 3, span 4, twiddles itw(8, j)
  logic [1:0]            rot3_angle;
  logic signed [W2+14:0] rot3_i;
  logic signed [W2+14:0] rot3_q;
  logic signed [W3-1:0]  stage3_i;
  logic signed [W3-1:0]  stage3_q;

  assign rot3_angle = rot3_position[2] ? rot3_position[1:0] : 2'd0;

  eqc_rot45 #(
    .BITS    (W2),
    .INVERSE (1'b1)
  ) u_rot3 (
    .clk   (clk),
    .angle (rot3_angle),
    .in_i  (stage2_i),
    .in_q  (stage2_q),
    .p_i   (rot3_i),
    .p_q   (rot3_q)
  );

  eqc_sdf_butterfly #(
    .DEPTH    (4),
    .IN_BITS  (W2),
    .OUT_BITS (W3)
  ) u_stage3 (
    .clk     (clk),
    .shift   (1'b1),
    .combine (stage3_position[2]),
    .in_i    (rot3_i[W2+13:14]),
    .in_q    (rot3_q[W2+13:14]),
    .carry_i (rot3_i[13]),
    .carry_q (rot3_q[13]),
    .out_i   (stage3_i),
    .out_q   (stage3_q)
  );

  // stage 4, span 8, twiddles itw(16, j)
  logic signed [15:0]    twiddle4_i;
  logic signed [15:0]    twiddle4_q;
  logic signed [W3+16:0] cmul4_i;
  logic signed [W3+16:0] cmul4_q;
  logic signed [W4-1:0]  stage4_i;
  logic signed [W4-1:0]  stage4_q;

  assign twiddle4_i = ITW64_I[{cmul4_position[2:0], 2'b00} & {5{cmul4_position[3]}}];
  assign twiddle4_q = ITW64_Q[{cmul4_position[2:0], 2'b00} & {5{cmul4_position[3]}}];

  eqc_cmul #(
    .A_BITS (W3),
    .B_BITS (16)
  ) u_cmul4 (
    .clk (clk),
    .a_i (stage3_i),
    .a_q (stage3_q),
    .b_i (twiddle4_i),
    .b_q (twiddle4_q),
    .p_i (cmul4_i),
    .p_q (cmul4_q)
  );

  eqc_sdf_butterfly #(
    .DEPTH    (8),
    .IN_BITS  (W3),
    .OUT_BITS (W4)
  ) u_stage4 (
    .clk     (clk),
    .shift   (1'b1),
    .combine (stage4_position[3]),
    .in_i    (cmul4_i[W3+13:14]),
    .in_q    (cmul4_q[W3+13:14]),
    .carry_i (cmul4_i[13]),
    .carry_q (cmul4_q[13]),
    .out_i   (stage4_i),
    .out_q   (stage4_q)
  );

  // stage 5, span 16, twiddles itw(32, j)
  logic signed [15:0]    twiddle5_i;
  logic signed [15:0]    twiddle5_q;
  logic signed [W4+16:0] cmul5_i;
  logic signed [W4+16:0] cmul5_q;

  assign twiddle5_i = ITW64_I[{cmul5_position[3:0], 1'b0} & {5{cmul5_position[4]}}];
  assign twiddle5_q = ITW64_Q[{cmul5_position[3:0], 1'b0} & {5{cmul5_position[4]}}];

  eqc_cmul #(
    .A_BITS (W4),
    .B_BITS (16)
  ) u_cmul5 (
    .clk (clk),
    .a_i (stage4_i),
    .a_q (stage4_q),
    .b_i (twiddle5_i),
    .b_q (twiddle5_q),
    .p_i (cmul5_i),
    .p_q (cmul5_q)
  );

  eqc_sdf_butterfly #(
    .DEPTH    (16),
    .IN_BITS  (W4),
    .OUT_BITS (W5)
  ) u_stage5 (
    .clk     (clk),
    .shift   (1'b1),
    .combine (stage5_position[4]),
    .in_i    (cmul5_i[W4+13:14]),
    .in_q    (cmul5_q[W4+13:14]),
    .carry_i (cmul5_i[13]),
    .carry_q (cmul5_q[13]),
    .out_i   (out_i),
    .out_q   (out_q)
  );

  // position bits beside those decoded, product bits below the rounding bit or above the range
  logic unused_bits;

  assign unused_bits = ^{stage2_position[4:2], rot3_position[4:3], stage3_position[4:3],
                         stage3_position[1:0], cmul4_position[4], stage4_position[4],
                         stage4_position[2:0], stage5_position[3:0], rot3_i[W2+14], rot3_q[W2+14],
                         rot3_i[12:0], rot3_q[12:0], cmul4_i[W3+16:W3+14], cmul4_q[W3+16:W3+14],
                         cmul4_i[12:0], cmul4_q[12:0], cmul5_i[W4+16:W4+14], cmul5_q[W4+16:W4+14],
                         cmul5_i[12:0], cmul5_q[12:0]};

endmodule
