{
  "top": "pge",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "pge_tb", "files": [], "inc": [], "data": [], "seconds": 40, "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "tb/pge_reference.sv",
  "macros": ["fakeram_256x64", "fakeram_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_hit_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
