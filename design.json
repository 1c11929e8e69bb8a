{
  "top": "fre",
  "files": [
    "rtl/fre_pkg.sv",
    "rtl/fre_sync.sv",
    "rtl/fre_reset_sync.sv",
    "rtl/fre_clock_gate.sv",
    "rtl/fre_clock_mux.sv",
    "rtl/fre_delay_line.sv",
    "rtl/fre_clocking.sv",
    "rtl/fre_sram.sv",
    "rtl/fre_port_in.sv",
    "rtl/fre_cmd_xbar.sv",
    "rtl/fre_conflict_queue.sv",
    "rtl/fre_record_update.sv",
    "rtl/fre_bank_pipe.sv",
    "rtl/fre_vrd_xbar.sv",
    "rtl/fre_port_out.sv",
    "rtl/fre_bist_bank.sv",
    "rtl/fre_bist_ctrl.sv",
    "rtl/fre_ring_node.sv",
    "rtl/fre_regs.sv",
    "rtl/fre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "fre_tb",
    "files": [
      "tb/fre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=collide +seed=3",
      "+test=backpressure +seed=4",
      "+test=reset +seed=5",
      "+test=reset +seed=6 +ring_period_ns=10.08",
      "+test=ring +seed=7 +ring_period_ns=9.93",
      "+test=bist +seed=3 +ring_period_ns=9.948",
      "+test=bist +seed=9 +sram_fault_bank=3 +sram_fault_row=17",
      "+test=bist +seed=10 +sram_fault_bank=6 +sram_fault_row=255 +ring_period_ns=10.05",
      "+test=random +seed=11",
      "+test=random +seed=12 +ring_period_ns=9.96"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fre_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/fre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
