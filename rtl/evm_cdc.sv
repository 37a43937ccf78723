// ----------------------------------------------------------------------------
// evm_cdc.sv
// Command, event and grid-read handshakes, status synchronizers
// ----------------------------------------------------------------------------

module evm_cdc
  import evm_pkg::*;
(
  input  logic                   hclk,
  input  logic                   fabric_reset_n,
  input  logic                   command_valid,
  input  logic [3:0]             command,
  output logic                   command_busy,
  input  logic [3:0]             register_yshift,
  input  logic [3:0]             register_layer_disable,
  input  logic [15:0]            register_corr_threshold,
  input  logic [19:0]            register_energy_threshold,
  input  logic                   grid_fetch,
  input  logic [10:0]            grid_fetch_address,
  output logic                   grid_done,
  output logic [63:0]            grid_word,
  output logic [EVENTS-1:0]      event_set,
  output logic [CORE_STATUS-1:0] status,

  input  logic                   clk,
  input  logic                   core_reset_n,
  input  logic                   grid_reset_n,
  output logic                   command_arm,
  output logic                   command_disarm,
  output logic                   command_clear,
  output logic                   command_swap,
  output logic [3:0]             config_yshift,
  output logic [3:0]             config_layer_disable,
  output logic [15:0]            config_corr_threshold,
  output logic [19:0]            config_energy_threshold,
  output logic                   grid_read_request,
  output logic [2:0]             grid_read_select,
  output logic [7:0]             grid_read_rb,
  input  logic                   grid_read_done,
  input  logic [63:0]            grid_read_data,
  input  logic [EVENTS-1:0]      core_events,
  input  logic [CORE_STATUS-1:0] core_status
);

  // --------------------------------------------------------------------------
  // Commands, fabric to core
  // --------------------------------------------------------------------------

  logic        command_request_q;
  logic [3:0]  command_hold_q;
  logic [3:0]  yshift_hold_q;
  logic [3:0]  layer_disable_hold_q;
  logic [15:0] corr_threshold_hold_q;
  logic [19:0] energy_threshold_hold_q;
  logic        command_ack;
  logic        command_request;
  logic        command_seen_q;
  logic        command_edge;
  logic [3:0]  command_taken_q;
  logic [3:0]  command_pulse_q;
  logic [3:0]  config_yshift_q;
  logic [3:0]  config_layer_disable_q;
  logic [15:0] config_corr_threshold_q;
  logic [19:0] config_energy_threshold_q;

  // Sender
  always_ff @(posedge hclk) begin
    if (!fabric_reset_n) begin
      command_request_q <= 1'b0;
    end else if (command_valid) begin
      command_request_q <= !command_request_q;
    end
  end

  // The configuration is copied only with ARM, so that register writes
  // during the handshake cannot reach the core copy.
  always_ff @(posedge hclk) begin
    if (command_valid) begin
      command_hold_q <= command;
    end
    if (command_valid & command[0]) begin
      yshift_hold_q           <= register_yshift;
      layer_disable_hold_q    <= register_layer_disable;
      corr_threshold_hold_q   <= register_corr_threshold;
      energy_threshold_hold_q <= register_energy_threshold;
    end
  end

  evm_sync u_command_ack_sync (
    .clk     (hclk),
    .reset_n (fabric_reset_n),
    .d       (command_seen_q),
    .q       (command_ack)
  );

  assign command_busy = command_request_q ^ command_ack;

  // Receiver
  evm_sync u_command_request_sync (
    .clk     (clk),
    .reset_n (core_reset_n),
    .d       (command_request_q),
    .q       (command_request)
  );

  assign command_edge = command_request ^ command_seen_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command_seen_q  <= 1'b0;
      command_taken_q <= '0;
      command_pulse_q <= '0;
    end else begin
      command_seen_q  <= command_request;
      command_taken_q <= {4{command_edge}} & command_hold_q;
      command_pulse_q <= command_taken_q;
    end
  end

  // The core copy has no reset, because it must outlive a fabric reset
  // while the core is armed.
  always_ff @(posedge clk) begin
    if (command_edge & command_hold_q[0]) begin
      config_yshift_q           <= yshift_hold_q;
      config_layer_disable_q    <= layer_disable_hold_q;
      config_corr_threshold_q   <= corr_threshold_hold_q;
      config_energy_threshold_q <= energy_threshold_hold_q;
    end
  end

  assign command_arm             = command_pulse_q[0];
  assign command_disarm          = command_pulse_q[1];
  assign command_clear           = command_pulse_q[2];
  assign command_swap            = command_pulse_q[3];
  assign config_yshift           = config_yshift_q;
  assign config_layer_disable    = config_layer_disable_q;
  assign config_corr_threshold   = config_corr_threshold_q;
  assign config_energy_threshold = config_energy_threshold_q;

  // --------------------------------------------------------------------------
  // Events, core to fabric
  // --------------------------------------------------------------------------

  logic [EVENTS-1:0] event_pending_q;
  logic [EVENTS-1:0] event_hold_q;
  logic              event_request_q;
  logic              event_ack;
  logic              event_send;
  logic              event_request;
  logic              event_seen_q;
  logic              event_edge;

  // Sender
  evm_sync u_event_ack_sync (
    .clk     (clk),
    .reset_n (core_reset_n),
    .d       (event_seen_q),
    .q       (event_ack)
  );

  assign event_send = (event_request_q == event_ack) & (|event_pending_q);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      event_request_q <= 1'b0;
      event_pending_q <= '0;
    end else if (event_send) begin
      event_request_q <= !event_request_q;
      event_pending_q <= core_events;
    end else begin
      event_pending_q <= event_pending_q | core_events;
    end
  end

  always_ff @(posedge clk) begin
    if (event_send) begin
      event_hold_q <= event_pending_q;
    end
  end

  // Receiver
  evm_sync u_event_request_sync (
    .clk     (hclk),
    .reset_n (fabric_reset_n),
    .d       (event_request_q),
    .q       (event_request)
  );

  always_ff @(posedge hclk) begin
    if (!fabric_reset_n) begin
      event_seen_q <= 1'b0;
    end else begin
      event_seen_q <= event_request;
    end
  end

  assign event_edge = event_request ^ event_seen_q;
  assign event_set  = {EVENTS{event_edge}} & event_hold_q;

  // --------------------------------------------------------------------------
  // Grid reads, fabric to core and back
  // --------------------------------------------------------------------------

  logic        grid_request_q;
  logic [10:0] grid_address_hold_q;
  logic        grid_ack;
  logic        grid_ack_seen_q;
  logic [63:0] grid_word_q;
  logic        grid_request;
  logic        grid_request_seen_q;
  logic        grid_request_edge;
  logic        grid_waiting_q;
  logic        grid_issued_q;
  logic        grid_busy_q;
  logic        grid_issue;
  logic        grid_answer;
  logic        grid_read_request_q;
  logic        grid_ack_q;
  logic [2:0]  grid_read_select_q;
  logic [7:0]  grid_read_rb_q;
  logic [63:0] grid_data_q;

  // Fabric side
  always_ff @(posedge hclk) begin
    if (!fabric_reset_n) begin
      grid_request_q  <= 1'b0;
      grid_ack_seen_q <= 1'b0;
    end else begin
      grid_request_q  <= grid_request_q ^ grid_fetch;
      grid_ack_seen_q <= grid_ack;
    end
  end

  always_ff @(posedge hclk) begin
    if (grid_fetch) begin
      grid_address_hold_q <= grid_fetch_address;
    end
    if (grid_done) begin
      grid_word_q <= grid_data_q;
    end
  end

  evm_sync u_grid_ack_sync (
    .clk     (hclk),
    .reset_n (fabric_reset_n),
    .d       (grid_ack_q),
    .q       (grid_ack)
  );

  assign grid_done = grid_ack ^ grid_ack_seen_q;
  assign grid_word = grid_word_q;

  // Core side
  evm_sync u_grid_request_sync (
    .clk     (clk),
    .reset_n (core_reset_n),
    .d       (grid_request_q),
    .q       (grid_request)
  );

  assign grid_request_edge = grid_request ^ grid_request_seen_q;

  // A read abandoned by a fabric reset can still be in the grid store when
  // the next request arrives. grid_busy_q follows the store on the core
  // reset alone, so the next request waits for that answer, which is then
  // dropped because grid_issued_q was cleared with the handshake.
  assign grid_issue  = (grid_request_edge | grid_waiting_q) & !grid_busy_q;
  assign grid_answer = grid_read_done & grid_issued_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      grid_request_seen_q <= 1'b0;
      grid_waiting_q      <= 1'b0;
      grid_issued_q       <= 1'b0;
      grid_ack_q          <= 1'b0;
    end else begin
      grid_request_seen_q <= grid_request;
      grid_waiting_q      <= (grid_request_edge | grid_waiting_q) & grid_busy_q;
      grid_issued_q       <= grid_issue | (grid_issued_q & !grid_read_done);
      grid_ack_q          <= grid_ack_q ^ grid_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (!grid_reset_n) begin
      grid_read_request_q <= 1'b0;
      grid_busy_q         <= 1'b0;
    end else begin
      grid_read_request_q <= grid_issue;
      grid_busy_q         <= grid_issue | (grid_busy_q & !grid_read_done);
    end
  end

  always_ff @(posedge clk) begin
    if (grid_issue) begin
      grid_read_select_q <= grid_address_hold_q[10:8];
      grid_read_rb_q     <= grid_address_hold_q[7:0];
    end
    if (grid_answer) begin
      grid_data_q <= grid_read_data;
    end
  end

  assign grid_read_request = grid_read_request_q;
  assign grid_read_select  = grid_read_select_q;
  assign grid_read_rb      = grid_read_rb_q;

  // --------------------------------------------------------------------------
  // Status, core to fabric
  // --------------------------------------------------------------------------

  evm_sync #(.WIDTH(CORE_STATUS)) u_status_sync (
    .clk     (hclk),
    .reset_n (fabric_reset_n),
    .d       (core_status),
    .q       (status)
  );

endmodule
