include = ["signoff/sungari_fxm.limits.toml", "signoff/sungari_fxm.sources.toml"]
design = "designs/sungari_fxm.json"
patience = 6

[files]
synth = "build/sungari_fxm/1_synth.v"
odb = "build/sungari_fxm/7_final.odb"
gds = "build/sungari_fxm/7_final.gds"

# Outputs that hold a constant by design
[[allow]]
what = "constant_output"
names = ["stream0_group[0]", "stream1_group[0]", "meta0_group[0]", "meta1_group[0]"]
reason = "Stream 0 carries partitions 0 and 2 and stream 1 partitions 1 and 3, and the group fields give the partition number, so bit 0 is 0 on stream 0 and 1 on stream 1 (interface, Top ports); the metadata groups equal the start beat's group (interface, Lookup and metadata)"

# Clock domain crossings
# The specification sets two crossings and a reset for each domain (Clocks, resets and modes; Register
# port and configuration engine, Sensor).
[[crossing]]
scheme = "other"
from = ["request_data[*]_reg", "sensor_held_word[*]_reg"]
to = ["scan_out*"]
modes = ["func"]
reason = "These flops end the scan chains of reg_clk and sensor_clk, as the placement stage stitches them (reports/scan_chains.txt); scan_out is defined only in shift, and func cuts its setup check (interface, Top ports)"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_engine.u_request_sync.data_in[0]_reg", "engine_ack_reg", "engine_busy_reg", "u_sensor_capture.u_toggle_sync.data_in[0]_reg"]
reason = "The register request level crosses to clk, its acknowledge and busy levels back to reg_clk, and the sensor's toggle to clk, each through a synchronizer wrapper (specification, Register port and configuration engine; Sensor)"

[[crossing]]
scheme = "qualified"
from = ["request_address[*]_reg", "request_data[*]_reg", "request_write_reg"]
reason = "The request word is held while the request level is raised, and the engine copies it two core edges after its synchronizer can first see the level (specification, Register port and configuration engine)"

[[crossing]]
scheme = "qualified"
from = ["engine_rdata[*]_reg"]
reason = "The read data is stable while the acknowledge level is high, and the front end takes it once the synchronized acknowledge is seen (specification, Register port and configuration engine)"

[[crossing]]
scheme = "qualified"
from = ["sensor_held_word[*]_reg"]
reason = "The held sensor word stays stable for 160 ns after its toggle flips, and the core captures it once the synchronized toggle changes (specification, Sensor)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "sensor_rst_n"]
reason = "Each domain's reset port enters a two-flop reset synchronizer of its domain (specification, Clocks, resets and modes)"

[[mode]]
name = "func"
sdc = ["constraints/sungari_fxm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sungari_fxm.shift.sdc"]

[[macro]]
name = "fxm_partition"
lef = "build/fxm_partition/views/fxm_partition.lef"
gds = "build/fxm_partition/7_final.gds"
lib = { slow = "build/fxm_partition/views/fxm_partition_ss.lib", fast = "build/fxm_partition/views/fxm_partition_ff.lib", typical = "build/fxm_partition/views/fxm_partition_tt.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["models/thermal_sensor.sv"]

# Scan chain ends in the functional mode
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it"
