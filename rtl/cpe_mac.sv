// ============================================================================
// cpe_mac.sv : dual-field multiply-accumulate unit
// ============================================================================

module cpe_mac #(
  parameter int THREADS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,

  // Dispatch and status
  input  logic               mac_dispatch_valid,
  input  logic [3:0]         mac_dispatch_thread,
  input  logic [2:0]         mac_dispatch_op,
  input  logic [2:0]         mac_dispatch_rd,
  input  logic [31:0]        mac_dispatch_a,
  input  logic [31:0]        mac_dispatch_b,
  input  logic [15:0]        mac_dispatch_imm,
  output logic [THREADS-1:0] mac_busy,
  output logic [1:0]         mont_busy,

  // Port 1 writeback
  output logic               mac_wb_valid,
  output logic [3:0]         mac_wb_thread,
  output logic [2:0]         mac_wb_rd,
  output logic [31:0]        mac_wb_data,
  input  logic               mac_wb_grant,

  // GHASH queue
  input  logic               ghash_write_valid,
  input  logic [3:0]         ghash_write_thread,
  input  logic [127:0]       ghash_write_data,
  output logic [THREADS-1:0] ghash_full,
  output logic [THREADS-1:0] ghash_outstanding,

  // State store requester
  output logic               state_req,
  output logic               state_we,
  output logic [7:0]         state_addr,
  output logic [127:0]       state_wdata,
  input  logic               state_gnt,
  input  logic [127:0]       state_rdata,

  // Configuration access
  input  logic               cfg_valid,
  output logic               cfg_ready,
  input  logic               cfg_write,
  input  logic [1:0]         cfg_store,
  input  logic               cfg_context,
  input  logic [5:0]         cfg_word,
  input  logic [63:0]        cfg_wdata,
  input  logic               cfg_n0,
  output logic               cfg_rdata_valid,
  output logic [63:0]        cfg_rdata,

  // MAC stores
  output logic               operand_read_enable,
  output logic [6:0]         operand_read_address,
  input  logic [63:0]        operand_read_data,
  output logic               operand_write_enable,
  output logic [6:0]         operand_write_address,
  output logic [63:0]        operand_write_data,
  output logic               multiplicand_read_enable,
  output logic [6:0]         multiplicand_read_address,
  input  logic [63:0]        multiplicand_read_data,
  output logic               multiplicand_write_enable,
  output logic [6:0]         multiplicand_write_address,
  output logic [63:0]        multiplicand_write_data,
  output logic               modulus_read_enable,
  output logic [6:0]         modulus_read_address,
  input  logic [63:0]        modulus_read_data,
  output logic               modulus_write_enable,
  output logic [6:0]         modulus_write_address,
  output logic [63:0]        modulus_write_data,
  output logic               result_read_enable,
  output logic [6:0]         result_read_address,
  input  logic [63:0]        result_read_data,
  output logic               result_write_enable,
  output logic [6:0]         result_write_address,
  output logic [63:0]        result_write_data
);

  // ==========================================================================
  // Multiplier ownership between GHASH blocks and commands
  // ==========================================================================

  logic        block_ready;
  logic        block_active;
  logic        command_ready;
  logic        command_busy;
  logic        slot_free;
  logic        ghash_issue;
  logic        command_go;
  logic        ghash_idle;
  logic        prefer_ghash;

  assign slot_free   = ~block_active & ~command_busy;
  assign ghash_issue = block_active | (slot_free & block_ready & (prefer_ghash | ~command_ready));
  assign command_go  = slot_free & command_ready & ~(block_ready & prefer_ghash);
  assign ghash_idle  = ~block_active & ~block_ready;

  // A waiting command runs after each block, so Montgomery iterations and GHASH blocks alternate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_ghash <= 1'b1;
    end else if (slot_free && ghash_issue) begin
      prefer_ghash <= 1'b0;
    end else if (command_go) begin
      prefer_ghash <= 1'b1;
    end
  end

  // ==========================================================================
  // GHASH
  // ==========================================================================

  logic [31:0]  ghash_a;
  logic [31:0]  ghash_b;
  logic         ghash_first;
  logic         ghash_last;
  logic         ghash_next_column;
  logic         reduce_load;
  logic [254:0] product;

  cpe_mac_ghash #(
    .THREADS (THREADS)
  ) u_ghash (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_enable        (scan_enable),
    .ghash_write_valid  (ghash_write_valid),
    .ghash_write_thread (ghash_write_thread),
    .ghash_write_data   (ghash_write_data),
    .ghash_full         (ghash_full),
    .ghash_outstanding  (ghash_outstanding),
    .state_req          (state_req),
    .state_we           (state_we),
    .state_addr         (state_addr),
    .state_wdata        (state_wdata),
    .state_gnt          (state_gnt),
    .state_rdata        (state_rdata),
    .block_ready        (block_ready),
    .block_active       (block_active),
    .issue              (ghash_issue),
    .op_a               (ghash_a),
    .op_b               (ghash_b),
    .op_first           (ghash_first),
    .op_last            (ghash_last),
    .op_next_column     (ghash_next_column),
    .reduce_load        (reduce_load),
    .product            (product)
  );

  // ==========================================================================
  // Commands and Montgomery
  // ==========================================================================

  logic        command_valid;
  logic [31:0] command_a;
  logic [31:0] command_b;
  logic        command_carryless;
  logic        command_accumulate;
  logic        command_clear;
  logic        command_shift;
  logic        command_retire;
  logic        command_peek;
  logic        command_peek_factor;
  logic [31:0] addend;
  logic [31:0] retired;
  logic [31:0] factor;

  cpe_mac_sequencer #(
    .THREADS (THREADS)
  ) u_sequencer (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .scan_enable                (scan_enable),
    .mac_dispatch_valid         (mac_dispatch_valid),
    .mac_dispatch_thread        (mac_dispatch_thread),
    .mac_dispatch_op            (mac_dispatch_op),
    .mac_dispatch_rd            (mac_dispatch_rd),
    .mac_dispatch_a             (mac_dispatch_a),
    .mac_dispatch_b             (mac_dispatch_b),
    .mac_dispatch_imm           (mac_dispatch_imm),
    .mac_busy                   (mac_busy),
    .mont_busy                  (mont_busy),
    .mac_wb_valid               (mac_wb_valid),
    .mac_wb_thread              (mac_wb_thread),
    .mac_wb_rd                  (mac_wb_rd),
    .mac_wb_data                (mac_wb_data),
    .mac_wb_grant               (mac_wb_grant),
    .cfg_valid                  (cfg_valid),
    .cfg_ready                  (cfg_ready),
    .cfg_write                  (cfg_write),
    .cfg_store                  (cfg_store),
    .cfg_context                (cfg_context),
    .cfg_word                   (cfg_word),
    .cfg_wdata                  (cfg_wdata),
    .cfg_n0                     (cfg_n0),
    .cfg_rdata_valid            (cfg_rdata_valid),
    .cfg_rdata                  (cfg_rdata),
    .operand_read_enable        (operand_read_enable),
    .operand_read_address       (operand_read_address),
    .operand_read_data          (operand_read_data),
    .operand_write_enable       (operand_write_enable),
    .operand_write_address      (operand_write_address),
    .operand_write_data         (operand_write_data),
    .multiplicand_read_enable   (multiplicand_read_enable),
    .multiplicand_read_address  (multiplicand_read_address),
    .multiplicand_read_data     (multiplicand_read_data),
    .multiplicand_write_enable  (multiplicand_write_enable),
    .multiplicand_write_address (multiplicand_write_address),
    .multiplicand_write_data    (multiplicand_write_data),
    .modulus_read_enable        (modulus_read_enable),
    .modulus_read_address       (modulus_read_address),
    .modulus_read_data          (modulus_read_data),
    .modulus_write_enable       (modulus_write_enable),
    .modulus_write_address      (modulus_write_address),
    .modulus_write_data         (modulus_write_data),
    .result_read_enable         (result_read_enable),
    .result_read_address        (result_read_address),
    .result_read_data           (result_read_data),
    .result_write_enable        (result_write_enable),
    .result_write_address       (result_write_address),
    .result_write_data          (result_write_data),
    .command_ready              (command_ready),
    .command_busy               (command_busy),
    .command_go                 (command_go),
    .ghash_idle                 (ghash_idle),
    .op_valid                   (command_valid),
    .op_a                       (command_a),
    .op_b                       (command_b),
    .op_carryless               (command_carryless),
    .op_accumulate              (command_accumulate),
    .op_clear                   (command_clear),
    .op_shift                   (command_shift),
    .op_retire                  (command_retire),
    .op_peek                    (command_peek),
    .op_peek_factor             (command_peek_factor),
    .addend                     (addend),
    .retired                    (retired),
    .factor                     (factor)
  );

  // ==========================================================================
  // Stage 1, operand select
  // ==========================================================================

  logic        select_valid;
  logic        select_clk;
  logic [31:0] select_a;
  logic [31:0] select_b;
  logic        select_carryless;
  logic        select_ghash;
  logic        select_first;
  logic        select_last;
  logic        select_next_column;
  logic        select_accumulate;
  logic        select_clear;
  logic        select_shift;
  logic        select_retire;
  logic        select_peek;
  logic        select_peek_factor;
  logic        operand_take;

  assign operand_take = ghash_issue | command_valid;

  cpe_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (operand_take | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_a         <= ghash_issue ? ghash_a : command_a;
    select_b         <= ghash_issue ? ghash_b : command_b;
    select_carryless <= ghash_issue | command_carryless;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= operand_take;
    end
  end

  always_ff @(posedge clk) begin
    select_ghash       <= ghash_issue;
    select_first       <= ghash_first;
    select_last        <= ghash_last;
    select_next_column <= ghash_next_column;
    select_accumulate  <= ~ghash_issue & command_accumulate;
    select_clear       <= command_clear;
    select_shift       <= command_shift;
    select_retire      <= ~ghash_issue & command_retire;
    select_peek        <= ~ghash_issue & command_peek;
    select_peek_factor <= ~ghash_issue & command_peek_factor;
  end

  // ==========================================================================
  // Stage 2, partial products to three rows
  // ==========================================================================

  logic         rows_valid;
  logic         rows_clk;
  logic [191:0] rows_next;
  logic [191:0] rows;
  logic         rows_ghash;
  logic         rows_first;
  logic         rows_last;
  logic         rows_next_column;
  logic         rows_accumulate;
  logic         rows_clear;
  logic         rows_shift;
  logic         rows_retire;
  logic         rows_peek;
  logic         rows_peek_factor;

  cpe_mac_multiplier u_multiplier (
    .a         (select_a),
    .b         (select_b),
    .carryless (select_carryless),
    .rows      (rows_next)
  );

  cpe_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (select_valid | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    rows <= rows_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    rows_ghash       <= select_ghash;
    rows_first       <= select_first;
    rows_last        <= select_last;
    rows_next_column <= select_next_column;
    rows_accumulate  <= select_accumulate;
    rows_clear       <= select_clear;
    rows_shift       <= select_shift;
    rows_retire      <= select_retire;
    rows_peek        <= select_peek;
    rows_peek_factor <= select_peek_factor;
  end

  // ==========================================================================
  // Stage 3, carry-save accumulate, then reduction
  // ==========================================================================

  cpe_mac_accumulator u_accumulator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .op_valid       (rows_valid),
    .op_ghash       (rows_ghash),
    .op_first       (rows_first),
    .op_next_column (rows_next_column),
    .op_accumulate  (rows_accumulate),
    .op_clear       (rows_clear),
    .op_shift       (rows_shift),
    .op_retire      (rows_retire),
    .op_peek        (rows_peek),
    .op_peek_factor (rows_peek_factor),
    .rows           (rows),
    .addend         (addend),
    .product        (product),
    .retired        (retired),
    .factor         (factor)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_load <= 1'b0;
    end else begin
      reduce_load <= rows_valid & rows_ghash & rows_last;
    end
  end

endmodule
