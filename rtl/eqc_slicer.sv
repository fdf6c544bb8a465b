module eqc_slicer
  import eqc_pkg::*;
#(
  parameter int FRAME_TO_SYMBOL = 123,
  parameter int SUM_TO_SYMBOL = 52
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // schedule
  input  logic [4:0]                 kept_position,
  input  logic                       first_symbol,
  input  logic                       frame_capture,
  input  logic                       valid_capture,

  // data path
  input  logic                       sum_valid,
  input  logic signed [SUM_BITS+6:0] kept_i,
  input  logic signed [SUM_BITS+6:0] kept_q,

  // block settings, taken with each frame
  input  logic                       train,
  input  logic                       seed_load,
  input  logic [14:0]                seed,
  input  logic                       slip_load,
  input  logic [4:0]                 slip,
  input  logic                       window_load,
  input  logic [3:0]                 window,

  // soft symbols
  output logic                       sym_valid,
  output logic signed [SOFT_BITS-1:0] sym_i,
  output logic signed [SOFT_BITS-1:0] sym_q,

  // error samples
  output logic signed [8:0]          error_i,
  output logic signed [8:0]          error_q,
  output logic                       error_valid,

  // statistics
  output logic [31:0]                error_power,
  output logic [15:0]                symbol_errors,
  output logic [31:0]                window_count
);

  localparam int KEPT_BITS = SUM_BITS + 7;
  localparam int ROUNDED_BITS = KEPT_BITS - 6;
  localparam int SETTINGS_AGE = (FRAME_TO_SYMBOL - 1) / HALF_BINS;
  localparam int VALID_AGE = (SUM_TO_SYMBOL - 2) / HALF_BINS;

  // settings of the blocks between frame launch and first symbol
  typedef struct packed {
    logic        train;
    logic        seed_load;
    logic [14:0] seed;
    logic        slip_load;
    logic [4:0]  slip;
    logic        window_load;
    logic [3:0]  window;
  } settings_t;

  settings_t settings [SETTINGS_AGE+1];
  settings_t current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k <= SETTINGS_AGE; k++) begin
        settings[k] <= '0;
      end
    end else if (frame_capture) begin
      settings[0].train <= train;
      settings[0].seed_load <= seed_load;
      settings[0].seed <= seed;
      settings[0].slip_load <= slip_load;
      settings[0].slip <= slip;
      settings[0].window_load <= window_load;
      settings[0].window <= window;
      for (int k = 1; k <= SETTINGS_AGE; k++) begin
        settings[k] <= settings[k-1];
      end
    end
  end

  assign current = settings[SETTINGS_AGE];

  // blocks with a valid leg, taken at position 0 of each combined block
  logic [VALID_AGE:0] valid_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_history <= '0;
    end else if (valid_capture) begin
      valid_history <= {valid_history[VALID_AGE-1:0], sum_valid};
    end
  end

  // symbol cadence
  logic symbols_on;
  logic starting;
  logic symbol_edge;
  logic boundary;
  logic block_valid;
  logic block_train;
  logic window_restart;
  logic [3:0] window_next;
  logic valid_now;

  assign starting = first_symbol & !symbols_on;
  assign symbol_edge = !kept_position[0] & (symbols_on | starting);
  assign boundary = symbol_edge & (kept_position == '0);
  assign valid_now = boundary ? valid_history[VALID_AGE] : block_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols_on <= 1'b0;
      sym_valid <= 1'b0;
      block_valid <= 1'b0;
      block_train <= 1'b0;
      window_restart <= 1'b0;
      window_next <= '0;
    end else begin
      symbols_on <= symbols_on | starting;
      sym_valid <= symbol_edge;
      if (boundary) begin
        block_valid <= valid_history[VALID_AGE];
        block_train <= current.train;
        window_restart <= current.window_load;
        window_next <= current.window;
      end
    end
  end

  // soft symbol, sat(rnd(y, 6), 8), zero for a block without a valid leg
  logic signed [KEPT_BITS-1:0]    biased_i;
  logic signed [KEPT_BITS-1:0]    biased_q;
  logic signed [ROUNDED_BITS-1:0] rounded_i;
  logic signed [ROUNDED_BITS-1:0] rounded_q;
  logic signed [SOFT_BITS-1:0]    soft_i;
  logic signed [SOFT_BITS-1:0]    soft_q;

  assign biased_i = kept_i + KEPT_BITS'(32);
  assign biased_q = kept_q + KEPT_BITS'(32);
  assign rounded_i = biased_i[KEPT_BITS-1:6];
  assign rounded_q = biased_q[KEPT_BITS-1:6];

  logic unused_fraction;

  assign unused_fraction = ^{biased_i[5:0], biased_q[5:0]};

  always_comb begin
    if (rounded_i > ROUNDED_BITS'(127)) begin
      soft_i = 8'sd127;
    end else if (rounded_i < -ROUNDED_BITS'(128)) begin
      soft_i = -8'sd128;
    end else begin
      soft_i = rounded_i[SOFT_BITS-1:0];
    end
    if (rounded_q > ROUNDED_BITS'(127)) begin
      soft_q = 8'sd127;
    end else if (rounded_q < -ROUNDED_BITS'(128)) begin
      soft_q = -8'sd128;
    end else begin
      soft_q = rounded_q[SOFT_BITS-1:0];
    end
  end

  // on the free-running clock, so the output leaves a flop without the gate's delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_i <= '0;
      sym_q <= '0;
    end else if (symbol_edge) begin
      sym_i <= valid_now ? soft_i : '0;
      sym_q <= valid_now ? soft_q : '0;
    end
  end

  // training sequence, PRBS15 x^15 + x^14 + 1, two bits a symbol
  function automatic logic [14:0] prbs_advance(input logic [14:0] state, input int bits);
    logic [14:0] next;
    next = state;
    for (int k = 0; k < bits; k++) begin
      next = {next[13:0], next[14] ^ next[13]};
    end
    return next;
  endfunction

  logic [14:0] generator;
  logic [4:0]  hold_count;
  logic [14:0] base;
  logic [14:0] jump1;
  logic [14:0] jump2;
  logic [14:0] jump4;
  logic [14:0] jump8;
  logic        slip_ahead;
  logic        slip_hold;

  // at a block boundary the seed is loaded first, then the slip applies
  always_comb begin
    if (boundary && current.seed_load) begin
      base = current.seed;
    end else if (starting || hold_count != '0) begin
      base = generator;
    end else begin
      base = prbs_advance(generator, 2);
    end
    jump1 = current.slip[0] ? prbs_advance(base, 2) : base;
    jump2 = current.slip[1] ? prbs_advance(jump1, 4) : jump1;
    jump4 = current.slip[2] ? prbs_advance(jump2, 8) : jump2;
    jump8 = current.slip[3] ? prbs_advance(jump4, 16) : jump4;
  end

  assign slip_ahead = boundary & current.slip_load & !current.slip[4];
  assign slip_hold = boundary & current.slip_load & current.slip[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generator <= 15'h7fff;
      hold_count <= '0;
    end else if (symbol_edge) begin
      generator <= slip_ahead ? jump8 : base;
      if (slip_hold) begin
        hold_count <= -current.slip;
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 5'd1;
      end
    end
  end

  // decision, reference and error, e = d - s at symbol samples
  localparam logic signed [8:0] PLUS = 9'(DECISION_LEVEL);
  localparam logic signed [8:0] MINUS = -9'(DECISION_LEVEL);

  logic              train_i;
  logic              train_q;
  logic              negative_i;
  logic              negative_q;
  logic signed [8:0] reference_i;
  logic signed [8:0] reference_q;
  logic              mismatch;
  logic              error_strobe;
  logic              error_restart;

  // a training bit of 1 and a negative soft value both give -64
  assign train_i = generator[14] ^ generator[13];
  assign train_q = generator[13] ^ generator[12];
  assign negative_i = block_train ? train_i : sym_i[SOFT_BITS-1];
  assign negative_q = block_train ? train_q : sym_q[SOFT_BITS-1];
  assign reference_i = negative_i ? MINUS : PLUS;
  assign reference_q = negative_q ? MINUS : PLUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_i <= '0;
      error_q <= '0;
      error_valid <= 1'b0;
      mismatch <= 1'b0;
      error_strobe <= 1'b0;
      error_restart <= 1'b0;
    end else begin
      error_i <= sym_valid ? reference_i - 9'(sym_i) : '0;
      error_q <= sym_valid ? reference_q - 9'(sym_q) : '0;
      error_valid <= block_valid;
      mismatch <= (sym_i[SOFT_BITS-1] ^ train_i) | (sym_q[SOFT_BITS-1] ^ train_q);
      error_strobe <= sym_valid;
      error_restart <= sym_valid & window_restart & (kept_position == 5'd1);
    end
  end

  // statistics, squares then accumulation
  logic [15:0] square_i;
  logic [15:0] square_q;
  logic        square_mismatch;
  logic        square_strobe;
  logic        square_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_i <= '0;
      square_q <= '0;
      square_mismatch <= 1'b0;
      square_strobe <= 1'b0;
      square_restart <= 1'b0;
    end else begin
      square_i <= 16'(error_i) * 16'(error_i);
      square_q <= 16'(error_q) * 16'(error_q);
      square_mismatch <= mismatch;
      square_strobe <= error_strobe;
      square_restart <= error_restart;
    end
  end

  // windows of 2^(4 + W) symbols; a new setting abandons the window in progress
  logic [14:0] window_mask;
  logic [14:0] mask_now;
  logic [14:0] count;
  logic [14:0] count_base;
  logic [31:0] power_sum;
  logic [31:0] power_base;
  logic [32:0] power_next;
  logic [15:0] errors_sum;
  logic [15:0] errors_base;
  logic        window_last;

  function automatic logic [14:0] window_bits(input logic [3:0] size);
    return 15'((32'd1 << (32'(size) + 32'd4)) - 32'd1);
  endfunction

  assign mask_now = square_restart ? window_bits(window_next) : window_mask;
  assign count_base = square_restart ? '0 : count;
  assign power_base = square_restart ? '0 : power_sum;
  assign errors_base = square_restart ? '0 : errors_sum;
  assign power_next = 33'(power_base) + 33'(square_i) + 33'(square_q);
  assign window_last = &(count_base | ~mask_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_mask <= window_bits(4'd4);
      count <= '0;
      power_sum <= '0;
      errors_sum <= '0;
      error_power <= '0;
      symbol_errors <= '0;
      window_count <= '0;
    end else if (square_strobe) begin
      window_mask <= mask_now;
      if (window_last) begin
        count <= '0;
        power_sum <= '0;
        errors_sum <= '0;
        error_power <= power_next[32] ? '1 : power_next[31:0];
        symbol_errors <= errors_base + 16'(square_mismatch);
        window_count <= window_count + 32'd1;
      end else begin
        count <= count_base + 15'd1;
        power_sum <= power_next[32] ? '1 : power_next[31:0];
        errors_sum <= errors_base + 16'(square_mismatch);
      end
    end
  end

endmodule
