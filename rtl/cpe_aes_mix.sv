// ============================================================================
// cpe_aes_mix.sv : AES round stage B for one column
// ============================================================================
// The S-box basis changes and affine maps sit in this stage, so the state
// register in front of cpe_aes_sbox holds composite-field bytes.

module cpe_aes_mix (
  input  logic [31:0] field_in,
  input  logic [31:0] round_key,
  input  logic        encrypt_mix,
  input  logic        decrypt_mix,
  input  logic        decrypt,
  output logic [31:0] field_out,
  output logic [31:0] substituted
);

  // Basis maps, row i of a matrix in bits [8i+7:8i]
  localparam logic [63:0] ENCRYPT_OUT  = 64'h14448254f49e31a1;
  localparam logic [63:0] DECRYPT_OUT  = 64'h21d7de81bd711108;
  localparam logic [63:0] PREMIX_SELF  = 64'hff5642067b58e7df;
  localparam logic [63:0] PREMIX_CROSS = 64'hde819c87c629f6d7;
  localparam logic [63:0] ENCRYPT_IN   = 64'h71e7e163019b4f61;
  localparam logic [63:0] DECRYPT_IN   = 64'h53904b50a4d07319;
  localparam logic [7:0]  AFFINE_OUT   = 8'h63;
  localparam logic [7:0]  AFFINE_IN    = 8'hbd;

  function automatic logic [7:0] map(input logic [63:0] matrix, input logic [7:0] value);
    logic [7:0] mapped;
    for (int i = 0; i < 8; i++) begin
      mapped[i] = ^(matrix[8*i +: 8] & value);
    end
    return mapped;
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_columns(input logic [31:0] column);
    logic [7:0] a [4];
    logic [7:0] b [4];
    for (int r = 0; r < 4; r++) begin
      a[r] = column[31-8*r -: 8];
      b[r] = xtime(a[r]);
    end
    return {b[0] ^ b[1] ^ a[1] ^ a[2] ^ a[3],
            a[0] ^ b[1] ^ b[2] ^ a[2] ^ a[3],
            a[0] ^ a[1] ^ b[2] ^ b[3] ^ a[3],
            b[0] ^ a[0] ^ a[1] ^ a[2] ^ b[3]};
  endfunction

  // Output maps of SubBytes and InvSubBytes
  logic [31:0] encrypted;
  logic [31:0] decrypted;
  logic [31:0] premixed_decrypt;
  logic [31:0] mixed_encrypt;
  logic [31:0] mixed_decrypt;
  logic [31:0] mapped_encrypt;
  logic [31:0] mapped_decrypt;
  logic [31:0] mapped_key;

  // InvMixColumns is MixColumns after a multiplication by {05,00,04,00}.
  // That premultiplication is folded into the decrypt output map, which
  // keeps the decrypt path as deep as the encrypt path.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      encrypted[31-8*r -: 8]        = map(ENCRYPT_OUT, field_in[31-8*r -: 8]) ^ AFFINE_OUT;
      decrypted[31-8*r -: 8]        = map(DECRYPT_OUT, field_in[31-8*r -: 8]);
      premixed_decrypt[31-8*r -: 8] = map(PREMIX_SELF, field_in[31-8*r -: 8])
                                    ^ map(PREMIX_CROSS, field_in[31-8*((r+2)%4) -: 8]);
    end
  end

  assign substituted = decrypt ? decrypted : encrypted;

  // MixColumns and the input map of the next SubBytes, one network per
  // direction so that the direction select comes after them
  assign mixed_encrypt = mix_columns(encrypted);
  assign mixed_decrypt = mix_columns(premixed_decrypt);

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      mapped_encrypt[31-8*r -: 8] = map(ENCRYPT_IN, mixed_encrypt[31-8*r -: 8]);
      mapped_decrypt[31-8*r -: 8] = map(DECRYPT_IN, mixed_decrypt[31-8*r -: 8]);
      if (decrypt) begin
        mapped_key[31-8*r -: 8] = map(DECRYPT_IN, round_key[31-8*r -: 8]) ^ AFFINE_IN;
      end else begin
        mapped_key[31-8*r -: 8] = map(ENCRYPT_IN, round_key[31-8*r -: 8]);
      end
    end
  end

  // AddRoundKey, the round key alone on entry
  assign field_out = ({32{encrypt_mix}} & mapped_encrypt)
                   ^ ({32{decrypt_mix}} & mapped_decrypt)
                   ^ mapped_key;

endmodule
