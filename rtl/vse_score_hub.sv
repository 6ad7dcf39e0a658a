//==============================================================================
// vse_score_hub.sv
// Lane score queues and arbitration into the top-k unit
//==============================================================================

module vse_score_hub (
  input  logic             clk,
  input  logic             rst_n,

  // Lane score ports
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_marker,
  input  logic [3:0]       lane_slot,
  input  logic [3:0][3:0]  lane_query,
  input  logic [3:0][23:0] lane_value,
  input  logic [3:0][23:0] lane_id,
  output logic [3:0]       lane_credit,

  // List bindings of the top-k unit
  input  logic [1:0]       list_bound,
  input  logic [1:0][3:0]  list_query,

  // Toward the top-k unit
  output logic             score_valid,
  output logic [1:0]       score_hit,
  output logic [3:0]       score_query,
  output logic [23:0]      score_value,
  output logic [23:0]      score_id,

  // Every lane's marker of the slot's pass has been taken
  output logic [1:0]       pass_done
);

  // Word = {list hit, marker, slot, query, value, id}
  localparam int WORD_BITS = 56;

  //---- Arrival registers ----
  logic [3:0]                arrival_valid;
  logic [3:0][53:0]          arrival_fields;
  logic [3:0][1:0]           arrival_hit;
  logic [3:0][WORD_BITS-1:0] arrival_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 4'b0000;
    end else begin
      arrival_valid <= lane_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_arrival
    always_ff @(posedge clk) begin
      arrival_fields[lane] <= {lane_marker[lane], lane_slot[lane], lane_query[lane], lane_value[lane], lane_id[lane]};
    end

    // The list of a score's query is looked up on arrival and travels with
    // the word. A binding never changes while its query has a pass running.
    assign arrival_hit[lane][0] = list_bound[0] && list_query[0] == arrival_fields[lane][51:48];
    assign arrival_hit[lane][1] = list_bound[1] && list_query[1] == arrival_fields[lane][51:48];
    assign arrival_word[lane]   = {arrival_hit[lane], arrival_fields[lane]};
  end

  //---- Queues ----
  logic [3:0][3:0][WORD_BITS-1:0] queue_word;
  logic [3:0][1:0]                queue_read;
  logic [3:0][1:0]                queue_write;
  logic [3:0][2:0]                queue_count;
  logic [3:0]                     head_valid;
  logic [3:0][WORD_BITS-1:0]      head_word;
  logic [3:0]                     grant;
  logic [3:0]                     push;
  logic [3:0]                     pop;

  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    logic queue_empty;

    // Every arriving word is written, and an empty queue also passes it
    // straight to the arbiter. A word taken that way is popped in the same
    // cycle, so the write enables never wait for the grant.
    assign queue_empty      = queue_count[lane] == 3'd0;
    assign head_valid[lane] = !queue_empty || arrival_valid[lane];
    assign head_word[lane]  = queue_empty ? arrival_word[lane] : queue_word[lane][queue_read[lane]];
    assign push[lane]       = arrival_valid[lane];
    assign pop[lane]        = grant[lane];

    always_ff @(posedge clk) begin
      if (push[lane]) begin
        queue_word[lane][queue_write[lane]] <= arrival_word[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_read[lane]  <= 2'd0;
        queue_write[lane] <= 2'd0;
        queue_count[lane] <= 3'd0;
      end else begin
        if (push[lane]) begin
          queue_write[lane] <= queue_write[lane] + 2'd1;
        end
        if (pop[lane]) begin
          queue_read[lane] <= queue_read[lane] + 2'd1;
        end
        if (push[lane] && !pop[lane]) begin
          queue_count[lane] <= queue_count[lane] + 3'd1;
        end else if (pop[lane] && !push[lane]) begin
          queue_count[lane] <= queue_count[lane] - 3'd1;
        end
      end
    end

    // The lane's four credits cover the arrival register and the queue
    a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(push[lane] && queue_count[lane] == 3'd4));
  end

  //---- Round-robin arbiter ----
  // The lane granted last has the lowest priority. With the last grant held
  // one-hot, each grant is a two-level sum of products.
  logic [3:0] last_grant;

  for (genvar lane = 0; lane < 4; lane++) begin : g_grant
    localparam int NEXT1 = (lane + 3) % 4;
    localparam int NEXT2 = (lane + 2) % 4;
    localparam int NEXT3 = (lane + 1) % 4;

    assign grant[lane] = head_valid[lane] &&
                         (last_grant[NEXT1] ||
                          (last_grant[NEXT2] && !head_valid[NEXT1]) ||
                          (last_grant[NEXT3] && !head_valid[NEXT1] && !head_valid[NEXT2]) ||
                          (last_grant[lane] && !head_valid[NEXT1] && !head_valid[NEXT2] && !head_valid[NEXT3]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 4'b1000;
    end else if (grant != 4'b0000) begin
      last_grant <= grant;
    end
  end

  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n)
    (grant & (grant - 4'd1)) == 4'b0000);

  //---- Granted word ----
  logic [WORD_BITS-1:0] granted_word;
  logic                 granted_marker;
  logic                 granted_slot;

  always_comb begin
    granted_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      granted_word = granted_word | (head_word[lane] & {WORD_BITS{grant[lane]}});
    end
  end

  assign granted_marker = granted_word[53];
  assign granted_slot   = granted_word[52];
  assign score_valid    = grant != 4'b0000 && !granted_marker;
  assign score_hit      = granted_word[55:54];
  assign score_query    = granted_word[51:48];
  assign score_value    = granted_word[47:24];
  assign score_id       = granted_word[23:0];

  // Every word taken returns its credit to the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= 4'b0000;
    end else begin
      lane_credit <= grant;
    end
  end

  //---- End-of-pass markers ----
  // A lane's marker follows its last score of the pass. Markers are counted
  // a cycle after they are taken, by which time that score is inserted.
  logic [1:0][1:0] marker_count;
  logic            marker_taken;
  logic            marker_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_taken <= 1'b0;
    end else begin
      marker_taken <= grant != 4'b0000 && granted_marker;
    end
  end

  always_ff @(posedge clk) begin
    marker_slot <= granted_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_count <= '0;
      pass_done    <= 2'b00;
    end else begin
      pass_done <= 2'b00;
      if (marker_taken) begin
        marker_count[marker_slot] <= marker_count[marker_slot] + 2'd1;
        if (marker_count[marker_slot] == 2'd3) begin
          pass_done[marker_slot] <= 1'b1;
        end
      end
    end
  end

endmodule
