//==============================================================================
// vse_topk.sv
// Two sorted 16-entry lists and the threshold table
//==============================================================================

module vse_topk (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,

  // Score from the hub
  input  logic             score_valid,
  input  logic [1:0]       score_hit,
  input  logic [3:0]       score_query,
  input  logic [23:0]      score_value,
  input  logic [23:0]      score_id,

  // List binding
  input  logic             bind_valid,
  input  logic             bind_list,
  input  logic [3:0]       bind_query,
  output logic [1:0]       list_bound,
  output logic [1:0][3:0]  list_query,
  output logic [1:0]       list_changed,

  // Save and restore, entry = {valid, id, score}
  input  logic [1:0]       list_shift,
  input  logic [1:0]       list_clear,
  input  logic [48:0]      shift_entry,
  output logic [1:0][48:0] head_entry,

  // Threshold table
  input  logic             thr_clear,
  input  logic [3:0]       thr_clear_query,
  input  logic [3:0]       thr_read_query,
  output logic [23:0]      thr_read_value,
  output logic             thr_read_valid,

  // Threshold broadcast to the lanes
  output logic             thr_valid,
  output logic [3:0]       thr_query,
  output logic [23:0]      thr_value,

  output logic             insert_pulse
);

  function automatic logic [47:0] rank_key(input logic [23:0] score, input logic [23:0] id);
    rank_key = {~score[23], score[22:0], ~id};
  endfunction

  //---- Input register ----
  // Score and ID are held once per list, which halves the fanout of each bit
  // into the comparators and entry selects.
  logic             in_valid;
  logic [3:0]       in_query;
  logic [1:0][23:0] list_score;
  logic [1:0][23:0] list_id;
  logic [1:0]       in_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_query      <= score_query;
    in_hit        <= score_hit;
    list_score[0] <= score_value;
    list_score[1] <= score_value;
    list_id[0]    <= score_id;
    list_id[1]    <= score_id;
  end

  //---- Lists ----
  logic [1:0][15:0]       entry_valid;
  logic [1:0][15:0][23:0] entry_score;
  logic [1:0][15:0][23:0] entry_id;
  logic [1:0][15:0]       above;
  logic [1:0]             take;
  logic [1:0]             insert;
  logic [1:0][23:0]       new_last_score;

  for (genvar l = 0; l < 2; l++) begin : g_list

    // Rank against every entry in parallel
    for (genvar i = 0; i < 16; i++) begin : g_compare
      assign above[l][i] = !entry_valid[l][i] ||
                           rank_key(list_score[l], list_id[l]) > rank_key(entry_score[l][i], entry_id[l][i]);
    end

    // The list is sorted, so above[] is a thermometer from the insertion
    // point down and above[i] implies above[15]. Entry selects therefore use
    // above[] alone and leave the insertion test off the critical path.
    assign take[l]           = in_valid && in_hit[l];
    assign insert[l]         = take[l] && above[l][15];
    assign new_last_score[l] = above[l][14] ? entry_score[l][14] : list_score[l];
    assign head_entry[l]     = {entry_valid[l][0], entry_id[l][0], entry_score[l][0]};

    for (genvar i = 0; i < 16; i++) begin : g_entry
      logic        upper_valid;
      logic [23:0] upper_score;
      logic [23:0] upper_id;
      logic        lower_above;
      logic        lower_valid;
      logic [23:0] lower_score;
      logic [23:0] lower_id;

      // Shift source: the next entry, or the restore word at the tail
      if (i == 15) begin : g_tail
        assign upper_valid = shift_entry[48];
        assign upper_id    = shift_entry[47:24];
        assign upper_score = shift_entry[23:0];
      end else begin : g_body
        assign upper_valid = entry_valid[l][i+1];
        assign upper_id    = entry_id[l][i+1];
        assign upper_score = entry_score[l][i+1];
      end

      // Insertion source: the previous entry moves down one place
      if (i == 0) begin : g_head
        assign lower_above = 1'b0;
        assign lower_valid = 1'b0;
        assign lower_id    = 24'd0;
        assign lower_score = 24'd0;
      end else begin : g_rest
        assign lower_above = above[l][i-1];
        assign lower_valid = entry_valid[l][i-1];
        assign lower_id    = entry_id[l][i-1];
        assign lower_score = entry_score[l][i-1];
      end

      // A list never shifts while it takes a score, so the late insertion
      // selects sit last in front of the register and the shift comes first.
      logic        base_valid;
      logic [23:0] base_score;
      logic [23:0] base_id;
      logic        take_lower;
      logic        take_new;

      assign base_valid = list_shift[l] ? upper_valid : entry_valid[l][i];
      assign base_score = list_shift[l] ? upper_score : entry_score[l][i];
      assign base_id    = list_shift[l] ? upper_id    : entry_id[l][i];
      assign take_lower = take[l] && lower_above;
      assign take_new   = take[l] && above[l][i];

      always_ff @(posedge clk) begin
        entry_score[l][i] <= take_lower ? lower_score : take_new ? list_score[l] : base_score;
        entry_id[l][i]    <= take_lower ? lower_id    : take_new ? list_id[l]    : base_id;
      end

      always_ff @(posedge clk) begin
        if (!rst_n || restart || list_clear[l]) begin
          entry_valid[l][i] <= 1'b0;
        end else begin
          entry_valid[l][i] <= take_lower ? lower_valid : take_new || base_valid;
        end
      end
    end

    //---- Binding ----
    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        list_bound[l]   <= 1'b0;
        list_query[l]   <= 4'd0;
        list_changed[l] <= 1'b0;
      end else if (bind_valid && bind_list == 1'(l)) begin
        list_bound[l]   <= 1'b1;
        list_query[l]   <= bind_query;
        list_changed[l] <= 1'b0;
      end else if (insert[l]) begin
        list_changed[l] <= 1'b1;
      end
    end
  end

  //---- Threshold table ----
  // A list is full after an insertion exactly when its 15th entry was valid
  // before it, and the new 16th score is then the threshold.
  logic              thr_update;
  logic [23:0]       thr_next;
  logic [15:0][23:0] table_value;
  logic [15:0]       table_valid;

  assign thr_update = (insert[0] && entry_valid[0][14]) || (insert[1] && entry_valid[1][14]);
  assign thr_next   = in_hit[1] ? new_last_score[1] : new_last_score[0];

  for (genvar q = 0; q < 16; q++) begin : g_table
    always_ff @(posedge clk) begin
      if (thr_update && in_query == 4'(q)) begin
        table_value[q] <= thr_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        table_valid[q] <= 1'b0;
      end else if (thr_update && in_query == 4'(q)) begin
        table_valid[q] <= 1'b1;
      end else if (thr_clear && thr_clear_query == 4'(q)) begin
        table_valid[q] <= 1'b0;
      end
    end
  end

  assign thr_read_value = table_value[thr_read_query];
  assign thr_read_valid = table_valid[thr_read_query];

  //---- Broadcast ----
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thr_valid    <= 1'b0;
      insert_pulse <= 1'b0;
    end else begin
      thr_valid    <= thr_update;
      insert_pulse <= insert[0] || insert[1];
    end
  end

  always_ff @(posedge clk) begin
    if (thr_update) begin
      thr_query <= in_query;
      thr_value <= thr_next;
    end
  end

  //---- Checks ----
  a_one_insert: assert property (@(posedge clk) disable iff (!rst_n)
    !(insert[0] && insert[1]));

  a_score_has_list: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> in_hit == 2'b01 || in_hit == 2'b10);

  a_insert_bound_0: assert property (@(posedge clk) disable iff (!rst_n)
    insert[0] |-> list_bound[0] && list_query[0] == in_query);

  a_insert_bound_1: assert property (@(posedge clk) disable iff (!rst_n)
    insert[1] |-> list_bound[1] && list_query[1] == in_query);

  a_idle_list_moves: assert property (@(posedge clk) disable iff (!rst_n)
    ((list_shift | list_clear) & take) == 2'b00);

endmodule
