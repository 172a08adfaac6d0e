{
 "top": "xbar_top",
 "files": [
  "rtl/xbar_pkg.sv",
  "rtl/xbar_sync.sv",
  "rtl/xbar_clock_gate.sv",
  "rtl/xbar_xpbuf_mem.sv",
  "rtl/xbar_xpbuf.sv",
  "rtl/xbar_arbiter.sv",
  "rtl/xbar_ingress.sv",
  "rtl/xbar_egress.sv",
  "rtl/xbar_tile.sv",
  "rtl/xbar_rowbus_repeater.sv",
  "rtl/xbar_idle_ctrl.sv",
  "rtl/xbar_counters.sv",
  "rtl/xbar_axil_slave.sv",
  "rtl/xbar_regs.sv",
  "rtl/xbar_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "axil_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "xbar_tb",
  "files": [
   "tb/xbar_tb_pkg.sv",
   "tb/xbar_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=partial",
   "+test=idle",
   "+test=permutation",
   "+test=latency",
   "+test=backpressure",
   "+test=reset_core",
   "+test=reset_axil",
   "+test=gating",
   "+test=registers",
   "+test=contention"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/xbar_model.py",
 "macros": [
  "xbar_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/common.tcl",
  "sdc": [
   "constraints/xbar_top_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
