module eqc_fft_split
  import eqc_pkg::*;
  import eqc_twiddle_pkg::*;
#(
  localparam int OUT_BITS = SAMPLE_BITS + 2
) (
  input  logic                          clk,
  input  logic [POS_BITS-1:0]           position,
  input  logic signed [SAMPLE_BITS-1:0] new_i,
  input  logic signed [SAMPLE_BITS-1:0] new_q,
  input  logic signed [SAMPLE_BITS-1:0] old_i,
  input  logic signed [SAMPLE_BITS-1:0] old_q,
  output logic signed [OUT_BITS-1:0]    a_i,
  output logic signed [OUT_BITS-1:0]    a_q,
  output logic signed [OUT_BITS-1:0]    b_i,
  output logic signed [OUT_BITS-1:0]    b_q
);

  localparam int EDGE_BITS = SAMPLE_BITS + 1;
  localparam int PROD_BITS = EDGE_BITS + TWIDDLE_BITS + 1;
  localparam int MULT_LATENCY = 4;
  localparam logic signed [PROD_BITS-1:0] HALF_LSB = PROD_BITS'(1) <<< (TWIDDLE_FRAC - 1);

  // sum and difference
  logic signed [EDGE_BITS-1:0] sum_i;
  logic signed [EDGE_BITS-1:0] sum_q;
  logic signed [EDGE_BITS-1:0] diff_i;
  logic signed [EDGE_BITS-1:0] diff_q;

  assign sum_i = EDGE_BITS'(old_i) + EDGE_BITS'(new_i);
  assign sum_q = EDGE_BITS'(old_q) + EDGE_BITS'(new_q);
  assign diff_i = EDGE_BITS'(old_i) - EDGE_BITS'(new_i);
  assign diff_q = EDGE_BITS'(old_q) - EDGE_BITS'(new_q);

  // rotation of the difference by tw(64, n)
  logic signed [PROD_BITS-1:0] prod_i;
  logic signed [PROD_BITS-1:0] prod_q;

  eqc_cmul #(
    .A_BITS (EDGE_BITS),
    .B_BITS (TWIDDLE_BITS)
  ) u_rotate (
    .clk (clk),
    .a_i (diff_i),
    .a_q (diff_q),
    .b_i (TW64_I[position]),
    .b_q (TW64_Q[position]),
    .p_i (prod_i),
    .p_q (prod_q)
  );

  // sum path matched to the multiplier
  logic signed [EDGE_BITS-1:0] sum_delay_i [MULT_LATENCY];
  logic signed [EDGE_BITS-1:0] sum_delay_q [MULT_LATENCY];

  always_ff @(posedge clk) begin
    sum_delay_i[0] <= sum_i;
    sum_delay_q[0] <= sum_q;
    for (int k = 1; k < MULT_LATENCY; k++) begin
      sum_delay_i[k] <= sum_delay_i[k-1];
      sum_delay_q[k] <= sum_delay_q[k-1];
    end
  end

  // round and register
  logic signed [PROD_BITS-1:0] round_i;
  logic signed [PROD_BITS-1:0] round_q;

  assign round_i = prod_i + HALF_LSB;
  assign round_q = prod_q + HALF_LSB;

  always_ff @(posedge clk) begin
    a_i <= OUT_BITS'(sum_delay_i[MULT_LATENCY-1]);
    a_q <= OUT_BITS'(sum_delay_q[MULT_LATENCY-1]);
    b_i <= OUT_BITS'(round_i >>> TWIDDLE_FRAC);
    b_q <= OUT_BITS'(round_q >>> TWIDDLE_FRAC);
  end

endmodule
