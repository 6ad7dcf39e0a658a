//==============================================================================
// vse_plane_product.sv
// Weighted population count of one line plane
//==============================================================================

module vse_plane_product (
  input  logic               clk,
  input  logic [127:0]       line_slot0,
  input  logic [127:0]       line_slot1,
  input  logic [1023:0]      query_slot0,
  input  logic [1023:0]      query_slot1,
  output logic signed [15:0] product
);

  // Each dimension contributes its int8 query element where the line bit is
  // set. Bit 7 of every term is inverted so that all 128 terms are unsigned,
  // which moves a constant of -2^14 to the end. The terms are then reduced by
  // carry-save levels, six in the count stage and five in the weight stage.

  localparam int WIDTH  = 15;
  localparam int LEVELS = 11;
  localparam int SPLIT  = 6;

  localparam int TERMS [0:LEVELS] = '{128, 86, 58, 39, 26, 18, 12, 8, 6, 4, 3, 2};

  typedef logic [WIDTH-1:0] terms_t [128];

  terms_t           first_terms;
  terms_t           count_terms;
  terms_t           weight_terms;
  logic [WIDTH-1:0] registered_terms [TERMS[SPLIT]];
  logic [WIDTH-1:0] total;

  //---- Carry-save level ------------------------------------------------------

  // Groups of three terms become a sum and a carry term. The carry out of the
  // top bit is always zero because the full total stays below 2^15.
  function automatic terms_t reduce(terms_t terms, int count);
    terms_t           next;
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-1:0] majority;

    next = '{default: '0};
    for (int group = 0; group < count / 3; group++) begin
      a                   = terms[3 * group];
      b                   = terms[3 * group + 1];
      c                   = terms[3 * group + 2];
      majority            = (a & b) | (a & c) | (b & c);
      next[2 * group]     = a ^ b ^ c;
      next[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end
    for (int rest = 0; rest < count % 3; rest++) begin
      next[2 * (count / 3) + rest] = terms[3 * (count / 3) + rest];
    end
    return next;
  endfunction

  //---- Term bit ranges -------------------------------------------------------

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int middle(int a, int b, int c);
    return maximum(minimum(a, b), minimum(maximum(a, b), c));
  endfunction

  // Bits that can be set in a registered term, as the lowest bit or one above
  // the highest. A sum spans its inputs, and a carry needs two inputs set.
  function automatic int term_bound(int index, bit upper);
    int low       [128];
    int high      [128];
    int next_low  [128];
    int next_high [128];
    int groups;

    for (int term = 0; term < 128; term++) begin
      low[term]  = 0;
      high[term] = 8;
    end
    for (int level = 0; level < SPLIT; level++) begin
      groups = TERMS[level] / 3;
      for (int group = 0; group < groups; group++) begin
        int a_low;
        int b_low;
        int c_low;
        int a_high;
        int b_high;
        int c_high;

        a_low                    = low[3 * group];
        b_low                    = low[3 * group + 1];
        c_low                    = low[3 * group + 2];
        a_high                   = high[3 * group];
        b_high                   = high[3 * group + 1];
        c_high                   = high[3 * group + 2];
        next_low[2 * group]      = minimum(minimum(a_low, b_low), c_low);
        next_high[2 * group]     = maximum(maximum(a_high, b_high), c_high);
        next_low[2 * group + 1]  = middle(a_low, b_low, c_low) + 1;
        next_high[2 * group + 1] = minimum(middle(a_high, b_high, c_high) + 1, WIDTH);
      end
      for (int rest = 0; rest < TERMS[level] % 3; rest++) begin
        next_low[2 * groups + rest]  = low[3 * groups + rest];
        next_high[2 * groups + rest] = high[3 * groups + rest];
      end
      for (int term = 0; term < TERMS[level + 1]; term++) begin
        low[term]  = next_low[term];
        high[term] = next_high[term];
      end
    end
    return upper ? high[index] : low[index];
  endfunction

  //---- Gated query elements --------------------------------------------------

  always_comb begin
    logic [7:0] element;

    for (int dim = 0; dim < 128; dim++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        element[bit_index] = (line_slot0[dim] & query_slot0[128 * bit_index + dim])
                           | (line_slot1[dim] & query_slot1[128 * bit_index + dim]);
      end
      first_terms[dim] = {7'd0, ~element[7], element[6:0]};
    end
  end

  //---- Count stage -----------------------------------------------------------

  always_comb begin
    count_terms = first_terms;
    for (int level = 0; level < SPLIT; level++) begin
      count_terms = reduce(count_terms, TERMS[level]);
    end
  end

  // Only the bits that can be set are registered.
  for (genvar term = 0; term < TERMS[SPLIT]; term++) begin : g_count_register
    localparam int LOW  = term_bound(term, 1'b0);
    localparam int HIGH = term_bound(term, 1'b1);

    logic [HIGH-1:LOW] term_q;

    always_ff @(posedge clk) begin
      term_q <= count_terms[term][HIGH-1:LOW];
    end

    assign registered_terms[term] = WIDTH'(term_q) << LOW;
  end

  //---- Weight stage ----------------------------------------------------------

  always_comb begin
    weight_terms = '{default: '0};
    for (int term = 0; term < TERMS[SPLIT]; term++) begin
      weight_terms[term] = registered_terms[term];
    end
    for (int level = SPLIT; level < LEVELS; level++) begin
      weight_terms = reduce(weight_terms, TERMS[level]);
    end
  end

  assign total = weight_terms[0] + weight_terms[1];

  // The unsigned total is below 2^15, so subtracting 2^14 only rewrites the
  // two top bits.
  always_ff @(posedge clk) begin
    product <= {~total[14], ~total[14], total[13:0]};
  end

endmodule
