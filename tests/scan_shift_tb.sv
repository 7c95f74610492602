// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 65536;
  localparam int CHECKED    = 256;

  logic              clk         = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  logic [CHAINS-1:0] scan_out;

  // Port spelling follows the netlist, bus or escaped bits
  berea_cpe dut (
`include "scan_ports.svh"
  );

  // Shift clock, 200 MHz
  always #2.5 clk = ~clk;

  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];

  int flops;
  int bound;
  int cycles;
  int length   [CHAINS];
  int failures = 0;

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("FAIL scan_shift: no +flops count");
      $finish;
    end

    // A chain longer than the bound is unbalanced anyway
    bound  = flops / CHAINS + flops / (CHAINS * 10) + 16;
    cycles = 2 * bound + 1 + CHECKED;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Flush with zeros, one marker bit, then random bits
    for (int t = 0; t < cycles; t++) begin
      sent[t] = (t < bound) ? '0 : (t == bound) ? '1 : CHAINS'($urandom);
    end

    // Drive on the falling edge, read just before the next rising edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      received[t] = scan_out;
      scan_in     = sent[t];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic flushed;
      int   mismatches;

      // The flushed chain shows a constant, and its complement marks the
      // marker bit's arrival. That constant is also the chain's inversion.
      flushed = received[bound][chain];
      length[chain] = 0;
      for (int t = bound + 1; t <= 2 * bound + 1 && length[chain] == 0; t++) begin
        if (received[t][chain] !== flushed) begin
          length[chain] = t - bound;
        end
      end
      if ($isunknown(flushed) || length[chain] == 0) begin
        $display("FAIL chain %0d: no marker at scan_out within %0d cycles (flushed value %b)",
                 chain, bound, flushed);
        failures++;
        continue;
      end

      mismatches = 0;
      for (int t = bound; t < cycles; t++) begin
        if (received[t][chain] !== (sent[t - length[chain]][chain] ^ flushed)) begin
          mismatches++;
        end
      end
      $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong", chain, length[chain],
               flushed ? "inverting" : "non-inverting", mismatches, cycles - bound);
      if (mismatches > 0) begin
        failures++;
      end
    end

    if (failures == 0) begin
      int shortest;
      int longest;
      int total;
      shortest = length[0];
      longest  = length[0];
      total    = 0;
      foreach (length[chain]) begin
        shortest = (length[chain] < shortest) ? length[chain] : shortest;
        longest  = (length[chain] > longest)  ? length[chain] : longest;
        total   += length[chain];
      end
      if (total != flops) begin
        $display("FAIL scan_shift: chains hold %0d of %0d scan flops", total, flops);
        failures++;
      end
      if (20 * (longest - shortest) > longest) begin
        $display("FAIL scan_shift: lengths %0d to %0d differ by more than 5%%", shortest, longest);
        failures++;
      end
      if (failures == 0) begin
        $display("PASS scan_shift: %0d chains, %0d flops, lengths %0d to %0d", CHAINS, total, shortest, longest);
      end
    end
    if (failures > 0) begin
      $display("FAIL scan_shift: %0d faults", failures);
    end
    $finish;
  end

endmodule
