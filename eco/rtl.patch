diff -ru a/rtl/eqc_regs.sv b/rtl/eqc_regs.sv
--- a/rtl/eqc_regs.sv
+++ b/rtl/eqc_regs.sv
@@ -22,6 +22,8 @@
   input  logic [31:0]          error_power,
   input  logic [15:0]          symbol_errors,
   input  logic [31:0]          window_count,
+  input  logic                 window_eligible,
+  input  logic                 window_close,
 
   // settings
   output logic                 ctrl_adapt,
@@ -50,17 +52,57 @@
   localparam logic [7:0] ADDR_SYMBOL_ERRORS = 8'h0a;
   localparam logic [7:0] ADDR_WINDOW_COUNT = 8'h0b;
   localparam logic [7:0] ADDR_ID = 8'h0c;
-  localparam logic [31:0] DESIGN_ID = 32'h4551_4301;
+  localparam logic [7:0] ADDR_TRAIN_EXIT = 8'h0d;
+  localparam logic [31:0] DESIGN_ID = 32'h4551_4302;
   localparam logic [3:0] WINDOW_MAX = 4'd11;
 
   logic [APERTURES-1:0] saturation;
   logic                 write;
-  logic                 unused_wdata;
-
-  assign unused_wdata = ^access_wdata[31:15];
+  logic [31:0]          train_exit;
+  logic [2:0]           exit_wait;
+  logic                 exit_now;
 
   assign write = access & access_write;
 
+  // Automatic end of training. window_close is high in the first cycle after the figures change at
+  // the close, edge C; the count then runs from EXIT_DELAY down to 1, and in the cycle where it is 1
+  // the held ERROR_POWER is compared with the held TRAIN_EXIT. A clear is carried out at edge C + 8,
+  // the end of that comparison cycle; a write of CTRL carried out at the same edge stands.
+  localparam logic [2:0] EXIT_DELAY = 3'd7;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      exit_wait <= '0;
+    end else if (window_close & window_eligible) begin
+      exit_wait <= EXIT_DELAY;
+    end else if (exit_wait != '0) begin
+      exit_wait <= exit_wait - 3'd1;
+    end
+  end
+
+  // ERROR_POWER < TRAIN_EXIT from 4-bit groups, each deciding when all groups above it are equal;
+  // written as one comparison, it was mapped to a ripple of 20 gates that missed the cycle in the layout
+  logic [7:0] group_below;
+  logic [7:1] group_equal;
+  logic [7:0] higher_equal;
+  logic       power_below;
+
+  always_comb begin
+    for (int group = 0; group < 8; group++) begin
+      group_below[group] = error_power[4*group +: 4] < train_exit[4*group +: 4];
+    end
+    for (int group = 1; group < 8; group++) begin
+      group_equal[group] = error_power[4*group +: 4] == train_exit[4*group +: 4];
+    end
+    higher_equal[7] = 1'b1;
+    for (int group = 6; group >= 0; group--) begin
+      higher_equal[group] = higher_equal[group+1] & group_equal[group+1];
+    end
+    power_below = |(group_below & higher_equal);
+  end
+
+  assign exit_now = (exit_wait == 3'd1) & ctrl_train & (train_exit != '0) & power_below;
+
   // settings
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -71,30 +113,39 @@
       train_seed <= 15'h7fff;
       train_slip <= '0;
       stat_window <= 4'd4;
-    end else if (write) begin
-      case (access_addr)
-        ADDR_CTRL: begin
-          ctrl_adapt <= access_wdata[0];
-          ctrl_train <= access_wdata[1];
-        end
-        ADDR_MU: begin
-          mu <= (access_wdata[3:0] < 4'(MU_MIN)) ? 4'(MU_MIN) : access_wdata[3:0];
-        end
-        ADDR_AP_ENABLE: begin
-          ap_enable <= access_wdata[APERTURES-1:0];
-        end
-        ADDR_TRAIN_SEED: begin
-          train_seed <= (access_wdata[14:0] == '0) ? 15'h7fff : access_wdata[14:0];
-        end
-        ADDR_TRAIN_SLIP: begin
-          train_slip <= access_wdata[4:0];
-        end
-        ADDR_STAT_WINDOW: begin
-          stat_window <= (access_wdata[3:0] > WINDOW_MAX) ? WINDOW_MAX : access_wdata[3:0];
-        end
-        default: begin
-        end
-      endcase
+      train_exit <= '0;
+    end else begin
+      if (exit_now) begin
+        ctrl_train <= 1'b0;
+      end
+      if (write) begin
+        case (access_addr)
+          ADDR_CTRL: begin
+            ctrl_adapt <= access_wdata[0];
+            ctrl_train <= access_wdata[1];
+          end
+          ADDR_MU: begin
+            mu <= (access_wdata[3:0] < 4'(MU_MIN)) ? 4'(MU_MIN) : access_wdata[3:0];
+          end
+          ADDR_AP_ENABLE: begin
+            ap_enable <= access_wdata[APERTURES-1:0];
+          end
+          ADDR_TRAIN_SEED: begin
+            train_seed <= (access_wdata[14:0] == '0) ? 15'h7fff : access_wdata[14:0];
+          end
+          ADDR_TRAIN_SLIP: begin
+            train_slip <= access_wdata[4:0];
+          end
+          ADDR_STAT_WINDOW: begin
+            stat_window <= (access_wdata[3:0] > WINDOW_MAX) ? WINDOW_MAX : access_wdata[3:0];
+          end
+          ADDR_TRAIN_EXIT: begin
+            train_exit <= access_wdata;
+          end
+          default: begin
+          end
+        endcase
+      end
     end
   end
 
@@ -155,6 +206,7 @@
       ADDR_SYMBOL_ERRORS: read_value[15:0] = symbol_errors;
       ADDR_WINDOW_COUNT: read_value = window_count;
       ADDR_ID: read_value = DESIGN_ID;
+      ADDR_TRAIN_EXIT: read_value = train_exit;
       default: read_value = '0;
     endcase
   end
diff -ru a/rtl/eqc_slicer.sv b/rtl/eqc_slicer.sv
--- a/rtl/eqc_slicer.sv
+++ b/rtl/eqc_slicer.sv
@@ -40,7 +40,9 @@
   // statistics
   output logic [31:0]                error_power,
   output logic [15:0]                symbol_errors,
-  output logic [31:0]                window_count
+  output logic [31:0]                window_count,
+  output logic                       window_eligible,
+  output logic                       window_close
 );
 
   localparam int KEPT_BITS = SUM_BITS + 7;
@@ -240,6 +242,7 @@
   logic              mismatch;
   logic              error_strobe;
   logic              error_restart;
+  logic              error_train;
 
   // a training bit of 1 and a negative soft value both give -64
   assign train_i = generator[14] ^ generator[13];
@@ -257,6 +260,7 @@
       mismatch <= 1'b0;
       error_strobe <= 1'b0;
       error_restart <= 1'b0;
+      error_train <= 1'b0;
     end else begin
       error_i <= sym_valid ? reference_i - 9'(sym_i) : '0;
       error_q <= sym_valid ? reference_q - 9'(sym_q) : '0;
@@ -264,6 +268,7 @@
       mismatch <= (sym_i[SOFT_BITS-1] ^ train_i) | (sym_q[SOFT_BITS-1] ^ train_q);
       error_strobe <= sym_valid;
       error_restart <= sym_valid & window_restart & (kept_position == 5'd1);
+      error_train <= block_train;
     end
   end
 
@@ -273,6 +278,7 @@
   logic        square_mismatch;
   logic        square_strobe;
   logic        square_restart;
+  logic        square_train;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -281,12 +287,14 @@
       square_mismatch <= 1'b0;
       square_strobe <= 1'b0;
       square_restart <= 1'b0;
+      square_train <= 1'b0;
     end else begin
       square_i <= 16'(error_i) * 16'(error_i);
       square_q <= 16'(error_q) * 16'(error_q);
       square_mismatch <= mismatch;
       square_strobe <= error_strobe;
       square_restart <= error_restart;
+      square_train <= error_train;
     end
   end
 
@@ -301,6 +309,8 @@
   logic [15:0] errors_sum;
   logic [15:0] errors_base;
   logic        window_last;
+  logic        trained;
+  logic        trained_base;
 
   function automatic logic [14:0] window_bits(input logic [3:0] size);
     return 15'((32'd1 << (32'(size) + 32'd4)) - 32'd1);
@@ -313,6 +323,10 @@
   assign power_next = 33'(power_base) + 33'(square_i) + 33'(square_q);
   assign window_last = &(count_base | ~mask_now);
 
+  // A window is eligible for the automatic end of training when every symbol of it was sliced
+  // against the training sequence; trained holds that for the symbols so far.
+  assign trained_base = square_restart | trained;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       window_mask <= window_bits(4'd4);
@@ -322,6 +336,8 @@
       error_power <= '0;
       symbol_errors <= '0;
       window_count <= '0;
+      trained <= 1'b1;
+      window_eligible <= 1'b0;
     end else if (square_strobe) begin
       window_mask <= mask_now;
       if (window_last) begin
@@ -331,12 +347,24 @@
         error_power <= power_next[32] ? '1 : power_next[31:0];
         symbol_errors <= errors_base + 16'(square_mismatch);
         window_count <= window_count + 32'd1;
+        trained <= 1'b1;
+        window_eligible <= trained_base & square_train;
       end else begin
         count <= count_base + 15'd1;
         power_sum <= power_next[32] ? '1 : power_next[31:0];
         errors_sum <= errors_base + 16'(square_mismatch);
+        trained <= trained_base & square_train;
       end
     end
   end
 
+  // high in the cycle after the figures change, the first in which they hold the closed window
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      window_close <= 1'b0;
+    end else begin
+      window_close <= square_strobe & window_last;
+    end
+  end
+
 endmodule
diff -ru a/rtl/eqc_top.sv b/rtl/eqc_top.sv
--- a/rtl/eqc_top.sv
+++ b/rtl/eqc_top.sv
@@ -153,6 +153,8 @@
   logic [31:0]          error_power;
   logic [15:0]          symbol_errors;
   logic [31:0]          window_count;
+  logic                 window_eligible;
+  logic                 window_close;
   logic                 frame_capture;
   logic                 winit_launch;
 
@@ -191,6 +193,8 @@
     .error_power     (error_power),
     .symbol_errors   (symbol_errors),
     .window_count    (window_count),
+    .window_eligible (window_eligible),
+    .window_close    (window_close),
     .ctrl_adapt      (ctrl_adapt),
     .ctrl_train      (ctrl_train),
     .mu              (mu),
@@ -348,7 +352,9 @@
     .error_valid   (error_valid),
     .error_power   (error_power),
     .symbol_errors (symbol_errors),
-    .window_count  (window_count)
+    .window_count  (window_count),
+    .window_eligible (window_eligible),
+    .window_close  (window_close)
   );
 
   // error transform; frame position 32 + n carries error sample n of an adapted block
