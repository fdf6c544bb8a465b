module eqc_weight_mult
  import eqc_pkg::*;
#(
  localparam int BIN_BITS = SPECTRUM_BITS - 1,
  localparam int WORD_BITS = 2 * WEIGHT_BITS
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // weight reads
  input  logic [POS_BITS-1:0]        read_pos,
  output logic [POS_BITS-1:0]        read_addr,
  input  logic [WORD_BITS-1:0]       even_word,
  input  logic [WORD_BITS-1:0]       odd_word,
  output logic [WORD_BITS-1:0]       even_weight,
  output logic [WORD_BITS-1:0]       odd_weight,

  // bins, in step with the registered weights
  input  logic signed [BIN_BITS-1:0] even_i,
  input  logic signed [BIN_BITS-1:0] even_q,
  input  logic signed [BIN_BITS-1:0] odd_i,
  input  logic signed [BIN_BITS-1:0] odd_q,

  // leg
  input  logic                       leg_valid,
  output logic                       spec_valid,
  output logic [4*LEG_BITS-1:0]      spec_data,
  output logic                       leg_sat
);

  localparam int PROD_BITS = BIN_BITS + WEIGHT_MULT_BITS + 1;
  localparam int LEG_SHIFT = 17;
  localparam int ROUND_BITS = PROD_BITS - LEG_SHIFT;
  localparam int GUARD_BITS = WEIGHT_BITS - WEIGHT_MULT_BITS;
  localparam logic signed [PROD_BITS-1:0] HALF_LSB = PROD_BITS'(1) <<< (LEG_SHIFT - 1);
  localparam logic signed [ROUND_BITS-1:0] LEG_MAX = ROUND_BITS'((1 << (LEG_BITS - 1)) - 1);
  localparam logic signed [ROUND_BITS-1:0] LEG_MIN = -ROUND_BITS'(1 << (LEG_BITS - 1));

  // read address, bin bitrev5(i) in position i
  logic [POS_BITS-1:0] reversed;

  always_comb begin
    for (int k = 0; k < POS_BITS; k++) begin
      reversed[k] = read_pos[POS_BITS-1-k];
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= reversed;
  end

  // weight register beside the macros
  always_ff @(posedge clk) begin
    even_weight <= even_word;
    odd_weight <= odd_word;
  end

  // products with the upper 18 bits of each weight
  logic signed [WEIGHT_MULT_BITS-1:0] even_w_i;
  logic signed [WEIGHT_MULT_BITS-1:0] even_w_q;
  logic signed [WEIGHT_MULT_BITS-1:0] odd_w_i;
  logic signed [WEIGHT_MULT_BITS-1:0] odd_w_q;
  logic signed [PROD_BITS-1:0]        prod_i [2];
  logic signed [PROD_BITS-1:0]        prod_q [2];

  assign even_w_i = even_weight[GUARD_BITS +: WEIGHT_MULT_BITS];
  assign even_w_q = even_weight[WEIGHT_BITS + GUARD_BITS +: WEIGHT_MULT_BITS];
  assign odd_w_i = odd_weight[GUARD_BITS +: WEIGHT_MULT_BITS];
  assign odd_w_q = odd_weight[WEIGHT_BITS + GUARD_BITS +: WEIGHT_MULT_BITS];

  eqc_cmul #(
    .A_BITS (BIN_BITS),
    .B_BITS (WEIGHT_MULT_BITS)
  ) u_even (
    .clk (clk),
    .a_i (even_i),
    .a_q (even_q),
    .b_i (even_w_i),
    .b_q (even_w_q),
    .p_i (prod_i[0]),
    .p_q (prod_q[0])
  );

  eqc_cmul #(
    .A_BITS (BIN_BITS),
    .B_BITS (WEIGHT_MULT_BITS)
  ) u_odd (
    .clk (clk),
    .a_i (odd_i),
    .a_q (odd_q),
    .b_i (odd_w_i),
    .b_q (odd_w_q),
    .p_i (prod_i[1]),
    .p_q (prod_q[1])
  );

  // round
  logic signed [ROUND_BITS-1:0] rounded [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      rounded[2*k] <= ROUND_BITS'((prod_i[k] + HALF_LSB) >>> LEG_SHIFT);
      rounded[2*k+1] <= ROUND_BITS'((prod_q[k] + HALF_LSB) >>> LEG_SHIFT);
    end
  end

  // saturate, in the order {odd Q, odd I, even Q, even I}
  logic [4*LEG_BITS-1:0] limit_next;
  logic [3:0]            clip;
  logic [4*LEG_BITS-1:0] limited;
  logic                  clipped;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      clip[k] = 1'b1;
      if (rounded[k] > LEG_MAX) begin
        limit_next[k*LEG_BITS +: LEG_BITS] = LEG_BITS'(LEG_MAX);
      end else if (rounded[k] < LEG_MIN) begin
        limit_next[k*LEG_BITS +: LEG_BITS] = LEG_BITS'(LEG_MIN);
      end else begin
        limit_next[k*LEG_BITS +: LEG_BITS] = LEG_BITS'(rounded[k]);
        clip[k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    limited <= limit_next;
    clipped <= |clip;
  end

  // leg register at the port
  always_ff @(posedge clk) begin
    spec_data <= limited;
    leg_sat <= clipped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_valid <= 1'b0;
    end else begin
      spec_valid <= leg_valid;
    end
  end

endmodule
