//==============================================================================
// vse_cluster_tb.sv
// Self-checking top-level testbench of the scan cluster
//==============================================================================

`timescale 1ns / 1ps

module vse_cluster_tb;

  import vse_bench_tests_pkg::*;

  vse_bench_in_if  pins_in ();
  vse_bench_out_if pins_out ();

  vse_cluster dut (
    .clk            (pins_in.clk),
    .rst_n          (pins_in.rst_n),
    .ring_clk       (pins_in.ring_clk),
    .ring_rst_n     (pins_in.ring_rst_n),
    .fill_tdata     (pins_in.fill_tdata),
    .fill_tvalid    (pins_in.fill_tvalid),
    .fill_tready    (pins_out.fill_tready),
    .fill_tlast     (pins_in.fill_tlast),
    .fill_tdest     (pins_in.fill_tdest),
    .fill_tuser     (pins_in.fill_tuser),
    .query_tdata    (pins_in.query_tdata),
    .query_tvalid   (pins_in.query_tvalid),
    .query_tready   (pins_out.query_tready),
    .query_tlast    (pins_in.query_tlast),
    .query_tuser    (pins_in.query_tuser),
    .result_tdata   (pins_out.result_tdata),
    .result_tvalid  (pins_out.result_tvalid),
    .result_tready  (pins_in.result_tready),
    .result_tlast   (pins_out.result_tlast),
    .ring_in_data   (pins_in.ring_in_data),
    .ring_in_valid  (pins_in.ring_in_valid),
    .ring_out_data  (pins_out.ring_out_data),
    .ring_out_valid (pins_out.ring_out_valid),
    .scan_en        (pins_in.scan_en),
    .scan_in        (pins_in.scan_in),
    .scan_out       (pins_out.scan_out)
  );

  //---- Clocks ----
  // The clocks toggle in module scope. Driven from a class task, they let the
  // simulator settle gated clocks after the edge, so gated registers took
  // their inputs' new values.
  real clk_half_ns;
  real ring_start_ns;
  int  clock_seed;

  initial begin
    clk_half_ns = 1.0;
    clock_seed  = 1;
    void'($value$plusargs("period_ns=%f", clk_half_ns));
    void'($value$plusargs("seed=%d", clock_seed));
    if (clk_half_ns <= 0.0)
      clk_half_ns = 1.0;
    clk_half_ns      = clk_half_ns / 2.0;
    ring_start_ns    = vse_bench_pkg::ring_offset_ns(clock_seed);
    pins_in.clk      = 1'b0;
    pins_in.ring_clk = 1'b0;
  end

  initial begin
    #0.001;
    forever begin
      #(clk_half_ns);
      pins_in.clk = ~pins_in.clk;
    end
  end

  initial begin
    #0.001;
    #(ring_start_ns);
    forever begin
      #(vse_bench_pkg::RING_HALF_NS);
      pins_in.ring_clk = ~pins_in.ring_clk;
    end
  end

  //---- Session ----
  bench session;

  initial begin
    session = new(pins_in, pins_out);
    session.run();
  end

endmodule
