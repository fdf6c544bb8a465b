module eqc_leg_station
  import eqc_pkg::*;
(
  input  logic                  clk,
  input  logic                  valid_in,
  input  logic [4*LEG_BITS-1:0] data_in,
  output logic                  valid_out,
  output logic [4*LEG_BITS-1:0] data_out
);

  always_ff @(posedge clk) begin
    valid_out <= valid_in;
    data_out <= data_in;
  end

endmodule
