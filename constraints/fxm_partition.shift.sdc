# Partition scan shift mode
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Select the scan path and open every clock gate, which is what shift means.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
# The bank Liberty is one typical view, so its instances get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

set core [at_mean_arrival clk]
set data_inputs [get_ports {pcs_block[*] pcs_valid[*] pcs_slot[*] beat_ready cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rst_n scan_en test_mode scan_in[*]}]
set data_outputs [all_outputs]

# Every data port
# The top's 4 ns at its north edge and up to 0.3 ns of route to the partition pins make 4.5 ns.
set_input_delay {*}$core -max 4500 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max 4500 $data_outputs
set_output_delay {*}$core -min 0 $data_outputs
