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

  // schedule: the edge after T_b at which each step launches position 0 of block b
  localparam int FRAME_LEAD = 3;
  localparam int SUM_OFFSET = LEG_LATENCY + 4;
  localparam int INVERSE_LATENCY = 51;
  localparam int KEPT_OFFSET = SUM_OFFSET + INVERSE_LATENCY;
  localparam int ERROR_SAMPLE_OFFSET = SYM_LATENCY + 1;
  localparam int ERROR_FRAME_OFFSET = ERROR_SAMPLE_OFFSET - HALF_BINS;
  localparam int ERROR_BIN_OFFSET = ERROR_LATENCY - 2;

  // from the first leg of a block at the pins to its last error bin there
  localparam int DRAIN_CYCLES = ERROR_LATENCY + FFT_BINS - LEG_LATENCY;

  // the soft symbol register takes the kept sample
  assert property (@(posedge clk) KEPT_OFFSET + 1 == SYM_LATENCY);

  // resets; the port keeps its own view of rst_n, which asserts without delay
  logic core_rst_n;
  logic port_rst_n;
  logic core_running;

  eqc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  eqc_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  eqc_reset_sync u_core_state (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_running)
  );

  // partition status
  logic [APERTURES-1:0] ap_active;
  logic [APERTURES-1:0] ap_sat;
  logic [APERTURES-1:0] active_seen;
  logic [APERTURES-1:0] sat_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active_seen <= '0;
      sat_seen <= '0;
    end else begin
      active_seen <= ap_active;
      sat_seen <= ap_sat;
    end
  end

  // data path clock gate, open while any partition is awake and until the pipeline has drained
  logic [7:0] drain_count;
  logic       datapath_on;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drain_count <= 8'(DRAIN_CYCLES);
      datapath_on <= 1'b1;
    end else begin
      if (|active_seen) begin
        drain_count <= 8'(DRAIN_CYCLES);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 8'd1;
      end
      datapath_on <= (|active_seen) | (drain_count != '0);
    end
  end

  eqc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_on | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // register port and bank
  logic                 access;
  logic                 access_write;
  logic [7:0]           access_addr;
  logic [31:0]          access_wdata;
  logic [31:0]          read_value;
  logic                 ctrl_adapt;
  logic                 ctrl_train;
  logic [3:0]           mu;
  logic [APERTURES-1:0] ap_enable;
  logic [APERTURES-1:0] winit_pending;
  logic [14:0]          train_seed;
  logic                 seed_pending;
  logic [4:0]           train_slip;
  logic                 slip_pending;
  logic [3:0]           stat_window;
  logic                 window_pending;
  logic [31:0]          error_power;
  logic [15:0]          symbol_errors;
  logic [31:0]          window_count;
  logic                 frame_capture;
  logic                 winit_launch;

  eqc_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (port_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_running (core_running),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_value   (read_value)
  );

  eqc_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access          (access),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .read_value      (read_value),
    .frame_capture   (frame_capture),
    .winit_launch    (winit_launch),
    .ap_active       (active_seen),
    .ap_sat          (sat_seen),
    .datapath_active (datapath_on),
    .error_power     (error_power),
    .symbol_errors   (symbol_errors),
    .window_count    (window_count),
    .ctrl_adapt      (ctrl_adapt),
    .ctrl_train      (ctrl_train),
    .mu              (mu),
    .ap_enable       (ap_enable),
    .winit_pending   (winit_pending),
    .train_seed      (train_seed),
    .seed_pending    (seed_pending),
    .train_slip      (train_slip),
    .slip_pending    (slip_pending),
    .stat_window     (stat_window),
    .window_pending  (window_pending)
  );

  // frame counter and broadcast to the partitions
  logic [7:0]                            timer;
  logic                                  err_valid;
  logic [1:0]                            err_slot;
  logic signed [ERROR_BITS-1:0]          err_i;
  logic signed [ERROR_BITS-1:0]          err_q;
  logic [APERTURES-1:0]                  ap_rst_n;
  logic [APERTURES-1:0]                  ap_frame_start;
  logic [APERTURES-1:0]                  ap_frame_adapt;
  logic [APERTURES-1:0][1:0]             ap_frame_slot;
  logic [APERTURES-1:0]                  ap_cfg_enable;
  logic [APERTURES-1:0]                  ap_cfg_adapt;
  logic [APERTURES-1:0][3:0]             ap_cfg_mu;
  logic [APERTURES-1:0]                  ap_cfg_winit;
  logic [APERTURES-1:0]                  ap_err_valid;
  logic [APERTURES-1:0][1:0]             ap_err_slot;
  logic [APERTURES-1:0][2*ERROR_BITS-1:0] ap_err_data;

  eqc_broadcast u_broadcast (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst_n          (core_rst_n),
    .timer          (timer),
    .frame_capture  (frame_capture),
    .winit_launch   (winit_launch),
    .cfg_enable     (ap_enable),
    .cfg_adapt      (ctrl_adapt),
    .cfg_mu         (mu),
    .winit_pending  (winit_pending),
    .err_valid      (err_valid),
    .err_slot       (err_slot),
    .err_data       ({err_q, err_i}),
    .ap_rst_n       (ap_rst_n),
    .ap_frame_start (ap_frame_start),
    .ap_frame_adapt (ap_frame_adapt),
    .ap_frame_slot  (ap_frame_slot),
    .ap_cfg_enable  (ap_cfg_enable),
    .ap_cfg_adapt   (ap_cfg_adapt),
    .ap_cfg_mu      (ap_cfg_mu),
    .ap_cfg_winit   (ap_cfg_winit),
    .ap_err_valid   (ap_err_valid),
    .ap_err_slot    (ap_err_slot),
    .ap_err_data    (ap_err_data)
  );

  // legs, one station where each enters the spine and one at the combiner
  logic [APERTURES-1:0]                 spec_valid;
  logic [APERTURES-1:0][4*LEG_BITS-1:0] spec_data;
  logic [APERTURES-1:0]                 leg_valid;
  logic [APERTURES-1:0][4*LEG_BITS-1:0] leg_data;

  for (genvar a = 0; a < APERTURES; a++) begin : g_leg
    logic                  entry_valid;
    logic [4*LEG_BITS-1:0] entry_data;

    eqc_leg_station u_entry (
      .clk       (gated_clk),
      .valid_in  (spec_valid[a]),
      .data_in   (spec_data[a]),
      .valid_out (entry_valid),
      .data_out  (entry_data)
    );

    eqc_leg_station u_center (
      .clk       (gated_clk),
      .valid_in  (entry_valid),
      .data_in   (entry_data),
      .valid_out (leg_valid[a]),
      .data_out  (leg_data[a])
    );
  end

  // combiner
  logic                       sum_valid;
  logic signed [SUM_BITS-1:0] even_i;
  logic signed [SUM_BITS-1:0] even_q;
  logic signed [SUM_BITS-1:0] odd_i;
  logic signed [SUM_BITS-1:0] odd_q;

  eqc_combiner u_combiner (
    .clk       (gated_clk),
    .leg_valid (leg_valid),
    .leg_data  (leg_data),
    .sum_valid (sum_valid),
    .even_i    (even_i),
    .even_q    (even_q),
    .odd_i     (odd_i),
    .odd_q     (odd_q)
  );

  // inverse transform
  logic [4:0]                 sum_position;
  logic signed [SUM_BITS+6:0] kept_i;
  logic signed [SUM_BITS+6:0] kept_q;

  assign sum_position = timer[4:0] - 5'(SUM_OFFSET);

  eqc_ifft u_ifft (
    .clk      (gated_clk),
    .position (sum_position),
    .even_i   (even_i),
    .even_q   (even_q),
    .odd_i    (odd_i),
    .odd_q    (odd_q),
    .kept_i   (kept_i),
    .kept_q   (kept_q)
  );

  // slicer
  logic [4:0]        kept_position;
  logic signed [8:0] error_i;
  logic signed [8:0] error_q;
  logic              error_valid;

  assign kept_position = timer[4:0] - 5'(KEPT_OFFSET);

  eqc_slicer #(
    .FRAME_TO_SYMBOL (SYM_LATENCY + FRAME_LEAD),
    .SUM_TO_SYMBOL   (SYM_LATENCY - SUM_OFFSET)
  ) u_slicer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .kept_position (kept_position),
    .first_symbol  (timer == 8'(KEPT_OFFSET)),
    .frame_capture (frame_capture),
    .valid_capture (timer[4:0] == 5'(SUM_OFFSET)),
    .sum_valid     (sum_valid),
    .kept_i        (kept_i),
    .kept_q        (kept_q),
    .train         (ctrl_train),
    .seed_load     (seed_pending),
    .seed          (train_seed),
    .slip_load     (slip_pending),
    .slip          (train_slip),
    .window_load   (window_pending),
    .window        (stat_window),
    .sym_valid     (sym_valid),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .error_i       (error_i),
    .error_q       (error_q),
    .error_valid   (error_valid),
    .error_power   (error_power),
    .symbol_errors (symbol_errors),
    .window_count  (window_count)
  );

  // error transform; frame position 32 + n carries error sample n of an adapted block
  logic [7:0] error_block;

  assign error_block = timer - 8'(ERROR_SAMPLE_OFFSET);

  eqc_errfft #(
    .LATENCY (ERROR_BIN_OFFSET - ERROR_FRAME_OFFSET)
  ) u_errfft (
    .clk            (gated_clk),
    .rst_n          (core_rst_n),
    .frame_position (timer[5:0] - 6'(ERROR_FRAME_OFFSET)),
    .error_i        (error_i),
    .error_q        (error_q),
    .block_valid    (error_valid),
    .block_slot     (error_block[7:6]),
    .err_valid      (err_valid),
    .err_slot       (err_slot),
    .err_i          (err_i),
    .err_q          (err_q)
  );

  // top chains are stitched after placement
  logic unused_bits;

  assign scan_out[39:32] = '0;
  assign unused_bits = ^{scan_in[39:32], error_block[5:0]};

  // partitions
  eqc_aperture u_ap0 (
    .clk         (clk),
    .rst_n       (ap_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .smp_valid   (smp0_valid),
    .smp_i       (smp0_i),
    .smp_q       (smp0_q),
    .spec_valid  (spec_valid[0]),
    .spec_data   (spec_data[0]),
    .frame_start (ap_frame_start[0]),
    .frame_adapt (ap_frame_adapt[0]),
    .frame_slot  (ap_frame_slot[0]),
    .err_valid   (ap_err_valid[0]),
    .err_slot    (ap_err_slot[0]),
    .err_data    (ap_err_data[0]),
    .cfg_enable  (ap_cfg_enable[0]),
    .cfg_adapt   (ap_cfg_adapt[0]),
    .cfg_mu      (ap_cfg_mu[0]),
    .cfg_winit   (ap_cfg_winit[0]),
    .ap_active   (ap_active[0]),
    .ap_sat      (ap_sat[0])
  );

  eqc_aperture u_ap1 (
    .clk         (clk),
    .rst_n       (ap_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .smp_valid   (smp1_valid),
    .smp_i       (smp1_i),
    .smp_q       (smp1_q),
    .spec_valid  (spec_valid[1]),
    .spec_data   (spec_data[1]),
    .frame_start (ap_frame_start[1]),
    .frame_adapt (ap_frame_adapt[1]),
    .frame_slot  (ap_frame_slot[1]),
    .err_valid   (ap_err_valid[1]),
    .err_slot    (ap_err_slot[1]),
    .err_data    (ap_err_data[1]),
    .cfg_enable  (ap_cfg_enable[1]),
    .cfg_adapt   (ap_cfg_adapt[1]),
    .cfg_mu      (ap_cfg_mu[1]),
    .cfg_winit   (ap_cfg_winit[1]),
    .ap_active   (ap_active[1]),
    .ap_sat      (ap_sat[1])
  );

  eqc_aperture u_ap2 (
    .clk         (clk),
    .rst_n       (ap_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .smp_valid   (smp2_valid),
    .smp_i       (smp2_i),
    .smp_q       (smp2_q),
    .spec_valid  (spec_valid[2]),
    .spec_data   (spec_data[2]),
    .frame_start (ap_frame_start[2]),
    .frame_adapt (ap_frame_adapt[2]),
    .frame_slot  (ap_frame_slot[2]),
    .err_valid   (ap_err_valid[2]),
    .err_slot    (ap_err_slot[2]),
    .err_data    (ap_err_data[2]),
    .cfg_enable  (ap_cfg_enable[2]),
    .cfg_adapt   (ap_cfg_adapt[2]),
    .cfg_mu      (ap_cfg_mu[2]),
    .cfg_winit   (ap_cfg_winit[2]),
    .ap_active   (ap_active[2]),
    .ap_sat      (ap_sat[2])
  );

  eqc_aperture u_ap3 (
    .clk         (clk),
    .rst_n       (ap_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .smp_valid   (smp3_valid),
    .smp_i       (smp3_i),
    .smp_q       (smp3_q),
    .spec_valid  (spec_valid[3]),
    .spec_data   (spec_data[3]),
    .frame_start (ap_frame_start[3]),
    .frame_adapt (ap_frame_adapt[3]),
    .frame_slot  (ap_frame_slot[3]),
    .err_valid   (ap_err_valid[3]),
    .err_slot    (ap_err_slot[3]),
    .err_data    (ap_err_data[3]),
    .cfg_enable  (ap_cfg_enable[3]),
    .cfg_adapt   (ap_cfg_adapt[3]),
    .cfg_mu      (ap_cfg_mu[3]),
    .cfg_winit   (ap_cfg_winit[3]),
    .ap_active   (ap_active[3]),
    .ap_sat      (ap_sat[3])
  );

  eqc_aperture u_ap4 (
    .clk         (clk),
    .rst_n       (ap_rst_n[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .smp_valid   (smp4_valid),
    .smp_i       (smp4_i),
    .smp_q       (smp4_q),
    .spec_valid  (spec_valid[4]),
    .spec_data   (spec_data[4]),
    .frame_start (ap_frame_start[4]),
    .frame_adapt (ap_frame_adapt[4]),
    .frame_slot  (ap_frame_slot[4]),
    .err_valid   (ap_err_valid[4]),
    .err_slot    (ap_err_slot[4]),
    .err_data    (ap_err_data[4]),
    .cfg_enable  (ap_cfg_enable[4]),
    .cfg_adapt   (ap_cfg_adapt[4]),
    .cfg_mu      (ap_cfg_mu[4]),
    .cfg_winit   (ap_cfg_winit[4]),
    .ap_active   (ap_active[4]),
    .ap_sat      (ap_sat[4])
  );

  eqc_aperture u_ap5 (
    .clk         (clk),
    .rst_n       (ap_rst_n[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .smp_valid   (smp5_valid),
    .smp_i       (smp5_i),
    .smp_q       (smp5_q),
    .spec_valid  (spec_valid[5]),
    .spec_data   (spec_data[5]),
    .frame_start (ap_frame_start[5]),
    .frame_adapt (ap_frame_adapt[5]),
    .frame_slot  (ap_frame_slot[5]),
    .err_valid   (ap_err_valid[5]),
    .err_slot    (ap_err_slot[5]),
    .err_data    (ap_err_data[5]),
    .cfg_enable  (ap_cfg_enable[5]),
    .cfg_adapt   (ap_cfg_adapt[5]),
    .cfg_mu      (ap_cfg_mu[5]),
    .cfg_winit   (ap_cfg_winit[5]),
    .ap_active   (ap_active[5]),
    .ap_sat      (ap_sat[5])
  );

  eqc_aperture u_ap6 (
    .clk         (clk),
    .rst_n       (ap_rst_n[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .smp_valid   (smp6_valid),
    .smp_i       (smp6_i),
    .smp_q       (smp6_q),
    .spec_valid  (spec_valid[6]),
    .spec_data   (spec_data[6]),
    .frame_start (ap_frame_start[6]),
    .frame_adapt (ap_frame_adapt[6]),
    .frame_slot  (ap_frame_slot[6]),
    .err_valid   (ap_err_valid[6]),
    .err_slot    (ap_err_slot[6]),
    .err_data    (ap_err_data[6]),
    .cfg_enable  (ap_cfg_enable[6]),
    .cfg_adapt   (ap_cfg_adapt[6]),
    .cfg_mu      (ap_cfg_mu[6]),
    .cfg_winit   (ap_cfg_winit[6]),
    .ap_active   (ap_active[6]),
    .ap_sat      (ap_sat[6])
  );

  eqc_aperture u_ap7 (
    .clk         (clk),
    .rst_n       (ap_rst_n[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .smp_valid   (smp7_valid),
    .smp_i       (smp7_i),
    .smp_q       (smp7_q),
    .spec_valid  (spec_valid[7]),
    .spec_data   (spec_data[7]),
    .frame_start (ap_frame_start[7]),
    .frame_adapt (ap_frame_adapt[7]),
    .frame_slot  (ap_frame_slot[7]),
    .err_valid   (ap_err_valid[7]),
    .err_slot    (ap_err_slot[7]),
    .err_data    (ap_err_data[7]),
    .cfg_enable  (ap_cfg_enable[7]),
    .cfg_adapt   (ap_cfg_adapt[7]),
    .cfg_mu      (ap_cfg_mu[7]),
    .cfg_winit   (ap_cfg_winit[7]),
    .ap_active   (ap_active[7]),
    .ap_sat      (ap_sat[7])
  );

endmodule
