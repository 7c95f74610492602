// ============================================================================
// cpe_mac_round_robin.sv : round-robin thread selection
// ============================================================================

module cpe_mac_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic             grant_valid
);

  logic [WIDTH-1:0]   last;
  logic [2*WIDTH-1:0] doubled;
  logic [2*WIDTH-1:0] first_doubled;
  logic [WIDTH-1:0]   masked;

  // Requests above the last grant first
  assign masked        = request & ~((last - WIDTH'(1)) | last);
  assign doubled       = {request, masked};
  assign first_doubled = doubled & (~doubled + (2*WIDTH)'(1));
  assign grant         = first_doubled[WIDTH-1:0] | first_doubled[2*WIDTH-1:WIDTH];
  assign grant_valid   = |request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= WIDTH'(1) << (WIDTH - 1);
    end else if (advance && grant_valid) begin
      last <= grant;
    end
  end

endmodule
