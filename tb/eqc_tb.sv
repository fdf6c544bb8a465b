module eqc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eqc_pkg::*;
  import eqc_tb_pkg::*;

  // array sizes and run limits
  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_SYMBOLS = 1 << 16;
  localparam int MAX_EVENTS = 1 << 12;
  localparam int HISTORY = 1 << 12;
  localparam int BEHAVIOUR_CYCLES = 400_000;
  localparam int CASE_MARGIN = 5_000;

  // resets at their specified minimum lengths
  localparam int CORE_RESET_CYCLES = 48;
  localparam int PORT_RESET_CYCLES = 4;

  // register port clock, 100 MHz with rising edges at 1.27 ns + 10 k ns
  localparam real REG_PERIOD = 10.0;
  localparam real REG_PHASE = 1.27;

  // edge, counted from E0, at which the testbench samples sym_valid of symbol 0
  localparam int SYMBOL0_EDGE = SAMPLE0_EDGE + SYM_LATENCY + 1;

  // test_mode bypasses both stages of every reset synchronizer, so each domain leaves reset two
  // edges of its clock sooner and the core's whole schedule moves two edges earlier
  localparam int RESET_SYNC_EDGES = 2;

  // Reset bounds of the interface, counted in edges at which the reset input is low. The monitors
  // sample before each edge, so a value launched at edge k is seen at edge k + 1. sym_valid is
  // launched low at the first clk edge of rst_n. No reg_clk edge of rst_n raises reg_ack, so a
  // rise can be seen only at the first one, launched before the reset. reg_rst_n clears reg_ack
  // at once.
  localparam int RESET_SETTLE_EDGES = 1;
  localparam int PORT_SETTLE_EDGES = 0;
  localparam int ACK_HOLD_EDGES = 1;

  // blocks 1 to 6 after a core reset are equalized with the centre taps alone
  localparam int CENTRE_TAP_BLOCKS = 6;
  localparam int SYMBOL_TOLERANCE = 2;

  // The top launches block b's frame at edge E0 + 6 + 32 b. A write requested at the first reg_clk
  // falling edge 2 edges or more after that is carried out by edge 6 + 32 b + 23, so it applies from
  // block b + 1.
  localparam int FRAME_LAUNCH_EDGE = 6;
  localparam int WRITE_AFTER_LAUNCH = 2;

  localparam int ACCESS_TIMEOUT = 64;

  // Gate timing run. Every aperture repeats the shortest fade that closes its gate, in a period
  // that is prime, so back-to-back reads of STATUS sample every phase of it. The apertures are
  // staggered so that each gate closes in a cycle of its own.
  localparam int GATE_FADE = FADE_CYCLES + 1;
  localparam int GATE_PERIOD = 101;
  localparam int GATE_STAGGER = 12;
  localparam int GATE_SETTLE_EDGES = 16 * 32;

  // Closing edge after an update. Every aperture takes its last valid sample after adapted block m
  // is clean and before block m + 2 can be, each at its own edge, so the update of block m outlasts
  // every fade and ap_active is launched low at T(m) + 261.
  localparam int UPDATE_CLOSE_EDGE = 261;
  localparam int UPDATE_FIRST_BLOCK = 8;
  localparam int UPDATE_FADE_START = 31;
  localparam int UPDATE_FADE_SPREAD = 9;

  // case file operations
  localparam logic [7:0] OP_CORE_RESET = 8'h01;
  localparam logic [7:0] OP_PORT_RESET = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_END = 8'hff;

  // traffic of the behavioural runs
  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_FULL,
    TRAFFIC_MASK,
    TRAFFIC_RANDOM,
    TRAFFIC_GATE,
    TRAFFIC_UPDATE
  } traffic_t;

  // design under test
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic smp_valid [8];
  logic [7:0] smp_i [8];
  logic [7:0] smp_q [8];
  logic sym_valid;
  logic [7:0] sym_i;
  logic [7:0] sym_q;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [39:0] scan_out;

  eqc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (40'h0),
    .scan_out   (scan_out),
    .smp0_valid (smp_valid[0]),
    .smp0_i     (smp_i[0]),
    .smp0_q     (smp_q[0]),
    .smp1_valid (smp_valid[1]),
    .smp1_i     (smp_i[1]),
    .smp1_q     (smp_q[1]),
    .smp2_valid (smp_valid[2]),
    .smp2_i     (smp_i[2]),
    .smp2_q     (smp_q[2]),
    .smp3_valid (smp_valid[3]),
    .smp3_i     (smp_i[3]),
    .smp3_q     (smp_q[3]),
    .smp4_valid (smp_valid[4]),
    .smp4_i     (smp_i[4]),
    .smp4_q     (smp_q[4]),
    .smp5_valid (smp_valid[5]),
    .smp5_i     (smp_i[5]),
    .smp5_q     (smp_q[5]),
    .smp6_valid (smp_valid[6]),
    .smp6_i     (smp_i[6]),
    .smp6_q     (smp_q[6]),
    .smp7_valid (smp_valid[7]),
    .smp7_i     (smp_i[7]),
    .smp7_q     (smp_q[7]),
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

  // run selection
  string test_name = "";
  string case_dir = "tests/cases";
  bit case_mode = 1'b0;
  bit setup_done = 1'b0;
  bit check_latency = 1'b0;
  bit check_values = 1'b0;
  bit failed = 1'b0;
  string activity = "";
  real clk_period = 1.0;
  int edge_index = -1;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns, clk edge %0d%s: %s", $realtime, edge_index, activity, message);
      $display("BENCH FAIL: %s%s", message, activity);
      $finish;
    end
  endfunction

  function automatic real edge_ns(int edge_number);
    return (real'(edge_number) + 0.5) * clk_period;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0);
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

  // case files
  logic [136:0] stimulus [0:MAX_CYCLES-1];
  logic [80:0] events [0:MAX_EVENTS-1];
  logic [20:0] expected [0:MAX_SYMBOLS-1];
  bit core_low [0:MAX_CYCLES-1];
  bit port_low [0:MAX_CYCLES-1];
  int event_count = 0;
  int flagged_total = 0;
  int end_edge = 0;
  int last_release_edge = 0;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic void load_case(string name);
    string path;
    logic [31:0] event_edge;
    logic [31:0] length;
    logic [7:0] operation;
    int previous_edge;
    int markers;

    path = {case_dir, "/", name};
    foreach (stimulus[g]) begin
      stimulus[g] = {1'b1, 136'h0};
      core_low[g] = 1'b0;
      port_low[g] = 1'b0;
    end
    foreach (events[k]) begin
      events[k] = {1'b1, 80'h0};
    end
    foreach (expected[k]) begin
      expected[k] = {1'b1, 20'h0};
    end
    if (!file_exists({path, "/stimulus.hex"}) || !file_exists({path, "/events.hex"}) || !file_exists({path, "/expected.hex"})) begin
      fail($sformatf("case %s is incomplete: stimulus.hex, events.hex and expected.hex are needed", path));
      return;
    end
    $readmemh({path, "/stimulus.hex"}, stimulus);
    $readmemh({path, "/events.hex"}, events);
    $readmemh({path, "/expected.hex"}, expected);

    // events in order of time, closed by an end
    end_edge = -1;
    previous_edge = 0;
    for (int k = 0; k < MAX_EVENTS && !events[k][80]; k++) begin
      event_edge = events[k][79:48];
      operation = events[k][47:40];
      length = events[k][31:0];
      if (int'(event_edge) < previous_edge) begin
        fail($sformatf("events.hex: event %0d at edge %0d is out of order", k, event_edge));
        return;
      end
      previous_edge = int'(event_edge);
      if (event_edge >= MAX_CYCLES) begin
        fail($sformatf("events.hex: event %0d at edge %0d is beyond %0d cycles", k, event_edge, MAX_CYCLES));
        return;
      end
      case (operation)
        OP_CORE_RESET, OP_PORT_RESET: begin
          for (int g = int'(event_edge); g < int'(event_edge) + int'(length) && g < MAX_CYCLES; g++) begin
            if (operation == OP_CORE_RESET) begin
              core_low[g] = 1'b1;
            end else begin
              port_low[g] = 1'b1;
            end
          end
        end
        OP_WRITE, OP_READ: begin
        end
        OP_END: begin
          end_edge = int'(event_edge);
          event_count = k + 1;
          break;
        end
        default: begin
          fail($sformatf("events.hex: event %0d has the unknown operation 0x%02h", k, operation));
          return;
        end
      endcase
    end
    if (end_edge < 0) begin
      fail("events.hex has no end of run (operation 0xff)");
      return;
    end
    if (end_edge > 0 && stimulus[end_edge - 1][136]) begin
      fail($sformatf("stimulus.hex holds fewer than the run's %0d words", end_edge));
      return;
    end

    // the register port is reset with the core at power-up in every case
    for (int g = 0; g < CORE_RESET_CYCLES; g++) begin
      port_low[g] = 1'b1;
    end

    last_release_edge = 0;
    for (int g = 1; g <= end_edge; g++) begin
      if (core_low[g - 1] && !core_low[g]) begin
        last_release_edge = g;
      end
    end

    markers = 0;
    flagged_total = 0;
    for (int k = 0; k < MAX_SYMBOLS && !expected[k][20]; k++) begin
      if (expected[k][19]) begin
        markers++;
      end else if (markers == 0) begin
        fail("expected.hex: the first symbol does not start a reset epoch");
        return;
      end
      if (expected[k][16]) begin
        flagged_total++;
      end
    end
    $display("case %s: %0d cycles, %0d events, %0d reset epochs, %0d symbols to compare", path, end_edge,
             event_count, markers, flagged_total);
  endfunction

  // samples
  traffic_t traffic = TRAFFIC_NONE;
  logic [7:0] traffic_mask = 8'h00;
  int fade_left [8];
  int planned_fade_aperture = -1;
  int planned_fade_first_edge = 0;
  int planned_fade_end_edge = 0;
  int update_last_edge [8];
  bit history_clean [0:HISTORY-1];
  int history_i [0:HISTORY-1];
  int history_q [0:HISTORY-1];

  function automatic int gate_phase(int edge_number, int aperture);
    return ((edge_number - GATE_STAGGER * aperture) % GATE_PERIOD + GATE_PERIOD) % GATE_PERIOD;
  endfunction

  function automatic void drive_samples(int edge_number);
    logic [135:0] word;
    int sum_i;
    int sum_q;
    bit clean;

    word = '0;
    if (case_mode) begin
      if (edge_number < MAX_CYCLES && !stimulus[edge_number][136]) begin
        word = stimulus[edge_number][135:0];
      end
      if (edge_number < MAX_CYCLES) begin
        rst_n = !core_low[edge_number];
        reg_rst_n = !port_low[edge_number];
      end
    end else begin
      for (int a = 0; a < 8; a++) begin
        logic valid;
        case (traffic)
          TRAFFIC_FULL: valid = a != planned_fade_aperture || edge_number < planned_fade_first_edge
                                || edge_number >= planned_fade_end_edge;
          TRAFFIC_MASK: valid = traffic_mask[a];
          TRAFFIC_RANDOM: begin
            if (fade_left[a] > 0) begin
              fade_left[a]--;
            end else if ($urandom_range(299) == 0) begin
              fade_left[a] = $urandom_range(400, 1);
            end
            valid = fade_left[a] == 0;
          end
          TRAFFIC_GATE: valid = gate_phase(edge_number, a) >= GATE_FADE;
          TRAFFIC_UPDATE: valid = edge_number <= update_last_edge[a];
          default: valid = 1'b0;
        endcase
        word[17*a+16] = valid;
        word[17*a+8 +: 8] = valid ? 8'($urandom) : 8'h00;
        word[17*a +: 8] = valid ? 8'($urandom) : 8'h00;
      end
    end

    clean = 1'b1;
    sum_i = 0;
    sum_q = 0;
    for (int a = 0; a < 8; a++) begin
      smp_valid[a] = word[17*a+16];
      smp_i[a] = word[17*a+8 +: 8];
      smp_q[a] = word[17*a +: 8];
      clean &= word[17*a+16];
      sum_i += int'($signed(word[17*a+8 +: 8]));
      sum_q += int'($signed(word[17*a +: 8]));
    end
    history_clean[edge_number % HISTORY] = clean;
    history_i[edge_number % HISTORY] = sum_i;
    history_q[edge_number % HISTORY] = sum_q;
  endfunction

  // word g is driven in the cycle before edge g
  initial begin
    for (int a = 0; a < 8; a++) begin
      fade_left[a] = 0;
    end
    foreach (history_clean[k]) begin
      history_clean[k] = 1'b0;
      history_i[k] = 0;
      history_q[k] = 0;
    end
    wait (setup_done);
    drive_samples(edge_index + 1);
    forever begin
      @(negedge clk);
      drive_samples(edge_index + 1);
    end
  end

  // soft symbol monitor
  int core_low_edges = 0;
  int releases = 0;
  int epoch_e0 = -1;
  int epoch_lead = 0;
  bit epoch_open = 1'b0;
  int epoch_symbols = 0;
  int epoch_first_word = 0;
  int epoch_words = 0;
  int epoch_flagged = 0;
  int next_marker_search = 0;
  int last_symbol_edge = -1;
  int compared_symbols = 0;
  int value_checks = 0;
  int centre_first_block = 1;
  int centre_last_block = CENTRE_TAP_BLOCKS;
  int steady_from_edge = -1;
  int steady_first_edge = -1;
  int steady_last_edge = -1;
  int steady_symbols = 0;

  // an epoch must show at least as many symbols as its last flagged one needs
  function automatic void close_epoch();
    if (!epoch_open) begin
      return;
    end
    epoch_open = 1'b0;
    if (case_mode && epoch_symbols < epoch_flagged) begin
      fail($sformatf("reset epoch %0d: %0d symbols seen, %0d expected", releases, epoch_symbols, epoch_flagged));
    end
  endfunction

  // the word that carries bit 19 is symbol 0 of the next reset epoch
  function automatic void open_epoch();
    int k;

    releases++;
    epoch_open = 1'b1;
    epoch_e0 = edge_index;
    epoch_lead = (test_mode === 1'b1) ? RESET_SYNC_EDGES : 0;
    epoch_symbols = 0;
    last_symbol_edge = -1;
    value_checks = 0;
    if (!case_mode) begin
      return;
    end
    k = next_marker_search;
    while (k < MAX_SYMBOLS && !expected[k][20] && !expected[k][19]) begin
      k++;
    end
    epoch_first_word = k;
    epoch_words = 0;
    epoch_flagged = 0;
    if (k >= MAX_SYMBOLS || expected[k][20]) begin
      next_marker_search = k;
      $display("reset epoch %0d from edge %0d has no expected symbols", releases, epoch_e0);
      return;
    end
    k++;
    while (k < MAX_SYMBOLS && !expected[k][20] && !expected[k][19]) begin
      k++;
    end
    epoch_words = k - epoch_first_word;
    next_marker_search = k;
    for (int index = 0; index < epoch_words; index++) begin
      if (expected[epoch_first_word + index][16]) begin
        epoch_flagged = index + 1;
      end
    end
  endfunction

  function automatic void compare_symbol(int index, logic [7:0] got_i, logic [7:0] got_q);
    logic [20:0] word;

    if (index >= epoch_words) begin
      return;
    end
    word = expected[epoch_first_word + index];
    if (!word[16]) begin
      return;
    end
    compared_symbols++;
    if (got_i !== word[15:8] || got_q !== word[7:0]) begin
      fail($sformatf("symbol %0d of reset epoch %0d (expected.hex word %0d): expected I %0d Q %0d, got I %0d Q %0d",
                     index, releases, epoch_first_word + index, $signed(word[15:8]), $signed(word[7:0]),
                     $signed(got_i), $signed(got_q)));
    end
  endfunction

  // block 0 after a core reset is never clean, and blocks 1 to 6 see the centre taps, or the blocks
  // of the window that a run sets after a weight initialization
  function automatic void check_symbol_value(int index, logic [7:0] got_i, logic [7:0] got_q);
    int block;
    int position;
    int first_edge;
    int source;
    int want_i;
    int want_q;

    block = index / 16;
    position = 2 * (index % 16);
    if (block == 0) begin
      if (got_i != 8'h00 || got_q != 8'h00) begin
        fail($sformatf("symbol %0d of block 0 after the core reset is I %0d Q %0d, not zero", index, $signed(got_i), $signed(got_q)));
      end
      value_checks++;
      return;
    end
    if (block < centre_first_block || block > centre_last_block) begin
      return;
    end
    first_edge = epoch_e0 + SAMPLE0_EDGE - epoch_lead + 32 * block - 32;
    if (first_edge + 64 > edge_index || first_edge <= edge_index - HISTORY) begin
      return;
    end
    for (int g = first_edge; g < first_edge + 64; g++) begin
      if (!history_clean[g % HISTORY]) begin
        return;
      end
    end
    source = first_edge + 16 + position;
    want_i = history_i[source % HISTORY];
    want_q = history_q[source % HISTORY];
    want_i = (want_i + 4) >>> 3;
    want_q = (want_q + 4) >>> 3;
    if (want_i - int'($signed(got_i)) > SYMBOL_TOLERANCE || int'($signed(got_i)) - want_i > SYMBOL_TOLERANCE ||
        want_q - int'($signed(got_q)) > SYMBOL_TOLERANCE || int'($signed(got_q)) - want_q > SYMBOL_TOLERANCE) begin
      $display("symbol %0d (block %0d, kept sample %0d) of reset epoch %0d: expected I %0d Q %0d within %0d, got I %0d Q %0d",
               index, block, position, releases, want_i, want_q, SYMBOL_TOLERANCE, $signed(got_i), $signed(got_q));
      fail($sformatf("symbol %0d differs from the centre-tap output", index));
    end
    value_checks++;
  endfunction

  always @(posedge clk) begin
    edge_index++;
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      if (core_low_edges > RESET_SETTLE_EDGES) begin
        close_epoch();
        if (sym_valid !== 1'b0) begin
          fail("sym_valid is not low during rst_n");
        end
      end
    end else begin
      if (core_low_edges > 0) begin
        close_epoch();
        open_epoch();
      end
      core_low_edges = 0;
    end

    if (epoch_open) begin
      if (sym_valid === 1'b1) begin
        if (last_symbol_edge < 0) begin
          if (check_latency && edge_index - epoch_e0 != SYMBOL0_EDGE - epoch_lead) begin
            fail($sformatf("symbol 0 is seen at edge E0 + %0d, not E0 + %0d", edge_index - epoch_e0, SYMBOL0_EDGE - epoch_lead));
          end
        end else if (edge_index - last_symbol_edge != 2) begin
          fail($sformatf("sym_valid is high %0d cycles after the previous symbol", edge_index - last_symbol_edge));
        end
        last_symbol_edge = edge_index;
        if (case_mode) begin
          compare_symbol(epoch_symbols, sym_i, sym_q);
        end
        if (check_values) begin
          check_symbol_value(epoch_symbols, sym_i, sym_q);
        end
        if (steady_from_edge >= 0 && edge_index >= steady_from_edge && edge_index <= end_edge) begin
          if (steady_first_edge < 0) begin
            steady_first_edge = edge_index;
          end
          steady_last_edge = edge_index;
          steady_symbols++;
        end
        epoch_symbols++;
      end else if (sym_valid === 1'b0) begin
        if (rst_n === 1'b1 && last_symbol_edge >= 0 && edge_index - last_symbol_edge >= 2) begin
          fail($sformatf("sym_valid is low 2 cycles after symbol %0d", epoch_symbols - 1));
        end
        if (check_latency && rst_n === 1'b1 && last_symbol_edge < 0 && edge_index - epoch_e0 > SYMBOL0_EDGE - epoch_lead) begin
          fail($sformatf("no symbol 0 by edge E0 + %0d", SYMBOL0_EDGE - epoch_lead));
        end
      end else begin
        fail("sym_valid is unknown after reset");
      end
    end
  end

  // register port master
  bit port_ready = 1'b0;
  bit access_read = 1'b0;
  bit scramble_idle = 1'b1;
  realtime ack_seen_ns = 0.0;
  int accesses = 0;

  localparam int ACCESS_DONE = 0;
  localparam int ACCESS_ABANDONED = 1;

  // fields are not held between requests, so a port that samples them late is caught
  always @(negedge reg_clk) begin
    if (scramble_idle && !reg_req) begin
      reg_write = 1'($urandom);
      reg_addr = 8'($urandom);
      reg_wdata = $urandom;
    end
  end

  function automatic string access_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output int outcome);
    int waited;

    read_data = 32'h0;
    while (reg_rst_n !== 1'b1) begin
      @(negedge reg_clk);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    access_read = !write;
    reg_req = 1'b1;
    accesses++;

    // request until acknowledged; time in core reset does not count
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        outcome = ACCESS_ABANDONED;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited = (rst_n === 1'b1) ? waited + 1 : 0;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %s of %s", access_name(write), register_name(address)));
        return;
      end
    end
    read_data = reg_rdata;
    ack_seen_ns = $realtime;
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1 || reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after the %s of %s", access_name(write), register_name(address)));
        return;
      end
    end
    outcome = ACCESS_DONE;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    int outcome;

    register_access(1'b1, address, data, unused, outcome);
    if (outcome != ACCESS_DONE) begin
      fail($sformatf("the write of %s was abandoned", register_name(address)));
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    int outcome;

    register_access(1'b0, address, 32'h0, data, outcome);
    if (outcome != ACCESS_DONE) begin
      fail($sformatf("the read of %s was abandoned", register_name(address)));
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string context_text);
    logic [31:0] data;

    read_register(address, data);
    if (data !== value) begin
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", context_text, register_name(address), data, value));
    end
  endtask

  // register port monitor
  int port_low_edges = 0;
  int core_low_reg_edges = 0;
  bit ack_before = 1'b0;
  bit request_before = 1'b0;
  bit read_before = 1'b0;
  logic [31:0] held_rdata = 32'h0;

  always @(posedge reg_clk) begin
    port_low_edges = (reg_rst_n !== 1'b1) ? port_low_edges + 1 : 0;
    core_low_reg_edges = (rst_n !== 1'b1) ? core_low_reg_edges + 1 : 0;
    if (port_low_edges > 0) begin
      port_ready = 1'b1;
    end

    if (port_ready) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack is unknown");
      end
      if (port_low_edges > PORT_SETTLE_EDGES && reg_ack !== 1'b0) begin
        fail("reg_ack is high during reg_rst_n");
      end
      if (reg_ack === 1'b1 && !ack_before && port_low_edges == 0) begin
        if (!request_before) begin
          fail("reg_ack rose without a request");
        end
        if (core_low_reg_edges > ACK_HOLD_EDGES) begin
          fail($sformatf("reg_ack rose at reg_clk edge %0d of rst_n", core_low_reg_edges));
        end
        held_rdata = reg_rdata;
      end else if (reg_ack === 1'b1 && ack_before && read_before && reg_rdata !== held_rdata) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", held_rdata, reg_rdata));
      end
    end

    ack_before = (reg_ack === 1'b1);
    request_before = reg_req;
    read_before = access_read;
  end

  // case events
  bit accesses_finished = 1'b0;

  task automatic run_case_accesses();
    logic [31:0] data;
    logic [31:0] event_edge;
    logic [7:0] operation;
    logic [7:0] address;
    logic [31:0] value;
    int outcome;
    int reads = 0;

    for (int k = 0; k < event_count; k++) begin
      event_edge = events[k][79:48];
      operation = events[k][47:40];
      address = events[k][39:32];
      value = events[k][31:0];
      if (operation != OP_WRITE && operation != OP_READ) begin
        continue;
      end
      if (edge_index > int'(event_edge)) begin
        fail($sformatf("event %0d at edge %0d starts late, at edge %0d, behind the previous access", k, event_edge, edge_index));
        return;
      end
      wait (edge_index >= int'(event_edge));
      @(negedge reg_clk);
      register_access(operation == OP_WRITE, address, value, data, outcome);
      if (outcome == ACCESS_ABANDONED) begin
        $display("event %0d at edge %0d: the access was abandoned by reg_rst_n", k, event_edge);
      end else if (operation == OP_READ) begin
        reads++;
        if (data !== value) begin
          fail($sformatf("event %0d at edge %0d: %s reads 0x%08h, expected 0x%08h", k, event_edge, register_name(address), data, value));
        end
      end
    end
    $display("%0d register reads compared", reads);
    accesses_finished = 1'b1;
  endtask

  // power and throughput windows
  function automatic void idle_window();
    int run_start;
    int best_start;
    int best_length;
    bit quiet;

    best_start = 0;
    best_length = 0;
    run_start = -1;
    for (int g = last_release_edge; g <= end_edge; g++) begin
      quiet = g < end_edge;
      for (int a = 0; a < 8 && quiet; a++) begin
        quiet = !stimulus[g][17*a+16];
      end
      if (quiet && run_start < 0) begin
        run_start = g;
      end else if (!quiet && run_start >= 0) begin
        if (g - run_start > best_length) begin
          best_start = run_start;
          best_length = g - run_start;
        end
        run_start = -1;
      end
    end

    // every gate is closed about 300 cycles after the last valid sample
    if (best_length < 1000) begin
      fail($sformatf("the idle case has no fade of every aperture longer than 1000 cycles (longest %0d)", best_length));
      return;
    end
    $display("FIGURE idle_start_ns %0.3f", edge_ns(best_start + 500));
    $display("FIGURE idle_end_ns %0.3f", edge_ns(best_start + best_length));
  endfunction

  function automatic void throughput();
    real cycles_per_symbol;

    if (steady_symbols < 64) begin
      fail($sformatf("the workload's steady window holds %0d symbols, too few to measure", steady_symbols));
      return;
    end
    cycles_per_symbol = real'(steady_last_edge - steady_first_edge) / real'(steady_symbols - 1);
    $display("%0d symbols from edge %0d to edge %0d", steady_symbols, steady_first_edge, steady_last_edge);
    $display("FIGURE cycles_per_symbol %0.4f", cycles_per_symbol);
    $display("FIGURE steady_start_ns %0.3f", edge_ns(steady_first_edge));
    $display("FIGURE steady_end_ns %0.3f", edge_ns(steady_last_edge));
  endfunction

  task automatic run_case(string name);
    int remaining = 0;

    load_case(name);
    if (failed) begin
      return;
    end
    case_mode = 1'b1;
    if (name == "workload") begin
      steady_from_edge = last_release_edge + SYMBOL0_EDGE + 16 * 32;
    end
    if (name == "idle") begin
      idle_window();
    end
    setup_done = 1'b1;

    fork
      run_case_accesses();
    join_none
    wait (edge_index >= end_edge);
    close_epoch();
    for (int k = next_marker_search; k < MAX_SYMBOLS && !expected[k][20]; k++) begin
      if (expected[k][19]) begin
        remaining++;
      end
    end
    if (remaining > 0) begin
      fail($sformatf("expected.hex holds %0d reset epochs that the run never reached", remaining));
    end
    if (!accesses_finished) begin
      fail("register events are still open at the end of the run");
    end
    $display("%0d symbols compared in %0d reset epochs", compared_symbols, releases);
    if (compared_symbols != flagged_total) begin
      fail($sformatf("%0d of the %0d flagged symbols were compared", compared_symbols, flagged_total));
    end
    if (name == "workload") begin
      throughput();
    end
  endtask

  // behavioural runs
  logic [31:0] shadow [0:REGISTER_COUNT-1];

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic port_reset(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic void reset_shadow();
    for (int r = 0; r < REGISTER_COUNT; r++) begin
      shadow[r] = reset_value(8'(r));
    end
  endfunction

  task automatic write_static(logic [7:0] address, logic [31:0] data);
    write_register(address, data);
    shadow[address[3:0]] = stored_value(address, data);
  endtask

  task automatic expect_static_registers(string context_text);
    for (int r = 0; r < REGISTER_COUNT; r++) begin
      if (is_static(8'(r))) begin
        expect_register(8'(r), shadow[r], context_text);
      end
    end
  endtask

  task automatic power_up(traffic_t start_traffic);
    traffic = start_traffic;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    setup_done = 1'b1;
    wait_cycles(2 * CORE_RESET_CYCLES);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_shadow();
  endtask

  // register map, field behaviour and handshake against rst_n and reg_rst_n
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] first_count;
    logic [31:0] second_count;
    realtime first_ns;
    int windows;
    int window_symbols;
    logic [31:0] patterns [6] = '{32'hffff_ffff, 32'h0000_0000, 32'h5555_5555, 32'haaaa_aaaa, 32'h0000_0001, 32'h8000_0000};
    logic [31:0] corners [14] = '{32'd0, 32'd1, 32'd2, 32'd3, 32'd15, 32'h10, 32'h8000, 32'h7fff, 32'h1, 32'd11,
                                   32'd12, 32'hffff_0000, 32'h0001_0000, 32'h0000_7ffe};
    logic [7:0] unmapped [$];

    check_latency = 1'b1;
    check_values = 1'b1;
    power_up(TRAFFIC_NONE);

    // statistics first, before the first window closes
    wait_cycles(4);
    expect_register(ADDR_WINDOW_COUNT, 32'h0, "after reset");
    expect_register(ADDR_ERROR_POWER, 32'h0, "after reset");
    expect_register(ADDR_SYMBOL_ERRORS, 32'h0, "after reset");
    for (int r = 0; r < REGISTER_COUNT; r++) begin
      if (!(8'(r) inside {ADDR_STATUS, ADDR_WINDOW_COUNT, ADDR_ERROR_POWER, ADDR_SYMBOL_ERRORS})) begin
        expect_register(8'(r), reset_value(8'(r)), "after reset");
      end
    end
    read_register(ADDR_STATUS, data);
    if (data[31:9] != 0) begin
      fail($sformatf("STATUS reads 0x%08h, with bits above 8 set", data));
    end

    // every symbol of a fade is zero, so a window's error power is fixed
    window_symbols = symbols_per_window(4);
    wait (edge_index >= epoch_e0 + SYMBOL0_EDGE + 2 * window_symbols + 64);
    expect_register(ADDR_WINDOW_COUNT, 32'd1, "one window after reset");
    expect_register(ADDR_ERROR_POWER, 32'(window_symbols * ZERO_SYMBOL_POWER), "first window of zero symbols");
    read_register(ADDR_SYMBOL_ERRORS, data);
    if (data < 32'(window_symbols / 2) || data > 32'(window_symbols)) begin
      fail($sformatf("SYMBOL_ERRORS reads %0d over a window of %0d zero symbols", data, window_symbols));
    end

    // field behaviour of the read-write registers
    for (int r = 0; r < REGISTER_COUNT; r++) begin
      if (!is_static(8'(r))) begin
        continue;
      end
      foreach (patterns[p]) begin
        write_register(8'(r), patterns[p]);
        expect_register(8'(r), stored_value(8'(r), patterns[p]), $sformatf("after a write of 0x%08h", patterns[p]));
      end
      foreach (corners[p]) begin
        if (8'(r) inside {ADDR_CTRL, ADDR_AP_ENABLE} && p > 3) begin
          continue;
        end
        write_register(8'(r), corners[p]);
        expect_register(8'(r), stored_value(8'(r), corners[p]), $sformatf("after a write of 0x%08h", corners[p]));
      end
    end

    // command, clear and read-only registers
    write_register(ADDR_WEIGHT_INIT, 32'hff);
    expect_register(ADDR_WEIGHT_INIT, 32'h0, "after a write of 0xff");
    write_register(ADDR_TRAIN_SLIP, 32'h1f);
    expect_register(ADDR_TRAIN_SLIP, 32'h0, "after a write of 0x1f");
    write_register(ADDR_SATURATION, 32'hffff_ffff);
    expect_register(ADDR_SATURATION, 32'h0, "no leg saturated");
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, DESIGN_ID, "after a write of 0");
    write_register(ADDR_WINDOW_COUNT, 32'hffff_0000);
    read_register(ADDR_WINDOW_COUNT, data);
    if (data >= 32'h1000) begin
      fail($sformatf("WINDOW_COUNT reads 0x%08h after a write", data));
    end
    write_register(ADDR_STATUS, 32'hffff_ffff);
    read_register(ADDR_STATUS, data);
    if (data[31:9] != 0) begin
      fail($sformatf("STATUS reads 0x%08h after a write of ones", data));
    end

    // unmapped addresses, including every alias of the mapped ones
    reset_shadow();
    write_static(ADDR_CTRL, 32'h1);
    write_static(ADDR_MU, 32'd5);
    write_static(ADDR_AP_ENABLE, 32'h3c);
    write_static(ADDR_TRAIN_SEED, 32'h2461);
    write_static(ADDR_STAT_WINDOW, 32'd3);
    for (int a = REGISTER_COUNT; a < 16; a++) begin
      unmapped.push_back(8'(a));
    end
    for (int r = 0; r < REGISTER_COUNT; r++) begin
      unmapped.push_back(8'(r | 8'h10));
      unmapped.push_back(8'(r | 8'h20));
      unmapped.push_back(8'(r | 8'h40));
      unmapped.push_back(8'(r | 8'h80));
    end
    unmapped.push_back(8'hff);
    foreach (unmapped[k]) begin
      write_register(unmapped[k], 32'hffff_ffff);
      expect_register(unmapped[k], 32'h0, "unmapped, after a write of ones");
    end
    expect_static_registers("after writes to unmapped addresses");
    expect_register(ADDR_ID, DESIGN_ID, "after writes to unmapped addresses");

    // statistics window
    write_static(ADDR_STAT_WINDOW, 32'd0);
    wait_cycles(200);
    read_register(ADDR_WINDOW_COUNT, first_count);
    first_ns = ack_seen_ns;
    wait_cycles(1000);
    read_register(ADDR_WINDOW_COUNT, second_count);
    windows = int'((ack_seen_ns - first_ns) / (2.0 * real'(symbols_per_window(0)) * clk_period));
    if (int'(second_count - first_count) < windows - 2 || int'(second_count - first_count) > windows + 2) begin
      fail($sformatf("WINDOW_COUNT advanced by %0d in %0d windows of 16 symbols", second_count - first_count, windows));
    end
    expect_register(ADDR_ERROR_POWER, 32'(symbols_per_window(0) * ZERO_SYMBOL_POWER), "windows of 16 zero symbols");
    write_static(ADDR_STAT_WINDOW, 32'd2);
    wait_cycles(4 * 2 * symbols_per_window(2));
    expect_register(ADDR_ERROR_POWER, 32'(symbols_per_window(2) * ZERO_SYMBOL_POWER), "windows of 64 zero symbols");

    // live status of the clock gates
    write_static(ADDR_CTRL, 32'h0);
    expect_register(ADDR_STATUS, 32'h0, "every aperture faded");
    traffic_mask = 8'h5a;
    traffic = TRAFFIC_MASK;
    wait_cycles(400);
    expect_register(ADDR_STATUS, 32'h15a, "apertures 1, 3, 4 and 6 valid");
    traffic = TRAFFIC_FULL;
    wait_cycles(200);
    expect_register(ADDR_STATUS, 32'h1ff, "every aperture valid");
    traffic = TRAFFIC_NONE;
    wait_cycles(800);
    expect_register(ADDR_STATUS, 32'h0, "every aperture faded again");

    handshake_core_resets();
    handshake_port_resets();
  endtask

  // a register whose value before the reset differs from its reset value
  function automatic logic [7:0] reset_probe_register(int trial);
    case (trial % 4)
      0: return ADDR_AP_ENABLE;
      1: return ADDR_MU;
      2: return ADDR_STAT_WINDOW;
      default: return ADDR_TRAIN_SEED;
    endcase
  endfunction

  function automatic logic [31:0] probe_value(logic [7:0] address, int which);
    case (address)
      ADDR_AP_ENABLE: return which == 0 ? 32'h5a : 32'h3c;
      ADDR_MU: return which == 0 ? 32'd5 : 32'd13;
      ADDR_STAT_WINDOW: return which == 0 ? 32'd9 : 32'd1;
      default: return which == 0 ? 32'h1234 : 32'h0bcd;
    endcase
  endfunction

  // rst_n asserted in each clk cycle from before the request to after reg_ack falls
  task automatic handshake_core_resets();
    logic [31:0] data;
    logic [7:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] final_value;
    realtime request_ns;
    realtime reset_ns;
    realtime release_ns;
    int outcome;
    int span;
    int trials;

    // one undisturbed handshake gives the span to cover
    @(negedge reg_clk);
    request_ns = $realtime;
    read_register(ADDR_ID, data);
    span = int'(($realtime - request_ns) / clk_period) + 4;
    $display("a handshake takes %0d clk cycles", span - 4);

    trials = 0;
    for (int write = 0; write < 2; write++) begin
      for (int offset = -6; offset <= span; offset++) begin
        address = reset_probe_register(trials);
        old_value = probe_value(address, 0);
        new_value = probe_value(address, 1);
        write_register(address, old_value);
        wait_cycles(3);

        activity = $sformatf(", %s of %s with rst_n at offset %0d", access_name(write == 1), register_name(address), offset);
        @(negedge reg_clk);
        request_ns = $realtime + REG_PERIOD;
        fork
          begin
            @(negedge reg_clk);
            register_access(write == 1, address, new_value, data, outcome);
          end
          begin
            repeat (int'(REG_PERIOD / clk_period) + offset) @(negedge clk);
            reset_ns = $realtime;
            rst_n = 1'b0;
            repeat (CORE_RESET_CYCLES) @(negedge clk);
            release_ns = $realtime;
            rst_n = 1'b1;
          end
        join
        if (outcome != ACCESS_DONE) begin
          fail("the access was abandoned");
        end
        wait_cycles(2);

        // an acknowledge seen before the core reset took effect belongs to the access before it
        if (ack_seen_ns - REG_PERIOD / 2.0 < reset_ns) begin
          final_value = reset_value(address);
          if (write == 0 && data !== stored_value(address, old_value)) begin
            fail($sformatf("read of %s acknowledged before rst_n at offset %0d returned 0x%08h, not 0x%08h",
                           register_name(address), offset, data, stored_value(address, old_value)));
          end
        end else if (ack_seen_ns - REG_PERIOD / 2.0 > release_ns) begin
          final_value = write == 1 ? stored_value(address, new_value) : reset_value(address);
          if (write == 0 && data !== reset_value(address)) begin
            fail($sformatf("read of %s held over rst_n at offset %0d returned 0x%08h, not the reset value 0x%08h",
                           register_name(address), offset, data, reset_value(address)));
          end
        end else begin
          final_value = reset_value(address);
          if (write == 0 && data !== stored_value(address, old_value)) begin
            fail($sformatf("read of %s acknowledged during rst_n at offset %0d returned 0x%08h, not 0x%08h",
                           register_name(address), offset, data, stored_value(address, old_value)));
          end
        end
        expect_register(address, final_value, $sformatf("%s with rst_n at offset %0d", access_name(write == 1), offset));
        trials++;
      end
    end
    activity = "";
    $display("%0d handshakes with rst_n in every cycle", trials);
  endtask

  // reg_rst_n asserted in each reg_clk cycle of a handshake
  task automatic handshake_port_resets();
    logic [31:0] data;
    logic [7:0] address;
    logic [7:0] other;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int outcome;
    int trials;

    trials = 0;
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset <= 10; offset++) begin
        address = reset_probe_register(trials);
        other = reset_probe_register(trials + 1);
        old_value = probe_value(address, 0);
        new_value = probe_value(address, 1);
        write_register(address, old_value);
        write_register(other, probe_value(other, 1));
        wait_cycles(3);

        activity = $sformatf(", %s of %s with reg_rst_n at offset %0d", access_name(write == 1), register_name(address), offset);
        @(negedge reg_clk);
        fork
          register_access(write == 1, address, new_value, data, outcome);
          begin
            #(0.01);
            repeat (offset) @(negedge reg_clk);
            reg_rst_n = 1'b0;
            repeat (PORT_RESET_CYCLES) @(negedge reg_clk);
            reg_rst_n = 1'b1;
          end
        join

        // the first request after the reset reads another register, so a stale acknowledge shows
        expect_register(other, stored_value(other, probe_value(other, 1)),
                        $sformatf("first read after reg_rst_n at offset %0d", offset));
        read_register(address, data);
        if (write == 1 && offset == 0 && data !== stored_value(address, old_value)) begin
          fail($sformatf("write of %s reset in its first cycle was carried out", register_name(address)));
        end else if (write == 1 && outcome == ACCESS_DONE && data !== stored_value(address, new_value)) begin
          fail($sformatf("acknowledged write of %s reads 0x%08h", register_name(address), data));
        end else if (data !== stored_value(address, old_value) && data !== stored_value(address, new_value)) begin
          fail($sformatf("%s reads 0x%08h after reg_rst_n at offset %0d", register_name(address), data, offset));
        end else if (write == 0 && data !== stored_value(address, old_value)) begin
          fail($sformatf("read of %s changed it to 0x%08h", register_name(address), data));
        end
        trials++;
      end
    end
    activity = "";
    $display("%0d handshakes with reg_rst_n in every cycle", trials);
  endtask

  // each reset alone and together, at its minimum length, from random traffic and registers
  task automatic randomize_state(int cycles);
    logic [7:0] address;

    traffic = TRAFFIC_RANDOM;
    for (int k = 0; k < 6; k++) begin
      address = 8'($urandom_range(ADDR_STAT_WINDOW));
      if (is_static(address)) begin
        write_static(address, $urandom);
      end else if (address == ADDR_TRAIN_SLIP || address == ADDR_WEIGHT_INIT || address == ADDR_SATURATION) begin
        write_register(address, $urandom);
      end
    end
    wait_cycles(cycles);
  endtask

  task automatic first_access_after(string which);
    expect_register(ADDR_AP_ENABLE, shadow[ADDR_AP_ENABLE[3:0]], $sformatf("first access after %s", which));
  endtask

  function automatic int block_edge(int block);
    return epoch_e0 + SAMPLE0_EDGE - epoch_lead + 32 * block;
  endfunction

  task automatic check_after_core_reset(string which);
    wait (edge_index >= epoch_e0 + SYMBOL0_EDGE + 2 * 16 * (CENTRE_TAP_BLOCKS + 1) + 4);
    if (value_checks < 16 * CENTRE_TAP_BLOCKS) begin
      fail($sformatf("only %0d symbols after %s could be checked against the samples", value_checks, which));
    end
    expect_static_registers($sformatf("after %s", which));
  endtask

  // Aperture 0 takes its last valid sample 50 edges before the initialization block and fades while
  // the initialization is under way. It wakes 5 edges before a later block, and from the block after
  // that every leg must again be the centre-tap output.
  task automatic init_during_fade();
    int launch_block;
    int init_block;
    int wake_block;
    int write_edge;
    int last_edge;
    int checks_before;

    activity = ", weight initialization during a fade";
    traffic = TRAFFIC_FULL;

    // weights moved off the centre taps, then adaptation off
    write_static(ADDR_CTRL, 32'h3);
    write_static(ADDR_MU, 32'(MU_MIN));
    wait_cycles(12 * 32);
    write_static(ADDR_CTRL, 32'h2);
    wait_cycles(8 * 32);

    launch_block = (edge_index - epoch_e0 - FRAME_LAUNCH_EDGE) / 32 + 2;
    init_block = launch_block + 1;
    wake_block = init_block + 6;
    planned_fade_first_edge = block_edge(init_block) - 49;
    planned_fade_end_edge = block_edge(wake_block) - 5;
    planned_fade_aperture = 0;
    write_edge = epoch_e0 - epoch_lead + FRAME_LAUNCH_EDGE + 32 * launch_block + WRITE_AFTER_LAUNCH;
    wait (edge_index >= write_edge);
    @(negedge reg_clk);
    write_register(ADDR_WEIGHT_INIT, 32'hff);

    checks_before = value_checks;
    centre_first_block = wake_block + 1;
    centre_last_block = wake_block + CENTRE_TAP_BLOCKS;
    last_edge = block_edge(centre_last_block) + SYM_LATENCY + 32 + 2;
    wait (edge_index >= last_edge);
    if (value_checks - checks_before < 16 * CENTRE_TAP_BLOCKS) begin
      fail($sformatf("only %0d symbols after the wake-up could be checked against the samples", value_checks - checks_before));
    end
    planned_fade_aperture = -1;
    centre_first_block = 1;
    centre_last_block = CENTRE_TAP_BLOCKS;
    activity = "";
  endtask

  // test_mode high with scan_en low, so both resets act without their synchronizers
  task automatic bypassed_resets();
    logic [31:0] data;
    realtime request_ns;
    int handshake;
    int after_release;

    activity = ", test_mode high";
    traffic = TRAFFIC_FULL;
    @(negedge clk);
    test_mode = 1'b1;

    // accesses with both resets released
    write_static(ADDR_MU, 32'd13);
    write_static(ADDR_TRAIN_SEED, 32'h1234);
    expect_static_registers("with test_mode high");

    // The synchronizer would hold the port for two more reg_clk edges after reg_rst_n rises. The
    // single cycle of slack covers a clk period that does not divide the reg_clk period.
    @(negedge reg_clk);
    request_ns = $realtime;
    read_register(ADDR_ID, data);
    handshake = int'((ack_seen_ns - request_ns) / REG_PERIOD);
    port_reset(PORT_RESET_CYCLES);
    request_ns = $realtime;
    first_access_after("reg_rst_n with test_mode high");
    after_release = int'((ack_seen_ns - request_ns) / REG_PERIOD);
    $display("with test_mode high a handshake takes %0d reg_clk cycles, %0d from the release of reg_rst_n", handshake,
             after_release);
    if (after_release > handshake + 1) begin
      fail($sformatf("the access raised with the release of reg_rst_n took %0d reg_clk cycles, an undisturbed one %0d, so the port left reset late",
                     after_release, handshake));
    end
    expect_static_registers("after reg_rst_n with test_mode high");

    // the symbol monitor expects symbol 0 two edges sooner in this epoch
    core_reset(CORE_RESET_CYCLES);
    reset_shadow();
    @(negedge reg_clk);
    first_access_after("rst_n with test_mode high");
    check_after_core_reset("rst_n with test_mode high");
    activity = "";
  endtask

  task automatic run_resets();
    int variant;

    check_latency = 1'b1;
    check_values = 1'b1;
    power_up(TRAFFIC_FULL);
    check_after_core_reset("power-up reset");

    for (int round = 0; round < 6; round++) begin
      randomize_state(400 + $urandom_range(63));
      traffic = TRAFFIC_FULL;
      wait_cycles(70);
      variant = round % 3;
      case (variant)

        // core alone
        0: begin
          core_reset(CORE_RESET_CYCLES);
          reset_shadow();
          @(negedge reg_clk);
          first_access_after("rst_n");
          check_after_core_reset("rst_n alone");
        end

        // register port alone; the symbol cadence and the core's registers carry on
        1: begin
          port_reset(PORT_RESET_CYCLES);
          first_access_after("reg_rst_n");
          expect_static_registers("after reg_rst_n alone");
          wait_cycles(200);
        end

        // both, starting together or ending together
        default: begin
          fork
            core_reset(CORE_RESET_CYCLES);
            begin
              if (round >= 3) begin
                wait_cycles(CORE_RESET_CYCLES - int'(PORT_RESET_CYCLES * REG_PERIOD / clk_period) - 1);
              end
              port_reset(PORT_RESET_CYCLES);
            end
          join
          reset_shadow();
          @(negedge reg_clk);
          first_access_after("both resets");
          check_after_core_reset("both resets");
        end
      endcase
    end

    init_during_fade();
    bypassed_resets();
  endtask

  // edges from a STATUS request to the launch of the ap_active value that it returns
  int status_delay = -1;

  // shortest closing fade on every aperture, seen through STATUS alone
  task automatic run_gate_edge();
    logic [31:0] data;
    int reads_in_phase [GATE_PERIOD];
    int read_edge [GATE_PERIOD];
    int low_reads [8];
    int low_read_index [8];
    int clk_per_reg;
    real mismatch;
    int gated;

    // Each read samples STATUS at the same delay after its request only while every request starts
    // at the same clk phase, so the reg_clk period must be a whole number of clk cycles.
    clk_per_reg = int'(REG_PERIOD / clk_period);
    mismatch = real'(clk_per_reg) * clk_period - REG_PERIOD;
    if (mismatch > 1.0e-6 || mismatch < -1.0e-6) begin
      fail($sformatf("gate_edge needs a reg_clk period of whole clk cycles, not %0.4f", REG_PERIOD / clk_period));
      return;
    end

    check_latency = 1'b1;
    check_values = 1'b1;
    power_up(TRAFFIC_GATE);
    write_register(ADDR_CTRL, 32'h0);

    // the weight initialization after reset holds every gate open for its first blocks
    wait (edge_index >= epoch_e0 + GATE_SETTLE_EDGES);

    foreach (reads_in_phase[p]) begin
      reads_in_phase[p] = 0;
    end
    for (int a = 0; a < 8; a++) begin
      low_reads[a] = 0;
      low_read_index[a] = -1;
    end

    // back-to-back reads
    @(negedge reg_clk);
    for (int k = 0; k < GATE_PERIOD; k++) begin
      activity = $sformatf(", STATUS read %0d of the gate pattern", k);
      reads_in_phase[gate_phase(edge_index, 0)]++;
      read_edge[k] = edge_index;
      read_register(ADDR_STATUS, data);
      if (data[31:8] !== 24'h1 || $isunknown(data[7:0])) begin
        fail($sformatf("STATUS reads 0x%08h, where only bit 8 is set above the apertures", data));
      end
      gated = 0;
      for (int a = 0; a < 8; a++) begin
        if (data[a] === 1'b0) begin
          gated++;
          low_reads[a]++;
          low_read_index[a] = k;
        end
      end
      if (gated > 1) begin
        fail($sformatf("STATUS reads 0x%08h, %0d gates closed in one cycle although their fades are %0d cycles apart",
                       data, gated, GATE_STAGGER));
      end
    end
    activity = "";

    // every phase once, so each gate is seen closed in exactly one read
    foreach (reads_in_phase[p]) begin
      if (reads_in_phase[p] != 1) begin
        fail($sformatf("%0d STATUS reads started in phase %0d of the %0d-cycle pattern, so the reads do not sample each phase once",
                       reads_in_phase[p], p, GATE_PERIOD));
      end
    end
    for (int a = 0; a < 8; a++) begin
      if (low_reads[a] != 1) begin
        fail($sformatf("aperture %0d: ap_active reads low in %0d of %0d reads, where a fade of %0d samples every %0d cycles closes the gate for one cycle",
                       a, low_reads[a], GATE_PERIOD, GATE_FADE, GATE_PERIOD));
      end else begin
        $display("aperture %0d: gate seen closed in read %0d", a, low_read_index[a]);
      end
    end
    $display("%0d STATUS reads over every phase of a fade of %0d samples every %0d cycles", GATE_PERIOD, GATE_FADE,
             GATE_PERIOD);

    // The closed cycle is launched at phase GATE_FADE - 1, so the read that saw it gives the delay
    // from a request to the sampled edge. Every aperture must give the same delay.
    status_delay = -1;
    for (int a = 0; a < 8; a++) begin
      int delay;

      delay = ((GATE_FADE - 1 - gate_phase(read_edge[low_read_index[a]], a)) % GATE_PERIOD + GATE_PERIOD) % GATE_PERIOD;
      if (status_delay >= 0 && delay != status_delay) begin
        fail($sformatf("aperture %0d gives a STATUS delay of %0d edges, aperture 0 gives %0d", a, delay, status_delay));
      end
      status_delay = delay;
    end
    $display("STATUS samples ap_active as launched %0d edges after the request", status_delay);
  endtask

  // Last update as the only thing holding each gate open, read at the closing edge and one before. A
  // request can start only every reg_clk period and T(m) moves by 32 edges a block, so one epoch
  // reaches edges of one parity alone. A second core reset one cycle longer gives the other.
  task automatic run_update_edge();
    logic [31:0] data;
    logic [7:0] want;
    bit sampled [2];
    int clk_per_reg;
    int request_residue;
    int block;
    int offset;
    int close_edge;
    int request_edge;

    if (status_delay < 0) begin
      fail("the STATUS delay is unknown, since the gate_edge reads did not run");
      return;
    end
    clk_per_reg = int'(REG_PERIOD / clk_period);
    sampled[0] = 1'b0;
    sampled[1] = 1'b0;

    for (int trial = 0; trial < 2; trial++) begin
      activity = $sformatf(", update closing edge, core reset %0d", trial);
      traffic = TRAFFIC_FULL;
      for (int a = 0; a < 8; a++) begin
        update_last_edge[a] = MAX_CYCLES;
      end
      @(negedge reg_clk);
      core_reset(CORE_RESET_CYCLES + trial);
      reset_shadow();
      wait_cycles(1);
      @(negedge reg_clk);
      request_residue = edge_index % clk_per_reg;

      // adapted block m and the sampled edge that one request can reach in this epoch
      block = -1;
      for (int b = UPDATE_FIRST_BLOCK; b < UPDATE_FIRST_BLOCK + 2 * clk_per_reg && block < 0; b += 2) begin
        for (int o = -1; o <= 0 && block < 0; o++) begin
          request_edge = block_edge(b) + UPDATE_CLOSE_EDGE + o - status_delay;
          if (request_edge % clk_per_reg == request_residue) begin
            block = b;
            offset = o;
          end
        end
      end
      if (block < 0) begin
        fail("no STATUS request reaches the closing edge of an update");
        return;
      end
      close_edge = block_edge(block) + UPDATE_CLOSE_EDGE;
      request_edge = close_edge + offset - status_delay;

      for (int a = 0; a < 8; a++) begin
        update_last_edge[a] = block_edge(block) + UPDATE_FADE_START + UPDATE_FADE_SPREAD * a;
      end
      traffic = TRAFFIC_UPDATE;

      while (edge_index < request_edge) begin
        @(negedge reg_clk);
      end
      if (edge_index != request_edge) begin
        fail($sformatf("the STATUS request starts after edge %0d, not %0d", edge_index, request_edge));
        return;
      end
      read_register(ADDR_STATUS, data);
      $display("update of block %0d: STATUS sampled at edge T(%0d) + %0d reads 0x%08h", block, block,
               UPDATE_CLOSE_EDGE + offset, data);
      want = (offset < 0) ? 8'hff : 8'h00;
      if (data[7:0] !== want) begin
        fail($sformatf("STATUS reads 0x%08h at edge T(%0d) + %0d, where the update of block %0d holds every gate open until T(%0d) + %0d",
                       data, block, UPDATE_CLOSE_EDGE + offset, block, block, UPDATE_CLOSE_EDGE));
      end
      sampled[offset + 1] = 1'b1;
      traffic = TRAFFIC_FULL;
    end
    activity = "";

    if (!sampled[0] || !sampled[1]) begin
      fail("the two core resets did not let STATUS sample both the closing edge and the edge before it");
    end
  endtask

  // watchdog
  initial begin
    wait (setup_done);
    if (case_mode) begin
      #(edge_ns(end_edge + CASE_MARGIN));
    end else begin
      #(edge_ns(BEHAVIOUR_CYCLES));
    end
    fail("watchdog: the run did not finish");
  end

  initial begin
    for (int a = 0; a < 8; a++) begin
      smp_valid[a] = 1'b0;
      smp_i[a] = 8'h00;
      smp_q[a] = 8'h00;
    end
    reset_shadow();
    void'($value$plusargs("case_dir=%s", case_dir));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    $display("run %s", test_name);

    case (test_name)
      "registers": begin
        run_registers();
        run_gate_edge();
        run_update_edge();
      end
      "resets": run_resets();
      "gate_edge": begin
        run_gate_edge();
        run_update_edge();
      end
      default: run_case(test_name);
    endcase

    wait_cycles(2);
    if (!failed) begin
      $display("%0d register accesses, %0d clk cycles", accesses, edge_index + 1);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
