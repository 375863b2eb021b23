{
  "top": "fxm_partition",
  "files": ["rtl/common/*.v", "rtl/partition/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sungari_fxm_tb",
    "files": ["rtl/top/*.v", "tb/thermal_stimulus.sv", "tb/sungari_fxm_tb.sv"],
    "inc": ["tb", "tests/cases"],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": ["+test=workload", "+test=spread", "+test=frames", "+test=switch", "+test=backpressure", "+test=errors",
                 "+test=overload", "+test=table", "+test=resets", "+test=sensor", "+test=cases", "+test=short"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fxm_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/fxm_partition.func.sdc"]},
  "goal": {"figure": "bench_lane_blocks_per_cycle", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
