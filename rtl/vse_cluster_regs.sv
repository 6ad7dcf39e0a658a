//==============================================================================
// vse_cluster_regs.sv
// Cluster register bank behind the ring node
//==============================================================================

module vse_cluster_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Ring node access
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_error,

  // Search state
  input  logic [1:0]  phase,
  input  logic [4:0]  query_count,
  input  logic        end_of_scan,
  input  logic        set_start,
  input  logic        insert_pulse,
  input  logic        search_start
);

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_STATUS  = 8'h01;
  localparam logic [7:0]  ADDR_SETS    = 8'h02;
  localparam logic [7:0]  ADDR_SCRATCH = 8'h03;
  localparam logic [7:0]  ADDR_INSERTS = 8'h04;
  localparam logic [15:0] BLOCK_ID     = 16'h5A01;

  //---- Counters ----
  // Counts of a search stay readable after its results until the first
  // query of the next batch is loaded.
  logic [15:0] sets_started;
  logic [15:0] inserts;
  logic [15:0] scratch;
  logic        set_seen;
  logic        insert_seen;
  logic        start_seen;

  // Events are registered first and counted a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_seen    <= 1'b0;
      insert_seen <= 1'b0;
      start_seen  <= 1'b0;
    end else begin
      set_seen    <= set_start;
      insert_seen <= insert_pulse;
      start_seen  <= search_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_seen) begin
      sets_started <= 16'd0;
      inserts      <= 16'd0;
    end else begin
      if (set_seen) begin
        sets_started <= sets_started + 16'd1;
      end
      if (insert_seen) begin
        inserts <= inserts + 16'd1;
      end
    end
  end

  //---- Scratch ----
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 16'd0;
    end else if (reg_valid && reg_write && reg_addr == ADDR_SCRATCH) begin
      scratch <= reg_wdata;
    end
  end

  //---- Read ----
  always_comb begin
    reg_error = 1'b0;
    case (reg_addr)
      ADDR_ID: begin
        reg_rdata = BLOCK_ID;
      end
      ADDR_STATUS: begin
        reg_rdata = {8'd0, end_of_scan, query_count, phase};
      end
      ADDR_SETS: begin
        reg_rdata = sets_started;
      end
      ADDR_SCRATCH: begin
        reg_rdata = scratch;
      end
      ADDR_INSERTS: begin
        reg_rdata = inserts;
      end
      default: begin
        reg_rdata = 16'd0;
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
