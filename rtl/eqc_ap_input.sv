module eqc_ap_input
  import eqc_pkg::*;
#(
  parameter int NEW_TAP = 16
) (
  input  logic                          clk,
  input  logic                          gated_clk,
  input  logic                          rst_n,

  input  logic                          smp_valid,
  input  logic signed [SAMPLE_BITS-1:0] smp_i,
  input  logic signed [SAMPLE_BITS-1:0] smp_q,

  output logic                          faded,
  output logic                          clean,
  output logic signed [SAMPLE_BITS-1:0] new_i,
  output logic signed [SAMPLE_BITS-1:0] new_q,
  output logic signed [SAMPLE_BITS-1:0] old_i,
  output logic signed [SAMPLE_BITS-1:0] old_q
);

  localparam int FADE_BITS = $clog2(FADE_CYCLES + 1);
  localparam int RUN_BITS = $clog2(FFT_BINS + 1);
  localparam int LINE_DEPTH = NEW_TAP + HALF_BINS;

  // input register and fade counter, on the ungated clock
  logic                          take;
  logic                          sample_valid;
  logic signed [SAMPLE_BITS-1:0] sample_i;
  logic signed [SAMPLE_BITS-1:0] sample_q;
  logic [FADE_BITS-1:0]          fade_count;

  assign take = smp_valid && rst_n;

  always_ff @(posedge clk) begin
    sample_valid <= take;
    sample_i <= take ? smp_i : '0;
    sample_q <= take ? smp_q : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || smp_valid) begin
      fade_count <= '0;
    end else if (!faded) begin
      fade_count <= fade_count + 1'b1;
    end
  end

  assign faded = fade_count == FADE_BITS'(FADE_CYCLES);

  // run of valid samples
  logic [RUN_BITS-1:0] run_count;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || !sample_valid) begin
      run_count <= '0;
    end else if (!clean) begin
      run_count <= run_count + 1'b1;
    end
  end

  assign clean = run_count == RUN_BITS'(FFT_BINS);

  // delay line
  logic signed [SAMPLE_BITS-1:0] line_i [LINE_DEPTH];
  logic signed [SAMPLE_BITS-1:0] line_q [LINE_DEPTH];

  always_ff @(posedge gated_clk) begin
    line_i[0] <= sample_i;
    line_q[0] <= sample_q;
    for (int k = 1; k < LINE_DEPTH; k++) begin
      line_i[k] <= line_i[k-1];
      line_q[k] <= line_q[k-1];
    end
  end

  assign new_i = line_i[NEW_TAP-1];
  assign new_q = line_q[NEW_TAP-1];
  assign old_i = line_i[LINE_DEPTH-1];
  assign old_q = line_q[LINE_DEPTH-1];

endmodule
