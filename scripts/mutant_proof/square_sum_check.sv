// ----------------------------------------------------------------------------
// square_sum_check.sv
// Loaded error-energy sum bit of the error unit
// ----------------------------------------------------------------------------

module square_sum_check (
  input logic        square_count_q,
  input logic [34:0] square_sum_q
);

  // Counted product in the register
  always_comb begin
    assert (!square_count_q || square_sum_q[`SUM_BIT]);
  end

endmodule

bind evm_error square_sum_check u_check (
  .square_count_q (square_count_q),
  .square_sum_q   (square_sum_q)
);
