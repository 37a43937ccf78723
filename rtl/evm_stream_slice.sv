// ----------------------------------------------------------------------------
// evm_stream_slice.sv
// Two-entry register slice at a stream port
// ----------------------------------------------------------------------------

module evm_stream_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             hold,
  input  logic             hold_taken,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       count,
  output logic             dropped
);

  // ---------------------------------------------------------------- clock gate

  // The ready register must rise after reset and follow hold with no beat
  // offered, so an empty slice keeps its clock while it is not ready or held.
  logic slice_clk;
  logic ready_q;
  logic main_valid_q;

  evm_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (in_valid || main_valid_q || !ready_q || hold || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // ---------------------------------------------------------------- occupancy

  logic spare_valid_q;
  logic take;
  logic give;
  logic main_free;
  logic main_load;
  logic spare_load;
  logic main_valid_next;
  logic spare_valid_next;
  logic held;
  logic dropped_q;

  assign take      = in_valid && ready_q;
  assign give      = main_valid_q && out_ready;
  assign main_free = !main_valid_q || give;

  // The spare register is empty whenever a beat is taken, because the
  // ready register is low while it is full. Hold keeps the ready register
  // low as well, and hold_taken does so in a cycle that takes a beat.
  assign main_load  = main_free && (spare_valid_q || take);
  assign spare_load = take && !main_free;

  assign main_valid_next  = spare_valid_q || take || !main_free;
  assign spare_valid_next = (spare_valid_q && !main_free) || spare_load;
  assign held             = take ? hold_taken : hold;

  always_ff @(posedge slice_clk) begin
    if (!reset_n) begin
      ready_q       <= 1'b0;
      main_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      ready_q       <= !spare_valid_next && !held;
      main_valid_q  <= main_valid_next;
      spare_valid_q <= spare_valid_next;
    end
  end

  // A beat taken at the edge that starts a reset is lost, and is flagged
  // for one cycle so that its stream position can be kept.
  always_ff @(posedge slice_clk) begin
    dropped_q <= take && !reset_n;
  end

  // ---------------------------------------------------------------- data

  logic [WIDTH-1:0] main_data_q;
  logic [WIDTH-1:0] spare_data_q;

  always_ff @(posedge slice_clk) begin
    if (main_load) begin
      main_data_q <= spare_valid_q ? spare_data_q : in_data;
    end
    if (spare_load) begin
      spare_data_q <= in_data;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid_q;
  assign out_data  = main_data_q;
  assign count     = 2'(main_valid_q) + 2'(spare_valid_q);
  assign dropped   = dropped_q;

endmodule
