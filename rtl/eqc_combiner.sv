module eqc_combiner
  import eqc_pkg::*;
(
  input  logic                                 clk,
  input  logic [APERTURES-1:0]                 leg_valid,
  input  logic [APERTURES-1:0][4*LEG_BITS-1:0] leg_data,
  output logic                                 sum_valid,
  output logic signed [SUM_BITS-1:0]           even_i,
  output logic signed [SUM_BITS-1:0]           even_q,
  output logic signed [SUM_BITS-1:0]           odd_i,
  output logic signed [SUM_BITS-1:0]           odd_q
);

  // two groups of four legs, then their sum
  localparam int GROUP_LEGS = APERTURES / 2;
  localparam int GROUP_BITS = SUM_BITS - 1;

  logic signed [LEG_BITS-1:0] part [APERTURES][4];

  always_comb begin
    for (int a = 0; a < APERTURES; a++) begin
      for (int c = 0; c < 4; c++) begin
        part[a][c] = leg_valid[a] ? leg_data[a][c*LEG_BITS +: LEG_BITS] : '0;
      end
    end
  end

  // group sums
  logic signed [GROUP_BITS-1:0] group_sum [2][4];
  logic                         group_valid;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int c = 0; c < 4; c++) begin
        group_sum[g][c] <= GROUP_BITS'(part[GROUP_LEGS*g][c])
                         + GROUP_BITS'(part[GROUP_LEGS*g+1][c])
                         + GROUP_BITS'(part[GROUP_LEGS*g+2][c])
                         + GROUP_BITS'(part[GROUP_LEGS*g+3][c]);
      end
    end
    group_valid <= |leg_valid;
  end

  // total
  always_ff @(posedge clk) begin
    even_i <= SUM_BITS'(group_sum[0][0]) + SUM_BITS'(group_sum[1][0]);
    even_q <= SUM_BITS'(group_sum[0][1]) + SUM_BITS'(group_sum[1][1]);
    odd_i <= SUM_BITS'(group_sum[0][2]) + SUM_BITS'(group_sum[1][2]);
    odd_q <= SUM_BITS'(group_sum[0][3]) + SUM_BITS'(group_sum[1][3]);
    sum_valid <= group_valid;
  end

endmodule
