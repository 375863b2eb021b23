# Global route and repair
source flow/common.tcl
read_corner_views {SS FF}
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
bar_cells

# Layer names of a range such as M2-M7
proc grt_layer_names {range} {
    lassign [split $range -] first last
    set names {}
    for {set i [string range $first 1 end]} {$i <= [string range $last 1 end]} {incr i} {
        lappend names M$i
    }
    return $names
}

# Route globally
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments

# Give the channels between hard blocks a smaller adjustment where the level sets one
# (channel_layer_adjustment): a channel and 10 um beyond each end within the die, on every signal
# layer.
if {[info exists channel_layer_adjustment]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $hard_blocks} {
            lappend boxes [$inst getBBox]
        }
    }
    set channels 0
    foreach west $boxes {
        foreach east $boxes {
            set gap [expr {[$east xMin] - [$west xMax]}]
            set low [expr {max([$west yMin], [$east yMin])}]
            set high [expr {min([$west yMax], [$east yMax])}]
            if {$gap > 0 && $gap <= round(20 * $dbu) && $high > $low} {
                set die [$block getDieArea]
                set region [list [expr {double([$west xMax]) / $dbu}] \
                    [expr {max(double([$die yMin]) / $dbu, double($low) / $dbu - 10)}] \
                    [expr {double([$east xMin]) / $dbu}] \
                    [expr {min(double([$die yMax]) / $dbu, double($high) / $dbu + 10)}]]
                foreach layer [grt_layer_names $signal_layers] {
                    set_global_routing_region_adjustment $region -layer $layer -adjustment $channel_layer_adjustment
                }
                puts "global_route: channel $region at adjustment $channel_layer_adjustment"
                incr channels
            }
        }
    }
}

global_route -guide_file $out/6_grt.guide -congestion_iterations 50 \
    -congestion_report_file $out/reports/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the constraints again on the routed estimate
# Their port budgets count from the register clock pin nearest the mean clock arrival, chosen as the
# constraints are read; read above, before any wire, the choice is made on clock nets without wires,
# as the ECO stage's was until it read them after the extracted wires (run T15-E).
read_constraints func
set_propagated_clock [all_clocks]
report_to 6_grt_before_repair.txt {
    report_corners {SS FF}
}

# Repair setup on the routed estimate
# At the partition, hold waits for the extracted route in the ECO stage, because hold repair under
# incremental global routing ran for over half an hour there without finishing its first pass.
global_route -start_incremental
repair_design
# Keep the hold buffers of the clock-tree stage: removing them as setup moves reopened hold by up to
# 140 ps on the partition's scan links.
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]
detailed_placement
global_route -end_incremental -allow_congestion

# Route globally again from the start
# The incremental route has no congestion iterations: at the top (T16) it stopped on overflow
# (GRT-0116) where the first route had none.
global_route -guide_file $out/6_grt.guide -congestion_iterations 50 \
    -congestion_report_file $out/reports/6_grt_congestion_repair.rpt -verbose

# Repair hold on the routed estimate where the level asks for it (grt_hold_repair), then route
# globally again from the start
# At the top, the tree stage's estimate clocked gated branches up to 70 ps early against the global
# route (run T8), and the ECO stage then needed 7,229 hold buffers, whose incremental global route
# did not end in 1.5 hours. A second full global route takes about 20 minutes there.
if {[info exists grt_hold_repair] && $grt_hold_repair} {
    estimate_parasitics -global_routing
    set scan_controls [get_ports {scan_en test_mode}]
    unset_case_analysis $scan_controls
    repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}] \
        -max_buffer_percent $hold_buffer_percent
    set_case_analysis 0 $scan_controls
    detailed_placement
    global_route -guide_file $out/6_grt.guide -congestion_iterations 50 \
        -congestion_report_file $out/reports/6_grt_congestion_hold.rpt -verbose
}
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# Report timing at SS and FF
report_to 6_grt_timing.txt {
    report_corners {SS FF}
    report_tns
    report_wns
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_db $out/6_grt.odb
puts "global_route: wrote $out/6_grt.odb"
