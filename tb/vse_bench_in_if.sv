//==============================================================================
// vse_bench_in_if.sv
// Cluster inputs as driven by the testbench
//==============================================================================

`timescale 1ns / 1ps

// Inputs and outputs sit in two interfaces. A design output that depends
// combinationally on an input of the same interface keeps Verilator's
// virtual-interface triggers from converging.
interface vse_bench_in_if;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [255:0] fill_tdata;
  logic         fill_tvalid;
  logic         fill_tlast;
  logic [1:0]   fill_tdest;
  logic         fill_tuser;
  logic [127:0] query_tdata;
  logic         query_tvalid;
  logic         query_tlast;
  logic         query_tuser;
  logic         result_tready;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic         scan_en;
  logic [39:0]  scan_in;

  // Core cycles since time 0, read by every agent at the same edge.
  longint       cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

endinterface
