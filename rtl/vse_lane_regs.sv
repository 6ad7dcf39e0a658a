//==============================================================================
// vse_lane_regs.sv
// Lane register bank behind the ring node
//==============================================================================

module vse_lane_regs #(
  parameter int READ_BANKS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // events
  input  logic [READ_BANKS-1:0] finished_event,
  input  logic [READ_BANKS-1:0] dropped_event,
  input  logic                  pass_event,

  // read-back of later registers
  input  logic [15:0]           spare_read6,
  input  logic [15:0]           spare_read7,

  // register access
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [15:0]           reg_wdata,
  output logic [15:0]           reg_rdata,
  output logic                  reg_error
);

  localparam logic [15:0] LANE_ID = 16'h5A10;

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_STATUS   = 8'h01;
  localparam logic [7:0] ADDR_FINISHED = 8'h02;
  localparam logic [7:0] ADDR_DROPPED  = 8'h03;
  localparam logic [7:0] ADDR_SCRATCH  = 8'h04;
  localparam logic [7:0] ADDR_SCRATCH2 = 8'h05;

  logic [7:0]  passes_q;
  logic [15:0] finished_q;
  logic [15:0] dropped_q;
  logic [15:0] scratch_q;
  logic [15:0] scratch2_q;
  logic [1:0]  finished_count;
  logic [1:0]  dropped_count;

  //---- Counters --------------------------------------------------------------

  always_comb begin
    finished_count = 2'd0;
    dropped_count  = 2'd0;
    for (int bank = 0; bank < READ_BANKS; bank++) begin
      finished_count = finished_count + {1'b0, finished_event[bank]};
      dropped_count  = dropped_count + {1'b0, dropped_event[bank]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      passes_q   <= 8'd0;
      finished_q <= 16'd0;
      dropped_q  <= 16'd0;
    end else begin
      passes_q   <= passes_q + {7'd0, pass_event};
      finished_q <= finished_q + {14'd0, finished_count};
      dropped_q  <= dropped_q + {14'd0, dropped_count};
    end
  end

  //---- Scratch registers -----------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q  <= 16'd0;
      scratch2_q <= 16'd0;
    end else if (reg_valid && reg_write) begin
      if (reg_addr == ADDR_SCRATCH) begin
        scratch_q <= reg_wdata;
      end
      if (reg_addr == ADDR_SCRATCH2) begin
        scratch2_q <= reg_wdata;
      end
    end
  end

  //---- Read ------------------------------------------------------------------

  // Addresses 0x06 and 0x07 are held for later revisions, which drive their
  // read-back inputs. This revision ties them to zero.
  always_comb begin
    reg_error = 1'b0;
    case (reg_addr)
      ADDR_ID:       reg_rdata = LANE_ID;
      ADDR_STATUS:   reg_rdata = {8'd0, passes_q};
      ADDR_FINISHED: reg_rdata = finished_q;
      ADDR_DROPPED:  reg_rdata = dropped_q;
      ADDR_SCRATCH:  reg_rdata = scratch_q;
      ADDR_SCRATCH2: reg_rdata = scratch2_q;
      8'h06:         reg_rdata = spare_read6;
      8'h07:         reg_rdata = spare_read7;
      default: begin
        reg_rdata = 16'd0;
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
