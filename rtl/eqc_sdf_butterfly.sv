module eqc_sdf_butterfly #(
  parameter int DEPTH = 1,
  parameter int IN_BITS = 16,
  parameter int OUT_BITS = 17
) (
  input  logic                       clk,
  input  logic                       shift,
  input  logic                       combine,
  input  logic signed [IN_BITS-1:0]  in_i,
  input  logic signed [IN_BITS-1:0]  in_q,
  input  logic                       carry_i,
  input  logic                       carry_q,
  output logic signed [OUT_BITS-1:0] out_i,
  output logic signed [OUT_BITS-1:0] out_q
);

  // the input value is in + carry; the carry is a rounding bit or completes a negation
  logic signed [OUT_BITS-1:0] delay_i [DEPTH];
  logic signed [OUT_BITS-1:0] delay_q [DEPTH];
  logic signed [OUT_BITS-1:0] x_i;
  logic signed [OUT_BITS-1:0] x_q;
  logic signed [OUT_BITS-1:0] u_i;
  logic signed [OUT_BITS-1:0] u_q;
  logic signed [OUT_BITS-1:0] store_i;
  logic signed [OUT_BITS-1:0] store_q;
  logic signed [OUT_BITS-1:0] next_i;
  logic signed [OUT_BITS-1:0] next_q;

  assign x_i = OUT_BITS'(in_i);
  assign x_q = OUT_BITS'(in_q);
  assign u_i = delay_i[DEPTH-1];
  assign u_q = delay_q[DEPTH-1];

  // u - (x + c) is formed as u + ~x + !c, one adder with a carry in
  always_comb begin
    if (combine) begin
      next_i = u_i + x_i + OUT_BITS'(carry_i);
      next_q = u_q + x_q + OUT_BITS'(carry_q);
      store_i = u_i + ~x_i + OUT_BITS'(!carry_i);
      store_q = u_q + ~x_q + OUT_BITS'(!carry_q);
    end else begin
      next_i = u_i;
      next_q = u_q;
      store_i = x_i + OUT_BITS'(carry_i);
      store_q = x_q + OUT_BITS'(carry_q);
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      delay_i[0] <= store_i;
      delay_q[0] <= store_q;
      for (int k = 1; k < DEPTH; k++) begin
        delay_i[k] <= delay_i[k-1];
        delay_q[k] <= delay_q[k-1];
      end
      out_i <= next_i;
      out_q <= next_q;
    end
  end

endmodule
