//==============================================================================
// vse_result_writer.sv
// List save and restore, result buffer and result port
//==============================================================================

module vse_result_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,

  // Commands from the search control
  input  logic             prepare_start,
  input  logic             prepare_list,
  input  logic [3:0]       prepare_query,
  input  logic             flush_start,
  input  logic             stream_start,
  input  logic [4:0]       query_count,
  output logic             done,

  // A loaded query has nothing saved yet
  input  logic             query_loaded,
  input  logic [3:0]       query_loaded_index,

  // Lists of the top-k unit
  input  logic [1:0]       list_bound,
  input  logic [1:0][3:0]  list_query,
  input  logic [1:0]       list_changed,
  input  logic [1:0][48:0] head_entry,
  output logic [1:0]       list_shift,
  output logic [1:0]       list_clear,
  output logic [48:0]      shift_entry,
  output logic             bind_valid,
  output logic             bind_list,
  output logic [3:0]       bind_query,

  // Result port
  output logic [63:0]      result_tdata,
  output logic             result_tvalid,
  input  logic             result_tready,
  output logic             result_tlast
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    SAVE,
    SAVED,
    RESTORE,
    RESTORED,
    BIND,
    STREAM
  } writer_state_t;

  writer_state_t state;
  logic          job_list;
  logic [3:0]    job_query;
  logic          job_flush;
  logic          job_restored;
  logic [3:0]    step;
  logic [15:0]   saved;

  //---- Save pipeline ----
  // Each cycle of SAVE shifts the list toward its head and takes the head
  // entry, which is written to the result buffer in the next cycle.
  logic          save_shift;
  logic          save_begin;
  logic          save_more;
  logic [3:0]    save_query;
  logic          save_write;
  logic [7:0]    save_addr;
  logic [48:0]   save_word;
  logic [48:0]   save_entry;

  assign save_shift = state == SAVE;
  assign save_begin = state == CHECK && list_bound[job_list] && list_changed[job_list];
  assign save_more  = state == SAVE && step != 4'd15;
  assign save_entry = head_entry[job_list];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_write <= 1'b0;
    end else begin
      save_write <= save_shift;
    end
  end

  // An empty entry is saved as zero, which is how the port shows it
  always_ff @(posedge clk) begin
    if (save_shift) begin
      save_addr <= {save_query, step};
      save_word <= {save_entry[48], save_entry[47:0] & {48{save_entry[48]}}};
    end
  end

  //---- Restore pipeline ----
  logic          restore_read;
  logic          restore_pending;
  logic [48:0]   restore_word;
  logic [63:0]   buffer_rdata;

  assign restore_read = state == RESTORE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_pending <= 1'b0;
    end else begin
      restore_pending <= restore_read;
    end
  end

  always_ff @(posedge clk) begin
    restore_word <= {buffer_rdata[52], buffer_rdata[47:0]};
  end

  assign shift_entry = restore_word;

  // The shift strobes fan out to every list entry, so they come straight
  // from flops that are set a cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_shift <= 2'b00;
    end else begin
      list_shift[0] <= (save_begin || save_more || restore_pending) && !job_list;
      list_shift[1] <= (save_begin || save_more || restore_pending) && job_list;
    end
  end

  //---- Stream ----
  logic          stream_issue;
  logic          stream_active;
  logic [3:0]    stream_query;
  logic [3:0]    stream_rank;
  logic          stream_read;
  logic          pipe_valid;
  logic          pipe_saved;
  logic [3:0]    pipe_query;
  logic [3:0]    pipe_rank;
  logic [2:0]    reserved;
  logic          stream_last;
  logic          stream_empty;

  assign stream_issue = state == STREAM && stream_active && reserved != 3'd4;
  assign stream_read  = stream_issue && saved[stream_query];
  assign stream_last  = stream_rank == 4'd15 && {1'b0, stream_query} == query_count - 5'd1;

  //---- State machine ----
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (prepare_start) begin
            state <= CHECK;
          end else if (flush_start) begin
            state <= CHECK;
          end else if (stream_start) begin
            state <= STREAM;
          end
        end
        CHECK: begin
          if (save_begin) begin
            state <= SAVE;
          end else begin
            state <= SAVED;
          end
        end
        SAVE: begin
          if (step == 4'd15) begin
            state <= SAVED;
          end
        end
        SAVED: begin
          if (save_write) begin
            state <= SAVED;
          end else if (job_flush && !job_list) begin
            state <= CHECK;
          end else if (job_flush) begin
            state <= IDLE;
            done  <= 1'b1;
          end else if (saved[job_query]) begin
            state <= RESTORE;
          end else begin
            state <= BIND;
          end
        end
        RESTORE: begin
          if (step == 4'd15) begin
            state <= RESTORED;
          end
        end
        RESTORED: begin
          if (!restore_pending && list_shift == 2'b00) begin
            state <= BIND;
          end
        end
        BIND: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        STREAM: begin
          if (stream_empty) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  //---- Job registers ----
  always_ff @(posedge clk) begin
    if (state == IDLE && prepare_start) begin
      job_list     <= prepare_list;
      job_query    <= prepare_query;
      job_flush    <= 1'b0;
      job_restored <= 1'b0;
    end else if (state == IDLE && flush_start) begin
      job_list  <= 1'b0;
      job_flush <= 1'b1;
    end else if (state == SAVED && !save_write && job_flush) begin
      job_list <= 1'b1;
    end else if (state == RESTORE) begin
      job_restored <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      save_query <= list_query[job_list];
    end
  end

  always_ff @(posedge clk) begin
    if (state == SAVE || state == RESTORE) begin
      step <= step + 4'd1;
    end else begin
      step <= 4'd0;
    end
  end

  //---- Binding ----
  // A list that was not restored starts empty.
  assign bind_valid = state == BIND;
  assign bind_list  = job_list;
  assign bind_query = job_query;

  always_comb begin
    list_clear = 2'b00;
    if (state == BIND && !job_restored) begin
      list_clear[job_list] = 1'b1;
    end
  end

  //---- Saved since loaded ----
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      saved <= 16'd0;
    end else begin
      if (query_loaded) begin
        saved[query_loaded_index] <= 1'b0;
      end
      if (state == SAVE && step == 4'd15) begin
        saved[save_query] <= 1'b1;
      end
    end
  end

  //---- Result buffer ----
  logic       buffer_ce;
  logic [7:0] buffer_addr;

  assign buffer_ce = save_write || restore_read || stream_read;

  always_comb begin
    if (save_write) begin
      buffer_addr = save_addr;
    end else if (restore_read) begin
      buffer_addr = {job_query, step};
    end else begin
      buffer_addr = {stream_query, stream_rank};
    end
  end

  // Rank, query and reserved bits of a saved word are written as zero
  logic unused_rdata;

  assign unused_rdata = ^{buffer_rdata[63:53], buffer_rdata[51:48]};

  vse_sram_256x64 u_result_buffer (
    .clk   (clk),
    .ce    (buffer_ce),
    .we    (save_write),
    .addr  (buffer_addr),
    .wdata ({11'd0, save_word[48], 4'd0, save_word[47:0]}),
    .rdata (buffer_rdata)
  );

  //---- Stream issue ----
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
    end else if (state == IDLE && stream_start) begin
      stream_active <= query_count != 5'd0;
    end else if (stream_issue && stream_last) begin
      stream_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && stream_start) begin
      stream_query <= 4'd0;
      stream_rank  <= 4'd0;
    end else if (stream_issue) begin
      stream_rank <= stream_rank + 4'd1;
      if (stream_rank == 4'd15) begin
        stream_query <= stream_query + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
    end else begin
      pipe_valid <= stream_issue;
    end
  end

  always_ff @(posedge clk) begin
    pipe_saved <= saved[stream_query];
    pipe_query <= stream_query;
    pipe_rank  <= stream_rank;
  end

  //---- Output queue ----
  // The port's ready is an input late in the cycle, so reads are issued
  // against a count of reserved places rather than against result_tready.
  logic [3:0][56:0] fifo_word;
  logic [1:0]       fifo_read;
  logic [1:0]       fifo_write;
  logic [2:0]       fifo_count;
  logic [56:0]      pipe_word;
  logic             out_load;

  always_comb begin
    pipe_word        = 57'd0;
    pipe_word[56:53] = pipe_rank;
    pipe_word[51:48] = pipe_query;
    if (pipe_saved) begin
      pipe_word[52]   = buffer_rdata[52];
      pipe_word[47:0] = buffer_rdata[47:0];
    end
  end

  assign out_load = (!result_tvalid || result_tready) && fifo_count != 3'd0;

  always_ff @(posedge clk) begin
    if (pipe_valid) begin
      fifo_word[fifo_write] <= pipe_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read  <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
      reserved   <= 3'd0;
    end else begin
      if (pipe_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (out_load) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (pipe_valid && !out_load) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (out_load && !pipe_valid) begin
        fifo_count <= fifo_count - 3'd1;
      end
      if (stream_issue && !out_load) begin
        reserved <= reserved + 3'd1;
      end else if (out_load && !stream_issue) begin
        reserved <= reserved - 3'd1;
      end
    end
  end

  assign stream_empty = !stream_active && reserved == 3'd0 && !result_tvalid;

  //---- Result port ----
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_tvalid <= 1'b0;
      result_tlast  <= 1'b0;
    end else if (out_load) begin
      result_tvalid <= 1'b1;
      result_tlast  <= fifo_word[fifo_read][56:53] == 4'd15;
    end else if (result_tready) begin
      result_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      result_tdata[56:0] <= fifo_word[fifo_read];
    end
  end

  assign result_tdata[63:57] = 7'd0;

  //---- Checks ----
  a_restore_saved: assert property (@(posedge clk) disable iff (!rst_n)
    restore_read |-> saved[job_query]);

  a_stream_saved: assert property (@(posedge clk) disable iff (!rst_n)
    stream_read |-> saved[stream_query]);

  a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(save_write && (restore_read || stream_read)));

  a_fifo_bound: assert property (@(posedge clk) disable iff (!rst_n)
    fifo_count <= reserved && reserved <= 3'd4);

endmodule
