module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Shift at 100 MHz on one clock a run. A flip-flop on the other clock holds its value, so a chain
  // that mixes the two never passes its pattern.
  localparam real PERIOD = 10.0;
  localparam int CHAINS = 40;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;
  wire sym_valid;
  wire [7:0] sym_i;
  wire [7:0] sym_q;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // resets held off, synchronizers bypassed, every flip-flop on its scan input
  eqc_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp0_valid (1'b0),
    .smp0_i     (8'h00),
    .smp0_q     (8'h00),
    .smp1_valid (1'b0),
    .smp1_i     (8'h00),
    .smp1_q     (8'h00),
    .smp2_valid (1'b0),
    .smp2_i     (8'h00),
    .smp2_q     (8'h00),
    .smp3_valid (1'b0),
    .smp3_i     (8'h00),
    .smp3_q     (8'h00),
    .smp4_valid (1'b0),
    .smp4_i     (8'h00),
    .smp4_q     (8'h00),
    .smp5_valid (1'b0),
    .smp5_i     (8'h00),
    .smp5_q     (8'h00),
    .smp6_valid (1'b0),
    .smp6_i     (8'h00),
    .smp6_q     (8'h00),
    .smp7_valid (1'b0),
    .smp7_i     (8'h00),
    .smp7_q     (8'h00),
    .sym_valid  (sym_valid),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'h00),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Each chain gets its own pseudo-random stream. The bench prints what went in and what came out,
  // one character a cycle, and the checker finds the length and the inversion of every chain.
  int cycles;
  string pulsed;
  logic [31:0] state [CHAINS];
  string driven [CHAINS];
  string seen [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "+cycles must give the number of shift cycles");
    end
    if (!$value$plusargs("clock=%s", pulsed)) begin
      $fatal(1, "+clock must name the clock to pulse");
    end
    if (pulsed != "clk" && pulsed != "reg_clk") begin
      $fatal(1, "+clock=%s names neither clk nor reg_clk", pulsed);
    end
    $display("SHIFT CLOCK %s", pulsed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5679 ^ (32'h9e37_79b9 * (chain + 1));
      driven[chain] = "";
      seen[chain] = "";
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][0];
        driven[chain] = {driven[chain], state[chain][0] ? "1" : "0"};
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
      end
      #(PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain] = {seen[chain], $sformatf("%b", scan_out[chain])};
      end
      if (pulsed == "clk") begin
        clk = 1'b1;
      end else begin
        reg_clk = 1'b1;
      end
      #(PERIOD / 2.0);
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT %0d in %s", chain, driven[chain]);
      $display("SHIFT %0d out %s", chain, seen[chain]);
    end
    $finish;
  end

endmodule
