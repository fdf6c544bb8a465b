module eqc_aperture
  import eqc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // schedule, in cycles after the input register takes new sample 0 of a block
  localparam int SPLIT_LATENCY = 5;
  localparam int FFT_LATENCY = 36;
  localparam int UPDATE_DEPTH = 7;
  localparam int MULT_START = WEIGHT_READ_LATENCY + 1;
  localparam int FFT_START = MULT_START - FFT_LATENCY;
  localparam int SPLIT_START = FFT_START - SPLIT_LATENCY;
  localparam int ADDRESS_START = WEIGHT_READ_LATENCY - 2;
  localparam int ISSUE_START = ERROR_LATENCY + 1 - UPDATE_BLOCK_LAG * HALF_BINS;
  localparam int WRITE_START = ISSUE_START + UPDATE_DEPTH;
  localparam int WEIGHT_WAIT = WRITE_START - 1 - MULT_START;
  localparam int LOOP_BOUND = 240;
  localparam int FRAME_TO_WRITE = ERROR_LATENCY + 2 + UPDATE_DEPTH;

  localparam int BIN_BITS = SPECTRUM_BITS - 1;
  localparam int SPLIT_BITS = SAMPLE_BITS + 2;
  localparam int WORD_BITS = 2 * WEIGHT_BITS;

  // root clock gate
  logic gate_enable;
  logic gated_clk;

  eqc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // input and delay line; the transform is shorter than the weight read schedule, so the samples
  // wait at the head of the line
  logic                          faded;
  logic                          clean;
  logic signed [SAMPLE_BITS-1:0] new_i;
  logic signed [SAMPLE_BITS-1:0] new_q;
  logic signed [SAMPLE_BITS-1:0] old_i;
  logic signed [SAMPLE_BITS-1:0] old_q;

  eqc_ap_input #(
    .NEW_TAP (SPLIT_START)
  ) u_input (
    .clk       (clk),
    .gated_clk (gated_clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .faded     (faded),
    .clean     (clean),
    .new_i     (new_i),
    .new_q     (new_q),
    .old_i     (old_i),
    .old_q     (old_q)
  );

  // control
  logic [POS_BITS-1:0] phase;
  logic                flags_pending;
  logic                pipe_busy;
  logic                leg_valid;
  logic                leg_sat;
  logic                store_enable;
  logic [1:0]          store_slot;
  logic                read_odd;
  logic                issue_odd;
  logic [3:0]          issue_mu;
  logic                issue_init;
  logic                flag_set;
  logic [1:0]          flag_set_slot;

  eqc_ap_ctrl u_ctrl (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .faded         (faded),
    .clean         (clean),
    .flags_pending (flags_pending),
    .pipe_busy     (pipe_busy),
    .gate_enable   (gate_enable),
    .frame_start   (frame_start),
    .frame_adapt   (frame_adapt),
    .frame_slot    (frame_slot),
    .cfg_enable    (cfg_enable),
    .cfg_adapt     (cfg_adapt),
    .cfg_mu        (cfg_mu),
    .cfg_winit     (cfg_winit),
    .phase         (phase),
    .leg_valid     (leg_valid),
    .spec_valid    (spec_valid),
    .leg_sat       (leg_sat),
    .store_enable  (store_enable),
    .store_slot    (store_slot),
    .read_odd      (read_odd),
    .issue_odd     (issue_odd),
    .issue_mu      (issue_mu),
    .issue_init    (issue_init),
    .flag_set      (flag_set),
    .flag_set_slot (flag_set_slot),
    .ap_active     (ap_active),
    .ap_sat        (ap_sat)
  );

  // positions of each step in the current cycle
  logic [POS_BITS-1:0] split_pos;
  logic [POS_BITS-1:0] fft_pos;
  logic [POS_BITS-1:0] read_pos;
  logic [POS_BITS-1:0] store_pos;
  logic [POS_BITS-1:0] issue_pos;
  logic [POS_BITS-1:0] next_write_pos;

  assign split_pos = phase - POS_BITS'(SPLIT_START);
  assign fft_pos = phase - POS_BITS'(FFT_START);
  assign read_pos = phase - POS_BITS'(ADDRESS_START);
  assign store_pos = phase - POS_BITS'(MULT_START);
  assign issue_pos = phase - POS_BITS'(ISSUE_START);
  assign next_write_pos = phase - POS_BITS'(WRITE_START - 1);

  // forward transform
  logic signed [SPLIT_BITS-1:0] a_i;
  logic signed [SPLIT_BITS-1:0] a_q;
  logic signed [SPLIT_BITS-1:0] b_i;
  logic signed [SPLIT_BITS-1:0] b_q;
  logic signed [BIN_BITS-1:0]   even_i;
  logic signed [BIN_BITS-1:0]   even_q;
  logic signed [BIN_BITS-1:0]   odd_i;
  logic signed [BIN_BITS-1:0]   odd_q;

  eqc_fft_split u_split (
    .clk      (gated_clk),
    .position (split_pos),
    .new_i    (new_i),
    .new_q    (new_q),
    .old_i    (old_i),
    .old_q    (old_q),
    .a_i      (a_i),
    .a_q      (a_q),
    .b_i      (b_i),
    .b_q      (b_q)
  );

  eqc_fft32_dif #(
    .IN_BITS (SPLIT_BITS)
  ) u_fft_even (
    .clk    (gated_clk),
    .in_pos (fft_pos),
    .in_i   (a_i),
    .in_q   (a_q),
    .out_i  (even_i),
    .out_q  (even_q)
  );

  eqc_fft32_dif #(
    .IN_BITS (SPLIT_BITS)
  ) u_fft_odd (
    .clk    (gated_clk),
    .in_pos (fft_pos),
    .in_i   (b_i),
    .in_q   (b_q),
    .out_i  (odd_i),
    .out_q  (odd_q)
  );

  // weight macros
  logic [POS_BITS-1:0]  read_addr;
  logic [WORD_BITS-1:0] even_word;
  logic [WORD_BITS-1:0] odd_word;
  logic                 even_write_enable;
  logic                 odd_write_enable;
  logic [POS_BITS-1:0]  weight_write_addr;
  logic [WORD_BITS-1:0] even_write_data;
  logic [WORD_BITS-1:0] odd_write_data;

  eqc_rf_32x46 u_weight_even (
    .clk          (gated_clk),
    .read_enable  (1'b1),
    .read_addr    (read_addr),
    .read_data    (even_word),
    .write_enable (even_write_enable),
    .write_addr   (weight_write_addr),
    .write_data   (even_write_data)
  );

  eqc_rf_32x46 u_weight_odd (
    .clk          (gated_clk),
    .read_enable  (1'b1),
    .read_addr    (read_addr),
    .read_data    (odd_word),
    .write_enable (odd_write_enable),
    .write_addr   (weight_write_addr),
    .write_data   (odd_write_data)
  );

  // weighting and leg
  logic [WORD_BITS-1:0] even_weight;
  logic [WORD_BITS-1:0] odd_weight;

  eqc_weight_mult u_weight_mult (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .read_pos    (read_pos),
    .read_addr   (read_addr),
    .even_word   (even_word),
    .odd_word    (odd_word),
    .even_weight (even_weight),
    .odd_weight  (odd_weight),
    .even_i      (even_i),
    .even_q      (even_q),
    .odd_i       (odd_i),
    .odd_q       (odd_q),
    .leg_valid   (leg_valid),
    .spec_valid  (spec_valid),
    .spec_data   (spec_data),
    .leg_sat     (leg_sat)
  );

  // spectra macro and update
  logic                            spectra_read_enable;
  logic [6:0]                      spectra_read_addr;
  logic [4*SPECTRUM_BITS-1:0]      spectra_read_data;
  logic                            spectra_write_enable;
  logic [6:0]                      spectra_write_addr;
  logic [4*SPECTRUM_BITS-1:0]      spectra_write_data;

  eqc_rf_128x64 u_spectra (
    .clk          (gated_clk),
    .read_enable  (spectra_read_enable),
    .read_addr    (spectra_read_addr),
    .read_data    (spectra_read_data),
    .write_enable (spectra_write_enable),
    .write_addr   (spectra_write_addr),
    .write_data   (spectra_write_data)
  );

  eqc_lms_update #(
    .WEIGHT_WAIT (WEIGHT_WAIT)
  ) u_update (
    .clk                  (gated_clk),
    .rst_n                (rst_n),
    .err_valid            (err_valid),
    .err_slot             (err_slot),
    .err_data             (err_data),
    .store_enable         (store_enable),
    .store_slot           (store_slot),
    .store_pos            (store_pos),
    .even_i               (even_i),
    .even_q               (even_q),
    .odd_i                (odd_i),
    .odd_q                (odd_q),
    .read_odd             (read_odd),
    .even_weight          (even_weight),
    .odd_weight           (odd_weight),
    .issue_pos            (issue_pos),
    .issue_odd            (issue_odd),
    .issue_mu             (issue_mu),
    .issue_init           (issue_init),
    .next_write_pos            (next_write_pos),
    .flag_set             (flag_set),
    .flag_set_slot        (flag_set_slot),
    .flags_pending        (flags_pending),
    .pipe_busy            (pipe_busy),
    .spectra_read_enable  (spectra_read_enable),
    .spectra_read_addr    (spectra_read_addr),
    .spectra_read_data    (spectra_read_data),
    .spectra_write_enable (spectra_write_enable),
    .spectra_write_addr   (spectra_write_addr),
    .spectra_write_data   (spectra_write_data),
    .even_write_enable    (even_write_enable),
    .odd_write_enable     (odd_write_enable),
    .weight_write_addr    (weight_write_addr),
    .even_write_data      (even_write_data),
    .odd_write_data       (odd_write_data)
  );

  assign scan_out = '0;

  // Each check below needs rst_n high at the start of its own look-back as well as now. Until the
  // first reset has acted the partition state and the look-back are arbitrary, and a reset inside
  // the look-back clears the pipelines that could raise the antecedent.

  // a weight read and write never meet on one address
  a_weight_ports: assert property (
    @(posedge gated_clk) disable iff (!rst_n)
    $past(rst_n, UPDATE_DEPTH + 1) && (even_write_enable || odd_write_enable)
    |-> weight_write_addr != read_addr
  ) else $error("weight read and write of address %0d in one cycle", read_addr);

  // the delays below span whole blocks, which is the point of these two checks
  /* verilator lint_off TICKCOUNT */

  // error arrival: first bin of a block at its fixed phase after an adapted frame, with that frame's slot
  a_error_phase: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n, ERROR_LATENCY + 1) && err_valid && (!$past(err_valid) || err_slot != $past(err_slot))
    |-> $past(frame_start && frame_adapt, ERROR_LATENCY + 1) && $past(frame_slot, ERROR_LATENCY + 1) == err_slot
  ) else $error("error block at the wrong phase or slot");

  // adaptation loop: the even bin of position 0 is the first write corrected by a block's error
  a_loop_bound: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n, FRAME_TO_WRITE) && even_write_enable && !odd_write_enable && weight_write_addr == '0
    |-> $past(frame_start && frame_adapt, FRAME_TO_WRITE)
        && $past(frame_slot, FRAME_TO_WRITE) == $past(err_slot, UPDATE_DEPTH + 1)
        && FRAME_TO_WRITE - HALF_BINS + 1 <= LOOP_BOUND
  ) else $error("weight write outside the adaptation loop bound");

  /* verilator lint_on TICKCOUNT */

endmodule
