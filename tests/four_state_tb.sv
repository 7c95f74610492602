// ============================================================================
// four_state_tb.sv : control outputs known after reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         ingress_valid;
  logic         ingress_start;
  logic         ingress_end;
  logic         ingress_config;
  logic [3:0]   ingress_thread;
  logic [127:0] ingress_data;
  logic         ingress_ready;
  logic         egress_valid;
  logic         egress_start;
  logic         egress_end;
  logic         egress_config;
  logic [3:0]   egress_thread;
  logic [127:0] egress_data;
  logic         egress_ready;
  logic         completion_valid;
  logic [15:0]  completion_data;
  logic         scan_enable;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  berea_cpe dut (.*);

  always #0.5 clk = ~clk;

  // Control outputs in one word
  logic [17:0] control;
  assign control = {ingress_ready, egress_valid, egress_start, egress_end, egress_config,
                    egress_thread, completion_valid, scan_out};

  int unknown_cycles = 0;

  initial begin
    rst_n          = 1'b0;
    ingress_valid  = 1'b0;
    ingress_start  = 1'b0;
    ingress_end    = 1'b0;
    ingress_config = 1'b0;
    ingress_thread = '0;
    ingress_data   = '0;
    egress_ready   = 1'b1;
    scan_enable    = 1'b0;
    scan_in        = '0;

    // Minimum reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Every cycle after release
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        $display("FAIL cycle %0d after reset: ingress_ready %b egress_valid %b start %b end %b config %b thread %b completion_valid %b scan_out %b",
                 cycle, ingress_ready, egress_valid, egress_start, egress_end, egress_config,
                 egress_thread, completion_valid, scan_out);
        unknown_cycles++;
      end
    end

    if (unknown_cycles == 0) begin
      $display("PASS four_state: control outputs known for %0d cycles after a %0d-cycle reset",
               CHECK_CYCLES, RESET_CYCLES);
    end else begin
      $display("FAIL four_state: %0d of %0d cycles with an unknown control output", unknown_cycles, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
