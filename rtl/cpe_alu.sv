// ============================================================================
// cpe_alu.sv : 32-bit arithmetic, logic and shift unit
// ============================================================================

module cpe_alu (
  input  logic [3:0]  operation,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result,
  output logic        equal,
  output logic        less_unsigned
);

  import cpe_pkg::*;

  // --------------------------------------------------------------------------
  // Adder and comparisons
  // --------------------------------------------------------------------------

  logic        subtract;
  logic [32:0] sum;
  logic        less_signed;

  assign subtract      = (operation == FN_SUB) || (operation == FN_SLTU) || (operation == FN_SLT);
  assign sum           = subtract ? ({1'b0, operand_a} - {1'b0, operand_b}) : ({1'b0, operand_a} + {1'b0, operand_b});
  assign less_unsigned = sum[32];
  assign less_signed   = (operand_a[31] != operand_b[31]) ? operand_a[31] : less_unsigned;
  assign equal         = (operand_a == operand_b);

  // --------------------------------------------------------------------------
  // Shifter
  // --------------------------------------------------------------------------

  // Every shift and rotate uses one right rotator. Left forms rotate right by
  // the negated amount, and shifts then clear the bits that wrapped around.
  logic [4:0]  shift_amount;
  logic        shift_left;
  logic [4:0]  rotate_amount;
  logic [31:0] rotated;
  logic [31:0] right_mask;
  logic [31:0] left_mask;
  logic [31:0] sign_fill;

  assign shift_amount  = operand_b[4:0];
  assign shift_left    = (operation == FN_SHL) || (operation == FN_ROL);
  assign rotate_amount = shift_left ? (5'd0 - shift_amount) : shift_amount;
  assign right_mask    = 32'hFFFF_FFFF >> shift_amount;
  assign sign_fill     = operand_a[31] ? ~right_mask : 32'd0;

  always_comb begin
    rotated = operand_a;
    for (int k = 0; k < 5; k++) begin
      if (rotate_amount[k]) begin
        rotated = (rotated >> (1 << k)) | (rotated << (32 - (1 << k)));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      left_mask[i] = right_mask[31 - i];
    end
  end

  // --------------------------------------------------------------------------
  // Byte select and swap
  // --------------------------------------------------------------------------

  logic [7:0]  selected_byte;
  logic [31:0] swapped;

  always_comb begin
    case (operand_b[1:0])
      2'd0:    selected_byte = operand_a[7:0];
      2'd1:    selected_byte = operand_a[15:8];
      2'd2:    selected_byte = operand_a[23:16];
      default: selected_byte = operand_a[31:24];
    endcase
  end

  assign swapped = {operand_a[7:0], operand_a[15:8], operand_a[23:16], operand_a[31:24]};

  // --------------------------------------------------------------------------
  // Result select
  // --------------------------------------------------------------------------

  always_comb begin
    case (operation)
      FN_ADD:   result = sum[31:0];
      FN_SUB:   result = sum[31:0];
      FN_AND:   result = operand_a & operand_b;
      FN_OR:    result = operand_a | operand_b;
      FN_XOR:   result = operand_a ^ operand_b;
      FN_SHL:   result = rotated & left_mask;
      FN_SHR:   result = rotated & right_mask;
      FN_SRA:   result = (rotated & right_mask) | sign_fill;
      FN_ROL:   result = rotated;
      FN_ROR:   result = rotated;
      FN_SLTU:  result = {31'd0, less_unsigned};
      FN_SLT:   result = {31'd0, less_signed};
      FN_SEQ:   result = {31'd0, equal};
      FN_BYTE:  result = {24'd0, selected_byte};
      FN_BSWAP: result = swapped;
      default:  result = operand_b;
    endcase
  end

endmodule
