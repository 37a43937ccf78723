diff --git a/tb/evm_tb_pkg.sv b/tb/evm_tb_pkg.sv
index e7e7ace..4f4d8a5 100644
--- a/tb/evm_tb_pkg.sv
+++ b/tb/evm_tb_pkg.sv
@@ -202,6 +202,7 @@ package evm_tb_pkg;
     int         yshift;
     longint     corr_threshold;
     longint     energy_threshold;
+    bit [3:0]   layer_disable;
     bit [6:0]   events;
     longint     last_corr_i[LAYERS][RB_MAX];
     longint     last_corr_q[LAYERS][RB_MAX];
@@ -237,6 +238,7 @@ package evm_tb_pkg;
       twin.yshift = yshift;
       twin.corr_threshold = corr_threshold;
       twin.energy_threshold = energy_threshold;
+      twin.layer_disable = layer_disable;
       twin.events = events;
       return twin;
     endfunction
@@ -253,6 +255,7 @@ package evm_tb_pkg;
       yshift = 0;
       corr_threshold = 1;
       energy_threshold = 1;
+      layer_disable = '0;
     endfunction
 
     function void weight_beat(bit [127:0] data, bit last);
@@ -291,13 +294,15 @@ package evm_tb_pkg;
       try_swap(0);
     endfunction
 
-    function void arm(int new_yshift, longint new_corr_threshold, longint new_energy_threshold);
+    function void arm(int new_yshift, longint new_corr_threshold, longint new_energy_threshold,
+                      bit [3:0] new_layer_disable = '0);
       /*verilator no_inline_task*/
       armed = 1;
       gains_valid = 0;
       yshift = new_yshift;
       corr_threshold = new_corr_threshold;
       energy_threshold = new_energy_threshold;
+      layer_disable = new_layer_disable;
     endfunction
 
     function void disarm();
@@ -392,10 +397,12 @@ package evm_tb_pkg;
             last_corr_i[layer][rb] = corr_i[layer];
             last_corr_q[layer][rb] = corr_q[layer];
             last_power[layer][rb] = power[layer];
-            estimate[layer][rb] = estimate_word(corr_i[layer], corr_q[layer], power[layer],
-                                                corr_threshold, energy_threshold);
-            if (estimate[layer][rb][63]) events[EVENT_RB_INVALID] = 1;
-          end else if (counted && !estimate[layer][rb][63]) begin
+            if (!layer_disable[layer]) begin
+              estimate[layer][rb] = estimate_word(corr_i[layer], corr_q[layer], power[layer],
+                                                  corr_threshold, energy_threshold);
+              if (estimate[layer][rb][63]) events[EVENT_RB_INVALID] = 1;
+            end
+          end else if (counted && !layer_disable[layer] && !estimate[layer][rb][63]) begin
             error_total = longint'(sums[layer][rb][31:0]) + error_sum[layer];
             reference_total = longint'(sums[layer][rb][63:32]) + reference_sum[layer];
             if (error_total >= SUM_LIMIT || reference_total >= SUM_LIMIT) events[EVENT_SATURATED] = 1;
diff --git a/tb/mottramite_evm_tb.sv b/tb/mottramite_evm_tb.sv
index 5e7c862..781e4f7 100644
--- a/tb/mottramite_evm_tb.sv
+++ b/tb/mottramite_evm_tb.sv
@@ -603,6 +603,48 @@ module mottramite_evm_tb;
   bit [63:0]  workload_ref[4096];
   bit [63:0]  workload_expected[2 * LAYERS * RB_MAX];
 
+  bit [31:0]  layers_setup[256];
+  bit [127:0] layers_weights[WEIGHT_BEATS];
+  bit [31:0]  layers_obs[32768];
+  bit [63:0]  layers_ref[2048];
+  bit [63:0]  layers_expected[1024];
+  bit [63:0]  before_arm[2][LAYERS][RB_MAX];
+
+  // ---------------------------------------------------------------- layer sessions
+
+  int         setup_offset;
+  int         sessions_taken;
+  int         layers_obs_offset;
+  int         layers_ref_offset;
+  int         checkpoint_index;
+  int         checkpoint_rbs;
+  bit [7:0]   session_config;
+  int         session_corr_threshold;
+  int         session_energy_threshold;
+  bit [6:0]   session_events;
+  evm_symbol  session_symbols[$];
+
+  // ---------------------------------------------------------------- handshake traces
+
+  localparam int TRACE_CYCLES = 2200;
+
+  bit       trace_enable;
+  bit [4:0] clk_trace[$];
+  bit [1:0] hclk_trace[$];
+  bit [4:0] baseline_clk_trace[$];
+  bit [1:0] baseline_hclk_trace[$];
+
+  initial trace_enable = 0;
+
+  // Sampled at the rising edge, so each entry holds the values that the edge acts on.
+  always @(posedge clk) begin
+    if (trace_enable) clk_trace.push_back({obs_tvalid, obs_tready, ref_tvalid, ref_tready, wgt_tready});
+  end
+
+  always @(posedge hclk) begin
+    if (trace_enable) hclk_trace.push_back({irq, ahb_hreadyout});
+  end
+
   // ---------------------------------------------------------------- bench procedures
 
   // Procedures live in a class, so that each exists once in the compiled model instead of at every call.
@@ -1324,7 +1366,8 @@ module mottramite_evm_tb;
 
       // field widths
       reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
-      expect_register(ADDR_CONFIG, 32'h0000_000F, "CONFIG width");
+      // LAYER_DISABLE in bits [7:4] reads back as written since release 1.2
+      expect_register(ADDR_CONFIG, 32'h0000_00FF, "CONFIG width");
       reg_write(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
       expect_register(ADDR_CORR_THRESHOLD, 32'h0000_FFFF, "CORR_THRESHOLD width");
       reg_write(ADDR_ENERGY_THRESHOLD, 32'hFFFF_FFFF);
@@ -2709,6 +2752,691 @@ module mottramite_evm_tb;
       random_resets(4);
     endtask
 
+    // ---------------------------------------------------------------- test: layers
+
+    task read_layer_vectors();
+      $readmemh("build/mottramite_evm_eco1/tests/cases/layers_setup.hex", layers_setup);
+      $readmemh("build/mottramite_evm_eco1/tests/cases/layers_weights.hex", layers_weights);
+      $readmemh("build/mottramite_evm_eco1/tests/cases/layers_obs.hex", layers_obs);
+      $readmemh("build/mottramite_evm_eco1/tests/cases/layers_ref.hex", layers_ref);
+      $readmemh("build/mottramite_evm_eco1/tests/cases/layers_expected.hex", layers_expected);
+      checkpoint_rbs = layers_setup[1];
+      checkpoint_index = 0;
+      sessions_taken = 0;
+      setup_offset = 3;
+      layers_obs_offset = 0;
+      layers_ref_offset = 0;
+      for (int beat = 0; beat < WEIGHT_BEATS; beat++) weight_sets[SET_C][beat] = layers_weights[beat];
+    endtask
+
+    // Takes the next session of the reference model's scenario: configuration, events and symbols.
+    function void next_session();
+      int count;
+      evm_symbol sym;
+      session_config = layers_setup[setup_offset][7:0];
+      session_corr_threshold = layers_setup[setup_offset + 1];
+      session_energy_threshold = layers_setup[setup_offset + 2];
+      count = layers_setup[setup_offset + 3];
+      session_events = layers_setup[setup_offset + 4][6:0];
+      setup_offset += 5;
+      sessions_taken++;
+      session_symbols.delete();
+      for (int index = 0; index < count; index++) begin
+        sym = new(layers_setup[setup_offset][15:0], layers_setup[setup_offset][16]);
+        setup_offset++;
+        for (int subcarrier = 0; subcarrier < sym.subcarriers(); subcarrier++) begin
+          sym.references.push_back(layers_ref[layers_ref_offset++]);
+          for (int antenna = 0; antenna < ANTENNAS; antenna++) sym.observations.push_back(layers_obs[layers_obs_offset++]);
+        end
+        session_symbols.push_back(sym);
+      end
+    endfunction
+
+    task read_before_arm(string what);
+      bit error;
+      for (int grid = 0; grid < 2; grid++)
+        for (int layer = 0; layer < LAYERS; layer++)
+          for (int rb = 0; rb < checkpoint_rbs; rb++) begin
+            grid_read(grid, layer, rb, before_arm[grid][layer][rb], error);
+            if (error) fail($sformatf("%s: grid %0d layer %0d RB %0d read before ARM got ERROR", what, grid, layer, rb));
+          end
+    endtask
+
+    // Without a register write, the registers must already hold the session's configuration.
+    task arm_session(bit write_registers, string what);
+      if (write_registers) begin
+        reg_write(ADDR_CONFIG, session_config);
+        reg_write(ADDR_CORR_THRESHOLD, session_corr_threshold);
+        reg_write(ADDR_ENERGY_THRESHOLD, session_energy_threshold);
+      end else begin
+        expect_register(ADDR_CONFIG, session_config, what);
+        expect_register(ADDR_CORR_THRESHOLD, session_corr_threshold, what);
+        expect_register(ADDR_ENERGY_THRESHOLD, session_energy_threshold, what);
+      end
+      command(CTRL_ARM);
+      wait_status(STATUS_ARMED, 1, what);
+      model.arm(int'(session_config[3:0]), session_corr_threshold, session_energy_threshold, session_config[7:4]);
+    endtask
+
+    // Disabled layers must read as before ARM, and every word as the reference model has it.
+    task expect_checkpoint(bit [3:0] disabled, string what);
+      int base;
+      int model_mismatches;
+      bit [63:0] expected;
+      bit [63:0] word;
+      bit error;
+      base = checkpoint_index * 2 * LAYERS * checkpoint_rbs;
+      model_mismatches = 0;
+      for (int grid = 0; grid < 2; grid++)
+        for (int layer = 0; layer < LAYERS; layer++)
+          for (int rb = 0; rb < checkpoint_rbs; rb++) begin
+            expected = layers_expected[base + (grid * LAYERS + layer) * checkpoint_rbs + rb];
+            if ((grid == GRID_SUM ? model.sums[layer][rb] : model.estimate[layer][rb]) != expected) model_mismatches++;
+            grid_read(grid, layer, rb, word, error);
+            if (error) begin
+              fail($sformatf("%s: grid %0d layer %0d RB %0d read got ERROR", what, grid, layer, rb));
+            end else begin
+              if (disabled[layer] && word !== before_arm[grid][layer][rb])
+                fail($sformatf("%s: disabled layer %0d %s word of RB %0d reads %h, before ARM %h", what, layer,
+                               grid == GRID_SUM ? "sum" : "estimate", rb, word, before_arm[grid][layer][rb]));
+              else if (word !== expected)
+                fail($sformatf("%s: %s grid layer %0d RB %0d reads %h, expected %h", what,
+                               grid == GRID_SUM ? "sum" : "estimate", layer, rb, word, expected));
+            end
+          end
+      if (model_mismatches != 0)
+        fail($sformatf("%s: bench model differs from the reference model in %0d grid words", what, model_mismatches));
+      checkpoint_index++;
+    endtask
+
+    task check_session_events(string what);
+      check((model.events & 7'b000_0111) == session_events,
+            $sformatf("%s: bench model events %h differ from the reference model's %h", what, model.events & 7'b000_0111,
+                      session_events));
+      check_events(DATAPATH_EVENTS, what);
+    endtask
+
+    task layer_session(string what, bit write_registers = 1);
+      next_session();
+      read_before_arm(what);
+      clear_events();
+      arm_session(write_registers, what);
+      run_symbols(session_symbols, fresh_options(), what);
+      disarm(what);
+      check_session_events(what);
+      expect_checkpoint(session_config[7:4], what);
+    endtask
+
+    // Queues the session's symbols back to back and gives them to the bench model.
+    task send_session(ref longint starts[$]);
+      send_options_t options;
+      options = fresh_options();
+      options.obs_delay += 64;
+      starts.delete();
+      foreach (session_symbols[index]) begin
+        starts.push_back(obs_enqueued);
+        void'(send_symbol(session_symbols[index], options));
+        options.obs_delay = 0;
+      end
+    endtask
+
+    // The clocks return to the same relative phase every common multiple of their periods, so runs
+    // started at such an instant see every crossing in the same cycles.
+    task align_clocks();
+      longint clk_ps;
+      longint common_ps;
+      longint divisor;
+      longint other;
+      longint remainder;
+      realtime target;
+      clk_ps = longint'(clk_period_ns * 1000.0);
+      divisor = clk_ps;
+      other = 2000;
+      while (other != 0) begin
+        remainder = divisor % other;
+        divisor = other;
+        other = remainder;
+      end
+      common_ps = clk_ps / divisor * 2000;
+      target = real'((longint'($realtime * 1000.0) / common_ps + 1) * common_ps) / 1000.0;
+      #(target - $realtime - 0.1);
+      @(negedge clk);
+      #0.01;
+    endtask
+
+    function int first_irq(bit [1:0] trace[$]);
+      foreach (trace[index]) if (trace[index][1]) return index;
+      return -1;
+    endfunction
+
+    task compare_traces(string what);
+      int mismatches;
+      mismatches = 0;
+      foreach (clk_trace[index]) begin
+        if (index < baseline_clk_trace.size() && clk_trace[index] != baseline_clk_trace[index] && mismatches < 4) begin
+          mismatches++;
+          fail($sformatf("%s: clk cycle %0d, obs valid/ready, ref valid/ready, wgt ready %b, with every layer enabled %b",
+                         what, index, clk_trace[index], baseline_clk_trace[index]));
+        end
+      end
+      foreach (hclk_trace[index]) begin
+        if (index < baseline_hclk_trace.size() && hclk_trace[index] != baseline_hclk_trace[index] && mismatches < 8) begin
+          mismatches++;
+          fail($sformatf("%s: hclk cycle %0d, irq and hreadyout %b, with every layer enabled %b",
+                         what, index, hclk_trace[index], baseline_hclk_trace[index]));
+        end
+      end
+      if (clk_trace.size() != baseline_clk_trace.size() || hclk_trace.size() != baseline_hclk_trace.size())
+        fail($sformatf("%s: trace lengths differ", what));
+    endtask
+
+    task test_layers();
+      longint starts[$];
+      send_options_t options;
+      string what;
+      int stall_cycles;
+      bit landed;
+      evm_symbol head_part;
+
+      read_layer_vectors();
+      start_block();
+
+      // reset value and read-back
+      expect_register(ADDR_CONFIG, 32'h0, "CONFIG reset value");
+      reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
+      expect_register(ADDR_CONFIG, 32'h0000_00FF, "CONFIG after writing ones");
+      reg_write(ADDR_CONFIG, 32'h0000_12A5);
+      expect_register(ADDR_CONFIG, 32'h0000_00A5, "CONFIG read-back");
+      reg_write(ADDR_CONFIG, 32'h0000_FF5A, 3'd0);
+      expect_register(ADDR_CONFIG, 32'h0000_005A, "CONFIG byte write to lane 0");
+      reg_write(ADDR_CONFIG + 1, 32'h0000_FF00, 3'd0);
+      expect_register(ADDR_CONFIG, 32'h0000_005A, "CONFIG byte write to lane 1");
+      host_reset_pulse();
+      expect_register(ADDR_CONFIG, 32'h0, "CONFIG after a fabric reset");
+
+      clear_grids("layers clear");
+      load_set(SET_C);
+      swap_disarmed("layers swap");
+
+      // each layer alone with a silent reference, three, all four, and a saturating layer
+      layer_session("every layer enabled");
+      for (int layer = 0; layer < LAYERS; layer++) layer_session($sformatf("layer %0d disabled, silent reference", layer));
+      layer_session("layers 1 to 3 disabled");
+      layer_session("every layer disabled, RB 1 silent");
+      layer_session("layer 2 with a large gain");
+      layer_session("layer 2 disabled, full-scale data");
+      layer_session("layer 2 enabled, full-scale data");
+      clear_grids("clear after saturation");
+      expect_checkpoint(4'h0, "clear after saturation");
+
+      // CONFIG written in the ARM crossing and while armed waits for the next ARM
+      what = "CONFIG written while armed";
+      next_session();
+      clear_events();
+      reg_write(ADDR_CORR_THRESHOLD, session_corr_threshold);
+      reg_write(ADDR_ENERGY_THRESHOLD, session_energy_threshold);
+
+      // The crossing lasts a few cycles, so the pair is repeated at other clock phases until the
+      // write lands while COMMAND_BUSY is still set. Every ARM of the pair takes the session's CONFIG.
+      landed = 0;
+      for (int attempt = 0; attempt < 16 && !landed; attempt++) begin
+        reg_write(ADDR_CONFIG, session_config);
+        wait_clk(attempt);
+        ahb_list.delete();
+        ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_ARM));
+        ahb_list.push_back(transfer(1, ADDR_CONFIG, 32'h21));
+        ahb_list.push_back(transfer(0, ADDR_STATUS));
+        ahb_execute();
+        foreach (ahb_results[index]) check(!ahb_results[index].error, $sformatf("%s: transfer %0d got ERROR", what, index));
+        landed = ahb_results[2].rdata[STATUS_COMMAND_BUSY];
+        if (landed) $display("layers: CONFIG write inside the ARM crossing after %0d cycles of delay", attempt);
+        wait_status(STATUS_ARMED, 1, what);
+        if (!landed) begin
+          command(CTRL_DISARM);
+          wait_event(EVENT_DISARMED, what);
+        end
+      end
+      check(landed, $sformatf("%s: no CONFIG write landed while the ARM was crossing", what));
+      model.arm(int'(session_config[3:0]), session_corr_threshold, session_energy_threshold, session_config[7:4]);
+      send_session(starts);
+      foreach (session_symbols[index]) model.symbol(session_symbols[index]);
+      wait_obs_count(starts[1] + ANTENNAS);
+      reg_write(ADDR_CONFIG, 32'h81);
+      command(CTRL_ARM);
+      wait_obs_count(starts[2] + session_symbols[2].subcarriers() * ANTENNAS / 2);
+      command(CTRL_DISARM);
+      wait_event(EVENT_DISARMED, what);
+      model.disarm();
+      model.events[EVENT_DISARMED] = 0;
+      wait_streams_drained();
+      check_session_events(what);
+      expect_checkpoint(4'h0, what);
+      layer_session("ARM after CONFIG written while armed", 0);
+
+      // fabric reset alone in a data symbol: the copy holds until the disarm completes
+      what = "fabric reset while armed";
+      next_session();
+      read_before_arm(what);
+      clear_events();
+      arm_session(1, what);
+      send_session(starts);
+      model.symbol(session_symbols[0]);
+      model.symbol(session_symbols[1]);
+      model.disarm();
+      wait_obs_count(starts[1] + session_symbols[1].subcarriers() * ANTENNAS / 2);
+      host_reset_pulse();
+      expect_register_reset(what);
+      wait_event(EVENT_DISARMED, what);
+      wait_status(STATUS_ARMED, 0, what);
+      wait_streams_drained();
+      model.events[EVENT_DISARMED] = 0;
+      check_session_events(what);
+      expect_checkpoint(session_config[7:4], what);
+      layer_session("ARM with the reset value", 0);
+
+      // ARM deferred behind CLEAR takes CONFIG as it stood at the ARM, and CLEAR writes every layer
+      what = "ARM deferred behind CLEAR";
+      next_session();
+      clear_events();
+      ahb_list.delete();
+      ahb_list.push_back(transfer(1, ADDR_CONFIG, session_config));
+      ahb_list.push_back(transfer(1, ADDR_CORR_THRESHOLD, session_corr_threshold));
+      ahb_list.push_back(transfer(1, ADDR_ENERGY_THRESHOLD, session_energy_threshold));
+      ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_CLEAR));
+      ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_ARM));
+      ahb_list.push_back(transfer(1, ADDR_CONFIG, 32'h01));
+      ahb_execute();
+      foreach (ahb_results[index]) check(!ahb_results[index].error, $sformatf("%s: transfer %0d got ERROR", what, index));
+      wait_event(EVENT_CLEAR_DONE, what);
+      model.clear();
+      model.events[EVENT_CLEAR_DONE] = 0;
+      wait_status(STATUS_ARMED, 1, what);
+      model.arm(int'(session_config[3:0]), session_corr_threshold, session_energy_threshold, session_config[7:4]);
+      expect_checkpoint(4'h0, "clear with an ARM behind it");
+      read_before_arm(what);
+      run_symbols(session_symbols, fresh_options(), what);
+      disarm(what);
+      check_session_events(what);
+      expect_checkpoint(session_config[7:4], what);
+      layer_session("ARM with the CONFIG written after the deferred ARM", 0);
+
+      // core reset alone in a data symbol: the next ARM takes the field as CONFIG kept it
+      what = "core reset while armed";
+      next_session();
+      read_before_arm(what);
+      clear_events();
+      arm_session(1, what);
+      send_session(starts);
+      model.symbol(session_symbols[0]);
+      head_part = session_symbols[1].head(1);
+      model.symbol(head_part);
+      wait_obs_count(starts[1] + (SUBCARRIERS_PER_RB + 6) * ANTENNAS);
+      core_reset_pulse(20.0, 1);
+      model.reset_core();
+      expect_core_state_lost(what);
+      check_session_events(what);
+      expect_checkpoint(session_config[7:4], what);
+      load_set(SET_C);
+      swap_disarmed(what);
+      layer_session("ARM after a core reset", 0);
+      clear_grids("clear after a disabled layer");
+      expect_checkpoint(4'h0, "clear after a capture with a disabled layer");
+
+      // handshakes and the disarm's end, cycle for cycle against every layer enabled
+      for (int variant = 0; variant < 5; variant++) begin
+        next_session();
+        what = $sformatf("handshakes with LAYER_DISABLE %h", session_config[7:4]);
+        clear_grids(what);
+        read_before_arm(what);
+        reg_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_DISARMED);
+        clear_events();
+        arm_session(1, what);
+        wait_status(STATUS_COMMAND_BUSY, 0, what);
+        wait_hclk(20);
+
+        align_clocks();
+        clk_trace.delete();
+        hclk_trace.delete();
+        trace_enable = 1;
+        send_session(starts);
+        foreach (session_symbols[index]) model.symbol(session_symbols[index]);
+        options = plain_options();
+        options.obs_beats = 0;
+        void'(send_symbol(session_symbols[session_symbols.size() - 1], options));
+        wait_obs_count(starts[2] + 4 * ANTENNAS);
+        command(CTRL_DISARM);
+        while (clk_trace.size() < TRACE_CYCLES) @(negedge clk);
+        trace_enable = 0;
+        model.disarm();
+
+        if (variant == 0) begin
+          baseline_clk_trace = clk_trace;
+          baseline_hclk_trace = hclk_trace;
+          stall_cycles = 0;
+          foreach (clk_trace[index]) if (clk_trace[index][4:3] == 2'b10) stall_cycles++;
+          check(stall_cycles > 0, $sformatf("%s: the observation never waited", what));
+          check(first_irq(hclk_trace) >= 0, $sformatf("%s: the disarm did not complete within the trace", what));
+          $display("layers: %0d observation stall cycles, DISARMED at hclk cycle %0d", stall_cycles, first_irq(hclk_trace));
+        end else begin
+          compare_traces(what);
+        end
+
+        wait_streams_drained();
+        wait_event(EVENT_DISARMED, what);
+        model.events[EVENT_DISARMED] = 0;
+        reg_write(ADDR_IRQ_ENABLE, 32'h0);
+        check_session_events(what);
+        expect_checkpoint(session_config[7:4], what);
+      end
+
+      check(sessions_taken == layers_setup[0] && checkpoint_index == layers_setup[2],
+            $sformatf("layers: %0d sessions and %0d checkpoints run, the reference model has %0d and %0d", sessions_taken,
+                      checkpoint_index, layers_setup[0], layers_setup[2]));
+
+      // resets and clock phases with layers disabled, checked against the bench model
+      layer_resets();
+      layer_phases();
+    endtask
+
+    // ---------------------------------------------------------------- layer helpers
+
+    function bit [31:0] config_word(bit [3:0] disabled, int yshift);
+      return {24'h0, disabled, 4'(yshift)};
+    endfunction
+
+    // Both weight sets hold SET_A, set 1 is active and set 0 is loaded, so that a core reset shows in STATUS.
+    task weights_in_both_sets(string what);
+      load_set(SET_A);
+      swap_disarmed(what);
+      if (model.active_set == 0) begin
+        load_set(SET_A);
+        swap_disarmed(what);
+      end
+      load_set(SET_A);
+    endtask
+
+    // The bench model keeps a disabled layer's words as they were before ARM.
+    task expect_layer_words(bit [3:0] disabled, int grids, int resource_blocks, string what);
+      bit [63:0] expected;
+      bit [63:0] word;
+      bit error;
+      string kind;
+      for (int grid = 0; grid < grids; grid++)
+        for (int layer = 0; layer < LAYERS; layer++)
+          for (int rb = 0; rb < resource_blocks; rb++) begin
+            expected = grid == GRID_SUM ? model.sums[layer][rb] : model.estimate[layer][rb];
+            kind = grid == GRID_SUM ? "sum" : "estimate";
+            grid_read(grid, layer, rb, word, error);
+            if (error)
+              fail($sformatf("%s: %s word of layer %0d RB %0d read got ERROR", what, kind, layer, rb));
+            else if (word !== expected && disabled[layer])
+              fail($sformatf("%s: disabled layer %0d %s word of RB %0d reads %h, expected %h as before ARM", what, layer,
+                             kind, rb, word, expected));
+            else if (word !== expected)
+              fail($sformatf("%s: layer %0d %s word of RB %0d reads %h, expected %h", what, layer, kind, rb, word,
+                             expected));
+          end
+    endtask
+
+    // Both resets asserted and released in the same instant, with the sources dropping their beats.
+    // Returns just after the second hclk edge after release, where both have ended, since the two clk
+    // edges come sooner.
+    task both_resets_pulse(real length_ns = 20.0);
+      realtime start;
+      @(negedge hclk);
+      #0.5 set_resets(0, 0);
+      start = $realtime;
+      flush_streams();
+      #(length_ns - ($realtime - start)) set_resets(1, 1);
+      @(posedge hclk);
+      @(posedge hclk);
+      #0.05;
+    endtask
+
+    // hclk cycles from the address phase of the CTRL write at ahb_list[0] to the data phase of the first
+    // STATUS read after it that finds the command no longer crossing, or 0 if none did.
+    function int arm_handshake_end();
+      bit busy_seen;
+      busy_seen = 0;
+      if (!ahb_results[0].done || ahb_results[0].error) return 0;
+      for (int index = 1; index < ahb_results.size() && ahb_results[index].done; index++) begin
+        if (ahb_results[index].rdata[STATUS_COMMAND_BUSY]) busy_seen = 1;
+        else if (busy_seen) return 1 + ahb_results[0].waits + index;
+      end
+      return 0;
+    endfunction
+
+    // ---------------------------------------------------------------- test: layer resets
+
+    task layer_resets();
+      evm_symbol list[$];
+      evm_symbol head_part;
+      longint starts[$];
+      bit [31:0] status;
+      bit [3:0] disabled;
+      string what;
+      int cut_rbs;
+      int cut_beats;
+      int handshake;
+      int taken_from;
+      int last_offset;
+      bit taken;
+
+      // both resets in a data symbol, layers 1 and 2 disabled
+      what = "both resets while armed";
+      step = what;
+      weights_in_both_sets(what);
+      clear_grids(what);
+      reg_write(ADDR_CONFIG, config_word(4'h6, 1));
+      reg_write(ADDR_CORR_THRESHOLD, 32'h1);
+      reg_write(ADDR_ENERGY_THRESHOLD, 32'h1);
+      clear_events();
+      command(CTRL_ARM);
+      wait_status(STATUS_ARMED, 1, what);
+      model.arm(1, 1, 1, 4'h6);
+      read_status(status);
+      check(status[STATUS_ACTIVE_SET] && status[STATUS_IDLE_LOADED],
+            $sformatf("%s: STATUS %h before the resets, expected set 1 active and the idle set loaded", what, status));
+
+      session_symbols.delete();
+      session_symbols.push_back(stimulus.channel_symbol(3, 1));
+      session_symbols.push_back(stimulus.channel_symbol(3, 0));
+      session_symbols.push_back(stimulus.channel_symbol(3, 0));
+      send_session(starts);
+
+      // The resets land two to ten subcarriers after an RB ends, so that its sums are written and the
+      // next RB's are not.
+      cut_rbs = 1 + int'($urandom_range(1));
+      cut_beats = (cut_rbs * SUBCARRIERS_PER_RB + 2 + int'($urandom_range(7))) * ANTENNAS + int'($urandom_range(ANTENNAS - 1));
+      model.symbol(session_symbols[0]);
+      head_part = session_symbols[1].head(cut_rbs);
+      model.symbol(head_part);
+      wait_obs_count(starts[1] + cut_beats);
+      both_resets_pulse();
+      $display("layers: both resets %0d beats into the data symbol", cut_beats);
+
+      // first cycle after the resets
+      ahb_list.delete();
+      ahb_list.push_back(transfer(0, ADDR_CONFIG));
+      ahb_list.push_back(transfer(0, ADDR_STATUS));
+      ahb_list.push_back(transfer(0, grid_address(GRID_SUM, 1, 0, 0)));
+      ahb_list.push_back(transfer(0, grid_address(GRID_SUM, 1, 0, 1)));
+      ahb_execute();
+      foreach (ahb_results[index])
+        check(ahb_results[index].done && !ahb_results[index].error,
+              $sformatf("%s: transfer %0d in the first cycle after the resets got ERROR or did not complete", what, index));
+      check(ahb_results[0].rdata == 32'h0,
+            $sformatf("%s: CONFIG reads %h in the first cycle after the resets, expected 0", what, ahb_results[0].rdata));
+      check(ahb_results[1].rdata == 32'h0,
+            $sformatf("%s: STATUS reads %h in the first cycle after the resets, expected 0", what, ahb_results[1].rdata));
+      check({ahb_results[3].rdata, ahb_results[2].rdata} == model.sums[1][0],
+            $sformatf("%s: disabled layer 1 sum word of RB 0 reads %h in the first cycle after the resets, expected %h as before ARM",
+                      what, {ahb_results[3].rdata, ahb_results[2].rdata}, model.sums[1][0]));
+
+      expect_register_reset(what);
+      model.reset_core();
+      expect_core_state_lost(what);
+      expect_quiet_events(7'h1 << EVENT_DISARMED, what);
+      expect_layer_words(4'h6, 2, 3, what);
+
+      // YSHIFT written alone, as release 1.1 software does: every layer is written
+      what = "ARM after both resets";
+      clear_grids(what);
+      reg_write(ADDR_CONFIG, 32'h1);
+      command(CTRL_ARM);
+      wait_status(STATUS_ARMED, 1, what);
+      model.arm(1, 1, 1);
+      list.delete();
+      list.push_back(stimulus.channel_symbol(2, 1));
+      list.push_back(stimulus.channel_symbol(2, 0));
+      run_symbols(list, fresh_options(), what);
+      disarm(what);
+      check_events(DATAPATH_EVENTS, what);
+      expect_layer_words(4'h0, 2, 2, what);
+
+      // ARM handshake length, for the sweeps below
+      what = "ARM handshake";
+      reg_write(ADDR_CONFIG, config_word(4'h9, 1));
+      ahb_list.delete();
+      ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_ARM));
+      repeat (20) ahb_list.push_back(transfer(0, ADDR_STATUS));
+      ahb_execute();
+      handshake = arm_handshake_end();
+      check(handshake > 0, $sformatf("%s: COMMAND_BUSY did not clear within 20 reads", what));
+      wait_status(STATUS_ARMED, 1, what);
+      model.arm(1, 1, 1, 4'h9);
+      disarm(what);
+
+      // fabric reset alone in each hclk cycle of the ARM handshake. The ARM is either lost or taken
+      // and then ended by the disarm that the reset causes, so the block is disarmed either way.
+      last_offset = handshake + 2;
+      taken_from = -1;
+      for (int offset = 0; offset <= last_offset; offset++) begin
+        disabled = offset % 2 ? 4'hA : 4'h5;
+        what = $sformatf("fabric reset %0d hclk cycles into the ARM", offset);
+        step = what;
+        reg_write(ADDR_CONFIG, config_word(disabled, 1));
+        ahb_list.delete();
+        ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_ARM));
+        repeat (handshake + 4) ahb_list.push_back(transfer(0, ADDR_STATUS));
+        fork
+          ahb_execute();
+          begin
+            wait_hclk(offset);
+            host_reset_pulse();
+          end
+        join
+        taken = arm_handshake_end() > 0;
+        if (taken && taken_from < 0) taken_from = offset;
+        check(!taken || offset > 0, $sformatf("%s: ARM taken though its address phase was in reset", what));
+
+        expect_register_reset(what);
+        wait_status(STATUS_ARMED, 0, what);
+        wait_status(STATUS_COMMAND_BUSY, 0, what);
+        expect_quiet_events(offset == 0 ? 7'h0 : 7'h1 << EVENT_DISARMED, what);
+
+        // a symbol after the reset is discarded
+        void'(send_symbol(stimulus.random_symbol(1, 1, 1000), plain_options()));
+        wait_streams_drained();
+        read_status(status);
+        check(!status[STATUS_ARMED], $sformatf("%s: STATUS %h after a symbol, expected the block disarmed", what, status));
+        expect_layer_words(4'h0, 1, 1, $sformatf("%s, symbol after it", what));
+      end
+      check(taken, $sformatf("fabric reset sweep: the ARM was not taken %0d hclk cycles into it, so the sweep ended inside the handshake",
+                             last_offset));
+      $display("layers: ARM handshake ends in hclk cycle %0d, ARM taken with a fabric reset from cycle %0d", handshake, taken_from);
+
+      // CONFIG at its reset value: every layer is written
+      what = "ARM after the fabric reset sweep";
+      clear_grids(what);
+      expect_register(ADDR_CONFIG, 32'h0, what);
+      command(CTRL_ARM);
+      wait_status(STATUS_ARMED, 1, what);
+      model.arm(0, 1, 1);
+      list.delete();
+      list.push_back(stimulus.channel_symbol(2, 1));
+      list.push_back(stimulus.channel_symbol(2, 0));
+      run_symbols(list, fresh_options(), what);
+      disarm(what);
+      check_events(DATAPATH_EVENTS, what);
+      expect_layer_words(4'h0, 2, 2, what);
+
+      // core reset alone in each clk cycle of the ARM handshake: the next ARM takes CONFIG as kept
+      last_offset = int'($ceil((handshake + 1) * 2.0 / clk_period_ns)) + 2;
+      for (int offset = 0; offset <= last_offset; offset++) begin
+        disabled = offset % 2 ? 4'hA : 4'h5;
+        what = $sformatf("core reset %0d clk cycles into the ARM", offset);
+        step = what;
+        clear_grids(what);
+        reg_write(ADDR_CONFIG, config_word(disabled, 1));
+        fork
+          command(CTRL_ARM);
+          begin
+            @(negedge hclk);
+            wait_clk(offset);
+            core_reset_pulse();
+          end
+        join
+        model.reset_core();
+        expect_register(ADDR_CONFIG, config_word(disabled, 1), $sformatf("%s, first cycle after it", what));
+        expect_core_state_lost(what);
+        expect_quiet_events(7'h1 << EVENT_DISARMED, what);
+
+        command(CTRL_ARM);
+        wait_status(STATUS_ARMED, 1, what);
+        model.arm(1, 1, 1, disabled);
+        list.delete();
+        list.push_back(stimulus.channel_symbol(1, 1));
+        run_symbols(list, fresh_options(), what);
+        disarm(what);
+        check_events(DATAPATH_EVENTS, what);
+        expect_layer_words(disabled, 1, 1, what);
+      end
+    endtask
+
+    task test_layer_resets();
+      start_block();
+      layer_resets();
+    endtask
+
+    // ---------------------------------------------------------------- test: layer phases
+
+    // The core copies the held words about two clk cycles after the ARM toggle, so a held word that
+    // settles late is missed only at some clock phases. Each hclk cycle of delay moves the toggle by
+    // 2000 mod 941 = 118 ps against clk, so ten ARMs one cycle apart from aligned clocks meet every phase
+    // in steps of 118 ps. LAYER_DISABLE alternates, so that a copy of the previous ARM's field shows.
+    task layer_phases();
+      evm_symbol list[$];
+      bit [3:0] disabled;
+      string what;
+
+      weights_in_both_sets("layer phases");
+      reg_write(ADDR_CORR_THRESHOLD, 32'h1);
+      reg_write(ADDR_ENERGY_THRESHOLD, 32'h1);
+      for (int delay = 0; delay < 10; delay++) begin
+        disabled = delay % 2 ? 4'hA : 4'h5;
+        what = $sformatf("ARM %0d hclk cycles after the clocks align, LAYER_DISABLE %h", delay, disabled);
+        step = what;
+        clear_grids(what);
+        reg_write(ADDR_CONFIG, config_word(disabled, 1));
+        align_clocks();
+        wait_hclk(delay);
+        command(CTRL_ARM);
+        wait_status(STATUS_ARMED, 1, what);
+        model.arm(1, 1, 1, disabled);
+        list.delete();
+        list.push_back(stimulus.channel_symbol(1, 1));
+        run_symbols(list, fresh_options(), what);
+        disarm(what);
+        check_events(DATAPATH_EVENTS, what);
+        expect_layer_words(disabled, 1, 1, what);
+      end
+    endtask
+
+    task test_layer_phases();
+      start_block();
+      layer_phases();
+    endtask
   endclass
 
   evm_bench bench;
@@ -2736,6 +3464,9 @@ module mottramite_evm_tb;
       "wide":       bench.test_wide();
       "core_reset": bench.test_core_reset();
       "host_reset": bench.test_host_reset();
+      "layers":     bench.test_layers();
+      "layer_resets": bench.test_layer_resets();
+      "layer_phases": bench.test_layer_phases();
       default:      bench.fail($sformatf("unknown test %s", test_name));
     endcase
 
