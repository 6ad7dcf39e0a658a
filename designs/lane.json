{
  "top": "vse_lane",
  "files": [
    "rtl/vse_sync.sv",
    "rtl/vse_reset_sync.sv",
    "rtl/vse_clock_gate.sv",
    "rtl/vse_sram_256x128.sv",
    "rtl/vse_ring_node.sv",
    "rtl/vse_plane_product.sv",
    "rtl/vse_bank.sv",
    "rtl/vse_scheduler.sv",
    "rtl/vse_query_store.sv",
    "rtl/vse_fill_writer.sv",
    "rtl/vse_score_port.sv",
    "rtl/vse_lane_regs.sv",
    "rtl/vse_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vse_cluster_tb",
    "files": [
      "rtl/vse_sram_64x256.sv",
      "rtl/vse_sram_256x64.sv",
      "rtl/vse_search_control.sv",
      "rtl/vse_query_loader.sv",
      "rtl/vse_topk.sv",
      "rtl/vse_score_hub.sv",
      "rtl/vse_fill_distributor.sv",
      "rtl/vse_result_writer.sv",
      "rtl/vse_cluster_regs.sv",
      "rtl/vse_cluster.sv",
      "tb/vse_bench_in_if.sv",
      "tb/vse_bench_out_if.sv",
      "tb/vse_bench_pkg.sv",
      "tb/vse_bench_tests_pkg.sv",
      "tb/vse_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=drop",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=burst",
      "+test=short",
      "+test=scales",
      "+test=onequery",
      "+test=fillorder",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Quark: An Integer RISC-V Vector Processor for Sub-Byte Quantized DNN Inference"
    ]
  }
}
