//==============================================================================
// vse_scheduler.sv
// Line contexts, admission and pass sequencing
//==============================================================================

module vse_scheduler #(
  parameter int READ_BANKS = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               restart,

  // pass commit from the query load
  input  logic                               commit,
  input  logic                               commit_slot,
  input  logic                               commit_newset,
  output logic                               commit_pair,
  input  logic [3:0]                         query_slot0,
  input  logic [3:0]                         query_slot1,

  // line counts of the blocks in each pair
  input  logic [READ_BANKS-1:0][5:0]         count_pair0,
  input  logic [READ_BANKS-1:0][5:0]         count_pair1,

  // context fields by stage, toward the banks
  output logic [READ_BANKS-1:0]              s0_issue,
  output logic [READ_BANKS-1:0]              s0_pair,
  output logic [READ_BANKS-1:0][4:0]         s0_line,
  output logic [READ_BANKS-1:0][2:0]         s0_plane,
  output logic [READ_BANKS-1:0]              s1_issue,
  output logic [READ_BANKS-1:0]              s1_slot,
  output logic [READ_BANKS-1:0]              s1_pair,
  output logic [READ_BANKS-1:0][2:0]         s1_plane,
  output logic [READ_BANKS-1:0][2:0]         s2_plane,
  output logic [READ_BANKS-1:0][2:0]         s3_plane,
  output logic [READ_BANKS-1:0]              s4_issue,
  output logic [READ_BANKS-1:0]              s5_issue,
  output logic [READ_BANKS-1:0]              s5_slot,
  output logic [READ_BANKS-1:0]              s5_pair,
  output logic [READ_BANKS-1:0][4:0]         s5_line,
  input  logic [READ_BANKS-1:0]              drop,

  // score port
  output logic [READ_BANKS-1:0]              reserve_request,
  input  logic [READ_BANKS-1:0]              reserve_grant,
  output logic [READ_BANKS-1:0]              score_write,
  output logic [READ_BANKS-1:0]              score_release,
  output logic [READ_BANKS-1:0]              score_slot,
  output logic [READ_BANKS-1:0][3:0]         score_query,
  output logic                               marker_request,
  output logic                               marker_slot,
  output logic [3:0]                         marker_query,
  input  logic                               marker_grant,

  // memory pairs
  output logic [1:0]                         pair_in_use,
  output logic [1:0]                         pair_held,

  // event counts for the register bank
  output logic [READ_BANKS-1:0]              finished_event,
  output logic [READ_BANKS-1:0]              dropped_event,
  output logic                               pass_event
);

  localparam int STAGES = 7;

  //---- Pass state ------------------------------------------------------------

  logic [1:0]                        committed_q;
  logic [1:0]                        slot_pair_q;
  logic [1:0][READ_BANKS-1:0][5:0]   slot_count_q;
  logic                              last_pair_q;
  logic                              oldest_q;
  logic                              marker_ready_q;
  logic [3:0]                        slot_query [2];

  //---- Context ring views ----------------------------------------------------

  logic [READ_BANKS-1:0][STAGES-1:0] ring_valid;
  logic [READ_BANKS-1:0][STAGES-1:0] ring_slot;
  logic [READ_BANKS-1:0][STAGES-1:0] ring_pair;
  logic [READ_BANKS-1:0]             finished;
  logic [READ_BANKS-1:0]             dropped;
  logic [1:0]                        slot_busy;
  logic [READ_BANKS-1:0]             oldest_done;

  assign slot_query[0] = query_slot0;
  assign slot_query[1] = query_slot1;

  //---- Commit ----------------------------------------------------------------

  assign commit_pair = commit_newset ? ~last_pair_q : last_pair_q;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      last_pair_q <= 1'b1;
    end else if (commit && commit_newset) begin
      last_pair_q <= commit_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      slot_pair_q[commit_slot]  <= commit_pair;
      slot_count_q[commit_slot] <= commit_pair ? count_pair1 : count_pair0;
    end
  end

  //---- Banks -----------------------------------------------------------------

  for (genvar bank = 0; bank < READ_BANKS; bank++) begin : g_bank
    logic [STAGES-1:0]      valid_q;
    logic [STAGES-1:0]      issue_q;
    logic [STAGES-1:0]      slot_q;
    logic [STAGES-1:0]      pair_q;
    logic [STAGES-1:0][4:0] line_q;
    logic [STAGES-1:0][2:0] plane_q;
    logic [STAGES-1:0][3:0] query_q;

    logic                   admit_slot_q;
    logic [5:0]             admit_line_q;
    logic [1:0]             done_q;
    logic [5:0]             count;
    logic                   open;
    logic                   admit_ready;
    logic                   admit_empty;
    logic                   admit_last;
    logic                   admit;

    logic                   processed;
    logic                   free;
    logic [2:0]             next_plane;
    logic                   need_reserve;
    logic                   proceed;

    //---- Admission -----------------------------------------------------------

    assign count       = slot_count_q[admit_slot_q][bank];
    assign open        = committed_q[admit_slot_q] & ~done_q[admit_slot_q];
    assign admit_ready = open & (admit_line_q != count);
    assign admit_empty = open & (admit_line_q == count);
    assign admit_last  = admit & (admit_line_q + 6'd1 == count);

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        admit_slot_q <= 1'b0;
        admit_line_q <= 6'd0;
      end else if (admit_last || admit_empty) begin
        admit_slot_q <= ~admit_slot_q;
        admit_line_q <= 6'd0;
      end else if (admit) begin
        admit_line_q <= admit_line_q + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        done_q <= 2'b00;
      end else begin
        for (int slot = 0; slot < 2; slot++) begin
          if (marker_grant && marker_slot == 1'(slot)) begin
            done_q[slot] <= 1'b0;
          end else if ((admit_last || admit_empty) && admit_slot_q == 1'(slot)) begin
            done_q[slot] <= 1'b1;
          end
        end
      end
    end

    //---- Stage 6 update ------------------------------------------------------

    assign processed      = valid_q[6] & issue_q[6];
    assign dropped[bank]  = processed & drop[bank];
    assign finished[bank] = processed & ~drop[bank] & (plane_q[6] == 3'd0);
    assign free           = ~valid_q[6] | dropped[bank] | finished[bank];
    assign next_plane     = issue_q[6] ? plane_q[6] - 3'd1 : plane_q[6];

    // A line issues its last plane only against a reserved score entry, and
    // waits a whole round when none is left.
    assign need_reserve = ~free & (next_plane == 3'd0);
    assign proceed      = ~need_reserve | reserve_grant[bank];
    assign admit        = free & admit_ready;

    assign reserve_request[bank] = need_reserve;
    assign score_write[bank]     = finished[bank];
    assign score_release[bank]   = dropped[bank] & (plane_q[6] == 3'd0);
    assign score_slot[bank]      = slot_q[6];
    assign score_query[bank]     = query_q[6];

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        valid_q <= '0;
        issue_q <= '0;
      end else begin
        valid_q <= {valid_q[STAGES-2:0], ~free | admit};
        issue_q <= {issue_q[STAGES-2:0], (~free & proceed) | admit};
      end
    end

    always_ff @(posedge clk) begin
      slot_q[STAGES-1:1]  <= slot_q[STAGES-2:0];
      pair_q[STAGES-1:1]  <= pair_q[STAGES-2:0];
      line_q[STAGES-1:1]  <= line_q[STAGES-2:0];
      plane_q[STAGES-1:1] <= plane_q[STAGES-2:0];
      query_q[STAGES-1:1] <= query_q[STAGES-2:0];
      if (admit) begin
        slot_q[0]  <= admit_slot_q;
        pair_q[0]  <= slot_pair_q[admit_slot_q];
        line_q[0]  <= admit_line_q[4:0];
        plane_q[0] <= 3'd7;
        query_q[0] <= slot_query[admit_slot_q];
      end else begin
        slot_q[0]  <= slot_q[6];
        pair_q[0]  <= pair_q[6];
        line_q[0]  <= line_q[6];
        plane_q[0] <= next_plane;
        query_q[0] <= query_q[6];
      end
    end

    //---- Stage fields --------------------------------------------------------

    assign s0_issue[bank] = issue_q[0];
    assign s0_pair[bank]  = pair_q[0];
    assign s0_line[bank]  = line_q[0];
    assign s0_plane[bank] = plane_q[0];
    assign s1_issue[bank] = issue_q[1];
    assign s1_slot[bank]  = slot_q[1];
    assign s1_pair[bank]  = pair_q[1];
    assign s1_plane[bank] = plane_q[1];
    assign s2_plane[bank] = plane_q[2];
    assign s3_plane[bank] = plane_q[3];
    assign s4_issue[bank] = issue_q[4];
    assign s5_issue[bank] = issue_q[5];
    assign s5_slot[bank]  = slot_q[5];
    assign s5_pair[bank]  = pair_q[5];
    assign s5_line[bank]  = line_q[5];

    assign ring_valid[bank]  = valid_q;
    assign ring_slot[bank]   = slot_q;
    assign ring_pair[bank]   = pair_q;
    assign oldest_done[bank] = done_q[oldest_q];

    // every drop test reads the threshold of its own query
    assert property (@(posedge clk) disable iff (!rst_n)
      issue_q[5] |-> committed_q[slot_q[5]] && slot_query[slot_q[5]] == query_q[5]);
  end

  //---- Slot and pair occupancy -----------------------------------------------

  always_comb begin
    slot_busy = 2'b00;
    pair_held = 2'b00;
    for (int bank = 0; bank < READ_BANKS; bank++) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        slot_busy[ring_slot[bank][stage]] |= ring_valid[bank][stage];
        pair_held[ring_pair[bank][stage]] |= ring_valid[bank][stage];
      end
    end
  end

  assign pair_in_use[0] = (committed_q[0] & ~slot_pair_q[0]) | (committed_q[1] & ~slot_pair_q[1]);
  assign pair_in_use[1] = (committed_q[0] & slot_pair_q[0]) | (committed_q[1] & slot_pair_q[1]);

  //---- End of pass -----------------------------------------------------------

  // A pass ends when every bank has admitted its lines and no context of its
  // slot is left. Markers leave in pass order, oldest slot first.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      marker_ready_q <= 1'b0;
    end else begin
      marker_ready_q <= committed_q[oldest_q] & (&oldest_done) & ~slot_busy[oldest_q] & ~marker_grant;
    end
  end

  assign marker_request = marker_ready_q;
  assign marker_slot    = oldest_q;
  assign marker_query   = slot_query[oldest_q];

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      oldest_q    <= 1'b0;
      committed_q <= 2'b00;
    end else begin
      if (marker_grant) begin
        oldest_q <= ~oldest_q;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (commit && commit_slot == 1'(slot)) begin
          committed_q[slot] <= 1'b1;
        end else if (marker_grant && marker_slot == 1'(slot)) begin
          committed_q[slot] <= 1'b0;
        end
      end
    end
  end

  //---- Events ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_event <= '0;
      dropped_event  <= '0;
      pass_event     <= 1'b0;
    end else begin
      finished_event <= finished;
      dropped_event  <= dropped;
      pass_event     <= marker_grant;
    end
  end

endmodule
