//==============================================================================
// vse_ring_node.sv
// Register ring stage and its core register port
//==============================================================================

module vse_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [1:0] KIND_REPLY = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // Cycles from clearing a toggle to dropping the reset flag. Fifteen core
  // cycles span two 5.0 ns ring_clk periods plus the 1.0 ns crossing bound,
  // and two ring_clk cycles span the core's synchronizer several times over.
  localparam logic [1:0] RING_SETTLE = 2'd2;
  localparam logic [3:0] CORE_SETTLE = 4'd15;

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    HOLD,
    WAIT,
    SEND_HEADER,
    SEND_DATA
  } node_state_t;

  //---- Crossing signals ----
  logic        req_toggle;
  logic        ring_flag;
  logic        ring_ack;
  logic        rsp_toggle;
  logic        core_flag;
  logic        core_ack;
  logic        req_toggle_core;
  logic        ring_flag_core;
  logic        ring_ack_core;
  logic        rsp_toggle_ring;
  logic        core_flag_ring;
  logic        core_ack_ring;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [15:0] req_wdata;
  logic        rsp_error;
  logic [15:0] rsp_data;

  vse_sync #(
    .WIDTH (3)
  ) u_sync_to_core (
    .clk (clk),
    .d   ({req_toggle, ring_flag, ring_ack}),
    .q   ({req_toggle_core, ring_flag_core, ring_ack_core})
  );

  vse_sync #(
    .WIDTH (3)
  ) u_sync_to_ring (
    .clk (ring_clk),
    .d   ({rsp_toggle, core_flag, core_ack}),
    .q   ({rsp_toggle_ring, core_flag_ring, core_ack_ring})
  );

  //---- Reset handshake ----
  // A toggle change is ignored while the sender's reset flag, or the
  // receiver's acknowledgement of it, is up. Each side clears its own toggle
  // under that cover and keeps its flag up until the cleared value has settled.

  // Ring side
  logic       ring_pending;
  logic [1:0] ring_settle;
  logic       ring_raise;
  logic       ring_lower;
  logic       ring_flag_next;
  logic       ring_down;
  logic       core_down_seen;
  logic       ring_ready;

  assign ring_raise     = (ring_pending | !ring_rst_n) & !core_ack_ring;
  assign ring_lower     = ring_rst_n & core_ack_ring & (ring_settle == RING_SETTLE);
  assign ring_flag_next = ring_raise | (ring_flag & !ring_lower);

  always_ff @(posedge ring_clk) begin
    ring_flag    <= ring_flag_next;
    ring_pending <= (ring_pending | !ring_rst_n) & !ring_flag_next;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_flag && ring_rst_n && core_ack_ring) begin
      if (ring_settle != RING_SETTLE) begin
        ring_settle <= ring_settle + 2'd1;
      end
    end else begin
      ring_settle <= 2'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_ack <= ring_rst_n & core_flag_ring;
  end

  assign ring_down      = !ring_rst_n | ring_pending | ring_flag;
  assign core_down_seen = core_flag_ring | ring_ack;
  assign ring_ready     = !ring_down & !core_ack_ring;

  // Core side
  logic       core_pending;
  logic [3:0] core_settle;
  logic       core_raise;
  logic       core_lower;
  logic       core_flag_next;
  logic       core_down;
  logic       ring_down_seen;

  assign core_raise     = (core_pending | !core_rst_n) & !ring_ack_core;
  assign core_lower     = core_rst_n & ring_ack_core & (core_settle == CORE_SETTLE);
  assign core_flag_next = core_raise | (core_flag & !core_lower);

  always_ff @(posedge clk) begin
    core_flag    <= core_flag_next;
    core_pending <= (core_pending | !core_rst_n) & !core_flag_next;
  end

  always_ff @(posedge clk) begin
    if (core_flag && core_rst_n && ring_ack_core) begin
      if (core_settle != CORE_SETTLE) begin
        core_settle <= core_settle + 4'd1;
      end
    end else begin
      core_settle <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    core_ack <= core_rst_n & ring_flag_core;
  end

  assign core_down      = !core_rst_n | core_pending | core_flag;
  assign ring_down_seen = ring_flag_core | core_ack;

  //---- Ring word decode ----
  node_state_t state;
  logic        expect_data;
  logic        drop_data;
  logic        header_word;
  logic        data_word;
  logic [2:0]  hop;
  logic        for_node;
  logic        take;
  logic        pass_header;
  logic        pass_data;

  assign header_word = ring_in_valid & !expect_data;
  assign data_word   = ring_in_valid & expect_data;
  assign hop         = ring_in_data[13:11];
  assign for_node    = !ring_in_data[15] & (hop == 3'd0);
  assign take        = header_word & for_node & (state == IDLE);
  assign pass_header = header_word & !for_node & (state == IDLE);
  assign pass_data   = data_word & !drop_data & (state == IDLE);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
      drop_data   <= 1'b0;
    end else begin
      expect_data <= header_word;
      drop_data   <= header_word & !pass_header;
    end
  end

  //---- Request and reply sequence ----
  logic rsp_seen;
  logic reply_ready;
  logic reply_load;
  logic reply_error;
  logic reply_local;

  always_ff @(posedge ring_clk) begin
    rsp_seen <= rsp_toggle_ring;
  end

  assign reply_ready = rsp_toggle_ring != rsp_seen;
  assign reply_load  = (state == HOLD && core_down_seen) || (state == WAIT && (core_down_seen || reply_ready));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          if (data_word) begin
            state <= HOLD;
          end else begin
            state <= IDLE;
          end
        end
        HOLD: begin
          if (core_down_seen) begin
            state <= SEND_HEADER;
          end else if (ring_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_down_seen || reply_ready) begin
            state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          state <= SEND_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held request
  always_ff @(posedge ring_clk) begin
    if (take) begin
      req_write <= ring_in_data[14];
      req_addr  <= ring_in_data[7:0];
    end
    if (state == TAKE) begin
      req_wdata <= ring_in_data;
    end
  end

  // Request toggle
  always_ff @(posedge ring_clk) begin
    if (ring_flag && core_ack_ring) begin
      req_toggle <= 1'b0;
    end else if (state == HOLD && !core_down_seen && ring_ready) begin
      req_toggle <= !req_toggle;
    end
  end

  // Reply kind, sampled once the reply toggle has settled
  always_ff @(posedge ring_clk) begin
    if (reply_load) begin
      if (core_down_seen) begin
        reply_error <= 1'b1;
        reply_local <= 1'b1;
      end else begin
        reply_error <= rsp_error;
        reply_local <= 1'b0;
      end
    end
  end

  //---- Ring output ----
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass_header | pass_data | (state == SEND_HEADER) | (state == SEND_DATA);
    end
  end

  always_ff @(posedge ring_clk) begin
    case (state)
      SEND_HEADER: begin
        ring_out_data <= {reply_error ? KIND_ERROR : KIND_REPLY, 6'd0, req_addr};
      end
      SEND_DATA: begin
        if (!reply_local) begin
          ring_out_data <= rsp_data;
        end else if (req_write) begin
          ring_out_data <= req_wdata;
        end else begin
          ring_out_data <= 16'h0000;
        end
      end
      default: begin
        if (header_word && !ring_in_data[15]) begin
          ring_out_data <= {ring_in_data[15:14], hop - 3'd1, ring_in_data[10:0]};
        end else begin
          ring_out_data <= ring_in_data;
        end
      end
    endcase
  end

  //---- Core access ----
  logic req_seen;
  logic start;

  always_ff @(posedge clk) begin
    req_seen <= req_toggle_core;
  end

  assign start = (req_toggle_core != req_seen) & !core_down & !ring_down_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= start;
    end
  end

  // The held request reaches the register bank without a synchronizer. It is
  // loaded before its toggle leaves and kept until the reply has been sent.
  assign reg_write = req_write;
  assign reg_addr  = req_addr;
  assign reg_wdata = req_wdata;

  // Held reply
  always_ff @(posedge clk) begin
    if (reg_valid) begin
      rsp_error <= reg_error;
      rsp_data  <= req_write ? req_wdata : reg_rdata;
    end
  end

  // Reply toggle
  always_ff @(posedge clk) begin
    if (core_flag && ring_ack_core) begin
      rsp_toggle <= 1'b0;
    end else if (reg_valid && core_rst_n) begin
      rsp_toggle <= !rsp_toggle;
    end
  end

  //---- Checks ----
  property one_cycle_access;
    @(posedge clk) disable iff (!core_rst_n) reg_valid |=> !reg_valid;
  endproperty

  assert property (one_cycle_access);

endmodule
