module eqc_aperture
  import eqc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // samples
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  // spectrum leg
  output logic        spec_valid,
  output logic [55:0] spec_data,

  // frame bus
  input  logic        frame_start,
  input  logic        frame_adapt,
  input  logic [1:0]  frame_slot,

  // error broadcast
  input  logic        err_valid,
  input  logic [1:0]  err_slot,
  input  logic [27:0] err_data,

  // configuration
  input  logic        cfg_enable,
  input  logic        cfg_adapt,
  input  logic [3:0]  cfg_mu,
  input  logic        cfg_winit,

  // status
  output logic        ap_active,
  output logic        ap_sat
);

  assign scan_out = '0;

endmodule
