// ============================================================================
// cpe_pkg.sv : shared constants, opcodes and instruction fields
// ============================================================================

package cpe_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int THREADS        = 8;
  localparam int TW             = 4;
  localparam int REGISTERS      = 8;
  localparam int XLEN           = 32;
  localparam int PC_WIDTH       = 8;
  localparam int PIPELINE_DEPTH = 6;

  // --------------------------------------------------------------------------
  // Microinstruction
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0]  opcode;
    logic [2:0]  rd;
    logic [2:0]  rs1;
    logic [2:0]  rs2;
    logic [2:0]  rs3;
    logic [13:0] zero;
    logic [31:0] imm;
  } instruction_t;

  // --------------------------------------------------------------------------
  // Opcodes
  // --------------------------------------------------------------------------

  // ALU register forms, the immediate form adds OP_IMMEDIATE
  localparam logic [5:0] OP_ADD       = 6'h00;
  localparam logic [5:0] OP_SUB       = 6'h01;
  localparam logic [5:0] OP_AND       = 6'h02;
  localparam logic [5:0] OP_OR        = 6'h03;
  localparam logic [5:0] OP_XOR       = 6'h04;
  localparam logic [5:0] OP_SHL       = 6'h05;
  localparam logic [5:0] OP_SHR       = 6'h06;
  localparam logic [5:0] OP_SRA       = 6'h07;
  localparam logic [5:0] OP_ROL       = 6'h08;
  localparam logic [5:0] OP_ROR       = 6'h09;
  localparam logic [5:0] OP_SLTU      = 6'h0A;
  localparam logic [5:0] OP_SLT       = 6'h0B;
  localparam logic [5:0] OP_SEQ       = 6'h0C;
  localparam logic [5:0] OP_BYTE      = 6'h0D;
  localparam logic [5:0] OP_BSWAP     = 6'h0E;
  localparam logic [5:0] OP_MOV       = 6'h0F;
  localparam logic [5:0] OP_IMMEDIATE = 6'h10;
  localparam logic [5:0] OP_LI        = 6'h1F;

  // Control
  localparam logic [5:0] OP_NOP       = 6'h20;
  localparam logic [5:0] OP_JMP       = 6'h21;
  localparam logic [5:0] OP_BEQ       = 6'h22;
  localparam logic [5:0] OP_BNE       = 6'h23;
  localparam logic [5:0] OP_BLTU      = 6'h24;
  localparam logic [5:0] OP_BZ        = 6'h25;
  localparam logic [5:0] OP_BNZ       = 6'h26;
  localparam logic [5:0] OP_HALT      = 6'h27;
  localparam logic [5:0] OP_CMPL      = 6'h28;

  // State store
  localparam logic [5:0] OP_LDS       = 6'h30;
  localparam logic [5:0] OP_STS       = 6'h31;
  localparam logic [5:0] OP_SCLR      = 6'h32;

  // MAC
  localparam logic [5:0] OP_MULLO     = 6'h38;
  localparam logic [5:0] OP_MULHI     = 6'h39;
  localparam logic [5:0] OP_CLMULLO   = 6'h3A;
  localparam logic [5:0] OP_CLMULHI   = 6'h3B;
  localparam logic [5:0] OP_MONT      = 6'h3C;

  // The opcode field is six bits wide, so the AES command takes the top code
  localparam logic [5:0] OP_AES       = 6'h3F;

  // --------------------------------------------------------------------------
  // ALU functions (opcode bits [3:0])
  // --------------------------------------------------------------------------

  localparam logic [3:0] FN_ADD       = 4'h0;
  localparam logic [3:0] FN_SUB       = 4'h1;
  localparam logic [3:0] FN_AND       = 4'h2;
  localparam logic [3:0] FN_OR        = 4'h3;
  localparam logic [3:0] FN_XOR       = 4'h4;
  localparam logic [3:0] FN_SHL       = 4'h5;
  localparam logic [3:0] FN_SHR       = 4'h6;
  localparam logic [3:0] FN_SRA       = 4'h7;
  localparam logic [3:0] FN_ROL       = 4'h8;
  localparam logic [3:0] FN_ROR       = 4'h9;
  localparam logic [3:0] FN_SLTU      = 4'hA;
  localparam logic [3:0] FN_SLT       = 4'hB;
  localparam logic [3:0] FN_SEQ       = 4'hC;
  localparam logic [3:0] FN_BYTE      = 4'hD;
  localparam logic [3:0] FN_BSWAP     = 4'hE;
  localparam logic [3:0] FN_MOV       = 4'hF;

  // --------------------------------------------------------------------------
  // Unit command codes
  // --------------------------------------------------------------------------

  localparam logic [2:0] MAC_MULLO    = 3'd0;
  localparam logic [2:0] MAC_MULHI    = 3'd1;
  localparam logic [2:0] MAC_CLMULLO  = 3'd2;
  localparam logic [2:0] MAC_CLMULHI  = 3'd3;
  localparam logic [2:0] MAC_MONT     = 3'd4;

  localparam logic [1:0] STORE_LDS    = 2'd0;
  localparam logic [1:0] STORE_STS    = 2'd1;
  localparam logic [1:0] STORE_SCLR   = 2'd2;

  localparam logic [1:0] CONTROL_START = 2'd1;
  localparam logic [1:0] CONTROL_STOP  = 2'd2;

  // --------------------------------------------------------------------------
  // AES command (imm of OP_AES)
  // --------------------------------------------------------------------------

  // Field positions (low bit)
  localparam int AES_SLOT_LSB      = 0;
  localparam int AES_256_BIT       = 4;
  localparam int AES_CIPHER_LSB    = 5;
  localparam int AES_IN_SEL_LSB    = 7;
  localparam int AES_XOR_SEL_LSB   = 9;
  localparam int AES_DEST_LSB      = 11;
  localparam int AES_GHASH_SEL_LSB = 13;
  localparam int AES_MASKED_BIT    = 15;
  localparam int AES_IN_WORD_LSB   = 16;
  localparam int AES_XOR_WORD_LSB  = 20;
  localparam int AES_OUT_WORD_LSB  = 24;
  localparam int AES_FIRST_BIT     = 28;
  localparam int AES_LAST_BIT      = 29;

  localparam logic [1:0] AES_IN_ZERO     = 2'd0;
  localparam logic [1:0] AES_IN_COUNTER  = 2'd1;
  localparam logic [1:0] AES_IN_WORD     = 2'd2;
  localparam logic [1:0] AES_IN_BEAT     = 2'd3;

  localparam logic [1:0] AES_XOR_NONE    = 2'd0;
  localparam logic [1:0] AES_XOR_BEAT    = 2'd1;
  localparam logic [1:0] AES_XOR_WORD    = 2'd2;

  localparam logic [1:0] AES_DEST_NONE   = 2'd0;
  localparam logic [1:0] AES_DEST_EGRESS = 2'd1;
  localparam logic [1:0] AES_DEST_WORD   = 2'd2;
  localparam logic [1:0] AES_DEST_BOTH   = 2'd3;

  // --------------------------------------------------------------------------
  // State words with a hardware meaning
  // --------------------------------------------------------------------------

  localparam logic [3:0] WORD_COUNTER    = 4'd1;
  localparam logic [3:0] WORD_HASH_KEY   = 4'd2;
  localparam logic [3:0] WORD_GHASH      = 4'd3;

endpackage
