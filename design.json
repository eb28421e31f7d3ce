{
  "top": "l2x_slice",
  "files": ["rtl/l2x_slice.v", "rtl/l2x_clock_gate.v", "rtl/l2x_reset_sync.v"],
  "inc": [],
  "clocks": [{"port": "clk_l2", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "l2x_slice_tb",
    "files": ["tb/l2x_ref_model.sv", "tb/l2x_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l2x_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/l2x_slice_func.sdc"]},
  "goal": {"figure": "bench_core_accepts_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["MemPool Flavors: Between Versatility and Specialization in a RISC-V Manycore Cluster"]}
}
