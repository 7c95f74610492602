// ============================================================================
// cpe_aes_sbox.sv : composite-field inversion for the AES S-boxes
// ============================================================================
// The byte arrives and leaves in the normal basis of GF(((2^2)^2)^2) used by
// cpe_aes_mix, which holds the basis changes and both affine maps. Forward and
// inverse S-boxes share this inversion, and it carries no mode select.

module cpe_aes_sbox (
  input  logic [7:0] field_in,
  output logic [7:0] field_out
);

  // GF(2^2), normal basis {W^2, W}
  function automatic logic [1:0] gf2_mul(input logic [1:0] a, input logic [1:0] b);
    logic p;
    p = (a[1] ^ a[0]) & (b[1] ^ b[0]);
    return {(a[1] & b[1]) ^ p, (a[0] & b[0]) ^ p};
  endfunction

  // Multiply by N = W
  function automatic logic [1:0] gf2_scale(input logic [1:0] a);
    return {a[1] ^ a[0], a[1]};
  endfunction

  // GF(2^4), normal basis {Z^4, Z}, Z^2 + Z + N = 0
  function automatic logic [3:0] gf4_mul(input logic [3:0] a, input logic [3:0] b);
    logic [1:0] e;
    e = gf2_scale(gf2_mul(a[3:2] ^ a[1:0], b[3:2] ^ b[1:0]));
    return {gf2_mul(a[3:2], b[3:2]) ^ e, gf2_mul(a[1:0], b[1:0]) ^ e};
  endfunction

  function automatic logic [3:0] gf4_inverse(input logic [3:0] a);
    logic [1:0] s;
    logic [1:0] t;
    logic [1:0] t_inv;
    s     = a[3:2] ^ a[1:0];
    t     = {s[0] ^ s[1], s[0]} ^ gf2_mul(a[3:2], a[1:0]);
    t_inv = {t[0], t[1]};
    return {gf2_mul(t_inv, a[1:0]), gf2_mul(t_inv, a[3:2])};
  endfunction

  // V * a^2 with V = 0x2, the constant term of Y^2 + Y + V
  function automatic logic [3:0] gf4_square_scale(input logic [3:0] a);
    return {a[2] ^ a[0], a[3] ^ a[1], a[1], a[1] ^ a[0]};
  endfunction

  // GF(2^8) inversion, normal basis {Y^16, Y}
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] theta;
  logic [3:0] theta_inv;

  assign high      = field_in[7:4];
  assign low       = field_in[3:0];
  assign theta     = gf4_square_scale(high ^ low) ^ gf4_mul(high, low);
  assign theta_inv = gf4_inverse(theta);
  assign field_out = {gf4_mul(theta_inv, low), gf4_mul(theta_inv, high)};

endmodule
