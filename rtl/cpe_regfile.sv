// ============================================================================
// cpe_regfile.sv : per-thread registers, three read and two write ports
// ============================================================================

module cpe_regfile
  import cpe_pkg::TW, cpe_pkg::XLEN, cpe_pkg::REGISTERS;
#(
  parameter int THREADS = cpe_pkg::THREADS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,

  // Read ports, one-hot selects registered in S2
  input  logic [2:0][THREADS-1:0]      read_thread_select,
  input  logic [2:0][REGISTERS-1:0]    read_register_select,
  output logic [2:0][XLEN-1:0]         read_data,

  // Write port 0 (S5)
  input  logic                         write0_valid,
  input  logic [TW-1:0]                write0_thread,
  input  logic [2:0]                   write0_register,
  input  logic [XLEN-1:0]              write0_data,

  // Write port 1 (registered writeback)
  input  logic                         write1_valid,
  input  logic [TW-1:0]                write1_thread,
  input  logic [2:0]                   write1_register,
  input  logic [XLEN-1:0]              write1_data
);

  logic [XLEN-1:0] registers [THREADS][REGISTERS];

  // --------------------------------------------------------------------------
  // Storage, one clock gate per register
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    for (genvar r = 0; r < REGISTERS; r++) begin : g_register
      logic write0_hit;
      logic write1_hit;
      logic gated_clk;
      logic [XLEN-1:0] value;

      assign write0_hit = write0_valid && (write0_thread == TW'(t)) && (write0_register == 3'(r));
      assign write1_hit = write1_valid && (write1_thread == TW'(t)) && (write1_register == 3'(r));

      // Enable forced on in reset so gated registers see the reset
      cpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (write0_hit || write1_hit || !rst_n),
        .test_enable (scan_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= write0_hit ? write0_data : write1_data;
      end

      assign registers[t][r] = value;
    end
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  // Thread select first, then register select. Both selects are one-hot
  // flops, so each level is an AND-OR tree and an empty select reads zero.
  for (genvar p = 0; p < 3; p++) begin : g_read
    logic [REGISTERS-1:0][XLEN-1:0] thread_pick;

    always_comb begin
      thread_pick = '0;
      for (int r = 0; r < REGISTERS; r++) begin
        for (int t = 0; t < THREADS; t++) begin
          thread_pick[r] = thread_pick[r] | ({XLEN{read_thread_select[p][t]}} & registers[t][r]);
        end
      end
    end

    always_comb begin
      read_data[p] = '0;
      for (int r = 0; r < REGISTERS; r++) begin
        read_data[p] = read_data[p] | ({XLEN{read_register_select[p][r]}} & thread_pick[r]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The scoreboard holds an instruction whose destination is pending
  always @(posedge clk) begin
    if (rst_n && write0_valid && write1_valid) begin
      assert ((write0_thread != write1_thread) || (write0_register != write1_register));
    end
  end

endmodule
