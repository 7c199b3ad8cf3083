{
  "top": "acamar_nat",
  "files": [
    "rtl/pipe_pkg.sv",
    "rtl/nat_pkg.sv",
    "rtl/header_pkg.sv",
    "rtl/age_tick.sv",
    "rtl/bind_pipe.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/distributor.sv",
    "rtl/ds_hold.sv",
    "rtl/ds_parse.sv",
    "rtl/ds_rebuild.sv",
    "rtl/ds_rob.sv",
    "rtl/frag_count.sv",
    "rtl/frag_plan.sv",
    "rtl/move_seq.sv",
    "rtl/pipe_clamp.sv",
    "rtl/pipe_count.sv",
    "rtl/pipe_pending.sv",
    "rtl/pipe_power.sv",
    "rtl/pipe_resolve.sv",
    "rtl/pipe_way.sv",
    "rtl/port_alloc.sv",
    "rtl/punt_mux.sv",
    "rtl/req_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/rev_map.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/thru_bus.sv",
    "rtl/us_hold.sv",
    "rtl/us_parse.sv",
    "rtl/us_rebuild.sv",
    "rtl/us_rob.sv",
    "rtl/acamar_nat.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ref_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ref_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "acamar_nat_tb",
    "files": ["tb/acamar_nat_ref_pkg.sv", "tb/acamar_nat_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=modes",
      "+test=resets",
      "+test=config,scarce",
      "+test=punts",
      "+test=pool",
      "+test=random +seed=1",
      "+test=moves",
      "+test=ownership",
      "+test=age,pwrloss",
      "+test=rate,burst +seed=23"
    ]
  },
  "spec": ["doc/plan.rst", "doc/interface.rst"],
  "model": "model/acamar_nat_model.py",
  "macros": ["bind_pipe", "fakeram_256x128", "fakeram7_256x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/acamar_nat.mk", "sdc": ["constraints/acamar_nat/func.sdc"]},
  "goal": {"figure": "bench_upstream_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
