// ----------------------------------------------------------------------------
// evm_ref_fifo.sv
// Reference buffer of eight beats
// ----------------------------------------------------------------------------

module evm_ref_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        stream_reset_n,
  input  logic        scan_en,

  input  logic        ref_tvalid,
  output logic        ref_tready,
  input  logic [63:0] ref_tdata,
  input  logic        ref_tlast,
  input  logic [1:0]  ref_tuser,

  input  logic        store,
  input  logic        seek,
  input  logic        recover,
  input  logic        false_last,
  input  logic        flush,
  input  logic        pop,
  input  logic        aligned,
  input  logic        taken,
  input  logic        idle,
  input  logic        run,
  input  logic        waiting,
  input  logic [1:0]  slice_count,
  input  logic        slice_dropped,
  output logic        port_hold,
  output logic        port_hold_taken,

  output logic        in_symbol,
  output logic        head_valid,
  output logic        head_first,
  output logic        head_dmrs,
  output logic        head_last,
  output logic        head_ahead,
  output logic        head_behind,
  output logic        head_known,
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
  // a cycle, and into an empty buffer only a first beat is kept. A recovery
  // pops from the head up to and including a last beat, or up to a first
  // beat other than the first one that it pops. A last flag on the first beat
  // that it pops does not end it when that flag failed the pair.
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [3:0]  count_q;
  logic        seek_q;
  logic        recover_q;
  logic        started_q;
  logic        false_last_q;
  logic [2:0]  write_pointer_next;
  logic [2:0]  read_pointer_next;
  logic [3:0]  count_next;
  logic        seeking;
  logic        recovering;
  logic        stored;
  logic        found;
  logic        seek_pop;
  logic        recover_pop;
  logic        recover_done;
  logic        last_ends;
  logic        push;
  logic        remove;
  logic [2:0]  head_flags_q;

  assign seeking      = seek_q || seek;
  assign recovering   = recover_q || recover;
  assign stored       = count_q != 4'd0 && !flush;
  assign found        = stored && head_flags_q[0];
  assign seek_pop     = seeking && stored && !head_flags_q[0];
  assign recover_pop  = recovering && stored && !(started_q && head_flags_q[0]);
  assign last_ends    = started_q || !(false_last_q || false_last);
  assign recover_done = recovering && stored && ((started_q && head_flags_q[0]) || (last_ends && head_flags_q[2]));
  assign push         = accept && store && (!seeking || stored || ref_tuser[0]);
  assign remove       = pop || seek_pop || recover_pop;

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
      recover_q       <= 1'b0;
      started_q       <= 1'b0;
      false_last_q    <= 1'b0;
    end else begin
      ready_q         <= count_next != 4'(DEPTH);
      write_pointer_q <= write_pointer_next;
      read_pointer_q  <= read_pointer_next;
      count_q         <= count_next;
      seek_q          <= store && seeking && !found;
      recover_q       <= store && recovering && !recover_done;
      started_q       <= store && recovering && !recover_done && (started_q || recover_pop);
      false_last_q    <= store && recovering && !recover_done && (false_last_q || false_last);
    end
  end

  assign ref_tready = ready_q;

  // ---------------------------------------------------------------- head distance

  // Observation beats from the next observation beat to the head's beat, or
  // with the buffer empty to the next reference beat, in every state. Each
  // reference beat that leaves the buffer or passes it adds a subcarrier,
  // each observation beat taken removes a beat, and a good pair sets it to
  // zero. Arming compares it against a window that holds the distance of a
  // symbol's own reference first beat and none of a neighbour's.
  //
  // The distance is known from a good pair or a reset of both domains until
  // the observation source idles. A source that idles is on its schedule,
  // and a source that restarts its streams may then have broken the count.
  // A good pair makes it exact. A reset of both domains starts it at zero
  // from whatever lead the reference then has, which the lead limit below
  // keeps inside the window.
  //
  // A core reset alone adds the reference beats that it drops in the buffer
  // and the port slice, and one taken at the port as it starts, so the count
  // stays exact but for the observation beats dropped in the port slice and
  // the input.
  localparam int AHEAD_BEATS  = 23;
  localparam int BEHIND_BEATS = 168;

  logic signed [15:0] distance_q;
  logic signed [16:0] distance_sum;
  logic signed [15:0] distance_next;
  logic        [3:0]  advanced;
  logic               head_ahead_q;
  logic               head_behind_q;
  logic               head_known_q;
  logic               exact_q;
  logic signed [17:0] lead;
  logic signed [17:0] lead_dropped;
  logic signed [15:0] lead_held;

  assign advanced     = ((store && !flush) ? 4'(remove) : count_q) + 4'(accept && !push);
  assign distance_sum = 17'(distance_q) + 17'($signed({1'b0, advanced, 4'd0})) - 17'($signed({1'b0, taken}));

  always_comb begin
    if (aligned) begin
      distance_next = '0;
    end else if (distance_sum > 17'sd32767) begin
      distance_next = 16'sd32767;
    end else if (distance_sum < -17'sd32768) begin
      distance_next = -16'sd32768;
    end else begin
      distance_next = 16'(distance_sum);
    end
  end

  // Lead of the next beat that the reference source will offer, past the
  // buffer and the port slice
  assign lead      = 18'(distance_q) + 18'($signed({1'b0, 4'(count_q) + 4'(slice_count), 4'd0}));
  assign lead_dropped = lead + (slice_dropped ? 18'sd16 : 18'sd0);
  assign lead_held    = (lead_dropped > 18'sd32767) ? 16'sd32767 : 16'(lead_dropped);

  always_ff @(posedge clk) begin
    if (!stream_reset_n) begin
      distance_q    <= '0;
      head_ahead_q  <= 1'b0;
      head_behind_q <= 1'b0;
      head_known_q  <= 1'b1;
      exact_q       <= 1'b0;
    end else if (!reset_n) begin
      distance_q    <= lead_held;
    end else begin
      distance_q    <= distance_next;
      head_ahead_q  <= distance_next > 16'(AHEAD_BEATS);
      head_behind_q <= distance_next < -16'(BEHIND_BEATS);
      head_known_q  <= aligned || (head_known_q && !idle);
      exact_q       <= aligned || exact_q;
    end
  end

  assign head_ahead  = head_ahead_q;
  assign head_behind = head_behind_q;
  assign head_known  = head_known_q;

  // ---------------------------------------------------------------- lead limit

  // While the distance is known, the port slice stops taking reference beats
  // once the lead would pass a limit. Outside a run the reference would
  // otherwise catch up with its schedule while the observation source stays
  // behind its own after a wait for gains, and a reset of both domains would
  // then start the count from a lead that the arming window does not hold.
  // In a run the limit is the buffer and the slice. From a reset of both
  // domains to the next good pair the count starts from an unknown lead, so
  // the reference may gain one subcarrier on it and no more. A beat that the
  // observation waits for is never held, so the limit cannot stall a run.
  localparam int RUN_LEAD_BEATS   = 160;
  localparam int IDLE_LEAD_BEATS  = 96;
  localparam int RESET_LEAD_BEATS = 16;

  logic signed [17:0] lead_limit;
  logic               over_one;
  logic               over_two;

  always_comb begin
    if (!exact_q) begin
      lead_limit = 18'(RESET_LEAD_BEATS);
    end else if (run) begin
      lead_limit = 18'(RUN_LEAD_BEATS);
    end else begin
      lead_limit = 18'(IDLE_LEAD_BEATS);
    end
  end

  assign over_one  = lead > lead_limit - 18'sd16;
  assign over_two  = lead > lead_limit - 18'sd32;
  assign port_hold       = head_known_q && !waiting && over_one;
  assign port_hold_taken = head_known_q && !waiting && over_two;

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
  assign head_valid = count_q != 4'd0 && !(seeking && !head_flags_q[0]) && !recovering;
  assign head_first = head_flags_q[0];
  assign head_dmrs  = head_flags_q[1];
  assign head_last  = head_flags_q[2];
  assign head_data  = head_entry[63:0];

endmodule
