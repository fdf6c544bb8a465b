diff -ruN a/tb/eqc_tb.sv b/tb/eqc_tb.sv
--- a/tb/eqc_tb.sv
+++ b/tb/eqc_tb.sv
@@ -71,8 +71,16 @@
   localparam logic [7:0] OP_PORT_RESET = 8'h02;
   localparam logic [7:0] OP_WRITE = 8'h10;
   localparam logic [7:0] OP_READ = 8'h11;
+  localparam logic [7:0] OP_WRITE_EXACT = 8'h12;
   localparam logic [7:0] OP_END = 8'hff;
 
+  // edges between the end of a behavioural part and the start of a case after it
+  localparam int CASE_GAP = 16;
+
+  // the last symbol of block b is launched at E0 + 159 + 32 b, and its window's figures change three
+  // edges later
+  localparam int CLOSE_EDGE = SAMPLE0_EDGE + SYM_LATENCY + 30 + 3;
+
   // traffic of the behavioural runs
   typedef enum int {
     TRAFFIC_NONE,
@@ -151,6 +159,8 @@
   string test_name = "";
   string case_dir = "tests/cases";
   bit case_mode = 1'b0;
+  bit several_tests = 1'b0;
+  int case_origin = 0;
   bit setup_done = 1'b0;
   bit check_latency = 1'b0;
   bit check_values = 1'b0;
@@ -198,6 +208,7 @@
   bit core_low [0:MAX_CYCLES-1];
   bit port_low [0:MAX_CYCLES-1];
   int event_count = 0;
+  int exact_count = 0;
   int flagged_total = 0;
   int end_edge = 0;
   int last_release_edge = 0;
@@ -242,6 +253,7 @@
 
     // events in order of time, closed by an end
     end_edge = -1;
+    exact_count = 0;
     previous_edge = 0;
     for (int k = 0; k < MAX_EVENTS && !events[k][80]; k++) begin
       event_edge = events[k][79:48];
@@ -268,6 +280,9 @@
         end
         OP_WRITE, OP_READ: begin
         end
+        OP_WRITE_EXACT: begin
+          exact_count++;
+        end
         OP_END: begin
           end_edge = int'(event_edge);
           event_count = k + 1;
@@ -340,13 +355,13 @@
     bit clean;
 
     word = '0;
-    if (case_mode) begin
-      if (edge_number < MAX_CYCLES && !stimulus[edge_number][136]) begin
-        word = stimulus[edge_number][135:0];
-      end
-      if (edge_number < MAX_CYCLES) begin
-        rst_n = !core_low[edge_number];
-        reg_rst_n = !port_low[edge_number];
+    if (case_mode && edge_number >= case_origin) begin
+      if (edge_number - case_origin < MAX_CYCLES && !stimulus[edge_number - case_origin][136]) begin
+        word = stimulus[edge_number - case_origin][135:0];
+      end
+      if (edge_number - case_origin < MAX_CYCLES) begin
+        rst_n = !core_low[edge_number - case_origin];
+        reg_rst_n = !port_low[edge_number - case_origin];
       end
     end else begin
       for (int a = 0; a < 8; a++) begin
@@ -575,7 +590,7 @@
         if (check_values) begin
           check_symbol_value(epoch_symbols, sym_i, sym_q);
         end
-        if (steady_from_edge >= 0 && edge_index >= steady_from_edge && edge_index <= end_edge) begin
+        if (steady_from_edge >= 0 && edge_index >= steady_from_edge && edge_index <= case_origin + end_edge) begin
           if (steady_first_edge < 0) begin
             steady_first_edge = edge_index;
           end
@@ -745,6 +760,11 @@
   // case events
   bit accesses_finished = 1'b0;
 
+  // Edges from the falling reg_clk edge that raises reg_req to the edge that carries the access out,
+  // measured by measure_access_delay. It is fixed while the reg_clk period is a whole number of clk
+  // cycles, because every request then starts at the same clk phase.
+  int access_delay = -1;
+
   task automatic run_case_accesses();
     logic [31:0] data;
     logic [31:0] event_edge;
@@ -753,22 +773,39 @@
     logic [31:0] value;
     int outcome;
     int reads = 0;
+    int request_edge;
+    bit exact;
 
     for (int k = 0; k < event_count; k++) begin
       event_edge = events[k][79:48];
       operation = events[k][47:40];
       address = events[k][39:32];
       value = events[k][31:0];
-      if (operation != OP_WRITE && operation != OP_READ) begin
+      if (!(operation inside {OP_WRITE, OP_READ, OP_WRITE_EXACT})) begin
         continue;
       end
-      if (edge_index > int'(event_edge)) begin
-        fail($sformatf("event %0d at edge %0d starts late, at edge %0d, behind the previous access", k, event_edge, edge_index));
+
+      // an exact write is requested access_delay edges before the edge that carries it out
+      exact = operation == OP_WRITE_EXACT;
+      request_edge = case_origin + int'(event_edge) - (exact ? access_delay : 0);
+      if (edge_index > request_edge) begin
+        fail($sformatf("event %0d at edge %0d starts late, at edge %0d, behind the previous access", k, event_edge,
+                       edge_index - case_origin));
         return;
       end
-      wait (edge_index >= int'(event_edge));
-      @(negedge reg_clk);
-      register_access(operation == OP_WRITE, address, value, data, outcome);
+      if (exact) begin
+        while (edge_index < request_edge) begin
+          @(negedge reg_clk);
+        end
+        if (edge_index != request_edge) begin
+          fail($sformatf("event %0d: no falling edge of reg_clk follows edge %0d", k, request_edge - case_origin));
+          return;
+        end
+      end else begin
+        wait (edge_index >= request_edge);
+        @(negedge reg_clk);
+      end
+      register_access(operation != OP_READ, address, value, data, outcome);
       if (outcome == ACCESS_ABANDONED) begin
         $display("event %0d at edge %0d: the access was abandoned by reg_rst_n", k, event_edge);
       end else if (operation == OP_READ) begin
@@ -813,8 +850,8 @@
       fail($sformatf("the idle case has no fade of every aperture longer than 1000 cycles (longest %0d)", best_length));
       return;
     end
-    $display("FIGURE idle_start_ns %0.3f", edge_ns(best_start + 500));
-    $display("FIGURE idle_end_ns %0.3f", edge_ns(best_start + best_length));
+    $display("FIGURE idle_start_ns %0.3f", edge_ns(case_origin + best_start + 500));
+    $display("FIGURE idle_end_ns %0.3f", edge_ns(case_origin + best_start + best_length));
   endfunction
 
   function automatic void throughput();
@@ -831,6 +868,50 @@
     $display("FIGURE steady_end_ns %0.3f", edge_ns(steady_last_edge));
   endfunction
 
+  // The case starts at edge 0 of the run, or a little after the part before it, at an edge that puts
+  // the request of each exact write on a falling edge of reg_clk.
+  task automatic place_case();
+    int clk_per_reg;
+    int request_phase;
+    int first_exact;
+    int event_edge;
+
+    case_origin = 0;
+    if (!setup_done && exact_count == 0) begin
+      return;
+    end
+    case_origin = edge_index + CASE_GAP;
+    if (exact_count == 0) begin
+      return;
+    end
+    if (access_delay < 0) begin
+      measure_access_delay();
+      if (failed) begin
+        return;
+      end
+      case_origin = edge_index + CASE_GAP;
+    end
+    clk_per_reg = int'(REG_PERIOD / clk_period);
+    first_exact = -1;
+    for (int k = 0; k < event_count; k++) begin
+      if (events[k][47:40] == OP_WRITE_EXACT) begin
+        event_edge = int'(events[k][79:48]);
+        if (first_exact < 0) begin
+          first_exact = event_edge;
+        end else if ((event_edge - first_exact) % clk_per_reg != 0) begin
+          fail($sformatf("events.hex: the exact writes at edges %0d and %0d are on different phases of reg_clk",
+                         first_exact, event_edge));
+          return;
+        end
+      end
+    end
+    @(negedge reg_clk);
+    request_phase = edge_index % clk_per_reg;
+    case_origin = edge_index + CASE_GAP;
+    case_origin += ((request_phase + access_delay - first_exact - case_origin) % clk_per_reg + clk_per_reg) % clk_per_reg;
+    $display("case starts at edge %0d, exact writes requested %0d edges ahead", case_origin, access_delay);
+  endtask
+
   task automatic run_case(string name);
     int remaining = 0;
 
@@ -838,9 +919,20 @@
     if (failed) begin
       return;
     end
+    place_case();
+    if (failed) begin
+      return;
+    end
+    epoch_words = 0;
+    epoch_flagged = 0;
+    next_marker_search = 0;
+    compared_symbols = 0;
+    accesses_finished = 1'b0;
+    check_latency = 1'b0;
+    check_values = 1'b0;
     case_mode = 1'b1;
     if (name == "workload") begin
-      steady_from_edge = last_release_edge + SYMBOL0_EDGE + 16 * 32;
+      steady_from_edge = case_origin + last_release_edge + SYMBOL0_EDGE + 16 * 32;
     end
     if (name == "idle") begin
       idle_window();
@@ -850,7 +942,7 @@
     fork
       run_case_accesses();
     join_none
-    wait (edge_index >= end_edge);
+    wait (edge_index >= case_origin + end_edge);
     close_epoch();
     for (int k = next_marker_search; k < MAX_SYMBOLS && !expected[k][20]; k++) begin
       if (expected[k][19]) begin
@@ -1012,6 +1104,7 @@
     write_static(ADDR_AP_ENABLE, 32'h3c);
     write_static(ADDR_TRAIN_SEED, 32'h2461);
     write_static(ADDR_STAT_WINDOW, 32'd3);
+    write_static(ADDR_TRAIN_EXIT, 32'h9e37_79b9);
     for (int a = REGISTER_COUNT; a < 16; a++) begin
       unmapped.push_back(8'(a));
     end
@@ -1573,10 +1666,87 @@
     end
   endtask
 
+  // Access delay for the exact writes of a case. Figures of 16-symbol windows change at edge
+  // E0 + CLOSE_EDGE + 32 b, and a read carried out at edge E returns those held in the cycle before
+  // E. The specification lets a read carried out at the edge of the change return either; this
+  // bench counts it as old, and the exact writes are placed on that reading. Reads of WINDOW_COUNT
+  // start at every offset to the changes, after two core resets of 48 and 49 cycles for the two
+  // parities, and exactly one delay must explain every count.
+  task automatic measure_access_delay();
+    logic [31:0] counts [2][16];
+    int requests [2][16];
+    int releases_at [2];
+    bit probed [32];
+    int clk_per_reg;
+    int offset;
+    int taken;
+    int found;
+    bit fits;
+
+    clk_per_reg = int'(REG_PERIOD / clk_period);
+    if (real'(clk_per_reg) * clk_period - REG_PERIOD > 1.0e-6 || REG_PERIOD - real'(clk_per_reg) * clk_period > 1.0e-6) begin
+      fail($sformatf("exact writes need a reg_clk period of whole clk cycles, not %0.4f", REG_PERIOD / clk_period));
+      return;
+    end
+    if (!setup_done) begin
+      power_up(TRAFFIC_NONE);
+    end
+    traffic = TRAFFIC_NONE;
+    for (int trial = 0; trial < 2; trial++) begin
+      activity = $sformatf(", access delay, core reset %0d", trial);
+      @(negedge reg_clk);
+      core_reset(CORE_RESET_CYCLES + trial);
+      reset_shadow();
+      @(negedge reg_clk);
+      write_static(ADDR_STAT_WINDOW, 32'd0);
+      wait (edge_index >= epoch_e0 + CLOSE_EDGE + 4 * 32);
+      releases_at[trial] = epoch_e0;
+      foreach (probed[o]) begin
+        probed[o] = 1'b0;
+      end
+      taken = 0;
+      while (taken < 16) begin
+        @(negedge reg_clk);
+        offset = ((edge_index - epoch_e0 - CLOSE_EDGE) % 32 + 32) % 32;
+        if (!probed[offset]) begin
+          probed[offset] = 1'b1;
+          requests[trial][taken] = edge_index;
+          read_register(ADDR_WINDOW_COUNT, counts[trial][taken]);
+          taken++;
+        end
+      end
+    end
+    activity = "";
+
+    // the counts repeat with the 32-edge window, and the interface keeps the delay far below that
+    found = 0;
+    for (int delay = 1; delay < 32; delay++) begin
+      fits = 1'b1;
+      for (int trial = 0; trial < 2; trial++) begin
+        for (int k = 1; k < 16; k++) begin
+          if (int'(counts[trial][k] - counts[trial][0]) !=
+              (requests[trial][k] + delay - 1 - releases_at[trial] - CLOSE_EDGE) / 32 -
+              (requests[trial][0] + delay - 1 - releases_at[trial] - CLOSE_EDGE) / 32) begin
+            fits = 1'b0;
+          end
+        end
+      end
+      if (fits) begin
+        found++;
+        access_delay = delay;
+      end
+    end
+    if (found != 1) begin
+      fail($sformatf("the WINDOW_COUNT reads fit %0d access delays, not one", found));
+      return;
+    end
+    $display("an access is carried out %0d edges after its request", access_delay);
+  endtask
+
   // watchdog
   initial begin
     wait (setup_done);
-    if (case_mode) begin
+    if (case_mode && !several_tests) begin
       #(edge_ns(end_edge + CASE_MARGIN));
     end else begin
       #(edge_ns(BEHAVIOUR_CYCLES));
@@ -1597,19 +1767,41 @@
     end
     $display("run %s", test_name);
 
-    case (test_name)
-      "registers": begin
-        run_registers();
-        run_gate_edge();
-        run_update_edge();
-      end
-      "resets": run_resets();
-      "gate_edge": begin
-        run_gate_edge();
-        run_update_edge();
+    // several runs, separated by commas, follow one another in one simulation
+    begin
+      string names [$];
+      int first;
+
+      first = 0;
+      for (int k = 0; k <= test_name.len(); k++) begin
+        if (k == test_name.len() || test_name[k] == ",") begin
+          names.push_back(test_name.substr(first, k - 1));
+          first = k + 1;
+        end
       end
-      default: run_case(test_name);
-    endcase
+      several_tests = names.size() > 1;
+      foreach (names[n]) begin
+        if (failed) begin
+          break;
+        end
+        if (several_tests) begin
+          $display("part %s", names[n]);
+        end
+        case (names[n])
+          "registers": begin
+            run_registers();
+            run_gate_edge();
+            run_update_edge();
+          end
+          "resets": run_resets();
+          "gate_edge": begin
+            run_gate_edge();
+            run_update_edge();
+          end
+          default: run_case(names[n]);
+        endcase
+      end
+    end
 
     wait_cycles(2);
     if (!failed) begin
diff -ruN a/tb/eqc_tb_pkg.sv b/tb/eqc_tb_pkg.sv
--- a/tb/eqc_tb_pkg.sv
+++ b/tb/eqc_tb_pkg.sv
@@ -16,9 +16,10 @@
   localparam logic [7:0] ADDR_SYMBOL_ERRORS = 8'h0a;
   localparam logic [7:0] ADDR_WINDOW_COUNT = 8'h0b;
   localparam logic [7:0] ADDR_ID = 8'h0c;
-  localparam int REGISTER_COUNT = 13;
+  localparam logic [7:0] ADDR_TRAIN_EXIT = 8'h0d;
+  localparam int REGISTER_COUNT = 14;
 
-  localparam logic [31:0] DESIGN_ID = 32'h4551_4301;
+  localparam logic [31:0] DESIGN_ID = 32'h4551_4302;
 
   // error power of one all-zero symbol: (+64 - 0)^2 in I and in Q
   localparam int ZERO_SYMBOL_POWER = 8192;
@@ -27,10 +28,11 @@
     return address < 8'(REGISTER_COUNT);
   endfunction
 
-  // registers whose value changes only by a write or a core reset
+  // registers whose value changes only by a write or a core reset, and for CTRL by the automatic
+  // end of training, which stays off while TRAIN_EXIT is 0 or below every window's figure
   function automatic bit is_static(logic [7:0] address);
     case (address)
-      ADDR_CTRL, ADDR_MU, ADDR_AP_ENABLE, ADDR_TRAIN_SEED, ADDR_STAT_WINDOW: return 1'b1;
+      ADDR_CTRL, ADDR_MU, ADDR_AP_ENABLE, ADDR_TRAIN_SEED, ADDR_STAT_WINDOW, ADDR_TRAIN_EXIT: return 1'b1;
       default: return 1'b0;
     endcase
   endfunction
@@ -56,6 +58,7 @@
       ADDR_TRAIN_SEED: return (data[14:0] == 15'd0) ? 32'h7fff : 32'(data[14:0]);
       ADDR_STAT_WINDOW: return (data[3:0] > 4'd11) ? 32'd11 : 32'(data[3:0]);
       ADDR_ID: return DESIGN_ID;
+      ADDR_TRAIN_EXIT: return data;
       default: return 32'h0;
     endcase
   endfunction
@@ -75,6 +78,7 @@
       ADDR_SYMBOL_ERRORS: return "SYMBOL_ERRORS";
       ADDR_WINDOW_COUNT: return "WINDOW_COUNT";
       ADDR_ID: return "ID";
+      ADDR_TRAIN_EXIT: return "TRAIN_EXIT";
       default: return $sformatf("0x%02h", address);
     endcase
   endfunction
diff -ruN a/tb/eqc_xcheck_tb.sv b/tb/eqc_xcheck_tb.sv
--- a/tb/eqc_xcheck_tb.sv
+++ b/tb/eqc_xcheck_tb.sv
@@ -209,7 +209,7 @@
 
     // the clock gates have closed by now
     read_register(8'h06, 32'h0);
-    read_register(8'h0c, 32'h4551_4301);
+    read_register(8'h0c, 32'h4551_4302);
     repeat (20) @(negedge clk);
 
     if (symbols == 0) begin
