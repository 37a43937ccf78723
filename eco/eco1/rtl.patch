diff --git a/rtl/evm_cdc.sv b/rtl/evm_cdc.sv
index 26c4405..96976f6 100644
--- a/rtl/evm_cdc.sv
+++ b/rtl/evm_cdc.sv
@@ -12,6 +12,7 @@ module evm_cdc
   input  logic [3:0]             command,
   output logic                   command_busy,
   input  logic [3:0]             register_yshift,
+  input  logic [3:0]             register_layer_disable,
   input  logic [15:0]            register_corr_threshold,
   input  logic [19:0]            register_energy_threshold,
   input  logic                   grid_fetch,
@@ -29,6 +30,7 @@ module evm_cdc
   output logic                   command_clear,
   output logic                   command_swap,
   output logic [3:0]             config_yshift,
+  output logic [3:0]             config_layer_disable,
   output logic [15:0]            config_corr_threshold,
   output logic [19:0]            config_energy_threshold,
   output logic                   grid_read_request,
@@ -47,6 +49,7 @@ module evm_cdc
   logic        command_request_q;
   logic [3:0]  command_hold_q;
   logic [3:0]  yshift_hold_q;
+  logic [3:0]  layer_disable_hold_q;
   logic [15:0] corr_threshold_hold_q;
   logic [19:0] energy_threshold_hold_q;
   logic        command_ack;
@@ -56,6 +59,7 @@ module evm_cdc
   logic [3:0]  command_taken_q;
   logic [3:0]  command_pulse_q;
   logic [3:0]  config_yshift_q;
+  logic [3:0]  config_layer_disable_q;
   logic [15:0] config_corr_threshold_q;
   logic [19:0] config_energy_threshold_q;
 
@@ -76,6 +80,7 @@ module evm_cdc
     end
     if (command_valid & command[0]) begin
       yshift_hold_q           <= register_yshift;
+      layer_disable_hold_q    <= register_layer_disable;
       corr_threshold_hold_q   <= register_corr_threshold;
       energy_threshold_hold_q <= register_energy_threshold;
     end
@@ -117,6 +122,7 @@ module evm_cdc
   always_ff @(posedge clk) begin
     if (command_edge & command_hold_q[0]) begin
       config_yshift_q           <= yshift_hold_q;
+      config_layer_disable_q    <= layer_disable_hold_q;
       config_corr_threshold_q   <= corr_threshold_hold_q;
       config_energy_threshold_q <= energy_threshold_hold_q;
     end
@@ -127,6 +133,7 @@ module evm_cdc
   assign command_clear           = command_pulse_q[2];
   assign command_swap            = command_pulse_q[3];
   assign config_yshift           = config_yshift_q;
+  assign config_layer_disable    = config_layer_disable_q;
   assign config_corr_threshold   = config_corr_threshold_q;
   assign config_energy_threshold = config_energy_threshold_q;
 
diff --git a/rtl/evm_ctrl.sv b/rtl/evm_ctrl.sv
index 888f276..98ff200 100644
--- a/rtl/evm_ctrl.sv
+++ b/rtl/evm_ctrl.sv
@@ -12,6 +12,7 @@ module evm_ctrl (
   input  logic        command_clear,
   input  logic        command_swap,
   input  logic [3:0]  config_yshift,
+  input  logic [3:0]  config_layer_disable,
   input  logic [15:0] config_corr_threshold,
   input  logic [19:0] config_energy_threshold,
   input  logic        host_reset,
@@ -49,6 +50,7 @@ module evm_ctrl (
   input  logic        clear_busy,
   input  logic        event_clear_done,
   input  logic        event_saturated,
+  input  logic        saturated_enable,
   input  logic        event_rb_invalid,
   input  logic        event_load_error,
 
@@ -71,6 +73,7 @@ module evm_ctrl (
   output logic        clear_start,
 
   output logic [3:0]  core_yshift,
+  output logic [3:0]  core_layer_disable,
   output logic [15:0] core_corr_threshold,
   output logic [19:0] core_energy_threshold,
 
@@ -148,22 +151,26 @@ module evm_ctrl (
   // ---------------------------------------------------------------- configuration copy
 
   logic [3:0]  yshift_q;
+  logic [3:0]  layer_disable_q;
   logic [15:0] corr_threshold_q;
   logic [19:0] energy_threshold_q;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       yshift_q           <= '0;
+      layer_disable_q    <= '0;
       corr_threshold_q   <= 16'd1;
       energy_threshold_q <= 20'd1;
     end else if (arm_accept) begin
       yshift_q           <= config_yshift;
+      layer_disable_q    <= config_layer_disable;
       corr_threshold_q   <= (config_corr_threshold == '0) ? 16'd1 : config_corr_threshold;
       energy_threshold_q <= config_energy_threshold;
     end
   end
 
   assign core_yshift           = yshift_q;
+  assign core_layer_disable    = layer_disable_q;
   assign core_corr_threshold   = corr_threshold_q;
   assign core_energy_threshold = energy_threshold_q;
 
@@ -323,7 +330,7 @@ module evm_ctrl (
   always_comb begin
     core_events                    = '0;
     core_events[EVENT_ALIGN_ERROR] = align_error_q;
-    core_events[EVENT_SATURATED]   = event_saturated;
+    core_events[EVENT_SATURATED]   = event_saturated & saturated_enable;
     core_events[EVENT_RB_INVALID]  = event_rb_invalid;
     core_events[EVENT_LOAD_ERROR]  = event_load_error;
     core_events[EVENT_DISARMED]    = disarmed_q;
diff --git a/rtl/evm_divider.sv b/rtl/evm_divider.sv
index 479788a..5fd2e8c 100644
--- a/rtl/evm_divider.sv
+++ b/rtl/evm_divider.sv
@@ -16,8 +16,10 @@ module evm_divider (
   input  logic [119:0] rb_corr_q,
   input  logic [79:0]  rb_energy,
   input  logic         chest_busy,
+  input  logic [3:0]   layer_disable,
 
   output logic [3:0]   estimate_write,
+  output logic [3:0]   estimate_write_enable,
   output logic [7:0]   estimate_write_rb,
   output logic [63:0]  estimate_write_data,
   output logic         gains_pending,
@@ -335,6 +337,7 @@ module evm_divider (
   // --------------------------------------------------------------------------
 
   logic [3:0]  write_q;
+  logic [3:0]  write_enable_q;
   logic [63:0] word_q;
   logic        invalid_event_q;
 
@@ -350,10 +353,12 @@ module evm_divider (
       step_q          <= 4'd0;
       layer_q         <= 2'd0;
       write_q         <= 4'd0;
+      write_enable_q  <= 4'd0;
       invalid_event_q <= 1'b0;
     end else begin
       write_q         <= layer_done ? 4'(1 << layer_q) : 4'd0;
-      invalid_event_q <= (state_q == NORMALIZE) & invalid;
+      write_enable_q  <= layer_done ? 4'(1 << layer_q) & ~layer_disable : 4'd0;
+      invalid_event_q <= (state_q == NORMALIZE) & invalid & ~layer_disable[layer_q];
 
       if (step_last) begin
         step_q <= 4'd0;
@@ -395,7 +400,8 @@ module evm_divider (
     end
   end
 
-  assign estimate_write      = write_q;
+  assign estimate_write        = write_q;
+  assign estimate_write_enable = write_enable_q;
   assign estimate_write_rb   = held_rb_q;
   assign estimate_write_data = word_q;
   assign busy                = (state_q != IDLE) | (write_q != 4'd0);
diff --git a/rtl/evm_error.sv b/rtl/evm_error.sv
index 1660df9..e066f26 100644
--- a/rtl/evm_error.sv
+++ b/rtl/evm_error.sv
@@ -21,13 +21,16 @@ module evm_error (
   input  logic [3:0]   gain_invalid,
   input  logic         equalizer_busy,
   input  logic         divider_busy,
+  input  logic [3:0]   layer_disable,
 
   output logic [3:0]   sum_read,
   output logic [3:0]   sum_write,
+  output logic [3:0]   sum_write_enable,
   output logic [63:0]  sum_write_data,
   input  logic [255:0] sum_read_data,
 
   output logic         event_saturated,
+  output logic         saturated_enable,
   output logic         back_end_busy
 );
 
@@ -208,8 +211,10 @@ module evm_error (
   logic [31:0] error_word;
   logic [31:0] ref_word;
   logic [3:0]  write_q;
+  logic [3:0]  write_enable_q;
   logic [63:0] write_data_q;
   logic        saturated_q;
+  logic        saturated_enable_q;
 
   assign error_total = 36'(stored_q[31:0]) + 36'(error_sum_q[3]);
   assign ref_total   = 33'(stored_q[63:32]) + 33'(ref_sum_q[3]);
@@ -225,17 +230,23 @@ module evm_error (
   // A part at its limit is flagged from the word being written
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      write_q     <= 4'd0;
-      saturated_q <= 1'b0;
+      write_q            <= 4'd0;
+      write_enable_q     <= 4'd0;
+      saturated_q        <= 1'b0;
+      saturated_enable_q <= 1'b0;
     end else begin
-      write_q     <= sum_update_q ? 4'(1 << sum_layer_q) : 4'd0;
-      saturated_q <= (write_q != 4'd0) & ((&write_data_q[31:0]) | (&write_data_q[63:32]));
+      write_q            <= sum_update_q ? 4'(1 << sum_layer_q) : 4'd0;
+      write_enable_q     <= sum_update_q ? 4'(1 << sum_layer_q) & ~layer_disable : 4'd0;
+      saturated_q        <= (write_q != 4'd0) & ((&write_data_q[31:0]) | (&write_data_q[63:32]));
+      saturated_enable_q <= write_enable_q != 4'd0;
     end
   end
 
-  assign sum_write       = write_q;
+  assign sum_write        = write_q;
+  assign sum_write_enable = write_enable_q;
   assign sum_write_data  = write_data_q;
-  assign event_saturated = saturated_q;
+  assign event_saturated  = saturated_q;
+  assign saturated_enable = saturated_enable_q;
 
   // Covers a subcarrier from the cycle after its hand-off until its last
   // sum word is written, and the divider for as long as it holds an RB
diff --git a/rtl/evm_grid.sv b/rtl/evm_grid.sv
index f2b0a20..29eeac0 100644
--- a/rtl/evm_grid.sv
+++ b/rtl/evm_grid.sv
@@ -13,6 +13,7 @@ module evm_grid (
   output logic         event_clear_done,
 
   input  logic [3:0]   estimate_write,
+  input  logic [3:0]   estimate_write_enable,
   input  logic [7:0]   estimate_write_rb,
   input  logic [63:0]  estimate_write_data,
   input  logic         estimate_read,
@@ -21,6 +22,7 @@ module evm_grid (
 
   input  logic [3:0]   sum_read,
   input  logic [3:0]   sum_write,
+  input  logic [3:0]   sum_write_enable,
   input  logic [7:0]   sum_rb,
   input  logic [63:0]  sum_write_data,
   output logic [255:0] sum_read_data,
@@ -132,12 +134,15 @@ module evm_grid (
   // Arbitration
   // --------------------------------------------------------------------------
 
+  // A disabled layer loses only its write enable. Its macro still sees the
+  // access with its address, so read data and host arbitration are the same
+  // as with the layer on.
   always_comb begin
     for (int layer = 0; layer < 4; layer++) begin
       datapath_access[layer]   = estimate_write[layer] | estimate_read;
       datapath_access[4+layer] = sum_read[layer] | sum_write[layer];
-      macro_write[layer]       = clearing_q | estimate_write[layer];
-      macro_write[4+layer]     = clearing_q | sum_write[layer];
+      macro_write[layer]       = clearing_q | estimate_write_enable[layer];
+      macro_write[4+layer]     = clearing_q | sum_write_enable[layer];
 
       if (clearing_q) begin
         macro_rb[layer] = clear_rb_q;
diff --git a/rtl/evm_regs.sv b/rtl/evm_regs.sv
index 08fe14c..bd7576a 100644
--- a/rtl/evm_regs.sv
+++ b/rtl/evm_regs.sv
@@ -25,6 +25,7 @@ module evm_regs
   input  logic [63:0]            grid_word,
 
   output logic [3:0]             register_yshift,
+  output logic [3:0]             register_layer_disable,
   output logic [15:0]            register_corr_threshold,
   output logic [19:0]            register_energy_threshold,
   input  logic                   command_busy,
@@ -49,6 +50,7 @@ module evm_regs
   // --------------------------------------------------------------------------
 
   logic [3:0]  yshift_q;
+  logic [3:0]  layer_disable_q;
   logic [15:0] corr_threshold_q;
   logic [19:0] energy_threshold_q;
   logic        write_config;
@@ -62,11 +64,13 @@ module evm_regs
   always_ff @(posedge hclk) begin
     if (!reset_n) begin
       yshift_q           <= 4'd0;
+      layer_disable_q    <= 4'd0;
       corr_threshold_q   <= 16'd1;
       energy_threshold_q <= 20'd1;
     end else begin
       if (write_config & write_strobe[0]) begin
-        yshift_q <= write_data[3:0];
+        yshift_q        <= write_data[3:0];
+        layer_disable_q <= write_data[7:4];
       end
       if (write_corr_threshold & write_strobe[0]) begin
         corr_threshold_q[7:0] <= write_data[7:0];
@@ -87,6 +91,7 @@ module evm_regs
   end
 
   assign register_yshift           = yshift_q;
+  assign register_layer_disable    = layer_disable_q;
   assign register_corr_threshold   = corr_threshold_q;
   assign register_energy_threshold = energy_threshold_q;
 
@@ -164,7 +169,7 @@ module evm_regs
     case (register_index)
       INDEX_ID:               register_value = BLOCK_ID;
       INDEX_CTRL:             register_value = 32'd0;
-      INDEX_CONFIG:           register_value = {28'd0, yshift_q};
+      INDEX_CONFIG:           register_value = {24'd0, layer_disable_q, yshift_q};
       INDEX_CORR_THRESHOLD:   register_value = {16'd0, corr_threshold_q};
       INDEX_ENERGY_THRESHOLD: register_value = {12'd0, energy_threshold_q};
       INDEX_STATUS:           register_value = {{(31-CORE_STATUS){1'b0}}, command_busy, status};
diff --git a/rtl/mottramite_evm.sv b/rtl/mottramite_evm.sv
index 9a85d3d..3639866 100644
--- a/rtl/mottramite_evm.sv
+++ b/rtl/mottramite_evm.sv
@@ -120,6 +120,7 @@ module mottramite_evm (
   logic [3:0]                      command;
   logic                            command_busy;
   logic [3:0]                      register_yshift;
+  logic [3:0]                      register_layer_disable;
   logic [15:0]                     register_corr_threshold;
   logic [19:0]                     register_energy_threshold;
   logic [evm_pkg::EVENTS-1:0]      event_set;
@@ -131,6 +132,7 @@ module mottramite_evm (
   logic                            command_clear;
   logic                            command_swap;
   logic [3:0]                      config_yshift;
+  logic [3:0]                      config_layer_disable;
   logic [15:0]                     config_corr_threshold;
   logic [19:0]                     config_energy_threshold;
   logic                            grid_read_request;
@@ -192,6 +194,7 @@ module mottramite_evm (
     .grid_loaded               (grid_loaded),
     .grid_word                 (grid_word),
     .register_yshift           (register_yshift),
+    .register_layer_disable    (register_layer_disable),
     .register_corr_threshold   (register_corr_threshold),
     .register_energy_threshold (register_energy_threshold),
     .command_busy              (command_busy),
@@ -207,6 +210,7 @@ module mottramite_evm (
     .command                   (command),
     .command_busy              (command_busy),
     .register_yshift           (register_yshift),
+    .register_layer_disable    (register_layer_disable),
     .register_corr_threshold   (register_corr_threshold),
     .register_energy_threshold (register_energy_threshold),
     .grid_fetch                (grid_fetch),
@@ -223,6 +227,7 @@ module mottramite_evm (
     .command_clear             (command_clear),
     .command_swap              (command_swap),
     .config_yshift             (config_yshift),
+    .config_layer_disable      (config_layer_disable),
     .config_corr_threshold     (config_corr_threshold),
     .config_energy_threshold   (config_energy_threshold),
     .grid_read_request         (grid_read_request),
@@ -393,6 +398,7 @@ module mottramite_evm (
   logic         prefetch_valid;
   logic [7:0]   prefetch_rb;
   logic [3:0]   core_yshift;
+  logic [3:0]   core_layer_disable;
   logic [15:0]  core_corr_threshold;
   logic [19:0]  core_energy_threshold;
   logic         clear_start;
@@ -403,6 +409,7 @@ module mottramite_evm (
   logic         clear_busy;
   logic         event_clear_done;
   logic         event_saturated;
+  logic         saturated_enable;
   logic         event_rb_invalid;
 
   // --------------------------------------------------------------------------
@@ -607,6 +614,7 @@ module mottramite_evm (
     .command_clear           (command_clear),
     .command_swap            (command_swap),
     .config_yshift           (config_yshift),
+    .config_layer_disable    (config_layer_disable),
     .config_corr_threshold   (config_corr_threshold),
     .config_energy_threshold (config_energy_threshold),
     .host_reset              (host_reset),
@@ -640,6 +648,7 @@ module mottramite_evm (
     .clear_busy              (clear_busy),
     .event_clear_done        (event_clear_done),
     .event_saturated         (event_saturated),
+    .saturated_enable        (saturated_enable),
     .event_rb_invalid        (event_rb_invalid),
     .event_load_error        (event_load_error),
     .run                     (run),
@@ -660,6 +669,7 @@ module mottramite_evm (
     .datapath_enable         (datapath_enable),
     .clear_start             (clear_start),
     .core_yshift             (core_yshift),
+    .core_layer_disable      (core_layer_disable),
     .core_corr_threshold     (core_corr_threshold),
     .core_energy_threshold   (core_energy_threshold),
     .core_events             (core_events),
@@ -694,6 +704,7 @@ module mottramite_evm (
 
   // Grid accesses
   logic [3:0]   estimate_write;
+  logic [3:0]   estimate_write_enable;
   logic [7:0]   estimate_write_rb;
   logic [63:0]  estimate_write_data;
   logic         estimate_read;
@@ -701,6 +712,7 @@ module mottramite_evm (
   logic [255:0] estimate_read_data;
   logic [3:0]   sum_read;
   logic [3:0]   sum_write;
+  logic [3:0]   sum_write_enable;
   logic [63:0]  sum_write_data;
   logic [255:0] sum_read_data;
 
@@ -750,22 +762,24 @@ module mottramite_evm (
   );
 
   evm_divider u_divider (
-    .clk                 (divider_clk),
-    .reset_n             (core_reset_n),
-    .corr_threshold      (core_corr_threshold),
-    .energy_threshold    (core_energy_threshold),
-    .handoff_rb          (handoff_rb),
-    .rb_ready            (chest_ready),
-    .rb_corr_i           (chest_corr_i),
-    .rb_corr_q           (chest_corr_q),
-    .rb_energy           (chest_energy),
-    .chest_busy          (chest_busy),
-    .estimate_write      (estimate_write),
-    .estimate_write_rb   (estimate_write_rb),
-    .estimate_write_data (estimate_write_data),
-    .gains_pending       (gains_pending),
-    .busy                (divider_busy),
-    .event_rb_invalid    (event_rb_invalid)
+    .clk                   (divider_clk),
+    .reset_n               (core_reset_n),
+    .corr_threshold        (core_corr_threshold),
+    .energy_threshold      (core_energy_threshold),
+    .handoff_rb            (handoff_rb),
+    .rb_ready              (chest_ready),
+    .rb_corr_i             (chest_corr_i),
+    .rb_corr_q             (chest_corr_q),
+    .rb_energy             (chest_energy),
+    .chest_busy            (chest_busy),
+    .layer_disable         (core_layer_disable),
+    .estimate_write        (estimate_write),
+    .estimate_write_enable (estimate_write_enable),
+    .estimate_write_rb     (estimate_write_rb),
+    .estimate_write_data   (estimate_write_data),
+    .gains_pending         (gains_pending),
+    .busy                  (divider_busy),
+    .event_rb_invalid      (event_rb_invalid)
   );
 
   evm_error u_error (
@@ -784,37 +798,42 @@ module mottramite_evm (
     .gain_invalid     (gain_invalid),
     .equalizer_busy   (equalizer_busy),
     .divider_busy     (divider_busy),
+    .layer_disable    (core_layer_disable),
     .sum_read         (sum_read),
     .sum_write        (sum_write),
+    .sum_write_enable (sum_write_enable),
     .sum_write_data   (sum_write_data),
     .sum_read_data    (sum_read_data),
     .event_saturated  (event_saturated),
+    .saturated_enable (saturated_enable),
     .back_end_busy    (back_end_busy)
   );
 
   evm_grid u_grid (
-    .clk                 (clk),
-    .reset_n             (core_reset_n),
-    .scan_en             (scan_en),
-    .clear_start         (clear_start),
-    .clear_busy          (clear_busy),
-    .event_clear_done    (event_clear_done),
-    .estimate_write      (estimate_write),
-    .estimate_write_rb   (estimate_write_rb),
-    .estimate_write_data (estimate_write_data),
-    .estimate_read       (estimate_read),
-    .estimate_read_rb    (estimate_read_rb),
-    .estimate_read_data  (estimate_read_data),
-    .sum_read            (sum_read),
-    .sum_write           (sum_write),
-    .sum_rb              (handoff_rb),
-    .sum_write_data      (sum_write_data),
-    .sum_read_data       (sum_read_data),
-    .grid_read_request   (grid_read_request),
-    .grid_read_select    (grid_read_select),
-    .grid_read_rb        (grid_read_rb),
-    .grid_read_done      (grid_read_done),
-    .grid_read_data      (grid_read_data)
+    .clk                   (clk),
+    .reset_n               (core_reset_n),
+    .scan_en               (scan_en),
+    .clear_start           (clear_start),
+    .clear_busy            (clear_busy),
+    .event_clear_done      (event_clear_done),
+    .estimate_write        (estimate_write),
+    .estimate_write_enable (estimate_write_enable),
+    .estimate_write_rb     (estimate_write_rb),
+    .estimate_write_data   (estimate_write_data),
+    .estimate_read         (estimate_read),
+    .estimate_read_rb      (estimate_read_rb),
+    .estimate_read_data    (estimate_read_data),
+    .sum_read              (sum_read),
+    .sum_write             (sum_write),
+    .sum_write_enable      (sum_write_enable),
+    .sum_rb                (handoff_rb),
+    .sum_write_data        (sum_write_data),
+    .sum_read_data         (sum_read_data),
+    .grid_read_request     (grid_read_request),
+    .grid_read_select      (grid_read_select),
+    .grid_read_rb          (grid_read_rb),
+    .grid_read_done        (grid_read_done),
+    .grid_read_data        (grid_read_data)
   );
 
 endmodule
