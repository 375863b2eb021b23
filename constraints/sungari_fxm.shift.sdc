# Top scan shift mode
source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Select the scan path and open every clock gate, which is what shift means.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Constant partition output
# At 16 clients the partition drives beat_client[4] from a tie cell, so its timing view has no arc
# for that pin. The constant is stated here, which is what flat timing sees, so that the merge
# registers behind it are not left unconstrained.
set_case_analysis 0 [get_pins {u_partition*/beat_client[4]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
# The table memory Liberty is one typical view, and the sensor's three views carry the same figures,
# so both get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */thermal_sensor}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */thermal_sensor}]

set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]
set sensor [at_mean_arrival sensor_clk]

# Core clock ports
# The partition chains and ten top chains (scan bits 0 to 73) shift on clk, and in test mode the
# reset ports drive the resets directly.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 74} {incr bit} {
    lappend core_scan_in scan_in\[$bit\]
    lappend core_scan_out scan_out\[$bit\]
}
set core_inputs [get_ports [concat {pcs_block[*] pcs_valid[*] pcs_slot[*] stream*_ready meta*_ready rst_n} $core_scan_in]]
set core_outputs [get_ports [concat {stream*_valid stream*_data[*] stream*_start stream*_end stream*_bytes[*] stream*_group[*] stream*_client[*] stream*_error meta*_valid meta*_subif[*] meta*_hit meta*_group[*] meta*_client[*]} $core_scan_out]]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register port clock ports
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[74]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[74]}]
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 4000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# Sensor clock ports
set sensor_inputs [get_ports {sensor_rst_n scan_in[75]}]
set sensor_outputs [get_ports {sensor_alarm scan_out[75]}]
set_input_delay {*}$sensor -max 4000 $sensor_inputs
set_input_delay {*}$sensor -min 0 $sensor_inputs
set_output_delay {*}$sensor -max 4000 $sensor_outputs
set_output_delay {*}$sensor -min 0 $sensor_outputs

# Clock domain crossings
# The functional crossings stay in place during shift. Keep their one-period bound and drop the hold
# check between unrelated clocks, as in the functional mode.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]
