module reg_port_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // grade G11 core clock and a reg_clk of 12 core periods, whose edges lie midway between clk edges
  localparam real CLK_PERIOD = 0.908;
  localparam real REG_PERIOD = 12 * CLK_PERIOD;
  localparam real REG_PHASE = 1.135;

  // rst_n falls this long after the reg_clk edge in the late copy and before it in the early copy
  localparam real SKEW = 0.005;

  // minimum rst_n where reg_clk takes 12 core periods
  localparam int CORE_RESET_CYCLES = 56;

  localparam real TIMEOUT_NS = 3000.0;
  localparam real RUN_LIMIT_NS = 2.0e6;
  localparam int MAX_DIFFERING = 10;

  // reg_clk edges after the release of rst_n during which the other fields stay on the port
  localparam int STRAY_EDGES = 12;
  localparam int SETTLE_EDGES = 4;

  // registers
  localparam logic [7:0] ADDR_WEIGHT_INIT = 8'h03;
  localparam logic [7:0] ADDR_TRAIN_SEED = 8'h04;
  localparam logic [7:0] ADDR_ID = 8'h0c;
  localparam logic [31:0] SEED_RESET = 32'h0000_7fff;
  localparam logic [31:0] SEED_BEFORE = 32'h0000_1234;
  localparam logic [31:0] SEED_WRITTEN = 32'h0000_2bcd;
  localparam logic [31:0] STRAY_DATA = 32'h0000_00ff;

  localparam int ACCESS_DONE = 0;
  localparam int ACCESS_NO_ACK = 1;
  localparam int ACCESS_ACK_STUCK = 2;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n_late = 1'b0;
  logic rst_n_early = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // register port master, shared by both copies
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack_late;
  logic reg_ack_early;
  logic [31:0] reg_rdata_late;
  logic [31:0] reg_rdata_early;

  // two copies of the top, identical but for the time at which rst_n falls
  eqc_top late (
    .clk        (clk),
    .rst_n      (rst_n_late),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (40'h0),
    .scan_out   (),
    .smp0_valid (1'b0),
    .smp0_i     (8'h0),
    .smp0_q     (8'h0),
    .smp1_valid (1'b0),
    .smp1_i     (8'h0),
    .smp1_q     (8'h0),
    .smp2_valid (1'b0),
    .smp2_i     (8'h0),
    .smp2_q     (8'h0),
    .smp3_valid (1'b0),
    .smp3_i     (8'h0),
    .smp3_q     (8'h0),
    .smp4_valid (1'b0),
    .smp4_i     (8'h0),
    .smp4_q     (8'h0),
    .smp5_valid (1'b0),
    .smp5_i     (8'h0),
    .smp5_q     (8'h0),
    .smp6_valid (1'b0),
    .smp6_i     (8'h0),
    .smp6_q     (8'h0),
    .smp7_valid (1'b0),
    .smp7_i     (8'h0),
    .smp7_q     (8'h0),
    .sym_valid  (),
    .sym_i      (),
    .sym_q      (),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack_late),
    .reg_rdata  (reg_rdata_late)
  );

  eqc_top early (
    .clk        (clk),
    .rst_n      (rst_n_early),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (40'h0),
    .scan_out   (),
    .smp0_valid (1'b0),
    .smp0_i     (8'h0),
    .smp0_q     (8'h0),
    .smp1_valid (1'b0),
    .smp1_i     (8'h0),
    .smp1_q     (8'h0),
    .smp2_valid (1'b0),
    .smp2_i     (8'h0),
    .smp2_q     (8'h0),
    .smp3_valid (1'b0),
    .smp3_i     (8'h0),
    .smp3_q     (8'h0),
    .smp4_valid (1'b0),
    .smp4_i     (8'h0),
    .smp4_q     (8'h0),
    .smp5_valid (1'b0),
    .smp5_i     (8'h0),
    .smp5_q     (8'h0),
    .smp6_valid (1'b0),
    .smp6_i     (8'h0),
    .smp6_q     (8'h0),
    .smp7_valid (1'b0),
    .smp7_i     (8'h0),
    .smp7_q     (8'h0),
    .sym_valid  (),
    .sym_i      (),
    .sym_q      (),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack_early),
    .reg_rdata  (reg_rdata_early)
  );

  // reg_clk flip-flops of the port that a fall of rst_n can reach
  typedef struct packed {
    logic [1:0]  state;
    logic        request;
    logic        acknowledge;
    logic [31:0] rdata;
    logic        request_seen;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [31:0] access_wdata;
    logic        done_stage1;
    logic        done_q;
    logic        core_stage1;
  } flops_t;

  // Each state bit is a unit of its own, because the two bits can take different values of
  // core_running. Every other variable is one unit.
  localparam int UNITS = 12;
  localparam string UNIT_NAME [UNITS] = '{
    "state[0]", "state[1]", "request", "acknowledge", "reg_rdata", "request_seen", "access_write",
    "access_addr", "access_wdata", "u_done_sync.stage1", "u_done_sync.q", "u_core_state.stage1"
  };

  function automatic flops_t late_flops();
    flops_t flops;

    flops.state = late.u_reg_port.state;
    flops.request = late.u_reg_port.request;
    flops.acknowledge = late.u_reg_port.acknowledge;
    flops.rdata = late.u_reg_port.reg_rdata;
    flops.request_seen = late.u_reg_port.request_seen;
    flops.access_write = late.u_reg_port.access_write;
    flops.access_addr = late.u_reg_port.access_addr;
    flops.access_wdata = late.u_reg_port.access_wdata;
    flops.done_stage1 = late.u_reg_port.u_done_sync.stage1;
    flops.done_q = late.u_reg_port.u_done_sync.q;
    flops.core_stage1 = late.u_core_state.stage1;
    return flops;
  endfunction

  function automatic flops_t early_flops();
    flops_t flops;

    flops.state = early.u_reg_port.state;
    flops.request = early.u_reg_port.request;
    flops.acknowledge = early.u_reg_port.acknowledge;
    flops.rdata = early.u_reg_port.reg_rdata;
    flops.request_seen = early.u_reg_port.request_seen;
    flops.access_write = early.u_reg_port.access_write;
    flops.access_addr = early.u_reg_port.access_addr;
    flops.access_wdata = early.u_reg_port.access_wdata;
    flops.done_stage1 = early.u_reg_port.u_done_sync.stage1;
    flops.done_q = early.u_reg_port.u_done_sync.q;
    flops.core_stage1 = early.u_core_state.stage1;
    return flops;
  endfunction

  function automatic flops_t take_units(flops_t base, flops_t other, logic [UNITS-1:0] take);
    flops_t flops;

    flops = base;
    if (take[0]) flops.state[0] = other.state[0];
    if (take[1]) flops.state[1] = other.state[1];
    if (take[2]) flops.request = other.request;
    if (take[3]) flops.acknowledge = other.acknowledge;
    if (take[4]) flops.rdata = other.rdata;
    if (take[5]) flops.request_seen = other.request_seen;
    if (take[6]) flops.access_write = other.access_write;
    if (take[7]) flops.access_addr = other.access_addr;
    if (take[8]) flops.access_wdata = other.access_wdata;
    if (take[9]) flops.done_stage1 = other.done_stage1;
    if (take[10]) flops.done_q = other.done_q;
    if (take[11]) flops.core_stage1 = other.core_stage1;
    return flops;
  endfunction

  function automatic logic [UNITS-1:0] differing_units(flops_t first, flops_t second);
    logic [UNITS-1:0] units;

    for (int u = 0; u < UNITS; u++) begin
      units[u] = take_units(first, second, UNITS'(1) << u) !== first;
    end
    return units;
  endfunction

  function automatic string unit_list(logic [UNITS-1:0] units);
    string text;

    text = "";
    for (int u = 0; u < UNITS; u++) begin
      if (units[u] && text == "") begin
        text = UNIT_NAME[u];
      end else if (units[u]) begin
        text = {text, ", ", UNIT_NAME[u]};
      end
    end
    if (text == "") begin
      return "none";
    end
    return text;
  endfunction

  // scenario record
  string problems [$];
  realtime request_ns;
  realtime fall_ns;
  realtime release_ns;

  function automatic void note(string text);
    problems.push_back(text);
  endfunction

  function automatic string port_text();
    return $sformatf("port in %s with request %b, acknowledge %b, done_sync %b", late.u_reg_port.state.name(),
                     late.u_reg_port.request, late.u_reg_port.acknowledge, late.u_reg_port.done_sync);
  endfunction

  function automatic int edge_of(realtime seen_ns);
    return $rtoi((seen_ns - request_ns) / REG_PERIOD + 0.5) - 1;
  endfunction

  function automatic string access_text(logic write, logic [7:0] address, logic [31:0] data);
    if (write === 1'b1) begin
      return $sformatf("write of 0x%08h to 0x%02h", data, address);
    end
    if (write === 1'b0) begin
      return $sformatf("read of 0x%02h", address);
    end
    return $sformatf("access with unknown direction to 0x%02h", address);
  endfunction

  // accesses that the core of the late copy carries out
  localparam int WATCH_OFF = 0;
  localparam int WATCH_ACCESS = 1;
  localparam int WATCH_NEXT = 2;

  int watch = WATCH_OFF;
  bit expect_write;
  logic [7:0] expect_addr;
  logic [31:0] expect_wdata;
  int carried_before;
  int carried_after;
  realtime first_after_ns;

  always @(posedge clk) begin
    if (watch != WATCH_OFF && late.core_rst_n === 1'b1) begin
      if (late.u_reg_port.access === 1'b1) begin
        if (late.u_reg_port.access_write !== expect_write || late.u_reg_port.access_addr !== expect_addr
            || (expect_write && late.u_reg_port.access_wdata !== expect_wdata)) begin
          note($sformatf("the core carried out a %s that nobody requested at %0.3f ns",
                         access_text(late.u_reg_port.access_write, late.u_reg_port.access_addr,
                                     late.u_reg_port.access_wdata), $realtime));
        end else if ($realtime < fall_ns) begin
          carried_before++;
        end else begin
          if (carried_after == 0) begin
            first_after_ns = $realtime;
          end
          carried_after++;
        end
      end else if (late.u_reg_port.access !== 1'b0) begin
        note($sformatf("access is unknown at %0.3f ns", $realtime));
      end
    end
  end

  // acknowledge pulses of the late copy
  int ack_rises;
  bit ack_before = 1'b0;

  always @(negedge reg_clk) begin
    if (watch != WATCH_OFF) begin
      if (reg_ack_late !== 1'b0 && reg_ack_late !== 1'b1) begin
        note($sformatf("reg_ack is unknown at %0.3f ns", $realtime));
      end
      if (reg_ack_late === 1'b1 && !ack_before) begin
        ack_rises++;
      end
    end
    ack_before = (reg_ack_late === 1'b1);
  end

  // A request raised at a falling reg_clk edge, held until reg_ack and answered by the late copy.
  // Time while rst_n is low does not count towards the limit. With other_fields set the master
  // puts a write of WEIGHT_INIT on the port once it has lowered reg_req, as the interface allows.
  task automatic access_port(input bit write, input logic [7:0] address, input logic [31:0] data,
                             input bit other_fields, output int outcome, output logic [31:0] read_data,
                             output realtime ack_ns, output realtime ack_low_ns);
    realtime start_ns;

    read_data = 'x;
    ack_ns = 0.0;
    ack_low_ns = 0.0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    start_ns = $realtime;
    forever begin
      @(negedge reg_clk);
      if (reg_ack_late === 1'b1) begin
        break;
      end
      if (rst_n_late !== 1'b1) begin
        start_ns = $realtime;
      end
      if ($realtime - start_ns > TIMEOUT_NS) begin
        note($sformatf("the %s got no reg_ack within 3 us (%s)", access_text(write, address, data), port_text()));
        outcome = ACCESS_NO_ACK;
        return;
      end
    end
    read_data = reg_rdata_late;
    ack_ns = $realtime;
    reg_req = 1'b0;
    if (other_fields) begin
      reg_write = 1'b1;
      reg_addr = ADDR_WEIGHT_INIT;
      reg_wdata = STRAY_DATA;
    end

    start_ns = $realtime;
    forever begin
      @(negedge reg_clk);
      if (reg_ack_late === 1'b0) begin
        ack_low_ns = $realtime;
        break;
      end
      if ($realtime - start_ns > TIMEOUT_NS) begin
        note($sformatf("reg_ack of the %s stayed high for 3 us after reg_req fell (%s)",
                       access_text(write, address, data), port_text()));
        outcome = ACCESS_ACK_STUCK;
        return;
      end
    end
    outcome = ACCESS_DONE;
  endtask

  // clean start of both copies
  task automatic power_up();
    watch = WATCH_OFF;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    rst_n_late = 1'b0;
    rst_n_early = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2 * CORE_RESET_CYCLES) @(posedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n_late = 1'b1;
    rst_n_early = 1'b1;
    repeat (SETTLE_EDGES + 2) @(negedge reg_clk);
  endtask

  // Copy the early copy's value of each chosen unit into the late copy. A variable keeps a released
  // force until its next clock edge, which is a full reg_clk period away.
  flops_t target;

  task automatic mix_into_late(logic [UNITS-1:0] take_early);
    flops_t current;

    current = late_flops();
    target = take_units(current, early_flops(), take_early);
    // the streaming operator puts any bit pattern into the port's enumerated state, whose type is
    // not visible here
    if (target.state !== current.state) begin
      /* verilator lint_off ENUMVALUE */
      force late.u_reg_port.state = {>>{target.state}};
      /* verilator lint_on ENUMVALUE */
      release late.u_reg_port.state;
    end
    if (target.request !== current.request) begin
      force late.u_reg_port.request = target.request;
      release late.u_reg_port.request;
    end
    if (target.acknowledge !== current.acknowledge) begin
      force late.u_reg_port.acknowledge = target.acknowledge;
      release late.u_reg_port.acknowledge;
    end
    if (target.rdata !== current.rdata) begin
      force late.u_reg_port.reg_rdata = target.rdata;
      release late.u_reg_port.reg_rdata;
    end
    if (target.request_seen !== current.request_seen) begin
      force late.u_reg_port.request_seen = target.request_seen;
      release late.u_reg_port.request_seen;
    end
    if (target.access_write !== current.access_write) begin
      force late.u_reg_port.access_write = target.access_write;
      release late.u_reg_port.access_write;
    end
    if (target.access_addr !== current.access_addr) begin
      force late.u_reg_port.access_addr = target.access_addr;
      release late.u_reg_port.access_addr;
    end
    if (target.access_wdata !== current.access_wdata) begin
      force late.u_reg_port.access_wdata = target.access_wdata;
      release late.u_reg_port.access_wdata;
    end
    if (target.done_stage1 !== current.done_stage1) begin
      force late.u_reg_port.u_done_sync.stage1 = target.done_stage1;
      release late.u_reg_port.u_done_sync.stage1;
    end
    if (target.done_q !== current.done_q) begin
      force late.u_reg_port.u_done_sync.q = target.done_q;
      release late.u_reg_port.u_done_sync.q;
    end
    if (target.core_stage1 !== current.core_stage1) begin
      force late.u_core_state.stage1 = target.core_stage1;
      release late.u_core_state.stage1;
    end
    #0.001;
    if (late_flops() !== target) begin
      note($sformatf("the late copy did not take the mix (%s differ from it)",
                     unit_list(differing_units(late_flops(), target))));
    end
  endtask

  // rst_n falls at reg_clk edge fall_edge, counted from the edge that takes reg_req, and is held
  // for the minimum length
  task automatic core_reset_at(input int fall_edge, input logic [UNITS-1:0] take_early,
                               output logic [UNITS-1:0] differing);
    #((real'(fall_edge) + 0.5) * REG_PERIOD - SKEW);
    rst_n_early = 1'b0;
    #(2.0 * SKEW);
    rst_n_late = 1'b0;
    fall_ns = $realtime;
    #(SKEW);
    differing = differing_units(late_flops(), early_flops());
    mix_into_late(take_early & differing);

    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n_late = 1'b1;
    rst_n_early = 1'b1;
    release_ns = $realtime;
  endtask

  // One scenario from a clean start. fall_edge < 0 runs the access without a reset.
  task automatic run_scenario(input bit write, input int fall_edge, input logic [UNITS-1:0] take_early,
                              output logic [UNITS-1:0] differing, output int rise_edge, output int fall_ack_edge);
    int outcome;
    int next_outcome;
    logic [31:0] data;
    logic [31:0] next_data;
    logic [31:0] final_seed;
    realtime ack_ns;
    realtime ack_low_ns;
    realtime next_ack_ns;
    realtime next_ack_low_ns;
    realtime ack_edge_ns;

    problems.delete();
    differing = '0;
    rise_edge = -1;
    fall_ack_edge = -1;
    power_up();

    // the register holds a value other than its reset value, and reg_rdata the read of ID
    access_port(1'b1, ADDR_TRAIN_SEED, SEED_BEFORE, 1'b0, outcome, data, ack_ns, ack_low_ns);
    if (outcome == ACCESS_DONE) begin
      access_port(1'b0, ADDR_ID, 32'h0, 1'b0, outcome, data, ack_ns, ack_low_ns);
    end
    if (outcome != ACCESS_DONE) begin
      note("the accesses ahead of the scenario failed");
      return;
    end

    // the access, with rst_n falling at the chosen edge
    @(negedge reg_clk);
    expect_write = write;
    expect_addr = ADDR_TRAIN_SEED;
    expect_wdata = SEED_WRITTEN;
    carried_before = 0;
    carried_after = 0;
    ack_rises = 0;
    fall_ns = RUN_LIMIT_NS;
    release_ns = RUN_LIMIT_NS;
    request_ns = $realtime;
    watch = WATCH_ACCESS;
    fork
      access_port(write, ADDR_TRAIN_SEED, write ? SEED_WRITTEN : 32'h0, 1'b1, outcome, data, ack_ns, ack_low_ns);
      if (fall_edge >= 0) begin
        core_reset_at(fall_edge, take_early, differing);
      end
    join

    final_seed = SEED_RESET;
    if (outcome != ACCESS_NO_ACK) begin
      rise_edge = edge_of(ack_ns);
      ack_edge_ns = ack_ns - REG_PERIOD / 2.0;
      if (ack_edge_ns < fall_ns) begin
        if (!write && data !== SEED_BEFORE) begin
          note($sformatf("the read acknowledged before rst_n fell returned 0x%08h, not 0x%08h", data, SEED_BEFORE));
        end
        if (carried_before != 1) begin
          note($sformatf("the access acknowledged before rst_n fell was carried out %0d times before it",
                         carried_before));
        end
        if (carried_after != 0) begin
          note("the access acknowledged before rst_n fell was carried out again after the reset");
        end
        if (fall_edge < 0) begin
          final_seed = write ? SEED_WRITTEN : SEED_BEFORE;
        end
      end else if (ack_edge_ns < release_ns) begin
        if (write) begin
          note($sformatf("reg_ack rose at reg_clk edge %0d, an edge of rst_n", rise_edge));
        end else begin
          note($sformatf("reg_ack rose at reg_clk edge %0d, an edge of rst_n, with data 0x%08h", rise_edge, data));
        end
        if (write && carried_after > 0) begin
          final_seed = SEED_WRITTEN;
        end
      end else begin
        if (!write && data !== SEED_RESET) begin
          note($sformatf("the read acknowledged after the reset returned 0x%08h, not the reset value 0x%08h", data,
                         SEED_RESET));
        end
        if (carried_after == 0) begin
          note("the access was acknowledged after the reset but not carried out after it");
        end else if (first_after_ns > ack_edge_ns) begin
          note("the access was acknowledged before the core carried it out after the reset");
        end
        if (write) begin
          final_seed = SEED_WRITTEN;
        end
      end
    end
    if (carried_after > 1) begin
      note($sformatf("the core carried the access out %0d times after the reset", carried_after));
    end

    if (outcome == ACCESS_DONE) begin
      fall_ack_edge = edge_of(ack_low_ns);
      if (fall_edge >= 0) begin
        while ($realtime < release_ns + STRAY_EDGES * REG_PERIOD) begin
          @(negedge reg_clk);
        end
      end else begin
        repeat (STRAY_EDGES) @(negedge reg_clk);
      end
      if (ack_rises != 1) begin
        note($sformatf("the access ended with %0d reg_ack pulses", ack_rises));
      end

      // the next request, whose data also shows what the register holds
      watch = WATCH_NEXT;
      expect_write = 1'b0;
      expect_addr = ADDR_TRAIN_SEED;
      carried_before = 0;
      carried_after = 0;
      ack_rises = 0;
      access_port(1'b0, ADDR_TRAIN_SEED, 32'h0, 1'b0, next_outcome, next_data, next_ack_ns, next_ack_low_ns);
      repeat (SETTLE_EDGES) @(negedge reg_clk);
      if (next_outcome == ACCESS_DONE) begin
        if (next_data !== final_seed) begin
          note($sformatf("the next read of TRAIN_SEED returned 0x%08h, not 0x%08h", next_data, final_seed));
        end
        if (carried_before + carried_after != 1) begin
          note($sformatf("the next read was carried out %0d times", carried_before + carried_after));
        end
        if (ack_rises != 1) begin
          note($sformatf("the next read ended with %0d reg_ack pulses", ack_rises));
        end
      end
    end
    watch = WATCH_OFF;
  endtask

  // sweep of the falling edge and of every mix of the flip-flops that it splits
  int scenarios = 0;
  int failures = 0;

  function automatic string access_kind(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string scenario_text(bit write, int fall_edge, logic [UNITS-1:0] take_early);
    return $sformatf("%s, rst_n at edge %0d, early value of %s", access_kind(write), fall_edge, unit_list(take_early));
  endfunction

  function automatic void close_scenario(string text);
    string joined;

    scenarios++;
    if (problems.size() > 0) begin
      failures++;
      joined = problems[0];
      for (int k = 1; k < problems.size(); k++) begin
        joined = {joined, "; ", problems[k]};
      end
      $display("FAIL %s: %s", text, joined);
    end
  endfunction

  task automatic sweep(bit write);
    logic [UNITS-1:0] differing;
    logic [UNITS-1:0] seen;
    logic [UNITS-1:0] take;
    int rise_edge;
    int fall_ack_edge;
    int unused_rise;
    int unused_fall;
    int count;
    int positions [$];

    run_scenario(write, -1, '0, differing, rise_edge, fall_ack_edge);
    close_scenario($sformatf("%s without reset", access_kind(write)));
    if (rise_edge < 0 || fall_ack_edge < 0) begin
      $display("FAIL %s without reset: no complete handshake to sweep", access_kind(write));
      failures++;
      return;
    end
    $display("%s of TRAIN_SEED: reg_ack rises at edge %0d and falls at edge %0d, edge 0 taking reg_req",
             access_kind(write), rise_edge, fall_ack_edge);

    for (int fall_edge = 0; fall_edge <= fall_ack_edge + 1; fall_edge++) begin
      run_scenario(write, fall_edge, '0, differing, unused_rise, unused_fall);
      close_scenario(scenario_text(write, fall_edge, '0));
      positions.delete();
      for (int u = 0; u < UNITS; u++) begin
        if (differing[u]) begin
          positions.push_back(u);
        end
      end
      count = positions.size();
      $display("%s, rst_n at edge %0d: flip-flops that differ: %s; %0d mixes", access_kind(write), fall_edge,
               unit_list(differing), 1 << count);
      if (count > MAX_DIFFERING) begin
        $display("FAIL %s, rst_n at edge %0d: %0d flip-flops differ, more than %0d", access_kind(write), fall_edge,
                 count, MAX_DIFFERING);
        failures++;
        continue;
      end

      for (int mix = 1; mix < (1 << count); mix++) begin
        take = '0;
        for (int k = 0; k < count; k++) begin
          take[positions[k]] = mix[k];
        end
        run_scenario(write, fall_edge, take, seen, unused_rise, unused_fall);
        if (seen !== differing) begin
          note($sformatf("the flip-flops that differ changed to %s", unit_list(seen)));
        end
        close_scenario(scenario_text(write, fall_edge, take));
      end
    end
  endtask

  initial begin
    sweep(1'b0);
    sweep(1'b1);
    $display("%0d scenarios, %0d failed", scenarios, failures);
    if (failures > 0) begin
      $error("%0d of %0d scenarios failed", failures, scenarios);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(RUN_LIMIT_NS);
    $error("the sweep did not finish within %0.0f ns", RUN_LIMIT_NS);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
