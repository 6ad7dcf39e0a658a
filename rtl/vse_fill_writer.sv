//==============================================================================
// vse_fill_writer.sv
// Fill beats into memory pairs and pair release
//==============================================================================

module vse_fill_writer #(
  parameter int READ_BANKS = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       restart,

  // fill beats
  input  logic                       fill_valid,
  input  logic                       fill_desc,
  input  logic [255:0]               fill_data,

  // SRAM writes, the same word address in every bank
  output logic [1:0]                 write_enable,
  output logic [7:0]                 write_address,

  // block descriptors by pair
  output logic [READ_BANKS-1:0][23:0] base_pair0,
  output logic [READ_BANKS-1:0][23:0] base_pair1,
  output logic [READ_BANKS-1:0][5:0]  count_pair0,
  output logic [READ_BANKS-1:0][5:0]  count_pair1,

  // pass commits and pair use
  input  logic                       commit,
  input  logic                       commit_newset,
  input  logic                       commit_pair,
  input  logic [1:0]                 pair_in_use,
  output logic                       pair_free
);

  logic                              next_pair_q;
  logic                              fill_pair_q;
  logic [7:0]                        address_q;
  logic                              descriptor;
  logic                              data_beat;

  logic [1:0][READ_BANKS-1:0][23:0]  base_q;
  logic [1:0][READ_BANKS-1:0][5:0]   count_q;

  logic [1:0]                        scanned_q;
  logic [1:0]                        superseded_q;
  logic [1:0]                        release_pair;

  assign descriptor = fill_valid & fill_desc;
  assign data_beat  = fill_valid & ~fill_desc;

  //---- Packet position -------------------------------------------------------

  // Each descriptor opens the next pair, so a packet cut short still leaves
  // the pairs in step with the cluster.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      next_pair_q <= 1'b0;
      fill_pair_q <= 1'b0;
      address_q   <= 8'd0;
    end else if (descriptor) begin
      next_pair_q <= ~next_pair_q;
      fill_pair_q <= next_pair_q;
      address_q   <= 8'd0;
    end else if (data_beat) begin
      address_q   <= address_q + 8'd1;
    end
  end

  assign write_enable[0] = data_beat & ~fill_pair_q;
  assign write_enable[1] = data_beat & fill_pair_q;
  assign write_address   = address_q;

  //---- Block descriptors -----------------------------------------------------

  for (genvar bank = 0; bank < READ_BANKS; bank++) begin : g_descriptor
    logic [5:0] count_field;
    logic [5:0] count;

    assign count_field = fill_data[64 * bank + 32 +: 6];
    assign count       = (count_field > 6'd32) ? 6'd32 : count_field;

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      always_ff @(posedge clk) begin
        if (descriptor && next_pair_q == 1'(pair)) begin
          base_q[pair][bank] <= fill_data[64 * bank +: 24];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
          count_q[pair][bank] <= 6'd0;
        end else if (descriptor && next_pair_q == 1'(pair)) begin
          count_q[pair][bank] <= count;
        end
      end
    end
  end

  assign base_pair0  = base_q[0];
  assign base_pair1  = base_q[1];
  assign count_pair0 = count_q[0];
  assign count_pair1 = count_q[1];

  //---- Pair release ----------------------------------------------------------

  // A pair is superseded when the first pass of a newer set commits on the
  // other pair, and returns to filling once no committed pass uses it.
  assign release_pair[0] = superseded_q[0] & ~pair_in_use[0];
  assign release_pair[1] = superseded_q[1] & ~pair_in_use[1] & ~release_pair[0];

  for (genvar pair = 0; pair < 2; pair++) begin : g_release
    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        scanned_q[pair]    <= 1'b0;
        superseded_q[pair] <= 1'b0;
      end else if (release_pair[pair]) begin
        scanned_q[pair]    <= 1'b0;
        superseded_q[pair] <= 1'b0;
      end else if (commit && commit_pair == 1'(pair)) begin
        scanned_q[pair]    <= 1'b1;
      end else if (commit && commit_newset && scanned_q[pair]) begin
        superseded_q[pair] <= 1'b1;
      end
    end
  end

  assign pair_free = |release_pair;

endmodule
