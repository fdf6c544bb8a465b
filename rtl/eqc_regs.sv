module eqc_regs
  import eqc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // access from the register port
  input  logic                 access,
  input  logic                 access_write,
  input  logic [7:0]           access_addr,
  input  logic [31:0]          access_wdata,
  output logic [31:0]          read_value,

  // block boundary strobes
  input  logic                 frame_capture,
  input  logic                 winit_launch,

  // status
  input  logic [APERTURES-1:0] ap_active,
  input  logic [APERTURES-1:0] ap_sat,
  input  logic                 datapath_active,
  input  logic [31:0]          error_power,
  input  logic [15:0]          symbol_errors,
  input  logic [31:0]          window_count,

  // settings
  output logic                 ctrl_adapt,
  output logic                 ctrl_train,
  output logic [3:0]           mu,
  output logic [APERTURES-1:0] ap_enable,
  output logic [APERTURES-1:0] winit_pending,
  output logic [14:0]          train_seed,
  output logic                 seed_pending,
  output logic [4:0]           train_slip,
  output logic                 slip_pending,
  output logic [3:0]           stat_window,
  output logic                 window_pending
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_MU = 8'h01;
  localparam logic [7:0] ADDR_AP_ENABLE = 8'h02;
  localparam logic [7:0] ADDR_WEIGHT_INIT = 8'h03;
  localparam logic [7:0] ADDR_TRAIN_SEED = 8'h04;
  localparam logic [7:0] ADDR_TRAIN_SLIP = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_SATURATION = 8'h07;
  localparam logic [7:0] ADDR_STAT_WINDOW = 8'h08;
  localparam logic [7:0] ADDR_ERROR_POWER = 8'h09;
  localparam logic [7:0] ADDR_SYMBOL_ERRORS = 8'h0a;
  localparam logic [7:0] ADDR_WINDOW_COUNT = 8'h0b;
  localparam logic [7:0] ADDR_ID = 8'h0c;
  localparam logic [31:0] DESIGN_ID = 32'h4551_4301;
  localparam logic [3:0] WINDOW_MAX = 4'd11;

  logic [APERTURES-1:0] saturation;
  logic                 write;
  logic                 unused_wdata;

  assign unused_wdata = ^access_wdata[31:15];

  assign write = access & access_write;

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_adapt <= 1'b1;
      ctrl_train <= 1'b1;
      mu <= 4'd8;
      ap_enable <= '1;
      train_seed <= 15'h7fff;
      train_slip <= '0;
      stat_window <= 4'd4;
    end else if (write) begin
      case (access_addr)
        ADDR_CTRL: begin
          ctrl_adapt <= access_wdata[0];
          ctrl_train <= access_wdata[1];
        end
        ADDR_MU: begin
          mu <= (access_wdata[3:0] < 4'(MU_MIN)) ? 4'(MU_MIN) : access_wdata[3:0];
        end
        ADDR_AP_ENABLE: begin
          ap_enable <= access_wdata[APERTURES-1:0];
        end
        ADDR_TRAIN_SEED: begin
          train_seed <= (access_wdata[14:0] == '0) ? 15'h7fff : access_wdata[14:0];
        end
        ADDR_TRAIN_SLIP: begin
          train_slip <= access_wdata[4:0];
        end
        ADDR_STAT_WINDOW: begin
          stat_window <= (access_wdata[3:0] > WINDOW_MAX) ? WINDOW_MAX : access_wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // writes that take effect at the next block boundary; a write in the capture cycle waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winit_pending <= '0;
      seed_pending <= 1'b0;
      slip_pending <= 1'b0;
      window_pending <= 1'b0;
    end else begin
      if (write && access_addr == ADDR_WEIGHT_INIT) begin
        winit_pending <= (winit_launch ? '0 : winit_pending) | access_wdata[APERTURES-1:0];
      end else if (winit_launch) begin
        winit_pending <= '0;
      end
      if (write && access_addr == ADDR_TRAIN_SEED) begin
        seed_pending <= 1'b1;
      end else if (frame_capture) begin
        seed_pending <= 1'b0;
      end
      if (write && access_addr == ADDR_TRAIN_SLIP) begin
        slip_pending <= 1'b1;
      end else if (frame_capture) begin
        slip_pending <= 1'b0;
      end
      if (write && access_addr == ADDR_STAT_WINDOW) begin
        window_pending <= 1'b1;
      end else if (frame_capture) begin
        window_pending <= 1'b0;
      end
    end
  end

  // sticky saturation, write 1 to clear; a new saturation wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation <= '0;
    end else if (write && access_addr == ADDR_SATURATION) begin
      saturation <= (saturation & ~access_wdata[APERTURES-1:0]) | ap_sat;
    end else begin
      saturation <= saturation | ap_sat;
    end
  end

  // read
  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_CTRL: read_value[1:0] = {ctrl_train, ctrl_adapt};
      ADDR_MU: read_value[3:0] = mu;
      ADDR_AP_ENABLE: read_value[APERTURES-1:0] = ap_enable;
      ADDR_TRAIN_SEED: read_value[14:0] = train_seed;
      ADDR_STATUS: read_value[APERTURES:0] = {datapath_active, ap_active};
      ADDR_SATURATION: read_value[APERTURES-1:0] = saturation;
      ADDR_STAT_WINDOW: read_value[3:0] = stat_window;
      ADDR_ERROR_POWER: read_value = error_power;
      ADDR_SYMBOL_ERRORS: read_value[15:0] = symbol_errors;
      ADDR_WINDOW_COUNT: read_value = window_count;
      ADDR_ID: read_value = DESIGN_ID;
      default: read_value = '0;
    endcase
  end

endmodule
