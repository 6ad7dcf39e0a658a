//==============================================================================
// reset_x_tb.sv
// Four-state reset check of the cluster from an unknown start
//==============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  //---- Settings ----
  localparam real CLK_HALF_NS    = 0.5;
  localparam real RING_HALF_NS   = 2.5;
  localparam real RING_OFFSET_NS = 0.37;
  localparam int  RESET_CYCLES   = 40;
  localparam int  SETTLE_CYCLES  = 6;
  localparam int  IDLE_CYCLES    = 400;
  localparam int  GAP_CYCLES     = 200;
  localparam int  WAIT_LIMIT     = 4000;
  localparam int  RING_LIMIT     = 100;
  localparam int  QUERIES        = 3;
  localparam int  SETS           = 2;
  localparam int  RESULTS        = 16 * QUERIES;

  // Lines of each block by set, lane and bank. The last set goes to lane 0
  // only and is closed by the end-of-scan mark.
  localparam int LINE_COUNT [SETS][4][2] = '{'{'{3, 2}, '{1, 0}, '{0, 0}, '{2, 1}},
                                            '{'{2, 2}, '{0, 0}, '{0, 0}, '{0, 0}}};
  localparam int SET_LANES  [SETS]       = '{4, 1};

  //---- Design ----
  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'bx;
  logic         ring_rst_n     = 1'bx;
  logic [255:0] fill_tdata     = 'x;
  logic         fill_tvalid    = 1'b0;
  logic         fill_tready;
  logic         fill_tlast     = 1'bx;
  logic [1:0]   fill_tdest     = 'x;
  logic         fill_tuser     = 1'bx;
  logic [127:0] query_tdata    = 'x;
  logic         query_tvalid   = 1'b0;
  logic         query_tready;
  logic         query_tlast    = 1'bx;
  logic         query_tuser    = 1'bx;
  logic [63:0]  result_tdata;
  logic         result_tvalid;
  logic         result_tready  = 1'b1;
  logic         result_tlast;
  logic [15:0]  ring_in_data   = 'x;
  logic         ring_in_valid  = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_en        = 1'b0;
  logic [39:0]  scan_in        = 'x;
  logic [39:0]  scan_out;

  vse_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fill_tdata     (fill_tdata),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_tlast     (fill_tlast),
    .fill_tdest     (fill_tdest),
    .fill_tuser     (fill_tuser),
    .query_tdata    (query_tdata),
    .query_tvalid   (query_tvalid),
    .query_tready   (query_tready),
    .query_tlast    (query_tlast),
    .query_tuser    (query_tuser),
    .result_tdata   (result_tdata),
    .result_tvalid  (result_tvalid),
    .result_tready  (result_tready),
    .result_tlast   (result_tlast),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  //---- Clocks ----
  always #CLK_HALF_NS clk = ~clk;

  initial begin
    #RING_OFFSET_NS;
    forever #RING_HALF_NS ring_clk = ~ring_clk;
  end

  //---- Faults ----
  // The first fault of each kind is reported with its time, the rest are
  // counted.
  int faults = 0;
  int fault_count [string];

  function automatic void fault(string kind, string detail = "");
    faults++;
    if (!fault_count.exists(kind)) begin
      fault_count[kind] = 0;
      $error("reset_x_tb: %s%s at %0.3f ns", kind, detail, $realtime);
    end
    fault_count[kind]++;
  endfunction

  //---- Unknown outputs ----
  // Outputs are judged in mid-cycle, once reset has had its synchronizer
  // depth and a few cycles to act. The lanes' control outputs toward the
  // cluster are read at the lane instances' pins.
  logic [3:0] lane_ready;
  logic [3:0] lane_free;
  logic [3:0] lane_score;
  logic [3:0] lane_ring;

  assign lane_ready = {dut.u_lane3.ctl_ready, dut.u_lane2.ctl_ready, dut.u_lane1.ctl_ready, dut.u_lane0.ctl_ready};
  assign lane_free  = {dut.u_lane3.fill_free, dut.u_lane2.fill_free, dut.u_lane1.fill_free, dut.u_lane0.fill_free};
  assign lane_score = {dut.u_lane3.score_valid, dut.u_lane2.score_valid, dut.u_lane1.score_valid,
                       dut.u_lane0.score_valid};
  assign lane_ring  = {dut.u_lane3.ring_out_valid, dut.u_lane2.ring_out_valid, dut.u_lane1.ring_out_valid,
                       dut.u_lane0.ring_out_valid};

  bit core_judged  = 1'b0;
  bit ring_judged  = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;

  function automatic void known(logic [3:0] value, string name);
    if ($isunknown(value)) begin
      fault({name, " unknown"});
    end
  endfunction

  always @(negedge clk) begin
    if (core_judged) begin
      core_samples++;
      known(fill_tready, "fill_tready");
      known(query_tready, "query_tready");
      known(result_tvalid, "result_tvalid");
      known(result_tlast, "result_tlast");
      known(lane_ready, "a lane's ctl_ready");
      known(lane_free, "a lane's fill_free");
      known(lane_score, "a lane's score_valid");
      if (rst_n === 1'b0 && (fill_tready || query_tready || result_tvalid)) begin
        fault("a core port offers a transfer in reset");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judged) begin
      ring_samples++;
      known(ring_out_valid, "ring_out_valid");
      known(lane_ring, "a lane's ring_out_valid");
      if (ring_rst_n === 1'b0 && ring_out_valid) begin
        fault("ring_out_valid high in ring reset");
      end
    end
  end

  //---- Test data ----
  logic signed [7:0] query_element [QUERIES][128];
  logic signed [7:0] line_element  [SETS][4][2][32][128];
  logic [23:0]       base_id       [SETS][4][2];

  function automatic int dot(int query, int set, int lane, int bank, int line);
    int sum = 0;
    for (int d = 0; d < 128; d++) begin
      sum += int'(query_element[query][d]) * int'(line_element[set][lane][bank][line][d]);
    end
    return sum;
  endfunction

  // Word 8l+m of a block is plane m of line l. Words of lines beyond the
  // count are left unknown, since the cluster must never read them.
  function automatic logic [127:0] plane_word(int set, int lane, int bank, int word);
    logic [127:0] bits = 'x;
    if (word / 8 < LINE_COUNT[set][lane][bank]) begin
      for (int d = 0; d < 128; d++) begin
        bits[d] = line_element[set][lane][bank][word / 8][d][word % 8];
      end
    end
    return bits;
  endfunction

  initial begin
    process::self().srandom(11);
    for (int q = 0; q < QUERIES; q++) begin
      for (int d = 0; d < 128; d++) begin
        query_element[q][d] = 8'($urandom);
      end
    end
    for (int s = 0; s < SETS; s++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 2; bank++) begin
          base_id[s][lane][bank] = 24'(4096 * s + 256 * lane + 64 * bank + 5);
          for (int l = 0; l < 32; l++) begin
            for (int d = 0; d < 128; d++) begin
              line_element[s][lane][bank][l][d] = 8'($urandom);
            end
          end
        end
      end
    end
  end

  //---- Streams ----
  localparam int PORT_QUERY = 0;
  localparam int PORT_FILL  = 1;

  task automatic wait_ready(int port);
    int cycles = 0;
    logic ready;
    do begin
      @(posedge clk);
      ready = port == PORT_QUERY ? query_tready : fill_tready;
      if (++cycles > WAIT_LIMIT) begin
        fault(port == PORT_QUERY ? "query_tready stays low" : "fill_tready stays low");
        finish();
      end
    end while (ready !== 1'b1);
  endtask

  task automatic query_beat(int query, int beat, bit user);
    @(negedge clk);
    for (int i = 0; i < 16; i++) begin
      query_tdata[8 * i +: 8] = query_element[query][16 * beat + i];
    end
    query_tvalid = 1'b1;
    query_tlast  = beat == 7;
    query_tuser  = user;
    wait_ready(PORT_QUERY);
    @(negedge clk);
    query_tvalid = 1'b0;
    query_tdata  = 'x;
    query_tlast  = 1'bx;
    query_tuser  = 1'bx;
  endtask

  task automatic fill_beat(logic [255:0] data, logic [1:0] dest, bit user, bit last);
    @(negedge clk);
    fill_tdata  = data;
    fill_tdest  = dest;
    fill_tuser  = user;
    fill_tlast  = last;
    fill_tvalid = 1'b1;
    wait_ready(PORT_FILL);
    @(negedge clk);
    fill_tvalid = 1'b0;
    fill_tdata  = 'x;
    fill_tdest  = 'x;
    fill_tuser  = 1'bx;
    fill_tlast  = 1'bx;
  endtask

  function automatic logic [255:0] descriptor(int set, int lane);
    logic [255:0] data = 'x;
    for (int bank = 0; bank < 2; bank++) begin
      data[64 * bank +: 24]     = base_id[set][lane][bank];
      data[64 * bank + 32 +: 6] = 6'(LINE_COUNT[set][lane][bank]);
    end
    data[255] = 1'b0;
    return data;
  endfunction

  task automatic fill_data(int set, int lane);
    for (int word = 0; word < 256; word++) begin
      fill_beat({plane_word(set, lane, 1, word), plane_word(set, lane, 0, word)}, 2'(lane), 1'b0, word == 255);
    end
  endtask

  //---- Register ring ----
  // The cluster's ID changes with each revision, so make passes the one of
  // the RTL under test (+block_id=5A01). A run without it fails at once.
  logic [15:0] block_id;

  initial begin
    if (!$value$plusargs("block_id=%h", block_id) || $isunknown(block_id)) begin
      fault("no expected cluster identifier given (+block_id=HHHH)");
      finish();
    end
  end

  // One read of the cluster's ID register, answered after the lanes.
  task automatic ring_read_id();
    logic [15:0] header;
    int          cycles = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = 16'h0000;
    @(negedge ring_clk);
    ring_in_data  = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    while (ring_out_valid !== 1'b1) begin
      @(negedge ring_clk);
      if (++cycles > RING_LIMIT) begin
        fault("no reply to the ring read");
        return;
      end
    end
    header = ring_out_data;
    @(negedge ring_clk);
    if (header[15:14] != 2'd2 || header[7:0] != 8'h00 || ring_out_data !== block_id) begin
      fault("wrong reply to the ring read",
            $sformatf(": header %04h data %04h, expected data %04h", header, ring_out_data, block_id));
    end
  endtask

  //---- Results ----
  // Every beat must be fully known, so no unwritten result-buffer word can
  // reach the port.
  logic [63:0] result_word [$];

  always @(posedge clk) begin
    if (result_tvalid === 1'b1 && result_tready === 1'b1) begin
      result_word.push_back(result_tdata);
      if ($isunknown(result_tdata)) begin
        fault("unknown bits in a result beat", $sformatf(": beat %0d %h", result_word.size() - 1, result_tdata));
      end
      if (result_tlast !== (result_word.size() % 16 == 0)) begin
        fault("result_tlast wrong on a result beat",
              $sformatf(": beat %0d %b", result_word.size() - 1, result_tlast));
      end
    end
  end

  typedef struct {
    int          score;
    logic [23:0] id;
  } entry_t;

  function automatic bit ahead(entry_t a, entry_t b);
    return a.score > b.score || (a.score == b.score && a.id < b.id);
  endfunction

  function automatic void check_results();
    for (int q = 0; q < QUERIES; q++) begin
      entry_t list [$];
      for (int s = 0; s < SETS; s++) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int bank = 0; bank < 2; bank++) begin
            for (int l = 0; l < LINE_COUNT[s][lane][bank]; l++) begin
              entry_t item;
              int     place = 0;
              item.score = dot(q, s, lane, bank, l);
              item.id    = base_id[s][lane][bank] + 24'(l);
              while (place < list.size() && ahead(list[place], item)) begin
                place++;
              end
              list.insert(place, item);
            end
          end
        end
      end
      for (int rank = 0; rank < 16; rank++) begin
        logic [63:0] seen = result_word[16 * q + rank];
        logic [63:0] want = 64'd0;
        want[56:53] = 4'(rank);
        want[51:48] = 4'(q);
        if (rank < list.size()) begin
          want[52]    = 1'b1;
          want[47:24] = list[rank].id;
          want[23:0]  = 24'(list[rank].score);
        end
        if (seen !== want) begin
          fault("result differs from the expected list",
                $sformatf(": query %0d rank %0d %h, expected %h", q, rank, seen, want));
        end
      end
    end
  endfunction

  //---- Sequence ----
  task automatic finish();
    $display("reset_x_tb: %0d core and %0d ring samples judged, %0d results", core_samples, ring_samples,
             result_word.size());
    foreach (fault_count[kind]) begin
      $display("reset_x_tb: %6d x %s", fault_count[kind], kind);
    end
    $display("reset_x_tb: %s", faults == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  initial begin
    automatic int cycles = 0;

    // Reset from an unknown start
    #0.2;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_judged = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge ring_clk);
        ring_judged = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // Idle, then one ring read
    repeat (IDLE_CYCLES) @(posedge clk);
    ring_read_id();

    // One query beat and one fill descriptor, then idle again
    query_beat(0, 0, 1'b0);
    fill_beat(descriptor(0, 0), 2'd0, 1'b1, 1'b0);
    repeat (GAP_CYCLES) @(posedge clk);

    // The rest of a search of three queries over two sets
    for (int q = 0; q < QUERIES; q++) begin
      for (int beat = (q == 0); beat < 8; beat++) begin
        query_beat(q, beat, q == QUERIES - 1);
      end
    end
    for (int s = 0; s < SETS; s++) begin
      for (int lane = 0; lane < SET_LANES[s]; lane++) begin
        if (s != 0 || lane != 0) begin
          fill_beat(descriptor(s, lane), 2'(lane), 1'b1, 1'b0);
        end
        fill_data(s, lane);
      end
    end
    fill_beat({1'b1, 255'bx}, 2'bxx, 1'b1, 1'b1);

    while (result_word.size() < RESULTS) begin
      @(posedge clk);
      if (++cycles > 10 * WAIT_LIMIT) begin
        fault("results missing", $sformatf(": %0d of %0d after %0d cycles", result_word.size(), RESULTS, cycles));
        finish();
      end
    end
    check_results();

    repeat (GAP_CYCLES) @(posedge clk);
    if (query_tready !== 1'b1) begin
      fault("query_tready low after the results");
    end
    finish();
  end

endmodule
