{
  "top": "pge",
  "files": ["rtl/pge_pkg.sv", "rtl/clock_gate.sv", "rtl/macro_clock_gate.sv", "rtl/reset_sync.sv", "rtl/frame_bank_ram.sv", "rtl/tag_ram.sv", "rtl/queue_ram.sv", "rtl/port_input.sv", "rtl/lookup.sv", "rtl/tag_state.sv", "rtl/forward_crossbar.sv", "rtl/frame_bank.sv", "rtl/return_crossbar.sv", "rtl/port_output.sv", "rtl/replay_queue.sv", "rtl/miss_handler.sv", "rtl/link_receive.sv", "rtl/link_transmit.sv", "rtl/configuration.sv", "rtl/stall_control.sv", "rtl/pge.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "pge_tb", "files": ["tb/pge_bench_size.sv", "tb/pge_reference.sv", "tb/pge_board.sv", "tb/pge_clock_control.sv", "tb/pge_tb.sv"], "inc": [], "data": [], "seconds": 40, "plusargs": ["+test=workload", "+test=miss", "+test=conflict", "+test=config", "+test=reset", "+test=review,flags", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=random +seed=4", "+test=random +seed=5", "+test=random +seed=6"]},
  "spec": "doc/specification.rst",
  "model": "tb/pge_reference.sv",
  "macros": ["fakeram_256x64", "fakeram_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_hit_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
