//==============================================================================
// vse_sync.sv
// Two-flop synchronizer for level signals
//==============================================================================

module vse_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] settle;

  always_ff @(posedge clk) begin
    capture <= d;
    settle  <= capture;
  end

  assign q = settle;

endmodule
