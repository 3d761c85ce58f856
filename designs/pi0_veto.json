{
  "top": "pi0_veto",
  "files": [
    "rtl/pi0_veto.sv",
    "rtl/cluster_feeder.sv",
    "rtl/config_port.sv",
    "rtl/sector_crossbar.sv",
    "rtl/list_buffer.sv",
    "rtl/window_sequencer.sv",
    "rtl/veto_collector.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/pair_tile.sv",
    "rtl/reg_file.sv",
    "rtl/pair_lane.sv",
    "rtl/pair_scheduler.sv",
    "rtl/veto_flags.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pi0_veto_tb",
    "files": ["tb/pi0_veto_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=short_windows +seed=2",
      "+test=one_sector +seed=3 +then=long_window",
      "+test=stalls +seed=4",
      "+test=config_traffic +seed=5",
      "+test=large_windows +seed=6",
      "+test=strips +seed=7",
      "+test=reset_tables +seed=8",
      "+test=reset_traffic +seed=9 +then=reset_last_pair",
      "+test=reset_random +seed=10",
      "+test=collinear +seed=11",
      "+test=overflow_order +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pi0_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "pair_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/pi0_veto.func.sdc"]},
  "goal": {"figure": "bench_window_period_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
