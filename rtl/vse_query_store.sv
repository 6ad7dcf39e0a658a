//==============================================================================
// vse_query_store.sv
// Two query slots with planes, P and threshold
//==============================================================================

module vse_query_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          restart,

  // slot load
  input  logic          load_valid,
  input  logic          load_slot,
  input  logic [1:0]    load_word,
  input  logic [255:0]  load_data,
  input  logic [3:0]    load_query,
  input  logic [13:0]   load_positive,
  input  logic [23:0]   load_threshold,
  input  logic          load_threshold_valid,

  // threshold broadcast
  input  logic          broadcast_valid,
  input  logic [3:0]    broadcast_query,
  input  logic [23:0]   broadcast_value,

  // slot contents
  output logic [1023:0] query_slot0,
  output logic [1023:0] query_slot1,
  output logic [3:0]    number_slot0,
  output logic [3:0]    number_slot1,
  output logic [13:0]   positive_slot0,
  output logic [13:0]   positive_slot1,
  output logic [23:0]   threshold_slot0,
  output logic [23:0]   threshold_slot1,
  output logic [1:0]    threshold_valid
);

  logic [1023:0]      planes      [2];
  logic [3:0]         number_q    [2];
  logic [13:0]        positive_q  [2];
  logic signed [23:0] threshold_q [2];
  logic [1:0]         threshold_ok_q;

  logic               commit;
  logic               broadcast_to_load;
  logic signed [23:0] broadcast_signed;
  logic signed [23:0] load_signed;

  assign broadcast_signed = broadcast_value;
  assign load_signed      = load_threshold;

  assign commit = load_valid & (load_word == 2'd3);

  // A broadcast for the query being committed in the same cycle is newer
  // than the threshold sent with the load, so the larger of the two is kept.
  assign broadcast_to_load = broadcast_valid
                           & (broadcast_query == load_query)
                           & (~load_threshold_valid | (broadcast_signed > load_signed));

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic load_here;
    logic commit_here;
    logic raise;

    assign load_here   = load_valid & (load_slot == 1'(slot));
    assign commit_here = commit & (load_slot == 1'(slot));
    assign raise       = broadcast_valid
                       & (broadcast_query == number_q[slot])
                       & (~threshold_ok_q[slot] | (broadcast_signed > threshold_q[slot]));

    //---- Planes --------------------------------------------------------------

    for (genvar word = 0; word < 4; word++) begin : g_word
      logic         gated_clk;
      logic [255:0] planes_q;

      vse_clock_gate u_gate (
        .clk     (clk),
        .enable  (load_here & (load_word == 2'(word))),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        planes_q <= load_data;
      end

      assign planes[slot][256 * word +: 256] = planes_q;
    end

    //---- Query number and P --------------------------------------------------

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        number_q[slot] <= 4'd0;
      end else if (commit_here) begin
        number_q[slot] <= load_query;
      end
    end

    always_ff @(posedge clk) begin
      if (commit_here) begin
        positive_q[slot] <= load_positive;
      end
    end

    //---- Threshold -----------------------------------------------------------

    always_ff @(posedge clk) begin
      if (commit_here) begin
        threshold_q[slot] <= broadcast_to_load ? broadcast_value : load_threshold;
      end else if (raise) begin
        threshold_q[slot] <= broadcast_value;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        threshold_ok_q[slot] <= 1'b0;
      end else if (commit_here) begin
        threshold_ok_q[slot] <= load_threshold_valid | broadcast_to_load;
      end else if (raise) begin
        threshold_ok_q[slot] <= 1'b1;
      end
    end
  end

  assign query_slot0     = planes[0];
  assign query_slot1     = planes[1];
  assign number_slot0    = number_q[0];
  assign number_slot1    = number_q[1];
  assign positive_slot0  = positive_q[0];
  assign positive_slot1  = positive_q[1];
  assign threshold_slot0 = threshold_q[0];
  assign threshold_slot1 = threshold_q[1];
  assign threshold_valid = threshold_ok_q;

endmodule
