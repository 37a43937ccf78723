// ----------------------------------------------------------------------------
// evm_obs_in.sv
// Observation port skid register and symbol framing checks
// ----------------------------------------------------------------------------

module evm_obs_in (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        obs_tvalid,
  output logic        obs_tready,
  input  logic [31:0] obs_tdata,
  input  logic        obs_tlast,
  input  logic [1:0]  obs_tuser,

  input  logic        run,
  input  logic        observe,
  input  logic        hold,
  input  logic        position_start,
  input  logic        position_symbol_end,

  output logic        enter,
  output logic        discarded,
  output logic        taken,
  output logic        idle,
  output logic        head_first,
  output logic        head_dmrs,
  output logic        head_last,

  output logic        beat_valid,
  output logic [23:0] beat_sample,
  output logic        beat_first,
  output logic        beat_dmrs,
  output logic        beat_last,
  output logic        beat_error
);

  // ---------------------------------------------------------------- skid register

  logic        ready_q;
  logic        skid_valid_q;
  logic [23:0] skid_sample_q;
  logic [2:0]  skid_flags_q;
  logic        head_valid;
  logic [23:0] head_sample;
  logic        consume;
  logic        skid_valid_next;

  assign head_valid  = skid_valid_q || (obs_tvalid && ready_q);
  assign head_sample = skid_valid_q ? skid_sample_q : obs_tdata[23:0];
  assign head_first  = skid_valid_q ? skid_flags_q[0] : obs_tuser[0];
  assign head_dmrs   = skid_valid_q ? skid_flags_q[1] : obs_tuser[1];
  assign head_last   = skid_valid_q ? skid_flags_q[2] : obs_tlast;

  // A beat outside a run is taken and dropped, except a first beat that may
  // start a symbol, which stays at the head while held.
  logic start;

  assign start           = observe && head_first;
  assign enter           = head_valid && !hold && (run || start);
  assign consume         = head_valid && !(hold && (run || start));
  assign skid_valid_next = head_valid && !consume;

  // A cycle in which the input was ready and no beat came shows a source
  // that is not behind its schedule. The port slice refills in the first
  // cycles after a reset, which therefore do not count.
  logic       discarded_q;
  logic       taken_q;
  logic [2:0] settle_q;
  logic       idle_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q      <= 1'b0;
      skid_valid_q <= 1'b0;
      discarded_q  <= 1'b0;
      taken_q      <= 1'b0;
      settle_q     <= '0;
      idle_q       <= 1'b0;
    end else begin
      ready_q      <= !skid_valid_next;
      skid_valid_q <= skid_valid_next;
      discarded_q  <= consume && !enter;
      taken_q      <= consume;
      settle_q     <= settle_q + 3'(settle_q != 3'd7);
      idle_q       <= settle_q == 3'd7 && ready_q && !head_valid;
    end
  end

  assign discarded = discarded_q;
  assign taken     = taken_q;
  assign idle      = idle_q;

  always_ff @(posedge clk) begin
    if (!skid_valid_q && skid_valid_next) begin
      skid_sample_q <= obs_tdata[23:0];
      skid_flags_q  <= {obs_tlast, obs_tuser};
    end
  end

  assign obs_tready = ready_q;

  // ---------------------------------------------------------------- input register (edge 0)

  logic        beat_valid_q;
  logic [23:0] beat_sample_q;
  logic        beat_first_q;
  logic        beat_dmrs_q;
  logic        beat_last_q;
  logic        beat_error_q;
  logic        framing_error;

  // A first beat anywhere but at a symbol start, or a last beat anywhere but
  // on antenna 15 of a subcarrier that closes an RB
  assign framing_error = (head_first && !position_start) || (head_last && !position_symbol_end);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= enter;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      beat_sample_q <= head_sample;
      beat_first_q  <= head_first;
      beat_dmrs_q   <= head_dmrs;
      beat_last_q   <= head_last;
      beat_error_q  <= framing_error;
    end
  end

  assign beat_valid  = beat_valid_q;
  assign beat_sample = beat_sample_q;
  assign beat_first  = beat_first_q;
  assign beat_dmrs   = beat_dmrs_q;
  assign beat_last   = beat_last_q;
  assign beat_error  = beat_error_q;

endmodule
