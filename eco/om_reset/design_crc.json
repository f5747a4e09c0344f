{
 "top": "yapok_fe",
 "files": [
  "build/crc_pass/rtl/yapok_fe_pkg.sv",
  "build/crc_pass/rtl/fe_arb.sv",
  "build/crc_pass/rtl/fe_buf.sv",
  "build/crc_pass/rtl/fe_clkgate.sv",
  "build/crc_pass/rtl/fe_crc8.sv",
  "build/crc_pass/rtl/fe_qm.sv",
  "build/crc_pass/rtl/fe_rdctl.sv",
  "build/crc_pass/rtl/fe_regport.sv",
  "build/crc_pass/rtl/fe_regs.sv",
  "build/crc_pass/rtl/fe_revision.sv",
  "build/crc_pass/rtl/fe_rst_sync.sv",
  "build/crc_pass/rtl/fe_rx.sv",
  "build/crc_pass/rtl/fe_sram_64x256.sv",
  "build/crc_pass/rtl/fe_sync.sv",
  "build/crc_pass/rtl/fe_tx.sv",
  "build/crc_pass/rtl/fe_xbar.sv",
  "build/crc_pass/rtl/yapok_fe.sv"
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
   "build/crc_pass/tb/yapok_fe_tb_pkg.sv",
   "build/crc_pass/tb/yapok_fe_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/crc_pass/tests/cases"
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
   "+test=trace +seed=1 +cases=build/crc_pass/tests/cases"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/crc_pass/model/yapok_fe_model.py",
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
 },
 "defines": [
  "YAPOK_FE_CRC"
 ]
}
