// ----------------------------------------------------------------------------
// mottramite_evm_tb.sv
// Self-checking top-level testbench of the EVM analyzer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mottramite_evm_tb;

  import evm_tb_pkg::*;

  // ---------------------------------------------------------------- register map

  localparam bit [15:0] ADDR_ID               = 16'h0000;
  localparam bit [15:0] ADDR_CTRL             = 16'h0004;
  localparam bit [15:0] ADDR_CONFIG           = 16'h0008;
  localparam bit [15:0] ADDR_CORR_THRESHOLD   = 16'h000C;
  localparam bit [15:0] ADDR_ENERGY_THRESHOLD = 16'h0010;
  localparam bit [15:0] ADDR_STATUS           = 16'h0014;
  localparam bit [15:0] ADDR_EVENTS           = 16'h0018;
  localparam bit [15:0] ADDR_IRQ_ENABLE       = 16'h001C;

  localparam bit [31:0] CTRL_ARM    = 32'h1;
  localparam bit [31:0] CTRL_DISARM = 32'h2;
  localparam bit [31:0] CTRL_CLEAR  = 32'h4;
  localparam bit [31:0] CTRL_SWAP   = 32'h8;

  localparam int STATUS_ARMED        = 0;
  localparam int STATUS_ACTIVE_SET   = 1;
  localparam int STATUS_IDLE_LOADED  = 2;
  localparam int STATUS_SWAP_PENDING = 3;
  localparam int STATUS_CLEAR_BUSY   = 4;
  localparam int STATUS_COMMAND_BUSY = 5;

  localparam bit [1:0] HTRANS_IDLE   = 2'd0;
  localparam bit [1:0] HTRANS_BUSY   = 2'd1;
  localparam bit [1:0] HTRANS_NONSEQ = 2'd2;
  localparam bit [1:0] HTRANS_SEQ    = 2'd3;

  localparam int GRID_ESTIMATE = 0;
  localparam int GRID_SUM      = 1;

  localparam bit [6:0] DATAPATH_EVENTS = 7'b000_1111;

  // ---------------------------------------------------------------- ports

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;

  logic         obs_tvalid;
  logic         obs_tready;
  logic [31:0]  obs_tdata;
  logic         obs_tlast;
  logic [1:0]   obs_tuser;

  logic         ref_tvalid;
  logic         ref_tready;
  logic [63:0]  ref_tdata;
  logic         ref_tlast;
  logic [1:0]   ref_tuser;

  logic         wgt_tvalid;
  logic         wgt_tready;
  logic [127:0] wgt_tdata;
  logic         wgt_tlast;

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;

  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  mottramite_evm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .obs_tvalid    (obs_tvalid),
    .obs_tready    (obs_tready),
    .obs_tdata     (obs_tdata),
    .obs_tlast     (obs_tlast),
    .obs_tuser     (obs_tuser),
    .ref_tvalid    (ref_tvalid),
    .ref_tready    (ref_tready),
    .ref_tdata     (ref_tdata),
    .ref_tlast     (ref_tlast),
    .ref_tuser     (ref_tuser),
    .wgt_tvalid    (wgt_tvalid),
    .wgt_tready    (wgt_tready),
    .wgt_tdata     (wgt_tdata),
    .wgt_tlast     (wgt_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- run control

  string  test_name;
  string  step;
  int     seed;
  int     errors;
  real    clk_period_ns;
  real    clk_high_ns;
  longint cycle;

  evm_reference model;
  evm_stimulus  stimulus;

  // ---------------------------------------------------------------- clocks

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.941;
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_high_ns) clk = 1;
      #(clk_period_ns - clk_high_ns) clk = 0;
    end
  end

  initial begin
    hclk = 0;
    forever begin
      #1.0 hclk = 1;
      #1.0 hclk = 0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  realtime clk_rise_ns;
  initial clk_rise_ns = 0.0;
  always @(posedge clk) clk_rise_ns = $realtime;

  // ---------------------------------------------------------------- resets

  logic core_reset_level;
  logic host_reset_level;
  event reset_kick;

  initial begin
    scan_en = 0;
    scan_in = '0;
    rst_n = 1;
    hresetn = 1;
  end

  // Ports are driven only from module processes, which class methods start through events,
  // because a write made inside a class method reaches the design only at a later event in this
  // simulator.
  always @(reset_kick) begin
    rst_n = core_reset_level;
    hresetn = host_reset_level;
  end

  // Stream ports hold ready low from the first edge in reset to the second edge after release.
  int core_release_edges;
  initial core_release_edges = 3;
  always @(posedge clk) begin
    if (!rst_n) core_release_edges <= 0;
    else if (core_release_edges < 3) core_release_edges <= core_release_edges + 1;
  end

  always @(negedge clk) begin
    if (core_release_edges < 2 && !$isunknown(rst_n)) begin
      if (obs_tready !== 1'b0) bench.fail("obs_tready high while the core is in reset");
      if (ref_tready !== 1'b0) bench.fail("ref_tready high while the core is in reset");
      if (wgt_tready !== 1'b0) bench.fail("wgt_tready high while the core is in reset");
    end
  end

  // ---------------------------------------------------------------- watchdogs

  int hreadyout_low;
  initial hreadyout_low = 0;
  always @(negedge hclk) begin
    if (hresetn && ahb_hreadyout === 1'b0) hreadyout_low <= hreadyout_low + 1;
    else hreadyout_low <= 0;
    if (hreadyout_low == 3000) begin
      bench.fail($sformatf("ahb_hreadyout held low for 3000 hclk cycles in %s", step));
      bench.finish_bench();
    end
  end

  real time_limit_ns;
  initial begin
    time_limit_ns = 400000.0;
    #1;
    #(time_limit_ns);
    bench.fail($sformatf("run did not finish within %0.0f ns, in %s", time_limit_ns, step));
    bench.finish_bench();
  end

  // ---------------------------------------------------------------- stream drivers

  typedef struct {
    bit [127:0] data;
    bit [1:0]   user;
    bit         last;
    int         gap;
    longint     pace;
    longint     due;
    int         symbol;
    bit         first;
  } beat_t;

  beat_t  obs_queue[$];
  beat_t  ref_queue[$];
  beat_t  wgt_queue[$];
  beat_t  obs_current;
  beat_t  ref_current;
  beat_t  wgt_current;
  bit     obs_ready_seen;
  bit     ref_ready_seen;
  bit     wgt_ready_seen;
  longint obs_accepted;
  longint obs_taken;
  longint ref_accepted;
  longint wgt_accepted;
  longint obs_enqueued;
  longint obs_stall_cycles;
  longint obs_idle_cycles;
  longint ref_full_cycles;
  bit     wgt_repeat;
  int     wgt_repeat_set;

  localparam int SET_A = 0;
  localparam int SET_B = 1;
  localparam int SET_C = 2;
  localparam int SET_D = 3;
  bit [127:0] weight_sets[4][WEIGHT_BEATS];

  longint obs_first_cycle[int];
  longint obs_last_cycle[int];
  longint ref_first_cycle[int];

  int flush_requests;
  int obs_flushes;
  int ref_flushes;
  int wgt_flushes;

  initial begin
    flush_requests = 0;
    obs_flushes = 0;
    ref_flushes = 0;
    wgt_flushes = 0;
    obs_accepted = 0;
    obs_taken = 0;
    ref_accepted = 0;
    wgt_accepted = 0;
    obs_enqueued = 0;
    obs_stall_cycles = 0;
    obs_idle_cycles = 0;
    ref_full_cycles = 0;
    wgt_repeat = 0;
  end

  // Reference pacing counts observation beats at the edge that takes them, so that it does not
  // depend on the order in which the drivers run at the falling edge.
  always @(posedge clk) begin
    if (obs_tvalid && obs_ready_seen) obs_taken <= obs_taken + 1;
  end

  // Observation driver: a beat counts as transferred when valid and ready were both high at the last rising edge.
  initial begin
    obs_tvalid = 0;
    obs_tdata = '0;
    obs_tuser = '0;
    obs_tlast = 0;
    obs_ready_seen = 0;
    forever begin
      @(negedge clk);
      if (obs_flushes != flush_requests) begin
        obs_flushes = flush_requests;
        obs_queue.delete();
        obs_tvalid = 0;
      end
      if (obs_tvalid && obs_ready_seen) begin
        obs_accepted++;
        if (obs_current.symbol >= 0 && obs_current.first) obs_first_cycle[obs_current.symbol] = cycle;
        if (obs_current.symbol >= 0 && obs_current.last) obs_last_cycle[obs_current.symbol] = cycle;
        obs_tvalid = 0;
      end else if (obs_tvalid) begin
        obs_stall_cycles++;
      end
      if (!obs_tvalid && obs_queue.size() > 0 && cycle >= obs_queue[0].due) begin
        if (obs_queue[0].gap > 0) obs_queue[0].gap--;
        else begin
          obs_current = obs_queue.pop_front();
          obs_tdata = obs_current.data[31:0];
          obs_tuser = obs_current.user;
          obs_tlast = obs_current.last;
          obs_tvalid = 1;
        end
      end
      if (!obs_tvalid) begin
        obs_tdata = {$urandom};
        obs_tuser = 2'($urandom);
        obs_tlast = 1'($urandom);
      end
      obs_ready_seen = obs_tready;
      if (obs_ready_seen && !obs_tvalid) obs_idle_cycles++;
    end
  end

  initial begin
    ref_tvalid = 0;
    ref_tdata = '0;
    ref_tuser = '0;
    ref_tlast = 0;
    ref_ready_seen = 0;
    forever begin
      @(negedge clk);
      if (ref_flushes != flush_requests) begin
        ref_flushes = flush_requests;
        ref_queue.delete();
        ref_tvalid = 0;
      end
      if (ref_tvalid && ref_ready_seen) begin
        ref_accepted++;
        if (ref_current.symbol >= 0 && ref_current.first) ref_first_cycle[ref_current.symbol] = cycle;
        ref_tvalid = 0;
      end else if (ref_tvalid) begin
        ref_full_cycles++;
      end
      if (!ref_tvalid && ref_queue.size() > 0 && obs_taken >= ref_queue[0].pace && cycle >= ref_queue[0].due) begin
        if (ref_queue[0].gap > 0) ref_queue[0].gap--;
        else begin
          ref_current = ref_queue.pop_front();
          ref_tdata = ref_current.data[63:0];
          ref_tuser = ref_current.user;
          ref_tlast = ref_current.last;
          ref_tvalid = 1;
        end
      end
      if (!ref_tvalid) begin
        ref_tdata = {$urandom, $urandom};
        ref_tuser = 2'($urandom);
        ref_tlast = 1'($urandom);
      end
      ref_ready_seen = ref_tready;
    end
  end

  initial begin
    wgt_tvalid = 0;
    wgt_tdata = '0;
    wgt_tlast = 0;
    wgt_ready_seen = 0;
    forever begin
      @(negedge clk);
      if (wgt_flushes != flush_requests) begin
        wgt_flushes = flush_requests;
        wgt_queue.delete();
        wgt_tvalid = 0;
      end
      if (wgt_tvalid && wgt_ready_seen) begin
        wgt_accepted++;
        wgt_tvalid = 0;
      end
      if (wgt_queue.size() == 0 && wgt_repeat) begin
        for (int beat = 0; beat < WEIGHT_BEATS; beat++)
          wgt_queue.push_back('{data: weight_sets[wgt_repeat_set][beat], user: 2'b00, last: beat == WEIGHT_BEATS - 1,
                                gap: 0, pace: 0, due: 0, symbol: -1, first: 0});
      end
      if (!wgt_tvalid && wgt_queue.size() > 0) begin
        if (wgt_queue[0].gap > 0) wgt_queue[0].gap--;
        else begin
          wgt_current = wgt_queue.pop_front();
          wgt_tdata = wgt_current.data;
          wgt_tlast = wgt_current.last;
          wgt_tvalid = 1;
        end
      end
      if (!wgt_tvalid) begin
        wgt_tdata = {$urandom, $urandom, $urandom, $urandom};
        wgt_tlast = 1'($urandom);
      end
      wgt_ready_seen = wgt_tready;
    end
  end

  // ---------------------------------------------------------------- stream stimulus

  typedef struct {
    int obs_gap_percent;
    int ref_gap_percent;
    int gap_max;
    int ref_lead;
    int obs_delay;
    int ref_hold_subcarrier;
    int ref_hold_cycles;
    int obs_beats;
    bit end_early;
    bit short_symbol;
    int stray_first;
    int stray_last;
    bit flip_dmrs;
    int ref_lag;
    int obs_hold_beat;
    int obs_hold_cycles;
    longint due_start;
    bit ref_first_missing;
    int ref_stray_first;
    int ref_stray_last;
    int ref_extra_beats;
  } send_options_t;

  int symbol_serial;
  initial symbol_serial = 0;

  // ---------------------------------------------------------------- AHB-Lite master

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [15:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        other_waits;
  } ahb_transfer_t;

  // address_ns and end_ns hold the rising hclk edges that took the address phase and ended the transfer
  typedef struct {
    bit [31:0] rdata;
    bit        error;
    int        waits;
    bit        done;
    real       address_ns;
    real       end_ns;
  } ahb_response_t;

  ahb_transfer_t ahb_list[$];
  ahb_response_t ahb_results[$];
  bit            ahb_ignore_reset;
  bit            ahb_aborted;
  int            ahb_owner;
  int            other_wait_left;

  // Bus HREADY of the data phase: none (0), this slave (1), or another slave that the bench plays (2)
  assign ahb_hready = ahb_owner == 2 ? other_wait_left == 0 : ahb_owner == 1 ? ahb_hreadyout : 1'b1;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    ahb_ignore_reset = 0;
    ahb_owner = 0;
    other_wait_left = 0;
  end

  event ahb_start;
  event ahb_done;

  task automatic drive_address(ahb_transfer_t item);
    ahb_hsel = item.sel;
    ahb_htrans = item.trans;
    ahb_hwrite = item.write;
    ahb_haddr = item.addr;
    ahb_hsize = item.size;
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
  endtask

  task automatic drive_idle();
    ahb_hsel = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    ahb_haddr = 16'($urandom);
  endtask

  // Runs ahb_list as a pipelined sequence and fills ahb_results. Signals change on the falling
  // edge of hclk, and the slave outputs are sampled there for the following rising edge.
  task automatic ahb_engine();
    int next;
    int address_slot;
    int data_slot;
    int waits;
    bit ready;
    bit response;
    bit [31:0] read_data;
    bit error_first;
    ahb_response_t empty;

    ahb_aborted = 0;
    ahb_results.delete();
    empty = '{rdata: 0, error: 0, waits: 0, done: 0, address_ns: 0.0, end_ns: 0.0};
    foreach (ahb_list[index]) ahb_results.push_back(empty);
    next = 0;
    address_slot = -1;
    data_slot = -1;
    waits = 0;
    error_first = 0;
    @(negedge hclk);

    forever begin
      if (!hresetn && !ahb_ignore_reset) begin
        drive_idle();
        ahb_owner = 0;
        ahb_aborted = 1;
        break;
      end
      if (address_slot < 0) begin
        if (next < ahb_list.size()) begin
          address_slot = next++;
          drive_address(ahb_list[address_slot]);
        end else begin
          drive_idle();
        end
      end

      #0.01;
      case (ahb_owner)
        1: begin
          ready = ahb_hreadyout;
          response = ahb_hresp;
          read_data = ahb_hrdata;
        end
        2: begin
          ready = other_wait_left == 0;
          response = 0;
          read_data = $urandom;
        end
        default: begin
          ready = 1;
          response = 0;
          read_data = 0;
        end
      endcase

      if (ahb_owner == 1 && hresetn) begin
        if (!ready && response) begin
          if (error_first) bench.fail("ERROR response held low for more than one cycle");
          error_first = 1;
        end else if (ready && response) begin
          if (!error_first) bench.fail("ERROR response without its first cycle");
          error_first = 0;
        end else begin
          if (error_first) bench.fail("ERROR response without its second cycle");
          error_first = 0;
        end
      end

      @(negedge hclk);

      if (ready) begin
        if (data_slot >= 0) begin
          ahb_results[data_slot] = '{rdata: read_data, error: response, waits: waits, done: 1,
                                     address_ns: ahb_results[data_slot].address_ns, end_ns: $realtime - 1.0};
          if (ahb_list[data_slot].sel && ahb_list[data_slot].trans inside {HTRANS_IDLE, HTRANS_BUSY}) begin
            if (waits != 0 || response) bench.fail("IDLE or BUSY transfer did not get a zero-wait OKAY");
          end
        end
        data_slot = -1;
        waits = 0;
        if (address_slot >= 0) begin
          data_slot = address_slot;
          ahb_results[data_slot].address_ns = $realtime - 1.0;
          address_slot = -1;
          if (ahb_list[data_slot].sel) ahb_owner = 1;
          else if (ahb_list[data_slot].trans inside {HTRANS_NONSEQ, HTRANS_SEQ}) ahb_owner = 2;
          else ahb_owner = 0;
          other_wait_left = ahb_list[data_slot].other_waits;
          ahb_hwdata = ahb_list[data_slot].write ? ahb_list[data_slot].wdata : $urandom;
        end else begin
          ahb_owner = 0;
        end
        if (data_slot < 0 && address_slot < 0 && next >= ahb_list.size()) begin
          drive_idle();
          break;
        end
      end else begin
        waits++;
        if (ahb_owner == 2 && other_wait_left > 0) other_wait_left--;
      end
    end
  endtask

  initial begin
    forever begin
      @(ahb_start);
      ahb_engine();
      -> ahb_done;
    end
  end

  // ---------------------------------------------------------------- grid and vector storage

  bit [63:0]  readback[2][LAYERS][RB_MAX];

  bit [935:0] combine_cases[64];
  bit [179:0] gain_cases[600];
  bit [131:0] error_cases[400];

  bit [31:0]  workload_setup[64];
  bit [127:0] workload_weights[2 * WEIGHT_BEATS];
  bit [31:0]  workload_obs[65536];
  bit [63:0]  workload_ref[4096];
  bit [63:0]  workload_expected[2 * LAYERS * RB_MAX];

  bit [31:0]  layers_setup[256];
  bit [127:0] layers_weights[WEIGHT_BEATS];
  bit [31:0]  layers_obs[32768];
  bit [63:0]  layers_ref[2048];
  bit [63:0]  layers_expected[1024];
  bit [63:0]  before_arm[2][LAYERS][RB_MAX];

  // ---------------------------------------------------------------- layer sessions

  int         setup_offset;
  int         sessions_taken;
  int         layers_obs_offset;
  int         layers_ref_offset;
  int         checkpoint_index;
  int         checkpoint_rbs;
  bit [7:0]   session_config;
  int         session_corr_threshold;
  int         session_energy_threshold;
  bit [6:0]   session_events;
  evm_symbol  session_symbols[$];

  // ---------------------------------------------------------------- handshake traces

  localparam int TRACE_CYCLES = 2200;

  bit       trace_enable;
  bit [4:0] clk_trace[$];
  bit [1:0] hclk_trace[$];
  bit [4:0] baseline_clk_trace[$];
  bit [1:0] baseline_hclk_trace[$];

  initial trace_enable = 0;

  // Sampled at the rising edge, so each entry holds the values that the edge acts on.
  always @(posedge clk) begin
    if (trace_enable) clk_trace.push_back({obs_tvalid, obs_tready, ref_tvalid, ref_tready, wgt_tready});
  end

  always @(posedge hclk) begin
    if (trace_enable) hclk_trace.push_back({irq, ahb_hreadyout});
  end

  // ---------------------------------------------------------------- bench procedures

  // Procedures live in a class, so that each exists once in the compiled model instead of at every call.
  class evm_bench;

    // ---------------------------------------------------------------- run control

    task fail(string message);
      errors++;
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
      if (errors >= 25) finish_bench();
    endtask

    task check(bit condition, string message);
      if (!condition) fail(message);
    endtask

    task finish_bench();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    endtask

    // ---------------------------------------------------------------- clock and reset steps

    task wait_clk(int count);
      repeat (count) @(negedge clk);
    endtask

    task wait_hclk(int count);
      repeat (count) @(negedge hclk);
    endtask

    // Reset edges are placed a quarter period after a falling edge of their own clock.
    task set_resets(logic core_level, logic host_level);
      core_reset_level = core_level;
      host_reset_level = host_level;
      -> reset_kick;
      #0;
    endtask

    task core_reset_assert();
      @(negedge clk);
      #(clk_period_ns / 4.0) set_resets(0, hresetn);
    endtask

    task core_reset_release();
      @(negedge clk);
      #(clk_period_ns / 4.0) set_resets(1, hresetn);
    endtask

    task host_reset_assert();
      @(negedge hclk);
      #0.5 set_resets(rst_n, 0);
    endtask

    task host_reset_release();
      @(negedge hclk);
      #0.5 set_resets(rst_n, 1);
    endtask

    // Returns just after the second clk edge that follows release, where the core reset ends, so that
    // a beat queued now is presented in the first cycle after reset.
    // With flush, the sources drop their beats while the core is in reset.
    task core_reset_pulse(real length_ns = 20.0, bit flush = 0);
      realtime start;
      core_reset_assert();
      start = $realtime;
      if (flush) flush_streams();
      #(length_ns - ($realtime - start)) set_resets(1, hresetn);
      @(posedge clk);
      @(posedge clk);
      #0.05;
    endtask

    task host_reset_pulse(real length_ns = 20.0);
      host_reset_assert();
      #(length_ns) set_resets(rst_n, 1);
      @(posedge hclk);
      @(posedge hclk);
      #0.05;
    endtask

    // ---------------------------------------------------------------- stream stimulus

    function void fill_diagonal(int set);
      for (int beat = 0; beat < WEIGHT_BEATS; beat++) weight_sets[set][beat] = stimulus.diagonal_beat(beat);
    endfunction

    function void fill_random(int set);
      for (int beat = 0; beat < WEIGHT_BEATS; beat++) weight_sets[set][beat] = {$urandom, $urandom, $urandom, $urandom};
    endfunction


    // Drops everything not yet transferred, as a source does after a reset.
    task flush_streams();
      @(negedge clk);
      #0.01;
      wgt_repeat = 0;
      flush_requests++;
      @(negedge clk);
      #0.01;
      obs_enqueued = obs_accepted;
    endtask

    task wait_streams_drained(int limit_cycles = 200000);
      int waited;
      waited = 0;
      while ((obs_queue.size() > 0 || obs_tvalid || ref_queue.size() > 0 || ref_tvalid) && waited < limit_cycles) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit_cycles) fail("observation or reference stream did not drain");
    endtask

    task wait_weights_drained(int limit_cycles = 20000);
      int waited;
      waited = 0;
      while ((wgt_queue.size() > 0 || wgt_tvalid) && waited < limit_cycles) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit_cycles) fail("weight stream did not drain");
    endtask

    task wait_obs_count(longint count, int limit_cycles = 200000);
      int waited;
      waited = 0;
      while (obs_accepted < count && waited < limit_cycles) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit_cycles) fail($sformatf("observation stream stopped at beat %0d", obs_accepted));
    endtask

    function send_options_t plain_options();
      send_options_t options;
      options.obs_gap_percent = 0;
      options.ref_gap_percent = 0;
      options.gap_max = 4;
      options.ref_lead = -1;
      options.obs_delay = 0;
      options.ref_hold_subcarrier = -1;
      options.ref_hold_cycles = 0;
      options.obs_beats = -1;
      options.end_early = 0;
      options.short_symbol = 0;
      options.stray_first = -1;
      options.stray_last = -1;
      options.flip_dmrs = 0;
      options.ref_lag = 0;
      options.obs_hold_beat = -1;
      options.obs_hold_cycles = 0;
      options.due_start = -1;
      options.ref_first_missing = 0;
      options.ref_stray_first = -1;
      options.ref_stray_last = -1;
      options.ref_extra_beats = 0;
      return options;
    endfunction

    function int random_gap(int percent, int gap_max);
      if (percent == 0 || int'($urandom_range(99)) >= percent) return 0;
      return 1 + int'($urandom_range(gap_max - 1));
    endfunction

    // Queues one symbol on both streams and returns its number. The DMRS flag and the first-beat flag
    // are random on beats that are not first beats, because they must be read on the first beat only.
    // Reference beat k waits for observation beat 16k - 16 ref_lead + ref_lag to be taken. With
    // due_start, both streams follow a schedule in cycles instead: observation beat i is offered from
    // cycle due_start + i and reference beat k from 16k - 16 ref_lead cycles later than due_start, each
    // as soon as the ready allows once it is due. ref_first_missing drops the first-beat flag of
    // reference beat 0, ref_stray_first sets the first-beat and DMRS flags on one later beat, and
    // ref_stray_last sets the last-beat flag on one earlier beat. ref_extra_beats appends beats of random
    // data to the reference symbol and moves its last-beat flag to the final one.
    function int send_symbol(evm_symbol sym, send_options_t options);
      int id;
      int subcarriers;
      int ref_count;
      int obs_count;
      longint base;
      beat_t beat;

      id = symbol_serial++;
      subcarriers = sym.subcarriers();
      if (options.short_symbol) subcarriers--;
      obs_count = subcarriers * ANTENNAS;
      if (options.end_early) obs_count -= ANTENNAS;
      if (options.obs_beats >= 0) obs_count = options.obs_beats;
      base = obs_enqueued;

      ref_count = subcarriers + options.ref_extra_beats;
      for (int subcarrier = 0; subcarrier < ref_count; subcarrier++) begin
        beat.data = {64'h0, subcarrier < subcarriers ? sym.references[subcarrier] : {$urandom, $urandom}};
        beat.first = subcarrier == 0;
        beat.user = {beat.first ? sym.dmrs : 1'($urandom), beat.first};
        if (beat.first && options.ref_first_missing) beat.user[0] = 1'b0;
        if (subcarrier == options.ref_stray_first) beat.user = 2'b11;
        beat.last = subcarrier == ref_count - 1 || subcarrier == options.ref_stray_last;
        beat.gap = random_gap(options.ref_gap_percent, options.gap_max);
        if (subcarrier == options.ref_hold_subcarrier) beat.gap = options.ref_hold_cycles;
        beat.pace = options.ref_lead < 0 ? 0 : base + ANTENNAS * (subcarrier - options.ref_lead);
        if (options.ref_lag > 0) beat.pace = base + ANTENNAS * subcarrier + options.ref_lag;
        beat.due = 0;
        if (options.due_start >= 0) begin
          beat.pace = 0;
          beat.due = options.due_start + ANTENNAS * (subcarrier - (options.ref_lead < 0 ? 0 : options.ref_lead));
        end
        beat.symbol = id;
          ref_queue.push_back(beat);
      end

      for (int index = 0; index < obs_count; index++) begin
        beat.data = {96'h0, sym.observations[index]};
        beat.first = index == 0;
        beat.user = {beat.first ? sym.dmrs ^ options.flip_dmrs : 1'($urandom), beat.first || index == options.stray_first};
        beat.last = index == obs_count - 1 || index == options.stray_last;
        beat.gap = random_gap(options.obs_gap_percent, options.gap_max);
        if (beat.first) beat.gap += options.obs_delay;
        if (index == options.obs_hold_beat) beat.gap += options.obs_hold_cycles;
        beat.pace = 0;
        beat.due = options.due_start >= 0 ? options.due_start + index : 0;
        beat.symbol = id;
          obs_queue.push_back(beat);
        obs_enqueued++;
      end
      return id;
    endfunction

    // Queues weight beats and gives them to the model in the same order.
    function void send_weights(int set, int count, int last_beat, int gap_percent);
      beat_t beat;
      for (int index = 0; index < count; index++) begin
        beat.data = weight_sets[set][index % WEIGHT_BEATS];
        beat.user = 2'b00;
        beat.last = index == last_beat;
        beat.gap = random_gap(gap_percent, 6);
        beat.pace = 0;
        beat.due = 0;
        beat.symbol = -1;
        beat.first = 0;
          wgt_queue.push_back(beat);
        model.weight_beat(beat.data, beat.last);
      end
    endfunction

    function void send_set(int set, int gap_percent = 0);
      send_weights(set, WEIGHT_BEATS, WEIGHT_BEATS - 1, gap_percent);
    endfunction

    // ---------------------------------------------------------------- AHB-Lite transfers

    function ahb_transfer_t transfer(bit write, bit [15:0] addr, bit [31:0] wdata = 0, bit [2:0] size = 3'd2);
      ahb_transfer_t item;
      item.sel = 1;
      item.trans = HTRANS_NONSEQ;
      item.write = write;
      item.addr = addr;
      item.size = size;
      item.wdata = wdata;
      item.other_waits = 0;
      return item;
    endfunction

    function ahb_transfer_t idle_transfer(bit sel, bit [1:0] trans = HTRANS_IDLE);
      ahb_transfer_t item;
      item = transfer(0, 16'h0000);
      item.sel = sel;
      item.trans = trans;
      return item;
    endfunction



    task ahb_execute();
      -> ahb_start;
      @(ahb_done);
    endtask


    task ahb_single(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                              output bit [31:0] rdata, output bit error, output int waits);
      ahb_list.delete();
      ahb_list.push_back(transfer(write, addr, wdata, size));
      ahb_execute();
      rdata = ahb_results[0].rdata;
      error = ahb_results[0].error;
      waits = ahb_results[0].waits;
      if (!ahb_results[0].done && !ahb_aborted) fail("AHB transfer did not complete");
    endtask

    task reg_write(bit [15:0] addr, bit [31:0] data, bit [2:0] size = 3'd2);
      bit [31:0] rdata;
      bit error;
      int waits;
      ahb_single(1, addr, data, size, rdata, error, waits);
      if (error && !ahb_aborted) fail($sformatf("write of %h to %h got ERROR", data, addr));
    endtask

    task reg_read(input bit [15:0] addr, output bit [31:0] data);
      bit error;
      int waits;
      ahb_single(0, addr, 0, 3'd2, data, error, waits);
      if (error && !ahb_aborted) fail($sformatf("read of %h got ERROR", addr));
    endtask

    task expect_register(bit [15:0] addr, bit [31:0] expected, string what);
      bit [31:0] value;
      reg_read(addr, value);
      if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
    endtask

    task expect_error(bit write, bit [15:0] addr, bit [31:0] wdata, bit [2:0] size, string what);
      bit [31:0] rdata;
      bit error;
      int waits;
      ahb_single(write, addr, wdata, size, rdata, error, waits);
      if (!error) fail($sformatf("%s: %s of %h size %0d got OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
    endtask

    // ---------------------------------------------------------------- register helpers

    task command(bit [31:0] bits);
      reg_write(ADDR_CTRL, bits);
    endtask

    task read_status(output bit [31:0] status);
      reg_read(ADDR_STATUS, status);
    endtask

    task wait_status(int bit_index, bit value, string what, int limit_ns = 20000);
      bit [31:0] status;
      realtime start;
      start = $realtime;
      forever begin
        read_status(status);
        if (status[bit_index] == value) return;
        if ($realtime - start > limit_ns) begin
          fail($sformatf("%s: STATUS bit %0d did not become %0d (STATUS %h)", what, bit_index, value, status));
          return;
        end
        wait_hclk(4);
      end
    endtask

    task wait_event(int bit_index, string what, int limit_ns = 40000);
      bit [31:0] events;
      realtime start;
      start = $realtime;
      forever begin
        reg_read(ADDR_EVENTS, events);
        if (events[bit_index]) begin
          reg_write(ADDR_EVENTS, 32'(1) << bit_index);
          return;
        end
        if ($realtime - start > limit_ns) begin
          fail($sformatf("%s: event %0d not seen (EVENTS %h)", what, bit_index, events));
          return;
        end
        wait_hclk(4);
      end
    endtask

    // Compares the datapath events with the model and clears every event.
    task check_events(bit [6:0] mask, string what);
      bit [31:0] events;
      reg_read(ADDR_EVENTS, events);
      if ((events[6:0] & mask) != (model.events & mask))
        fail($sformatf("%s: EVENTS %h, expected %h under mask %h", what, events[6:0] & mask, model.events & mask, mask));
      reg_write(ADDR_EVENTS, 32'h7F);
      model.events = '0;
    endtask

    task clear_events();
      reg_write(ADDR_EVENTS, 32'h7F);
      model.events = '0;
    endtask

    task arm(int yshift, int corr_threshold, int energy_threshold);
      reg_write(ADDR_CONFIG, yshift);
      reg_write(ADDR_CORR_THRESHOLD, corr_threshold);
      reg_write(ADDR_ENERGY_THRESHOLD, energy_threshold);
      command(CTRL_ARM);
      wait_status(STATUS_ARMED, 1, "arm");
      model.arm(yshift, corr_threshold, energy_threshold);
    endtask

    task disarm(string what);
      command(CTRL_DISARM);
      wait_event(EVENT_DISARMED, what);
      model.disarm();
      model.events[EVENT_DISARMED] = 0;
    endtask

    task clear_grids(string what);
      command(CTRL_CLEAR);
      wait_event(EVENT_CLEAR_DONE, what);
      model.clear();
      model.events[EVENT_CLEAR_DONE] = 0;
    endtask

    task swap_disarmed(string what);
      command(CTRL_SWAP);
      wait_event(EVENT_SWAP_DONE, what);
      model.swap();
      model.events[EVENT_SWAP_DONE] = 0;
    endtask

    task load_set(int set, int gap_percent = 0);
      send_set(set, gap_percent);
      wait_weights_drained();
      wait_clk(8);
    endtask

    // ---------------------------------------------------------------- grid access

    function bit [15:0] grid_address(int grid, int layer, int rb, bit high);
      return {2'b10, 1'(grid), 2'(layer), 8'(rb), high, 2'b00};
    endfunction

    // Reads both halves back to back: the high half must come from the holding register without wait states.
    task grid_read(input int grid, input int layer, input int rb, output bit [63:0] word, output bit error);
      ahb_list.delete();
      ahb_list.push_back(transfer(0, grid_address(grid, layer, rb, 0)));
      ahb_list.push_back(transfer(0, grid_address(grid, layer, rb, 1)));
      ahb_execute();
      word = {ahb_results[1].rdata, ahb_results[0].rdata};
      error = ahb_results[0].error || ahb_results[1].error;
      if (!error && ahb_results[1].waits != 0)
        fail($sformatf("high half of grid %0d layer %0d RB %0d took %0d wait states", grid, layer, rb, ahb_results[1].waits));
    endtask

    task expect_grid(int grid, int layer, int rb, bit [63:0] expected, string what);
      bit [63:0] word;
      bit error;
      grid_read(grid, layer, rb, word, error);
      if (error) fail($sformatf("%s: grid %0d layer %0d RB %0d read got ERROR", what, grid, layer, rb));
      else if (word !== expected)
        fail($sformatf("%s: %s grid layer %0d RB %0d reads %h, expected %h", what,
                       grid == GRID_SUM ? "sum" : "estimate", layer, rb, word, expected));
    endtask

    task check_grids(int resource_blocks, string what);
      for (int rb = 0; rb < resource_blocks; rb++)
        for (int layer = 0; layer < LAYERS; layer++) begin
          expect_grid(GRID_ESTIMATE, layer, rb, model.estimate[layer][rb], what);
          expect_grid(GRID_SUM, layer, rb, model.sums[layer][rb], what);
        end
    endtask

    task read_grids(int resource_blocks);
      bit error;
      for (int grid = 0; grid < 2; grid++)
        for (int layer = 0; layer < LAYERS; layer++)
          for (int rb = 0; rb < resource_blocks; rb++) begin
            grid_read(grid, layer, rb, readback[grid][layer][rb], error);
            if (error) fail($sformatf("grid %0d layer %0d RB %0d read got ERROR", grid, layer, rb));
          end
    endtask

    function int grid_mismatches(evm_reference candidate, int resource_blocks);
      int count;
      count = 0;
      for (int layer = 0; layer < LAYERS; layer++)
        for (int rb = 0; rb < resource_blocks; rb++) begin
          if (readback[GRID_ESTIMATE][layer][rb] !== candidate.estimate[layer][rb]) count++;
          if (readback[GRID_SUM][layer][rb] !== candidate.sums[layer][rb]) count++;
        end
      return count;
    endfunction

    task report_mismatches(evm_reference candidate, int resource_blocks, string what);
      for (int layer = 0; layer < LAYERS; layer++)
        for (int rb = 0; rb < resource_blocks; rb++) begin
          if (readback[GRID_ESTIMATE][layer][rb] !== candidate.estimate[layer][rb])
            fail($sformatf("%s: estimate grid layer %0d RB %0d reads %h, expected %h", what, layer, rb,
                           readback[GRID_ESTIMATE][layer][rb], candidate.estimate[layer][rb]));
          if (readback[GRID_SUM][layer][rb] !== candidate.sums[layer][rb])
            fail($sformatf("%s: sum grid layer %0d RB %0d reads %h, expected %h", what, layer, rb,
                           readback[GRID_SUM][layer][rb], candidate.sums[layer][rb]));
        end
    endtask

    // ---------------------------------------------------------------- common steps

    task start_block();
      #0.3;
      set_resets(0, 0);
      #40.0;
      core_reset_release();
      host_reset_release();
      wait_hclk(4);
    endtask

    // Weight load while disarmed, swap at once, then arm: the active set is SET_A.
    task prepare_session(int yshift, string what);
      clear_grids(what);
      load_set(SET_A);
      swap_disarmed(what);
      arm(yshift, 1, 1);
    endtask

    function send_options_t fresh_options();
      send_options_t options;
      options = plain_options();
      options.obs_delay = 64;
      return options;
    endfunction

    // Symbols sent back to back after arming, with the model following in order.
    task run_symbols(evm_symbol symbols[$], send_options_t options, string what);
      send_options_t first;
      first = options;
      first.obs_delay = options.obs_delay + 64;
      foreach (symbols[index]) begin
        void'(send_symbol(symbols[index], index == 0 ? first : options));
        model.symbol(symbols[index]);
      end
      wait_streams_drained();
    endtask

    // ---------------------------------------------------------------- model cross-check

    task check_arithmetic();
      bit [31:0]  samples[ANTENNAS];
      bit [127:0] weights[ANTENNAS];
      longint ys_i;
      longint ys_q;
      bit [63:0] word;
      longint error_energy;
      longint reference_energy;
      int mismatches;

      $readmemh("tests/cases/arith_combine.hex", combine_cases);
      $readmemh("tests/cases/arith_gain.hex", gain_cases);
      $readmemh("tests/cases/arith_error.hex", error_cases);
      mismatches = 0;

      foreach (combine_cases[index]) begin
        for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
          samples[antenna] = {8'h0, combine_cases[index][24*antenna +: 24]};
          weights[antenna] = {96'h0, combine_cases[index][384 + 32*antenna +: 32]};
        end
        combine(samples, weights, 0, int'(combine_cases[index][899:896]), ys_i, ys_q);
        if (18'(ys_i) != combine_cases[index][917:900] || 18'(ys_q) != combine_cases[index][935:918]) begin
          mismatches++;
          fail($sformatf("bench combining differs from the reference model in case %0d", index));
        end
      end

      foreach (gain_cases[index]) begin
        word = estimate_word(sext(longint'(gain_cases[index][29:0]), 30), sext(longint'(gain_cases[index][59:30]), 30),
                             longint'(gain_cases[index][79:60]), longint'(gain_cases[index][95:80]),
                             longint'(gain_cases[index][115:96]));
        if (word != gain_cases[index][179:116]) begin
          mismatches++;
          fail($sformatf("bench gain %h differs from the reference model %h in case %0d", word,
                         gain_cases[index][179:116], index));
        end
      end

      foreach (error_cases[index]) begin
        error_energies(sext(longint'(error_cases[index][15:0]), 16), sext(longint'(error_cases[index][31:16]), 16),
                       sext(longint'(error_cases[index][49:32]), 18), sext(longint'(error_cases[index][67:50]), 18),
                       sext(longint'(error_cases[index][75:68]), 8), sext(longint'(error_cases[index][83:76]), 8),
                       error_energy, reference_energy);
        if (32'(error_energy) != error_cases[index][115:84] || 16'(reference_energy) != error_cases[index][131:116]) begin
          mismatches++;
          fail($sformatf("bench error energy differs from the reference model in case %0d", index));
        end
      end
      $display("arithmetic: %0d combining, %0d gain and %0d error cases against the reference model, %0d mismatches",
               $size(combine_cases), $size(gain_cases), $size(error_cases), mismatches);
    endtask

    // ---------------------------------------------------------------- test: workload

    task test_workload();
      int symbols;
      int swap_symbol;
      int resource_blocks;
      int obs_offset;
      int ref_offset;
      int ids[$];
      evm_symbol sym;
      evm_symbol list[$];
      send_options_t options;
      bit [31:0] id;
      bit [31:0] status;
      real idle_start;
      real idle_end;
      real load_start;
      real load_end;
      longint busy_cycles;
      real subcarrier_cycles;
      int subcarriers;
      longint start_count;
      int bench_mismatches;

      check_arithmetic();

      $readmemh("tests/cases/workload_setup.hex", workload_setup);
      $readmemh("tests/cases/workload_weights.hex", workload_weights);
      $readmemh("tests/cases/workload_obs.hex", workload_obs);
      $readmemh("tests/cases/workload_ref.hex", workload_ref);
      $readmemh("tests/cases/workload_expected.hex", workload_expected);
      symbols = workload_setup[3];
      swap_symbol = workload_setup[4];
      resource_blocks = 0;
      for (int index = 0; index < symbols; index++)
        if (int'(workload_setup[6 + index][15:0]) > resource_blocks) resource_blocks = workload_setup[6 + index][15:0];
      for (int beat = 0; beat < WEIGHT_BEATS; beat++) begin
        weight_sets[SET_A][beat] = workload_weights[beat];
        weight_sets[SET_B][beat] = workload_weights[WEIGHT_BEATS + beat];
      end
      obs_offset = 0;
      ref_offset = 0;
      for (int index = 0; index < symbols; index++) begin
        sym = new(workload_setup[6 + index][15:0], workload_setup[6 + index][16]);
        for (int subcarrier = 0; subcarrier < sym.subcarriers(); subcarrier++) begin
          sym.references.push_back(workload_ref[ref_offset++]);
          for (int antenna = 0; antenna < ANTENNAS; antenna++) sym.observations.push_back(workload_obs[obs_offset++]);
        end
        list.push_back(sym);
      end

      start_block();
      reg_read(ADDR_ID, id);
      check(id[31:8] == 24'h4D4556, $sformatf("ID reads %h", id));
      $display("FIGURE lanes %0d", id[7:0]);
      clear_grids("workload clear");

      // disarmed window: both streams busy, no weight or register traffic
      idle_start = $realtime;
      options = plain_options();
      options.ref_lead = 4;
      for (int index = 0; index < 4; index++) void'(send_symbol(stimulus.random_symbol(resource_blocks, index == 1, 2047), options));
      wait_obs_count(obs_enqueued);
      wait_streams_drained();
      idle_end = $realtime;

      // weights in, then arm
      load_set(SET_A);
      swap_disarmed("workload first swap");
      read_status(status);
      check(status[STATUS_ACTIVE_SET] == 1, "workload: first set not active after the swap");
      model.load_count = 0;
      for (int beat = 0; beat < WEIGHT_BEATS; beat++) model.weight_beat(weight_sets[SET_B][beat], beat == WEIGHT_BEATS - 1);
      wgt_repeat_set = SET_B;
      wgt_repeat = 1;
      arm(workload_setup[0], workload_setup[1], workload_setup[2]);
      clear_events();

      // armed window: every source valid
      load_start = $realtime;
      options = plain_options();
      start_count = obs_accepted;
      foreach (list[index]) begin
        options.obs_delay = index == 0 ? 64 : 0;
        ids.push_back(send_symbol(list[index], options));
        if (index == swap_symbol) model.swap();
        model.symbol(list[index]);
      end
      subcarriers = 0;
      for (int index = 0; index < swap_symbol; index++) subcarriers += list[index].subcarriers();
      wait_obs_count(start_count + longint'(subcarriers) * ANTENNAS + 1);
      command(CTRL_SWAP);
      wait_streams_drained();
      load_end = $realtime;
      wgt_repeat = 0;

      // throughput over the data symbols that follow data symbols, up to the next symbol's first beat
    subcarriers = 0;
    busy_cycles = 0;
    for (int index = 1; index < symbols; index++) begin
      if (!list[index].dmrs && !list[index - 1].dmrs && obs_first_cycle.exists(ids[index])) begin
        if (index + 1 < symbols) busy_cycles += obs_first_cycle[ids[index + 1]] - obs_first_cycle[ids[index]];
        else busy_cycles += obs_last_cycle[ids[index]] + 1 - obs_first_cycle[ids[index]];
        subcarriers += list[index].subcarriers();
      end
    end
    if (subcarriers == 0) fail("workload: no data symbol for the throughput figure");
      else begin
        subcarrier_cycles = real'(busy_cycles) / subcarriers;
        if (subcarrier_cycles == $floor(subcarrier_cycles)) $display("FIGURE subcarrier_cycles %0d", int'(subcarrier_cycles));
        else $display("FIGURE subcarrier_cycles %0.2f", subcarrier_cycles);
      end
      $display("FIGURE idle_start_ns %0d", int'(idle_start));
      $display("FIGURE idle_end_ns %0d", int'(idle_end));
      $display("FIGURE load_start_ns %0d", int'(load_start));
      $display("FIGURE load_end_ns %0d", int'(load_end));

      disarm("workload disarm");
      wait_clk(4);
      flush_streams();
      read_status(status);
      check(status[STATUS_ACTIVE_SET] == 1'(model.active_set), "workload: second swap did not take effect at the DMRS symbol");
      check(model.active_set == 0, "workload: model did not swap at the DMRS symbol");
      check((model.events & 7'b000_0110) == workload_setup[5][6:0], "workload: bench model events differ from the reference model");
      check_events(DATAPATH_EVENTS, "workload");

      // bench model against the reference model
      bench_mismatches = 0;
      for (int layer = 0; layer < LAYERS; layer++)
        for (int rb = 0; rb < resource_blocks; rb++) begin
          if (model.estimate[layer][rb] != workload_expected[layer * resource_blocks + rb]) bench_mismatches++;
          if (model.sums[layer][rb] != workload_expected[(LAYERS + layer) * resource_blocks + rb]) bench_mismatches++;
        end
      if (bench_mismatches != 0) fail($sformatf("bench model differs from the reference model in %0d grid words", bench_mismatches));

      for (int layer = 0; layer < LAYERS; layer++)
        for (int rb = 0; rb < resource_blocks; rb++) begin
          expect_grid(GRID_ESTIMATE, layer, rb, workload_expected[layer * resource_blocks + rb], "workload");
          expect_grid(GRID_SUM, layer, rb, workload_expected[(LAYERS + layer) * resource_blocks + rb], "workload");
        end
      for (int layer = 0; layer < LAYERS; layer++) begin
        expect_grid(GRID_ESTIMATE, layer, resource_blocks, 64'h0, "workload untouched RB");
        expect_grid(GRID_SUM, layer, RB_MAX - 1, 64'h0, "workload untouched RB");
      end
    endtask

    // ---------------------------------------------------------------- test: host

    task test_host();
      bit [15:0] outside[8] = '{16'h0020, 16'h0024, 16'h0100, 16'h4000, 16'h7FFC, 16'hC000, 16'hE008, 16'hFFFC};
      bit [15:0] address;
      bit [31:0] value;
      bit [31:0] id;
      bit [31:0] status;
      bit [63:0] word;
      bit error;
      int waits;
      evm_symbol list[$];

      start_block();

      // reset values
      reg_read(ADDR_ID, id);
      check(id[31:8] == 24'h4D4556 && id[7:0] inside {8'd2, 8'd4}, $sformatf("ID reads %h", id));
      expect_register(ADDR_CTRL, 32'h0, "reset value");
      expect_register(ADDR_CONFIG, 32'h0, "reset value");
      expect_register(ADDR_CORR_THRESHOLD, 32'h1, "reset value");
      expect_register(ADDR_ENERGY_THRESHOLD, 32'h1, "reset value");
      expect_register(ADDR_STATUS, 32'h0, "reset value");
      expect_register(ADDR_EVENTS, 32'h0, "reset value");
      expect_register(ADDR_IRQ_ENABLE, 32'h0, "reset value");
      check(irq == 0, "irq high after reset");

      // field widths
      reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
      // LAYER_DISABLE in bits [7:4] reads back as written since release 1.2
      expect_register(ADDR_CONFIG, 32'h0000_00FF, "CONFIG width");
      reg_write(ADDR_CORR_THRESHOLD, 32'hFFFF_FFFF);
      expect_register(ADDR_CORR_THRESHOLD, 32'h0000_FFFF, "CORR_THRESHOLD width");
      reg_write(ADDR_ENERGY_THRESHOLD, 32'hFFFF_FFFF);
      expect_register(ADDR_ENERGY_THRESHOLD, 32'h000F_FFFF, "ENERGY_THRESHOLD width");
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_register(ADDR_IRQ_ENABLE, 32'h0000_007F, "IRQ_ENABLE width");
      reg_write(ADDR_EVENTS, 32'hFFFF_FFFF);
      expect_register(ADDR_EVENTS, 32'h0, "EVENTS after writing ones");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);

      // byte and halfword writes touch only their lanes
      reg_write(ADDR_CORR_THRESHOLD, 32'h0);
      reg_write(ADDR_CORR_THRESHOLD + 1, 32'h0000_AB00, 3'd0);
      expect_register(ADDR_CORR_THRESHOLD, 32'h0000_AB00, "byte write lane 1");
      reg_write(ADDR_CORR_THRESHOLD, 32'hFFFF_FFCD, 3'd0);
      expect_register(ADDR_CORR_THRESHOLD, 32'h0000_ABCD, "byte write lane 0");
      reg_write(ADDR_CORR_THRESHOLD + 2, 32'h1234_0000, 3'd1);
      expect_register(ADDR_CORR_THRESHOLD, 32'h0000_ABCD, "halfword write to unused bits");
      reg_write(ADDR_ENERGY_THRESHOLD, 32'h0);
      reg_write(ADDR_ENERGY_THRESHOLD + 2, 32'h0005_FFFF, 3'd1);
      expect_register(ADDR_ENERGY_THRESHOLD, 32'h0005_0000, "halfword write lane 2 and 3");
      reg_write(ADDR_ENERGY_THRESHOLD, 32'hFFFF_1234, 3'd1);
      expect_register(ADDR_ENERGY_THRESHOLD, 32'h0005_1234, "halfword write lane 0 and 1");
      reg_write(ADDR_ENERGY_THRESHOLD + 3, 32'hFF00_0000, 3'd0);
      expect_register(ADDR_ENERGY_THRESHOLD, 32'h0005_1234, "byte write to unused bits");
      reg_write(ADDR_CONFIG, 32'h0);
      reg_write(ADDR_CONFIG + 1, 32'h0000_0F0F, 3'd0);
      expect_register(ADDR_CONFIG, 32'h0, "byte write lane 1 of CONFIG");
      reg_write(ADDR_CONFIG, 32'h0000_0F03, 3'd0);
      expect_register(ADDR_CONFIG, 32'h3, "byte write lane 0 of CONFIG");
      reg_write(ADDR_IRQ_ENABLE + 2, 32'h00FF_00FF, 3'd0);
      expect_register(ADDR_IRQ_ENABLE, 32'h0, "byte write lane 2 of IRQ_ENABLE");

      // reads of every size return the whole word
      for (int offset = 0; offset < 4; offset++) begin
        ahb_single(0, ADDR_ID + 16'(offset), 0, 3'd0, value, error, waits);
        check(!error && value == id, $sformatf("byte read of ID at offset %0d returned %h", offset, value));
      end
      for (int offset = 0; offset < 4; offset += 2) begin
        ahb_single(0, ADDR_ID + 16'(offset), 0, 3'd1, value, error, waits);
        check(!error && value == id, $sformatf("halfword read of ID at offset %0d returned %h", offset, value));
      end
      ahb_single(0, ADDR_CORR_THRESHOLD + 3, 0, 3'd0, value, error, waits);
      check(!error && value == 32'h0000_ABCD, "byte read of CORR_THRESHOLD lane 3");

      // every ERROR case
      for (int size = 3; size < 8; size++) begin
        expect_error(0, ADDR_ID, 0, 3'(size), "transfer larger than 32 bits");
        expect_error(1, ADDR_CONFIG, 32'h5, 3'(size), "transfer larger than 32 bits");
        expect_error(0, grid_address(GRID_SUM, 0, 0, 0), 0, 3'(size), "grid transfer larger than 32 bits");
      end
      expect_register(ADDR_CONFIG, 32'h3, "CONFIG after refused writes");
      foreach (outside[index]) begin
        address = outside[index];
        expect_error(0, address, 0, 3'd2, "read outside the map");
        expect_error(1, address, 32'h1, 3'd2, "write outside the map");
      end
      expect_error(1, ADDR_ID, 32'h0, 3'd2, "write to ID");
      expect_error(1, ADDR_STATUS, 32'h1F, 3'd2, "write to STATUS");
      expect_error(1, ADDR_STATUS, 32'h1, 3'd0, "byte write to STATUS");
      expect_error(1, grid_address(GRID_ESTIMATE, 0, 0, 0), 32'h0, 3'd2, "write to the grid window");
      expect_error(1, grid_address(GRID_SUM, 3, 255, 1), 32'h0, 3'd2, "write to the grid window");
      expect_error(1, ADDR_CTRL, 32'h0, 3'd2, "CTRL without a command bit");
      expect_error(1, ADDR_CTRL, CTRL_ARM | CTRL_CLEAR, 3'd2, "CTRL with two command bits");
      expect_error(1, ADDR_CTRL, CTRL_DISARM | CTRL_SWAP, 3'd2, "CTRL with two command bits");
      expect_error(1, ADDR_CTRL, 32'hF, 3'd2, "CTRL with four command bits");
      expect_error(1, ADDR_CTRL + 1, 32'h0000_0001, 3'd0, "CTRL byte write without a command bit in its lane");
      expect_register(ADDR_ID, id, "ID after refused write");
      wait_clk(60);
      expect_register(ADDR_STATUS, 32'h0, "STATUS after refused commands");
      expect_register(ADDR_EVENTS, 32'h0, "EVENTS after refused commands");
      expect_register(ADDR_CTRL, 32'h0, "CTRL reads 0");

      // a command that does not apply has no effect, and a second CTRL write waits for the first
      ahb_list.delete();
      ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_DISARM, 3'd0));
      ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_DISARM));
      ahb_list.push_back(transfer(0, ADDR_STATUS));
      ahb_execute();
      check(!ahb_results[0].error && !ahb_results[1].error, "back-to-back CTRL writes got ERROR");
      check(ahb_results[1].waits > 0, "second CTRL write got no wait states while the first was crossing");
      wait_status(STATUS_COMMAND_BUSY, 0, "command channel free");
      wait_clk(40);
      expect_register(ADDR_EVENTS, 32'h0, "DISARM while disarmed");

      // IDLE, BUSY and bursts
      ahb_list.delete();
      ahb_list.push_back(transfer(1, ADDR_CONFIG, 32'h5));
      ahb_list.push_back(idle_transfer(1, HTRANS_BUSY));
      ahb_list.push_back(transfer(1, ADDR_CORR_THRESHOLD, 32'h1234));
      ahb_list[2].trans = HTRANS_SEQ;
      ahb_list.push_back(idle_transfer(1, HTRANS_IDLE));
      ahb_list.push_back(transfer(0, ADDR_CONFIG));
      ahb_list.push_back(transfer(0, ADDR_CORR_THRESHOLD));
      ahb_list[5].trans = HTRANS_SEQ;
      ahb_list.push_back(idle_transfer(0, HTRANS_IDLE));
      ahb_list.push_back(transfer(1, ADDR_IRQ_ENABLE, 32'h11));
      ahb_list.push_back(transfer(0, ADDR_IRQ_ENABLE));
      ahb_list.push_back(transfer(1, ADDR_IRQ_ENABLE, 32'h0));
      ahb_list.push_back(idle_transfer(1, HTRANS_BUSY));
      ahb_list.push_back(transfer(0, ADDR_IRQ_ENABLE));
      ahb_execute();
      foreach (ahb_results[index]) check(ahb_results[index].done && !ahb_results[index].error, $sformatf("sequence transfer %0d", index));
      check(ahb_results[4].rdata == 32'h5, "read of CONFIG in a sequence");
      check(ahb_results[5].rdata == 32'h1234, "read of CORR_THRESHOLD in a burst");
      check(ahb_results[8].rdata == 32'h11, "read directly after a write");
      check(ahb_results[11].rdata == 32'h0, "read after BUSY");

      // another slave holds ahb_hready low while our address phase waits
      ahb_list.delete();
      ahb_list.push_back(transfer(1, ADDR_CONFIG, 32'hFFFF_FFFF));
      ahb_list[0].sel = 0;
      ahb_list[0].other_waits = 3;
      ahb_list.push_back(transfer(1, ADDR_CONFIG, 32'h6));
      ahb_list.push_back(transfer(0, ADDR_CONFIG));
      ahb_list[2].sel = 0;
      ahb_list[2].other_waits = 2;
      ahb_list.push_back(transfer(0, ADDR_CONFIG));
      ahb_list.push_back(transfer(1, ADDR_IRQ_ENABLE, 32'h7F));
      ahb_list[4].sel = 0;
      ahb_list[4].other_waits = 4;
      ahb_list.push_back(transfer(1, ADDR_EVENTS, 32'h0));
      ahb_execute();
      check(ahb_results[3].rdata == 32'h6, $sformatf("CONFIG reads %h after a write behind another slave's wait states", ahb_results[3].rdata));
      expect_register(ADDR_IRQ_ENABLE, 32'h0, "write to another slave reached IRQ_ENABLE");

      // results read and cleared while disarmed
      model.reset_core();
      prepare_session(1, "host session");
      list.delete();
      list.push_back(stimulus.channel_symbol(2, 1));
      list.push_back(stimulus.channel_symbol(2, 0));
      run_symbols(list, fresh_options(), "host session");
      disarm("host session");
      check_events(DATAPATH_EVENTS, "host session");
      check_grids(2, "disarmed grid read");
      for (int layer = 0; layer < LAYERS; layer++) begin
        expect_grid(GRID_ESTIMATE, layer, 2, 64'h0, "disarmed grid read");
        expect_grid(GRID_SUM, layer, RB_MAX - 1, 64'h0, "disarmed grid read");
      end

      // grid halves: a register access between them keeps the held half, another grid read does not
      ahb_list.delete();
      ahb_list.push_back(transfer(0, grid_address(GRID_SUM, 1, 1, 0)));
      ahb_list.push_back(transfer(0, ADDR_STATUS));
      ahb_list.push_back(transfer(1, ADDR_IRQ_ENABLE, 32'h0));
      ahb_list.push_back(transfer(0, grid_address(GRID_SUM, 1, 1, 1)));
      ahb_list.push_back(transfer(0, grid_address(GRID_ESTIMATE, 2, 0, 1)));
      ahb_list.push_back(transfer(0, grid_address(GRID_ESTIMATE, 2, 0, 0), 0, 3'd1));
      ahb_list.push_back(transfer(0, grid_address(GRID_ESTIMATE, 2, 0, 1), 0, 3'd0));
      ahb_execute();
      foreach (ahb_results[index]) check(!ahb_results[index].error, $sformatf("grid half sequence transfer %0d got ERROR", index));
      check({ahb_results[3].rdata, ahb_results[0].rdata} == model.sums[1][1], "grid halves around register accesses");
      check(ahb_results[3].waits == 0, "held half after register accesses took wait states");
      check(ahb_results[4].rdata == model.estimate[2][0][63:32], "high half fetched without its low half");
      check({ahb_results[6].rdata, ahb_results[5].rdata} == model.estimate[2][0], "halfword and byte grid reads");

      // grid read while the core is in reset
      core_reset_assert();
      wait_hclk(12);
      ahb_single(0, grid_address(GRID_ESTIMATE, 0, 0, 0), 0, 3'd2, value, error, waits);
      check(error, "grid read while the core is in reset got OKAY");
      ahb_single(0, grid_address(GRID_SUM, 3, 1, 1), 0, 3'd2, value, error, waits);
      check(error, "high-half grid read while the core is in reset got OKAY");
      expect_register(ADDR_ID, id, "register read while the core is in reset");
      core_reset_release();
      model.reset_core();
      wait_hclk(8);
      expect_grid(GRID_ESTIMATE, 0, 0, model.estimate[0][0], "grid kept through a core reset");
      expect_grid(GRID_SUM, 3, 1, model.sums[3][1], "grid kept through a core reset");
      expect_register(ADDR_STATUS, 32'h0, "STATUS after core reset");

      // clear while disarmed
      clear_grids("disarmed clear");
      check_grids(3, "after clear");
      for (int layer = 0; layer < LAYERS; layer++) begin
        expect_grid(GRID_ESTIMATE, layer, RB_MAX - 1, 64'h0, "after clear");
        expect_grid(GRID_SUM, layer, 128, 64'h0, "after clear");
      end

      // clear while armed waits for the disarm
      reg_write(ADDR_CONFIG, 32'h1);
      command(CTRL_ARM);
      wait_status(STATUS_ARMED, 1, "arm for deferred clear");
      command(CTRL_CLEAR);
      wait_status(STATUS_CLEAR_BUSY, 1, "deferred clear");
      wait_clk(600);
      reg_read(ADDR_EVENTS, value);
      check(!value[EVENT_CLEAR_DONE], "clear completed while armed");
      read_status(status);
      check(status[STATUS_ARMED] && status[STATUS_CLEAR_BUSY], $sformatf("STATUS %h while a clear waits for disarm", status));
      command(CTRL_DISARM);
      wait_event(EVENT_DISARMED, "disarm before deferred clear");
      wait_event(EVENT_CLEAR_DONE, "deferred clear");
      wait_status(STATUS_CLEAR_BUSY, 0, "deferred clear");

      // arm while a clear runs waits for the clear
      ahb_list.delete();
      ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_CLEAR));
      ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_ARM));
      ahb_execute();
      check(!ahb_results[0].error && !ahb_results[1].error, "CLEAR then ARM got ERROR");
      wait_status(STATUS_ARMED, 1, "arm after clear");
      wait_event(EVENT_CLEAR_DONE, "clear before arm");
      command(CTRL_DISARM);
      wait_event(EVENT_DISARMED, "disarm after clear and arm");
      model.clear();

      // events and irq
      clear_events();
      send_weights(SET_A, 1, 0, 0);
      wait_event(EVENT_LOAD_ERROR, "load error event");
      send_weights(SET_A, 1, 0, 0);
      wait_clk(60);
      reg_read(ADDR_EVENTS, value);
      check(value[EVENT_LOAD_ERROR], "load error event not set");
      wait_hclk(4);
      check(irq == 0, "irq high with IRQ_ENABLE 0");
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_LOAD_ERROR);
      wait_hclk(3);
      check(irq == 1, "irq low with an enabled event");
      reg_write(ADDR_EVENTS, 32'h0);
      wait_hclk(3);
      check(irq == 1, "writing 0 to EVENTS cleared an event");
      reg_write(ADDR_EVENTS, ~(32'h1 << EVENT_LOAD_ERROR));
      wait_hclk(3);
      check(irq == 1, "writing other bits of EVENTS cleared an event");
      reg_write(ADDR_EVENTS, 32'h1 << EVENT_LOAD_ERROR);
      wait_hclk(3);
      check(irq == 0, "irq high after the event was cleared");
      expect_register(ADDR_EVENTS, 32'h0, "EVENTS after clearing");
      reg_write(ADDR_IRQ_ENABLE, 32'h7F);
      wait_hclk(3);
      check(irq == 0, "irq high with no event");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      model.events = '0;
    endtask

    // ---------------------------------------------------------------- test: weights

    task test_weights();
      bit [31:0] status;
      bit [31:0] value;
      evm_symbol list[$];
      evm_symbol sym;
      int ids[$];
      longint start;
      longint accepted;
      bit early;
      send_options_t options;

      fill_diagonal(SET_B);
      for (int beat = 0; beat < WEIGHT_BEATS; beat++) weight_sets[SET_C][beat] = weight_sets[SET_B][beat];
      for (int group = 0; group < WEIGHT_BEATS / ANTENNAS; group++)
        for (int layer = 0; layer < LAYERS; layer++)
          weight_sets[SET_C][group * ANTENNAS][32*layer +: 32] = {16'($urandom_range(4000)), 16'(12000 + $urandom_range(8000))};
      fill_random(SET_D);

      start_block();
      clear_grids("weights clear");

      // a load that ends early leaves the set not loaded
      send_weights(SET_A, 500, 499, 0);
      wait_weights_drained();
      wait_event(EVENT_LOAD_ERROR, "early last beat");
      read_status(status);
      check(!status[STATUS_IDLE_LOADED], "set counted as loaded after an early last beat");
      command(CTRL_SWAP);
      model.swap();
      wait_status(STATUS_SWAP_PENDING, 1, "swap waits for a load");
      read_status(status);
      check(!status[STATUS_ACTIVE_SET], "swap took effect without a loaded set");

      // a load without its last beat also fails, and the count restarts after it
      send_weights(SET_A, WEIGHT_BEATS, -1, 0);
      wait_weights_drained();
      wait_event(EVENT_LOAD_ERROR, "missing last beat");
      read_status(status);
      check(!status[STATUS_ACTIVE_SET] && status[STATUS_SWAP_PENDING], $sformatf("STATUS %h after a load without its last beat", status));

      // a good load while disarmed completes the pending swap at once
      send_set(SET_A, 10);
      wait_weights_drained();
      wait_event(EVENT_SWAP_DONE, "pending swap after a good load");
      read_status(status);
      check(status[STATUS_ACTIVE_SET] && !status[STATUS_SWAP_PENDING], $sformatf("STATUS %h after the swap", status));
      check(model.active_set == 1, "model did not swap");
      model.events = '0;

      // second set loaded while disarmed, then arm
      load_set(SET_B);
      wait_status(STATUS_IDLE_LOADED, 1, "second set loaded");
      arm(1, 1, 1);
      list.delete();
      list.push_back(stimulus.channel_symbol(2, 1));
      list.push_back(stimulus.channel_symbol(2, 0));
      list.push_back(stimulus.channel_symbol(2, 0));
      run_symbols(list, fresh_options(), "first armed symbols");

      // swap requested in a data symbol waits for the next DMRS symbol, and holds the weight stream
      list.delete();
      list.push_back(stimulus.channel_symbol(2, 0));
      list.push_back(stimulus.channel_symbol(2, 0));
      list.push_back(stimulus.channel_symbol(2, 1));
      list.push_back(stimulus.channel_symbol(2, 0));
      ids.delete();
      start = obs_accepted;
      foreach (list[index]) ids.push_back(send_symbol(list[index], plain_options()));
      wait_obs_count(start + 100);
      command(CTRL_SWAP);
      wait_status(STATUS_SWAP_PENDING, 1, "swap during a data symbol");
      model.symbol(list[0]);
      model.swap();
      model.symbol(list[1]);
      model.symbol(list[2]);
      send_set(SET_C);
      model.symbol(list[3]);
      accepted = wgt_accepted;
      early = 0;
      while (!obs_first_cycle.exists(ids[2])) begin
        read_status(status);
        if (!obs_first_cycle.exists(ids[2])) begin
          if (status[STATUS_ACTIVE_SET] != 1 || !status[STATUS_SWAP_PENDING]) early = 1;
          if (wgt_accepted != accepted) early = 1;
        end
      end
      check(!early, "swap took effect, or weight beats were taken, before the DMRS symbol");
      wait_streams_drained();
      wait_weights_drained();
      wait_event(EVENT_SWAP_DONE, "swap at the DMRS symbol");
      read_status(status);
      check(status[STATUS_ACTIVE_SET] == 0, "second set not active after the DMRS symbol");
      wait_status(STATUS_IDLE_LOADED, 1, "held weight beats loaded after the swap");

      // swap at a DMRS start with sets that differ only at antenna 0
      list.delete();
      list.push_back(stimulus.channel_symbol(3, 0));
      list.push_back(stimulus.channel_symbol(3, 1));
      list.push_back(stimulus.channel_symbol(3, 0));
      start = obs_accepted;
      ids.delete();
      foreach (list[index]) ids.push_back(send_symbol(list[index], plain_options()));
      wait_obs_count(start + 64);
      command(CTRL_SWAP);
      model.symbol(list[0]);
      model.swap();
      model.symbol(list[1]);
      model.symbol(list[2]);
      wait_streams_drained();
      wait_event(EVENT_SWAP_DONE, "swap to the set that differs at antenna 0");
      check(model.active_set == 1, "model did not take the antenna 0 set");
      for (int layer = 0; layer < LAYERS; layer++)
        expect_grid(GRID_ESTIMATE, layer, 0, model.estimate[layer][0], "RB 0 after a swap at the DMRS start");

      // a load that starts while a swap is pending is allowed, and the swap waits for it
      list.delete();
      list.push_back(stimulus.channel_symbol(2, 0));
      list.push_back(stimulus.channel_symbol(2, 0));
      foreach (list[index]) void'(send_symbol(list[index], plain_options()));
      foreach (list[index]) model.symbol(list[index]);
      accepted = wgt_accepted;
      send_set(SET_D, 30);
      while (wgt_accepted < accepted + 16) @(negedge clk);
      command(CTRL_SWAP);
      model.swap();
      wait_status(STATUS_SWAP_PENDING, 1, "swap during a load");
      wait_weights_drained();
      wait_streams_drained();
      read_status(status);
      check(status[STATUS_SWAP_PENDING] && status[STATUS_ACTIVE_SET] == 1, $sformatf("STATUS %h before the next DMRS symbol", status));
      list.delete();
      list.push_back(stimulus.channel_symbol(2, 1));
      list.push_back(stimulus.channel_symbol(2, 0));
      foreach (list[index]) begin
        void'(send_symbol(list[index], plain_options()));
        model.symbol(list[index]);
      end
      wait_streams_drained();
      wait_event(EVENT_SWAP_DONE, "swap after a load during the pending swap");
      check(model.active_set == 0, "model did not take the fourth set");

      disarm("weights disarm");
      model.events[EVENT_SWAP_DONE] = 0;
      check_events(DATAPATH_EVENTS, "weights");
      check_grids(3, "weights");
    endtask

    // ---------------------------------------------------------------- test: arming

    // The first symbol processed is the first one whose two first beats both come after ARM has taken
    // effect. ARM lands somewhere between arm_from and arm_to, so every start that this window allows
    // is tried with every allowed last symbol, and the grids must match one of them exactly.
    task expect_arming(evm_symbol list[$], int ids[$], evm_reference base, longint arm_from, longint arm_to,
                       int lasts[$], int resource_blocks, string what);
      int firsts[$];
      longint start;

      firsts.delete();
      foreach (ids[index]) begin
        if (!ref_first_cycle.exists(ids[index]) || !obs_first_cycle.exists(ids[index])) continue;
        start = ref_first_cycle[ids[index]] < obs_first_cycle[ids[index]] ? ref_first_cycle[ids[index]] : obs_first_cycle[ids[index]];
        if (start >= arm_from && start <= arm_to) firsts.push_back(index);
        if (start > arm_to) begin
          firsts.push_back(index);
          break;
        end
      end
      expect_session(list, firsts, lasts, base, resource_blocks, what);
    endtask

    // The grids must match the session from one of the allowed first symbols to one of the allowed
    // last symbols exactly, and no alignment error may be set.
    task expect_session(evm_symbol list[$], int firsts[$], int lasts[$], evm_reference base, int resource_blocks,
                        string what);
      evm_reference candidate;
      evm_reference best;
      int best_count;
      int count;
      bit matched;
      bit [31:0] value;

      read_grids(resource_blocks);
      matched = 0;
      best_count = 1 << 30;
      foreach (firsts[first_index])
        foreach (lasts[last_index]) begin
          candidate = base.copy();
          candidate.arm(1, 1, 1);
          for (int index = firsts[first_index]; index <= lasts[last_index]; index++) candidate.symbol(list[index]);
          candidate.disarm();
          count = grid_mismatches(candidate, resource_blocks);
          if (count < best_count) begin
            best_count = count;
            best = candidate;
          end
          if (count == 0 && !matched) begin
            matched = 1;
            model = candidate;
            $display("%s: first symbol %0d, last symbol %0d", what, firsts[first_index], lasts[last_index]);
          end
        end
      if (!matched) begin
        fail($sformatf("%s: grids match no allowed start and end symbol", what));
        report_mismatches(best, resource_blocks, what);
        model = best;
      end
      reg_read(ADDR_EVENTS, value);
      check(!value[EVENT_ALIGN_ERROR], $sformatf("%s: alignment error", what));
      clear_events();
    endtask

    // After a re-arm the first symbol processed is at the earliest the first whose observation first
    // beat follows ARM, and at the latest the first whose two first beats both follow it. ARM lands
    // between arm_from and arm_to.
    task rearm_firsts(input int ids[$], input longint arm_from, input longint arm_to, output int firsts[$]);
      firsts.delete();
      foreach (ids[index]) begin
        if (!obs_first_cycle.exists(ids[index]) || obs_first_cycle[ids[index]] < arm_from) continue;
        firsts.push_back(index);
        if (obs_first_cycle[ids[index]] > arm_to && ref_first_cycle.exists(ids[index]) && ref_first_cycle[ids[index]] > arm_to) break;
      end
      if (firsts.size() == 0) fail("no observation first beat came after ARM");
    endtask

    // Symbols stream continuously with the reference four subcarriers ahead. ARM and DISARM land at
    // times that the bench only knows to within the command crossing, so every start and end symbol
    // that the landing window allows is tried, and the grids must match one of them exactly.
    task test_arming();
      int id;
      evm_symbol list[$];
      int ids[$];
      longint starts[$];
      evm_reference base;
      int lasts[$];
      int resource_blocks;
      int target;
      int last_target;
      int lags[8];
      int points[8];
      int lag;
      string what;
      longint arm_from;
      longint arm_to;
      send_options_t options;
      bit dmrs_pattern[12];
      bit rearm_pattern[10];
      int firsts[$];
      longint dues[$];
      longint backlog;

      start_block();
      clear_grids("arming clear");
      load_set(SET_A);
      swap_disarmed("arming swap");
      reg_write(ADDR_CONFIG, 32'h1);
      clear_events();

      for (int iteration = 0; iteration < 5; iteration++) begin
        resource_blocks = 1 + iteration % 2;
        dmrs_pattern = '{0, 0, 0, 1, 0, 0, 1, 0, 0, 0, 0, 0};
        list.delete();
        ids.delete();
        starts.delete();
        options = plain_options();
        options.ref_lead = 4;
        for (int index = 0; index < 12; index++) begin
          list.push_back(stimulus.channel_symbol(resource_blocks, dmrs_pattern[index]));
          starts.push_back(obs_enqueued);
          ids.push_back(send_symbol(list[index], options));
        end
        base = model.copy();

        // arm after the reference first beat of a data or DMRS symbol, or just before it
        target = iteration == 2 ? 3 : 1 + int'($urandom_range(1));
        if (iteration % 2 == 0) begin
          while (!ref_first_cycle.exists(ids[target])) @(negedge clk);
          wait_clk(int'($urandom_range(70)));
        end else begin
          wait_obs_count(starts[target] - 64 - longint'($urandom_range(40)));
        end
        arm_from = cycle;
        command(CTRL_ARM);
        arm_to = cycle + 40;

        // disarm in the middle of a symbol, or close to its last beat
        last_target = iteration == 4 ? 11 : 9;
        if (iteration < 2) wait_obs_count(starts[last_target] + list[last_target].subcarriers() * ANTENNAS / 2);
        else wait_obs_count(starts[last_target] + list[last_target].subcarriers() * ANTENNAS - 4 - longint'($urandom_range(20)));
        command(CTRL_DISARM);
        wait_event(EVENT_DISARMED, "arming disarm");
        wait_streams_drained();

        lasts.delete();
        lasts.push_back(last_target);
        if (iteration >= 2 && last_target < 11) lasts.push_back(last_target + 1);
        expect_arming(list, ids, base, arm_from, arm_to, lasts, resource_blocks, $sformatf("arming %0d", iteration));
      end

      // disarm close to the last beat when no symbol follows
      list.delete();
      list.push_back(stimulus.channel_symbol(2, 1));
      list.push_back(stimulus.channel_symbol(2, 0));
      list.push_back(stimulus.channel_symbol(2, 0));
      arm(1, 1, 1);
      starts.delete();
      options = fresh_options();
      foreach (list[index]) begin
        starts.push_back(obs_enqueued);
        void'(send_symbol(list[index], options));
        options.obs_delay = 0;
        model.symbol(list[index]);
      end
      wait_obs_count(starts[2] + list[2].subcarriers() * ANTENNAS - 3);
      command(CTRL_DISARM);
      wait_event(EVENT_DISARMED, "disarm on the last beat");
      model.disarm();
      wait_streams_drained();
      check_grids(2, "disarm on the last beat");
      check_events(DATAPATH_EVENTS, "arming");

      // DISARM while waiting for the first observation beat takes effect at once and drops the
      // stored reference
      arm(1, 1, 1);
      options = plain_options();
      options.obs_beats = 0;
      id = send_symbol(stimulus.channel_symbol(1, 1), options);
      while (!ref_first_cycle.exists(id)) @(negedge clk);
      wait_clk(40);
      command(CTRL_DISARM);
      wait_event(EVENT_DISARMED, "disarm while waiting for the observation", 2000);
      wait_streams_drained();
      model.disarm();
      model.events[EVENT_DISARMED] = 0;
      arm(1, 1, 1);
      list.delete();
      list.push_back(stimulus.channel_symbol(2, 1));
      list.push_back(stimulus.channel_symbol(2, 0));
      run_symbols(list, fresh_options(), "after disarm while waiting");
      disarm("after disarm while waiting");
      check_events(DATAPATH_EVENTS, "after disarm while waiting");
      check_grids(2, "after disarm while waiting");

      // armed before the first beats, reference first beat one cycle after the observation's
      list.delete();
      list.push_back(stimulus.channel_symbol(1, 1));
      list.push_back(stimulus.channel_symbol(1, 1));
      list.push_back(stimulus.channel_symbol(1, 0));
      arm(1, 1, 1);
      options = plain_options();
      options.obs_delay = 40;
      options.ref_lag = 1;
      ids.delete();
      foreach (list[index]) begin
        ids.push_back(send_symbol(list[index], options));
        options.obs_delay = 0;
        model.symbol(list[index]);
      end
      wait_streams_drained(20000);
      foreach (ids[index])
        check(ref_first_cycle[ids[index]] == obs_first_cycle[ids[index]] + 1,
              $sformatf("reference one beat behind: symbol %0d has its reference first beat %0d cycles after the observation's",
                        index, ref_first_cycle[ids[index]] - obs_first_cycle[ids[index]]));
      disarm("reference one beat behind");
      check_events(DATAPATH_EVENTS, "reference one beat behind");
      check_grids(1, "reference one beat behind");

      // Continuous 1 RB symbols with the reference from 15 observation beats behind to 10 subcarriers
      // ahead. ARM comes before a symbol (0), between its two first beats (1), in its middle (2) or
      // near its end (3). At point 1 a lagging reference comes 200 cycles after the observation's first
      // beat, because the observation holds there, so that ARM lands between the two first beats.
      lags = '{15, 15, 8, 4, 1, -160, -160, -64};
      points = '{1, 0, 2, 1, 3, 0, 1, 3};
      dmrs_pattern = '{0, 1, 1, 0, 1, 0, 0, 1, 0, 0, 0, 0};
      for (int iteration = 0; iteration < 8; iteration++) begin
        lag = lags[iteration];
        clear_grids("offset clear");
        target = 2;
        last_target = 6;
        list.delete();
        ids.delete();
        starts.delete();
        options = plain_options();
        if (lag > 0) options.ref_lag = lag;
        else options.ref_lead = -lag / ANTENNAS;
        for (int index = 0; index < 8; index++) begin
          list.push_back(stimulus.channel_symbol(1, dmrs_pattern[index]));
          starts.push_back(obs_enqueued);
          options.obs_hold_beat = points[iteration] == 1 && lag > 0 && index == target ? 1 : -1;
          options.obs_hold_cycles = 200;
          ids.push_back(send_symbol(list[index], options));
        end
        base = model.copy();

        case (points[iteration])
          0: wait_obs_count(starts[target] - (lag < 0 ? -lag : 0) - 30 - longint'($urandom_range(30)));
          1: begin
            if (lag > 0) while (!obs_first_cycle.exists(ids[target])) @(negedge clk);
            else while (!ref_first_cycle.exists(ids[target])) @(negedge clk);
            wait_clk(10);
          end
          2: wait_obs_count(starts[target] + list[target].subcarriers() * ANTENNAS / 2);
          default: wait_obs_count(starts[target] + list[target].subcarriers() * ANTENNAS - 4 - longint'($urandom_range(20)));
        endcase
        arm_from = cycle;
        command(CTRL_ARM);
        arm_to = cycle + 40;

        wait_obs_count(starts[last_target] + list[last_target].subcarriers() * ANTENNAS / 2);
        command(CTRL_DISARM);
        wait_event(EVENT_DISARMED, "offset disarm");
        wait_streams_drained(20000);
        lasts.delete();
        lasts.push_back(last_target);
        if (lag < 0) what = $sformatf("reference lead %0d, ARM at point %0d", -lag, points[iteration]);
        else what = $sformatf("reference lag %0d, ARM at point %0d", lag, points[iteration]);
        expect_arming(list, ids, base, arm_from, arm_to, lasts, 1, what);
      end

      // Re-arming with the observation behind its schedule. Both sources follow cycle schedules at the
      // nominal lead, so each wait for DMRS gains sets the observation back while the reference source
      // stays on time. DISARM lands in the symbol after the last wait, and ARM follows DISARMED at once.
      // The first symbol processed must pair with its own reference, with no alignment error, sums
      // resume at the next DMRS symbol, and the last DISARM completes.
      //   0: 2 RB, symbols D X X X D X D X D X, one wait, disarm in symbol 1
      //   1: 2 RB, symbols D X D X X D X D X X, two waits, disarm in symbol 3
      //   2: 1 RB, symbols D X X D X D X D X X, one wait, disarm in symbol 1
      //   3: 1 RB, symbols as 1, two waits, disarm in symbol 3
      for (int variant = 0; variant < 4; variant++) begin
        what = $sformatf("re-arm %0d", variant);
        resource_blocks = variant < 2 ? 2 : 1;
        case (variant)
          0: rearm_pattern = '{1, 0, 0, 0, 1, 0, 1, 0, 1, 0};
          2: rearm_pattern = '{1, 0, 0, 1, 0, 1, 0, 1, 0, 0};
          default: rearm_pattern = '{1, 0, 1, 0, 0, 1, 0, 1, 0, 0};
        endcase
        target = variant % 2 == 0 ? 1 : 3;
        clear_grids(what);
        clear_events();
        arm(1, 1, 1);
        list.delete();
        ids.delete();
        starts.delete();
        dues.delete();
        options = plain_options();
        options.ref_lead = 4;
        options.due_start = cycle + 100;
        for (int index = 0; index < 10; index++) begin
          list.push_back(stimulus.channel_symbol(resource_blocks, rearm_pattern[index]));
          starts.push_back(obs_enqueued);
          dues.push_back(options.due_start);
          ids.push_back(send_symbol(list[index], options));
          options.due_start += list[index].subcarriers() * ANTENNAS;
        end

        // the observation must lag its schedule by about one wait for gains per wait
        wait_obs_count(starts[target] + ANTENNAS);
        backlog = cycle - dues[target] - ANTENNAS;
        check(backlog > 150 * (1 + variant % 2), $sformatf("%s: observation only %0d cycles behind its schedule", what, backlog));
        command(CTRL_DISARM);
        wait_event(EVENT_DISARMED, what);
        arm_from = cycle;
        command(CTRL_ARM);
        wait_status(STATUS_ARMED, 1, what);
        arm_to = cycle;
        for (int index = 0; index <= target; index++) model.symbol(list[index]);
        model.disarm();
        model.events[EVENT_DISARMED] = 0;
        base = model.copy();

        wait_streams_drained(20000);
        disarm(what);
        check(obs_first_cycle[ids[target + 1]] < arm_from, $sformatf("%s: symbol %0d started after ARM", what, target + 1));
        $display("%s: %0d cycles behind, ARM from cycle %0d to %0d, observation first beats %0d and %0d, reference first beat %0d",
                 what, backlog, arm_from, arm_to, obs_first_cycle[ids[target + 1]], obs_first_cycle[ids[target + 2]],
                 ref_first_cycle[ids[target + 2]]);
        rearm_firsts(ids, arm_from, arm_to, firsts);
        lasts.delete();
        lasts.push_back(9);
        expect_session(list, firsts, lasts, base, resource_blocks, what);
      end
    endtask

    // ---------------------------------------------------------------- test: gaps

    task test_gaps();
      evm_symbol list[$];
      send_options_t options;
      longint stalls;
      longint full;
      longint ref_base;
      longint obs_base;
      longint lead;
      longint max_lead;
      bit [31:0] status;

      fill_diagonal(SET_B);
      start_block();
      prepare_session(1, "gaps session");
      send_set(SET_B, 30);

      // random gaps on all three streams, and a reference held back
      options = fresh_options();
      options.obs_gap_percent = 25;
      options.ref_gap_percent = 25;
      options.gap_max = 5;
      list.delete();
      list.push_back(stimulus.channel_symbol(3, 1));
      list.push_back(stimulus.channel_symbol(3, 0));
      list.push_back(stimulus.channel_symbol(3, 0));
      stalls = obs_stall_cycles;
      foreach (list[index]) begin
        if (index == 1) begin
          options.ref_hold_subcarrier = 5 + int'($urandom_range(20));
          options.ref_hold_cycles = 250;
        end else begin
          options.ref_hold_subcarrier = -1;
        end
        void'(send_symbol(list[index], options));
        options.obs_delay = 0;
        model.symbol(list[index]);
      end
      wait_streams_drained();
      check(obs_stall_cycles - stalls >= 40, $sformatf("observation stalled %0d cycles for a lagging reference", obs_stall_cycles - stalls));
      wait_weights_drained();
      check_grids(3, "gaps");

      // weights loaded with gaps during traffic, swapped in at the next DMRS symbol
      command(CTRL_SWAP);
      model.swap();
      wait_status(STATUS_SWAP_PENDING, 1, "gaps swap");
      options.ref_hold_subcarrier = -1;
      list.delete();
      list.push_back(stimulus.channel_symbol(2, 0));
      list.push_back(stimulus.channel_symbol(2, 1));
      list.push_back(stimulus.channel_symbol(2, 0));
      foreach (list[index]) begin
        void'(send_symbol(list[index], options));
        model.symbol(list[index]);
      end
      wait_streams_drained();
      wait_event(EVENT_SWAP_DONE, "gaps swap");
      model.events[EVENT_SWAP_DONE] = 0;

      // reference overrun: a slow observation and a reference that is always valid
      options = plain_options();
      options.obs_gap_percent = 60;
      options.gap_max = 6;
      list.delete();
      list.push_back(stimulus.channel_symbol(3, 0));
      list.push_back(stimulus.channel_symbol(2, 0));
      full = ref_full_cycles;
      ref_base = ref_accepted;
      obs_base = obs_accepted;
      max_lead = 0;
      foreach (list[index]) begin
        void'(send_symbol(list[index], options));
        model.symbol(list[index]);
      end
      while (obs_queue.size() > 0 || obs_tvalid) begin
        @(negedge clk);
        lead = (ref_accepted - ref_base) - (obs_accepted - obs_base) / ANTENNAS;
        if (lead > max_lead) max_lead = lead;
      end
      wait_streams_drained();
      check(ref_full_cycles - full > 100, "reference stream was never held by a full buffer");
      check(max_lead >= 7, $sformatf("reference ran only %0d beats ahead of the observation", max_lead - 1));
      $display("gaps: reference ran up to %0d beats ahead, %0d cycles held", max_lead - 1, ref_full_cycles - full);

      disarm("gaps disarm");
      check_events(DATAPATH_EVENTS, "gaps");
      check_grids(3, "gaps");
      read_status(status);
      check(status[STATUS_ACTIVE_SET] == 1'(model.active_set), "gaps: active set");
    endtask

    // ---------------------------------------------------------------- test: small

    task check_halves(bit [31:0] low, bit [31:0] high, bit [63:0] snapshots[$], bit same_fetch, string what);
      bit found_low;
      bit found_high;
      bit found_pair;
      found_low = 0;
      found_high = 0;
      found_pair = 0;
      foreach (snapshots[index]) begin
        if (snapshots[index][31:0] == low) found_low = 1;
        if (snapshots[index][63:32] == high) found_high = 1;
        if (snapshots[index] == {high, low}) found_pair = 1;
      end
      if (same_fetch ? !found_pair : !(found_low && found_high))
        fail($sformatf("%s: halves %h %h are not from one update", what, high, low));
    endtask

    task test_small();
      evm_reference probe;
      longint levels[$];
      longint corr_i;
      longint corr_q;
      longint power;
      longint threshold;
      bit [63:0] word;
      evm_symbol list[$];
      evm_symbol sym;
      evm_symbol cut;
      send_options_t options;
      bit [63:0] snapshots[$];
      bit [31:0] value;
      int layer;
      int rb;
      int reads;
      longint start;
      int ids[$];
      string what;
      int stray_beats[8];

      start_block();
      prepare_session(1, "small session");

      // one and two RB symbols back to back
      list.delete();
      list.push_back(stimulus.channel_symbol(1, 1));
      list.push_back(stimulus.channel_symbol(1, 0));
      list.push_back(stimulus.channel_symbol(1, 0));
      list.push_back(stimulus.channel_symbol(2, 1));
      list.push_back(stimulus.channel_symbol(2, 0));
      list.push_back(stimulus.channel_symbol(1, 1));
      list.push_back(stimulus.channel_symbol(1, 0));
      run_symbols(list, fresh_options(), "small symbols");
      check_events(DATAPATH_EVENTS, "small symbols");
      check_grids(2, "small symbols");

      // one silent layer
      list.delete();
      list.push_back(stimulus.channel_symbol(3, 1, 1, 2));
      list.push_back(stimulus.channel_symbol(3, 0));
      options = plain_options();
      foreach (list[index]) begin
        void'(send_symbol(list[index], options));
        model.symbol(list[index]);
      end
      wait_streams_drained();
      check(model.estimate[2][1] == 64'h8000_0000_0000_0000, "model did not mark the silent layer");
      expect_grid(GRID_ESTIMATE, 2, 1, 64'h8000_0000_0000_0000, "silent layer");
      wait_event(EVENT_RB_INVALID, "silent layer");
      model.events[EVENT_RB_INVALID] = 0;
      check_events(DATAPATH_EVENTS, "silent layer");
      check_grids(3, "silent layer");

      // framing and pairing errors, each followed by recovery at the next DMRS symbol: an
      // observation symbol one subcarrier short, both streams one subcarrier short (no whole
      // RB), a first-beat flag on antenna 5, and a DMRS flag that disagrees with the reference
      for (int fault = 0; fault < 4; fault++) begin
        list.delete();
        list.push_back(stimulus.channel_symbol(2, 0));
        list.push_back(stimulus.channel_symbol(2, 0));
        list.push_back(stimulus.channel_symbol(2, 0));
        list.push_back(stimulus.channel_symbol(2, 0));
        list.push_back(stimulus.channel_symbol(2, 1));
        list.push_back(stimulus.channel_symbol(2, 0));
        options = plain_options();
        options.ref_lead = 4;
        foreach (list[index]) begin
          options.end_early = index == 1 && fault == 0;
          options.short_symbol = index == 1 && fault == 1;
          options.stray_first = index == 1 && fault == 2 ? 3 * ANTENNAS + 5 : -1;
          options.flip_dmrs = index == 1 && fault == 3;
          void'(send_symbol(list[index], options));
        end
        model.symbol(list[0]);
        if (fault < 2) model.symbol(list[1].head(1));
        model.align_error();
        for (int index = 3; index < 6; index++) model.symbol(list[index]);
        wait_streams_drained();
        wait_clk(400);
        check_events(DATAPATH_EVENTS, $sformatf("alignment fault %0d", fault));
        check_grids(2, $sformatf("recovery after alignment fault %0d", fault));
      end

      // Restart after a fault in S3 of seven 1 RB symbols: S4 pairs with its own reference whether
      // the reference is ahead or behind, and sums resume at S4. The schedules make the reference
      // run ahead while S2 waits for the gains of S1.
      //   0: nominal lead on a schedule, obs_tlast also on antenna 7 of the last subcarrier
      //   1: reference 15 beats behind, DMRS flag of the observation wrong
      //   2: reference 10 subcarriers ahead on a schedule, first-beat flag on antenna 5 of subcarrier 1
      //   3: reference 1 beat behind, obs_tlast also on antenna 7 of the last subcarrier
      //   4: nominal lead on a schedule, first-beat flag on antenna 7 of subcarrier 0
      disarm("before the restarts");
      for (int variant = 0; variant < 5; variant++) begin
        what = $sformatf("restart %0d", variant);
        clear_grids(what);
        clear_events();
        arm(1, 1, 1);
        list.delete();
        ids.delete();
        list.push_back(stimulus.channel_symbol(1, 1));
        list.push_back(stimulus.channel_symbol(1, 0));
        list.push_back(stimulus.channel_symbol(1, 0));
        list.push_back(stimulus.channel_symbol(1, 1));
        list.push_back(stimulus.channel_symbol(1, 0));
        list.push_back(stimulus.channel_symbol(1, 1));
        list.push_back(stimulus.channel_symbol(1, 0));
        options = plain_options();
        case (variant)
          0: begin
            options.ref_lead = 4;
            options.due_start = cycle + 100;
          end
          1: options.ref_lag = 15;
          2: begin
            options.ref_lead = 10;
            options.due_start = cycle + 200;
          end
          3: options.ref_lag = 1;
          default: begin
            options.ref_lead = 4;
            options.due_start = cycle + 100;
          end
        endcase
        if (options.due_start < 0) options.obs_delay = 40;
        foreach (list[index]) begin
          options.stray_last = index == 2 && (variant == 0 || variant == 3) ? 11 * ANTENNAS + 7 : -1;
          options.flip_dmrs = index == 2 && variant == 1;
          options.stray_first = index == 2 && variant == 2 ? ANTENNAS + 5 : index == 2 && variant == 4 ? 7 : -1;
          ids.push_back(send_symbol(list[index], options));
          if (options.due_start >= 0) options.due_start += list[index].subcarriers() * ANTENNAS;
          options.obs_delay = 0;
        end
        model.symbol(list[0]);
        model.symbol(list[1]);
        model.align_error();
        for (int index = 3; index < 7; index++) model.symbol(list[index]);

        // exactly one alignment error, and the disarm needs no further symbol
        wait_event(EVENT_ALIGN_ERROR, what);
        model.events[EVENT_ALIGN_ERROR] = 0;
        wait_streams_drained(20000);
        command(CTRL_DISARM);
        wait_event(EVENT_DISARMED, what, 2000);
        model.disarm();
        model.events[EVENT_DISARMED] = 0;
        if (variant % 2 == 0)
          check(ref_first_cycle[ids[3]] < obs_last_cycle[ids[2]] - ANTENNAS, $sformatf("%s: reference of S4 not ahead at the fault", what));
        else
          check(ref_first_cycle[ids[3]] > obs_first_cycle[ids[3]], $sformatf("%s: reference of S4 not behind its observation", what));
        check_events(DATAPATH_EVENTS, what);
        check_grids(1, what);
      end
      arm(1, 1, 1);

      // alignment and load errors a few cycles apart are both reported
      for (int offset = -6; offset <= 6; offset++) begin
        sym = stimulus.channel_symbol(1, 0);
        options = plain_options();
        options.obs_delay = 64;
        options.obs_beats = 8;
        @(negedge clk);
        #0.01;
        void'(send_symbol(sym, options));
        send_weights(SET_A, 1, 0, 0);
        wgt_queue[wgt_queue.size() - 1].gap = 64 + 7 + offset;
        model.align_error();
        wait_streams_drained();
        wait_weights_drained();
        wait_clk(60);
        reg_read(ADDR_EVENTS, value);
        if (!value[EVENT_ALIGN_ERROR] || !value[EVENT_LOAD_ERROR])
          fail($sformatf("events %h a few cycles apart (offset %0d): one was lost", value, offset));
        clear_events();
        flush_streams();
      end

      // DMRS RBs back to back with full-scale operands, gains of every kind, and saturating sums
      disarm("small disarm");
      model.events = '0;
      fill_random(SET_D);
      load_set(SET_D);
      swap_disarmed("full-scale set");
      arm(0, 1, 1);
      list.delete();
      list.push_back(stimulus.random_symbol(4, 1, 2047));
      list.push_back(stimulus.random_symbol(4, 0, 300));
      list.push_back(stimulus.random_symbol(4, 1, 20));
      list.push_back(stimulus.random_symbol(4, 0, 2047));
      list.push_back(stimulus.random_symbol(3, 1, 300));
      list.push_back(stimulus.random_symbol(3, 0, 1000));
      run_symbols(list, fresh_options(), "full-scale symbols");
      check(model.events[EVENT_SATURATED], "model did not saturate");
      wait_clk(100);
      check_events(DATAPATH_EVENTS, "full-scale symbols");
      check_grids(4, "full-scale symbols");

      // thresholds placed at the correlations and energies that the RBs reach: one RB sits just
      // below each correlation threshold, and one has a negative part exactly at it
      disarm("small threshold disarm");
      load_set(SET_A);
      swap_disarmed("threshold set");
      for (int pass = 0; pass < 4; pass++) begin
        sym = stimulus.channel_symbol(6, 1, -1, -1, -1);
        probe = model.copy();
        probe.arm(6, 1, 1);
        probe.symbol(sym);
        levels.delete();
        for (int rb = 0; rb < 6; rb++)
          for (int layer = 0; layer < LAYERS; layer++) begin
            corr_i = probe.last_corr_i[layer][rb];
            corr_q = probe.last_corr_q[layer][rb];
            case (pass)
              0: levels.push_back(magnitude(corr_i) > magnitude(corr_q) ? magnitude(corr_i) : magnitude(corr_q));
              1: if (corr_i < 0 && magnitude(corr_q) < -corr_i) levels.push_back(-corr_i);
              2: if (corr_q < 0 && magnitude(corr_i) < -corr_q) levels.push_back(-corr_q);
              default: levels.push_back(probe.last_power[layer][rb]);
            endcase
          end
        levels.sort();
        if (levels.size() == 0) levels.push_back(1);
        threshold = levels[levels.size() / 2] + (pass == 1 || pass == 2 ? 0 : 1);
        threshold = limit(threshold, 1, pass == 3 ? 1048575 : 65535);
        $display("small: %s threshold %0d", pass == 3 ? "energy" : "correlation", threshold);
        if (pass < 3) arm(6, int'(threshold), 1);
        else arm(6, 1, int'(threshold));
        list.delete();
        list.push_back(sym);
        list.push_back(stimulus.channel_symbol(6, 0, -1, -1, -1));
        run_symbols(list, fresh_options(), "thresholds");
        disarm("thresholds");
        check(model.events[EVENT_RB_INVALID] || pass == 1 || pass == 2, "model found no RB below the threshold");
        check_events(DATAPATH_EVENTS, "thresholds");
        check_grids(6, "thresholds");
      end

      // zero thresholds: a silent layer still gets no gain
      arm(1, 0, 0);
      list.delete();
      list.push_back(stimulus.channel_symbol(2, 1, 1, 0));
      list.push_back(stimulus.channel_symbol(2, 0));
      run_symbols(list, fresh_options(), "zero thresholds");
      disarm("zero thresholds");
      check(model.estimate[0][1] == 64'h8000_0000_0000_0000, "model gave a gain to a silent layer");
      check_events(DATAPATH_EVENTS, "zero thresholds");
      check_grids(2, "zero thresholds");

      // full-scale reference with a strong channel: large divider operands
      arm(0, 1, 1);
      list.delete();
      list.push_back(stimulus.channel_symbol(4, 1, -1, -1, 127));
      list.push_back(stimulus.channel_symbol(4, 0, -1, -1, 127));
      run_symbols(list, fresh_options(), "full-scale reference");
      check_events(DATAPATH_EVENTS, "full-scale reference");
      check_grids(4, "full-scale reference");

      // two-half grid reads while the sums are updated
      disarm("small second disarm");
      clear_grids("small clear");
      fill_diagonal(SET_B);
      load_set(SET_B);
      swap_disarmed("diagonal set");
      arm(1, 1, 1);
      clear_events();
      list.delete();
      list.push_back(stimulus.channel_symbol(4, 1));
      for (int index = 0; index < 4; index++) list.push_back(stimulus.channel_symbol(4, 0));
      layer = int'($urandom_range(3));
      rb = int'($urandom_range(3));
      snapshots.delete();
      snapshots.push_back(model.sums[layer][rb]);
      options = fresh_options();
      options.obs_delay += 64;
      foreach (list[index]) begin
        void'(send_symbol(list[index], options));
        options.obs_delay = 0;
        model.symbol(list[index]);
        snapshots.push_back(model.sums[layer][rb]);
      end
      reads = 0;
      while (obs_queue.size() > 0 || obs_tvalid) begin
        ahb_list.delete();
        ahb_list.push_back(transfer(0, grid_address(GRID_SUM, layer, rb, 0)));
        if (reads % 3 == 1) ahb_list.push_back(transfer(0, ADDR_STATUS));
        ahb_list.push_back(transfer(0, grid_address(GRID_SUM, layer, rb, 1)));
        if (reads % 3 == 2) begin
          ahb_list.push_back(transfer(0, grid_address(GRID_ESTIMATE, layer, rb, 0)));
          ahb_list.push_back(transfer(0, grid_address(GRID_SUM, layer, rb, 1)));
        end
        ahb_execute();
        foreach (ahb_results[index]) check(!ahb_results[index].error, "grid read during an update got ERROR");
        check_halves(ahb_results[0].rdata, ahb_results[reads % 3 == 1 ? 2 : 1].rdata, snapshots, 1, "sum word during an update");
        if (reads % 3 == 2) check_halves(ahb_results[0].rdata, ahb_results[3].rdata, snapshots, 0, "sum word read anew");
        reads++;
      end
      wait_streams_drained();
      $display("small: %0d two-half reads of sum layer %0d RB %0d during %0d updates", reads, layer, rb, snapshots.size() - 1);
      disarm("small last disarm");
      check_events(DATAPATH_EVENTS, "two-half reads");
      check_grids(4, "two-half reads");

      // Reference framing faults among 1 RB symbols D0 X1 X2 D3 X4 D5 X6 D7 X8 on cycle schedules at the
      // nominal lead. The restart discards the faulty reference symbol up to its last beat and keeps
      // the beats of the next one, so D3 pairs with its own reference and sums resume after it. D3 and
      // any symbol after an error are scheduled 300 cycles late, so that each error is read and cleared
      // before the next pair is checked.
      //   0: no first flag on beat 0 of the reference of X2
      //   1 to 3: a first flag on beat 1, 5 or 10 of the reference of X2
      //   4: a first flag on antenna 5 of subcarrier 1 of the observation of X1, and no first flag on
      //      beat 0 of the reference of X2, which gives an error of its own
      //   5: a last flag on beat 10 of the reference of X2 as well as on beat 11
      //   6: as 5, and no first flag on beat 0 of the reference of D3, which gives an error of its own,
      //      so sums resume at D5
      //   7: as 4 on subcarrier 11, so that the discard starts at the last beat of the reference of X1
      //      and ends there
      //   8: a 3 RB reference of X2 against its 1 RB observation, so that the pair at subcarrier 11 fails
      //      and the discard runs to beat 35. D3 is not delayed here, so that its first subcarrier waits
      //      while the block takes more surplus beats than the buffer and the slice can hold.
      stray_beats = '{-1, 1, 5, 10, -1, -1, -1, -1};
      for (int variant = 0; variant < 9; variant++) begin
        longint held_beat;
        longint reference_mark;
        int waited;

        what = $sformatf("reference fault %0d", variant);
        clear_grids(what);
        clear_events();
        arm(1, 1, 1);
        list.delete();
        list.push_back(stimulus.channel_symbol(1, 1));
        list.push_back(stimulus.channel_symbol(1, 0));
        list.push_back(stimulus.channel_symbol(1, 0));
        list.push_back(stimulus.channel_symbol(1, 1));
        list.push_back(stimulus.channel_symbol(1, 0));
        list.push_back(stimulus.channel_symbol(1, 1));
        list.push_back(stimulus.channel_symbol(1, 0));
        list.push_back(stimulus.channel_symbol(1, 1));
        list.push_back(stimulus.channel_symbol(1, 0));
        options = plain_options();
        options.ref_lead = 4;
        options.due_start = cycle + 100;
        ids.delete();
        foreach (list[index]) begin
          options.ref_first_missing = (index == 2 && variant inside {0, 4, 7}) || (index == 3 && variant == 6);
          options.ref_stray_first = index == 2 && variant < 4 ? stray_beats[variant] : -1;
          options.ref_stray_last = index == 2 && variant inside {5, 6} ? 10 : -1;
          options.ref_extra_beats = index == 2 && variant == 8 ? 2 * SUBCARRIERS_PER_RB : 0;
          options.stray_first = index != 1 ? -1 : variant == 4 ? ANTENNAS + 5 : variant == 7 ? 11 * ANTENNAS + 5 : -1;
          if ((index == 3 && variant != 8) || (index == 2 && variant inside {4, 7}) || (index == 4 && variant == 6)) options.due_start += 300;
          if (index == 3) held_beat = obs_enqueued + ANTENNAS - 1;
          ids.push_back(send_symbol(list[index], options));
          options.due_start += list[index].subcarriers() * ANTENNAS;
        end
        model.symbol(list[0]);
        if (!(variant inside {4, 7})) model.symbol(list[1]);
        model.align_error();
        for (int index = variant == 6 ? 5 : 3; index < 9; index++) model.symbol(list[index]);

        // reference count at the last beat of X2
        if (variant == 8) begin
          waited = 0;
          while (!obs_last_cycle.exists(ids[2]) && waited < 5000) begin
            @(negedge clk);
            waited++;
          end
          check(waited < 5000, $sformatf("%s: observation stopped before the last beat of X2", what));
          reference_mark = ref_accepted;
        end

        wait_event(EVENT_ALIGN_ERROR, what);
        if (variant inside {4, 7}) wait_event(EVENT_ALIGN_ERROR, $sformatf("%s, reference of X2", what));
        if (variant == 6) wait_event(EVENT_ALIGN_ERROR, $sformatf("%s, reference of D3", what));
        model.events[EVENT_ALIGN_ERROR] = 0;

        // surplus taken while D3 waits
        if (variant == 8) begin
          check(!ref_first_cycle.exists(ids[3]), $sformatf("%s: error read after the reference of D3 was taken", what));
          waited = 0;
          while (!ref_first_cycle.exists(ids[3]) && waited < 5000) begin
            @(negedge clk);
            waited++;
          end
          if (waited >= 5000) begin
            fail($sformatf("%s: reference stream stalled at beat %0d during the discard", what, ref_accepted));
          end else begin
            check(obs_accepted <= held_beat + 3, $sformatf("%s: observation went on past antenna 15 of D3 before its reference", what));

            // Fewer beats than the buffer and the slice hold would not reach the lead limit.
            check(ref_accepted - reference_mark > 10,
                  $sformatf("%s: only %0d reference beats taken after the last beat of X2", what, ref_accepted - reference_mark));
            $display("%s: %0d reference beats taken after the last beat of X2, reference of D3 taken %0d cycles after its first beat",
                     what, ref_accepted - reference_mark, ref_first_cycle[ids[3]] - obs_first_cycle[ids[3]]);
          end
        end
        wait_streams_drained(20000);
        command(CTRL_DISARM);
        wait_event(EVENT_DISARMED, what, 2000);
        model.disarm();
        model.events[EVENT_DISARMED] = 0;
        check_events(DATAPATH_EVENTS, what);
        check_grids(1, what);
      end
    endtask

    // ---------------------------------------------------------------- test: wide

    // Full-band symbols reach every weight group and every grid word.
    task test_wide();
      evm_symbol list[$];

      fill_random(SET_D);
      start_block();
      clear_grids("wide clear");
      load_set(SET_D);
      swap_disarmed("wide swap");
      arm(3, 1, 1);
      list.push_back(stimulus.random_symbol(RB_MAX, 1, 1500));
      list.push_back(stimulus.random_symbol(RB_MAX, 0, 1500));
      run_symbols(list, fresh_options(), "wide symbols");
      disarm("wide disarm");
      check_events(DATAPATH_EVENTS, "wide symbols");
      step = "wide grid read";
      check_grids(RB_MAX, "wide symbols");

      // full-scale reference over a strong channel: the largest divider operands
      load_set(SET_A);
      swap_disarmed("wide diagonal set");
      arm(0, 1, 1);
      list.delete();
      list.push_back(stimulus.channel_symbol(64, 1, -1, -1, 127));
      list.push_back(stimulus.channel_symbol(64, 0, -1, -1, 127));
      run_symbols(list, fresh_options(), "wide full-scale reference");
      disarm("wide full-scale disarm");
      check_events(DATAPATH_EVENTS, "wide full-scale reference");
      check_grids(64, "wide full-scale reference");

      clear_grids("wide clear after symbols");
      step = "wide grid read after clear";
      check_grids(RB_MAX, "wide clear");
    endtask

    // ---------------------------------------------------------------- reset checks

    task expect_core_state_lost(string what);
      bit [31:0] status;
      wait_status(STATUS_COMMAND_BUSY, 0, what);
      wait_clk(20);
      read_status(status);
      if (status[3:0] != 4'b0000) fail($sformatf("%s: STATUS %h after a core reset", what, status));
    endtask

    task expect_register_reset(string what);
      expect_register(ADDR_CONFIG, 32'h0, what);
      expect_register(ADDR_CORR_THRESHOLD, 32'h1, what);
      expect_register(ADDR_ENERGY_THRESHOLD, 32'h1, what);
      expect_register(ADDR_IRQ_ENABLE, 32'h0, what);
      check(irq == 0, $sformatf("%s: irq high after a fabric reset", what));
    endtask

    // After a reset in a handshake no event may appear that was not caused.
    task expect_quiet_events(bit [6:0] allowed, string what);
      bit [31:0] value;
      wait_clk(40);
      reg_read(ADDR_EVENTS, value);
      if ((value[6:0] & ~allowed) != 0) fail($sformatf("%s: EVENTS %h after a reset", what, value));
      reg_write(ADDR_EVENTS, 32'h7F);
      wait_clk(80);
      reg_read(ADDR_EVENTS, value);
      if (value != 0) fail($sformatf("%s: EVENTS %h appeared after the reset", what, value));
      model.events = '0;
    endtask

    task expect_recovery(string what);
      command(CTRL_ARM);
      wait_status(STATUS_ARMED, 1, what);
      command(CTRL_DISARM);
      wait_event(EVENT_DISARMED, what);
      wait_status(STATUS_ARMED, 0, what);
    endtask

    // a grid read cut by a reset: each half that completes must be right
    task grid_read_halves(int grid, int layer, int rb, bit [63:0] expected, string what);
      ahb_list.delete();
      ahb_list.push_back(transfer(0, grid_address(grid, layer, rb, 0)));
      ahb_list.push_back(transfer(0, grid_address(grid, layer, rb, 1)));
      ahb_execute();
      if (ahb_results[0].done && !ahb_results[0].error && ahb_results[0].rdata != expected[31:0])
        fail($sformatf("%s: low half %h, expected %h", what, ahb_results[0].rdata, expected[31:0]));
      if (ahb_results[1].done && !ahb_results[1].error && ahb_results[1].rdata != expected[63:32])
        fail($sformatf("%s: high half %h, expected %h", what, ahb_results[1].rdata, expected[63:32]));
    endtask

    task sweep_session(string what);
      evm_symbol list[$];
      clear_grids(what);
      load_set(SET_A);
      swap_disarmed(what);
      load_set(SET_B);
      arm(1, 1, 1);
      list.push_back(stimulus.channel_symbol(2, 1));
      list.push_back(stimulus.channel_symbol(2, 0));
      run_symbols(list, fresh_options(), what);
      disarm(what);
      check_events(DATAPATH_EVENTS, what);
    endtask

    // Random traffic, then a 20 ns reset of one domain or both, then a full session.
    task random_resets(int iterations);
      int kind;
      int wait_cycles;
      real offset_ns;
      bit reader_stop;
      bit [63:0] word;
      bit error;
      evm_symbol list[$];
      send_options_t options;
      bit [31:0] status;

      for (int iteration = 0; iteration < iterations; iteration++) begin
        kind = (iteration + seed) % 3;
        arm(1, 1, 1);
        options = fresh_options();
        options.ref_lead = 4;
        options.obs_gap_percent = 10;
        for (int index = 0; index < 5; index++) void'(send_symbol(stimulus.channel_symbol(2, index % 3 == 0), options));
        send_set(SET_A, 20);
        wait_cycles = 100 + int'($urandom_range(1800));
        offset_ns = real'($urandom_range(100)) / 10.0;
        step = $sformatf("random reset %0d, kind %0d after %0d cycles", iteration, kind, wait_cycles);
        reader_stop = 0;

        fork
          begin
            while (!reader_stop) begin
              if (!hresetn) begin
                wait (hresetn);
                wait_hclk(3);
              end else begin
                grid_read(int'($urandom_range(1)), int'($urandom_range(3)), int'($urandom_range(3)), word, error);
              end
            end
          end
          begin
            wait_clk(wait_cycles);
            case (kind)
              0: core_reset_pulse(20.0, 1);
              1: host_reset_pulse();
              default: begin
                fork
                  core_reset_pulse(20.0, 1);
                  begin
                    #(offset_ns);
                    host_reset_pulse();
                  end
                join
              end
            endcase
            reader_stop = 1;
          end
        join
        $display("reset %0d: %s after %0d cycles", iteration, kind == 0 ? "rst_n" : kind == 1 ? "hresetn" : "both", wait_cycles);

        if (kind != 1) begin
          model.reset_core();
          expect_core_state_lost("random reset");
        end else begin
          wait_streams_drained();
          wait_weights_drained();
          wait_status(STATUS_ARMED, 0, "disarm after a fabric reset");
          model.armed = 0;
        end
        if (kind != 0) expect_register_reset("random reset");
        wait_clk(40);
        reg_write(ADDR_EVENTS, 32'h7F);
        model.events = '0;

        clear_grids("after random reset");
        load_set(SET_A);
        swap_disarmed("after random reset");
        arm(1, 1, 1);
        list.delete();
        list.push_back(stimulus.channel_symbol(1, 1));
        list.push_back(stimulus.channel_symbol(1, 0));
        run_symbols(list, fresh_options(), "after random reset");
        disarm("after random reset");
        check_events(DATAPATH_EVENTS, "after random reset");
        check_grids(1, "after random reset");
      end
    endtask

    // ---------------------------------------------------------------- resets at every phase

    // A reset pin that would change within 5 ps of a rising edge of its own clock is moved 10 ps later,
    // because the bench's own ready and bus checks cannot tell on which side of the edge it came.
    task clear_own_edge(bit core);
      realtime offset;
      if (core) begin
        offset = $realtime - clk_rise_ns;
        if (offset < 0.005 || clk_period_ns - offset < 0.005) #0.01;
      end else begin
        offset = $realtime - $floor($realtime);
        if (offset < 0.005 || offset > 0.995) #0.01;
      end
    endtask

    // rst_n low from phase_ns after a rising hclk edge. Returns where the core reset ends.
    task core_reset_at(input real phase_ns, output realtime fall_ns, output realtime rise_ns, input real length_ns = 20.0);
      @(posedge hclk);
      #(phase_ns);
      clear_own_edge(1);
      set_resets(0, hresetn);
      fall_ns = $realtime;
      #(length_ns);
      clear_own_edge(1);
      set_resets(1, hresetn);
      rise_ns = $realtime;
      @(posedge clk);
      @(posedge clk);
      #0.05;
    endtask

    // hresetn low for 20 ns from phase_ns after a rising clk edge. Returns where the fabric reset ends.
    task host_reset_at(real phase_ns);
      @(posedge clk);
      #(phase_ns);
      clear_own_edge(0);
      set_resets(rst_n, 0);
      #20.0;
      clear_own_edge(0);
      set_resets(rst_n, 1);
      @(posedge hclk);
      @(posedge hclk);
      #0.05;
    endtask

    // rising hclk edges in (from_ns, to_ns], with hclk rising at 1 ns and every 2 ns after
    function int hclk_edges(real from_ns, real to_ns);
      int count;
      count = int'($floor((to_ns - 1.0) / 2.0)) - int'($floor((from_ns - 1.0) / 2.0));
      return count < 0 ? 0 : count;
    endfunction

    // The slave takes the core to be in reset from the second rising hclk edge after rst_n falls to the
    // fourth after it rises. A read whose address phase is taken on one of those edges gets one wait
    // state and ERROR, and one still waiting at the first ends in ERROR by the fifth edge. Reads from
    // the fifth edge after the release return the word, and earlier ones the word or ERROR. An edge
    // that meets a reset pin is counted on either side of it.
    task check_reset_reads(realtime fall_ns, realtime rise_ns, bit [31:0] expected[$], string what, ref int last_edge_reads);
      int fall_early;
      int fall_late;
      int rise_early;
      int rise_late;
      bit correct;
      string response;
      foreach (ahb_results[index]) begin
        response = "OKAY";
        if (ahb_results[index].error) response = "ERROR";
        if (!ahb_results[index].done) begin
          fail($sformatf("%s: grid read %0d did not complete", what, index));
          continue;
        end
        fall_early = hclk_edges(fall_ns + 0.002, ahb_results[index].address_ns);
        fall_late = hclk_edges(fall_ns - 0.002, ahb_results[index].address_ns);
        rise_early = hclk_edges(rise_ns + 0.002, ahb_results[index].address_ns);
        rise_late = hclk_edges(rise_ns - 0.002, ahb_results[index].address_ns);
        correct = !ahb_results[index].error && ahb_results[index].rdata == expected[index];
        if (fall_early >= 2 && rise_late <= 4) begin
          if (!ahb_results[index].error || ahb_results[index].waits != 2)
            fail($sformatf("%s: grid read %0d, %0d hclk edges after rst_n fell and %0d after it rose, got %s after %0d hclk cycles, expected ERROR after 2",
                           what, index, fall_early, rise_late, response, ahb_results[index].waits));
          if (rise_early == 4 && rise_late == 4) last_edge_reads++;
        end else if (rise_early >= 5) begin
          if (!correct)
            fail($sformatf("%s: grid read %0d, %0d hclk edges after rst_n rose, got %s data %h, expected OKAY data %h", what, index,
                           rise_early, response, ahb_results[index].rdata, expected[index]));
        end else if (!ahb_results[index].error && !correct) begin
          fail($sformatf("%s: grid read %0d around the reset returned %h, expected %h or ERROR", what, index,
                         ahb_results[index].rdata, expected[index]));
        end
        if (ahb_results[index].error && fall_late <= 1 && hclk_edges(fall_ns + 0.002, ahb_results[index].end_ns) > 5)
          fail($sformatf("%s: grid read %0d waiting when the core reset came ended %0d hclk edges after rst_n fell", what, index,
                         hclk_edges(fall_ns + 0.002, ahb_results[index].end_ns)));
      end
    endtask

    // Each state of the control, and a grid read, meets rst_n alone at every 0.1 ns of the hclk period.
    // The core disarms at once and keeps its memories, and the registers keep their values.
    task core_reset_phases();
      string states[5] = '{"disarmed", "arming", "run", "drain", "a grid read"};
      evm_symbol list[$];
      longint starts[$];
      int ids[$];
      bit [31:0] expected[$];
      realtime fall_ns;
      realtime rise_ns;
      real phase_ns;
      int last_edge_reads;
      int layer;
      string what;
      send_options_t options;

      reg_write(ADDR_CONFIG, 32'h1);
      last_edge_reads = 0;
      for (int state = 0; state < 5; state++)
        for (int index = 0; index < 20; index++) begin
          phase_ns = 0.1 * index;
          what = $sformatf("rst_n %0.1f ns after hclk rises, %s", phase_ns, states[state]);
          step = what;
          list.delete();
          starts.delete();
          ids.delete();
          case (state)
            0: begin
              command(CTRL_SWAP);
              model.swap();
              wait_status(STATUS_SWAP_PENDING, 1, what);
              core_reset_at(phase_ns, fall_ns, rise_ns);
            end

            // waiting for both first beats, or for the observation's
            1: begin
              arm(1, 1, 1);
              if (index % 2) begin
                options = plain_options();
                options.obs_beats = 0;
                ids.push_back(send_symbol(stimulus.channel_symbol(1, 1), options));
                while (!ref_first_cycle.exists(ids[0])) @(negedge clk);
                wait_clk(20);
              end
              core_reset_at(phase_ns, fall_ns, rise_ns);
            end

            // inside a data symbol after a DMRS symbol
            2: begin
              arm(1, 1, 1);
              list.push_back(stimulus.channel_symbol(1, 1));
              list.push_back(stimulus.channel_symbol(1, 0));
              options = fresh_options();
              foreach (list[symbol]) begin
                starts.push_back(obs_enqueued);
                void'(send_symbol(list[symbol], options));
                options.obs_delay = 0;
              end
              model.symbol(list[0]);
              wait_obs_count(starts[1] + ANTENNAS + 8 * index);
              core_reset_at(phase_ns, fall_ns, rise_ns);
            end

            // DISARM in a DMRS symbol, reset while its gains are computed
            3: begin
              arm(1, 1, 1);
              list.push_back(stimulus.channel_symbol(1, 1));
              list.push_back(stimulus.channel_symbol(1, 0));
              list.push_back(stimulus.channel_symbol(1, 1));
              options = fresh_options();
              foreach (list[symbol]) begin
                starts.push_back(obs_enqueued);
                ids.push_back(send_symbol(list[symbol], options));
                options.obs_delay = 0;
              end
              model.symbol(list[0]);
              model.symbol(list[1]);
              wait_obs_count(starts[2] + list[2].subcarriers() * ANTENNAS / 2);
              command(CTRL_DISARM);
              while (!obs_last_cycle.exists(ids[2])) @(negedge clk);
              wait_clk(16);
              core_reset_at(phase_ns, fall_ns, rise_ns);
            end

            // Low halves back to back, from before the reset to after it. Reads in reset take three
            // cycles each, so the pulse is lengthened by up to two hclk periods to bring a read onto
            // every edge around the release.
            default: begin
              expected.delete();
              ahb_list.delete();
              for (int read = 0; read < 12; read++) begin
                layer = (read / 2) % LAYERS;
                ahb_list.push_back(transfer(0, grid_address(read % 2, layer, 0, 0)));
                expected.push_back(read % 2 == GRID_SUM ? model.sums[layer][0][31:0] : model.estimate[layer][0][31:0]);
              end
              fork
                ahb_execute();
                begin
                  wait_hclk(4 + index % 2);
                  core_reset_at(phase_ns, fall_ns, rise_ns, 20.0 + 2.0 * (index % 3));
                end
              join
              check_reset_reads(fall_ns, rise_ns, expected, what, last_edge_reads);
            end
          endcase

          model.reset_core();
          wait_streams_drained(20000);
          expect_core_state_lost(what);
          expect_quiet_events(7'h1 << EVENT_DISARMED, what);
          expect_register(ADDR_CONFIG, 32'h1, what);
          layer = index % LAYERS;
          expect_grid(GRID_ESTIMATE, layer, 0, model.estimate[layer][0], what);
          expect_grid(GRID_SUM, layer, 0, model.sums[layer][0], what);
        end
      check(last_edge_reads > 0, "no grid read fell on the last hclk edge of a core reset");
      $display("core reset phases: %0d grid reads on the last hclk edge of a core reset", last_edge_reads);

      what = "after the rst_n phases";
      arm(1, 1, 1);
      list.delete();
      list.push_back(stimulus.channel_symbol(1, 1));
      list.push_back(stimulus.channel_symbol(1, 0));
      run_symbols(list, fresh_options(), what);
      disarm(what);
      check_events(DATAPATH_EVENTS, what);
      check_grids(1, what);
    endtask

    // Each state of the control, and a grid read, meets hresetn alone at every 0.1 ns of the clk period.
    // The registers reset and irq falls, and the core ends the current symbol with the configuration
    // that it took at ARM and disarms.
    task host_reset_phases();
      string states[5] = '{"disarmed", "arming", "run", "drain", "a grid read"};
      evm_symbol list[$];
      longint starts[$];
      int ids[$];
      real phase_ns;
      int layer;
      int rb;
      int active;
      bit [31:0] status;
      string what;
      send_options_t options;

      for (int state = 0; state < 5; state++)
        for (int index = 0; index < 10; index++) begin
          phase_ns = 0.1 * index;
          what = $sformatf("hresetn %0.1f ns after clk rises, %s", phase_ns, states[state]);
          step = what;
          list.delete();
          starts.delete();
          ids.delete();
          layer = index % LAYERS;
          rb = index % 2;
          read_status(status);
          active = status[STATUS_ACTIVE_SET];
          clear_events();
          reg_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_LOAD_ERROR);
          send_weights(SET_A, 1, 0, 0);
          wait_clk(60);
          wait_hclk(3);
          check(irq == 1, $sformatf("%s: irq low with an enabled event", what));
          model.events = '0;

          case (state)
            0: host_reset_at(phase_ns);

            // waiting for both first beats, or for the observation's
            1: begin
              arm(1, 1, 1);
              if (index % 2) begin
                options = plain_options();
                options.obs_beats = 0;
                ids.push_back(send_symbol(stimulus.channel_symbol(1, 1), options));
                while (!ref_first_cycle.exists(ids[0])) @(negedge clk);
                wait_clk(20);
              end
              host_reset_at(phase_ns);
            end

            // inside a data symbol after a DMRS symbol: that symbol completes, the next is not taken
            2: begin
              arm(1, 1, 1);
              list.push_back(stimulus.channel_symbol(1, 1));
              list.push_back(stimulus.channel_symbol(1, 0));
              list.push_back(stimulus.channel_symbol(1, 0));
              options = fresh_options();
              foreach (list[symbol]) begin
                starts.push_back(obs_enqueued);
                void'(send_symbol(list[symbol], options));
                options.obs_delay = 0;
              end
              model.symbol(list[0]);
              model.symbol(list[1]);
              model.disarm();
              wait_obs_count(starts[1] + ANTENNAS + 8 * index);
              host_reset_at(phase_ns);
              wait_event(EVENT_DISARMED, what);
            end

            // DISARM in a DMRS symbol, reset while its gains are computed
            3: begin
              arm(1, 1, 1);
              list.push_back(stimulus.channel_symbol(1, 1));
              list.push_back(stimulus.channel_symbol(1, 0));
              list.push_back(stimulus.channel_symbol(1, 1));
              options = fresh_options();
              foreach (list[symbol]) begin
                starts.push_back(obs_enqueued);
                ids.push_back(send_symbol(list[symbol], options));
                options.obs_delay = 0;
                model.symbol(list[symbol]);
              end
              model.disarm();
              wait_obs_count(starts[2] + list[2].subcarriers() * ANTENNAS / 2);
              command(CTRL_DISARM);
              while (!obs_last_cycle.exists(ids[2])) @(negedge clk);
              wait_clk(16);
              host_reset_at(phase_ns);
              wait_event(EVENT_DISARMED, what);
            end

            // a read in progress, then a read in the first cycle after the reset
            default: begin
              fork
                grid_read_halves(GRID_SUM, layer, rb, model.sums[layer][rb], what);
                begin
                  wait_hclk(1 + index % 3);
                  host_reset_at(phase_ns);
                end
              join
              expect_grid(GRID_ESTIMATE, layer, rb, model.estimate[layer][rb], $sformatf("%s, first cycle after it", what));
            end
          endcase

          check(irq == 0, $sformatf("%s: irq high after a fabric reset", what));
          expect_register_reset(what);
          wait_status(STATUS_ARMED, 0, what);
          wait_streams_drained(20000);
          read_status(status);
          check(status[STATUS_ACTIVE_SET] == 1'(active), $sformatf("%s: active set changed by a fabric reset", what));
          model.armed = 0;
          expect_quiet_events(7'h1 << EVENT_DISARMED, what);
          expect_grid(GRID_ESTIMATE, layer, rb, model.estimate[layer][rb], what);
          expect_grid(GRID_SUM, layer, rb, model.sums[layer][rb], what);
        end

      // a symbol after the last disarm is discarded, and the block arms again
      what = "after the hresetn phases";
      void'(send_symbol(stimulus.random_symbol(1, 1, 1000), plain_options()));
      wait_streams_drained();
      check_grids(1, what);
      arm(1, 1, 1);
      list.delete();
      list.push_back(stimulus.channel_symbol(1, 1));
      list.push_back(stimulus.channel_symbol(1, 0));
      run_symbols(list, fresh_options(), what);
      disarm(what);
      check_events(DATAPATH_EVENTS, what);
      check_grids(1, what);
    endtask

    // Resets among 30 2 RB symbols D0 X1 D2 X3 ... on cycle schedules at the nominal lead, with the
    // observation behind its schedule after the wait for the gains of D0. Both sources keep offering
    // beats through the resets and the observation port never idles. At RESET_DISARMED, DISARM lands
    // in X1 and the resets follow DISARMED. With both_resets at 0 the reset is a core reset alone,
    // otherwise that many resets of both domains together, 600 cycles apart, after a core reset alone
    // with core_first. At RESET_RUNNING the session runs on to the second RB of X5, three waits for
    // gains behind, and one reset of both domains cuts it there. At RESET_ARMING, ARM follows the
    // DISARMED of X1 at once and one reset of both domains comes 100 cycles after it, before any
    // observation first beat. A set is then loaded and swapped in, the grids are cleared, and ARM
    // follows the reference first beat of the next DMRS symbol, so that the first symbol processed is
    // the data symbol after it, with its reference stored. That symbol pairs with its own reference,
    // with no alignment error, and sums resume at the next DMRS symbol.
    typedef enum int {RESET_DISARMED, RESET_RUNNING, RESET_ARMING} reset_point_t;

    task reset_behind_schedule(int both_resets, string what, bit core_first = 0, reset_point_t point = RESET_DISARMED);
      evm_symbol list[$];
      int ids[$];
      longint starts[$];
      longint dues[$];
      int firsts[$];
      int lasts[$];
      send_options_t options;
      evm_reference base;
      longint backlog;
      longint first_backlog;
      longint idle_start;
      longint early_from;
      longint early_to;
      longint reset_cycle;
      longint arm_from;
      longint arm_to;
      int target;
      int later_firsts;

      // session with the observation behind its schedule
      clear_grids(what);
      clear_events();
      arm(1, 1, 1);
      options = plain_options();
      options.ref_lead = 4;
      options.due_start = cycle + 100;
      for (int index = 0; index < 30; index++) begin
        list.push_back(stimulus.channel_symbol(2, index % 2 == 0));
        starts.push_back(obs_enqueued);
        dues.push_back(options.due_start);
        ids.push_back(send_symbol(list[index], options));
        options.due_start += list[index].subcarriers() * ANTENNAS;
      end
      wait_obs_count(starts[1] + ANTENNAS);
      backlog = cycle - dues[1] - ANTENNAS;
      check(backlog > 150, $sformatf("%s: observation only %0d cycles behind its schedule", what, backlog));

      // reset point
      if (point == RESET_RUNNING) begin
        wait_obs_count(starts[5] + (SUBCARRIERS_PER_RB + 6) * ANTENNAS);
        backlog = cycle - dues[5] - (SUBCARRIERS_PER_RB + 6) * ANTENNAS;
        check(backlog > 3 * 150, $sformatf("%s: observation only %0d cycles behind its schedule in X5", what, backlog));
        for (int index = 0; index < 5; index++) model.symbol(list[index]);
        model.symbol(list[5].head(1));
      end else begin
        command(CTRL_DISARM);
        wait_event(EVENT_DISARMED, what);
        model.symbol(list[0]);
        model.symbol(list[1]);
        model.disarm();
      end
      if (point == RESET_ARMING) begin
        early_from = cycle;
        arm(1, 1, 1);
        early_to = cycle;
        wait_clk(100);
        later_firsts = 0;
        foreach (ids[index])
          if (obs_first_cycle.exists(ids[index]) && obs_first_cycle[ids[index]] >= early_from) later_firsts++;
        check(later_firsts == 0, $sformatf("%s: observation first beat between ARM and the reset", what));
      end
      reset_cycle = cycle;

      // resets with both sources offering beats
      if (both_resets == 0 || core_first) core_reset_pulse();
      else both_resets_pulse(20.0, 0);
      model.reset_core();
      idle_start = obs_idle_cycles;
      for (int count = (both_resets == 0 || core_first) ? 0 : 1; count < both_resets; count++) begin
        wait_clk(600);
        both_resets_pulse(20.0, 0);
      end
      if (point != RESET_DISARMED) expect_core_state_lost(what);
      if (both_resets > 0) expect_register_reset(what);

      // load, swap and clear, each after the one before
      clear_events();
      load_set(SET_A);
      swap_disarmed(what);
      clear_grids(what);
      base = model.copy();

      // arm after a DMRS reference first beat
      target = 0;
      while (target < 28 && ref_first_cycle.exists(ids[target])) target += 2;
      check(target <= 26, $sformatf("%s: ARM would follow symbol %0d, too late for sums", what, target));
      while (!ref_first_cycle.exists(ids[target])) @(negedge clk);
      arm_from = cycle;
      arm(1, 1, 1);
      arm_to = cycle;
      while (!obs_first_cycle.exists(ids[target + 1])) @(negedge clk);
      check(obs_idle_cycles == idle_start,
            $sformatf("%s: observation port idle for %0d cycles", what, obs_idle_cycles - idle_start));
      check(ref_first_cycle[ids[target + 1]] > arm_to, $sformatf("%s: reference first beat of the first data symbol before ARM", what));
      first_backlog = obs_first_cycle[ids[target + 1]] - dues[target + 1] - 1;
      wait_streams_drained(20000);
      disarm(what);
      if (point == RESET_ARMING)
        $display("%s: ARM from cycle %0d to %0d after DISARMED, reset at cycle %0d", what, early_from, early_to, reset_cycle);
      else if (point == RESET_RUNNING)
        $display("%s: reset at cycle %0d in symbol 5, observation first beat %0d", what, reset_cycle, obs_first_cycle[ids[5]]);
      $display("%s: %0d cycles behind, ARM from cycle %0d to %0d after reference first beat %0d, symbol %0d first beats %0d (reference) and %0d (observation), %0d cycles behind",
               what, backlog, arm_from, arm_to, ref_first_cycle[ids[target]], target + 1, ref_first_cycle[ids[target + 1]],
               obs_first_cycle[ids[target + 1]], first_backlog);
      firsts.push_back(target + 1);
      lasts.push_back(29);
      expect_session(list, firsts, lasts, base, 2, what);
    endtask

    // ---------------------------------------------------------------- test: core reset

    task test_core_reset();
      evm_symbol list[$];
      evm_symbol cut;
      bit [63:0] word;
      bit error;
      int layer;
      int rb;
      int grid;
      longint start;
      longint accepted;
      bit [31:0] status;
      bit [31:0] value;
      int ids[$];
      longint starts[$];
      int firsts[$];
      int lasts[$];
      send_options_t options;
      evm_reference base;
      longint arm_from;
      longint arm_to;
      bit backlog_pattern[9];
      longint due;
      longint backlog;

      fill_diagonal(SET_B);
      start_block();
      sweep_session("core reset session");

      // reset in each cycle of a grid read
      for (int delay = 0; delay < 26; delay++) begin
        grid = (delay / 4) % 2;
        layer = delay % 4;
        rb = delay % 2;
        step = $sformatf("grid read with core reset at %0d", delay);
        fork
          grid_read_halves(grid, layer, rb, grid == GRID_SUM ? model.sums[layer][rb] : model.estimate[layer][rb], step);
          begin
            wait_clk(delay);
            core_reset_pulse();
          end
        join
        model.reset_core();
        grid_read_halves(1 - grid, 3 - layer, 1 - rb, grid == GRID_SUM ? model.estimate[3 - layer][1 - rb] : model.sums[3 - layer][1 - rb],
                         "grid read in the first cycle after a core reset");
        wait_hclk(4);
        expect_grid(grid, layer, 1 - rb, grid == GRID_SUM ? model.sums[layer][1 - rb] : model.estimate[layer][1 - rb],
                    $sformatf("grid read after core reset at %0d", delay));
      end

      // reset in each cycle of a command crossing
      for (int delay = 0; delay < 26; delay++) begin
        step = $sformatf("ARM with reset at %0d", delay);
        fork
          command(CTRL_ARM);
          begin
            wait_clk(delay);
            core_reset_pulse();
          end
        join
        model.reset_core();
        expect_core_state_lost($sformatf("ARM with core reset at %0d", delay));
        expect_quiet_events(7'h1 << EVENT_DISARMED, $sformatf("ARM with core reset at %0d", delay));
        read_status(status);
        check(!status[STATUS_ARMED], $sformatf("armed after ARM with core reset at %0d", delay));
        expect_recovery($sformatf("recovery after core reset at %0d", delay));
      end

      // reset in each cycle of an event crossing
      for (int delay = 0; delay < 26; delay++) begin
        step = $sformatf("event crossing with reset at %0d", delay);
        accepted = wgt_accepted;
        send_weights(SET_A, 1, 0, 0);
        while (wgt_accepted == accepted) @(negedge clk);
        wait_clk(delay);
        core_reset_pulse();
        model.reset_core();
        expect_quiet_events(7'h1 << EVENT_LOAD_ERROR, $sformatf("event with core reset at %0d", delay));
        send_weights(SET_A, 1, 0, 0);
        wait_event(EVENT_LOAD_ERROR, $sformatf("event after core reset at %0d", delay));
        model.events = '0;
      end

      // reset in mid-traffic: the RB in flight is lost, memories and registers are kept
      reg_write(ADDR_CONFIG, 32'h2);
      reg_write(ADDR_CORR_THRESHOLD, 32'h5);
      reg_write(ADDR_ENERGY_THRESHOLD, 32'h7);
      command(CTRL_ARM);
      wait_status(STATUS_ARMED, 1, "arm with a new configuration");
      model.arm(2, 5, 7);
      list.delete();
      list.push_back(stimulus.channel_symbol(3, 1));
      list.push_back(stimulus.channel_symbol(3, 0));
      run_symbols(list, fresh_options(), "before core reset");
      list.delete();
      list.push_back(stimulus.channel_symbol(3, 0));
      list.push_back(stimulus.channel_symbol(3, 0));
      start = obs_accepted;
      foreach (list[index]) void'(send_symbol(list[index], plain_options()));
      wait_obs_count(start + (SUBCARRIERS_PER_RB + 6) * ANTENNAS);
      core_reset_pulse(20.0, 1);
      cut = list[0].head(1);
      model.symbol(cut);
      model.reset_core();
      expect_core_state_lost("core reset in mid-traffic");
      expect_register(ADDR_CONFIG, 32'h2, "CONFIG kept through a core reset");
      clear_events();
      check_grids(3, "core reset in mid-traffic");

      // the configuration travels with ARM, and neither a later register write nor an ARM while
      // armed changes it before the next arming
      command(CTRL_ARM);
      wait_status(STATUS_ARMED, 1, "arm after core reset");
      model.arm(2, 5, 7);
      list.delete();
      list.push_back(stimulus.channel_symbol(3, 1));
      list.push_back(stimulus.channel_symbol(3, 0));
      run_symbols(list, fresh_options(), "after core reset");
      reg_write(ADDR_CONFIG, 32'hF);
      reg_write(ADDR_CORR_THRESHOLD, 32'hFFFF);
      reg_write(ADDR_ENERGY_THRESHOLD, 32'hF_FFFF);
      command(CTRL_ARM);
      wait_status(STATUS_COMMAND_BUSY, 0, "ARM while armed");
      list.delete();
      list.push_back(stimulus.channel_symbol(3, 1));
      list.push_back(stimulus.channel_symbol(3, 0));
      foreach (list[index]) begin
        void'(send_symbol(list[index], plain_options()));
        model.symbol(list[index]);
      end
      wait_streams_drained();
      disarm("configuration change");
      check_events(DATAPATH_EVENTS, "configuration after core reset");
      check_grids(3, "configuration after core reset");
      arm(0, 1, 1);
      list.delete();
      list.push_back(stimulus.channel_symbol(3, 1));
      list.push_back(stimulus.channel_symbol(3, 0));
      run_symbols(list, fresh_options(), "new configuration");
      disarm("new configuration");
      check_events(DATAPATH_EVENTS, "new configuration");
      check_grids(3, "new configuration");

      // stream beats in the first cycle after the core reset ends
      core_reset_pulse();
      model.reset_core();
      send_set(SET_A);
      void'(send_symbol(stimulus.random_symbol(1, 1, 1000), plain_options()));
      wait_weights_drained();
      wait_streams_drained();
      wait_status(STATUS_IDLE_LOADED, 1, "load starting in the first cycle after reset");
      swap_disarmed("load after reset");
      arm(1, 1, 1);
      list.delete();
      list.push_back(stimulus.channel_symbol(2, 1));
      list.push_back(stimulus.channel_symbol(2, 0));
      run_symbols(list, fresh_options(), "load after reset");
      disarm("load after reset");
      check_events(DATAPATH_EVENTS, "load after reset");
      check_grids(2, "load after reset");

      core_reset_phases();
      random_resets(4);

      // Core reset in the second RB of X1 among 2 RB symbols D0 X1 X2 D3 X4 D5 X6 D7 X8 on cycle
      // schedules at the nominal lead, while X1 runs behind its schedule after the wait for the gains of
      // D0. Both sources hold their beats through the reset and ARM follows at once. The first symbol
      // processed pairs with its own reference, sums resume at the next DMRS symbol, and DISARM
      // completes. Both weight sets hold SET_A, because the reset makes set 0 active.
      load_set(SET_A);
      backlog_pattern = '{1, 0, 0, 1, 0, 1, 0, 1, 0};
      clear_grids("reset with a backlog");
      clear_events();
      arm(1, 1, 1);
      list.delete();
      ids.delete();
      starts.delete();
      options = plain_options();
      options.ref_lead = 4;
      options.due_start = cycle + 100;
      for (int index = 0; index < 9; index++) begin
        list.push_back(stimulus.channel_symbol(2, backlog_pattern[index]));
        starts.push_back(obs_enqueued);
        if (index == 1) due = options.due_start;
        ids.push_back(send_symbol(list[index], options));
        options.due_start += list[index].subcarriers() * ANTENNAS;
      end
      wait_obs_count(starts[1] + (SUBCARRIERS_PER_RB + 6) * ANTENNAS);
      backlog = cycle - due - (SUBCARRIERS_PER_RB + 6) * ANTENNAS;
      check(backlog > 150, $sformatf("reset with a backlog: observation only %0d cycles behind its schedule", backlog));
      core_reset_pulse();
      model.symbol(list[0]);
      model.symbol(list[1].head(1));
      model.reset_core();
      base = model.copy();
      arm_from = cycle;
      arm(1, 1, 1);
      arm_to = cycle;
      wait_streams_drained(20000);
      disarm("reset with a backlog");
      $display("reset with a backlog: %0d cycles behind, ARM from cycle %0d to %0d, observation first beats %0d, %0d and %0d",
               backlog, arm_from, arm_to, obs_first_cycle[ids[2]], obs_first_cycle[ids[3]], obs_first_cycle[ids[4]]);
      rearm_firsts(ids, arm_from, arm_to, firsts);
      lasts.delete();
      lasts.push_back(8);
      expect_session(list, firsts, lasts, base, 2, "reset with a backlog");

      reset_behind_schedule(0, "reset while disarmed");
      reset_behind_schedule(1, "both resets while disarmed");
      reset_behind_schedule(2, "two resets of both domains while disarmed");
      reset_behind_schedule(5, "five resets of both domains while disarmed");
      reset_behind_schedule(1, "core reset, then both resets while disarmed", 1);
      reset_behind_schedule(1, "both resets while running behind", 0, RESET_RUNNING);
      reset_behind_schedule(1, "both resets while arming behind", 0, RESET_ARMING);
    endtask

    // ---------------------------------------------------------------- test: host reset

    task test_host_reset();
      evm_symbol list[$];
      bit [63:0] word;
      bit error;
      int layer;
      int rb;
      int grid;
      longint start;
      longint accepted;
      bit [31:0] status;
      bit [31:0] value;
      int active;

      fill_diagonal(SET_B);
      start_block();
      sweep_session("host reset session");

      // reset in each cycle of a grid read, then a read in the first cycle after it
      for (int delay = 0; delay < 26; delay++) begin
        grid = (delay / 4) % 2;
        layer = delay % 4;
        rb = delay % 2;
        reg_write(ADDR_CONFIG, 32'h9);
        step = $sformatf("grid read with fabric reset at %0d", delay);
        fork
          grid_read_halves(grid, layer, rb, grid == GRID_SUM ? model.sums[layer][rb] : model.estimate[layer][rb], step);
          begin
            wait_clk(delay);
            host_reset_pulse();
          end
        join
        expect_grid(1 - grid, 3 - layer, 1 - rb, grid == GRID_SUM ? model.estimate[3 - layer][1 - rb] : model.sums[3 - layer][1 - rb],
                    $sformatf("grid read in the first cycle after fabric reset at %0d", delay));
        expect_grid(grid, layer, 1 - rb, grid == GRID_SUM ? model.sums[layer][1 - rb] : model.estimate[layer][1 - rb],
                    $sformatf("grid read after fabric reset at %0d", delay));
        expect_register(ADDR_CONFIG, 32'h0, "CONFIG after fabric reset");
      end

      // reset in each cycle of a command crossing
      for (int delay = 0; delay < 26; delay++) begin
        step = $sformatf("ARM with reset at %0d", delay);
        fork
          command(CTRL_ARM);
          begin
            wait_clk(delay);
            host_reset_pulse();
          end
        join
        expect_register_reset($sformatf("ARM with fabric reset at %0d", delay));
        wait_status(STATUS_ARMED, 0, $sformatf("ARM with fabric reset at %0d", delay));
        wait_status(STATUS_COMMAND_BUSY, 0, $sformatf("ARM with fabric reset at %0d", delay));
        expect_quiet_events(7'h1 << EVENT_DISARMED, $sformatf("ARM with fabric reset at %0d", delay));
        read_status(status);
        check(!status[STATUS_ARMED], $sformatf("armed after ARM with fabric reset at %0d", delay));
        expect_recovery($sformatf("recovery after fabric reset at %0d", delay));
        model.events = '0;
      end

      // reset in each cycle of a clear command
      for (int delay = 0; delay < 26; delay += 2) begin
        step = $sformatf("clear with fabric reset at %0d", delay);
        fork
          command(CTRL_CLEAR);
          begin
            wait_clk(delay);
            host_reset_pulse();
          end
        join
        wait_clk(400);
        wait_status(STATUS_CLEAR_BUSY, 0, $sformatf("CLEAR with fabric reset at %0d", delay));
        wait_status(STATUS_COMMAND_BUSY, 0, $sformatf("CLEAR with fabric reset at %0d", delay));
        expect_quiet_events(7'h1 << EVENT_CLEAR_DONE, $sformatf("CLEAR with fabric reset at %0d", delay));
        grid_read(GRID_SUM, 2, 1, word, error);
        check(!error && (word == model.sums[2][1] || word == 64'h0), $sformatf("sum word %h after CLEAR with fabric reset", word));
      end
      clear_grids("after clear sweep");

      // reset in each cycle of an event crossing
      for (int delay = 0; delay < 26; delay++) begin
        step = $sformatf("event crossing with reset at %0d", delay);
        accepted = wgt_accepted;
        send_weights(SET_A, 1, 0, 0);
        while (wgt_accepted == accepted) @(negedge clk);
        wait_clk(delay);
        host_reset_pulse();
        expect_quiet_events(7'h1 << EVENT_LOAD_ERROR, $sformatf("event with fabric reset at %0d", delay));
        send_weights(SET_A, 1, 0, 0);
        wait_event(EVENT_LOAD_ERROR, $sformatf("event after fabric reset at %0d", delay));
        model.events = '0;
      end

      // transfers whose address phase falls in the reset are ignored
      host_reset_assert();
      ahb_ignore_reset = 1;
      wait_hclk(2);
      ahb_list.delete();
      ahb_list.push_back(transfer(0, ADDR_ID));
      ahb_execute();
      check(!ahb_results[0].error && ahb_results[0].rdata == 0, $sformatf("read in fabric reset returned %h", ahb_results[0].rdata));
      ahb_list.delete();
      ahb_list.push_back(transfer(1, ADDR_CONFIG, 32'h3));
      ahb_execute();
      check(!ahb_results[0].error, "write in fabric reset got ERROR");
      ahb_ignore_reset = 0;
      wait_hclk(6);
      host_reset_release();
      @(posedge hclk);
      @(posedge hclk);
      #0.05;
      expect_register(ADDR_CONFIG, 32'h0, "write in fabric reset");

      // reset in mid-traffic: the symbol completes with the configuration taken at ARM, then the core disarms
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_LOAD_ERROR);
      send_weights(SET_A, 1, 0, 0);
      wait_clk(60);
      wait_hclk(3);
      check(irq == 1, "irq low with an enabled event");
      model.events = '0;
      arm(2, 5, 7);
      list.delete();
      list.push_back(stimulus.channel_symbol(3, 1));
      list.push_back(stimulus.channel_symbol(3, 0));
      run_symbols(list, fresh_options(), "before fabric reset");
      list.delete();
      list.push_back(stimulus.channel_symbol(3, 0));
      list.push_back(stimulus.channel_symbol(3, 0));
      start = obs_accepted;
      foreach (list[index]) void'(send_symbol(list[index], plain_options()));
      model.symbol(list[0]);
      model.disarm();
      wait_obs_count(start + (SUBCARRIERS_PER_RB + 6) * ANTENNAS);
      host_reset_pulse();
      check(irq == 0, "irq high after a fabric reset");
      expect_register_reset("fabric reset in mid-traffic");
      wait_event(EVENT_DISARMED, "disarm after a fabric reset");
      wait_status(STATUS_ARMED, 0, "disarm after a fabric reset");
      wait_streams_drained();
      read_status(status);
      check(status[STATUS_ACTIVE_SET] == 1'(model.active_set), "active set changed by a fabric reset");
      model.events[EVENT_DISARMED] = 0;
      check_events(DATAPATH_EVENTS, "fabric reset in mid-traffic");
      check_grids(3, "fabric reset in mid-traffic");

      // the next ARM takes the reset register values
      command(CTRL_ARM);
      wait_status(STATUS_ARMED, 1, "arm after fabric reset");
      model.arm(0, 1, 1);
      list.delete();
      list.push_back(stimulus.channel_symbol(3, 1));
      list.push_back(stimulus.channel_symbol(3, 0));
      run_symbols(list, fresh_options(), "after fabric reset");
      disarm("after fabric reset");
      check_events(DATAPATH_EVENTS, "after fabric reset");
      check_grids(3, "after fabric reset");

      host_reset_phases();
      random_resets(4);
    endtask

    // ---------------------------------------------------------------- test: layers

    task read_layer_vectors();
      $readmemh("tests/cases/layers_setup.hex", layers_setup);
      $readmemh("tests/cases/layers_weights.hex", layers_weights);
      $readmemh("tests/cases/layers_obs.hex", layers_obs);
      $readmemh("tests/cases/layers_ref.hex", layers_ref);
      $readmemh("tests/cases/layers_expected.hex", layers_expected);
      checkpoint_rbs = layers_setup[1];
      checkpoint_index = 0;
      sessions_taken = 0;
      setup_offset = 3;
      layers_obs_offset = 0;
      layers_ref_offset = 0;
      for (int beat = 0; beat < WEIGHT_BEATS; beat++) weight_sets[SET_C][beat] = layers_weights[beat];
    endtask

    // Takes the next session of the reference model's scenario: configuration, events and symbols.
    function void next_session();
      int count;
      evm_symbol sym;
      session_config = layers_setup[setup_offset][7:0];
      session_corr_threshold = layers_setup[setup_offset + 1];
      session_energy_threshold = layers_setup[setup_offset + 2];
      count = layers_setup[setup_offset + 3];
      session_events = layers_setup[setup_offset + 4][6:0];
      setup_offset += 5;
      sessions_taken++;
      session_symbols.delete();
      for (int index = 0; index < count; index++) begin
        sym = new(layers_setup[setup_offset][15:0], layers_setup[setup_offset][16]);
        setup_offset++;
        for (int subcarrier = 0; subcarrier < sym.subcarriers(); subcarrier++) begin
          sym.references.push_back(layers_ref[layers_ref_offset++]);
          for (int antenna = 0; antenna < ANTENNAS; antenna++) sym.observations.push_back(layers_obs[layers_obs_offset++]);
        end
        session_symbols.push_back(sym);
      end
    endfunction

    task read_before_arm(string what);
      bit error;
      for (int grid = 0; grid < 2; grid++)
        for (int layer = 0; layer < LAYERS; layer++)
          for (int rb = 0; rb < checkpoint_rbs; rb++) begin
            grid_read(grid, layer, rb, before_arm[grid][layer][rb], error);
            if (error) fail($sformatf("%s: grid %0d layer %0d RB %0d read before ARM got ERROR", what, grid, layer, rb));
          end
    endtask

    // Without a register write, the registers must already hold the session's configuration.
    task arm_session(bit write_registers, string what);
      if (write_registers) begin
        reg_write(ADDR_CONFIG, session_config);
        reg_write(ADDR_CORR_THRESHOLD, session_corr_threshold);
        reg_write(ADDR_ENERGY_THRESHOLD, session_energy_threshold);
      end else begin
        expect_register(ADDR_CONFIG, session_config, what);
        expect_register(ADDR_CORR_THRESHOLD, session_corr_threshold, what);
        expect_register(ADDR_ENERGY_THRESHOLD, session_energy_threshold, what);
      end
      command(CTRL_ARM);
      wait_status(STATUS_ARMED, 1, what);
      model.arm(int'(session_config[3:0]), session_corr_threshold, session_energy_threshold, session_config[7:4]);
    endtask

    // Disabled layers must read as before ARM, and every word as the reference model has it.
    task expect_checkpoint(bit [3:0] disabled, string what);
      int base;
      int model_mismatches;
      bit [63:0] expected;
      bit [63:0] word;
      bit error;
      base = checkpoint_index * 2 * LAYERS * checkpoint_rbs;
      model_mismatches = 0;
      for (int grid = 0; grid < 2; grid++)
        for (int layer = 0; layer < LAYERS; layer++)
          for (int rb = 0; rb < checkpoint_rbs; rb++) begin
            expected = layers_expected[base + (grid * LAYERS + layer) * checkpoint_rbs + rb];
            if ((grid == GRID_SUM ? model.sums[layer][rb] : model.estimate[layer][rb]) != expected) model_mismatches++;
            grid_read(grid, layer, rb, word, error);
            if (error) begin
              fail($sformatf("%s: grid %0d layer %0d RB %0d read got ERROR", what, grid, layer, rb));
            end else begin
              if (disabled[layer] && word !== before_arm[grid][layer][rb])
                fail($sformatf("%s: disabled layer %0d %s word of RB %0d reads %h, before ARM %h", what, layer,
                               grid == GRID_SUM ? "sum" : "estimate", rb, word, before_arm[grid][layer][rb]));
              else if (word !== expected)
                fail($sformatf("%s: %s grid layer %0d RB %0d reads %h, expected %h", what,
                               grid == GRID_SUM ? "sum" : "estimate", layer, rb, word, expected));
            end
          end
      if (model_mismatches != 0)
        fail($sformatf("%s: bench model differs from the reference model in %0d grid words", what, model_mismatches));
      checkpoint_index++;
    endtask

    task check_session_events(string what);
      check((model.events & 7'b000_0111) == session_events,
            $sformatf("%s: bench model events %h differ from the reference model's %h", what, model.events & 7'b000_0111,
                      session_events));
      check_events(DATAPATH_EVENTS, what);
    endtask

    task layer_session(string what, bit write_registers = 1);
      next_session();
      read_before_arm(what);
      clear_events();
      arm_session(write_registers, what);
      run_symbols(session_symbols, fresh_options(), what);
      disarm(what);
      check_session_events(what);
      expect_checkpoint(session_config[7:4], what);
    endtask

    // Queues the session's symbols back to back and gives them to the bench model.
    task send_session(ref longint starts[$]);
      send_options_t options;
      options = fresh_options();
      options.obs_delay += 64;
      starts.delete();
      foreach (session_symbols[index]) begin
        starts.push_back(obs_enqueued);
        void'(send_symbol(session_symbols[index], options));
        options.obs_delay = 0;
      end
    endtask

    // The clocks return to the same relative phase every common multiple of their periods, so runs
    // started at such an instant see every crossing in the same cycles.
    task align_clocks();
      longint clk_ps;
      longint common_ps;
      longint divisor;
      longint other;
      longint remainder;
      realtime target;
      clk_ps = longint'(clk_period_ns * 1000.0);
      divisor = clk_ps;
      other = 2000;
      while (other != 0) begin
        remainder = divisor % other;
        divisor = other;
        other = remainder;
      end
      common_ps = clk_ps / divisor * 2000;
      target = real'((longint'($realtime * 1000.0) / common_ps + 1) * common_ps) / 1000.0;
      #(target - $realtime - 0.1);
      @(negedge clk);
      #0.01;
    endtask

    function int first_irq(bit [1:0] trace[$]);
      foreach (trace[index]) if (trace[index][1]) return index;
      return -1;
    endfunction

    task compare_traces(string what);
      int mismatches;
      mismatches = 0;
      foreach (clk_trace[index]) begin
        if (index < baseline_clk_trace.size() && clk_trace[index] != baseline_clk_trace[index] && mismatches < 4) begin
          mismatches++;
          fail($sformatf("%s: clk cycle %0d, obs valid/ready, ref valid/ready, wgt ready %b, with every layer enabled %b",
                         what, index, clk_trace[index], baseline_clk_trace[index]));
        end
      end
      foreach (hclk_trace[index]) begin
        if (index < baseline_hclk_trace.size() && hclk_trace[index] != baseline_hclk_trace[index] && mismatches < 8) begin
          mismatches++;
          fail($sformatf("%s: hclk cycle %0d, irq and hreadyout %b, with every layer enabled %b",
                         what, index, hclk_trace[index], baseline_hclk_trace[index]));
        end
      end
      if (clk_trace.size() != baseline_clk_trace.size() || hclk_trace.size() != baseline_hclk_trace.size())
        fail($sformatf("%s: trace lengths differ", what));
    endtask

    task test_layers();
      longint starts[$];
      send_options_t options;
      string what;
      int stall_cycles;
      bit landed;
      evm_symbol head_part;

      read_layer_vectors();
      start_block();

      // reset value and read-back
      expect_register(ADDR_CONFIG, 32'h0, "CONFIG reset value");
      reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
      expect_register(ADDR_CONFIG, 32'h0000_00FF, "CONFIG after writing ones");
      reg_write(ADDR_CONFIG, 32'h0000_12A5);
      expect_register(ADDR_CONFIG, 32'h0000_00A5, "CONFIG read-back");
      reg_write(ADDR_CONFIG, 32'h0000_FF5A, 3'd0);
      expect_register(ADDR_CONFIG, 32'h0000_005A, "CONFIG byte write to lane 0");
      reg_write(ADDR_CONFIG + 1, 32'h0000_FF00, 3'd0);
      expect_register(ADDR_CONFIG, 32'h0000_005A, "CONFIG byte write to lane 1");
      host_reset_pulse();
      expect_register(ADDR_CONFIG, 32'h0, "CONFIG after a fabric reset");

      clear_grids("layers clear");
      load_set(SET_C);
      swap_disarmed("layers swap");

      // each layer alone with a silent reference, three, all four, and a saturating layer
      layer_session("every layer enabled");
      for (int layer = 0; layer < LAYERS; layer++) layer_session($sformatf("layer %0d disabled, silent reference", layer));
      layer_session("layers 1 to 3 disabled");
      layer_session("every layer disabled, RB 1 silent");
      layer_session("layer 2 with a large gain");
      layer_session("layer 2 disabled, full-scale data");
      layer_session("layer 2 enabled, full-scale data");
      clear_grids("clear after saturation");
      expect_checkpoint(4'h0, "clear after saturation");

      // CONFIG written in the ARM crossing and while armed waits for the next ARM
      what = "CONFIG written while armed";
      next_session();
      clear_events();
      reg_write(ADDR_CORR_THRESHOLD, session_corr_threshold);
      reg_write(ADDR_ENERGY_THRESHOLD, session_energy_threshold);

      // The crossing lasts a few cycles, so the pair is repeated at other clock phases until the
      // write lands while COMMAND_BUSY is still set. Every ARM of the pair takes the session's CONFIG.
      landed = 0;
      for (int attempt = 0; attempt < 16 && !landed; attempt++) begin
        reg_write(ADDR_CONFIG, session_config);
        wait_clk(attempt);
        ahb_list.delete();
        ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_ARM));
        ahb_list.push_back(transfer(1, ADDR_CONFIG, 32'h21));
        ahb_list.push_back(transfer(0, ADDR_STATUS));
        ahb_execute();
        foreach (ahb_results[index]) check(!ahb_results[index].error, $sformatf("%s: transfer %0d got ERROR", what, index));
        landed = ahb_results[2].rdata[STATUS_COMMAND_BUSY];
        if (landed) $display("layers: CONFIG write inside the ARM crossing after %0d cycles of delay", attempt);
        wait_status(STATUS_ARMED, 1, what);
        if (!landed) begin
          command(CTRL_DISARM);
          wait_event(EVENT_DISARMED, what);
        end
      end
      check(landed, $sformatf("%s: no CONFIG write landed while the ARM was crossing", what));
      model.arm(int'(session_config[3:0]), session_corr_threshold, session_energy_threshold, session_config[7:4]);
      send_session(starts);
      foreach (session_symbols[index]) model.symbol(session_symbols[index]);
      wait_obs_count(starts[1] + ANTENNAS);
      reg_write(ADDR_CONFIG, 32'h81);
      command(CTRL_ARM);
      wait_obs_count(starts[2] + session_symbols[2].subcarriers() * ANTENNAS / 2);
      command(CTRL_DISARM);
      wait_event(EVENT_DISARMED, what);
      model.disarm();
      model.events[EVENT_DISARMED] = 0;
      wait_streams_drained();
      check_session_events(what);
      expect_checkpoint(4'h0, what);
      layer_session("ARM after CONFIG written while armed", 0);

      // fabric reset alone in a data symbol: the copy holds until the disarm completes
      what = "fabric reset while armed";
      next_session();
      read_before_arm(what);
      clear_events();
      arm_session(1, what);
      send_session(starts);
      model.symbol(session_symbols[0]);
      model.symbol(session_symbols[1]);
      model.disarm();
      wait_obs_count(starts[1] + session_symbols[1].subcarriers() * ANTENNAS / 2);
      host_reset_pulse();
      expect_register_reset(what);
      wait_event(EVENT_DISARMED, what);
      wait_status(STATUS_ARMED, 0, what);
      wait_streams_drained();
      model.events[EVENT_DISARMED] = 0;
      check_session_events(what);
      expect_checkpoint(session_config[7:4], what);
      layer_session("ARM with the reset value", 0);

      // ARM deferred behind CLEAR takes CONFIG as it stood at the ARM, and CLEAR writes every layer
      what = "ARM deferred behind CLEAR";
      next_session();
      clear_events();
      ahb_list.delete();
      ahb_list.push_back(transfer(1, ADDR_CONFIG, session_config));
      ahb_list.push_back(transfer(1, ADDR_CORR_THRESHOLD, session_corr_threshold));
      ahb_list.push_back(transfer(1, ADDR_ENERGY_THRESHOLD, session_energy_threshold));
      ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_CLEAR));
      ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_ARM));
      ahb_list.push_back(transfer(1, ADDR_CONFIG, 32'h01));
      ahb_execute();
      foreach (ahb_results[index]) check(!ahb_results[index].error, $sformatf("%s: transfer %0d got ERROR", what, index));
      wait_event(EVENT_CLEAR_DONE, what);
      model.clear();
      model.events[EVENT_CLEAR_DONE] = 0;
      wait_status(STATUS_ARMED, 1, what);
      model.arm(int'(session_config[3:0]), session_corr_threshold, session_energy_threshold, session_config[7:4]);
      expect_checkpoint(4'h0, "clear with an ARM behind it");
      read_before_arm(what);
      run_symbols(session_symbols, fresh_options(), what);
      disarm(what);
      check_session_events(what);
      expect_checkpoint(session_config[7:4], what);
      layer_session("ARM with the CONFIG written after the deferred ARM", 0);

      // core reset alone in a data symbol: the next ARM takes the field as CONFIG kept it
      what = "core reset while armed";
      next_session();
      read_before_arm(what);
      clear_events();
      arm_session(1, what);
      send_session(starts);
      model.symbol(session_symbols[0]);
      head_part = session_symbols[1].head(1);
      model.symbol(head_part);
      wait_obs_count(starts[1] + (SUBCARRIERS_PER_RB + 6) * ANTENNAS);
      core_reset_pulse(20.0, 1);
      model.reset_core();
      expect_core_state_lost(what);
      check_session_events(what);
      expect_checkpoint(session_config[7:4], what);
      load_set(SET_C);
      swap_disarmed(what);
      layer_session("ARM after a core reset", 0);
      clear_grids("clear after a disabled layer");
      expect_checkpoint(4'h0, "clear after a capture with a disabled layer");

      // handshakes and the disarm's end, cycle for cycle against every layer enabled
      for (int variant = 0; variant < 5; variant++) begin
        next_session();
        what = $sformatf("handshakes with LAYER_DISABLE %h", session_config[7:4]);
        clear_grids(what);
        read_before_arm(what);
        reg_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_DISARMED);
        clear_events();
        arm_session(1, what);
        wait_status(STATUS_COMMAND_BUSY, 0, what);
        wait_hclk(20);

        align_clocks();
        clk_trace.delete();
        hclk_trace.delete();
        trace_enable = 1;
        send_session(starts);
        foreach (session_symbols[index]) model.symbol(session_symbols[index]);
        options = plain_options();
        options.obs_beats = 0;
        void'(send_symbol(session_symbols[session_symbols.size() - 1], options));
        wait_obs_count(starts[2] + 4 * ANTENNAS);
        command(CTRL_DISARM);
        while (clk_trace.size() < TRACE_CYCLES) @(negedge clk);
        trace_enable = 0;
        model.disarm();

        if (variant == 0) begin
          baseline_clk_trace = clk_trace;
          baseline_hclk_trace = hclk_trace;
          stall_cycles = 0;
          foreach (clk_trace[index]) if (clk_trace[index][4:3] == 2'b10) stall_cycles++;
          check(stall_cycles > 0, $sformatf("%s: the observation never waited", what));
          check(first_irq(hclk_trace) >= 0, $sformatf("%s: the disarm did not complete within the trace", what));
          $display("layers: %0d observation stall cycles, DISARMED at hclk cycle %0d", stall_cycles, first_irq(hclk_trace));
        end else begin
          compare_traces(what);
        end

        wait_streams_drained();
        wait_event(EVENT_DISARMED, what);
        model.events[EVENT_DISARMED] = 0;
        reg_write(ADDR_IRQ_ENABLE, 32'h0);
        check_session_events(what);
        expect_checkpoint(session_config[7:4], what);
      end

      check(sessions_taken == layers_setup[0] && checkpoint_index == layers_setup[2],
            $sformatf("layers: %0d sessions and %0d checkpoints run, the reference model has %0d and %0d", sessions_taken,
                      checkpoint_index, layers_setup[0], layers_setup[2]));

      // resets and clock phases with layers disabled, checked against the bench model
      layer_resets();
      layer_phases();
    endtask

    // ---------------------------------------------------------------- layer helpers

    function bit [31:0] config_word(bit [3:0] disabled, int yshift);
      return {24'h0, disabled, 4'(yshift)};
    endfunction

    // Both weight sets hold SET_A, set 1 is active and set 0 is loaded, so that a core reset shows in STATUS.
    task weights_in_both_sets(string what);
      load_set(SET_A);
      swap_disarmed(what);
      if (model.active_set == 0) begin
        load_set(SET_A);
        swap_disarmed(what);
      end
      load_set(SET_A);
    endtask

    // The bench model keeps a disabled layer's words as they were before ARM.
    task expect_layer_words(bit [3:0] disabled, int grids, int resource_blocks, string what);
      bit [63:0] expected;
      bit [63:0] word;
      bit error;
      string kind;
      for (int grid = 0; grid < grids; grid++)
        for (int layer = 0; layer < LAYERS; layer++)
          for (int rb = 0; rb < resource_blocks; rb++) begin
            expected = grid == GRID_SUM ? model.sums[layer][rb] : model.estimate[layer][rb];
            kind = grid == GRID_SUM ? "sum" : "estimate";
            grid_read(grid, layer, rb, word, error);
            if (error)
              fail($sformatf("%s: %s word of layer %0d RB %0d read got ERROR", what, kind, layer, rb));
            else if (word !== expected && disabled[layer])
              fail($sformatf("%s: disabled layer %0d %s word of RB %0d reads %h, expected %h as before ARM", what, layer,
                             kind, rb, word, expected));
            else if (word !== expected)
              fail($sformatf("%s: layer %0d %s word of RB %0d reads %h, expected %h", what, layer, kind, rb, word,
                             expected));
          end
    endtask

    // Both resets asserted and released in the same instant, with the sources dropping their beats
    // unless flush is 0. Returns just after the second hclk edge after release, where both have ended,
    // since the two clk edges come sooner.
    task both_resets_pulse(real length_ns = 20.0, bit flush = 1);
      realtime start;
      @(negedge hclk);
      #0.5;
      clear_own_edge(1);
      set_resets(0, 0);
      start = $realtime;
      if (flush) flush_streams();
      #(length_ns - ($realtime - start));
      clear_own_edge(1);
      set_resets(1, 1);
      @(posedge hclk);
      @(posedge hclk);
      #0.05;
    endtask

    // hclk cycles from the address phase of the CTRL write at ahb_list[0] to the data phase of the first
    // STATUS read after it that finds the command no longer crossing, or 0 if none did.
    function int arm_handshake_end();
      bit busy_seen;
      busy_seen = 0;
      if (!ahb_results[0].done || ahb_results[0].error) return 0;
      for (int index = 1; index < ahb_results.size() && ahb_results[index].done; index++) begin
        if (ahb_results[index].rdata[STATUS_COMMAND_BUSY]) busy_seen = 1;
        else if (busy_seen) return 1 + ahb_results[0].waits + index;
      end
      return 0;
    endfunction

    // ---------------------------------------------------------------- test: layer resets

    task layer_resets();
      evm_symbol list[$];
      evm_symbol head_part;
      longint starts[$];
      bit [31:0] status;
      bit [3:0] disabled;
      string what;
      int cut_rbs;
      int cut_beats;
      int handshake;
      int taken_from;
      int last_offset;
      bit taken;

      // both resets in a data symbol, layers 1 and 2 disabled
      what = "both resets while armed";
      step = what;
      weights_in_both_sets(what);
      clear_grids(what);
      reg_write(ADDR_CONFIG, config_word(4'h6, 1));
      reg_write(ADDR_CORR_THRESHOLD, 32'h1);
      reg_write(ADDR_ENERGY_THRESHOLD, 32'h1);
      clear_events();
      command(CTRL_ARM);
      wait_status(STATUS_ARMED, 1, what);
      model.arm(1, 1, 1, 4'h6);
      read_status(status);
      check(status[STATUS_ACTIVE_SET] && status[STATUS_IDLE_LOADED],
            $sformatf("%s: STATUS %h before the resets, expected set 1 active and the idle set loaded", what, status));

      session_symbols.delete();
      session_symbols.push_back(stimulus.channel_symbol(3, 1));
      session_symbols.push_back(stimulus.channel_symbol(3, 0));
      session_symbols.push_back(stimulus.channel_symbol(3, 0));
      send_session(starts);

      // The resets land two to ten subcarriers after an RB ends, so that its sums are written and the
      // next RB's are not.
      cut_rbs = 1 + int'($urandom_range(1));
      cut_beats = (cut_rbs * SUBCARRIERS_PER_RB + 2 + int'($urandom_range(7))) * ANTENNAS + int'($urandom_range(ANTENNAS - 1));
      model.symbol(session_symbols[0]);
      head_part = session_symbols[1].head(cut_rbs);
      model.symbol(head_part);
      wait_obs_count(starts[1] + cut_beats);
      both_resets_pulse();
      $display("layers: both resets %0d beats into the data symbol", cut_beats);

      // first cycle after the resets
      ahb_list.delete();
      ahb_list.push_back(transfer(0, ADDR_CONFIG));
      ahb_list.push_back(transfer(0, ADDR_STATUS));
      ahb_list.push_back(transfer(0, grid_address(GRID_SUM, 1, 0, 0)));
      ahb_list.push_back(transfer(0, grid_address(GRID_SUM, 1, 0, 1)));
      ahb_execute();
      foreach (ahb_results[index])
        check(ahb_results[index].done && !ahb_results[index].error,
              $sformatf("%s: transfer %0d in the first cycle after the resets got ERROR or did not complete", what, index));
      check(ahb_results[0].rdata == 32'h0,
            $sformatf("%s: CONFIG reads %h in the first cycle after the resets, expected 0", what, ahb_results[0].rdata));
      check(ahb_results[1].rdata == 32'h0,
            $sformatf("%s: STATUS reads %h in the first cycle after the resets, expected 0", what, ahb_results[1].rdata));
      check({ahb_results[3].rdata, ahb_results[2].rdata} == model.sums[1][0],
            $sformatf("%s: disabled layer 1 sum word of RB 0 reads %h in the first cycle after the resets, expected %h as before ARM",
                      what, {ahb_results[3].rdata, ahb_results[2].rdata}, model.sums[1][0]));

      expect_register_reset(what);
      model.reset_core();
      expect_core_state_lost(what);
      expect_quiet_events(7'h1 << EVENT_DISARMED, what);
      expect_layer_words(4'h6, 2, 3, what);

      // YSHIFT written alone, as release 1.1 software does: every layer is written
      what = "ARM after both resets";
      clear_grids(what);
      reg_write(ADDR_CONFIG, 32'h1);
      command(CTRL_ARM);
      wait_status(STATUS_ARMED, 1, what);
      model.arm(1, 1, 1);
      list.delete();
      list.push_back(stimulus.channel_symbol(2, 1));
      list.push_back(stimulus.channel_symbol(2, 0));
      run_symbols(list, fresh_options(), what);
      disarm(what);
      check_events(DATAPATH_EVENTS, what);
      expect_layer_words(4'h0, 2, 2, what);

      // ARM handshake length, for the sweeps below
      what = "ARM handshake";
      reg_write(ADDR_CONFIG, config_word(4'h9, 1));
      ahb_list.delete();
      ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_ARM));
      repeat (20) ahb_list.push_back(transfer(0, ADDR_STATUS));
      ahb_execute();
      handshake = arm_handshake_end();
      check(handshake > 0, $sformatf("%s: COMMAND_BUSY did not clear within 20 reads", what));
      wait_status(STATUS_ARMED, 1, what);
      model.arm(1, 1, 1, 4'h9);
      disarm(what);

      // fabric reset alone in each hclk cycle of the ARM handshake. The ARM is either lost or taken
      // and then ended by the disarm that the reset causes, so the block is disarmed either way.
      last_offset = handshake + 2;
      taken_from = -1;
      for (int offset = 0; offset <= last_offset; offset++) begin
        disabled = offset % 2 ? 4'hA : 4'h5;
        what = $sformatf("fabric reset %0d hclk cycles into the ARM", offset);
        step = what;
        reg_write(ADDR_CONFIG, config_word(disabled, 1));
        ahb_list.delete();
        ahb_list.push_back(transfer(1, ADDR_CTRL, CTRL_ARM));
        repeat (handshake + 4) ahb_list.push_back(transfer(0, ADDR_STATUS));
        fork
          ahb_execute();
          begin
            wait_hclk(offset);
            host_reset_pulse();
          end
        join
        taken = arm_handshake_end() > 0;
        if (taken && taken_from < 0) taken_from = offset;
        check(!taken || offset > 0, $sformatf("%s: ARM taken though its address phase was in reset", what));

        expect_register_reset(what);
        wait_status(STATUS_ARMED, 0, what);
        wait_status(STATUS_COMMAND_BUSY, 0, what);
        expect_quiet_events(offset == 0 ? 7'h0 : 7'h1 << EVENT_DISARMED, what);

        // a symbol after the reset is discarded
        void'(send_symbol(stimulus.random_symbol(1, 1, 1000), plain_options()));
        wait_streams_drained();
        read_status(status);
        check(!status[STATUS_ARMED], $sformatf("%s: STATUS %h after a symbol, expected the block disarmed", what, status));
        expect_layer_words(4'h0, 1, 1, $sformatf("%s, symbol after it", what));
      end
      check(taken, $sformatf("fabric reset sweep: the ARM was not taken %0d hclk cycles into it, so the sweep ended inside the handshake",
                             last_offset));
      $display("layers: ARM handshake ends in hclk cycle %0d, ARM taken with a fabric reset from cycle %0d", handshake, taken_from);

      // CONFIG at its reset value: every layer is written
      what = "ARM after the fabric reset sweep";
      clear_grids(what);
      expect_register(ADDR_CONFIG, 32'h0, what);
      command(CTRL_ARM);
      wait_status(STATUS_ARMED, 1, what);
      model.arm(0, 1, 1);
      list.delete();
      list.push_back(stimulus.channel_symbol(2, 1));
      list.push_back(stimulus.channel_symbol(2, 0));
      run_symbols(list, fresh_options(), what);
      disarm(what);
      check_events(DATAPATH_EVENTS, what);
      expect_layer_words(4'h0, 2, 2, what);

      // core reset alone in each clk cycle of the ARM handshake: the next ARM takes CONFIG as kept
      last_offset = int'($ceil((handshake + 1) * 2.0 / clk_period_ns)) + 2;
      for (int offset = 0; offset <= last_offset; offset++) begin
        disabled = offset % 2 ? 4'hA : 4'h5;
        what = $sformatf("core reset %0d clk cycles into the ARM", offset);
        step = what;
        clear_grids(what);
        reg_write(ADDR_CONFIG, config_word(disabled, 1));
        fork
          command(CTRL_ARM);
          begin
            @(negedge hclk);
            wait_clk(offset);
            core_reset_pulse();
          end
        join
        model.reset_core();
        expect_register(ADDR_CONFIG, config_word(disabled, 1), $sformatf("%s, first cycle after it", what));
        expect_core_state_lost(what);
        expect_quiet_events(7'h1 << EVENT_DISARMED, what);

        command(CTRL_ARM);
        wait_status(STATUS_ARMED, 1, what);
        model.arm(1, 1, 1, disabled);
        list.delete();
        list.push_back(stimulus.channel_symbol(1, 1));
        run_symbols(list, fresh_options(), what);
        disarm(what);
        check_events(DATAPATH_EVENTS, what);
        expect_layer_words(disabled, 1, 1, what);
      end
    endtask

    task test_layer_resets();
      start_block();
      layer_resets();
    endtask

    // ---------------------------------------------------------------- test: layer phases

    // The core copies the held words about two clk cycles after the ARM toggle, so a held word that
    // settles late is missed only at some clock phases. Each hclk cycle of delay moves the toggle by
    // 2000 mod 941 = 118 ps against clk, so ten ARMs one cycle apart from aligned clocks meet every phase
    // in steps of 118 ps. LAYER_DISABLE alternates, so that a copy of the previous ARM's field shows.
    task layer_phases();
      evm_symbol list[$];
      bit [3:0] disabled;
      string what;

      weights_in_both_sets("layer phases");
      reg_write(ADDR_CORR_THRESHOLD, 32'h1);
      reg_write(ADDR_ENERGY_THRESHOLD, 32'h1);
      for (int delay = 0; delay < 10; delay++) begin
        disabled = delay % 2 ? 4'hA : 4'h5;
        what = $sformatf("ARM %0d hclk cycles after the clocks align, LAYER_DISABLE %h", delay, disabled);
        step = what;
        clear_grids(what);
        reg_write(ADDR_CONFIG, config_word(disabled, 1));
        align_clocks();
        wait_hclk(delay);
        command(CTRL_ARM);
        wait_status(STATUS_ARMED, 1, what);
        model.arm(1, 1, 1, disabled);
        list.delete();
        list.push_back(stimulus.channel_symbol(1, 1));
        run_symbols(list, fresh_options(), what);
        disarm(what);
        check_events(DATAPATH_EVENTS, what);
        expect_layer_words(disabled, 1, 1, what);
      end
    endtask

    task test_layer_phases();
      start_block();
      layer_phases();
    endtask
  endclass

  evm_bench bench;

  // ---------------------------------------------------------------- main

  initial begin
    errors = 0;
    step = "start";
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();
    bench = new();
    stimulus = new();
    bench.fill_diagonal(SET_A);

    case (test_name)
      "workload":   bench.test_workload();
      "host":       bench.test_host();
      "weights":    bench.test_weights();
      "arming":     bench.test_arming();
      "gaps":       bench.test_gaps();
      "small":      bench.test_small();
      "wide":       bench.test_wide();
      "core_reset": bench.test_core_reset();
      "host_reset": bench.test_host_reset();
      "layers":     bench.test_layers();
      "layer_resets": bench.test_layer_resets();
      "layer_phases": bench.test_layer_phases();
      default:      bench.fail($sformatf("unknown test %s", test_name));
    endcase

    bench.finish_bench();
  end

endmodule
