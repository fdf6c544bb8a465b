module eqc_rot45
  import eqc_twiddle_pkg::*;
#(
  parameter int BITS = 20,
  parameter bit INVERSE = 1'b0
) (
  input  logic                   clk,
  input  logic [1:0]             angle,
  input  logic signed [BITS-1:0] in_i,
  input  logic signed [BITS-1:0] in_q,
  output logic signed [BITS+14:0] p_i,
  output logic signed [BITS+14:0] p_q
);

  // Rotation by angle times 45 degrees, clockwise unless INVERSE, scaled by 2^14 as the product
  // of eqc_cmul. At 45 and 135 degrees both twiddle parts are +-11585, so each part of the full
  // product is 11585 times a sum or difference of x_i and x_q, and one constant multiplier serves.
  localparam logic signed [15:0] AXIS = TW64_I[0];
  localparam logic signed [15:0] DIAGONAL = TW64_I[8];

  logic signed [BITS:0] x_i;
  logic signed [BITS:0] x_q;
  logic signed [BITS:0] a_i;
  logic signed [BITS:0] a_q;
  logic                 diagonal;

  assign x_i = (BITS+1)'(in_i);
  assign x_q = (BITS+1)'(in_q);

  // sums and differences
  always_ff @(posedge clk) begin
    diagonal <= angle[0];
    case ({INVERSE, angle})
      3'b001: begin
        a_i <= x_i + x_q;
        a_q <= x_q - x_i;
      end
      3'b010: begin
        a_i <= x_q;
        a_q <= -x_i;
      end
      3'b011: begin
        a_i <= x_q - x_i;
        a_q <= -x_i - x_q;
      end
      3'b101: begin
        a_i <= x_i - x_q;
        a_q <= x_i + x_q;
      end
      3'b110: begin
        a_i <= -x_q;
        a_q <= x_i;
      end
      3'b111: begin
        a_i <= -x_i - x_q;
        a_q <= x_i - x_q;
      end
      default: begin
        a_i <= x_i;
        a_q <= x_q;
      end
    endcase
  end

  // scaling
  always_ff @(posedge clk) begin
    if (diagonal) begin
      p_i <= (BITS+15)'(a_i) * (BITS+15)'(DIAGONAL);
      p_q <= (BITS+15)'(a_q) * (BITS+15)'(DIAGONAL);
    end else begin
      p_i <= (BITS+15)'(a_i) * (BITS+15)'(AXIS);
      p_q <= (BITS+15)'(a_q) * (BITS+15)'(AXIS);
    end
  end

endmodule
