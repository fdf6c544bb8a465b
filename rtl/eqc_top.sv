module eqc_top
  import eqc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,

  // samples, one port group per aperture
  input  logic        smp0_valid,
  input  logic [7:0]  smp0_i,
  input  logic [7:0]  smp0_q,
  input  logic        smp1_valid,
  input  logic [7:0]  smp1_i,
  input  logic [7:0]  smp1_q,
  input  logic        smp2_valid,
  input  logic [7:0]  smp2_i,
  input  logic [7:0]  smp2_q,
  input  logic        smp3_valid,
  input  logic [7:0]  smp3_i,
  input  logic [7:0]  smp3_q,
  input  logic        smp4_valid,
  input  logic [7:0]  smp4_i,
  input  logic [7:0]  smp4_q,
  input  logic        smp5_valid,
  input  logic [7:0]  smp5_i,
  input  logic [7:0]  smp5_q,
  input  logic        smp6_valid,
  input  logic [7:0]  smp6_i,
  input  logic [7:0]  smp6_q,
  input  logic        smp7_valid,
  input  logic [7:0]  smp7_i,
  input  logic [7:0]  smp7_q,

  // soft symbols
  output logic        sym_valid,
  output logic [7:0]  sym_i,
  output logic [7:0]  sym_q,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

endmodule
