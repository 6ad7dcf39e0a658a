//==============================================================================
// fakeram_256x64.sv
// Behavioural model of the 256x64 SRAM macro
//==============================================================================

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] memory [256];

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
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule
