module eqc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // the only asynchronous flops in the design; they stay off the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test-mode bypass: rst_out_n = test_mode ? rst_in_n : stage2, built from kit cells. Left to
  // synthesis, the multiplexer was mapped with its consensus term (rst_in_n & stage2), a path from
  // the raw reset to the domain's flip-flops that test_mode low does not block; with the AND-OR
  // cell below, test_mode low holds the first product low.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_out_n)
  );

endmodule
