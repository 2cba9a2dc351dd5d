{
  "top": "ope_tile",
  "files": [
    "build/eco/src/rtl/ope_fifo.sv",
    "build/eco/src/rtl/ope_clock_gate.sv",
    "build/eco/src/rtl/ope_link_stage.sv",
    "build/eco/src/rtl/ope_cmd_queue.sv",
    "build/eco/src/rtl/ope_load_unit.sv",
    "build/eco/src/rtl/ope_bank.sv",
    "build/eco/src/rtl/ope_bank_sched.sv",
    "build/eco/src/rtl/ope_operand_read.sv",
    "build/eco/src/rtl/ope_secded_enc.sv",
    "build/eco/src/rtl/ope_secded_dec.sv",
    "build/eco/src/rtl/ope_cmac.sv",
    "build/eco/src/rtl/ope_acc_rf.sv",
    "build/eco/src/rtl/ope_readout.sv",
    "build/eco/src/rtl/ope_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ope_cluster_tb",
    "files": [
      "build/eco/src/rtl/ope_axi_regs.sv",
      "build/eco/src/rtl/ope_desc_queue.sv",
      "build/eco/src/rtl/ope_dispatch.sv",
      "build/eco/src/rtl/ope_load_split.sv",
      "build/eco/src/rtl/ope_result_merge.sv",
      "build/eco/src/rtl/ope_cluster.sv",
      "build/eco/src/tb/ope_ref_pkg.sv",
      "build/eco/src/tb/ope_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=full_scale +seed=1",
      "+test=rounding +seed=2",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=errors +seed=1",
      "+test=errors +seed=2",
      "+test=links +seed=1",
      "+test=axi +seed=1",
      "+test=resets +seed=1",
      "+test=interleave +seed=1",
      "+test=workload +seed=1",
      "+test=alternating +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ope_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/ope_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
