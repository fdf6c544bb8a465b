package eqc_tb_pkg;

  import eqc_pkg::MU_MIN;

  // register map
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
  localparam int REGISTER_COUNT = 13;

  localparam logic [31:0] DESIGN_ID = 32'h4551_4301;

  // error power of one all-zero symbol: (+64 - 0)^2 in I and in Q
  localparam int ZERO_SYMBOL_POWER = 8192;

  function automatic bit is_mapped(logic [7:0] address);
    return address < 8'(REGISTER_COUNT);
  endfunction

  // registers whose value changes only by a write or a core reset
  function automatic bit is_static(logic [7:0] address);
    case (address)
      ADDR_CTRL, ADDR_MU, ADDR_AP_ENABLE, ADDR_TRAIN_SEED, ADDR_STAT_WINDOW: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      ADDR_CTRL: return 32'h3;
      ADDR_MU: return 32'd8;
      ADDR_AP_ENABLE: return 32'hff;
      ADDR_TRAIN_SEED: return 32'h7fff;
      ADDR_STAT_WINDOW: return 32'd4;
      ADDR_ID: return DESIGN_ID;
      default: return 32'h0;
    endcase
  endfunction

  // value read back after a write of data to a static, command or unmapped register
  function automatic logic [31:0] stored_value(logic [7:0] address, logic [31:0] data);
    case (address)
      ADDR_CTRL: return data & 32'h3;
      ADDR_MU: return (data[3:0] < 4'(MU_MIN)) ? 32'(MU_MIN) : 32'(data[3:0]);
      ADDR_AP_ENABLE: return data & 32'hff;
      ADDR_TRAIN_SEED: return (data[14:0] == 15'd0) ? 32'h7fff : 32'(data[14:0]);
      ADDR_STAT_WINDOW: return (data[3:0] > 4'd11) ? 32'd11 : 32'(data[3:0]);
      ADDR_ID: return DESIGN_ID;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      ADDR_CTRL: return "CTRL";
      ADDR_MU: return "MU";
      ADDR_AP_ENABLE: return "AP_ENABLE";
      ADDR_WEIGHT_INIT: return "WEIGHT_INIT";
      ADDR_TRAIN_SEED: return "TRAIN_SEED";
      ADDR_TRAIN_SLIP: return "TRAIN_SLIP";
      ADDR_STATUS: return "STATUS";
      ADDR_SATURATION: return "SATURATION";
      ADDR_STAT_WINDOW: return "STAT_WINDOW";
      ADDR_ERROR_POWER: return "ERROR_POWER";
      ADDR_SYMBOL_ERRORS: return "SYMBOL_ERRORS";
      ADDR_WINDOW_COUNT: return "WINDOW_COUNT";
      ADDR_ID: return "ID";
      default: return $sformatf("0x%02h", address);
    endcase
  endfunction

  function automatic int symbols_per_window(int window_code);
    return 1 << (4 + window_code);
  endfunction

endpackage
