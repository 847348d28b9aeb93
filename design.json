{
  "top": "pwb",
  "files": [
    "rtl/pwb_pkg.sv",
    "rtl/pwb_sync.sv",
    "rtl/pwb_reset_sync.sv",
    "rtl/pwb_clock_gate.sv",
    "rtl/pwb_park_ram.sv",
    "rtl/pwb_pwc_tag_ram.sv",
    "rtl/pwb_pwc_entry_ram.sv",
    "rtl/pwb_intake.sv",
    "rtl/pwb_sorter.sv",
    "rtl/pwb_merge_table.sv",
    "rtl/pwb_park.sv",
    "rtl/pwb_release.sv",
    "rtl/pwb_walker.sv",
    "rtl/pwb_apb.sv",
    "rtl/pwb_counters.sv",
    "rtl/pwb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",     "period_ns": 1.176, "target_ns": 1.176},
    {"port": "apb_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pwb_tb",
    "files": ["tb/pwb_tb_pkg.sv", "tb/pwb_tb_l2.sv", "tb/pwb_tb_apb.sv", "tb/pwb_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/pwb_cases_memory.hex", "tests/cases/pwb_cases_beats.hex", "tests/cases/pwb_cases_expected.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=first_fault",
      "+test=backpressure",
      "+test=flush",
      "+test=capacity",
      "+test=l2",
      "+test=apb",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pwb_ref.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x34", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pwb_func.sdc"]},
  "goal": {"figure": "bench_intake_elements_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
