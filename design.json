{
  "top": "emei_rpt",
  "files": [
    "rtl/emei_rpt_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/line_buffer.sv",
    "rtl/tpl_frontend.sv",
    "rtl/window_bank.sv",
    "rtl/win_writer.sv",
    "rtl/warp_sampler.sv",
    "rtl/lin_lane.sv",
    "rtl/ne_array.sv",
    "rtl/solver_ucode_rom.sv",
    "rtl/solver.sv",
    "rtl/pass_ctrl.sv",
    "rtl/ring_node.sv",
    "rtl/res_out.sv",
    "rtl/emei_rpt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "emei_rpt_tb",
    "files": ["tb/emei_rpt_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=odd",
      "+test=drop",
      "+test=gate",
      "+test=commit",
      "+test=resize",
      "+test=markers",
      "+test=reset_compute",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/emei_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_kpixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
