// ----------------------------------------------------------------------------
// evm_ahb.sv
// AHB-Lite slave for registers and grid window
// ----------------------------------------------------------------------------

module evm_ahb (
  input  logic        hclk,
  input  logic        reset_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Write data above bit 19 falls in no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        register_read,
  output logic        register_write,
  output logic [2:0]  register_index,
  output logic [2:0]  write_strobe,
  output logic [19:0] write_data,
  input  logic [31:0] read_data,

  output logic        grid_start,
  output logic [11:0] grid_address,
  input  logic        grid_held,
  output logic        grid_read,
  output logic        grid_half,
  output logic        grid_fetch,
  output logic        grid_loaded,
  input  logic        grid_done,
  input  logic        core_in_reset,

  output logic        command_valid,
  output logic [3:0]  command,
  input  logic        command_busy
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [2:0] INDEX_ID     = 3'd0;
  localparam logic [2:0] INDEX_CTRL   = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd5;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       transfer;
  logic       size_legal;
  logic       register_window;
  logic       grid_window;
  logic       read_only;
  logic       access_error;
  logic       register_access;
  logic       read_start;
  logic       write_start;
  logic       control_start;
  logic       byte_access;
  logic       half_access;
  logic       fetch_start;
  logic [2:0] strobe;

  assign transfer        = ahb_hready & ahb_hsel & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
  assign size_legal      = !ahb_hsize[2] & !(ahb_hsize[1] & ahb_hsize[0]);
  assign register_window = (ahb_haddr[15:5] == 11'd0);
  assign grid_window     = (ahb_haddr[15:14] == 2'b10);
  assign read_only       = (ahb_haddr[4:2] == INDEX_ID) | (ahb_haddr[4:2] == INDEX_STATUS);

  assign access_error    = transfer & (!size_legal | !(register_window | grid_window) | (ahb_hwrite & (grid_window | read_only)));
  assign register_access = transfer & size_legal & register_window;
  assign read_start      = register_access & !ahb_hwrite;
  assign write_start     = register_access & ahb_hwrite & !read_only & (ahb_haddr[4:2] != INDEX_CTRL);
  assign control_start   = register_access & ahb_hwrite & (ahb_haddr[4:2] == INDEX_CTRL);
  assign grid_start      = transfer & size_legal & grid_window & !ahb_hwrite;
  assign fetch_start     = grid_start & !grid_held;
  assign grid_address    = ahb_haddr[13:2];

  // Byte lanes 0 to 2, the only ones that hold register bits
  assign byte_access = (ahb_hsize[1:0] == 2'd0);
  assign half_access = (ahb_hsize[1:0] == 2'd1);
  assign strobe[0]   = byte_access ? (ahb_haddr[1:0] == 2'd0) : !(half_access & ahb_haddr[1]);
  assign strobe[1]   = byte_access ? (ahb_haddr[1:0] == 2'd1) : !(half_access & ahb_haddr[1]);
  assign strobe[2]   = byte_access ? (ahb_haddr[1:0] == 2'd2) : !(half_access & !ahb_haddr[1]);

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  logic       ready_q;
  logic       resp_q;
  logic       register_read_q;
  logic       register_write_q;
  logic       control_q;
  logic       fetch_q;
  logic       grid_read_q;
  logic       grid_half_q;
  logic [2:0] index_q;
  logic [2:0] strobe_q;
  logic [3:0] command_bits;
  logic       command_legal;
  logic       command_issue;
  logic       command_error;
  logic       fetch_error;
  logic       fetch_lost_q;

  // Command bits count only when byte lane 0 is written
  assign command_bits  = {4{strobe_q[0]}} & ahb_hwdata[3:0];
  assign command_legal = (command_bits == 4'b0001) | (command_bits == 4'b0010) | (command_bits == 4'b0100) | (command_bits == 4'b1000);
  assign command_issue = control_q & command_legal & !command_busy;
  assign command_error = control_q & !command_legal;

  // core_in_reset comes through a synchronizer, so it changes an edge or two
  // after the handshake is held or freed. A fetch sends its request only
  // while core_in_reset is low. A fetch taken while it is high ends in ERROR
  // through fetch_lost_q, also when core_in_reset falls right after it, and
  // one whose request met the held handshake ends in ERROR once
  // core_in_reset rises. A word that arrives in the cycle in which the reset
  // is first seen still completes the read.
  assign grid_fetch  = fetch_start & !core_in_reset;
  assign grid_loaded = fetch_q & !resp_q & grid_done;
  assign fetch_error = fetch_q & !grid_done & (core_in_reset | fetch_lost_q);

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      fetch_lost_q <= 1'b0;
    end else if (ahb_hready) begin
      fetch_lost_q <= fetch_start & core_in_reset;
    end
  end

  // Response state
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      ready_q          <= 1'b1;
      resp_q           <= 1'b0;
      register_read_q  <= 1'b0;
      register_write_q <= 1'b0;
      control_q        <= 1'b0;
      fetch_q          <= 1'b0;
      grid_read_q      <= 1'b0;
    end else if (ahb_hready) begin
      ready_q          <= !(access_error | control_start | fetch_start);
      resp_q           <= access_error;
      register_read_q  <= read_start;
      register_write_q <= write_start;
      control_q        <= control_start;
      fetch_q          <= fetch_start;
      grid_read_q      <= grid_start;
    end else begin
      ready_q          <= ready_q | resp_q | command_issue | grid_loaded;
      resp_q           <= resp_q | command_error | fetch_error;
      control_q        <= control_q & !command_issue & !command_error;
      fetch_q          <= fetch_q & !resp_q & !grid_done;
    end
  end

  // Transfer attributes
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      index_q     <= ahb_haddr[4:2];
      strobe_q    <= strobe;
      grid_half_q <= ahb_haddr[2];
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign ahb_hreadyout  = ready_q;
  assign ahb_hresp      = resp_q;
  assign ahb_hrdata     = read_data;

  assign register_read  = register_read_q;
  assign register_write = register_write_q;
  assign register_index = index_q;
  assign write_strobe   = strobe_q;
  assign write_data     = ahb_hwdata[19:0];

  assign grid_read      = grid_read_q;
  assign grid_half      = grid_half_q;

  assign command_valid  = command_issue;
  assign command        = command_bits;

endmodule
