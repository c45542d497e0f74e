{
  "top": "cre",
  "files": [
    "rtl/cre_sync.v",
    "rtl/cre_reset_sync.v",
    "rtl/cre_clk_mux.v",
    "rtl/cre_scan_clk_mux.v",
    "rtl/cre_clk_gate.v",
    "rtl/cre_leaf_gate.v",
    "rtl/cre_gated_reg.v",
    "rtl/cre_bank_ram.v",
    "rtl/cre_meta_ram.v",
    "rtl/cre_regs.v",
    "rtl/cre_tag_alloc.v",
    "rtl/cre_meta_store.v",
    "rtl/cre_ingress.v",
    "rtl/cre_scoreboard.v",
    "rtl/cre_bank_array.v",
    "rtl/cre_stream_lists.v",
    "rtl/cre_release.v",
    "rtl/cre.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "lnk5_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lnk4_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "eng_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "cre_tb",
    "files": ["model/cre_ref.sv", "tb/cre_tb_pkg.sv", "tb/cre_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency1us +seed=2",
      "+test=onestream +seed=3",
      "+test=unaligned +seed=4",
      "+test=b2b +seed=5",
      "+test=errors +seed=6",
      "+test=resets +seed=7",
      "+test=regs +seed=8",
      "+test=idle +seed=9",
      "+test=rateswitch +seed=10",
      "+test=snapshot +seed=11",
      "+test=secondplace +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cre_ref.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cre_full.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
