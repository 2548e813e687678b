{
  "top": "ioca",
  "files": [
    "rtl/ioca_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/axi_ingress.sv",
    "rtl/beat_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/evict.sv",
    "rtl/fabric_link.sv",
    "rtl/lookup.sv",
    "rtl/mbist.sv",
    "rtl/merge.sv",
    "rtl/reset_sync.sv",
    "rtl/snoop.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_bist_check.sv",
    "rtl/sram_rf_64x64.sv",
    "rtl/sync_cell.sv",
    "rtl/tracker.sv",
    "rtl/ioca.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ioca_tb",
    "files": [
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram7_64x28.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/ioca_tb_pkg.sv",
      "tb/ioca_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=random +seed=80",
      "+test=random +seed=688",
      "+test=same_set",
      "+test=stride",
      "+test=late_grant",
      "+test=snoops",
      "+test=resets +mbist_fault_macro=5 +itom_off",
      "+test=mbist",
      "+test=directed"
    ]
  },
  "spec": null,
  "model": null,
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_merge_cycles_per_1000_lines", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
