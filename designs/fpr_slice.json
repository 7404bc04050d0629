{
  "top": "fpr_slice",
  "files": [
    "rtl/fpr_clock_gate.sv",
    "rtl/fpr_sram_2p128x64.sv",
    "rtl/fpr_sram_1p256x64.sv",
    "rtl/fpr_park_find_free.sv",
    "rtl/fpr_park_store.sv",
    "rtl/fpr_park_drain.sv",
    "rtl/fpr_slice_table.sv",
    "rtl/fpr_slice_lookup.sv",
    "rtl/fpr_slice_puq.sv",
    "rtl/fpr_slice_decide.sv",
    "rtl/fpr_slice_results.sv",
    "rtl/fpr_slice_credit.sv",
    "rtl/fpr_slice_sweep.sv",
    "rtl/fpr_slice_csr.sv",
    "rtl/fpr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fpr_tb",
    "files": [
      "sim/fakeram7_256x32.v",
      "rtl/fpr_sync.sv",
      "rtl/fpr_reset_sync.sv",
      "rtl/fpr_crc16.sv",
      "rtl/fpr_sram_1p256x32.sv",
      "rtl/fpr_ingress.sv",
      "rtl/fpr_crossbar.sv",
      "rtl/fpr_steer_xbar.sv",
      "rtl/fpr_return_xbar.sv",
      "rtl/fpr_egress.sv",
      "rtl/fpr_reg_port.sv",
      "rtl/fpr_reg_block.sv",
      "rtl/fpr_top.sv",
      "tb/fpr_ref_pkg.sv",
      "tb/fpr_stim_pkg.sv",
      "tb/fpr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=visibility",
      "+test=parking",
      "+test=aging",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=unfragmented",
      "+test=cases",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fpr_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fpr_slice/setup.tcl",
    "sdc": [
      "constraints/fpr_slice.func.sdc",
      "constraints/fpr_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gfps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
