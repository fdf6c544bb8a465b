module eqc_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eqc_pkg::*;


  localparam real CLK_PERIOD = 1.0;
  localparam real REG_PERIOD = 10.0;
  localparam real REG_PHASE = 1.27;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int PORT_RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 2400;
  localparam int SYMBOL0_EDGE = SAMPLE0_EDGE + SYM_LATENCY + 1;
  localparam int RESET_SETTLE_EDGES = 8;
  localparam int PORT_SETTLE_EDGES = 2;
  localparam int ACCESS_TIMEOUT = 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic sym_valid;
  logic [7:0] sym_i;
  logic [7:0] sym_q;
  logic reg_req = 1'b0;
  logic reg_write = 1'bx;
  logic [7:0] reg_addr = 8'hxx;
  logic [31:0] reg_wdata = 32'hxxxx_xxxx;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [39:0] scan_out;

  // every aperture invalid, with unknown sample data
  eqc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (40'h0),
    .scan_out   (scan_out),
    .smp0_valid (1'b0),
    .smp0_i     (8'hxx),
    .smp0_q     (8'hxx),
    .smp1_valid (1'b0),
    .smp1_i     (8'hxx),
    .smp1_q     (8'hxx),
    .smp2_valid (1'b0),
    .smp2_i     (8'hxx),
    .smp2_q     (8'hxx),
    .smp3_valid (1'b0),
    .smp3_i     (8'hxx),
    .smp3_q     (8'hxx),
    .smp4_valid (1'b0),
    .smp4_i     (8'hxx),
    .smp4_q     (8'hxx),
    .smp5_valid (1'b0),
    .smp5_i     (8'hxx),
    .smp5_q     (8'hxx),
    .smp6_valid (1'b0),
    .smp6_i     (8'hxx),
    .smp6_q     (8'hxx),
    .smp7_valid (1'b0),
    .smp7_i     (8'hxx),
    .smp7_q     (8'hxx),
    .sym_valid  (sym_valid),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $error("%0.3f ns: %s", $realtime, message);
    end
  endfunction

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_PERIOD / 2.0);
    end
  end

  // soft symbols
  int edge_index = -1;
  int core_low_edges = 0;
  int e0 = -1;
  int last_symbol_edge = -1;
  int symbols = 0;

  always @(posedge clk) begin
    edge_index++;
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      if (core_low_edges > RESET_SETTLE_EDGES && sym_valid !== 1'b0) begin
        fail($sformatf("sym_valid is %b during rst_n", sym_valid));
      end
    end else begin
      if (core_low_edges > 0) begin
        e0 = edge_index;
      end
      core_low_edges = 0;
    end

    if (e0 >= 0) begin
      if (sym_valid !== 1'b0 && sym_valid !== 1'b1) begin
        fail($sformatf("sym_valid is %b after reset", sym_valid));
      end else if (edge_index - e0 < SYMBOL0_EDGE && sym_valid !== 1'b0) begin
        fail($sformatf("sym_valid is high at edge E0 + %0d, before symbol 0", edge_index - e0));
      end else if (sym_valid === 1'b1) begin
        if (last_symbol_edge >= 0 && edge_index - last_symbol_edge != 2) begin
          fail($sformatf("sym_valid is high %0d cycles after the previous symbol", edge_index - last_symbol_edge));
        end
        if (sym_i !== 8'h00 || sym_q !== 8'h00) begin
          fail($sformatf("symbol %0d of a block without a valid leg is I %h Q %h", symbols, sym_i, sym_q));
        end
        last_symbol_edge = edge_index;
        symbols++;
      end else if (last_symbol_edge >= 0 && edge_index - last_symbol_edge >= 2) begin
        fail("sym_valid is low where a symbol is due");
      end else if (last_symbol_edge < 0 && edge_index - e0 >= SYMBOL0_EDGE) begin
        fail($sformatf("no symbol 0 by edge E0 + %0d", SYMBOL0_EDGE));
      end
    end
  end

  // register port
  int port_low_edges = 0;
  bit port_released = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      port_low_edges++;
      if (port_low_edges > PORT_SETTLE_EDGES && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack is %b during reg_rst_n", reg_ack));
      end
    end else begin
      if (port_low_edges > 0) begin
        port_released = 1'b1;
      end
      port_low_edges = 0;
      if (port_released && reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail($sformatf("reg_ack is %b after reg_rst_n", reg_ack));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        fail($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
      end
    end
  end

  task automatic read_register(logic [7:0] address, logic [31:0] value);
    int waited;

    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = 32'h0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the read of 0x%02h", address));
    end else if (reg_rdata !== value) begin
      fail($sformatf("register 0x%02h reads %h, expected %h", address, reg_rdata, value));
    end
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 8'hxx;
    reg_wdata = 32'hxxxx_xxxx;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    repeat (PORT_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);

    // the clock gates have closed by now
    read_register(8'h06, 32'h0);
    read_register(8'h0c, 32'h4551_4301);
    repeat (20) @(negedge clk);

    if (symbols == 0) begin
      fail("no symbol was seen");
    end
    $display("%0d symbols, %0d errors", symbols, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(real'(CORE_RESET_CYCLES + RUN_CYCLES + 4000) * CLK_PERIOD);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
