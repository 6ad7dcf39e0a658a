//==============================================================================
// vse_fill_distributor.sv
// Fill beat routing, lane credits and end of scan
//==============================================================================

module vse_fill_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fill port
  input  logic [255:0] fill_tdata,
  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [1:0]   fill_tdest,
  input  logic         fill_tuser,

  // Lanes
  output logic [3:0]   lane_fill_valid,
  output logic         lane_fill_desc,
  output logic [255:0] lane_fill_data,
  input  logic [3:0]   lane_fill_free,

  // Search control
  input  logic         lanes_ready,
  input  logic         restart,
  output logic         set_ready,
  output logic         end_of_scan,
  output logic         scan_closed
);

  localparam logic [7:0] LAST_BEAT = 8'd255;

  //---- Lane state ----
  logic [3:0][1:0] credit;
  logic [3:0]      in_packet;
  logic [3:0]      set_done;
  logic [3:0][7:0] beat_count;
  logic [3:0]      last_beat;
  logic [3:0]      free_seen;
  logic [3:0]      desc_ok;

  for (genvar lane = 0; lane < 4; lane++) begin : g_desc_ok
    assign desc_ok[lane] = !in_packet[lane] && !set_done[lane] && credit[lane] != 2'd0;
  end

  //---- Input register ----
  // Every beat is registered before it is decoded, because the port leaves
  // too little of the cycle for the routing decision. fill_tready is a
  // register too, so the input register is only loaded when it will be free.
  logic         in_valid;
  logic [255:0] in_data;
  logic [1:0]   in_dest;
  logic [3:0]   in_lane;
  logic         in_user;
  logic         in_clock;
  logic         hold_valid;
  logic [3:0]   hold_lane;
  logic [75:0]  hold_fields;
  logic         hold_go;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      in_valid <= 1'b0;
    end else if (fill_tready) begin
      in_valid <= fill_tvalid;
    end else if (!hold_valid) begin
      in_valid <= 1'b0;
    end
  end

  vse_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (fill_tready),
    .scan_en (scan_en),
    .gclk    (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data <= fill_tdata;
    in_user <= fill_tuser;
    in_dest <= fill_tdest;
  end

  // The destination is decoded behind the register, as the ring words are.
  // A decode ahead of it leaves netlist logic that reads only testbench-driven
  // pins, and Verilator may evaluate such logic only at time 0.
  assign in_lane = 4'b0001 << in_dest;

  //---- Beat decode ----
  // A held descriptor goes first, and the registered beat waits behind it.
  logic in_turn;
  logic in_mark;
  logic in_desc_go;
  logic in_desc_wait;
  logic in_data_go;

  assign in_turn      = in_valid && !hold_valid;
  assign in_mark      = in_turn && in_user && in_data[255];
  assign in_desc_go   = in_turn && in_user && !in_data[255] && (in_lane & desc_ok) != 4'b0000;
  assign in_desc_wait = in_turn && in_user && !in_data[255] && (in_lane & desc_ok) == 4'b0000;
  assign in_data_go   = in_turn && !in_user && (in_lane & in_packet) != 4'b0000;

  //---- Held descriptor ----
  // A descriptor for a lane without a free memory pair waits here with only
  // its base and count fields, so the input register can take one more beat.
  assign hold_go = hold_valid && (hold_lane & desc_ok) != 4'b0000;

  always_ff @(posedge clk) begin
    if (in_desc_wait) begin
      hold_lane   <= in_lane;
      hold_fields <= {in_data[101:64], in_data[37:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      hold_valid <= !hold_go;
    end else begin
      hold_valid <= in_desc_wait;
    end
  end

  //---- Closing the last set ----
  // After the end-of-scan mark a lane with no packet of the open set gets a
  // lone descriptor with both line counts 0, which is its whole packet. A lane
  // cut off inside its packet gets zero data beats up to the 256th.
  logic       closing;
  logic [3:0] close_desc_lanes;
  logic       close_desc_go;
  logic       close_data_go;

  for (genvar lane = 0; lane < 4; lane++) begin : g_close
    assign close_desc_lanes[lane] = closing && desc_ok[lane];
  end

  assign close_desc_go = close_desc_lanes != 4'b0000;
  assign close_data_go = closing && !close_desc_go && in_packet != 4'b0000;

  //---- Beat selection ----
  logic [3:0] send_lanes;
  logic       send_desc;

  always_comb begin
    if (in_desc_go || in_data_go) begin
      send_lanes = in_lane;
    end else if (hold_go) begin
      send_lanes = hold_lane;
    end else if (close_desc_go) begin
      send_lanes = close_desc_lanes;
    end else if (close_data_go) begin
      send_lanes = in_packet;
    end else begin
      send_lanes = 4'b0000;
    end
  end

  assign send_desc = in_desc_go || hold_go || close_desc_go;

  //---- Lane registers ----
  logic         data_load;
  logic         data_clock;
  logic [255:0] data_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_fill_valid <= 4'b0000;
      lane_fill_desc  <= 1'b0;
    end else begin
      lane_fill_valid <= send_lanes;
      lane_fill_desc  <= send_desc;
    end
  end

  // Zero beats while closing, the held fields when a held descriptor goes
  always_comb begin
    if (hold_valid) begin
      data_next         = '0;
      data_next[101:64] = hold_fields[75:38];
      data_next[37:0]   = hold_fields[37:0];
    end else if (closing) begin
      data_next = '0;
    end else begin
      data_next = in_data;
    end
  end

  assign data_load = in_valid || hold_valid || closing;

  vse_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (data_load),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    lane_fill_data <= data_next;
  end

  //---- Packet tracking ----
  logic [3:0] desc_sent;
  logic [3:0] data_sent;
  logic [3:0] last_sent;
  logic [3:0] packet_end;
  logic       set_complete;

  for (genvar lane = 0; lane < 4; lane++) begin : g_packet
    assign desc_sent[lane]  = send_lanes[lane] && send_desc;
    assign data_sent[lane]  = send_lanes[lane] && !send_desc;
    assign last_sent[lane]  = data_sent[lane] && last_beat[lane];
    assign packet_end[lane] = last_sent[lane] || (desc_sent[lane] && closing);

    // The flag for the 256th beat is registered with the count
    always_ff @(posedge clk) begin
      if (desc_sent[lane]) begin
        beat_count[lane] <= 8'd0;
        last_beat[lane]  <= 1'b0;
      end else if (data_sent[lane]) begin
        beat_count[lane] <= beat_count[lane] + 8'd1;
        last_beat[lane]  <= beat_count[lane] == LAST_BEAT - 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        in_packet[lane] <= 1'b0;
      end else if (desc_sent[lane] && !closing) begin
        in_packet[lane] <= 1'b1;
      end else if (last_sent[lane]) begin
        in_packet[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || restart || set_complete) begin
        set_done[lane] <= 1'b0;
      end else if (packet_end[lane]) begin
        set_done[lane] <= 1'b1;
      end
    end

    // A lane starts with two free memory pairs
    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        credit[lane] <= 2'd2;
      end else if (free_seen[lane] && !desc_sent[lane]) begin
        credit[lane] <= credit[lane] + 2'd1;
      end else if (desc_sent[lane] && !free_seen[lane]) begin
        credit[lane] <= credit[lane] - 2'd1;
      end
    end

    a_desc_has_credit: assert property (@(posedge clk) disable iff (!rst_n)
      desc_sent[lane] |-> credit[lane] != 2'd0);

    a_credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
      credit[lane] <= 2'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_seen <= 4'b0000;
    end else begin
      free_seen <= lane_fill_free;
    end
  end

  assign set_complete = (set_done | packet_end) == 4'b1111;

  //---- Set and scan state ----
  // set_ready follows the set's last beat by four cycles, so the lanes have
  // written it before a pass of the new set can be committed.
  logic [3:0] set_delay;
  logic       eos_next;
  logic       hold_next;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      set_delay   <= 4'b0000;
      end_of_scan <= 1'b0;
      closing     <= 1'b0;
      scan_closed <= 1'b0;
    end else begin
      set_delay   <= {set_delay[2:0], set_complete};
      end_of_scan <= eos_next;
      scan_closed <= end_of_scan && !closing && set_delay == 4'b0000;
      if (in_mark && (in_packet != 4'b0000 || set_done != 4'b0000)) begin
        closing <= 1'b1;
      end else if (set_complete) begin
        closing <= 1'b0;
      end
    end
  end

  assign set_ready = set_delay[3];

  //---- Ready ----
  // The port is open in a cycle only if the input register will be free at
  // its end, that is, unless a descriptor is held and the register is full.
  // It closes behind the end-of-scan mark as soon as the mark is taken.
  logic port_mark;
  logic mark_seen;
  logic in_next;

  assign port_mark = fill_tready && fill_tvalid && fill_tuser && fill_tdata[255];
  assign mark_seen = end_of_scan || port_mark || (in_valid && in_user && in_data[255]);
  assign eos_next  = end_of_scan || in_mark;
  assign hold_next = hold_valid ? !hold_go : in_desc_wait;
  assign in_next   = fill_tready ? fill_tvalid : in_valid && hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_tready <= 1'b0;
    end else begin
      fill_tready <= lanes_ready && !restart && !mark_seen && !(hold_next && in_next);
    end
  end

endmodule
