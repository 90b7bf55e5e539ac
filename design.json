{
 "top": "passaic_ldm",
 "files": [
  "rtl/ldm_pkg.sv",
  "rtl/ldm_sync.sv",
  "rtl/ldm_rst_sync.sv",
  "rtl/ldm_clk_gate_clr.sv",
  "rtl/ldm_clk_or2.sv",
  "rtl/ldm_clk_mux2.sv",
  "rtl/ldm_clk_inv.sv",
  "rtl/ldm_clk_mux.sv",
  "rtl/ldm_sram_512x64.sv",
  "rtl/ldm_lane_geometry.sv",
  "rtl/ldm_region.sv",
  "rtl/ldm_softbuf.sv",
  "rtl/ldm_scheduler.sv",
  "rtl/ldm_depuncture.sv",
  "rtl/ldm_layer_store.sv",
  "rtl/ldm_sorter.sv",
  "rtl/ldm_demapper.sv",
  "rtl/ldm_channel.sv",
  "rtl/ldm_clk_entry.sv",
  "rtl/ldm_clk_seq.sv",
  "rtl/ldm_skid_fifo.sv",
  "rtl/ldm_allocator.sv",
  "rtl/ldm_cfg_dec.sv",
  "rtl/passaic_ldm.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "sys_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "smp_clk",
   "period_ns": 30.761,
   "target_ns": 30.761
  },
  {
   "port": "scan_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "ldm_tb",
  "files": [
   "tb/ldm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/*.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+case=workload",
   "+case=extreme",
   "+case=reconfig",
   "+case=clock",
   "+case=capture",
   "+case=resets +verilator+rand+reset+2 +verilator+seed+11 +seed=11",
   "+case=resets +verilator+rand+reset+2 +verilator+seed+12 +seed=12",
   "+case=traffic +seed=3",
   "+case=traffic +seed=4",
   "+case=skid",
   "+case=swaps"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/ldm_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "ldm_channel"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/passaic_ldm/config.mk",
  "sdc": [
   "constraints/passaic_ldm_full.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbol_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
