module eqc_ifft
  import eqc_pkg::*;
  import eqc_twiddle_pkg::*;
(
  input  logic                       clk,
  input  logic [4:0]                 position,
  input  logic signed [SUM_BITS-1:0] even_i,
  input  logic signed [SUM_BITS-1:0] even_q,
  input  logic signed [SUM_BITS-1:0] odd_i,
  input  logic signed [SUM_BITS-1:0] odd_q,
  output logic signed [SUM_BITS+6:0] kept_i,
  output logic signed [SUM_BITS+6:0] kept_q
);

  localparam int TRANSFORM_LATENCY = 46;
  localparam int CMUL_LATENCY = 4;
  localparam int HALF_BITS = SUM_BITS + 6;
  localparam int KEPT_BITS = SUM_BITS + 7;

  // the even transform starts late by the multiplier latency, so A[n] meets rot(B[n])
  logic signed [SUM_BITS-1:0] even_delay_i [CMUL_LATENCY];
  logic signed [SUM_BITS-1:0] even_delay_q [CMUL_LATENCY];

  always_ff @(posedge clk) begin
    even_delay_i[0] <= even_i;
    even_delay_q[0] <= even_q;
    for (int k = 1; k < CMUL_LATENCY; k++) begin
      even_delay_i[k] <= even_delay_i[k-1];
      even_delay_q[k] <= even_delay_q[k-1];
    end
  end

  logic [4:0]                  even_position;
  logic signed [HALF_BITS-1:0] a_i;
  logic signed [HALF_BITS-1:0] a_q;

  assign even_position = position - 5'(CMUL_LATENCY);

  eqc_ifft32_dit u_even (
    .clk      (clk),
    .position (even_position),
    .in_i     (even_delay_i[CMUL_LATENCY-1]),
    .in_q     (even_delay_q[CMUL_LATENCY-1]),
    .out_i    (a_i),
    .out_q    (a_q)
  );

  logic signed [HALF_BITS-1:0] b_i;
  logic signed [HALF_BITS-1:0] b_q;

  eqc_ifft32_dit u_odd (
    .clk      (clk),
    .position (position),
    .in_i     (odd_i),
    .in_q     (odd_q),
    .out_i    (b_i),
    .out_q    (b_q)
  );

  // half butterfly, y[n] = A[n] - rot(B[n], itw(64, n))
  logic [4:0]                   sample;
  logic signed [HALF_BITS+16:0] rotated_i;
  logic signed [HALF_BITS+16:0] rotated_q;

  assign sample = position - 5'(TRANSFORM_LATENCY);

  eqc_cmul #(
    .A_BITS (HALF_BITS),
    .B_BITS (16)
  ) u_rotate (
    .clk (clk),
    .a_i (b_i),
    .a_q (b_q),
    .b_i (ITW64_I[sample]),
    .b_q (ITW64_Q[sample]),
    .p_i (rotated_i),
    .p_q (rotated_q)
  );

  // a - (r + c) as a + ~r + !c
  always_ff @(posedge clk) begin
    kept_i <= KEPT_BITS'(a_i) + ~KEPT_BITS'(signed'(rotated_i[HALF_BITS+13:14])) + KEPT_BITS'(!rotated_i[13]);
    kept_q <= KEPT_BITS'(a_q) + ~KEPT_BITS'(signed'(rotated_q[HALF_BITS+13:14])) + KEPT_BITS'(!rotated_q[13]);
  end

  // product bits below the rounding bit or above the range
  logic unused_bits;

  assign unused_bits = ^{rotated_i[HALF_BITS+16:HALF_BITS+14], rotated_q[HALF_BITS+16:HALF_BITS+14],
                         rotated_i[12:0], rotated_q[12:0]};

endmodule
