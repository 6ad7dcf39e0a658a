//==============================================================================
// vse_bench_lane_check.sv
// Reset check on every lane's ports
//==============================================================================

// Bound to every lane, so that the check follows the lane wherever it is
// instantiated. A flattened cluster netlist has no lane to bind to.
module vse_bench_lane_check (
  input logic clk,
  input logic rst_n,
  input logic ctl_ready
);

  logic rst_n_seen = 1'b1;

  // The core reset is asserted asynchronously, so the lane's registered
  // ready output is low after the first clk edge that finds rst_n low.
  always @(posedge clk) begin
    if (rst_n === 1'b0 && rst_n_seen === 1'b0 && ctl_ready !== 1'b0) begin
      $display("BENCH FAIL %m: ctl_ready %b at the second clk edge with rst_n low (%.1f ns)", ctl_ready, $realtime);
      $finish;
    end
    rst_n_seen <= rst_n;
  end

endmodule

bind vse_lane vse_bench_lane_check u_bench_lane_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .ctl_ready (ctl_ready)
);
