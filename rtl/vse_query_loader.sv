//==============================================================================
// vse_query_loader.sv
// Query intake, plane transposition and lane slot loading
//==============================================================================

module vse_query_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Query port
  input  logic [127:0] query_tdata,
  input  logic         query_tvalid,
  output logic         query_tready,
  input  logic         query_tuser,

  // Batch
  input  logic         intake_enable,
  input  logic         restart,
  output logic         batch_done,
  output logic [4:0]   query_count,
  output logic         query_loaded,
  output logic [3:0]   query_loaded_index,

  // Slot load request
  input  logic         load_start,
  input  logic         load_slot,
  input  logic [3:0]   load_query,
  input  logic         load_newset,
  output logic         load_done,

  // Threshold table
  output logic [3:0]   thr_read_query,
  input  logic [23:0]  thr_read_value,
  input  logic         thr_read_valid,

  // Lane slot loading
  output logic         qload_valid,
  output logic         qload_slot,
  output logic [1:0]   qload_word,
  output logic [255:0] qload_data,
  output logic [3:0]   qload_query,
  output logic [13:0]  qload_pos,
  output logic [23:0]  qload_thr,
  output logic         qload_thr_valid,
  output logic         qload_newset
);

  //---- Port ----
  // The beat count alone marks a query's end, and query_tlast is not used.
  logic       port_take;
  logic       port_final;
  logic [2:0] port_beat;
  logic       intake_wait;
  logic       batch_final;
  logic       write_done;
  logic       intake_wait_next;
  logic       batch_done_next;

  assign port_take  = query_tvalid && query_tready;
  assign port_final = port_take && port_beat == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      port_beat <= 3'd0;
    end else if (port_take) begin
      port_beat <= port_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_final) begin
      batch_final <= query_tuser || query_count == 5'd15;
    end
  end

  assign intake_wait_next = port_final || (intake_wait && !write_done);
  assign batch_done_next  = batch_done || (write_done && batch_final);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      intake_wait  <= 1'b0;
      query_tready <= 1'b0;
    end else begin
      intake_wait  <= intake_wait_next;
      query_tready <= intake_enable && !batch_done_next && !intake_wait_next;
    end
  end

  //---- Beat register ----
  logic         beat_valid;
  logic [2:0]   beat_index;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= port_take;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= port_beat;
    beat_data  <= query_tdata;
  end

  //---- Transposition ----
  // Beat b holds elements 16b to 16b+15, and bit m of element e is bit e of
  // plane m. Each beat's 128 staging bits sit behind a clock gate of their own.
  logic [7:0][127:0] plane;

  for (genvar b = 0; b < 8; b++) begin : g_beat
    logic             beat_clock;
    logic [7:0][15:0] staging;

    vse_clock_gate u_gate (
      .clk     (clk),
      .enable  (beat_valid && beat_index == 3'(b)),
      .scan_en (scan_en),
      .gclk    (beat_clock)
    );

    for (genvar m = 0; m < 8; m++) begin : g_plane
      for (genvar i = 0; i < 16; i++) begin : g_element
        always_ff @(posedge beat_clock) begin
          staging[m][i] <= beat_data[8*i+m];
        end
      end

      assign plane[m][16*b +: 16] = staging[m];
    end
  end

  //---- Positive sum ----
  // Pair sums and quad sums are registered ahead of the running sum, so no
  // adder spans more than two terms of a beat in one cycle.
  logic [15:0][6:0] positive;
  logic [7:0][7:0]  pair_sum;
  logic [3:0][8:0]  quad_sum;
  logic             pair_valid;
  logic             pair_first;
  logic             quad_valid;
  logic             quad_first;
  logic [13:0]      pos_sum;

  for (genvar i = 0; i < 16; i++) begin : g_positive
    assign positive[i] = beat_data[8*i +: 7] & {7{!beat_data[8*i+7]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      pair_valid <= beat_valid;
      quad_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_first <= beat_index == 3'd0;
    quad_first <= pair_first;
    for (int k = 0; k < 8; k++) begin
      pair_sum[k] <= 8'(positive[2*k]) + 8'(positive[2*k+1]);
    end
    for (int k = 0; k < 4; k++) begin
      quad_sum[k] <= 9'(pair_sum[2*k]) + 9'(pair_sum[2*k+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      pos_sum <= (quad_first ? 14'd0 : pos_sum) + 14'(quad_sum[0]) + 14'(quad_sum[1]) + 14'(quad_sum[2]) + 14'(quad_sum[3]);
    end
  end

  //---- Query buffer writes ----
  // Word w of a query holds planes 2w and 2w+1. The four writes start once
  // the eighth beat is in the staging register.
  logic       write_active;
  logic [1:0] write_word;

  assign write_done = write_active && write_word == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      write_active <= 1'b0;
      write_word   <= 2'd0;
    end else if (beat_valid && beat_index == 3'd7) begin
      write_active <= 1'b1;
      write_word   <= 2'd0;
    end else if (write_active) begin
      write_active <= !write_done;
      write_word   <= write_word + 2'd1;
    end
  end

  //---- Batch state ----
  logic [15:0][13:0] pos_table;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      query_count  <= 5'd0;
      batch_done   <= 1'b0;
      query_loaded <= 1'b0;
    end else begin
      query_loaded <= write_done;
      batch_done   <= batch_done_next;
      if (write_done) begin
        query_count <= query_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_done) begin
      query_loaded_index <= query_count[3:0];
    end
  end

  // P is filed a cycle after the last word, from registered strobes
  for (genvar q = 0; q < 16; q++) begin : g_pos
    always_ff @(posedge clk) begin
      if (query_loaded && query_loaded_index == 4'(q)) begin
        pos_table[q] <= pos_sum;
      end
    end
  end

  //---- Slot load sequence ----
  logic        read_active;
  logic [1:0]  read_word;
  logic        read_slot;
  logic [3:0]  read_query;
  logic        read_newset;
  logic        data_valid;
  logic [1:0]  data_word;
  logic        qload_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_word   <= 2'd0;
    end else if (load_start) begin
      read_active <= 1'b1;
      read_word   <= 2'd0;
    end else if (read_active) begin
      read_active <= read_word != 2'd3;
      read_word   <= read_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      read_slot   <= load_slot;
      read_query  <= load_query;
      read_newset <= load_newset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      load_done  <= 1'b0;
    end else begin
      data_valid <= read_active;
      load_done  <= data_valid && data_word == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    data_word <= read_word;
  end

  //---- Query buffer ----
  logic         buffer_ce;
  logic [5:0]   buffer_addr;
  logic [255:0] buffer_wdata;
  logic [255:0] buffer_rdata;

  assign buffer_ce    = write_active || read_active;
  assign buffer_addr  = write_active ? {query_count[3:0], write_word} : {read_query, read_word};
  assign buffer_wdata = {plane[2*write_word+1], plane[2*write_word]};

  vse_sram_64x256 u_query_buffer (
    .clk   (clk),
    .ce    (buffer_ce),
    .we    (write_active),
    .addr  (buffer_addr),
    .wdata (buffer_wdata),
    .rdata (buffer_rdata)
  );

  //---- Lane registers ----
  // The threshold is sampled with each word, so word 3, which commits the
  // slot, carries the latest table value.
  assign thr_read_query = read_query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qload_valid <= 1'b0;
    end else begin
      qload_valid <= data_valid;
    end
  end

  vse_clock_gate u_qload_gate (
    .clk     (clk),
    .enable  (data_valid),
    .scan_en (scan_en),
    .gclk    (qload_clock)
  );

  always_ff @(posedge qload_clock) begin
    qload_slot      <= read_slot;
    qload_word      <= data_word;
    qload_data      <= buffer_rdata;
    qload_query     <= read_query;
    qload_pos       <= pos_table[read_query];
    qload_thr       <= thr_read_value;
    qload_thr_valid <= thr_read_valid;
    qload_newset    <= read_newset;
  end

  //---- Checks ----
  a_buffer_port: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_active && read_active));

endmodule
