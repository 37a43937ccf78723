// ----------------------------------------------------------------------------
// divider_bound.sv
// Reference energy bound and the divider's factor registers
// ----------------------------------------------------------------------------

module divider_bound (
  input logic        rb_ready,
  input logic [79:0] rb_energy,
  input logic        holding,
  input logic        factor_loaded,
  input logic [79:0] held_energy_q,
  input logic [19:0] energy_q,
  input logic        operand_valid_q,
  input logic [19:0] operand_factor_q
);

  localparam int unsigned ENERGY_LIMIT = `MAX_ENERGY;

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      // Sums handed over by the chest
      assume (!rb_ready || rb_energy[20*layer +: 20] <= ENERGY_LIMIT);

      // Held RB
      assert (!holding || held_energy_q[20*layer +: 20] <= ENERGY_LIMIT);
    end

    // Factor of the product and division steps
    assert (!factor_loaded || energy_q <= ENERGY_LIMIT);

    // Operand register
    assert (!operand_valid_q || operand_factor_q <= ENERGY_LIMIT);
  end

endmodule

// The state names resolve inside the divider
bind evm_divider divider_bound u_bound (
  .rb_ready         (rb_ready),
  .rb_energy        (rb_energy),
  .holding          (state_q != IDLE),
  .factor_loaded    (!(state_q inside {IDLE, NORMALIZE, SHIFT})),
  .held_energy_q    (held_energy_q),
  .energy_q         (energy_q),
  .operand_valid_q  (operand_valid_q),
  .operand_factor_q (operand_factor_q)
);
