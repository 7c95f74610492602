// ============================================================================
// cpe_mac_ghash_reduce.sv : GF(2^128) reduction of a 255-bit product
// ============================================================================

module cpe_mac_ghash_reduce (
  input  logic [254:0] product,
  output logic [127:0] remainder
);

  logic [126:0] high;
  logic [133:0] first_fold;
  logic [5:0]   overflow;
  logic [12:0]  second_fold;

  // x^128 = x^7 + x^2 + x + 1, folded twice
  assign high        = product[254:128];
  assign first_fold  = {7'd0, high} ^ {6'd0, high, 1'b0} ^ {5'd0, high, 2'd0} ^ {high, 7'd0};
  assign overflow    = first_fold[133:128];
  assign second_fold = {7'd0, overflow} ^ {6'd0, overflow, 1'b0} ^ {5'd0, overflow, 2'd0} ^ {overflow, 7'd0};
  assign remainder   = product[127:0] ^ first_fold[127:0] ^ {115'd0, second_fold};

endmodule
