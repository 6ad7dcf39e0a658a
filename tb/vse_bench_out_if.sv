//==============================================================================
// vse_bench_out_if.sv
// Cluster outputs as sampled by the testbench
//==============================================================================

`timescale 1ns / 1ps

interface vse_bench_out_if;

  logic         fill_tready;
  logic         query_tready;
  logic [63:0]  result_tdata;
  logic         result_tvalid;
  logic         result_tlast;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [39:0]  scan_out;

endinterface
