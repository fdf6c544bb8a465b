module eqc_cmul #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16
) (
  input  logic                            clk,
  input  logic signed [A_BITS-1:0]        a_i,
  input  logic signed [A_BITS-1:0]        a_q,
  input  logic signed [B_BITS-1:0]        b_i,
  input  logic signed [B_BITS-1:0]        b_q,
  output logic signed [A_BITS+B_BITS:0]   p_i,
  output logic signed [A_BITS+B_BITS:0]   p_q
);

  // four cycles: operands, half products, products, sums
  localparam int LOW_BITS = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;
  localparam int PROD_BITS = A_BITS + B_BITS;

  logic signed [A_BITS-1:0] ai_q;
  logic signed [A_BITS-1:0] aq_q;
  logic signed [B_BITS-1:0] bi_q;
  logic signed [B_BITS-1:0] bq_q;

  always_ff @(posedge clk) begin
    ai_q <= a_i;
    aq_q <= a_q;
    bi_q <= b_i;
    bq_q <= b_q;
  end

  // each product is split on the coefficient into a signed high and an unsigned low part
  logic signed [A_BITS+HIGH_BITS-1:0] ii_high;
  logic signed [A_BITS+LOW_BITS:0]    ii_low;
  logic signed [A_BITS+HIGH_BITS-1:0] qq_high;
  logic signed [A_BITS+LOW_BITS:0]    qq_low;
  logic signed [A_BITS+HIGH_BITS-1:0] iq_high;
  logic signed [A_BITS+LOW_BITS:0]    iq_low;
  logic signed [A_BITS+HIGH_BITS-1:0] qi_high;
  logic signed [A_BITS+LOW_BITS:0]    qi_low;

  always_ff @(posedge clk) begin
    ii_high <= ai_q * $signed(bi_q[B_BITS-1:LOW_BITS]);
    ii_low  <= ai_q * $signed({1'b0, bi_q[LOW_BITS-1:0]});
    qq_high <= aq_q * $signed(bq_q[B_BITS-1:LOW_BITS]);
    qq_low  <= aq_q * $signed({1'b0, bq_q[LOW_BITS-1:0]});
    iq_high <= ai_q * $signed(bq_q[B_BITS-1:LOW_BITS]);
    iq_low  <= ai_q * $signed({1'b0, bq_q[LOW_BITS-1:0]});
    qi_high <= aq_q * $signed(bi_q[B_BITS-1:LOW_BITS]);
    qi_low  <= aq_q * $signed({1'b0, bi_q[LOW_BITS-1:0]});
  end

  logic signed [PROD_BITS-1:0] prod_ii;
  logic signed [PROD_BITS-1:0] prod_qq;
  logic signed [PROD_BITS-1:0] prod_iq;
  logic signed [PROD_BITS-1:0] prod_qi;

  always_ff @(posedge clk) begin
    prod_ii <= (PROD_BITS'(ii_high) <<< LOW_BITS) + PROD_BITS'(ii_low);
    prod_qq <= (PROD_BITS'(qq_high) <<< LOW_BITS) + PROD_BITS'(qq_low);
    prod_iq <= (PROD_BITS'(iq_high) <<< LOW_BITS) + PROD_BITS'(iq_low);
    prod_qi <= (PROD_BITS'(qi_high) <<< LOW_BITS) + PROD_BITS'(qi_low);
  end

  always_ff @(posedge clk) begin
    p_i <= (PROD_BITS+1)'(prod_ii) - (PROD_BITS+1)'(prod_qq);
    p_q <= (PROD_BITS+1)'(prod_iq) + (PROD_BITS+1)'(prod_qi);
  end

endmodule
