module eqc_ap_ctrl
  import eqc_pkg::*;
#(
  localparam int SLOT_BITS = 2,
  localparam int MU_BITS = 4
) (
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 rst_n,

  // idle detection
  input  logic                 smp_valid,
  input  logic                 faded,
  input  logic                 clean,
  input  logic                 flags_pending,
  input  logic                 pipe_busy,
  output logic                 gate_enable,

  // frame bus and configuration
  input  logic                 frame_start,
  input  logic                 frame_adapt,
  input  logic [SLOT_BITS-1:0] frame_slot,
  input  logic                 cfg_enable,
  input  logic                 cfg_adapt,
  input  logic [MU_BITS-1:0]   cfg_mu,
  input  logic                 cfg_winit,

  // block phase, 0 in the cycle after the input register takes new sample 0
  output logic [POS_BITS-1:0]  phase,

  // leg
  output logic                 leg_valid,
  input  logic                 spec_valid,
  input  logic                 leg_sat,

  // forward block at the weight products and the spectra store
  output logic                 store_enable,
  output logic [SLOT_BITS-1:0] store_slot,
  output logic                 read_odd,

  // forward block whose weights the update writes
  output logic                 issue_odd,
  output logic [MU_BITS-1:0]   issue_mu,
  output logic                 issue_init,

  // slot flag of a finished spectrum
  output logic                 flag_set,
  output logic [SLOT_BITS-1:0] flag_set_slot,

  // status
  output logic                 ap_active,
  output logic                 ap_sat
);

  // context reload points, one cycle before each step takes position 0 of a block
  localparam int MULT_START = WEIGHT_READ_LATENCY + 1;
  localparam int ISSUE_START = ERROR_LATENCY + 1 - UPDATE_BLOCK_LAG * HALF_BINS;
  localparam logic [POS_BITS-1:0] FORWARD_RELOAD = POS_BITS'(MULT_START - 1);
  localparam logic [POS_BITS-1:0] ISSUE_RELOAD = POS_BITS'(ISSUE_START - 1);
  localparam logic [POS_BITS-1:0] LEG_RELOAD = POS_BITS'(LEG_LATENCY - 2);

  // frame strobe and initialization request, on the ungated clock; a strobe left in a stopped register
  // would otherwise be taken a second time at the first edge after a wake-up
  logic frame_q;
  logic init_flag;
  logic init_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_q <= 1'b0;
    end else begin
      frame_q <= frame_start;
    end
  end

  assign init_start = frame_q && init_flag;

  // a request is taken only by a frame that the gated logic sees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_flag <= 1'b1;
    end else begin
      init_flag <= cfg_winit || (init_flag && !(init_start && gate_enable));
    end
  end

  // frame and configuration registers
  logic                 adapt_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic                 enable_q;
  logic                 cfg_adapt_q;
  logic [MU_BITS-1:0]   mu_q;

  always_ff @(posedge gated_clk) begin
    adapt_q <= frame_adapt;
    slot_q <= frame_slot;
    enable_q <= cfg_enable;
    cfg_adapt_q <= cfg_adapt;
    mu_q <= (cfg_mu < MU_BITS'(MU_MIN)) ? MU_BITS'(MU_MIN) : cfg_mu;
  end

  // block phase
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (frame_q) begin
      phase <= POS_BITS'(1);
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // current and previous block
  logic                 current_adapt;
  logic [SLOT_BITS-1:0] current_slot;
  logic                 current_enable;
  logic                 current_update_on;
  logic [MU_BITS-1:0]   current_mu;
  logic                 current_init;
  logic                 previous_adapt;
  logic [SLOT_BITS-1:0] previous_slot;
  logic                 previous_enable;
  logic                 previous_update_on;
  logic [MU_BITS-1:0]   previous_mu;
  logic                 previous_init;
  logic                 previous_clean;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      current_adapt <= 1'b0;
      current_enable <= 1'b0;
      current_update_on <= 1'b0;
      current_init <= 1'b0;
      previous_adapt <= 1'b0;
      previous_enable <= 1'b0;
      previous_update_on <= 1'b0;
      previous_init <= 1'b0;
      previous_clean <= 1'b0;
    end else if (frame_q) begin
      current_adapt <= adapt_q;
      current_enable <= enable_q;
      current_update_on <= cfg_adapt_q;
      current_init <= init_start;
      previous_adapt <= current_adapt;
      previous_enable <= current_enable;
      previous_update_on <= current_update_on;
      previous_init <= current_init;
      previous_clean <= clean;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (frame_q) begin
      current_slot <= slot_q;
      current_mu <= mu_q;
      previous_slot <= current_slot;
      previous_mu <= current_mu;
    end
  end

  // leg valid for the whole block
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      leg_valid <= 1'b0;
    end else if (phase == LEG_RELOAD) begin
      leg_valid <= previous_clean && previous_enable;
    end
  end

  // forward context: spectra store and the weight taken by the update
  logic forward_adapt;
  logic forward_clean;
  logic forward_update_on;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      forward_adapt <= 1'b0;
      forward_clean <= 1'b0;
      forward_update_on <= 1'b0;
    end else if (phase == FORWARD_RELOAD) begin
      forward_adapt <= previous_adapt;
      forward_clean <= previous_clean;
      forward_update_on <= previous_enable && previous_update_on && !previous_init;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == FORWARD_RELOAD) begin
      store_slot <= previous_slot;
    end
  end

  assign store_enable = forward_adapt;
  assign read_odd = !forward_adapt;

  // the flag is set once the whole spectrum is stored
  assign flag_set = (phase == FORWARD_RELOAD) && forward_adapt && forward_clean && forward_update_on
                    && !init_flag && !current_init && !previous_init;
  assign flag_set_slot = store_slot;

  // update context
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue_init <= 1'b0;
    end else if (phase == ISSUE_RELOAD) begin
      issue_init <= previous_init;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (phase == ISSUE_RELOAD) begin
      issue_odd <= !previous_adapt;
      issue_mu <= previous_mu;
    end
  end

  // root clock gate enable and status, on the ungated clock
  logic busy;

  assign busy = flags_pending || pipe_busy || issue_init || current_init || previous_init
                || (previous_adapt && previous_clean) || (forward_adapt && forward_clean);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= smp_valid || !faded || busy;
    end
  end

  assign ap_active = gate_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ap_sat <= 1'b0;
    end else begin
      ap_sat <= (ap_sat && !frame_q) || (spec_valid && leg_sat);
    end
  end

endmodule
