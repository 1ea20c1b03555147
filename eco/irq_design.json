{
  "top": "vdec",
  "files": [
    "build/irq/src/rtl/sync_2ff.sv",
    "build/irq/src/rtl/reset_sync.sv",
    "build/irq/src/rtl/sky130/clock_gate.sv",
    "build/irq/src/rtl/sky130/sram_512x32.sv",
    "build/irq/src/rtl/vdec_listener.sv",
    "build/irq/src/rtl/vdec_slice_buffer.sv",
    "build/irq/src/rtl/vdec_unpacker.sv",
    "build/irq/src/rtl/vdec_dequant.sv",
    "build/irq/src/rtl/vdec_coef_bank.sv",
    "build/irq/src/rtl/vdec_lift53.sv",
    "build/irq/src/rtl/vdec_idwt.sv",
    "build/irq/src/rtl/vdec_pacer.sv",
    "build/irq/src/rtl/vdec_regs.sv",
    "build/irq/src/rtl/vdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdec_tb",
    "files": [
      "build/irq/src/tb/vdec_tb_pkg.sv",
      "build/irq/src/tb/vdec_tb_monitor.sv",
      "build/irq/src/tb/vdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lost",
      "+test=reorder",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_events",
      "+test=timestamps",
      "+test=maxslice",
      "+test=stall",
      "+test=reconfig",
      "+test=restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vdec_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
