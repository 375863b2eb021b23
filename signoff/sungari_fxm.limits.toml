kind = "block"
kit = "asap7"
cells = 34000

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# Register port clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Sensor sample clock
[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# West edge lanes
[[timing.port]]
name = "pcs_*"
modes = ["func"]
input_ns = [0.0, 0.355]

# East edge streams and metadata
[[timing.port]]
name = "stream*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "meta*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# North edge register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# North edge alarm
[[timing.port]]
name = "sensor_alarm"
modes = ["func"]
output_ns = [0.0, 5.0]

# Scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.thermal_sensor = 1.5

# Throughput and latency
[[goal]]
figure = "bench_lane_blocks_per_cycle"
min = 4.0

[[goal]]
figure = "bench_stream_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 10

# Outline
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.499
max = 1.501
