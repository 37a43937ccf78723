// ----------------------------------------------------------------------------
// mottramite_evm.sv
// Beam-domain EVM analyzer, top level
// ----------------------------------------------------------------------------

module mottramite_evm (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Observation stream
  input  logic         obs_tvalid,
  output logic         obs_tready,
  input  logic [31:0]  obs_tdata,
  input  logic         obs_tlast,
  input  logic [1:0]   obs_tuser,

  // Reference stream
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [63:0]  ref_tdata,
  input  logic         ref_tlast,
  input  logic [1:0]   ref_tuser,

  // Weight stream
  input  logic         wgt_tvalid,
  output logic         wgt_tready,
  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tlast,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  // Scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic fabric_reset_n;
  logic core_reset_in_fabric_n;
  logic fabric_reset_in_core_n;
  logic core_handshake_reset_n;
  logic fabric_handshake_reset_n;
  logic stream_reset_n;
  logic core_in_reset;
  logic host_reset;

  evm_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  evm_reset_sync u_fabric_reset_sync (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .reset_out_n (fabric_reset_n)
  );

  evm_reset_sync u_core_reset_in_fabric (
    .clk         (hclk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_in_fabric_n)
  );

  evm_reset_sync u_fabric_reset_in_core (
    .clk         (clk),
    .reset_in_n  (hresetn),
    .reset_out_n (fabric_reset_in_core_n)
  );

  // Handshake registers of both domains are held while either domain is in reset
  assign core_handshake_reset_n   = core_reset_n & fabric_reset_in_core_n;
  assign fabric_handshake_reset_n = fabric_reset_n & core_reset_in_fabric_n;

  // The reference distance outlives a core reset alone, because the sources
  // keep their offset through it
  assign stream_reset_n = core_reset_n | fabric_reset_in_core_n;

  // Logic that samples the other domain's reset, and is not reset by it,
  // sees it only through a synchronizer of its own clock, because the
  // assertion is asynchronous.
  evm_sync u_core_in_reset_sync (
    .clk     (hclk),
    .reset_n (fabric_reset_n),
    .d       (!core_reset_in_fabric_n),
    .q       (core_in_reset)
  );

  evm_sync u_host_reset_sync (
    .clk     (clk),
    .reset_n (core_reset_n),
    .d       (!fabric_reset_in_core_n),
    .q       (host_reset)
  );

  // --------------------------------------------------------------------------
  // Host interface
  // --------------------------------------------------------------------------

  // Fabric side
  logic                            register_read;
  logic                            register_write;
  logic [2:0]                      register_index;
  logic [2:0]                      write_strobe;
  logic [19:0]                     write_data;
  logic [31:0]                     read_data;
  logic                            grid_start;
  logic [11:0]                     grid_address;
  logic                            grid_held;
  logic                            grid_read;
  logic                            grid_half;
  logic                            grid_fetch;
  logic                            grid_loaded;
  logic                            grid_done;
  logic [63:0]                     grid_word;
  logic                            command_valid;
  logic [3:0]                      command;
  logic                            command_busy;
  logic [3:0]                      register_yshift;
  logic [3:0]                      register_layer_disable;
  logic [15:0]                     register_corr_threshold;
  logic [19:0]                     register_energy_threshold;
  logic [evm_pkg::EVENTS-1:0]      event_set;
  logic [evm_pkg::CORE_STATUS-1:0] status;

  // Core side
  logic                            command_arm;
  logic                            command_disarm;
  logic                            command_clear;
  logic                            command_swap;
  logic [3:0]                      config_yshift;
  logic [3:0]                      config_layer_disable;
  logic [15:0]                     config_corr_threshold;
  logic [19:0]                     config_energy_threshold;
  logic                            grid_read_request;
  logic [2:0]                      grid_read_select;
  logic [7:0]                      grid_read_rb;
  logic                            grid_read_done;
  logic [63:0]                     grid_read_data;
  logic [evm_pkg::EVENTS-1:0]      core_events;
  logic [evm_pkg::CORE_STATUS-1:0] core_status;

  // ahb_hburst and ahb_hprot are not used
  evm_ahb u_ahb (
    .hclk           (hclk),
    .reset_n        (fabric_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .register_read  (register_read),
    .register_write (register_write),
    .register_index (register_index),
    .write_strobe   (write_strobe),
    .write_data     (write_data),
    .read_data      (read_data),
    .grid_start     (grid_start),
    .grid_address   (grid_address),
    .grid_held      (grid_held),
    .grid_read      (grid_read),
    .grid_half      (grid_half),
    .grid_fetch     (grid_fetch),
    .grid_loaded    (grid_loaded),
    .grid_done      (grid_done),
    .core_in_reset  (core_in_reset),
    .command_valid  (command_valid),
    .command        (command),
    .command_busy   (command_busy)
  );

  evm_regs u_regs (
    .hclk                      (hclk),
    .reset_n                   (fabric_reset_n),
    .register_read             (register_read),
    .register_write            (register_write),
    .register_index            (register_index),
    .write_strobe              (write_strobe),
    .write_data                (write_data),
    .read_data                 (read_data),
    .grid_start                (grid_start),
    .grid_address              (grid_address),
    .grid_held                 (grid_held),
    .grid_read                 (grid_read),
    .grid_half                 (grid_half),
    .grid_loaded               (grid_loaded),
    .grid_word                 (grid_word),
    .register_yshift           (register_yshift),
    .register_layer_disable    (register_layer_disable),
    .register_corr_threshold   (register_corr_threshold),
    .register_energy_threshold (register_energy_threshold),
    .command_busy              (command_busy),
    .event_set                 (event_set),
    .status                    (status),
    .irq                       (irq)
  );

  evm_cdc u_cdc (
    .hclk                      (hclk),
    .fabric_reset_n            (fabric_handshake_reset_n),
    .command_valid             (command_valid),
    .command                   (command),
    .command_busy              (command_busy),
    .register_yshift           (register_yshift),
    .register_layer_disable    (register_layer_disable),
    .register_corr_threshold   (register_corr_threshold),
    .register_energy_threshold (register_energy_threshold),
    .grid_fetch                (grid_fetch),
    .grid_fetch_address        (grid_address[11:1]),
    .grid_done                 (grid_done),
    .grid_word                 (grid_word),
    .event_set                 (event_set),
    .status                    (status),
    .clk                       (clk),
    .core_reset_n              (core_handshake_reset_n),
    .grid_reset_n              (core_reset_n),
    .command_arm               (command_arm),
    .command_disarm            (command_disarm),
    .command_clear             (command_clear),
    .command_swap              (command_swap),
    .config_yshift             (config_yshift),
    .config_layer_disable      (config_layer_disable),
    .config_corr_threshold     (config_corr_threshold),
    .config_energy_threshold   (config_energy_threshold),
    .grid_read_request         (grid_read_request),
    .grid_read_select          (grid_read_select),
    .grid_read_rb              (grid_read_rb),
    .grid_read_done            (grid_read_done),
    .grid_read_data            (grid_read_data),
    .core_events               (core_events),
    .core_status               (core_status)
  );

  // --------------------------------------------------------------------------
  // Datapath clocks
  // --------------------------------------------------------------------------

  logic       datapath_enable;
  logic       gate_enable;
  logic       staging_clk;
  logic [3:0] lane_clk;
  logic       equalizer_clk;
  logic       chest_clk;
  logic       divider_clk;
  logic       error_clk;

  assign gate_enable = datapath_enable || !core_reset_n;

  evm_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  evm_clock_gate u_lane0_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[0])
  );

  evm_clock_gate u_lane1_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[1])
  );

  evm_clock_gate u_lane2_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[2])
  );

  evm_clock_gate u_lane3_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[3])
  );

  evm_clock_gate u_equalizer_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (equalizer_clk)
  );

  evm_clock_gate u_chest_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (chest_clk)
  );

  evm_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  evm_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  // Input register and position
  logic         run;
  logic         observe;
  logic         hold;
  logic         kill;
  logic         enter;
  logic         observation_taken;
  logic         observation_idle;
  logic         discarded;
  logic         head_first;
  logic         head_dmrs;
  logic         head_last;
  logic         beat_valid;
  logic [23:0]  beat_sample;
  logic         beat_first;
  logic         beat_dmrs;
  logic         beat_last;
  logic         beat_error;
  logic         beat_last_antenna;
  logic         position_start;
  logic         position_last_antenna;
  logic         position_symbol_end;
  logic [3:0]   next_antenna;
  logic [5:0]   next_group;
  logic         next_start;
  logic         subcarrier_first;
  logic         symbol_dmrs;
  logic         gains_valid;
  logic         front_busy;

  // Sample station
  logic         station_valid;
  logic [23:0]  station_sample;
  logic [3:0]   station_antenna;

  // Reference buffer
  logic         reference_store;
  logic         reference_seek;
  logic         reference_recover;
  logic         reference_false_last;
  logic         reference_aligned;
  logic         reference_ahead;
  logic         reference_behind;
  logic         reference_known;
  logic         reference_flush;
  logic         reference_pop;
  logic         reference_wait;
  logic         reference_in_symbol;
  logic         reference_valid;
  logic         reference_first;
  logic         reference_dmrs;
  logic         reference_last;
  logic [63:0]  reference_data;

  // Weight sets
  logic         read_armed;
  logic         read_set;
  logic         idle_set;
  logic         swap_ready;
  logic         swap_request_next;
  logic         swap_done;
  logic [7:0]   read_address;
  logic [3:0]   read_enable;
  logic [1:0]   station_load;
  logic         station_set;
  logic         station_dual;
  logic         station_select;
  logic         weights_loaded;
  logic         event_load_error;
  logic         weight_write_valid;
  logic         weight_write_bank;
  logic [7:0]   weight_write_address;
  logic [255:0] weight_write_data;
  logic [3:0][1:0][63:0] weight_word;

  // Hand-off to the back end
  logic         handoff_valid;
  logic [143:0] handoff_ys;
  logic [63:0]  handoff_x;
  logic         handoff_dmrs;
  logic [7:0]   handoff_rb;
  logic         handoff_rb_first;
  logic         handoff_rb_last;
  logic         handoff_symbol_last;
  logic         handoff_count;
  logic         prefetch_valid;
  logic [7:0]   prefetch_rb;
  logic [3:0]   core_yshift;
  logic [3:0]   core_layer_disable;
  logic [15:0]  core_corr_threshold;
  logic [19:0]  core_energy_threshold;
  logic         clear_start;

  // Back end to control
  logic         gains_pending;
  logic         back_end_busy;
  logic         clear_busy;
  logic         event_clear_done;
  logic         event_saturated;
  logic         saturated_enable;
  logic         event_rb_invalid;

  // --------------------------------------------------------------------------
  // Port register slices
  // --------------------------------------------------------------------------

  // The observation and reference streams land in a register slice next to
  // their pins, so that no port drives a wide fan-out or a wire across the
  // core. The weight loader registers its port itself.
  logic         obs_valid;
  logic         obs_ready;
  logic [23:0]  obs_sample;
  logic         obs_last;
  logic [1:0]   obs_flags;

  evm_stream_slice #(.WIDTH(27)) u_obs_slice (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (obs_tvalid),
    .in_ready   (obs_tready),
    .in_data    ({obs_tlast, obs_tuser, obs_tdata[23:0]}),
    .hold       (1'b0),
    .hold_taken (1'b0),
    .out_valid  (obs_valid),
    .out_ready  (obs_ready),
    .out_data   ({obs_last, obs_flags, obs_sample}),
    .count      (),
    .dropped    ()
  );

  logic         ref_valid;
  logic         ref_ready;
  logic [63:0]  ref_data;
  logic         ref_last;
  logic [1:0]   ref_flags;
  logic         ref_hold;
  logic         ref_hold_taken;
  logic [1:0]   ref_slice_count;
  logic         ref_slice_dropped;

  evm_stream_slice #(.WIDTH(67)) u_ref_slice (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (ref_tvalid),
    .in_ready   (ref_tready),
    .in_data    ({ref_tlast, ref_tuser, ref_tdata}),
    .hold       (ref_hold),
    .hold_taken (ref_hold_taken),
    .out_valid  (ref_valid),
    .out_ready  (ref_ready),
    .out_data   ({ref_last, ref_flags, ref_data}),
    .count      (ref_slice_count),
    .dropped    (ref_slice_dropped)
  );

  evm_obs_in u_obs_in (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .obs_tvalid           (obs_valid),
    .obs_tready           (obs_ready),
    .obs_tdata            ({8'd0, obs_sample}),
    .obs_tlast            (obs_last),
    .obs_tuser            (obs_flags),
    .run                  (run),
    .observe              (observe),
    .hold                 (hold),
    .position_start       (position_start),
    .position_symbol_end  (position_symbol_end),
    .enter                (enter),
    .discarded            (discarded),
    .taken                (observation_taken),
    .idle                 (observation_idle),
    .head_first           (head_first),
    .head_dmrs            (head_dmrs),
    .head_last            (head_last),
    .beat_valid           (beat_valid),
    .beat_sample          (beat_sample),
    .beat_first           (beat_first),
    .beat_dmrs            (beat_dmrs),
    .beat_last            (beat_last),
    .beat_error           (beat_error)
  );

  evm_staging u_staging (
    .clk                   (staging_clk),
    .reset_n               (core_reset_n),
    .run                   (run),
    .kill                  (kill),
    .gains_valid           (gains_valid),
    .enter                 (enter),
    .head_first            (head_first),
    .head_dmrs             (head_dmrs),
    .head_last             (head_last),
    .beat_valid            (beat_valid),
    .beat_sample           (beat_sample),
    .beat_last             (beat_last),
    .reference_data        (reference_data),
    .position_start        (position_start),
    .position_last_antenna (position_last_antenna),
    .position_symbol_end   (position_symbol_end),
    .next_antenna          (next_antenna),
    .next_group            (next_group),
    .next_start            (next_start),
    .beat_last_antenna     (beat_last_antenna),
    .subcarrier_first      (subcarrier_first),
    .symbol_dmrs           (symbol_dmrs),
    .station_valid         (station_valid),
    .station_sample        (station_sample),
    .station_antenna       (station_antenna),
    .handoff_valid         (handoff_valid),
    .handoff_x             (handoff_x),
    .handoff_dmrs          (handoff_dmrs),
    .handoff_rb            (handoff_rb),
    .handoff_rb_first      (handoff_rb_first),
    .handoff_rb_last       (handoff_rb_last),
    .handoff_symbol_last   (handoff_symbol_last),
    .handoff_count         (handoff_count),
    .prefetch_valid        (prefetch_valid),
    .prefetch_rb           (prefetch_rb),
    .busy                  (front_busy)
  );

  evm_wgt_addr u_wgt_addr (
    .clk          (staging_clk),
    .reset_n      (core_reset_n),
    .read_armed   (read_armed),
    .read_set     (read_set),
    .swap_ready   (swap_ready),
    .next_antenna (next_antenna),
    .next_group   (next_group),
    .next_start   (next_start),
    .read_address (read_address),
    .read_enable  (read_enable),
    .station_load (station_load),
    .station_set  (station_set),
    .station_dual (station_dual)
  );

  evm_wgt_store u_wgt_store (
    .clk            (clk),
    .lane_enable    (gate_enable),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .read_address   (read_address),
    .read_enable    (read_enable),
    .station_load   (station_load),
    .station_select (station_select),
    .write_valid    (weight_write_valid),
    .write_set      (idle_set),
    .write_bank     (weight_write_bank),
    .write_address  (weight_write_address),
    .write_data     (weight_write_data),
    .weight_word    (weight_word)
  );

  evm_wgt_load u_wgt_load (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .wgt_tvalid        (wgt_tvalid),
    .wgt_tready        (wgt_tready),
    .wgt_tdata         (wgt_tdata),
    .wgt_tlast         (wgt_tlast),
    .swap_request_next (swap_request_next),
    .swap_done         (swap_done),
    .loaded            (weights_loaded),
    .event_load_error  (event_load_error),
    .write_valid       (weight_write_valid),
    .write_bank        (weight_write_bank),
    .write_address     (weight_write_address),
    .write_data        (weight_write_data)
  );

  // Lane L serves layer L
  for (genvar lane = 0; lane < evm_pkg::LANES; lane++) begin : g_lane
    evm_lane u_lane (
      .clk             (lane_clk[lane]),
      .reset_n         (core_reset_n),
      .kill            (kill),
      .station_valid   (station_valid),
      .station_sample  (station_sample),
      .station_antenna (station_antenna),
      .weight_bank0    (weight_word[lane][0]),
      .weight_bank1    (weight_word[lane][1]),
      .yshift          (core_yshift),
      .ys              (handoff_ys[36*lane +: 36])
    );
  end

  evm_ref_fifo u_ref_fifo (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .stream_reset_n  (stream_reset_n),
    .scan_en         (scan_en),
    .ref_tvalid      (ref_valid),
    .ref_tready      (ref_ready),
    .ref_tdata       (ref_data),
    .ref_tlast       (ref_last),
    .ref_tuser       (ref_flags),
    .store           (reference_store),
    .seek            (reference_seek),
    .recover         (reference_recover),
    .false_last      (reference_false_last),
    .flush           (reference_flush),
    .pop             (reference_pop),
    .aligned         (reference_aligned),
    .taken           (observation_taken),
    .idle            (observation_idle),
    .run             (run),
    .waiting         (reference_wait),
    .slice_count     (ref_slice_count),
    .slice_dropped   (ref_slice_dropped),
    .port_hold       (ref_hold),
    .port_hold_taken (ref_hold_taken),
    .in_symbol       (reference_in_symbol),
    .head_valid      (reference_valid),
    .head_first      (reference_first),
    .head_dmrs       (reference_dmrs),
    .head_last       (reference_last),
    .head_ahead      (reference_ahead),
    .head_behind     (reference_behind),
    .head_known      (reference_known),
    .head_data       (reference_data)
  );

  evm_ctrl u_ctrl (
    .clk                     (clk),
    .reset_n                 (core_reset_n),
    .command_arm             (command_arm),
    .command_disarm          (command_disarm),
    .command_clear           (command_clear),
    .command_swap            (command_swap),
    .config_yshift           (config_yshift),
    .config_layer_disable    (config_layer_disable),
    .config_corr_threshold   (config_corr_threshold),
    .config_energy_threshold (config_energy_threshold),
    .host_reset              (host_reset),
    .enter                   (enter),
    .discarded               (discarded),
    .head_last               (head_last),
    .beat_valid              (beat_valid),
    .beat_first              (beat_first),
    .beat_dmrs               (beat_dmrs),
    .beat_last               (beat_last),
    .beat_error              (beat_error),
    .beat_last_antenna       (beat_last_antenna),
    .subcarrier_first        (subcarrier_first),
    .symbol_dmrs             (symbol_dmrs),
    .position_start          (position_start),
    .position_last_antenna   (position_last_antenna),
    .front_busy              (front_busy),
    .handoff_valid           (handoff_valid),
    .handoff_dmrs            (handoff_dmrs),
    .handoff_symbol_last     (handoff_symbol_last),
    .reference_in_symbol     (reference_in_symbol),
    .reference_valid         (reference_valid),
    .reference_first         (reference_first),
    .reference_dmrs          (reference_dmrs),
    .reference_last          (reference_last),
    .reference_ahead         (reference_ahead),
    .reference_behind        (reference_behind),
    .reference_known         (reference_known),
    .loaded                  (weights_loaded),
    .load_writing            (weight_write_valid),
    .station_set             (station_set),
    .station_dual            (station_dual),
    .gains_pending           (gains_pending),
    .back_end_busy           (back_end_busy),
    .clear_busy              (clear_busy),
    .event_clear_done        (event_clear_done),
    .event_saturated         (event_saturated),
    .saturated_enable        (saturated_enable),
    .event_rb_invalid        (event_rb_invalid),
    .event_load_error        (event_load_error),
    .run                     (run),
    .observe                 (observe),
    .hold                    (hold),
    .kill                    (kill),
    .gains_valid             (gains_valid),
    .reference_store         (reference_store),
    .reference_seek          (reference_seek),
    .reference_recover       (reference_recover),
    .reference_false_last    (reference_false_last),
    .reference_aligned       (reference_aligned),
    .reference_flush         (reference_flush),
    .reference_pop           (reference_pop),
    .reference_wait          (reference_wait),
    .read_armed              (read_armed),
    .read_set                (read_set),
    .idle_set                (idle_set),
    .swap_ready              (swap_ready),
    .station_select          (station_select),
    .swap_request_next       (swap_request_next),
    .swap_done               (swap_done),
    .datapath_enable         (datapath_enable),
    .clear_start             (clear_start),
    .core_yshift             (core_yshift),
    .core_layer_disable      (core_layer_disable),
    .core_corr_threshold     (core_corr_threshold),
    .core_energy_threshold   (core_energy_threshold),
    .core_events             (core_events),
    .core_status             (core_status)
  );

  // --------------------------------------------------------------------------
  // Back end
  // --------------------------------------------------------------------------

  // Equalizer products
  logic         product_valid;
  logic [1:0]   product_layer;
  logic [15:0]  product_error_i;
  logic [15:0]  product_error_q;
  logic [26:0]  product_corr_i;
  logic [26:0]  product_corr_q;
  logic [14:0]  product_ref_square_i;
  logic [14:0]  product_ref_square_q;
  logic [3:0]   gain_invalid;
  logic         equalizer_busy;

  // Estimator sums of one RB
  logic         chest_ready;
  logic [119:0] chest_corr_i;
  logic [119:0] chest_corr_q;
  logic [79:0]  chest_energy;
  logic         chest_busy;

  // Divider
  logic         divider_busy;

  // Grid accesses
  logic [3:0]   estimate_write;
  logic [3:0]   estimate_write_enable;
  logic [7:0]   estimate_write_rb;
  logic [63:0]  estimate_write_data;
  logic         estimate_read;
  logic [7:0]   estimate_read_rb;
  logic [255:0] estimate_read_data;
  logic [3:0]   sum_read;
  logic [3:0]   sum_write;
  logic [3:0]   sum_write_enable;
  logic [63:0]  sum_write_data;
  logic [255:0] sum_read_data;

  evm_equalizer u_equalizer (
    .clk                (equalizer_clk),
    .reset_n            (core_reset_n),
    .handoff_valid      (handoff_valid),
    .handoff_ys         (handoff_ys),
    .handoff_x          (handoff_x),
    .handoff_dmrs       (handoff_dmrs),
    .handoff_rb_last    (handoff_rb_last),
    .prefetch_valid     (prefetch_valid),
    .prefetch_rb        (prefetch_rb),
    .estimate_read      (estimate_read),
    .estimate_read_rb   (estimate_read_rb),
    .estimate_read_data (estimate_read_data),
    .product_valid      (product_valid),
    .product_layer      (product_layer),
    .error_i            (product_error_i),
    .error_q            (product_error_q),
    .corr_i             (product_corr_i),
    .corr_q             (product_corr_q),
    .ref_square_i       (product_ref_square_i),
    .ref_square_q       (product_ref_square_q),
    .gain_invalid       (gain_invalid),
    .busy               (equalizer_busy)
  );

  evm_chest u_chest (
    .clk              (chest_clk),
    .reset_n          (core_reset_n),
    .handoff_valid    (handoff_valid),
    .handoff_dmrs     (handoff_dmrs),
    .handoff_rb_first (handoff_rb_first),
    .handoff_rb_last  (handoff_rb_last),
    .product_valid    (product_valid),
    .product_layer    (product_layer),
    .corr_i           (product_corr_i),
    .corr_q           (product_corr_q),
    .ref_square_i     (product_ref_square_i),
    .ref_square_q     (product_ref_square_q),
    .rb_ready         (chest_ready),
    .rb_corr_i        (chest_corr_i),
    .rb_corr_q        (chest_corr_q),
    .rb_energy        (chest_energy),
    .busy             (chest_busy)
  );

  evm_divider u_divider (
    .clk                   (divider_clk),
    .reset_n               (core_reset_n),
    .corr_threshold        (core_corr_threshold),
    .energy_threshold      (core_energy_threshold),
    .handoff_rb            (handoff_rb),
    .rb_ready              (chest_ready),
    .rb_corr_i             (chest_corr_i),
    .rb_corr_q             (chest_corr_q),
    .rb_energy             (chest_energy),
    .chest_busy            (chest_busy),
    .layer_disable         (core_layer_disable),
    .estimate_write        (estimate_write),
    .estimate_write_enable (estimate_write_enable),
    .estimate_write_rb     (estimate_write_rb),
    .estimate_write_data   (estimate_write_data),
    .gains_pending         (gains_pending),
    .busy                  (divider_busy),
    .event_rb_invalid      (event_rb_invalid)
  );

  evm_error u_error (
    .clk              (error_clk),
    .reset_n          (core_reset_n),
    .handoff_dmrs     (handoff_dmrs),
    .handoff_rb_first (handoff_rb_first),
    .handoff_rb_last  (handoff_rb_last),
    .handoff_count    (handoff_count),
    .product_valid    (product_valid),
    .product_layer    (product_layer),
    .error_i          (product_error_i),
    .error_q          (product_error_q),
    .ref_square_i     (product_ref_square_i),
    .ref_square_q     (product_ref_square_q),
    .gain_invalid     (gain_invalid),
    .equalizer_busy   (equalizer_busy),
    .divider_busy     (divider_busy),
    .layer_disable    (core_layer_disable),
    .sum_read         (sum_read),
    .sum_write        (sum_write),
    .sum_write_enable (sum_write_enable),
    .sum_write_data   (sum_write_data),
    .sum_read_data    (sum_read_data),
    .event_saturated  (event_saturated),
    .saturated_enable (saturated_enable),
    .back_end_busy    (back_end_busy)
  );

  evm_grid u_grid (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .clear_start           (clear_start),
    .clear_busy            (clear_busy),
    .event_clear_done      (event_clear_done),
    .estimate_write        (estimate_write),
    .estimate_write_enable (estimate_write_enable),
    .estimate_write_rb     (estimate_write_rb),
    .estimate_write_data   (estimate_write_data),
    .estimate_read         (estimate_read),
    .estimate_read_rb      (estimate_read_rb),
    .estimate_read_data    (estimate_read_data),
    .sum_read              (sum_read),
    .sum_write             (sum_write),
    .sum_write_enable      (sum_write_enable),
    .sum_rb                (handoff_rb),
    .sum_write_data        (sum_write_data),
    .sum_read_data         (sum_read_data),
    .grid_read_request     (grid_read_request),
    .grid_read_select      (grid_read_select),
    .grid_read_rb          (grid_read_rb),
    .grid_read_done        (grid_read_done),
    .grid_read_data        (grid_read_data)
  );

endmodule
