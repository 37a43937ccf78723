// ----------------------------------------------------------------------------
// evm_ctrl.sv
// Core states, commands, weight sets and symbol pairing
// ----------------------------------------------------------------------------

module evm_ctrl (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        command_arm,
  input  logic        command_disarm,
  input  logic        command_clear,
  input  logic        command_swap,
  input  logic [3:0]  config_yshift,
  input  logic [3:0]  config_layer_disable,
  input  logic [15:0] config_corr_threshold,
  input  logic [19:0] config_energy_threshold,
  input  logic        host_reset,

  input  logic        enter,
  input  logic        discarded,
  input  logic        head_last,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_dmrs,
  input  logic        beat_last,
  input  logic        beat_error,
  input  logic        beat_last_antenna,
  input  logic        subcarrier_first,
  input  logic        symbol_dmrs,
  input  logic        position_start,
  input  logic        position_last_antenna,
  input  logic        front_busy,
  input  logic        handoff_valid,
  input  logic        handoff_dmrs,
  input  logic        handoff_symbol_last,

  input  logic        reference_in_symbol,
  input  logic        reference_valid,
  input  logic        reference_first,
  input  logic        reference_dmrs,
  input  logic        reference_last,
  input  logic        reference_ahead,
  input  logic        reference_behind,
  input  logic        reference_known,

  input  logic        loaded,
  input  logic        load_writing,
  input  logic        station_set,
  input  logic        station_dual,

  input  logic        gains_pending,
  input  logic        back_end_busy,
  input  logic        clear_busy,
  input  logic        event_clear_done,
  input  logic        event_saturated,
  input  logic        saturated_enable,
  input  logic        event_rb_invalid,
  input  logic        event_load_error,

  output logic        run,
  output logic        observe,
  output logic        hold,
  output logic        kill,
  output logic        gains_valid,
  output logic        reference_store,
  output logic        reference_seek,
  output logic        reference_recover,
  output logic        reference_false_last,
  output logic        reference_aligned,
  output logic        reference_flush,
  output logic        reference_pop,
  output logic        reference_wait,
  output logic        read_armed,
  output logic        read_set,
  output logic        idle_set,
  output logic        swap_ready,
  output logic        station_select,
  output logic        swap_request_next,
  output logic        swap_done,
  output logic        datapath_enable,
  output logic        clear_start,

  output logic [3:0]  core_yshift,
  output logic [3:0]  core_layer_disable,
  output logic [15:0] core_corr_threshold,
  output logic [19:0] core_energy_threshold,

  output logic [evm_pkg::EVENTS-1:0]      core_events,
  output logic [evm_pkg::CORE_STATUS-1:0] core_status
);

  import evm_pkg::*;

  typedef enum logic [2:0] {
    DISARMED,
    ARM_REFERENCE,
    ARM_OBSERVE,
    RUN,
    DRAIN
  } state_t;

  state_t state_q;
  state_t state_next;

  // ---------------------------------------------------------------- pairing check

  // The last antenna of a subcarrier leaves the input register together with
  // the reference beat at the head of the buffer. A framing error travels
  // with its beat and is acted on at the same point.
  logic mismatch;
  logic realign;
  logic paired;

  assign mismatch = (subcarrier_first != reference_first)
                 || (beat_last != reference_last)
                 || (subcarrier_first && reference_first && symbol_dmrs != reference_dmrs);
  assign realign  = beat_valid && (beat_error || (beat_last_antenna && mismatch));
  assign paired   = beat_valid && beat_last_antenna && !beat_error;

  // A failed pair leaves its reference beat to the recovery, which starts
  // there. A last flag that failed the pair may be the fault, so it does not
  // end the recovery.
  logic false_last;

  assign false_last        = beat_valid && !beat_error && beat_last_antenna && reference_last && !beat_last;
  assign kill              = realign;
  assign reference_pop     = paired && !mismatch;
  assign reference_aligned = reference_pop;

  // ---------------------------------------------------------------- commands

  logic disarm_request_q;
  logic arm_request_q;
  logic clear_request_q;
  logic clear_start_q;
  logic clear_active;
  logic arm_accept;
  logic arm_go;
  logic disarm_request;

  assign disarm_request = command_disarm || host_reset;
  assign clear_active   = clear_request_q || clear_start_q || clear_busy;
  assign arm_accept     = command_arm && state_q == DISARMED;
  assign arm_go         = state_q == DISARMED && (arm_accept || arm_request_q) && !clear_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      disarm_request_q <= 1'b0;
      arm_request_q    <= 1'b0;
      clear_request_q  <= 1'b0;
      clear_start_q    <= 1'b0;
    end else begin
      disarm_request_q <= state_next != DISARMED && (disarm_request_q || disarm_request);
      arm_request_q    <= state_q == DISARMED && (arm_accept || arm_request_q) && clear_active && !disarm_request;
      clear_start_q    <= state_q == DISARMED && clear_request_q && !clear_start_q && !clear_busy;
      if (command_clear) begin
        clear_request_q <= 1'b1;
      end else if (clear_start_q) begin
        clear_request_q <= 1'b0;
      end
    end
  end

  assign clear_start = clear_start_q;

  // ---------------------------------------------------------------- configuration copy

  logic [3:0]  yshift_q;
  logic [3:0]  layer_disable_q;
  logic [15:0] corr_threshold_q;
  logic [19:0] energy_threshold_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      yshift_q           <= '0;
      layer_disable_q    <= '0;
      corr_threshold_q   <= 16'd1;
      energy_threshold_q <= 20'd1;
    end else if (arm_accept) begin
      yshift_q           <= config_yshift;
      layer_disable_q    <= config_layer_disable;
      corr_threshold_q   <= (config_corr_threshold == '0) ? 16'd1 : config_corr_threshold;
      energy_threshold_q <= config_energy_threshold;
    end
  end

  assign core_yshift           = yshift_q;
  assign core_layer_disable    = layer_disable_q;
  assign core_corr_threshold   = corr_threshold_q;
  assign core_energy_threshold = energy_threshold_q;

  // ---------------------------------------------------------------- choosing the reference symbol

  // After ARM an observation first beat pairs with a stored reference first
  // beat, or with the next one when the buffer is empty between symbols, and
  // is discarded when the reference symbol in progress lost its first beat.
  //
  // While the buffer's distance to the head is known, it decides: ahead of
  // its window the head belongs to a later symbol and the beat is
  // discarded, behind it the head belongs to a symbol already passed and the
  // beat pairs with the next first beat. The distance counts in every state,
  // so it also holds when the observation source fell behind its schedule
  // while the reference caught up with its own.
  //
  // Otherwise both sources are on their schedules, the reference leads by at
  // most 160 beats, and a stored first beat is stale once STALE_BEATS
  // observation beats were discarded since it reached the head. A stored
  // first beat of the previous symbol has at least 177 behind it.
  localparam logic [7:0] STALE_BEATS = 8'd168;

  // After an error the faulty symbol's reference runs from the failed pair's
  // beat at the head to its last beat, and the recovery discards it without
  // a count. The next observation symbol pairs with what follows, whenever
  // either arrives.
  logic       candidate;
  logic       between;
  logic       ahead;
  logic       stale;
  logic       restart;
  logic       recovering_q;
  logic [7:0] discard_count_q;
  logic       reference_seek_q;
  logic       reference_recover_q;
  logic       reference_false_last_q;
  logic       reference_flush_q;

  assign candidate = reference_valid && reference_first;
  assign between   = !reference_valid && !reference_in_symbol;
  assign ahead     = reference_known && reference_ahead;
  assign stale     = reference_known ? reference_behind : discard_count_q >= STALE_BEATS;
  assign observe   = recovering_q
                  ? (state_q == ARM_REFERENCE || state_q == ARM_OBSERVE)
                  : ((state_q == ARM_OBSERVE || (state_q == ARM_REFERENCE && (candidate || between))) && !ahead);
  assign restart   = (state_q == ARM_OBSERVE || state_q == ARM_REFERENCE) && enter && candidate && stale
                  && !recovering_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recovering_q           <= 1'b0;
      discard_count_q        <= '0;
      reference_seek_q       <= 1'b0;
      reference_recover_q    <= 1'b0;
      reference_false_last_q <= 1'b0;
      reference_flush_q      <= 1'b0;
    end else begin
      recovering_q <= realign || (recovering_q && !arm_go);
      if (state_q != ARM_OBSERVE) begin
        discard_count_q <= '0;
      end else if (discarded && !(&discard_count_q)) begin
        discard_count_q <= discard_count_q + 8'd1;
      end
      reference_seek_q       <= arm_go || restart;
      reference_recover_q    <= realign;
      reference_false_last_q <= false_last;
      reference_flush_q      <= restart;
    end
  end

  assign reference_seek       = reference_seek_q;
  assign reference_recover    = reference_recover_q;
  assign reference_false_last = reference_false_last_q;
  assign reference_flush      = reference_flush_q;

  // ---------------------------------------------------------------- states

  always_comb begin
    state_next = state_q;
    case (state_q)
      DISARMED: begin
        if (arm_go) begin
          state_next = ARM_REFERENCE;
        end
      end
      ARM_REFERENCE: begin
        if (disarm_request_q) begin
          state_next = DRAIN;
        end else if (enter) begin
          state_next = RUN;
        end else if (candidate) begin
          state_next = ARM_OBSERVE;
        end
      end
      ARM_OBSERVE: begin
        if (disarm_request_q) begin
          state_next = DRAIN;
        end else if (enter) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (realign && !disarm_request_q) begin
          state_next = ARM_REFERENCE;
        end else if (realign || (disarm_request_q && position_start)) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (!front_busy && !back_end_busy) begin
          state_next = DISARMED;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= DISARMED;
    end else begin
      state_q <= state_next;
    end
  end

  assign run             = state_q == RUN;
  assign read_armed      = state_q == ARM_REFERENCE || state_q == ARM_OBSERVE || state_q == RUN;
  assign datapath_enable = state_q != DISARMED;

  assign reference_store = read_armed || (state_q == DRAIN && beat_valid);

  // ---------------------------------------------------------------- gains after a DMRS symbol

  // The first beat after a DMRS symbol waits for the last estimate. The
  // pending flag is read only from the cycle after that symbol's last
  // hand-off, because it rises only then.
  logic dmrs_wait_q;
  logic dmrs_handed_q;
  logic gains_valid_q;
  logic gains_ready;

  assign gains_ready = dmrs_wait_q && dmrs_handed_q && !gains_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dmrs_wait_q   <= 1'b0;
      dmrs_handed_q <= 1'b0;
      gains_valid_q <= 1'b0;
    end else if (arm_go || realign) begin
      dmrs_wait_q   <= 1'b0;
      dmrs_handed_q <= 1'b0;
      gains_valid_q <= 1'b0;
    end else begin
      if (enter && head_last && symbol_dmrs) begin
        dmrs_wait_q <= 1'b1;
      end else if (gains_ready) begin
        dmrs_wait_q <= 1'b0;
      end
      if (gains_ready) begin
        dmrs_handed_q <= 1'b0;
      end else if (handoff_valid && handoff_dmrs && handoff_symbol_last && dmrs_wait_q) begin
        dmrs_handed_q <= 1'b1;
      end
      if (gains_ready) begin
        gains_valid_q <= 1'b1;
      end
    end
  end

  assign gains_valid = gains_valid_q;

  assign hold = realign
             || (position_start && (dmrs_wait_q || disarm_request_q))
             || (position_last_antenna && !reference_valid);

  assign reference_wait = (state_q == RUN || state_q == DRAIN) && position_last_antenna && !reference_valid;

  // ---------------------------------------------------------------- weight sets

  // In a run the swap waits for a DMRS first beat whose read took both sets.
  // Outside a run it takes effect at once, except while an observation first
  // beat may start, because its read may already have been issued.
  logic active_set_q;
  logic swap_request_q;
  logic take_idle;

  assign swap_ready = swap_request_q && loaded && !load_writing;
  assign take_idle  = station_dual && beat_valid && beat_first && beat_dmrs && !beat_error;
  assign swap_done  = (state_q == RUN) ? take_idle : (!observe && swap_ready);

  assign swap_request_next = (swap_request_q || command_swap) && !swap_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_set_q   <= 1'b0;
      swap_request_q <= 1'b0;
    end else begin
      active_set_q   <= active_set_q ^ swap_done;
      swap_request_q <= swap_request_next;
    end
  end

  assign read_set       = active_set_q ^ swap_done;
  assign idle_set       = !active_set_q;
  assign station_select = station_set ^ take_idle;

  // ---------------------------------------------------------------- events and status

  logic align_error_q;
  logic disarmed_q;
  logic swap_done_q;
  logic [CORE_STATUS-1:0] status_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      align_error_q <= 1'b0;
      disarmed_q    <= 1'b0;
      swap_done_q   <= 1'b0;
      status_q      <= '0;
    end else begin
      align_error_q <= realign;
      disarmed_q    <= state_q == DRAIN && state_next == DISARMED;
      swap_done_q   <= swap_done;
      status_q[STATUS_ARMED]        <= state_q != DISARMED || arm_request_q;
      status_q[STATUS_ACTIVE_SET]   <= active_set_q;
      status_q[STATUS_IDLE_LOADED]  <= loaded;
      status_q[STATUS_SWAP_PENDING] <= swap_request_q;
      status_q[STATUS_CLEAR_BUSY]   <= clear_active;
    end
  end

  always_comb begin
    core_events                    = '0;
    core_events[EVENT_ALIGN_ERROR] = align_error_q;
    core_events[EVENT_SATURATED]   = event_saturated & saturated_enable;
    core_events[EVENT_RB_INVALID]  = event_rb_invalid;
    core_events[EVENT_LOAD_ERROR]  = event_load_error;
    core_events[EVENT_DISARMED]    = disarmed_q;
    core_events[EVENT_CLEAR_DONE]  = event_clear_done;
    core_events[EVENT_SWAP_DONE]   = swap_done_q;
  end

  assign core_status = status_q;

endmodule
