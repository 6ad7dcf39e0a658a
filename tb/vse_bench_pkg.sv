//==============================================================================
// vse_bench_pkg.sv
// Data sets and reference lists for the cluster testbench
//==============================================================================

`timescale 1ns / 1ps

package vse_bench_pkg;

  //---- Sizes ----

  localparam int DIMS        = 128;
  localparam int LIST_SIZE   = 16;
  localparam int MAX_QUERIES = 16;
  localparam int LANES       = 4;
  localparam int BANKS       = 2;
  localparam int BLOCK_LINES = 32;
  localparam int DATA_BEATS  = 256;
  localparam int SET_LINES   = LANES * BANKS * BLOCK_LINES;

  //---- Stream beats ----

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [1:0]   dest;
    logic         user;
    logic [7:0]   mark;
  } fill_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic         user;
    logic [7:0]   mark;
  } query_beat_t;

  typedef struct packed {
    logic [15:0] header;
    logic [15:0] data;
  } ring_packet_t;

  //---- Random numbers ----

  // Own generator, so that a seed gives the same data in every simulator.
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return int'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  //---- Block set ----

  class block_set;
    int unsigned base  [LANES][BANKS];
    int          field [LANES][BANKS];
    bit          sent  [LANES];
    int          words [LANES];
    byte         elem  [LANES][BANKS][BLOCK_LINES][DIMS];

    function new();
      for (int j = 0; j < LANES; j++) begin
        sent[j]  = 1;
        words[j] = DATA_BEATS;
        for (int k = 0; k < BANKS; k++) begin
          base[j][k]  = 0;
          field[j][k] = BLOCK_LINES;
          for (int l = 0; l < BLOCK_LINES; l++)
            for (int d = 0; d < DIMS; d++)
              elem[j][k][l][d] = 0;
        end
      end
    endfunction

    // Lines scanned: a count above 32 is taken as 32, an absent lane has none.
    function int count(int lane, int bank);
      if (!sent[lane])
        return 0;
      return (field[lane][bank] > BLOCK_LINES) ? BLOCK_LINES : field[lane][bank];
    endfunction

    function int unsigned vector_id(int lane, int bank, int line);
      return (base[lane][bank] + line) & 'hFF_FFFF;
    endfunction

    function int lines();
      int total = 0;
      for (int j = 0; j < LANES; j++)
        for (int k = 0; k < BANKS; k++)
          total += count(j, k);
      return total;
    endfunction

    // Consecutive vector IDs, 32 per block, from first.
    function void number(int unsigned first);
      for (int j = 0; j < LANES; j++)
        for (int k = 0; k < BANKS; k++)
          base[j][k] = (first + BLOCK_LINES * (BANKS * j + k)) & 'hFF_FFFF;
    endfunction

    function void fill_random(prng rng, int low, int high);
      for (int j = 0; j < LANES; j++)
        for (int k = 0; k < BANKS; k++)
          for (int l = 0; l < BLOCK_LINES; l++)
            for (int d = 0; d < DIMS; d++)
              elem[j][k][l][d] = byte'(rng.range(low, high));
    endfunction

    function void copy_line(int lane, int bank, int line, int from_lane, int from_bank, int from_line);
      for (int d = 0; d < DIMS; d++)
        elem[lane][bank][line][d] = elem[from_lane][from_bank][from_line][d];
    endfunction

    function void fill_line(int lane, int bank, int line, byte value);
      for (int d = 0; d < DIMS; d++)
        elem[lane][bank][line][d] = value;
    endfunction

    // Send only the first data beats of a lane. The end-of-scan mark pads
    // the rest with zero words, so the planes they held read as zero.
    function void cut(int lane, int sent_words);
      words[lane] = sent_words;
      for (int w = sent_words; w < DATA_BEATS; w++)
        for (int k = 0; k < BANKS; k++)
          for (int d = 0; d < DIMS; d++)
            elem[lane][k][w / 8][d][w % 8] = 1'b0;
    endfunction

    // Plane m of a line: bit d is bit m of element d.
    function logic [127:0] plane(int lane, int bank, int line, int m);
      logic [127:0] word;
      for (int d = 0; d < DIMS; d++)
        word[d] = elem[lane][bank][line][d][m];
      return word;
    endfunction
  endclass

  //---- Reference lists ----

  class reference;
    string       label;
    int          queries;
    longint      first_valid;
    realtime     first_valid_time;
    longint      last_beat;
    bit          done;
    byte         query [MAX_QUERIES][DIMS];
    int          score [MAX_QUERIES][LIST_SIZE];
    int unsigned id    [MAX_QUERIES][LIST_SIZE];
    int          size  [MAX_QUERIES];

    function new();
      clear(0);
    endfunction

    function void clear(int count);
      queries          = count;
      first_valid      = -1;
      first_valid_time = 0.0;
      last_beat        = -1;
      done             = 1'b0;
      for (int q = 0; q < MAX_QUERIES; q++) begin
        size[q] = 0;
        for (int r = 0; r < LIST_SIZE; r++) begin
          score[q][r] = 0;
          id[q][r]    = 0;
        end
        for (int d = 0; d < DIMS; d++)
          query[q][d] = 0;
      end
    endfunction

    function void copy_queries(reference from);
      for (int n = 0; n < MAX_QUERIES * DIMS; n++)
        query[n / DIMS][n % DIMS] = from.query[n / DIMS][n % DIMS];
    endfunction

    function int positive(int q);
      int total = 0;
      for (int d = 0; d < DIMS; d++)
        if (query[q][d] > 0)
          total += int'(query[q][d]);
      return total;
    endfunction

    function int dot(block_set s, int lane, int bank, int line, int q);
      int total = 0;
      for (int d = 0; d < DIMS; d++)
        total += int'(s.elem[lane][bank][line][d]) * int'(query[q][d]);
      return total;
    endfunction

    function bit ranks_above(int score_a, int unsigned id_a, int score_b, int unsigned id_b);
      return (score_a > score_b) || (score_a == score_b && id_a < id_b);
    endfunction

    function void insert(int q, int value, int unsigned vector_id);
      int position;
      if (size[q] == LIST_SIZE && !ranks_above(value, vector_id, score[q][LIST_SIZE-1], id[q][LIST_SIZE-1]))
        return;
      position = (size[q] == LIST_SIZE) ? LIST_SIZE - 1 : size[q];
      while (position > 0 && ranks_above(value, vector_id, score[q][position-1], id[q][position-1])) begin
        score[q][position] = score[q][position-1];
        id[q][position]    = id[q][position-1];
        position--;
      end
      score[q][position] = value;
      id[q][position]    = vector_id;
      if (size[q] < LIST_SIZE)
        size[q]++;
    endfunction

    function void add_set(block_set s);
      for (int j = 0; j < LANES; j++)
        for (int k = 0; k < BANKS; k++)
          for (int l = 0; l < s.count(j, k); l++)
            for (int q = 0; q < queries; q++)
              insert(q, dot(s, j, k, l, q), s.vector_id(j, k, l));
    endfunction

    function int threshold(int q);
      return (size[q] == LIST_SIZE) ? score[q][LIST_SIZE-1] : -(1 << 30);
    endfunction

    function logic [63:0] beat(int q, int rank);
      logic [63:0] word = '0;
      word[51:48] = q[3:0];
      word[56:53] = rank[3:0];
      if (rank < size[q]) begin
        word[23:0]  = score[q][rank][23:0];
        word[47:24] = id[q][rank][23:0];
        word[52]    = 1'b1;
      end
      return word;
    endfunction

    // Bound after plane 1, a(1) 2 + P: the line reads every plane when this
    // is not below the final threshold.
    function int bound_after_plane1(block_set s, int lane, int bank, int line, int q);
      int last_plane = 0;
      for (int d = 0; d < DIMS; d++)
        if (s.elem[lane][bank][line][d][0])
          last_plane += int'(query[q][d]);
      return dot(s, lane, bank, line, q) - last_plane + positive(q);
    endfunction

    // Bound after the sign plane, a(7) 128 + 127 P.
    function int bound_after_sign(block_set s, int lane, int bank, int line, int q);
      int sign_plane = 0;
      for (int d = 0; d < DIMS; d++)
        if (s.elem[lane][bank][line][d][7])
          sign_plane += int'(query[q][d]);
      return -128 * sign_plane + 127 * positive(q);
    endfunction
  endclass

  //---- Clocks ----
  // ring_clk starts at an odd offset that differs from seed to seed, so the
  // two clocks meet at many phases over the runs.
  localparam real RING_HALF_NS = 2.5;

  function automatic real ring_offset_ns(int seed);
    return 0.137 + 0.29 * (seed % 13);
  endfunction

endpackage
