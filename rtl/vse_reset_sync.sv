//==============================================================================
// vse_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
//==============================================================================

module vse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Both flops start cleared in simulation, as the reset pin holds them from
  // power-up. A pin that is already low at time 0 gives the clear no edge.
  // Synthesis drops the start values.
  logic capture = 1'b0;
  logic settle  = 1'b0;

  // These two flops carry the only asynchronous clear in the design and are
  // kept off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      capture <= 1'b0;
      settle  <= 1'b0;
    end else begin
      capture <= 1'b1;
      settle  <= capture;
    end
  end

  assign rst_n_out = settle;

endmodule
