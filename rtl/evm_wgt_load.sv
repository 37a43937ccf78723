// ----------------------------------------------------------------------------
// evm_wgt_load.sv
// Weight stream loader into the idle set
// ----------------------------------------------------------------------------

module evm_wgt_load (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         wgt_tvalid,
  output logic         wgt_tready,
  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tlast,

  input  logic         swap_request_next,
  input  logic         swap_done,
  output logic         loaded,
  output logic         event_load_error,

  output logic         write_valid,
  output logic         write_bank,
  output logic [7:0]   write_address,
  output logic [255:0] write_data
);

  // ---------------------------------------------------------------- clock gates

  // The port stage runs only while beats are offered or held, and the word
  // pairing only while a registered beat or a write is pending.
  logic port_clk;
  logic load_clk;
  logic beat_valid_q;
  logic write_valid_q;

  evm_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (wgt_tvalid || beat_valid_q || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  evm_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (beat_valid_q || write_valid_q || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // ---------------------------------------------------------------- beat count

  logic       ready_q;
  logic [9:0] beat_q;
  logic       accept;
  logic       final_beat;
  logic       good_end;
  logic       bad_end;

  assign accept     = wgt_tvalid && ready_q;
  assign final_beat = beat_q == 10'd1023;
  assign good_end   = accept && final_beat && wgt_tlast;
  assign bad_end    = accept && (final_beat != wgt_tlast);

  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      beat_q <= '0;
    end else if (accept) begin
      beat_q <= (final_beat || wgt_tlast) ? 10'd0 : beat_q + 10'd1;
    end
  end

  // ---------------------------------------------------------------- set state

  // The stream stops once a swap waits on a complete set, so that the set
  // about to become active is never overwritten. The ready register looks
  // ahead at this edge's beat and swap request for that reason.
  logic complete_q;
  logic complete_next;
  logic load_error_q;

  assign complete_next = (complete_q && !(accept && beat_q == 10'd0) && !swap_done) || good_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q      <= 1'b0;
      complete_q   <= 1'b0;
      load_error_q <= 1'b0;
    end else begin
      ready_q      <= !(swap_request_next && complete_next);
      complete_q   <= complete_next;
      load_error_q <= bad_end;
    end
  end

  // The last word of a set is written one cycle after the port takes its
  // beat, so the set is reported loaded one cycle after it is complete. It
  // is reported not loaded as soon as it is no longer complete.
  logic complete_seen_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_seen_q <= 1'b0;
    end else begin
      complete_seen_q <= complete_q;
    end
  end

  assign wgt_tready       = ready_q;
  assign loaded           = complete_q && complete_seen_q;
  assign event_load_error = load_error_q;

  // ---------------------------------------------------------------- port register

  // Each taken beat lands here with its index, so that the 128 pairing
  // registers are enabled from a register and not from the port.
  logic [127:0] beat_data_q;
  logic [9:0]   beat_index_q;

  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
    end
  end

  always_ff @(posedge port_clk) begin
    beat_data_q  <= wgt_tdata;
    beat_index_q <= beat_q;
  end

  // ---------------------------------------------------------------- word pairing

  // Even beats wait here, and each odd beat writes one word to every layer
  logic [127:0] even_q;
  logic         write_bank_q;
  logic [7:0]   write_address_q;
  logic [255:0] write_data_q;

  always_ff @(posedge load_clk) begin
    if (!reset_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= beat_valid_q && beat_index_q[0];
    end
  end

  always_ff @(posedge load_clk) begin
    if (beat_valid_q && !beat_index_q[0]) begin
      even_q <= beat_data_q;
    end
    if (beat_valid_q && beat_index_q[0]) begin
      write_bank_q    <= beat_index_q[3];
      write_address_q <= {beat_index_q[9:4], beat_index_q[2:1]};
      for (int layer = 0; layer < 4; layer++) begin
        write_data_q[64*layer +: 64] <= {beat_data_q[32*layer +: 32], even_q[32*layer +: 32]};
      end
    end
  end

  assign write_valid   = write_valid_q;
  assign write_bank    = write_bank_q;
  assign write_address = write_address_q;
  assign write_data    = write_data_q;

endmodule
