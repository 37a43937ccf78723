// ----------------------------------------------------------------------------
// evm_error.sv
// Error energy, reference energy and RB sum updates
// ----------------------------------------------------------------------------

module evm_error (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         handoff_dmrs,
  input  logic         handoff_rb_first,
  input  logic         handoff_rb_last,
  input  logic         handoff_count,

  input  logic         product_valid,
  input  logic [1:0]   product_layer,
  input  logic [15:0]  error_i,
  input  logic [15:0]  error_q,
  input  logic [14:0]  ref_square_i,
  input  logic [14:0]  ref_square_q,
  input  logic [3:0]   gain_invalid,
  input  logic         equalizer_busy,
  input  logic         divider_busy,
  input  logic [3:0]   layer_disable,

  output logic [3:0]   sum_read,
  output logic [3:0]   sum_write,
  output logic [3:0]   sum_write_enable,
  output logic [63:0]  sum_write_data,
  input  logic [255:0] sum_read_data,

  output logic         event_saturated,
  output logic         saturated_enable,
  output logic         back_end_busy
);

  // The squares are summed modulo 2^35, the width of the RB sum, so the
  // carry-save pair needs no carry-propagate step of its own.
  localparam int WIDTH = 35;

  // Sign-extension constant of the sixteen Booth rows
  localparam logic [WIDTH-1:0] ROW_OFFSET = ~(WIDTH'(16'h5555) << 17) + WIDTH'(1);

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  // Radix-4 digit as {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[0] = bits[1] ^ bits[0];
    booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    booth_digit[2] = bits[2];
  endfunction

  // Rows of value * value, the increment of a negative row in the next row
  function automatic logic [8*WIDTH-1:0] square_rows(input logic [15:0] value);
    logic [16:0] recode;
    logic [2:0]  digit;
    logic        previous_negative;
    logic [16:0] magnitude;
    logic [16:0] row;
    recode            = {value, 1'b0};
    previous_negative = 1'b0;
    for (int j = 0; j < 8; j++) begin
      digit     = booth_digit(recode[2*j +: 3]);
      magnitude = ({17{digit[0]}} & {value[15], value}) | ({17{digit[1]}} & {value, 1'b0});
      row       = magnitude ^ {17{digit[2]}};
      square_rows[WIDTH*j +: WIDTH] = WIDTH'({~row[16], row[15:0]}) << (2 * j);
      if (j > 0) begin
        square_rows[WIDTH*j+2*j-2] = previous_negative;
      end
      previous_negative = digit[2];
    end
  endfunction

  // Three rows to {carry, sum}
  function automatic logic [2*WIDTH-1:0] carry_save(input logic [3*WIDTH-1:0] rows);
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    a          = rows[WIDTH-1:0];
    b          = rows[2*WIDTH-1:WIDTH];
    c          = rows[3*WIDTH-1:2*WIDTH];
    carry_save = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Wallace tree, 17 rows to 2 in six levels
  function automatic logic [2*WIDTH-1:0] reduce(input logic [17*WIDTH-1:0] rows);
    logic [12*WIDTH-1:0] level1;
    logic [8*WIDTH-1:0]  level2;
    logic [6*WIDTH-1:0]  level3;
    logic [4*WIDTH-1:0]  level4;
    logic [3*WIDTH-1:0]  level5;
    for (int g = 0; g < 5; g++) begin
      level1[2*WIDTH*g +: 2*WIDTH] = carry_save(rows[3*WIDTH*g +: 3*WIDTH]);
    end
    level1[12*WIDTH-1:10*WIDTH] = rows[17*WIDTH-1:15*WIDTH];
    for (int g = 0; g < 4; g++) begin
      level2[2*WIDTH*g +: 2*WIDTH] = carry_save(level1[3*WIDTH*g +: 3*WIDTH]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2*WIDTH*g +: 2*WIDTH] = carry_save(level2[3*WIDTH*g +: 3*WIDTH]);
    end
    level3[6*WIDTH-1:4*WIDTH] = level2[8*WIDTH-1:6*WIDTH];
    for (int g = 0; g < 2; g++) begin
      level4[2*WIDTH*g +: 2*WIDTH] = carry_save(level3[3*WIDTH*g +: 3*WIDTH]);
    end
    level5 = {level4[4*WIDTH-1:3*WIDTH], carry_save(level4[3*WIDTH-1:0])};
    reduce = carry_save(level5);
  endfunction

  // --------------------------------------------------------------------------
  // Energy squares
  // --------------------------------------------------------------------------

  logic                   counted;
  logic                   update;
  logic [WIDTH-1:0]       offset;
  logic [2*WIDTH-1:0]     tree;
  logic                   square_valid_q;
  logic                   square_count_q;
  logic                   square_update_q;
  logic [1:0]             square_layer_q;
  logic [WIDTH-1:0]       square_sum_q;
  logic [WIDTH-1:0]       square_carry_q;
  logic [14:0]            square_ref_i_q;
  logic [14:0]            square_ref_q_q;

  assign counted = product_valid & ~handoff_dmrs & handoff_count;
  assign update  = counted & handoff_rb_last & ~gain_invalid[product_layer];

  // Read of the sum word, registered two edges later beside the final sum
  assign sum_read = update ? 4'(1 << product_layer) : 4'd0;

  // The increments of both last rows go into the offset row
  always_comb begin
    offset     = ROW_OFFSET;
    offset[14] = error_i[15] ^ error_q[15];
    offset[15] = error_i[15] & error_q[15];
  end

  assign tree = reduce({offset, square_rows(error_q), square_rows(error_i)});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      square_valid_q  <= 1'b0;
      square_count_q  <= 1'b0;
      square_update_q <= 1'b0;
    end else begin
      square_valid_q  <= product_valid;
      square_count_q  <= counted;
      square_update_q <= update;
    end
  end

  always_ff @(posedge clk) begin
    if (counted) begin
      square_layer_q  <= product_layer;
      square_sum_q    <= tree[WIDTH-1:0];
      square_carry_q  <= tree[2*WIDTH-1:WIDTH];
      square_ref_i_q  <= ref_square_i;
      square_ref_q_q  <= ref_square_q;
    end
  end

  // --------------------------------------------------------------------------
  // RB sums
  // --------------------------------------------------------------------------

  logic [3:0][WIDTH-1:0] error_sum_q;
  logic [3:0][18:0]      ref_sum_q;
  logic [WIDTH-1:0]      error_base;
  logic [18:0]           ref_base;
  logic                  sum_valid_q;
  logic                  sum_update_q;
  logic [1:0]            sum_layer_q;
  logic [63:0]           stored_q;

  // The four layer sums form a ring: the layer being summed leaves slot 0
  // and its new sum enters slot 3, where the sum word update finds it
  assign error_base = handoff_rb_first ? '0 : error_sum_q[0];
  assign ref_base   = handoff_rb_first ? '0 : ref_sum_q[0];

  always_ff @(posedge clk) begin
    if (square_count_q) begin
      error_sum_q <= {error_base + square_sum_q + square_carry_q, error_sum_q[3:1]};
      ref_sum_q   <= {ref_base + 19'(square_ref_i_q) + 19'(square_ref_q_q), ref_sum_q[3:1]};
    end
    if (square_update_q) begin
      stored_q    <= sum_read_data[64*square_layer_q +: 64];
      sum_layer_q <= square_layer_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid_q  <= 1'b0;
      sum_update_q <= 1'b0;
    end else begin
      sum_valid_q  <= square_valid_q;
      sum_update_q <= square_update_q;
    end
  end

  // --------------------------------------------------------------------------
  // Sum word update
  // --------------------------------------------------------------------------

  logic [35:0] error_total;
  logic [32:0] ref_total;
  logic [31:0] error_word;
  logic [31:0] ref_word;
  logic [3:0]  write_q;
  logic [3:0]  write_enable_q;
  logic [63:0] write_data_q;
  logic        saturated_q;
  logic        saturated_enable_q;

  assign error_total = 36'(stored_q[31:0]) + 36'(error_sum_q[3]);
  assign ref_total   = 33'(stored_q[63:32]) + 33'(ref_sum_q[3]);
  assign error_word  = (error_total[35:32] != 4'd0) ? 32'hFFFF_FFFF : error_total[31:0];
  assign ref_word    = ref_total[32] ? 32'hFFFF_FFFF : ref_total[31:0];

  always_ff @(posedge clk) begin
    if (sum_update_q) begin
      write_data_q <= {ref_word, error_word};
    end
  end

  // A part at its limit is flagged from the word being written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q            <= 4'd0;
      write_enable_q     <= 4'd0;
      saturated_q        <= 1'b0;
      saturated_enable_q <= 1'b0;
    end else begin
      write_q            <= sum_update_q ? 4'(1 << sum_layer_q) : 4'd0;
      write_enable_q     <= sum_update_q ? 4'(1 << sum_layer_q) & ~layer_disable : 4'd0;
      saturated_q        <= (write_q != 4'd0) & ((&write_data_q[31:0]) | (&write_data_q[63:32]));
      saturated_enable_q <= write_enable_q != 4'd0;
    end
  end

  assign sum_write        = write_q;
  assign sum_write_enable = write_enable_q;
  assign sum_write_data  = write_data_q;
  assign event_saturated  = saturated_q;
  assign saturated_enable = saturated_enable_q;

  // Covers a subcarrier from the cycle after its hand-off until its last
  // sum word is written, and the divider for as long as it holds an RB
  assign back_end_busy = equalizer_busy
                       | square_valid_q
                       | sum_valid_q
                       | (write_q != 4'd0)
                       | saturated_q
                       | divider_busy;

endmodule
