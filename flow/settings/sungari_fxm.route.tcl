# Top settings after placement

# Clock tree
# The core clock root stands just south of the sensor's halo, at the die centre, and the tree grows
# from there to the four partition clock pins and the band's registers. The builder balances each
# partition pin by the insertion delay in its timing view.
set clock_root_anchor u_thermal_sensor
set clock_root_offset [expr {$sensor_halo + 2.0}]
set cts_arguments {-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
    -sink_clustering_enable -repair_clock_nets}

# Small gated branches
# A clock gate whose flops are early by more than one stage gets BUFx4 stages of about 20 ps.
set gate_buffer BUFx4_ASAP7_75t_L
set gate_stage_ps 20

# Hold buffers may reach half the cell count, since every scan link is a short hold path.
set hold_buffer_percent 50

# Hold margin in ps, above the clock's own hold uncertainty
set hold_margin 8

# Global route
set layer_adjustment 0.25
# The channel between partitions 0 and 1 carries about 540 wires at its mouth, 70% of its vertical
# tracks (specification, Floorplan); with a quarter of them taken off, the global route sent the lanes
# of partition 1 back and forth through the mouth (run T9b). A smaller adjustment over the channels
# (channel_layer_adjustment, flow/global_route.tcl) is not set: at 0.10 the router's resource table
# read -1,424% to -2,366% of reduction on M2 and M4 to M7 (run T9c), which it cannot mean.
# Repair hold on the global route, then route again from the start (flow/global_route.tcl). Off: in
# run T9b it had not ended after 56 minutes.
set grt_hold_repair 0

# Detailed route
set route_threads 8
