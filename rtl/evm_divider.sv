// ----------------------------------------------------------------------------
// evm_divider.sv
// Iterative divider forming the gains of one RB
// ----------------------------------------------------------------------------

module evm_divider (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [15:0]  corr_threshold,
  input  logic [19:0]  energy_threshold,
  input  logic [7:0]   handoff_rb,

  input  logic         rb_ready,
  input  logic [119:0] rb_corr_i,
  input  logic [119:0] rb_corr_q,
  input  logic [79:0]  rb_energy,
  input  logic         chest_busy,
  input  logic [3:0]   layer_disable,

  output logic [3:0]   estimate_write,
  output logic [3:0]   estimate_write_enable,
  output logic [7:0]   estimate_write_rb,
  output logic [63:0]  estimate_write_data,
  output logic         gains_pending,
  output logic         busy,
  output logic         event_rb_invalid
);

  typedef enum logic [3:0] {
    IDLE,
    NORMALIZE,
    SHIFT,
    SQUARE,
    PRODUCT,
    SETUP_I,
    DIVIDE_I,
    SETUP_Q,
    DIVIDE_Q,
    FINISH
  } state_t;

  state_t      state_q;
  logic [3:0]  step_q;
  logic [1:0]  layer_q;
  logic        step_last;

  // --------------------------------------------------------------------------
  // Held RB
  // --------------------------------------------------------------------------

  logic [119:0] held_corr_i_q;
  logic [119:0] held_corr_q_q;
  logic [79:0]  held_energy_q;
  logic [7:0]   held_rb_q;

  logic        layer_done;

  // The held layers rotate at the end of each layer, so the layer being
  // worked on is always in the low slot
  always_ff @(posedge clk) begin
    if (rb_ready) begin
      held_corr_i_q <= rb_corr_i;
      held_corr_q_q <= rb_corr_q;
      held_energy_q <= rb_energy;
      held_rb_q     <= handoff_rb;
    end else if (layer_done) begin
      held_corr_i_q <= {held_corr_i_q[29:0], held_corr_i_q[119:30]};
      held_corr_q_q <= {held_corr_q_q[29:0], held_corr_q_q[119:30]};
      held_energy_q <= {held_energy_q[19:0], held_energy_q[79:20]};
    end
  end

  // --------------------------------------------------------------------------
  // Validity and normalization shift
  // --------------------------------------------------------------------------

  logic signed [29:0] layer_corr_i;
  logic signed [29:0] layer_corr_q;
  logic [19:0]        layer_energy;
  logic signed [29:0] threshold;
  logic               small_i;
  logic               small_q;
  logic               invalid;
  logic [29:0]        spread;
  logic [3:0]         shift;
  logic [3:0]         shift_q;

  assign layer_corr_i = held_corr_i_q[29:0];
  assign layer_corr_q = held_corr_q_q[29:0];
  assign layer_energy = held_energy_q[19:0];

  assign threshold = 30'(corr_threshold);
  assign small_i   = (layer_corr_i < threshold) & (layer_corr_i > -threshold);
  assign small_q   = (layer_corr_q < threshold) & (layer_corr_q > -threshold);
  assign invalid   = (layer_energy < energy_threshold) | (small_i & small_q);

  // Bits that differ from the sign, for both parts together
  assign spread = (layer_corr_i ^ {30{layer_corr_i[29]}}) | (layer_corr_q ^ {30{layer_corr_q[29]}});

  always_comb begin
    shift = 4'd0;
    for (int position = 15; position < 29; position++) begin
      if (spread[position]) begin
        shift = 4'(position - 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == NORMALIZE) begin
      shift_q <= shift;
    end
  end

  // --------------------------------------------------------------------------
  // Normalized correlation
  // --------------------------------------------------------------------------

  logic [15:0]        scaled_i;
  logic [15:0]        scaled_q;
  logic [15:0]        norm_i_q;
  logic [15:0]        norm_q_q;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic [19:0]        energy_q;

  assign scaled_i    = 16'(layer_corr_i >>> shift_q);
  assign scaled_q    = 16'(layer_corr_q >>> shift_q);
  assign magnitude_i = norm_i_q[15] ? -norm_i_q : norm_i_q;
  assign magnitude_q = norm_q_q[15] ? -norm_q_q : norm_q_q;

  always_ff @(posedge clk) begin
    if (state_q == SHIFT) begin
      norm_i_q <= scaled_i;
      norm_q_q <= scaled_q;
      energy_q <= layer_energy;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply-accumulate, one byte of the second factor a cycle
  // --------------------------------------------------------------------------

  // Each operation is decoded into operand registers, reduced to a
  // carry-save term and then accumulated, two cycles after its decode.
  //   SQUARE:  K = |CnI|^2 + |CnQ|^2, high byte first, taken into k_q
  //   PRODUCT: P * |CnI|, ready at the end of the fourth step
  //   SETUP_I and the first DIVIDE_I step: P * |CnQ|, held until SETUP_Q
  logic        mac_enable;
  logic        mac_clear;
  logic        mac_high;
  logic [15:0] mac_source;
  logic [19:0] mac_factor;
  logic        operand_valid_q;
  logic        operand_clear_q;
  logic        operand_high_q;
  logic        operand_last_q;
  logic [19:0] operand_factor_q;
  logic [7:0]  operand_byte_q;
  logic [7:0][35:0] term_rows;
  logic [1:0][35:0] term;
  logic        term_valid_q;
  logic        term_clear_q;
  logic        term_last_q;
  logic [35:0] term_sum_q;
  logic [35:0] term_carry_q;
  logic [1:0][35:0] mac_pair;
  logic [35:0] mac_sum;
  logic [35:0] accumulator_q;
  logic [31:0] k_q;

  function automatic logic [1:0][35:0] carry_save(
    input logic [35:0] a,
    input logic [35:0] b,
    input logic [35:0] c
  );
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    mac_enable = 1'b0;
    mac_clear  = 1'b0;
    mac_high   = 1'b0;
    mac_factor = energy_q;
    mac_source = magnitude_q;
    case (state_q)
      SQUARE: begin
        mac_enable = 1'b1;
        mac_clear  = (step_q == 4'd0);
        mac_high   = ~step_q[0];
        mac_source = step_q[1] ? magnitude_q : magnitude_i;
        mac_factor = 20'(mac_source);
      end
      PRODUCT: begin
        mac_enable = (step_q < 4'd2);
        mac_clear  = (step_q == 4'd0);
        mac_high   = ~step_q[0];
        mac_source = magnitude_i;
      end
      SETUP_I: begin
        mac_enable = 1'b1;
        mac_clear  = 1'b1;
        mac_high   = 1'b1;
      end
      DIVIDE_I: begin
        mac_enable = (step_q == 4'd0);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid_q <= 1'b0;
      operand_last_q  <= 1'b0;
      term_valid_q    <= 1'b0;
      term_last_q     <= 1'b0;
    end else begin
      operand_valid_q <= mac_enable;
      operand_last_q  <= (state_q == SQUARE) & (step_q == 4'd3);
      term_valid_q    <= operand_valid_q;
      term_last_q     <= operand_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_enable) begin
      operand_clear_q  <= mac_clear;
      operand_high_q   <= mac_high;
      operand_factor_q <= mac_factor;
      operand_byte_q   <= mac_high ? mac_source[15:8] : mac_source[7:0];
    end
  end

  // Factor times byte as eight shifted rows, reduced to two
  always_comb begin
    logic [5:0][35:0] level1;
    logic [3:0][35:0] level2;
    logic [2:0][35:0] level3;
    for (int k = 0; k < 8; k++) begin
      term_rows[k] = operand_byte_q[k] ? 36'(operand_factor_q) << (k + (operand_high_q ? 8 : 0)) : 36'd0;
    end
    level1[1:0] = carry_save(term_rows[0], term_rows[1], term_rows[2]);
    level1[3:2] = carry_save(term_rows[3], term_rows[4], term_rows[5]);
    level1[5:4] = term_rows[7:6];
    level2[1:0] = carry_save(level1[0], level1[1], level1[2]);
    level2[3:2] = carry_save(level1[3], level1[4], level1[5]);
    level3[1:0] = carry_save(level2[0], level2[1], level2[2]);
    level3[2]   = level2[3];
    term        = carry_save(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    if (operand_valid_q) begin
      term_clear_q <= operand_clear_q;
      term_sum_q   <= term[0];
      term_carry_q <= term[1];
    end
  end

  assign mac_pair = carry_save(term_clear_q ? 36'd0 : accumulator_q, term_sum_q, term_carry_q);
  assign mac_sum  = mac_pair[0] + mac_pair[1];

  always_ff @(posedge clk) begin
    if (term_valid_q) begin
      accumulator_q <= mac_sum;
    end
    if (term_last_q) begin
      k_q <= mac_sum[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Restoring division
  // --------------------------------------------------------------------------

  // q = floor(P |Cn| 2^13 / (K 2^n)) is formed as the quotient of
  // D = floor(P |Cn| 2^13 / 2^n) by K. When D >> 15 is not below K the
  // quotient exceeds 15 bits and is limited, otherwise D >> 15 starts the
  // remainder and the 15 low bits of D are brought in one bit a step.
  logic [48:0] dividend;
  logic [33:0] dividend_high;
  logic        setup;
  logic        divide;
  logic [31:0] trial;
  // Bit 31 of the difference is zero whenever the difference is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        trial_fits;
  logic [30:0] remainder_q;
  logic [14:0] dividend_low_q;
  logic [14:0] quotient_q;
  logic        saturate_q;
  logic [14:0] magnitude;
  logic [15:0] gain_i;
  logic [15:0] gain_q;
  logic [15:0] gain_i_q;

  assign setup         = (state_q == SETUP_I) | (state_q == SETUP_Q);
  assign divide        = (state_q == DIVIDE_I) | (state_q == DIVIDE_Q);
  assign dividend      = {accumulator_q, 13'd0} >> shift_q;
  assign dividend_high = dividend[48:15];

  assign trial      = {remainder_q, dividend_low_q[14]};
  assign difference = {1'b0, trial} - {1'b0, k_q};
  assign trial_fits = ~difference[32];

  always_ff @(posedge clk) begin
    if (setup) begin
      saturate_q     <= (dividend_high >= 34'(k_q));
      remainder_q    <= dividend_high[30:0];
      dividend_low_q <= dividend[14:0];
    end else if (divide) begin
      remainder_q    <= trial_fits ? difference[30:0] : trial[30:0];
      dividend_low_q <= {dividend_low_q[13:0], 1'b0};
      quotient_q     <= {quotient_q[13:0], trial_fits};
    end
  end

  // A zero part has a zero quotient, so only the sign needs choosing
  assign magnitude = saturate_q ? 15'h7FFF : quotient_q;
  assign gain_i    = norm_i_q[15] ? -{1'b0, magnitude} : {1'b0, magnitude};
  assign gain_q    = norm_q_q[15] ? {1'b0, magnitude} : -{1'b0, magnitude};

  always_ff @(posedge clk) begin
    if (state_q == SETUP_Q) begin
      gain_i_q <= gain_i;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [3:0]  write_q;
  logic [3:0]  write_enable_q;
  logic [63:0] word_q;
  logic        invalid_event_q;

  assign step_last = ((state_q == SQUARE) & (step_q == 4'd3))
                   | ((state_q == PRODUCT) & (step_q == 4'd3))
                   | (divide & (step_q == 4'd14));

  assign layer_done = ((state_q == NORMALIZE) & invalid) | (state_q == FINISH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q         <= IDLE;
      step_q          <= 4'd0;
      layer_q         <= 2'd0;
      write_q         <= 4'd0;
      write_enable_q  <= 4'd0;
      invalid_event_q <= 1'b0;
    end else begin
      write_q         <= layer_done ? 4'(1 << layer_q) : 4'd0;
      write_enable_q  <= layer_done ? 4'(1 << layer_q) & ~layer_disable : 4'd0;
      invalid_event_q <= (state_q == NORMALIZE) & invalid & ~layer_disable[layer_q];

      if (step_last) begin
        step_q <= 4'd0;
      end else if ((state_q == SQUARE) | (state_q == PRODUCT) | divide) begin
        step_q <= step_q + 4'd1;
      end

      if (rb_ready) begin
        state_q <= NORMALIZE;
        layer_q <= 2'd0;
      end else if (layer_done && layer_q == 2'd3) begin
        state_q <= IDLE;
        layer_q <= 2'd0;
      end else if (layer_done) begin
        state_q <= NORMALIZE;
        layer_q <= layer_q + 2'd1;
      end else begin
        case (state_q)
          NORMALIZE: state_q <= SHIFT;
          SHIFT:     state_q <= SQUARE;
          SETUP_I:   state_q <= DIVIDE_I;
          SETUP_Q:   state_q <= DIVIDE_Q;
          SQUARE:    if (step_last) state_q <= PRODUCT;
          PRODUCT:   if (step_last) state_q <= SETUP_I;
          DIVIDE_I:  if (step_last) state_q <= SETUP_Q;
          DIVIDE_Q:  if (step_last) state_q <= FINISH;
          default:   state_q <= IDLE;
        endcase
      end
    end
  end

  // Estimate word: gain I, gain Q, CnI[15:4], CnQ[15:4], n, invalid flag
  always_ff @(posedge clk) begin
    if (state_q == NORMALIZE && invalid) begin
      word_q <= {1'b1, 63'd0};
    end else if (state_q == FINISH) begin
      word_q <= {1'b0, 3'd0, shift_q, norm_q_q[15:4], norm_i_q[15:4], gain_q, gain_i_q};
    end
  end

  assign estimate_write        = write_q;
  assign estimate_write_enable = write_enable_q;
  assign estimate_write_rb   = held_rb_q;
  assign estimate_write_data = word_q;
  assign busy                = (state_q != IDLE) | (write_q != 4'd0);
  assign gains_pending       = chest_busy | busy;
  assign event_rb_invalid    = invalid_event_q;

endmodule
