module eqc_fft32_dif
  import eqc_pkg::*;
  import eqc_twiddle_pkg::*;
#(
  parameter  int IN_BITS = SAMPLE_BITS + 2,
  localparam int STAGES = POS_BITS,
  localparam int OUT_BITS = IN_BITS + STAGES
) (
  input  logic                       clk,
  input  logic [POS_BITS-1:0]        in_pos,
  input  logic signed [IN_BITS-1:0]  in_i,
  input  logic signed [IN_BITS-1:0]  in_q,
  output logic signed [OUT_BITS-1:0] out_i,
  output logic signed [OUT_BITS-1:0] out_q
);

  localparam int MULT_LATENCY = 4;
  localparam int EIGHTH_LOOP = 4;
  localparam logic signed [TWIDDLE_BITS-1:0] UNIT = TWIDDLE_BITS'(1) <<< TWIDDLE_FRAC;

  // stage s delays its input by its span D plus the output register
  function automatic int span(int s);
    return HALF_BINS >> (s + 1);
  endfunction

  function automatic int offset(int s);
    int total;
    total = 0;
    for (int k = 0; k < s; k++) begin
      total += span(k) + 1;
    end
    return total;
  endfunction

  logic signed [OUT_BITS-1:0] data_i [STAGES+1];
  logic signed [OUT_BITS-1:0] data_q [STAGES+1];

  assign data_i[0] = OUT_BITS'(in_i);
  assign data_q[0] = OUT_BITS'(in_q);

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int D = span(s);
    localparam int LOG_D = $clog2(D);
    localparam int W = IN_BITS + s;
    localparam int V = W + 1;

    logic [POS_BITS-1:0] pos;
    logic                fill;
    logic signed [W-1:0] x_i;
    logic signed [W-1:0] x_q;
    logic signed [V-1:0] u_i;
    logic signed [V-1:0] u_q;
    logic signed [V-1:0] sum_i;
    logic signed [V-1:0] sum_q;
    logic signed [V-1:0] diff_i;
    logic signed [V-1:0] diff_q;

    assign pos = in_pos - POS_BITS'(offset(s));
    assign fill = !pos[LOG_D];
    assign x_i = W'(data_i[s]);
    assign x_q = W'(data_q[s]);

    // butterfly, u from the feedback loop and v from the input
    assign sum_i = u_i + V'(x_i);
    assign sum_q = u_q + V'(x_q);
    assign diff_i = u_i - V'(x_i);
    assign diff_q = u_q - V'(x_q);

    always_ff @(posedge clk) begin
      data_i[s+1] <= OUT_BITS'(fill ? u_i : sum_i);
      data_q[s+1] <= OUT_BITS'(fill ? u_q : sum_q);
    end

    // feedback loop of D cycles, with the twiddle product of the difference inside it
    if (D > EIGHTH_LOOP) begin : g_general
      localparam int LOG_STRIDE = POS_BITS - LOG_D;
      localparam int PROD_BITS = V + TWIDDLE_BITS + 1;
      localparam int TAIL = D - MULT_LATENCY - 1;
      localparam logic signed [PROD_BITS-1:0] HALF_LSB = PROD_BITS'(1) <<< (TWIDDLE_FRAC - 1);

      logic [POS_BITS-1:0]             index;
      logic signed [V-1:0]             loop_i;
      logic signed [V-1:0]             loop_q;
      logic signed [TWIDDLE_BITS-1:0]  tw_i;
      logic signed [TWIDDLE_BITS-1:0]  tw_q;
      logic signed [PROD_BITS-1:0]     prod_i;
      logic signed [PROD_BITS-1:0]     prod_q;
      logic signed [PROD_BITS-1:0]     round_i;
      logic signed [PROD_BITS-1:0]     round_q;
      logic signed [V-1:0]             chain_i [TAIL+1];
      logic signed [V-1:0]             chain_q [TAIL+1];

      assign index = POS_BITS'(pos[LOG_D-1:0]) << LOG_STRIDE;
      assign loop_i = fill ? V'(x_i) : diff_i;
      assign loop_q = fill ? V'(x_q) : diff_q;
      assign tw_i = fill ? UNIT : TW64_I[index];
      assign tw_q = fill ? '0 : TW64_Q[index];

      eqc_cmul #(
        .A_BITS (V),
        .B_BITS (TWIDDLE_BITS)
      ) u_rotate (
        .clk (clk),
        .a_i (loop_i),
        .a_q (loop_q),
        .b_i (tw_i),
        .b_q (tw_q),
        .p_i (prod_i),
        .p_q (prod_q)
      );

      assign round_i = prod_i + HALF_LSB;
      assign round_q = prod_q + HALF_LSB;

      always_ff @(posedge clk) begin
        chain_i[0] <= V'(round_i >>> TWIDDLE_FRAC);
        chain_q[0] <= V'(round_q >>> TWIDDLE_FRAC);
        for (int k = 1; k <= TAIL; k++) begin
          chain_i[k] <= chain_i[k-1];
          chain_q[k] <= chain_q[k-1];
        end
      end

      assign u_i = chain_i[TAIL];
      assign u_q = chain_q[TAIL];

    end else if (D == EIGHTH_LOOP) begin : g_eighth
      // tw(8, j) is 1, -j or (+-1 - j) 11585, so one constant multiplier serves
      localparam int M = V + 1;
      localparam int P = M + TWIDDLE_FRAC;
      localparam int K = 11585;
      localparam logic signed [P-1:0] HALF_LSB = P'(1) <<< (TWIDDLE_FRAC - 1);

      logic signed [V-1:0] operand_i;
      logic signed [V-1:0] operand_q;
      logic [1:0]          code;
      logic signed [M-1:0] sum;
      logic signed [M-1:0] diff;
      logic signed [M-1:0] mult_i;
      logic signed [M-1:0] mult_q;
      logic                pass;
      logic                negate;
      logic signed [M-1:0] mult_i_q;
      logic signed [M-1:0] mult_q_q;
      logic                pass_q;
      logic                negate_q;
      logic signed [P-1:0] high_i;
      logic signed [P-1:0] high_q;
      logic signed [P-1:0] low_i;
      logic signed [P-1:0] low_q;
      logic signed [P-1:0] round_i;
      logic signed [P-1:0] round_q;
      logic signed [V-1:0] loop_out_i;
      logic signed [V-1:0] loop_out_q;

      always_ff @(posedge clk) begin
        operand_i <= fill ? V'(x_i) : diff_i;
        operand_q <= fill ? V'(x_q) : diff_q;
        code <= fill ? 2'd0 : pos[1:0];
      end

      // a negated operand is taken as its complement, and the missing one goes into the lower sum
      assign sum = M'(operand_i) + M'(operand_q);
      assign diff = M'(operand_q) - M'(operand_i);

      always_comb begin
        case (code)
          2'd1: begin
            mult_i = sum;
            mult_q = diff;
            pass = 1'b0;
            negate = 1'b0;
          end
          2'd2: begin
            mult_i = M'(operand_q);
            mult_q = ~M'(operand_i);
            pass = 1'b1;
            negate = 1'b1;
          end
          2'd3: begin
            mult_i = diff;
            mult_q = ~sum;
            pass = 1'b0;
            negate = 1'b1;
          end
          default: begin
            mult_i = M'(operand_i);
            mult_q = M'(operand_q);
            pass = 1'b1;
            negate = 1'b0;
          end
        endcase
      end

      always_ff @(posedge clk) begin
        mult_i_q <= mult_i;
        mult_q_q <= mult_q;
        pass_q <= pass;
        negate_q <= negate;
      end

      // K = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1, in two partial sums, the lower one with the rounding half
      always_ff @(posedge clk) begin
        if (pass_q) begin
          high_i <= P'(mult_i_q) <<< TWIDDLE_FRAC;
          high_q <= P'(mult_q_q) <<< TWIDDLE_FRAC;
          low_i <= HALF_LSB;
          low_q <= negate_q ? HALF_LSB + (P'(1) <<< TWIDDLE_FRAC) : HALF_LSB;
        end else begin
          high_i <= (P'(mult_i_q) <<< 13) + (P'(mult_i_q) <<< 11) + (P'(mult_i_q) <<< 10);
          high_q <= (P'(mult_q_q) <<< 13) + (P'(mult_q_q) <<< 11) + (P'(mult_q_q) <<< 10);
          low_i <= (P'(mult_i_q) <<< 8) + (P'(mult_i_q) <<< 6) + P'(mult_i_q) + HALF_LSB;
          low_q <= (P'(mult_q_q) <<< 8) + (P'(mult_q_q) <<< 6) + P'(mult_q_q) + (negate_q ? HALF_LSB + P'(K) : HALF_LSB);
        end
      end

      assign round_i = high_i + low_i;
      assign round_q = high_q + low_q;

      always_ff @(posedge clk) begin
        loop_out_i <= V'(round_i >>> TWIDDLE_FRAC);
        loop_out_q <= V'(round_q >>> TWIDDLE_FRAC);
      end

      assign u_i = loop_out_i;
      assign u_q = loop_out_q;

    end else if (D == 2) begin : g_quarter
      // tw(4, 1) = -j swaps the parts and negates the new imaginary one
      logic signed [V-1:0] chain_i [2];
      logic signed [V-1:0] chain_q [2];

      always_ff @(posedge clk) begin
        if (fill) begin
          chain_i[0] <= V'(x_i);
          chain_q[0] <= V'(x_q);
        end else if (pos[0]) begin
          chain_i[0] <= diff_q;
          chain_q[0] <= V'(x_i) - u_i;
        end else begin
          chain_i[0] <= diff_i;
          chain_q[0] <= diff_q;
        end
        chain_i[1] <= chain_i[0];
        chain_q[1] <= chain_q[0];
      end

      assign u_i = chain_i[1];
      assign u_q = chain_q[1];

    end else begin : g_unit
      logic signed [V-1:0] loop_out_i;
      logic signed [V-1:0] loop_out_q;

      always_ff @(posedge clk) begin
        loop_out_i <= fill ? V'(x_i) : diff_i;
        loop_out_q <= fill ? V'(x_q) : diff_q;
      end

      assign u_i = loop_out_i;
      assign u_q = loop_out_q;
    end
  end

  assign out_i = data_i[STAGES];
  assign out_q = data_q[STAGES];

endmodule
