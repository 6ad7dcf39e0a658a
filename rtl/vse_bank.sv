//==============================================================================
// vse_bank.sv
// Bank datapath from plane select to drop test
//==============================================================================

module vse_bank (
  input  logic               clk,

  // fill writes
  input  logic [1:0]         write_enable,
  input  logic [7:0]         write_address,
  input  logic [127:0]       write_data,

  // context fields by stage
  input  logic               s0_issue,
  input  logic               s0_pair,
  input  logic [4:0]         s0_line,
  input  logic [2:0]         s0_plane,
  input  logic               s1_issue,
  input  logic               s1_slot,
  input  logic               s1_pair,
  input  logic [2:0]         s1_plane,
  input  logic [2:0]         s2_plane,
  input  logic [2:0]         s3_plane,
  input  logic               s4_issue,
  input  logic               s5_issue,
  input  logic               s5_slot,
  input  logic               s5_pair,
  input  logic [4:0]         s5_line,

  // query slots
  input  logic [1023:0]      query_slot0,
  input  logic [1023:0]      query_slot1,
  input  logic [13:0]        positive_slot0,
  input  logic [13:0]        positive_slot1,
  input  logic [23:0]        threshold_slot0,
  input  logic [23:0]        threshold_slot1,
  input  logic [1:0]         threshold_valid,

  // block base IDs by pair
  input  logic [23:0]        base_pair0,
  input  logic [23:0]        base_pair1,

  // stage 6 results
  output logic               drop,
  output logic [23:0]        score,
  output logic [23:0]        vector_id
);

  logic [127:0]       read_data [2];
  logic [127:0]       line_plane;
  logic [127:0]       line_slot0_q;
  logic [127:0]       line_slot1_q;
  logic [13:0]        positive;
  logic [13:0]        positive_q;
  logic [20:0]        positive_shifted_q;
  logic [20:0]        remainder_q;
  logic signed [15:0] product;
  logic [23:0]        bound_base_q;
  logic [7:0]         plane_select_q;
  logic               negate_q;
  logic [23:0]        shifted;
  logic [23:0]        bound;
  logic signed [23:0] bound_q;
  logic [23:0]        partial;
  logic signed [23:0] threshold;
  logic               threshold_ok;

  // accumulator of the context in each stage
  logic [23:0]        accumulator_q [7];

  //---- S0 issue and fill write -----------------------------------------------

  for (genvar pair = 0; pair < 2; pair++) begin : g_sram
    logic       read_enable;
    logic [7:0] address;

    assign read_enable = s0_issue & (s0_pair == 1'(pair));
    assign address     = write_enable[pair] ? write_address : {s0_line, s0_plane};

    vse_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (read_enable | write_enable[pair]),
      .we    (write_enable[pair]),
      .addr  (address),
      .wdata (write_data),
      .rdata (read_data[pair])
    );
  end

  //---- S1 read ---------------------------------------------------------------

  assign line_plane = s1_pair ? read_data[1] : read_data[0];

  assign positive = s1_slot ? positive_slot1 : positive_slot0;

  always_ff @(posedge clk) begin
    line_slot0_q       <= line_plane & {128{s1_issue & ~s1_slot}};
    line_slot1_q       <= line_plane & {128{s1_issue & s1_slot}};
    positive_q         <= positive;
    positive_shifted_q <= {7'd0, positive} << s1_plane;
  end

  //---- S2 count and S3 weight ------------------------------------------------

  vse_plane_product u_product (
    .clk         (clk),
    .line_slot0  (line_slot0_q),
    .line_slot1  (line_slot1_q),
    .query_slot0 (query_slot0),
    .query_slot1 (query_slot1),
    .product     (product)
  );

  // remainder bound P * (2^m - 1)
  always_ff @(posedge clk) begin
    remainder_q <= positive_shifted_q - {7'd0, positive_q};
  end

  always_ff @(posedge clk) begin
    bound_base_q   <= accumulator_q[3] + {3'd0, remainder_q};
    plane_select_q <= 8'd1 << s3_plane;
    negate_q       <= (s3_plane == 3'd7);
  end

  //---- S4 accumulate ---------------------------------------------------------

  // The sign plane enters negated as the complement plus one.
  assign shifted = ({24{plane_select_q[0]}} & {{8{product[15]}}, product})
                 | ({24{plane_select_q[1]}} & {{7{product[15]}}, product, 1'd0})
                 | ({24{plane_select_q[2]}} & {{6{product[15]}}, product, 2'd0})
                 | ({24{plane_select_q[3]}} & {{5{product[15]}}, product, 3'd0})
                 | ({24{plane_select_q[4]}} & {{4{product[15]}}, product, 4'd0})
                 | ({24{plane_select_q[5]}} & {{3{product[15]}}, product, 5'd0})
                 | ({24{plane_select_q[6]}} & {{2{product[15]}}, product, 6'd0})
                 | ({24{plane_select_q[7]}} & ~{product[15], product, 7'd0});

  assign partial = accumulator_q[4] + shifted + {23'd0, negate_q};
  assign bound   = bound_base_q + shifted + {23'd0, negate_q};

  always_ff @(posedge clk) begin
    bound_q <= bound;
  end

  //---- Accumulator ring ------------------------------------------------------

  // The sign plane starts a new line, so its accumulator is cleared on the
  // way into the weight stage.
  always_ff @(posedge clk) begin
    accumulator_q[0] <= accumulator_q[6];
    accumulator_q[1] <= accumulator_q[0];
    accumulator_q[2] <= accumulator_q[1];
    accumulator_q[3] <= (s2_plane == 3'd7) ? 24'd0 : accumulator_q[2];
    accumulator_q[4] <= accumulator_q[3];
    accumulator_q[5] <= s4_issue ? partial : accumulator_q[4];
    accumulator_q[6] <= accumulator_q[5];
  end

  //---- S5 drop test ----------------------------------------------------------

  assign threshold    = s5_slot ? threshold_slot1 : threshold_slot0;
  assign threshold_ok = s5_slot ? threshold_valid[1] : threshold_valid[0];

  always_ff @(posedge clk) begin
    drop      <= s5_issue & threshold_ok & (bound_q < threshold);
    vector_id <= (s5_pair ? base_pair1 : base_pair0) + {19'd0, s5_line};
  end

  assign score = accumulator_q[6];

endmodule
