// ============================================================================
// cpe_mac_accumulator.sv : carry-save accumulators and limb retirement
// ============================================================================

module cpe_mac_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         op_valid,
  input  logic         op_ghash,
  input  logic         op_first,
  input  logic         op_next_column,
  input  logic         op_accumulate,
  input  logic         op_clear,
  input  logic         op_shift,
  input  logic         op_retire,
  input  logic         op_peek,
  input  logic         op_peek_factor,
  input  logic [191:0] rows,
  input  logic [31:0]  addend,
  output logic [254:0] product,
  output logic [31:0]  retired,
  output logic [31:0]  factor
);

  localparam int INT_WIDTH = 66;

  // 3:2 compressor over the integer window
  function automatic logic [2*INT_WIDTH-1:0] compress(input logic [INT_WIDTH-1:0] x,
                                                      input logic [INT_WIDTH-1:0] y,
                                                      input logic [INT_WIDTH-1:0] z);
    logic [INT_WIDTH-1:0] sum;
    logic [INT_WIDTH-2:0] majority;
    sum      = x ^ y ^ z;
    majority = (x[INT_WIDTH-2:0] & y[INT_WIDTH-2:0]) | (x[INT_WIDTH-2:0] & z[INT_WIDTH-2:0])
             | (y[INT_WIDTH-2:0] & z[INT_WIDTH-2:0]);
    return {majority, 1'b0, sum};
  endfunction

  // ==========================================================================
  // Binary field, 255-bit product of one GHASH block
  // ==========================================================================

  // Columns arrive from the highest down. Each new column shifts the product up by one limb,
  // so only the two lowest limbs ever add, and the upper six limbs form a plain shift register.
  logic [254:0] binary;
  logic [63:0]  binary_window;
  logic [190:0] binary_upper;
  logic [63:0]  binary_row;
  logic [31:0]  low_next;
  logic [31:0]  high_next;
  logic         window_clk;
  logic         upper_clk;
  logic         window_enable;
  logic         upper_enable;

  assign binary_row    = rows[63:0] ^ rows[191:128];
  assign low_next      = ((op_first | op_next_column) ? 32'd0 : binary[31:0]) ^ binary_row[31:0];
  assign high_next     = (op_first ? 32'd0 : op_next_column ? binary[31:0] : binary[63:32]) ^ binary_row[63:32];
  assign window_enable = op_valid & op_ghash;
  assign upper_enable  = op_valid & op_ghash & op_next_column;

  cpe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (window_clk)
  );

  cpe_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_enable | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge window_clk) begin
    binary_window <= {high_next, low_next};
  end

  always_ff @(posedge upper_clk) begin
    binary_upper <= binary[222:32];
  end

  assign binary  = {binary_upper, binary_window};
  assign product = binary;

  // ==========================================================================
  // Integer field, 66-bit carry-save window
  // ==========================================================================

  logic [INT_WIDTH-1:0]   integer_sum;
  logic [INT_WIDTH-1:0]   integer_carry;
  logic [INT_WIDTH-1:0]   base_sum;
  logic [INT_WIDTH-1:0]   base_carry;
  logic [2*INT_WIDTH-1:0] level_a;
  logic [2*INT_WIDTH-1:0] level_b;
  logic [2*INT_WIDTH-1:0] level_c;
  logic [2*INT_WIDTH-1:0] level_d;
  logic                   integer_clk;
  logic                   integer_enable;

  // Clear or shift by one limb
  always_comb begin
    if (op_clear) begin
      base_sum   = '0;
      base_carry = '0;
    end else if (op_shift) begin
      base_sum   = {32'd0, integer_sum[INT_WIDTH-1:32]};
      base_carry = {32'd0, integer_carry[INT_WIDTH-1:32]};
    end else begin
      base_sum   = integer_sum;
      base_carry = integer_carry;
    end
  end

  // Six rows to two
  assign level_a = compress(base_sum, base_carry, {2'd0, rows[63:0]});
  assign level_b = compress({2'd0, rows[127:64]}, {2'd0, rows[191:128]}, {34'd0, addend});
  assign level_c = compress(level_a[INT_WIDTH-1:0], level_a[2*INT_WIDTH-1:INT_WIDTH], level_b[INT_WIDTH-1:0]);
  assign level_d = compress(level_c[INT_WIDTH-1:0], level_c[2*INT_WIDTH-1:INT_WIDTH], level_b[2*INT_WIDTH-1:INT_WIDTH]);

  assign integer_enable = op_valid & op_accumulate;

  cpe_clock_gate u_integer_gate (
    .clk         (clk),
    .enable      (integer_enable | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (integer_clk)
  );

  always_ff @(posedge integer_clk) begin
    integer_sum   <= level_d[INT_WIDTH-1:0];
    integer_carry <= level_d[2*INT_WIDTH-1:INT_WIDTH];
  end

  // ==========================================================================
  // Limb retirement
  // ==========================================================================

  logic [32:0] limb_sum;
  logic        retire_carry;
  logic        retired_clk;
  logic        factor_clk;
  logic        retired_enable;
  logic        factor_enable;

  assign limb_sum = {1'b0, integer_sum[31:0]} + {1'b0, integer_carry[31:0]} + {32'd0, op_retire & retire_carry};

  always_ff @(posedge clk) begin
    if (op_valid && op_retire) begin
      retire_carry <= limb_sum[32];
    end else if (op_valid && op_accumulate && op_clear) begin
      retire_carry <= 1'b0;
    end
  end

  assign retired_enable = op_valid & (op_retire | op_peek);
  assign factor_enable  = op_valid & op_peek_factor;

  cpe_clock_gate u_retired_gate (
    .clk         (clk),
    .enable      (retired_enable | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (retired_clk)
  );

  cpe_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_enable | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge retired_clk) begin
    retired <= limb_sum[31:0];
  end

  always_ff @(posedge factor_clk) begin
    factor <= limb_sum[31:0];
  end

endmodule
