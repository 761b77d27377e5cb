{
  "top": "pti_top",
  "files": [
    "rtl/pti_clock_gate.sv",
    "rtl/pti_sync.sv",
    "rtl/pti_reset_sync.sv",
    "rtl/pti_sram_256x128.sv",
    "rtl/pti_sram_256x64.sv",
    "rtl/pti_ahb_slave.sv",
    "rtl/pti_bridge_fab.sv",
    "rtl/pti_bridge_pipe.sv",
    "rtl/pti_shadow.sv",
    "rtl/pti_inject_sched.sv",
    "rtl/pti_store_ctrl.sv",
    "rtl/pti_trace_slice.sv",
    "rtl/pti_inject_out.sv",
    "rtl/release_1_1/pti_capture_in.sv",
    "rtl/pti_check.sv",
    "rtl/release_1_1/pti_regs.sv",
    "rtl/release_1_1/pti_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pipe_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "pipe_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pti_tb",
    "files": [
      "tb/pti_tb_monitor.sv",
      "tb/pti_tb_ahb.sv",
      "tb/pti_tb_pipe.sv",
      "tb/pti_tb_shadow.sv",
      "tb/pti_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=linerate,latency",
      "+test=capture,masks",
      "+test=shadow",
      "+test=ahb",
      "+test=resets",
      "+test=sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=control,stageerr",
      "+test=bridge +fab_period_ns=0.4 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=bridge +fab_period_ns=0.909 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=rearm",
      "+test=earlyarm"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pti_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/pti_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_injection_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
