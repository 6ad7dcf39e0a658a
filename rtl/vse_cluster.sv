//==============================================================================
// vse_cluster.sv
// Scan cluster top with four lanes
//==============================================================================

module vse_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Fill stream
  input  logic [255:0] fill_tdata,
  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic         fill_tlast,
  input  logic [1:0]   fill_tdest,
  input  logic         fill_tuser,

  // Query stream
  input  logic [127:0] query_tdata,
  input  logic         query_tvalid,
  output logic         query_tready,
  input  logic         query_tlast,
  input  logic         query_tuser,

  // Result stream
  output logic [63:0]  result_tdata,
  output logic         result_tvalid,
  input  logic         result_tready,
  output logic         result_tlast,

  // Register ring
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // Scan
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  //---- Resets ----
  logic core_reset_n;
  logic ring_reset_n;

  vse_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  vse_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  // Both stream flags are implied by beat counts, and the three spare scan
  // inputs carry no chain in the RTL.
  logic unused_inputs;

  assign unused_inputs = fill_tlast ^ query_tlast ^ (^scan_in[39:37]);

  //---- Lane signals ----
  logic [3:0]       lane_fill_valid;
  logic             lane_fill_desc;
  logic [255:0]     lane_fill_data;
  logic [3:0]       lane_fill_free;

  logic             qload_valid;
  logic             qload_slot;
  logic [1:0]       qload_word;
  logic [255:0]     qload_data;
  logic [3:0]       qload_query;
  logic [13:0]      qload_pos;
  logic [23:0]      qload_thr;
  logic             qload_thr_valid;
  logic             qload_newset;

  logic             thr_valid;
  logic [3:0]       thr_query;
  logic [23:0]      thr_value;

  logic [3:0]       score_valid;
  logic [3:0]       score_marker;
  logic [3:0]       score_slot;
  logic [3:0][3:0]  score_query;
  logic [3:0][23:0] score_value;
  logic [3:0][23:0] score_id;
  logic [3:0]       score_credit;

  logic             restart;
  logic [3:0]       ctl_ready;
  logic [3:0]       ready_seen;
  logic             lanes_ready;

  logic [4:0][15:0] ring_hop_data;
  logic [4:0]       ring_hop_valid;
  logic [4:0]       ring_scan_link;

  //---- Lanes ----
  // Lane i takes cluster chains 9i to 9i+8 on clk. Chain 36 runs on ring_clk
  // through chain 9 of every lane in turn.
  assign ring_scan_link[0] = scan_in[36];
  assign scan_out[36]      = ring_scan_link[4];
  assign scan_out[39:37]   = 3'b000;

  vse_lane u_lane0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan_link[0], scan_in[8:0]}),
    .scan_out        ({ring_scan_link[1], scan_out[8:0]}),
    .fill_valid      (lane_fill_valid[0]),
    .fill_desc       (lane_fill_desc),
    .fill_data       (lane_fill_data),
    .fill_free       (lane_fill_free[0]),
    .qload_valid     (qload_valid),
    .qload_slot      (qload_slot),
    .qload_word      (qload_word),
    .qload_data      (qload_data),
    .qload_query     (qload_query),
    .qload_pos       (qload_pos),
    .qload_thr       (qload_thr),
    .qload_thr_valid (qload_thr_valid),
    .qload_newset    (qload_newset),
    .thr_valid       (thr_valid),
    .thr_query       (thr_query),
    .thr_value       (thr_value),
    .score_valid     (score_valid[0]),
    .score_marker    (score_marker[0]),
    .score_slot      (score_slot[0]),
    .score_query     (score_query[0]),
    .score_value     (score_value[0]),
    .score_id        (score_id[0]),
    .score_credit    (score_credit[0]),
    .ctl_restart     (restart),
    .ctl_ready       (ctl_ready[0]),
    .ring_in_data    (ring_hop_data[0]),
    .ring_in_valid   (ring_hop_valid[0]),
    .ring_out_data   (ring_hop_data[1]),
    .ring_out_valid  (ring_hop_valid[1])
  );

  vse_lane u_lane1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan_link[1], scan_in[17:9]}),
    .scan_out        ({ring_scan_link[2], scan_out[17:9]}),
    .fill_valid      (lane_fill_valid[1]),
    .fill_desc       (lane_fill_desc),
    .fill_data       (lane_fill_data),
    .fill_free       (lane_fill_free[1]),
    .qload_valid     (qload_valid),
    .qload_slot      (qload_slot),
    .qload_word      (qload_word),
    .qload_data      (qload_data),
    .qload_query     (qload_query),
    .qload_pos       (qload_pos),
    .qload_thr       (qload_thr),
    .qload_thr_valid (qload_thr_valid),
    .qload_newset    (qload_newset),
    .thr_valid       (thr_valid),
    .thr_query       (thr_query),
    .thr_value       (thr_value),
    .score_valid     (score_valid[1]),
    .score_marker    (score_marker[1]),
    .score_slot      (score_slot[1]),
    .score_query     (score_query[1]),
    .score_value     (score_value[1]),
    .score_id        (score_id[1]),
    .score_credit    (score_credit[1]),
    .ctl_restart     (restart),
    .ctl_ready       (ctl_ready[1]),
    .ring_in_data    (ring_hop_data[1]),
    .ring_in_valid   (ring_hop_valid[1]),
    .ring_out_data   (ring_hop_data[2]),
    .ring_out_valid  (ring_hop_valid[2])
  );

  vse_lane u_lane2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan_link[2], scan_in[26:18]}),
    .scan_out        ({ring_scan_link[3], scan_out[26:18]}),
    .fill_valid      (lane_fill_valid[2]),
    .fill_desc       (lane_fill_desc),
    .fill_data       (lane_fill_data),
    .fill_free       (lane_fill_free[2]),
    .qload_valid     (qload_valid),
    .qload_slot      (qload_slot),
    .qload_word      (qload_word),
    .qload_data      (qload_data),
    .qload_query     (qload_query),
    .qload_pos       (qload_pos),
    .qload_thr       (qload_thr),
    .qload_thr_valid (qload_thr_valid),
    .qload_newset    (qload_newset),
    .thr_valid       (thr_valid),
    .thr_query       (thr_query),
    .thr_value       (thr_value),
    .score_valid     (score_valid[2]),
    .score_marker    (score_marker[2]),
    .score_slot      (score_slot[2]),
    .score_query     (score_query[2]),
    .score_value     (score_value[2]),
    .score_id        (score_id[2]),
    .score_credit    (score_credit[2]),
    .ctl_restart     (restart),
    .ctl_ready       (ctl_ready[2]),
    .ring_in_data    (ring_hop_data[2]),
    .ring_in_valid   (ring_hop_valid[2]),
    .ring_out_data   (ring_hop_data[3]),
    .ring_out_valid  (ring_hop_valid[3])
  );

  vse_lane u_lane3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan_link[3], scan_in[35:27]}),
    .scan_out        ({ring_scan_link[4], scan_out[35:27]}),
    .fill_valid      (lane_fill_valid[3]),
    .fill_desc       (lane_fill_desc),
    .fill_data       (lane_fill_data),
    .fill_free       (lane_fill_free[3]),
    .qload_valid     (qload_valid),
    .qload_slot      (qload_slot),
    .qload_word      (qload_word),
    .qload_data      (qload_data),
    .qload_query     (qload_query),
    .qload_pos       (qload_pos),
    .qload_thr       (qload_thr),
    .qload_thr_valid (qload_thr_valid),
    .qload_newset    (qload_newset),
    .thr_valid       (thr_valid),
    .thr_query       (thr_query),
    .thr_value       (thr_value),
    .score_valid     (score_valid[3]),
    .score_marker    (score_marker[3]),
    .score_slot      (score_slot[3]),
    .score_query     (score_query[3]),
    .score_value     (score_value[3]),
    .score_id        (score_id[3]),
    .score_credit    (score_credit[3]),
    .ctl_restart     (restart),
    .ctl_ready       (ctl_ready[3]),
    .ring_in_data    (ring_hop_data[3]),
    .ring_in_valid   (ring_hop_valid[3]),
    .ring_out_data   (ring_hop_data[4]),
    .ring_out_valid  (ring_hop_valid[4])
  );

  //---- Lane readiness ----
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ready_seen  <= 4'b0000;
      lanes_ready <= 1'b0;
    end else begin
      ready_seen  <= ctl_ready;
      lanes_ready <= ready_seen == 4'b1111;
    end
  end

  //---- Register ring ----
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        reg_error;

  // Entry stage ahead of the cluster's node. Ring words are registered
  // before their header is decoded, because Verilator does not re-evaluate
  // logic that reads only pins driven through the testbench's interface.
  logic [15:0] ring_entry_data;
  logic        ring_entry_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_entry_valid <= 1'b0;
    end else begin
      ring_entry_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_entry_data <= ring_in_data;
  end

  vse_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .clk            (clk),
    .core_rst_n     (core_reset_n),
    .ring_in_data   (ring_entry_data),
    .ring_in_valid  (ring_entry_valid),
    .ring_out_data  (ring_hop_data[0]),
    .ring_out_valid (ring_hop_valid[0]),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // Exit stage after lane 3
  logic ring_exit_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_exit_valid <= 1'b0;
    end else begin
      ring_exit_valid <= ring_hop_valid[4];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_hop_data[4];
  end

  //---- Port gating ----
  // Each ready or valid output is forced low from the moment its reset pin
  // falls. The synchronizer output clears asynchronously, while the register
  // behind the port only resets at the next clock edge.
  logic query_ready;
  logic fill_ready;
  logic result_valid;

  assign query_tready   = query_ready & core_reset_n;
  assign fill_tready    = fill_ready & core_reset_n;
  assign result_tvalid  = result_valid & core_reset_n;
  assign ring_out_valid = ring_exit_valid & ring_reset_n;

  //---- Query loader ----
  logic        intake_enable;
  logic        batch_done;
  logic [4:0]  query_count;
  logic        query_loaded;
  logic [3:0]  query_loaded_index;
  logic        load_start;
  logic        load_slot;
  logic [3:0]  load_query;
  logic        load_newset;
  logic        load_done;
  logic [3:0]  thr_read_query;
  logic [23:0] thr_read_value;
  logic        thr_read_valid;

  vse_query_loader u_query_loader (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .query_tdata        (query_tdata),
    .query_tvalid       (query_tvalid),
    .query_tready       (query_ready),
    .query_tuser        (query_tuser),
    .intake_enable      (intake_enable),
    .restart            (restart),
    .batch_done         (batch_done),
    .query_count        (query_count),
    .query_loaded       (query_loaded),
    .query_loaded_index (query_loaded_index),
    .load_start         (load_start),
    .load_slot          (load_slot),
    .load_query         (load_query),
    .load_newset        (load_newset),
    .load_done          (load_done),
    .thr_read_query     (thr_read_query),
    .thr_read_value     (thr_read_value),
    .thr_read_valid     (thr_read_valid),
    .qload_valid        (qload_valid),
    .qload_slot         (qload_slot),
    .qload_word         (qload_word),
    .qload_data         (qload_data),
    .qload_query        (qload_query),
    .qload_pos          (qload_pos),
    .qload_thr          (qload_thr),
    .qload_thr_valid    (qload_thr_valid),
    .qload_newset       (qload_newset)
  );

  //---- Fill distributor ----
  logic set_ready;
  logic end_of_scan;
  logic scan_closed;

  vse_fill_distributor u_fill_distributor (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .fill_tdata      (fill_tdata),
    .fill_tvalid     (fill_tvalid),
    .fill_tready     (fill_ready),
    .fill_tdest      (fill_tdest),
    .fill_tuser      (fill_tuser),
    .lane_fill_valid (lane_fill_valid),
    .lane_fill_desc  (lane_fill_desc),
    .lane_fill_data  (lane_fill_data),
    .lane_fill_free  (lane_fill_free),
    .lanes_ready     (lanes_ready),
    .restart         (restart),
    .set_ready       (set_ready),
    .end_of_scan     (end_of_scan),
    .scan_closed     (scan_closed)
  );

  //---- Score hub ----
  logic             bind_valid;
  logic             bind_list;
  logic [3:0]       bind_query;
  logic [1:0]       list_bound;
  logic [1:0][3:0]  list_query;
  logic [1:0]       list_changed;
  logic [1:0]       list_shift;
  logic [1:0]       list_clear;
  logic [48:0]      shift_entry;
  logic [1:0][48:0] head_entry;
  logic             insert_pulse;
  logic             hub_valid;
  logic [1:0]       hub_hit;
  logic [3:0]       hub_query;
  logic [23:0]      hub_value;
  logic [23:0]      hub_id;
  logic [1:0]       pass_done;

  vse_score_hub u_score_hub (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .lane_valid  (score_valid),
    .lane_marker (score_marker),
    .lane_slot   (score_slot),
    .lane_query  (score_query),
    .lane_value  (score_value),
    .lane_id     (score_id),
    .lane_credit (score_credit),
    .list_bound  (list_bound),
    .list_query  (list_query),
    .score_valid (hub_valid),
    .score_hit   (hub_hit),
    .score_query (hub_query),
    .score_value (hub_value),
    .score_id    (hub_id),
    .pass_done   (pass_done)
  );

  //---- Top-k unit ----
  vse_topk u_topk (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .restart         (restart),
    .score_valid     (hub_valid),
    .score_hit       (hub_hit),
    .score_query     (hub_query),
    .score_value     (hub_value),
    .score_id        (hub_id),
    .bind_valid      (bind_valid),
    .bind_list       (bind_list),
    .bind_query      (bind_query),
    .list_bound      (list_bound),
    .list_query      (list_query),
    .list_changed    (list_changed),
    .list_shift      (list_shift),
    .list_clear      (list_clear),
    .shift_entry     (shift_entry),
    .head_entry      (head_entry),
    .thr_clear       (query_loaded),
    .thr_clear_query (query_loaded_index),
    .thr_read_query  (thr_read_query),
    .thr_read_value  (thr_read_value),
    .thr_read_valid  (thr_read_valid),
    .thr_valid       (thr_valid),
    .thr_query       (thr_query),
    .thr_value       (thr_value),
    .insert_pulse    (insert_pulse)
  );

  //---- Search control ----
  logic       prepare_start;
  logic       prepare_list;
  logic [3:0] prepare_query;
  logic       flush_start;
  logic       stream_start;
  logic       writer_done;
  logic       set_start;
  logic [1:0] phase;

  vse_search_control u_search_control (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .lanes_ready   (lanes_ready),
    .batch_done    (batch_done),
    .query_count   (query_count),
    .intake_enable (intake_enable),
    .load_start    (load_start),
    .load_slot     (load_slot),
    .load_query    (load_query),
    .load_newset   (load_newset),
    .load_done     (load_done),
    .set_ready     (set_ready),
    .end_of_scan   (end_of_scan),
    .scan_closed   (scan_closed),
    .pass_done     (pass_done),
    .list_bound    (list_bound),
    .list_query    (list_query),
    .prepare_start (prepare_start),
    .prepare_list  (prepare_list),
    .prepare_query (prepare_query),
    .flush_start   (flush_start),
    .stream_start  (stream_start),
    .writer_done   (writer_done),
    .restart       (restart),
    .set_start     (set_start),
    .phase         (phase)
  );

  //---- Result writer ----
  vse_result_writer u_result_writer (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .restart            (restart),
    .prepare_start      (prepare_start),
    .prepare_list       (prepare_list),
    .prepare_query      (prepare_query),
    .flush_start        (flush_start),
    .stream_start       (stream_start),
    .query_count        (query_count),
    .done               (writer_done),
    .query_loaded       (query_loaded),
    .query_loaded_index (query_loaded_index),
    .list_bound         (list_bound),
    .list_query         (list_query),
    .list_changed       (list_changed),
    .head_entry         (head_entry),
    .list_shift         (list_shift),
    .list_clear         (list_clear),
    .shift_entry        (shift_entry),
    .bind_valid         (bind_valid),
    .bind_list          (bind_list),
    .bind_query         (bind_query),
    .result_tdata       (result_tdata),
    .result_tvalid      (result_valid),
    .result_tready      (result_tready),
    .result_tlast       (result_tlast)
  );

  //---- Cluster registers ----
  logic search_start;

  assign search_start = query_loaded && query_loaded_index == 4'd0;

  vse_cluster_regs u_cluster_regs (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .phase        (phase),
    .query_count  (query_count),
    .end_of_scan  (end_of_scan),
    .set_start    (set_start),
    .insert_pulse (insert_pulse),
    .search_start (search_start)
  );

endmodule
