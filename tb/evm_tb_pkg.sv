// ----------------------------------------------------------------------------
// evm_tb_pkg.sv
// Reference arithmetic, grids and stimulus for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The larger functions carry the no_inline_task metacomment, so that the compiled bench holds one
// copy of each instead of one at every call.

package evm_tb_pkg;

  localparam int ANTENNAS           = 16;
  localparam int LAYERS             = 4;
  localparam int SUBCARRIERS_PER_RB = 12;
  localparam int WEIGHT_BEATS       = 1024;
  localparam int RB_MAX             = 256;
  localparam longint SUM_LIMIT      = 64'hFFFF_FFFF;

  localparam int EVENT_ALIGN_ERROR  = 0;
  localparam int EVENT_SATURATED    = 1;
  localparam int EVENT_RB_INVALID   = 2;
  localparam int EVENT_LOAD_ERROR   = 3;
  localparam int EVENT_DISARMED     = 4;
  localparam int EVENT_CLEAR_DONE   = 5;
  localparam int EVENT_SWAP_DONE    = 6;

  // ---------------------------------------------------------------- bit helpers

  function automatic longint sext(longint value, int bits);
    longint shifted;
    shifted = value <<< (64 - bits);
    return shifted >>> (64 - bits);
  endfunction

  function automatic bit fits(longint value, int bits);
    longint limit;
    limit = longint'(1) <<< (bits - 1);
    return value >= -limit && value < limit;
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint limit(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // ---------------------------------------------------------------- field layouts

  function automatic longint sample_i(bit [31:0] beat);
    return sext(longint'(beat[11:0]), 12);
  endfunction

  function automatic longint sample_q(bit [31:0] beat);
    return sext(longint'(beat[23:12]), 12);
  endfunction

  function automatic longint reference_i(bit [63:0] beat, int layer);
    return sext(longint'(beat[16*layer +: 8]), 8);
  endfunction

  function automatic longint reference_q(bit [63:0] beat, int layer);
    return sext(longint'(beat[16*layer+8 +: 8]), 8);
  endfunction

  function automatic longint weight_i(bit [127:0] beat, int layer);
    return sext(longint'(beat[32*layer +: 16]), 16);
  endfunction

  function automatic longint weight_q(bit [127:0] beat, int layer);
    return sext(longint'(beat[32*layer+16 +: 16]), 16);
  endfunction

  function automatic bit [31:0] pack_sample(longint value_i, longint value_q, bit [7:0] spare);
    return {spare, 12'(value_q), 12'(value_i)};
  endfunction

  // ---------------------------------------------------------------- arithmetic

  // Layer symbol ys of one subcarrier and layer
  function automatic void combine(input bit [31:0] samples[ANTENNAS], input bit [127:0] weights[ANTENNAS],
                                  input int layer, input int yshift, output longint ys_i, output longint ys_q);
    /*verilator no_inline_task*/
    longint acc_i;
    longint acc_q;
    acc_i = 0;
    acc_q = 0;
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      acc_i += weight_i(weights[antenna], layer) * sample_i(samples[antenna])
             - weight_q(weights[antenna], layer) * sample_q(samples[antenna]);
      acc_q += weight_i(weights[antenna], layer) * sample_q(samples[antenna])
             + weight_q(weights[antenna], layer) * sample_i(samples[antenna]);
    end
    ys_i = (acc_i >>> 15) >>> yshift;
    ys_q = (acc_q >>> 15) >>> yshift;
  endfunction

  function automatic bit [63:0] estimate_word(longint corr_i, longint corr_q, longint power,
                                              longint corr_threshold, longint energy_threshold);
    /*verilator no_inline_task*/
    int shift;
    longint norm_i;
    longint norm_q;
    longint divisor;
    longint quotient_i;
    longint quotient_q;
    longint gain_i;
    longint gain_q;
    bit [63:0] word;

    if (power < energy_threshold) return 64'h8000_0000_0000_0000;
    if (magnitude(corr_i) < corr_threshold && magnitude(corr_q) < corr_threshold) return 64'h8000_0000_0000_0000;

    shift = 0;
    while (!(fits(corr_i >>> shift, 16) && fits(corr_q >>> shift, 16))) shift++;
    norm_i = corr_i >>> shift;
    norm_q = corr_q >>> shift;
    divisor = (norm_i * norm_i + norm_q * norm_q) <<< shift;
    if (divisor == 0) return 64'h8000_0000_0000_0000;

    quotient_i = ((power * magnitude(norm_i)) <<< 13) / divisor;
    quotient_q = ((power * magnitude(norm_q)) <<< 13) / divisor;
    if (quotient_i > 32767) quotient_i = 32767;
    if (quotient_q > 32767) quotient_q = 32767;
    gain_i = norm_i < 0 ? -quotient_i : quotient_i;
    gain_q = norm_q < 0 ? quotient_q : -quotient_q;

    word = '0;
    word[15:0]  = 16'(gain_i);
    word[31:16] = 16'(gain_q);
    word[43:32] = 12'(norm_i >>> 4);
    word[55:44] = 12'(norm_q >>> 4);
    word[59:56] = 4'(shift);
    return word;
  endfunction

  function automatic void error_energies(input longint gain_i, input longint gain_q, input longint ys_i,
                                         input longint ys_q, input longint x_i, input longint x_q,
                                         output longint error_energy, output longint reference_energy);
    /*verilator no_inline_task*/
    longint z_i;
    longint z_q;
    longint e_i;
    longint e_q;
    z_i = (gain_i * ys_i - gain_q * ys_q) >>> 13;
    z_q = (gain_i * ys_q + gain_q * ys_i) >>> 13;
    e_i = limit(z_i - x_i, -32768, 32767);
    e_q = limit(z_q - x_q, -32768, 32767);
    error_energy = e_i * e_i + e_q * e_q;
    reference_energy = x_i * x_i + x_q * x_q;
  endfunction

  // ---------------------------------------------------------------- symbol

  class evm_symbol;
    int         resource_blocks;
    bit         dmrs;
    bit [31:0]  observations[$];
    bit [63:0]  references[$];

    function new(int resource_blocks, bit dmrs);
      this.resource_blocks = resource_blocks;
      this.dmrs = dmrs;
    endfunction

    function int subcarriers();
      /*verilator no_inline_task*/
      return resource_blocks * SUBCARRIERS_PER_RB;
    endfunction

    // the leading RBs of a symbol, for one that was cut short
    function evm_symbol head(int count);
      /*verilator no_inline_task*/
      evm_symbol part;
      part = new(count, dmrs);
      for (int subcarrier = 0; subcarrier < count * SUBCARRIERS_PER_RB; subcarrier++) begin
        part.references.push_back(references[subcarrier]);
        for (int antenna = 0; antenna < ANTENNAS; antenna++)
          part.observations.push_back(observations[subcarrier * ANTENNAS + antenna]);
      end
      return part;
    endfunction
  endclass

  // ---------------------------------------------------------------- block state

  // Mirrors the block as seen at its ports: weight sets, grids and the symbol control.
  class evm_reference;
    bit [127:0] weights[2][WEIGHT_BEATS];
    bit [63:0]  estimate[LAYERS][RB_MAX];
    bit [63:0]  sums[LAYERS][RB_MAX];
    int         active_set;
    bit         idle_loaded;
    bit         swap_pending;
    int         load_count;
    bit         armed;
    bit         gains_valid;
    int         yshift;
    longint     corr_threshold;
    longint     energy_threshold;
    bit [3:0]   layer_disable;
    bit [6:0]   events;
    longint     last_corr_i[LAYERS][RB_MAX];
    longint     last_corr_q[LAYERS][RB_MAX];
    longint     last_power[LAYERS][RB_MAX];

    function new();
      reset_core();
      for (int set = 0; set < 2; set++)
        for (int beat = 0; beat < WEIGHT_BEATS; beat++)
          weights[set][beat] = '0;
      clear();
      events = '0;
    endfunction

    function evm_reference copy();
      /*verilator no_inline_task*/
      evm_reference twin;
      twin = new();
      for (int set = 0; set < 2; set++)
        for (int beat = 0; beat < WEIGHT_BEATS; beat++)
          twin.weights[set][beat] = weights[set][beat];
      for (int layer = 0; layer < LAYERS; layer++)
        for (int rb = 0; rb < RB_MAX; rb++) begin
          twin.estimate[layer][rb] = estimate[layer][rb];
          twin.sums[layer][rb] = sums[layer][rb];
        end
      twin.active_set = active_set;
      twin.idle_loaded = idle_loaded;
      twin.swap_pending = swap_pending;
      twin.load_count = load_count;
      twin.armed = armed;
      twin.gains_valid = gains_valid;
      twin.yshift = yshift;
      twin.corr_threshold = corr_threshold;
      twin.energy_threshold = energy_threshold;
      twin.layer_disable = layer_disable;
      twin.events = events;
      return twin;
    endfunction

    // core reset: memories keep their contents
    function void reset_core();
      /*verilator no_inline_task*/
      active_set = 0;
      idle_loaded = 0;
      swap_pending = 0;
      load_count = 0;
      armed = 0;
      gains_valid = 0;
      yshift = 0;
      corr_threshold = 1;
      energy_threshold = 1;
      layer_disable = '0;
    endfunction

    function void weight_beat(bit [127:0] data, bit last);
      /*verilator no_inline_task*/
      int idle;
      bit final_beat;
      idle = 1 - active_set;
      if (load_count == 0) idle_loaded = 0;
      weights[idle][load_count] = data;
      final_beat = load_count == WEIGHT_BEATS - 1;
      if (last != final_beat) begin
        events[EVENT_LOAD_ERROR] = 1;
        load_count = 0;
        return;
      end
      load_count = final_beat ? 0 : load_count + 1;
      if (final_beat) begin
        idle_loaded = 1;
        try_swap(0);
      end
    endfunction

    function void try_swap(bit dmrs_start);
      /*verilator no_inline_task*/
      if (!(swap_pending && idle_loaded)) return;
      if (armed && !dmrs_start) return;
      active_set = 1 - active_set;
      idle_loaded = 0;
      swap_pending = 0;
      events[EVENT_SWAP_DONE] = 1;
    endfunction

    function void swap();
      /*verilator no_inline_task*/
      swap_pending = 1;
      try_swap(0);
    endfunction

    function void arm(int new_yshift, longint new_corr_threshold, longint new_energy_threshold,
                      bit [3:0] new_layer_disable = '0);
      /*verilator no_inline_task*/
      armed = 1;
      gains_valid = 0;
      yshift = new_yshift;
      corr_threshold = new_corr_threshold;
      energy_threshold = new_energy_threshold;
      layer_disable = new_layer_disable;
    endfunction

    function void disarm();
      /*verilator no_inline_task*/
      armed = 0;
      events[EVENT_DISARMED] = 1;
      try_swap(0);
    endfunction

    function void clear();
      /*verilator no_inline_task*/
      for (int layer = 0; layer < LAYERS; layer++)
        for (int rb = 0; rb < RB_MAX; rb++) begin
          estimate[layer][rb] = '0;
          sums[layer][rb] = '0;
        end
      events[EVENT_CLEAR_DONE] = 1;
    endfunction

    function void align_error();
      /*verilator no_inline_task*/
      gains_valid = 0;
      events[EVENT_ALIGN_ERROR] = 1;
    endfunction

    // weights that a symbol starting now would use
    function int symbol_set(bit dmrs);
      /*verilator no_inline_task*/
      if (dmrs && swap_pending && idle_loaded) return 1 - active_set;
      return active_set;
    endfunction

    // paired symbol in RUN
    function void symbol(evm_symbol sym);
      /*verilator no_inline_task*/
      bit counted;
      bit [31:0]  samples[ANTENNAS];
      bit [127:0] group_weights[ANTENNAS];
      longint corr_i[LAYERS];
      longint corr_q[LAYERS];
      longint power[LAYERS];
      longint error_sum[LAYERS];
      longint reference_sum[LAYERS];
      longint ys_i;
      longint ys_q;
      longint x_i;
      longint x_q;
      longint error_energy;
      longint reference_energy;
      longint error_total;
      longint reference_total;
      int subcarrier;

      if (sym.dmrs) try_swap(1);
      counted = gains_valid;

      for (int rb = 0; rb < sym.resource_blocks; rb++) begin
        for (int antenna = 0; antenna < ANTENNAS; antenna++)
          group_weights[antenna] = weights[active_set][(rb / 4) * ANTENNAS + antenna];
        for (int layer = 0; layer < LAYERS; layer++) begin
          corr_i[layer] = 0;
          corr_q[layer] = 0;
          power[layer] = 0;
          error_sum[layer] = 0;
          reference_sum[layer] = 0;
        end

        for (int offset = 0; offset < SUBCARRIERS_PER_RB; offset++) begin
          subcarrier = rb * SUBCARRIERS_PER_RB + offset;
          for (int antenna = 0; antenna < ANTENNAS; antenna++)
            samples[antenna] = sym.observations[subcarrier * ANTENNAS + antenna];
          for (int layer = 0; layer < LAYERS; layer++) begin
            combine(samples, group_weights, layer, yshift, ys_i, ys_q);
            x_i = reference_i(sym.references[subcarrier], layer);
            x_q = reference_q(sym.references[subcarrier], layer);
            if (sym.dmrs) begin
              corr_i[layer] += ys_i * x_i + ys_q * x_q;
              corr_q[layer] += ys_q * x_i - ys_i * x_q;
              power[layer] += x_i * x_i + x_q * x_q;
            end else begin
              error_energies(sext(longint'(estimate[layer][rb][15:0]), 16),
                             sext(longint'(estimate[layer][rb][31:16]), 16),
                             ys_i, ys_q, x_i, x_q, error_energy, reference_energy);
              error_sum[layer] += error_energy;
              reference_sum[layer] += reference_energy;
            end
          end
        end

        for (int layer = 0; layer < LAYERS; layer++) begin
          if (sym.dmrs) begin
            last_corr_i[layer][rb] = corr_i[layer];
            last_corr_q[layer][rb] = corr_q[layer];
            last_power[layer][rb] = power[layer];
            if (!layer_disable[layer]) begin
              estimate[layer][rb] = estimate_word(corr_i[layer], corr_q[layer], power[layer],
                                                  corr_threshold, energy_threshold);
              if (estimate[layer][rb][63]) events[EVENT_RB_INVALID] = 1;
            end
          end else if (counted && !layer_disable[layer] && !estimate[layer][rb][63]) begin
            error_total = longint'(sums[layer][rb][31:0]) + error_sum[layer];
            reference_total = longint'(sums[layer][rb][63:32]) + reference_sum[layer];
            if (error_total >= SUM_LIMIT || reference_total >= SUM_LIMIT) events[EVENT_SATURATED] = 1;
            if (error_total > SUM_LIMIT) error_total = SUM_LIMIT;
            if (reference_total > SUM_LIMIT) reference_total = SUM_LIMIT;
            sums[layer][rb] = {32'(reference_total), 32'(error_total)};
          end
        end
      end

      if (sym.dmrs) gains_valid = 1;
    endfunction
  endclass

  // ---------------------------------------------------------------- stimulus

  // Channel, weights and symbols drawn from the bench's own random stream
  class evm_stimulus;
    int channel_i[RB_MAX][LAYERS];
    int channel_q[RB_MAX][LAYERS];
    int noise;

    function new();
      noise = 4;
      for (int rb = 0; rb < RB_MAX; rb++)
        for (int layer = 0; layer < LAYERS; layer++) begin
          do begin
            channel_i[rb][layer] = int'($urandom_range(14)) - 7;
            channel_q[rb][layer] = int'($urandom_range(14)) - 7;
          end while (channel_i[rb][layer] ** 2 + channel_q[rb][layer] ** 2 < 8);
        end
    endfunction

    // Layer L is taken mostly from antennas L, L+4, L+8 and L+12 at half scale.
    function bit [127:0] diagonal_beat(int beat);
      /*verilator no_inline_task*/
      bit [127:0] data;
      longint value_i;
      longint value_q;
      data = '0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        value_i = longint'($urandom_range(1200)) - 600;
        value_q = longint'($urandom_range(1200)) - 600;
        if (beat % 4 == layer) value_i += 16384;
        data[32*layer +: 32] = {16'(value_q), 16'(value_i)};
      end
      return data;
    endfunction

    // Level 0 gives QPSK at 90 on DMRS and 30 or 90 otherwise, a positive level gives QPSK at
    // that level, and a negative one gives values drawn over the whole 8-bit range.
    function bit [63:0] reference_beat(bit dmrs, int silent_layer, int level_choice);
      /*verilator no_inline_task*/
      bit [63:0] beat;
      int level;
      beat = '0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (layer == silent_layer) continue;
        for (int part = 0; part < 2; part++) begin
          if (level_choice < 0) begin
            beat[16*layer + 8*part +: 8] = 8'($urandom);
          end else begin
            level = level_choice > 0 ? level_choice : dmrs || $urandom_range(1) ? 90 : 30;
            beat[16*layer + 8*part +: 8] = 8'($urandom_range(1) ? level : -level);
          end
        end
      end
      return beat;
    endfunction

    // Observations for the diagonal weights at YSHIFT 1: ys is about channel times x.
    function evm_symbol channel_symbol(int resource_blocks, bit dmrs, int silent_rb = -1, int silent_layer = -1,
                                       int level = 0);
      /*verilator no_inline_task*/
      evm_symbol sym;
      bit [63:0] beat;
      longint value_i;
      longint value_q;
      int layer;
      int rb;
      sym = new(resource_blocks, dmrs);
      for (int subcarrier = 0; subcarrier < sym.subcarriers(); subcarrier++) begin
        rb = subcarrier / SUBCARRIERS_PER_RB;
        beat = reference_beat(dmrs, rb == silent_rb ? silent_layer : -1, level);
        sym.references.push_back(beat);
        for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
          layer = antenna % 4;
          value_i = channel_i[rb][layer] * reference_i(beat, layer) - channel_q[rb][layer] * reference_q(beat, layer);
          value_q = channel_i[rb][layer] * reference_q(beat, layer) + channel_q[rb][layer] * reference_i(beat, layer);
          value_i = limit(value_i + longint'($urandom_range(2 * noise)) - noise, -2048, 2047);
          value_q = limit(value_q + longint'($urandom_range(2 * noise)) - noise, -2048, 2047);
          sym.observations.push_back(pack_sample(value_i, value_q, 8'($urandom)));
        end
      end
      return sym;
    endfunction

    // Samples of a chosen amplitude, unrelated to the reference
    function evm_symbol random_symbol(int resource_blocks, bit dmrs, int amplitude);
      /*verilator no_inline_task*/
      evm_symbol sym;
      longint value_i;
      longint value_q;
      sym = new(resource_blocks, dmrs);
      for (int subcarrier = 0; subcarrier < sym.subcarriers(); subcarrier++) begin
        sym.references.push_back({$urandom, $urandom});
        for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
          value_i = longint'($urandom_range(2 * amplitude)) - amplitude;
          value_q = longint'($urandom_range(2 * amplitude)) - amplitude;
          sym.observations.push_back(pack_sample(limit(value_i, -2048, 2047), limit(value_q, -2048, 2047),
                                                 8'($urandom)));
        end
      end
      return sym;
    endfunction
  endclass

endpackage
