module eqc_lms_update
  import eqc_pkg::*;
#(
  parameter  int WEIGHT_WAIT = 10,
  localparam int BIN_BITS = SPECTRUM_BITS - 1,
  localparam int WORD_BITS = 2 * WEIGHT_BITS,
  localparam int SLOTS = 4,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int MU_BITS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // error broadcast
  input  logic                          err_valid,
  input  logic [SLOT_BITS-1:0]          err_slot,
  input  logic [2*ERROR_BITS-1:0]       err_data,

  // spectra of the forward block
  input  logic                          store_enable,
  input  logic [SLOT_BITS-1:0]          store_slot,
  input  logic [POS_BITS-1:0]           store_pos,
  input  logic signed [BIN_BITS-1:0]    even_i,
  input  logic signed [BIN_BITS-1:0]    even_q,
  input  logic signed [BIN_BITS-1:0]    odd_i,
  input  logic signed [BIN_BITS-1:0]    odd_q,

  // weights of the forward read
  input  logic                          read_odd,
  input  logic [WORD_BITS-1:0]          even_weight,
  input  logic [WORD_BITS-1:0]          odd_weight,

  // update schedule
  input  logic [POS_BITS-1:0]           issue_pos,
  input  logic                          issue_odd,
  input  logic [MU_BITS-1:0]            issue_mu,
  input  logic                          issue_init,
  input  logic [POS_BITS-1:0]           next_write_pos,

  // slot flags
  input  logic                          flag_set,
  input  logic [SLOT_BITS-1:0]          flag_set_slot,
  output logic                          flags_pending,
  output logic                          pipe_busy,

  // spectra macro
  output logic                          spectra_read_enable,
  output logic [SLOT_BITS+POS_BITS-1:0] spectra_read_addr,
  input  logic [4*SPECTRUM_BITS-1:0]    spectra_read_data,
  output logic                          spectra_write_enable,
  output logic [SLOT_BITS+POS_BITS-1:0] spectra_write_addr,
  output logic [4*SPECTRUM_BITS-1:0]    spectra_write_data,

  // weight macros' write ports
  output logic                          even_write_enable,
  output logic                          odd_write_enable,
  output logic [POS_BITS-1:0]           weight_write_addr,
  output logic [WORD_BITS-1:0]          even_write_data,
  output logic [WORD_BITS-1:0]          odd_write_data
);

  localparam int ERR_OPERAND_BITS = ERROR_BITS + 1;
  localparam int PROD_BITS = BIN_BITS + ERR_OPERAND_BITS + 1;
  localparam int STEP_BITS = PROD_BITS - 1;
  localparam int MULT_LATENCY = 4;
  localparam int DEPTH = MULT_LATENCY + 3;
  localparam int SHIFT_STAGE = MULT_LATENCY + 2;
  localparam logic signed [STEP_BITS-1:0] WEIGHT_MAX = STEP_BITS'((1 << (WEIGHT_BITS - 1)) - 1);
  localparam logic signed [STEP_BITS-1:0] WEIGHT_MIN = -STEP_BITS'(1 << (WEIGHT_BITS - 1));
  localparam logic signed [WEIGHT_BITS-1:0] EIGHTH = WEIGHT_BITS'(1) <<< (WEIGHT_BITS - 4);

  // error port register
  logic                          err_valid_q;
  logic [SLOT_BITS-1:0]          err_slot_q;
  logic signed [ERROR_BITS-1:0]  err_i_q;
  logic signed [ERROR_BITS-1:0]  err_q_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid_q <= 1'b0;
    end else begin
      err_valid_q <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    err_slot_q <= err_slot;
    err_i_q <= err_data[0 +: ERROR_BITS];
    err_q_q <= err_data[ERROR_BITS +: ERROR_BITS];
  end

  // slot flags
  logic [SLOTS-1:0] slot_flag;
  logic             issue_update;
  logic             last_bin;

  assign issue_update = err_valid_q && slot_flag[err_slot_q] && !issue_init;
  assign last_bin = err_valid_q && issue_odd && (issue_pos == POS_BITS'(HALF_BINS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_flag <= '0;
    end else begin
      if (flag_set) begin
        slot_flag[flag_set_slot] <= 1'b1;
      end
      if (last_bin) begin
        slot_flag[err_slot_q] <= 1'b0;
      end
      if (issue_init && issue_pos == '0) begin
        slot_flag <= '0;
      end
    end
  end

  assign flags_pending = |slot_flag;

  // spectra store, one word per position
  assign spectra_write_enable = store_enable;
  assign spectra_write_addr = {store_slot, store_pos};
  assign spectra_write_data = {
    SPECTRUM_BITS'(odd_q),
    SPECTRUM_BITS'(odd_i),
    SPECTRUM_BITS'(even_q),
    SPECTRUM_BITS'(even_i)
  };

  assign spectra_read_enable = issue_update;
  assign spectra_read_addr = {err_slot_q, issue_pos};

  // tags of the update pipeline
  logic             tag_update [1:DEPTH];
  logic             tag_init [1:DEPTH];
  logic             tag_odd [1:DEPTH];
  logic [MU_BITS-1:0] tag_shift [1:SHIFT_STAGE-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= DEPTH; k++) begin
        tag_update[k] <= 1'b0;
        tag_init[k] <= 1'b0;
      end
    end else begin
      tag_update[1] <= issue_update;
      tag_init[1] <= issue_init;
      for (int k = 2; k <= DEPTH; k++) begin
        tag_update[k] <= tag_update[k-1];
        tag_init[k] <= tag_init[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_odd[1] <= issue_odd;
    tag_shift[1] <= issue_mu - 1'b1;
    for (int k = 2; k <= DEPTH; k++) begin
      tag_odd[k] <= tag_odd[k-1];
    end
    for (int k = 2; k < SHIFT_STAGE; k++) begin
      tag_shift[k] <= tag_shift[k-1];
    end
  end

  always_comb begin
    pipe_busy = 1'b0;
    for (int k = 1; k <= DEPTH; k++) begin
      pipe_busy = pipe_busy || tag_update[k] || tag_init[k];
    end
  end

  // gradient conj(X) E, formed as (j conj(X)) (-j E) so that no operand needs a negated spectrum
  logic signed [ERR_OPERAND_BITS-1:0] err_op_i;
  logic signed [ERR_OPERAND_BITS-1:0] err_op_q;
  logic signed [BIN_BITS-1:0]         x_i;
  logic signed [BIN_BITS-1:0]         x_q;
  logic signed [PROD_BITS-1:0]        grad_i;
  logic signed [PROD_BITS-1:0]        grad_q;

  always_ff @(posedge clk) begin
    err_op_i <= ERR_OPERAND_BITS'(err_q_q);
    err_op_q <= -ERR_OPERAND_BITS'(err_i_q);
  end

  assign x_i = tag_odd[1] ? BIN_BITS'(spectra_read_data[2*SPECTRUM_BITS +: SPECTRUM_BITS])
                          : BIN_BITS'(spectra_read_data[0 +: SPECTRUM_BITS]);
  assign x_q = tag_odd[1] ? BIN_BITS'(spectra_read_data[3*SPECTRUM_BITS +: SPECTRUM_BITS])
                          : BIN_BITS'(spectra_read_data[SPECTRUM_BITS +: SPECTRUM_BITS]);

  eqc_cmul #(
    .A_BITS (BIN_BITS),
    .B_BITS (ERR_OPERAND_BITS)
  ) u_gradient (
    .clk (clk),
    .a_i (x_q),
    .a_q (x_i),
    .b_i (err_op_i),
    .b_q (err_op_q),
    .p_i (grad_i),
    .p_q (grad_q)
  );

  // step: rnd(g, mu) = ((g >>> (mu - 1)) + 1) >>> 1, the final half LSB going in as a carry below
  logic signed [STEP_BITS-1:0] step_i;
  logic signed [STEP_BITS-1:0] step_q;

  always_ff @(posedge clk) begin
    step_i <= STEP_BITS'(grad_i >>> tag_shift[SHIFT_STAGE-1]);
    step_q <= STEP_BITS'(grad_q >>> tag_shift[SHIFT_STAGE-1]);
  end

  // weights held until the step is ready
  logic [WORD_BITS-1:0] weight_delay [WEIGHT_WAIT];

  always_ff @(posedge clk) begin
    weight_delay[0] <= read_odd ? odd_weight : even_weight;
    for (int k = 1; k < WEIGHT_WAIT; k++) begin
      weight_delay[k] <= weight_delay[k-1];
    end
  end

  // saturating add
  logic signed [WEIGHT_BITS-1:0] old_i;
  logic signed [WEIGHT_BITS-1:0] old_q;
  logic signed [STEP_BITS-1:0]   half_i;
  logic signed [STEP_BITS-1:0]   half_q;
  logic signed [STEP_BITS-1:0]   carry_i;
  logic signed [STEP_BITS-1:0]   carry_q;
  logic signed [STEP_BITS-1:0]   total_i;
  logic signed [STEP_BITS-1:0]   total_q;
  logic signed [WEIGHT_BITS-1:0] new_i;
  logic signed [WEIGHT_BITS-1:0] new_q;

  assign old_i = weight_delay[WEIGHT_WAIT-1][0 +: WEIGHT_BITS];
  assign old_q = weight_delay[WEIGHT_WAIT-1][WEIGHT_BITS +: WEIGHT_BITS];
  assign half_i = step_i >>> 1;
  assign half_q = step_q >>> 1;
  assign carry_i = {{(STEP_BITS - 1){1'b0}}, step_i[0]};
  assign carry_q = {{(STEP_BITS - 1){1'b0}}, step_q[0]};
  assign total_i = STEP_BITS'(old_i) + half_i + carry_i;
  assign total_q = STEP_BITS'(old_q) + half_q + carry_q;

  always_ff @(posedge clk) begin
    if (total_i > WEIGHT_MAX) begin
      new_i <= WEIGHT_BITS'(WEIGHT_MAX);
    end else if (total_i < WEIGHT_MIN) begin
      new_i <= WEIGHT_BITS'(WEIGHT_MIN);
    end else begin
      new_i <= WEIGHT_BITS'(total_i);
    end
    if (total_q > WEIGHT_MAX) begin
      new_q <= WEIGHT_BITS'(WEIGHT_MAX);
    end else if (total_q < WEIGHT_MIN) begin
      new_q <= WEIGHT_BITS'(WEIGHT_MIN);
    end else begin
      new_q <= WEIGHT_BITS'(total_q);
    end
  end

  // write-back; an initialization writes the centre tap (1/8)(-j)^k to both macros
  logic                          flip;
  logic signed [WEIGHT_BITS-1:0] centre;

  always_ff @(posedge clk) begin
    for (int k = 0; k < POS_BITS; k++) begin
      weight_write_addr[k] <= next_write_pos[POS_BITS-1-k];
    end
  end

  assign flip = weight_write_addr[0];
  assign centre = flip ? -EIGHTH : EIGHTH;

  assign even_write_enable = tag_init[DEPTH] || (tag_update[DEPTH] && !tag_odd[DEPTH]);
  assign odd_write_enable = tag_init[DEPTH] || (tag_update[DEPTH] && tag_odd[DEPTH]);
  assign even_write_data = tag_init[DEPTH] ? {{WEIGHT_BITS{1'b0}}, centre} : {new_q, new_i};
  assign odd_write_data = tag_init[DEPTH] ? {-centre, {WEIGHT_BITS{1'b0}}} : {new_q, new_i};

  // a slot is never overwritten while its update is pending; judged only where rst_n was also high
  // a pipeline depth earlier, so that no state from before the first reset is judged
  a_slot_free: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n, DEPTH + 1) && store_enable |-> !slot_flag[store_slot]
  ) else $error("spectra slot %0d written while its update is pending", store_slot);

endmodule
