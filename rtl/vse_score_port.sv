//==============================================================================
// vse_score_port.sv
// Score queue toward the hub with reservations
//==============================================================================

module vse_score_port #(
  parameter int READ_BANKS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // reservations
  input  logic [READ_BANKS-1:0]        reserve_request,
  output logic [READ_BANKS-1:0]        reserve_grant,
  input  logic [READ_BANKS-1:0]        release_entry,

  // finished lines
  input  logic [READ_BANKS-1:0]        write,
  input  logic [READ_BANKS-1:0]        write_slot,
  input  logic [READ_BANKS-1:0][3:0]   write_query,
  input  logic [READ_BANKS-1:0][23:0]  write_value,
  input  logic [READ_BANKS-1:0][23:0]  write_id,

  // end of pass
  input  logic                         marker_request,
  input  logic                         marker_slot,
  input  logic [3:0]                   marker_query,
  output logic                         marker_grant,

  // hub side
  input  logic                         credit,
  output logic                         out_valid,
  output logic                         out_marker,
  output logic                         out_slot,
  output logic [3:0]                   out_query,
  output logic [23:0]                  out_value,
  output logic [23:0]                  out_id
);

  localparam int DEPTH   = 16;
  localparam int SOURCES = READ_BANKS + 1;
  localparam int ENTRY   = 54;

  logic [4:0]               room_q;
  logic [4:0]               count_q;
  logic [3:0]               write_pointer_q;
  logic [3:0]               read_pointer_q;
  logic [2:0]               credits_q;

  logic [ENTRY-1:0]         entries [DEPTH];
  logic [SOURCES-1:0]       source_valid;
  logic [ENTRY-1:0]         source_data [SOURCES];
  logic [3:0]               source_offset [SOURCES];
  logic [1:0]               writes;
  logic [1:0]               grants;
  logic [1:0]               releases;
  logic                     send;

  //---- Reservations ----------------------------------------------------------

  // Room counts entries neither occupied nor reserved. The marker claims its
  // entry first, then the banks in order.
  always_comb begin
    logic [4:0] taken;

    marker_grant = marker_request & (room_q != 5'd0);
    taken        = {4'd0, marker_grant};
    for (int bank = 0; bank < READ_BANKS; bank++) begin
      reserve_grant[bank] = reserve_request[bank] & (room_q > taken);
      taken               = taken + {4'd0, reserve_grant[bank]};
    end
  end

  always_comb begin
    grants   = 2'd0;
    releases = 2'd0;
    for (int bank = 0; bank < READ_BANKS; bank++) begin
      grants   = grants + {1'b0, reserve_grant[bank]};
      releases = releases + {1'b0, release_entry[bank]};
    end
  end

  //---- Queue writes ----------------------------------------------------------

  always_comb begin
    logic [3:0] offset;

    offset = 4'd0;
    for (int bank = 0; bank < READ_BANKS; bank++) begin
      source_valid[bank]  = write[bank];
      source_data[bank]   = {1'b0, write_slot[bank], write_query[bank], write_value[bank], write_id[bank]};
      source_offset[bank] = offset;
      offset              = offset + {3'd0, write[bank]};
    end
    source_valid[READ_BANKS]  = marker_grant;
    source_data[READ_BANKS]   = {1'b1, marker_slot, marker_query, 48'd0};
    source_offset[READ_BANKS] = offset;
    writes                    = offset[1:0] + {1'b0, marker_grant};
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [SOURCES-1:0] select;
    logic [ENTRY-1:0]   data;
    logic [ENTRY-1:0]   entry_q;
    logic               gated_clk;

    always_comb begin
      data = '0;
      for (int source = 0; source < SOURCES; source++) begin
        select[source] = source_valid[source] & (write_pointer_q + source_offset[source] == 4'(index));
        data          |= source_data[source] & {ENTRY{select[source]}};
      end
    end

    vse_clock_gate u_gate (
      .clk     (clk),
      .enable  (|select),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= data;
    end

    assign entries[index] = entry_q;
  end

  //---- Send ------------------------------------------------------------------

  assign send = (count_q != 5'd0) & (credits_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q          <= 5'(DEPTH);
      count_q         <= 5'd0;
      write_pointer_q <= 4'd0;
      read_pointer_q  <= 4'd0;
      credits_q       <= 3'd4;
      out_valid       <= 1'b0;
      out_marker      <= 1'b0;
    end else begin
      room_q          <= room_q - {3'd0, grants} - {4'd0, marker_grant} + {3'd0, releases} + {4'd0, send};
      count_q         <= count_q + {3'd0, writes} - {4'd0, send};
      write_pointer_q <= write_pointer_q + {2'd0, writes};
      read_pointer_q  <= read_pointer_q + {3'd0, send};
      credits_q       <= credits_q - {2'd0, send} + {2'd0, credit};
      out_valid       <= send;
      if (send) begin
        out_marker    <= entries[read_pointer_q][ENTRY-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {out_slot, out_query, out_value, out_id} <= entries[read_pointer_q][ENTRY-2:0];
    end
  end

  //---- Assertions ------------------------------------------------------------

  // the queue is never written beyond its depth
  assert property (@(posedge clk) disable iff (!rst_n) {3'd0, writes} + count_q <= 5'(DEPTH));

endmodule
