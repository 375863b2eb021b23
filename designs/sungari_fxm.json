{
  "top": "sungari_fxm",
  "files": ["rtl/common/*.v", "rtl/partition/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "sensor_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "sensor_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sungari_fxm_tb",
    "files": ["tb/thermal_stimulus.sv", "tb/sungari_fxm_tb.sv"],
    "inc": ["tb", "tests/cases"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=spread", "+test=frames", "+test=switch", "+test=backpressure", "+test=errors",
                 "+test=overload", "+test=table", "+test=resets", "+test=sensor", "+test=cases", "+test=short"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fxm_model.py",
  "macros": ["fxm_partition", "fakeregfile_128x64", "fakeram_256x128", "thermal_sensor"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/sungari_fxm.func.sdc"]},
  "goal": {"figure": "bench_lookup_latency_cycles", "claimed": 8},
  "lineage": {"kind": "own", "documents": []}
}
