//==============================================================================
// fakeram7_64x256.sv
// Behavioural model of the 64x256 SRAM macro
//==============================================================================

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  //---- Access ----
  // An unknown enable, write enable or address on an enabled cycle leaves the
  // read data unknown, and if a write may have happened, the whole array too.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else begin
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 64; word++) begin
          memory[word] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule
