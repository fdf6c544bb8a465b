module eqc_broadcast
  import eqc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 gated_clk,
  input  logic                                 rst_n,

  // time base
  output logic [7:0]                           timer,
  output logic                                 frame_capture,
  output logic                                 winit_launch,

  // settings from the register bank
  input  logic [APERTURES-1:0]                 cfg_enable,
  input  logic                                 cfg_adapt,
  input  logic [3:0]                           cfg_mu,
  input  logic [APERTURES-1:0]                 winit_pending,

  // error from the transform
  input  logic                                 err_valid,
  input  logic [1:0]                           err_slot,
  input  logic [2*ERROR_BITS-1:0]              err_data,

  // partition pins
  output logic [APERTURES-1:0]                 ap_rst_n,
  output logic [APERTURES-1:0]                 ap_frame_start,
  output logic [APERTURES-1:0]                 ap_frame_adapt,
  output logic [APERTURES-1:0][1:0]            ap_frame_slot,
  output logic [APERTURES-1:0]                 ap_cfg_enable,
  output logic [APERTURES-1:0]                 ap_cfg_adapt,
  output logic [APERTURES-1:0][3:0]            ap_cfg_mu,
  output logic [APERTURES-1:0]                 ap_cfg_winit,
  output logic [APERTURES-1:0]                 ap_err_valid,
  output logic [APERTURES-1:0][1:0]            ap_err_slot,
  output logic [APERTURES-1:0][2*ERROR_BITS-1:0] ap_err_data
);

  // The timer reads (k - T_0) mod 256 after edge k. Block b's frame leaves its launch register
  // at T_b - 3 and passes the root station and the station at each partition.
  localparam int FRAME_LEAD = 3;
  localparam logic [7:0] TIMER_RESET = 8'(1 - SAMPLE0_EDGE);
  localparam logic [4:0] FRAME_PHASE = 5'(-FRAME_LEAD - 1);

  logic [7:0] block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= TIMER_RESET;
    end else begin
      timer <= timer + 8'd1;
    end
  end

  assign frame_capture = timer[4:0] == FRAME_PHASE;
  assign winit_launch = timer[4:0] == FRAME_PHASE - 5'd1;
  assign block = timer + 8'(FRAME_LEAD + 1);

  logic unused_position;

  assign unused_position = ^block[4:0];

  // frame and settings launch
  logic                 launch_start;
  logic                 launch_adapt;
  logic [1:0]           launch_slot;
  logic [APERTURES-1:0] launch_enable;
  logic                 launch_cfg_adapt;
  logic [3:0]           launch_mu;
  logic [APERTURES-1:0] launch_winit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_start <= 1'b0;
      launch_adapt <= 1'b0;
      launch_slot <= '0;
      launch_enable <= '0;
      launch_cfg_adapt <= 1'b0;
      launch_mu <= '0;
      launch_winit <= '0;
    end else begin
      launch_start <= frame_capture;
      if (frame_capture) begin
        launch_adapt <= !block[5];
        launch_slot <= block[7:6];
        launch_enable <= cfg_enable;
        launch_cfg_adapt <= cfg_adapt;
        launch_mu <= cfg_mu;
      end
      launch_winit <= winit_launch ? winit_pending : '0;
    end
  end

  // root station
  logic                 root_rst_n;
  logic                 root_start;
  logic                 root_adapt;
  logic [1:0]           root_slot;
  logic [APERTURES-1:0] root_enable;
  logic                 root_cfg_adapt;
  logic [3:0]           root_mu;
  logic [APERTURES-1:0] root_winit;

  always_ff @(posedge clk) begin
    root_rst_n <= rst_n;
    root_start <= launch_start;
    root_adapt <= launch_adapt;
    root_slot <= launch_slot;
    root_enable <= launch_enable;
    root_cfg_adapt <= launch_cfg_adapt;
    root_mu <= launch_mu;
    root_winit <= launch_winit;
  end

  // partition stations
  always_ff @(posedge clk) begin
    for (int a = 0; a < APERTURES; a++) begin
      ap_rst_n[a] <= root_rst_n;
      ap_frame_start[a] <= root_start;
      ap_frame_adapt[a] <= root_adapt;
      ap_frame_slot[a] <= root_slot;
      ap_cfg_enable[a] <= root_enable[a];
      ap_cfg_adapt[a] <= root_cfg_adapt;
      ap_cfg_mu[a] <= root_mu;
      ap_cfg_winit[a] <= root_winit[a];
    end
  end

  // error stations, on the data path clock
  logic                    root_err_valid;
  logic [1:0]              root_err_slot;
  logic [2*ERROR_BITS-1:0] root_err_data;

  always_ff @(posedge gated_clk) begin
    root_err_valid <= err_valid;
    root_err_slot <= err_slot;
    root_err_data <= err_data;
    for (int a = 0; a < APERTURES; a++) begin
      ap_err_valid[a] <= root_err_valid;
      ap_err_slot[a] <= root_err_slot;
      ap_err_data[a] <= root_err_data;
    end
  end

endmodule
