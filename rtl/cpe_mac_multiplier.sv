// ============================================================================
// cpe_mac_multiplier.sv : 32x32 dual-field partial product compressor
// ============================================================================

module cpe_mac_multiplier (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        carryless,
  output logic [191:0] rows
);

  // Row counts of the Wallace levels
  function automatic int rows_after(input int level);
    int count;
    count = 32;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int LEVELS = 7;

  logic        keep_carry;
  logic [63:0] partial [0:31];

  assign keep_carry = ~carryless;

  // Partial products
  for (genvar j = 0; j < 32; j++) begin : g_partial
    assign partial[j] = {32'd0, a & {32{b[j]}}} << j;
  end

  // Full-adder levels, carries dropped in the binary field
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS  = rows_after(l);
    localparam int GROUPS   = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_after(l + 1);

    logic [63:0] rows_in  [0:IN_ROWS-1];
    logic [63:0] rows_out [0:OUT_ROWS-1];

    if (l == 0) begin : g_first
      for (genvar r = 0; r < IN_ROWS; r++) begin : g_row
        assign rows_in[r] = partial[r];
      end
    end else begin : g_next
      for (genvar r = 0; r < IN_ROWS; r++) begin : g_row
        assign rows_in[r] = g_level[l-1].rows_out[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [63:0] x;
      logic [63:0] y;
      logic [63:0] z;
      logic [62:0] majority;

      assign x               = rows_in[3*g];
      assign y               = rows_in[3*g+1];
      assign z               = rows_in[3*g+2];
      assign majority        = (x[62:0] & y[62:0]) | (x[62:0] & z[62:0]) | (y[62:0] & z[62:0]);
      assign rows_out[2*g]   = x ^ y ^ z;
      assign rows_out[2*g+1] = {majority & {63{keep_carry}}, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign rows_out[r-GROUPS] = rows_in[r];
    end
  end

  // Three rows leave the stage. The middle one is a carry row, zero in the binary field.
  for (genvar r = 0; r < 3; r++) begin : g_out
    assign rows[64*r+63:64*r] = g_level[LEVELS-1].rows_out[r];
  end

endmodule
