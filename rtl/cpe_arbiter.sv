// ============================================================================
// cpe_arbiter.sv : round-robin grant of write port 1
// ============================================================================

module cpe_arbiter
  import cpe_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Store path load results
  input  logic            store_wb_valid,
  input  logic [TW-1:0]   store_wb_thread,
  input  logic [2:0]      store_wb_rd,
  input  logic [XLEN-1:0] store_wb_data,
  output logic            store_wb_grant,

  // MAC results
  input  logic            mac_wb_valid,
  input  logic [TW-1:0]   mac_wb_thread,
  input  logic [2:0]      mac_wb_rd,
  input  logic [XLEN-1:0] mac_wb_data,
  output logic            mac_wb_grant,

  // Grant to the scoreboard, in the grant cycle
  output logic            wb_grant_valid,
  output logic [TW-1:0]   wb_grant_thread,
  output logic [2:0]      wb_grant_rd,

  // Registered write to port 1, the cycle after the grant
  output logic            wb_write_valid,
  output logic [TW-1:0]   wb_write_thread,
  output logic [2:0]      wb_write_rd,
  output logic [XLEN-1:0] wb_write_data
);

  logic mac_last;

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  assign store_wb_grant  = store_wb_valid && (!mac_wb_valid || mac_last);
  assign mac_wb_grant    = mac_wb_valid && !store_wb_grant;

  assign wb_grant_valid  = store_wb_valid || mac_wb_valid;
  assign wb_grant_thread = store_wb_grant ? store_wb_thread : mac_wb_thread;
  assign wb_grant_rd     = store_wb_grant ? store_wb_rd : mac_wb_rd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_last <= 1'b0;
    end else if (wb_grant_valid) begin
      mac_last <= mac_wb_grant;
    end
  end

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_write_valid <= 1'b0;
    end else begin
      wb_write_valid <= wb_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_write_thread <= wb_grant_thread;
    wb_write_rd     <= wb_grant_rd;
    wb_write_data   <= store_wb_grant ? store_wb_data : mac_wb_data;
  end

endmodule
