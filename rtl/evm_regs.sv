// ----------------------------------------------------------------------------
// evm_regs.sv
// Register file, events, interrupt and grid holding register
// ----------------------------------------------------------------------------

module evm_regs
  import evm_pkg::*;
(
  input  logic                   hclk,
  input  logic                   reset_n,

  input  logic                   register_read,
  input  logic                   register_write,
  input  logic [2:0]             register_index,
  input  logic [2:0]             write_strobe,
  input  logic [19:0]            write_data,
  output logic [31:0]            read_data,

  input  logic                   grid_start,
  input  logic [11:0]            grid_address,
  output logic                   grid_held,
  input  logic                   grid_read,
  input  logic                   grid_half,
  input  logic                   grid_loaded,
  input  logic [63:0]            grid_word,

  output logic [3:0]             register_yshift,
  output logic [3:0]             register_layer_disable,
  output logic [15:0]            register_corr_threshold,
  output logic [19:0]            register_energy_threshold,
  input  logic                   command_busy,
  input  logic [EVENTS-1:0]      event_set,
  input  logic [CORE_STATUS-1:0] status,
  output logic                   irq
);

  localparam logic [31:0] BLOCK_ID = {24'h4D4556, 8'(LANES)};

  localparam logic [2:0] INDEX_ID               = 3'd0;
  localparam logic [2:0] INDEX_CTRL             = 3'd1;
  localparam logic [2:0] INDEX_CONFIG           = 3'd2;
  localparam logic [2:0] INDEX_CORR_THRESHOLD   = 3'd3;
  localparam logic [2:0] INDEX_ENERGY_THRESHOLD = 3'd4;
  localparam logic [2:0] INDEX_STATUS           = 3'd5;
  localparam logic [2:0] INDEX_EVENTS           = 3'd6;
  localparam logic [2:0] INDEX_IRQ_ENABLE       = 3'd7;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [3:0]  yshift_q;
  logic [3:0]  layer_disable_q;
  logic [15:0] corr_threshold_q;
  logic [19:0] energy_threshold_q;
  logic        write_config;
  logic        write_corr_threshold;
  logic        write_energy_threshold;

  assign write_config           = register_write & (register_index == INDEX_CONFIG);
  assign write_corr_threshold   = register_write & (register_index == INDEX_CORR_THRESHOLD);
  assign write_energy_threshold = register_write & (register_index == INDEX_ENERGY_THRESHOLD);

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      yshift_q           <= 4'd0;
      layer_disable_q    <= 4'd0;
      corr_threshold_q   <= 16'd1;
      energy_threshold_q <= 20'd1;
    end else begin
      if (write_config & write_strobe[0]) begin
        yshift_q        <= write_data[3:0];
        layer_disable_q <= write_data[7:4];
      end
      if (write_corr_threshold & write_strobe[0]) begin
        corr_threshold_q[7:0] <= write_data[7:0];
      end
      if (write_corr_threshold & write_strobe[1]) begin
        corr_threshold_q[15:8] <= write_data[15:8];
      end
      if (write_energy_threshold & write_strobe[0]) begin
        energy_threshold_q[7:0] <= write_data[7:0];
      end
      if (write_energy_threshold & write_strobe[1]) begin
        energy_threshold_q[15:8] <= write_data[15:8];
      end
      if (write_energy_threshold & write_strobe[2]) begin
        energy_threshold_q[19:16] <= write_data[19:16];
      end
    end
  end

  assign register_yshift           = yshift_q;
  assign register_layer_disable    = layer_disable_q;
  assign register_corr_threshold   = corr_threshold_q;
  assign register_energy_threshold = energy_threshold_q;

  // --------------------------------------------------------------------------
  // Events and interrupt
  // --------------------------------------------------------------------------

  logic [EVENTS-1:0] events_q;
  logic [EVENTS-1:0] irq_enable_q;
  logic [EVENTS-1:0] events_clear;
  logic [EVENTS-1:0] events_next;
  logic [EVENTS-1:0] irq_enable_next;
  logic              write_events;
  logic              write_irq_enable;
  logic              irq_q;

  assign write_events     = register_write & (register_index == INDEX_EVENTS) & write_strobe[0];
  assign write_irq_enable = register_write & (register_index == INDEX_IRQ_ENABLE) & write_strobe[0];

  // The set term comes after the clear, so that an event in the cycle of
  // the clearing write stays set.
  assign events_clear    = {EVENTS{write_events}} & write_data[EVENTS-1:0];
  assign events_next     = (events_q & ~events_clear) | event_set;
  assign irq_enable_next = write_irq_enable ? write_data[EVENTS-1:0] : irq_enable_q;

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      events_q     <= '0;
      irq_enable_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      events_q     <= events_next;
      irq_enable_q <= irq_enable_next;
      irq_q        <= |(events_next & irq_enable_next);
    end
  end

  assign irq = irq_q;

  // --------------------------------------------------------------------------
  // Grid holding register
  // --------------------------------------------------------------------------

  logic        held_valid_q;
  logic [10:0] held_word_q;

  // The high half is served from the holding register only when the low
  // half of the same word was the last grid read.
  assign grid_held = held_valid_q & grid_address[0] & (held_word_q == grid_address[11:1]);

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      held_valid_q <= 1'b0;
    end else if (grid_start) begin
      held_valid_q <= 1'b0;
    end else if (grid_loaded & !grid_half) begin
      held_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (grid_start) begin
      held_word_q <= grid_address[11:1];
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] register_value;
  logic [31:0] grid_value;

  always_comb begin
    case (register_index)
      INDEX_ID:               register_value = BLOCK_ID;
      INDEX_CTRL:             register_value = 32'd0;
      INDEX_CONFIG:           register_value = {24'd0, layer_disable_q, yshift_q};
      INDEX_CORR_THRESHOLD:   register_value = {16'd0, corr_threshold_q};
      INDEX_ENERGY_THRESHOLD: register_value = {12'd0, energy_threshold_q};
      INDEX_STATUS:           register_value = {{(31-CORE_STATUS){1'b0}}, command_busy, status};
      INDEX_EVENTS:           register_value = {{(32-EVENTS){1'b0}}, events_q};
      INDEX_IRQ_ENABLE:       register_value = {{(32-EVENTS){1'b0}}, irq_enable_q};
    endcase
  end

  assign grid_value = grid_half ? grid_word[63:32] : grid_word[31:0];
  assign read_data  = register_read ? register_value : ({32{grid_read}} & grid_value);

endmodule
