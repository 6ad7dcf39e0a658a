//==============================================================================
// vse_lane.sv
// Scan lane with port registers and units
//==============================================================================

module vse_lane #(
  parameter int READ_BANKS = 2    // 1 or 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // scan
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  // fill
  input  logic         fill_valid,
  input  logic         fill_desc,
  input  logic [255:0] fill_data,
  output logic         fill_free,

  // query load
  input  logic         qload_valid,
  input  logic         qload_slot,
  input  logic [1:0]   qload_word,
  input  logic [255:0] qload_data,
  input  logic [3:0]   qload_query,
  input  logic [13:0]  qload_pos,
  input  logic [23:0]  qload_thr,
  input  logic         qload_thr_valid,
  input  logic         qload_newset,

  // threshold broadcast
  input  logic         thr_valid,
  input  logic [3:0]   thr_query,
  input  logic [23:0]  thr_value,

  // scores
  output logic         score_valid,
  output logic         score_marker,
  output logic         score_slot,
  output logic [3:0]   score_query,
  output logic [23:0]  score_value,
  output logic [23:0]  score_id,
  input  logic         score_credit,

  // control
  input  logic         ctl_restart,
  output logic         ctl_ready,

  // register ring
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid
);

  //---- Resets ----------------------------------------------------------------

  logic core_rst_n;
  logic ring_side_rst_n;

  vse_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  vse_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_side_rst_n)
  );

  // Chains are stitched in the netlist.
  assign scan_out = 10'd0;

  //---- Input registers -------------------------------------------------------

  logic         fill_valid_q;
  logic         fill_desc_q;
  logic [255:0] fill_data_q;
  logic         qload_valid_q;
  logic         qload_slot_q;
  logic [1:0]   qload_word_q;
  logic [255:0] qload_data_q;
  logic [3:0]   qload_query_q;
  logic [13:0]  qload_pos_q;
  logic [23:0]  qload_thr_q;
  logic         qload_thr_valid_q;
  logic         qload_newset_q;
  logic         thr_valid_q;
  logic [3:0]   thr_query_q;
  logic [23:0]  thr_value_q;
  logic         score_credit_q;
  logic         restart_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_valid_q   <= 1'b0;
      qload_valid_q  <= 1'b0;
      thr_valid_q    <= 1'b0;
      score_credit_q <= 1'b0;
      restart_q      <= 1'b0;
    end else begin
      fill_valid_q   <= fill_valid;
      qload_valid_q  <= qload_valid;
      thr_valid_q    <= thr_valid;
      score_credit_q <= score_credit;
      restart_q      <= ctl_restart;
    end
  end

  always_ff @(posedge clk) begin
    fill_desc_q       <= fill_desc;
    fill_data_q       <= fill_data;
    qload_slot_q      <= qload_slot;
    qload_word_q      <= qload_word;
    qload_data_q      <= qload_data;
    qload_query_q     <= qload_query;
    qload_pos_q       <= qload_pos;
    qload_thr_q       <= qload_thr;
    qload_thr_valid_q <= qload_thr_valid;
    qload_newset_q    <= qload_newset;
    thr_query_q       <= thr_query;
    thr_value_q       <= thr_value;
  end

  //---- Output registers ------------------------------------------------------

  logic pair_free;
  logic fill_free_q;
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_free_q <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      fill_free_q <= pair_free;
      ready_q     <= 1'b1;
    end
  end

  assign fill_free = fill_free_q;
  assign ctl_ready = ready_q;

  //---- Query store -----------------------------------------------------------

  logic [1023:0] query_slot0;
  logic [1023:0] query_slot1;
  logic [3:0]    number_slot0;
  logic [3:0]    number_slot1;
  logic [13:0]   positive_slot0;
  logic [13:0]   positive_slot1;
  logic [23:0]   threshold_slot0;
  logic [23:0]   threshold_slot1;
  logic [1:0]    threshold_valid;

  vse_query_store u_query_store (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .restart              (restart_q),
    .load_valid           (qload_valid_q),
    .load_slot            (qload_slot_q),
    .load_word            (qload_word_q),
    .load_data            (qload_data_q),
    .load_query           (qload_query_q),
    .load_positive        (qload_pos_q),
    .load_threshold       (qload_thr_q),
    .load_threshold_valid (qload_thr_valid_q),
    .broadcast_valid      (thr_valid_q),
    .broadcast_query      (thr_query_q),
    .broadcast_value      (thr_value_q),
    .query_slot0          (query_slot0),
    .query_slot1          (query_slot1),
    .number_slot0         (number_slot0),
    .number_slot1         (number_slot1),
    .positive_slot0       (positive_slot0),
    .positive_slot1       (positive_slot1),
    .threshold_slot0      (threshold_slot0),
    .threshold_slot1      (threshold_slot1),
    .threshold_valid      (threshold_valid)
  );

  //---- Fill writer -----------------------------------------------------------

  logic                         commit;
  logic                         commit_pair;
  logic [1:0]                   pair_in_use;
  logic [1:0]                   pair_held;
  logic [1:0]                   write_enable;
  logic [7:0]                   write_address;
  logic [READ_BANKS-1:0][23:0]  base_pair0;
  logic [READ_BANKS-1:0][23:0]  base_pair1;
  logic [READ_BANKS-1:0][5:0]   count_pair0;
  logic [READ_BANKS-1:0][5:0]   count_pair1;

  assign commit = qload_valid_q & (qload_word_q == 2'd3);

  vse_fill_writer #(
    .READ_BANKS (READ_BANKS)
  ) u_fill_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .restart       (restart_q),
    .fill_valid    (fill_valid_q),
    .fill_desc     (fill_desc_q),
    .fill_data     (fill_data_q),
    .write_enable  (write_enable),
    .write_address (write_address),
    .base_pair0    (base_pair0),
    .base_pair1    (base_pair1),
    .count_pair0   (count_pair0),
    .count_pair1   (count_pair1),
    .commit        (commit),
    .commit_newset (qload_newset_q),
    .commit_pair   (commit_pair),
    .pair_in_use   (pair_in_use),
    .pair_free     (pair_free)
  );

  //---- Scheduler -------------------------------------------------------------

  logic [READ_BANKS-1:0]        s0_issue;
  logic [READ_BANKS-1:0]        s0_pair;
  logic [READ_BANKS-1:0][4:0]   s0_line;
  logic [READ_BANKS-1:0][2:0]   s0_plane;
  logic [READ_BANKS-1:0]        s1_issue;
  logic [READ_BANKS-1:0]        s1_slot;
  logic [READ_BANKS-1:0]        s1_pair;
  logic [READ_BANKS-1:0][2:0]   s1_plane;
  logic [READ_BANKS-1:0][2:0]   s2_plane;
  logic [READ_BANKS-1:0][2:0]   s3_plane;
  logic [READ_BANKS-1:0]        s4_issue;
  logic [READ_BANKS-1:0]        s5_issue;
  logic [READ_BANKS-1:0]        s5_slot;
  logic [READ_BANKS-1:0]        s5_pair;
  logic [READ_BANKS-1:0][4:0]   s5_line;
  logic [READ_BANKS-1:0]        drop;
  logic [READ_BANKS-1:0][23:0]  score;
  logic [READ_BANKS-1:0][23:0]  vector_id;

  logic [READ_BANKS-1:0]        reserve_request;
  logic [READ_BANKS-1:0]        reserve_grant;
  logic [READ_BANKS-1:0]        score_write;
  logic [READ_BANKS-1:0]        score_release;
  logic [READ_BANKS-1:0]        write_slot;
  logic [READ_BANKS-1:0][3:0]   write_query;
  logic                         marker_request;
  logic                         marker_slot;
  logic [3:0]                   marker_query;
  logic                         marker_grant;

  logic [READ_BANKS-1:0]        finished_event;
  logic [READ_BANKS-1:0]        dropped_event;
  logic                         pass_event;

  vse_scheduler #(
    .READ_BANKS (READ_BANKS)
  ) u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .restart         (restart_q),
    .commit          (commit),
    .commit_slot     (qload_slot_q),
    .commit_newset   (qload_newset_q),
    .commit_pair     (commit_pair),
    .query_slot0     (number_slot0),
    .query_slot1     (number_slot1),
    .count_pair0     (count_pair0),
    .count_pair1     (count_pair1),
    .s0_issue        (s0_issue),
    .s0_pair         (s0_pair),
    .s0_line         (s0_line),
    .s0_plane        (s0_plane),
    .s1_issue        (s1_issue),
    .s1_slot         (s1_slot),
    .s1_pair         (s1_pair),
    .s1_plane        (s1_plane),
    .s2_plane        (s2_plane),
    .s3_plane        (s3_plane),
    .s4_issue        (s4_issue),
    .s5_issue        (s5_issue),
    .s5_slot         (s5_slot),
    .s5_pair         (s5_pair),
    .s5_line         (s5_line),
    .drop            (drop),
    .reserve_request (reserve_request),
    .reserve_grant   (reserve_grant),
    .score_write     (score_write),
    .score_release   (score_release),
    .score_slot      (write_slot),
    .score_query     (write_query),
    .marker_request  (marker_request),
    .marker_slot     (marker_slot),
    .marker_query    (marker_query),
    .marker_grant    (marker_grant),
    .pair_in_use     (pair_in_use),
    .pair_held       (pair_held),
    .finished_event  (finished_event),
    .dropped_event   (dropped_event),
    .pass_event      (pass_event)
  );

  //---- Banks -----------------------------------------------------------------

  for (genvar bank = 0; bank < READ_BANKS; bank++) begin : g_bank
    vse_bank u_bank (
      .clk             (clk),
      .write_enable    (write_enable),
      .write_address   (write_address),
      .write_data      (fill_data_q[128 * bank +: 128]),
      .s0_issue        (s0_issue[bank]),
      .s0_pair         (s0_pair[bank]),
      .s0_line         (s0_line[bank]),
      .s0_plane        (s0_plane[bank]),
      .s1_issue        (s1_issue[bank]),
      .s1_slot         (s1_slot[bank]),
      .s1_pair         (s1_pair[bank]),
      .s1_plane        (s1_plane[bank]),
      .s2_plane        (s2_plane[bank]),
      .s3_plane        (s3_plane[bank]),
      .s4_issue        (s4_issue[bank]),
      .s5_issue        (s5_issue[bank]),
      .s5_slot         (s5_slot[bank]),
      .s5_pair         (s5_pair[bank]),
      .s5_line         (s5_line[bank]),
      .query_slot0     (query_slot0),
      .query_slot1     (query_slot1),
      .positive_slot0  (positive_slot0),
      .positive_slot1  (positive_slot1),
      .threshold_slot0 (threshold_slot0),
      .threshold_slot1 (threshold_slot1),
      .threshold_valid (threshold_valid),
      .base_pair0      (base_pair0[bank]),
      .base_pair1      (base_pair1[bank]),
      .drop            (drop[bank]),
      .score           (score[bank]),
      .vector_id       (vector_id[bank])
    );
  end

  //---- Score port ------------------------------------------------------------

  vse_score_port #(
    .READ_BANKS (READ_BANKS)
  ) u_score_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reserve_request (reserve_request),
    .reserve_grant   (reserve_grant),
    .release_entry   (score_release),
    .write           (score_write),
    .write_slot      (write_slot),
    .write_query     (write_query),
    .write_value     (score),
    .write_id        (vector_id),
    .marker_request  (marker_request),
    .marker_slot     (marker_slot),
    .marker_query    (marker_query),
    .marker_grant    (marker_grant),
    .credit          (score_credit_q),
    .out_valid       (score_valid),
    .out_marker      (score_marker),
    .out_slot        (score_slot),
    .out_query       (score_query),
    .out_value       (score_value),
    .out_id          (score_id)
  );

  //---- Ring node and registers -----------------------------------------------

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        reg_error;

  vse_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  //---- Register bank ---------------------------------------------------------

  // Counters stay readable after a search and clear at the first commit of
  // the next one.
  logic search_open_q;
  logic counter_clear;

  always_ff @(posedge clk) begin
    if (!core_rst_n || restart_q) begin
      search_open_q <= 1'b0;
    end else if (commit) begin
      search_open_q <= 1'b1;
    end
  end

  assign counter_clear = commit & ~search_open_q;

  vse_lane_regs #(
    .READ_BANKS (READ_BANKS)
  ) u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clear          (counter_clear),
    .finished_event (finished_event),
    .dropped_event  (dropped_event),
    .pass_event     (pass_event),
    .spare_read6    (16'd0),
    .spare_read7    (16'd0),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  //---- Assertions ------------------------------------------------------------

  // a pair is never written while a context still reads it
  for (genvar pair = 0; pair < 2; pair++) begin : g_check
    assert property (@(posedge clk) disable iff (!core_rst_n) write_enable[pair] |-> !pair_held[pair]);
  end

endmodule
