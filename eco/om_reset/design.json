{
 "top": "yapok_fe",
 "files": [
  "rtl/yapok_fe_pkg.sv",
  "rtl/fe_arb.sv",
  "rtl/fe_buf.sv",
  "rtl/fe_clkgate.sv",
  "rtl/fe_crc8.sv",
  "rtl/fe_qm.sv",
  "rtl/fe_rdctl.sv",
  "rtl/fe_regport.sv",
  "rtl/fe_regs.sv",
  "rtl/fe_rst_sync.sv",
  "rtl/fe_rx.sv",
  "rtl/fe_sram_64x256.sv",
  "rtl/fe_sync.sv",
  "rtl/fe_tx.sv",
  "rtl/fe_xbar.sv",
  "rtl/yapok_fe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "clk_reg",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "yapok_fe_tb",
  "files": [
   "build/base_bench/tb/yapok_fe_tb_pkg.sv",
   "build/base_bench/tb/yapok_fe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency +seed=1",
   "+test=idle_beats +seed=1",
   "+test=core_reset +seed=1",
   "+test=reg_reset +seed=1",
   "+test=link_enable +seed=1",
   "+test=protocol +seed=1",
   "+test=limits +seed=1",
   "+test=hot_flows +seed=1",
   "+test=queues +seed=1",
   "+test=registers +seed=1",
   "+test=trace +seed=1"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/yapok_fe_model.py",
 "macros": [
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/yapok_fe.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_slot_use_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
