//==============================================================================
// vse_search_control.sv
// Search phases, pass order and list binding
//==============================================================================

module vse_search_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            lanes_ready,

  // Query loader
  input  logic            batch_done,
  input  logic [4:0]      query_count,
  output logic            intake_enable,
  output logic            load_start,
  output logic            load_slot,
  output logic [3:0]      load_query,
  output logic            load_newset,
  input  logic            load_done,

  // Fill distributor
  input  logic            set_ready,
  input  logic            end_of_scan,
  input  logic            scan_closed,

  // Hub
  input  logic [1:0]      pass_done,

  // Top-k lists
  input  logic [1:0]      list_bound,
  input  logic [1:0][3:0] list_query,

  // Result writer
  output logic            prepare_start,
  output logic            prepare_list,
  output logic [3:0]      prepare_query,
  output logic            flush_start,
  output logic            stream_start,
  input  logic            writer_done,

  output logic            restart,
  output logic            set_start,
  output logic [1:0]      phase
);

  typedef enum logic [2:0] {
    LOAD,
    NEXT,
    PREPARE,
    SLOT,
    FLUSH,
    STREAM,
    RESTART
  } search_state_t;

  search_state_t state;

  //---- Pass position ----
  // Pass p runs (set p / N, query p mod N) in slot p mod 2.
  logic       pass_slot;
  logic [3:0] pass_query;
  logic       pass_newset;
  logic       pass_list;
  logic [1:0] slot_busy;
  logic [1:0] slot_list;
  logic [2:0] sets_pending;
  logic [1:0] list_hit;
  logic       set_ok;
  logic       pass_ready;
  logic       search_over;
  logic       last_query;
  logic       pass_loaded;
  logic       list_ready;
  logic       slot_ready;

  assign pass_newset = pass_query == 4'd0;
  assign last_query  = {1'b0, pass_query} == query_count - 5'd1;
  assign list_hit[0] = list_bound[0] && list_query[0] == pass_query;
  assign list_hit[1] = list_bound[1] && list_query[1] == pass_query;
  assign set_ok      = !pass_newset || sets_pending != 3'd0;
  assign pass_ready  = !slot_busy[pass_slot] && set_ok && lanes_ready;
  assign search_over = pass_newset && sets_pending == 3'd0 && scan_closed && slot_busy == 2'b00;

  //---- State machine ----
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= LOAD;
      load_start    <= 1'b0;
      prepare_start <= 1'b0;
      flush_start   <= 1'b0;
      stream_start  <= 1'b0;
      restart       <= 1'b0;
    end else begin
      load_start    <= 1'b0;
      prepare_start <= 1'b0;
      flush_start   <= 1'b0;
      stream_start  <= 1'b0;
      restart       <= 1'b0;
      case (state)
        LOAD: begin
          if (batch_done) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          if (search_over) begin
            state       <= FLUSH;
            flush_start <= 1'b1;
          end else if (pass_ready && list_hit != 2'b00) begin
            state      <= SLOT;
            load_start <= 1'b1;
          end else if (pass_ready) begin
            state         <= PREPARE;
            prepare_start <= 1'b1;
            load_start    <= 1'b1;
          end
        end
        PREPARE: begin
          if ((list_ready || writer_done) && (slot_ready || load_done)) begin
            state <= NEXT;
          end
        end
        SLOT: begin
          if (load_done) begin
            state <= NEXT;
          end
        end
        FLUSH: begin
          if (writer_done) begin
            state        <= STREAM;
            stream_start <= 1'b1;
          end
        end
        STREAM: begin
          if (writer_done) begin
            state   <= RESTART;
            restart <= 1'b1;
          end
        end
        default: begin
          state <= LOAD;
        end
      endcase
    end
  end

  //---- Overlapped preparation ----
  // The lane slot is loaded while the result writer restores the list, and
  // the pass can start before its list is bound. Its first score leaves a
  // lane at least 56 cycles after the commit, well after a save and a
  // restore of 16 cycles each have bound the list.
  always_ff @(posedge clk) begin
    if (!rst_n || state != PREPARE) begin
      list_ready <= 1'b0;
      slot_ready <= 1'b0;
    end else begin
      if (writer_done) begin
        list_ready <= 1'b1;
      end
      if (load_done) begin
        slot_ready <= 1'b1;
      end
    end
  end

  assign pass_loaded = load_done && (state == SLOT || state == PREPARE);

  //---- Pass registers ----
  // A query already bound to a list keeps it. Otherwise the list that the
  // other slot used last is left alone and the remaining one is prepared.
  always_ff @(posedge clk) begin
    if (state == NEXT && pass_ready) begin
      if (list_hit != 2'b00) begin
        pass_list <= list_hit[1];
      end else begin
        pass_list <= !slot_list[!pass_slot];
      end
    end
  end

  assign prepare_list  = pass_list;
  assign prepare_query = pass_query;

  always_ff @(posedge clk) begin
    if (!rst_n || state == LOAD) begin
      pass_slot  <= 1'b0;
      pass_query <= 4'd0;
    end else if (pass_loaded) begin
      pass_slot  <= !pass_slot;
      pass_query <= last_query ? 4'd0 : pass_query + 4'd1;
    end
  end

  assign load_slot   = pass_slot;
  assign load_query  = pass_query;
  assign load_newset = pass_newset;

  //---- Slots ----
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      slot_busy <= 2'b00;
      slot_list <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (pass_done[s]) begin
          slot_busy[s] <= 1'b0;
        end
      end
      if (pass_loaded) begin
        slot_busy[pass_slot] <= 1'b1;
        slot_list[pass_slot] <= pass_list;
      end
    end
  end

  //---- Block sets ----
  assign set_start = pass_loaded && pass_newset;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      sets_pending <= 3'd0;
    end else if (set_ready && !set_start) begin
      sets_pending <= sets_pending + 3'd1;
    end else if (set_start && !set_ready) begin
      sets_pending <= sets_pending - 3'd1;
    end
  end

  //---- Phase ----
  always_comb begin
    case (state)
      LOAD: begin
        phase = 2'd0;
      end
      FLUSH, STREAM, RESTART: begin
        phase = 2'd3;
      end
      default: begin
        phase = end_of_scan ? 2'd2 : 2'd1;
      end
    endcase
  end

  assign intake_enable = state == LOAD;

  a_pass_done_busy: assert property (@(posedge clk) disable iff (!rst_n)
    (pass_done & ~slot_busy) == 2'b00);

  a_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    pass_loaded |-> !slot_busy[pass_slot]);

endmodule
