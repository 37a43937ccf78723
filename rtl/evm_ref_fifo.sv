// ----------------------------------------------------------------------------
// evm_ref_fifo.sv
// Reference buffer of eight beats
// ----------------------------------------------------------------------------

module evm_ref_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        ref_tvalid,
  output logic        ref_tready,
  input  logic [63:0] ref_tdata,
  input  logic        ref_tlast,
  input  logic [1:0]  ref_tuser,

  input  logic        store,
  input  logic        seek,
  input  logic        skip,
  input  logic        flush,
  input  logic        pop,

  output logic        in_symbol,
  output logic        head_valid,
  output logic        head_first,
  output logic        head_dmrs,
  output logic        head_last,
  output logic [63:0] head_data
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------- stream position

  // Follows the reference stream in every state, beats dropped or kept, so
  // that arming can tell a symbol whose first beat it missed. After a reset
  // the stream may be inside a symbol, so the flag starts set and clears at
  // the first last beat.
  logic in_symbol_q;
  logic accept;
  logic ready_q;

  assign accept = ref_tvalid && ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_symbol_q <= 1'b1;
    end else if (accept) begin
      in_symbol_q <= (in_symbol_q || ref_tuser[0]) && !ref_tlast;
    end
  end

  assign in_symbol = in_symbol_q;

  // ---------------------------------------------------------------- pointers

  // Outside store every beat is taken and dropped, and the buffer stays
  // empty. While seeking, entries ahead of the next first beat are popped one
  // a cycle, and into an empty buffer only a first beat is kept. A skip pops
  // one first beat as well.
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [3:0]  count_q;
  logic        seek_q;
  logic        skip_q;
  logic [2:0]  write_pointer_next;
  logic [2:0]  read_pointer_next;
  logic [3:0]  count_next;
  logic        seeking;
  logic        skipping;
  logic        stored;
  logic        found;
  logic        seek_pop;
  logic        push;
  logic        remove;
  logic [2:0]  head_flags_q;

  assign seeking  = seek_q || seek;
  assign skipping = skip_q || (seek && skip);
  assign stored   = count_q != 4'd0 && !flush;
  assign found    = stored && head_flags_q[0] && !skipping;
  assign seek_pop = seeking && stored && (!head_flags_q[0] || skipping);
  assign push     = accept && store && (!seeking || stored || ref_tuser[0]);
  assign remove   = pop || seek_pop;

  always_comb begin
    if (store && !flush) begin
      write_pointer_next = write_pointer_q + 3'(push);
      read_pointer_next  = read_pointer_q + 3'(remove);
      count_next         = count_q + 4'(push) - 4'(remove);
    end else begin
      write_pointer_next = 3'(push);
      read_pointer_next  = '0;
      count_next         = 4'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q         <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      seek_q          <= 1'b0;
      skip_q          <= 1'b0;
    end else begin
      ready_q         <= count_next != 4'(DEPTH);
      write_pointer_q <= write_pointer_next;
      read_pointer_q  <= read_pointer_next;
      count_q         <= count_next;
      seek_q          <= store && seeking && !found;
      skip_q          <= store && skipping && !(stored && head_flags_q[0]);
    end
  end

  assign ref_tready = ready_q;

  // ---------------------------------------------------------------- entries

  // Each entry takes a clock only when a beat is kept in it, because beats
  // are taken and dropped on every cycle while disarmed.
  logic [66:0] entries [DEPTH];
  logic [66:0] head_entry;
  logic [2:0]  write_index;

  assign write_index = (store && !flush) ? write_pointer_q : 3'd0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [66:0] entry_q;

    evm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && write_index == 3'(entry)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {ref_tlast, ref_tuser[1], ref_tuser[0], ref_tdata};
    end

    assign entries[entry] = entry_q;
  end

  // ---------------------------------------------------------------- head

  // The head's flags are kept in a register of their own, because the
  // pairing check and the observation hold read them across the die.
  logic [3:0] remaining;

  assign remaining = (store && !flush) ? count_q - 4'(remove) : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_flags_q <= '0;
    end else if (remaining != 4'd0) begin
      head_flags_q <= entries[read_pointer_next][66:64];
    end else begin
      head_flags_q <= {ref_tlast, ref_tuser[1], ref_tuser[0]};
    end
  end

  assign head_entry = entries[read_pointer_q];
  assign head_valid = count_q != 4'd0 && !(seeking && (!head_flags_q[0] || skipping));
  assign head_first = head_flags_q[0];
  assign head_dmrs  = head_flags_q[1];
  assign head_last  = head_flags_q[2];
  assign head_data  = head_entry[63:0];

endmodule
