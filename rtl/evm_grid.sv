// ----------------------------------------------------------------------------
// evm_grid.sv
// Grid macros with arbitration, clear and host reads
// ----------------------------------------------------------------------------

module evm_grid (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         clear_start,
  output logic         clear_busy,
  output logic         event_clear_done,

  input  logic [3:0]   estimate_write,
  input  logic [3:0]   estimate_write_enable,
  input  logic [7:0]   estimate_write_rb,
  input  logic [63:0]  estimate_write_data,
  input  logic         estimate_read,
  input  logic [7:0]   estimate_read_rb,
  output logic [255:0] estimate_read_data,

  input  logic [3:0]   sum_read,
  input  logic [3:0]   sum_write,
  input  logic [3:0]   sum_write_enable,
  input  logic [7:0]   sum_rb,
  input  logic [63:0]  sum_write_data,
  output logic [255:0] sum_read_data,

  input  logic         grid_read_request,
  input  logic [2:0]   grid_read_select,
  input  logic [7:0]   grid_read_rb,
  output logic         grid_read_done,
  output logic [63:0]  grid_read_data
);

  logic            gated_clk;
  logic            gate_enable;

  logic            clearing_q;
  logic [7:0]      clear_rb_q;
  logic            clear_done_q;
  logic            clear_last;

  logic            host_pending_q;
  logic [2:0]      host_select_q;
  logic [7:0]      host_rb_q;
  logic            host_done_q;
  logic            host_issue;

  // Macro index: estimate grid of layer L at L, sum grid of layer L at 4 + L
  logic [7:0]       datapath_access;
  logic [7:0]       host_access;
  logic [7:0]       macro_enable;
  logic [7:0]       macro_write;
  logic [7:0][7:0]  macro_rb;
  logic [63:0]      estimate_data;
  logic [63:0]      sum_data;
  logic [7:0][63:0] macro_read_data;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign gate_enable = ~reset_n
                     | clear_start
                     | clearing_q
                     | clear_done_q
                     | grid_read_request
                     | host_pending_q
                     | host_done_q
                     | (datapath_access != 8'd0);

  evm_clock_gate u_grid_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Clear
  // --------------------------------------------------------------------------

  assign clear_last = clearing_q & (clear_rb_q == 8'hFF);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      clearing_q   <= 1'b0;
      clear_rb_q   <= 8'd0;
      clear_done_q <= 1'b0;
    end else begin
      clearing_q   <= clear_start | (clearing_q & ~clear_last);
      clear_done_q <= clear_last;
      if (clearing_q) begin
        clear_rb_q <= clear_rb_q + 8'd1;
      end
    end
  end

  assign clear_busy       = clearing_q;
  assign event_clear_done = clear_done_q;

  // --------------------------------------------------------------------------
  // Host reads
  // --------------------------------------------------------------------------

  // A host read takes a cycle in which neither the clear nor the datapath
  // uses the addressed macro
  assign host_issue  = host_pending_q & ~clearing_q & ~datapath_access[host_select_q];
  assign host_access = host_issue ? 8'(1 << host_select_q) : 8'd0;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      host_pending_q <= 1'b0;
      host_done_q    <= 1'b0;
    end else begin
      host_pending_q <= grid_read_request | (host_pending_q & ~host_issue);
      host_done_q    <= host_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (grid_read_request) begin
      host_select_q <= grid_read_select;
      host_rb_q     <= grid_read_rb;
    end
  end

  assign grid_read_done = host_done_q;
  assign grid_read_data = macro_read_data[host_select_q];

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // A disabled layer loses only its write enable. Its macro still sees the
  // access with its address, so read data and host arbitration are the same
  // as with the layer on.
  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      datapath_access[layer]   = estimate_write[layer] | estimate_read;
      datapath_access[4+layer] = sum_read[layer] | sum_write[layer];
      macro_write[layer]       = clearing_q | estimate_write_enable[layer];
      macro_write[4+layer]     = clearing_q | sum_write_enable[layer];

      if (clearing_q) begin
        macro_rb[layer] = clear_rb_q;
      end else if (estimate_write[layer]) begin
        macro_rb[layer] = estimate_write_rb;
      end else if (estimate_read) begin
        macro_rb[layer] = estimate_read_rb;
      end else begin
        macro_rb[layer] = host_rb_q;
      end

      if (clearing_q) begin
        macro_rb[4+layer] = clear_rb_q;
      end else if (datapath_access[4+layer]) begin
        macro_rb[4+layer] = sum_rb;
      end else begin
        macro_rb[4+layer] = host_rb_q;
      end
    end
  end

  assign macro_enable  = {8{clearing_q}} | datapath_access | host_access;
  assign estimate_data = clearing_q ? 64'd0 : estimate_write_data;
  assign sum_data      = clearing_q ? 64'd0 : sum_write_data;

  assign estimate_read_data = macro_read_data[3:0];
  assign sum_read_data      = macro_read_data[7:4];

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  evm_sram_256x64 u_grid_est_l0 (
    .clk          (gated_clk),
    .enable       (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_rb[0]),
    .write_data   (estimate_data),
    .read_data    (macro_read_data[0])
  );

  evm_sram_256x64 u_grid_est_l1 (
    .clk          (gated_clk),
    .enable       (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_rb[1]),
    .write_data   (estimate_data),
    .read_data    (macro_read_data[1])
  );

  evm_sram_256x64 u_grid_est_l2 (
    .clk          (gated_clk),
    .enable       (macro_enable[2]),
    .write_enable (macro_write[2]),
    .address      (macro_rb[2]),
    .write_data   (estimate_data),
    .read_data    (macro_read_data[2])
  );

  evm_sram_256x64 u_grid_est_l3 (
    .clk          (gated_clk),
    .enable       (macro_enable[3]),
    .write_enable (macro_write[3]),
    .address      (macro_rb[3]),
    .write_data   (estimate_data),
    .read_data    (macro_read_data[3])
  );

  evm_sram_256x64 u_grid_sum_l0 (
    .clk          (gated_clk),
    .enable       (macro_enable[4]),
    .write_enable (macro_write[4]),
    .address      (macro_rb[4]),
    .write_data   (sum_data),
    .read_data    (macro_read_data[4])
  );

  evm_sram_256x64 u_grid_sum_l1 (
    .clk          (gated_clk),
    .enable       (macro_enable[5]),
    .write_enable (macro_write[5]),
    .address      (macro_rb[5]),
    .write_data   (sum_data),
    .read_data    (macro_read_data[5])
  );

  evm_sram_256x64 u_grid_sum_l2 (
    .clk          (gated_clk),
    .enable       (macro_enable[6]),
    .write_enable (macro_write[6]),
    .address      (macro_rb[6]),
    .write_data   (sum_data),
    .read_data    (macro_read_data[6])
  );

  evm_sram_256x64 u_grid_sum_l3 (
    .clk          (gated_clk),
    .enable       (macro_enable[7]),
    .write_enable (macro_write[7]),
    .address      (macro_rb[7]),
    .write_data   (sum_data),
    .read_data    (macro_read_data[7])
  );

endmodule
