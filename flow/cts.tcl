# Clock tree and timing repair
source flow/common.tcl
read_corner_views {SS FF}
read_db $out/4_place.odb
read_constraints func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate is about 51 ohm/um, while the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5

# Place the core clock root beside its anchor
# The tree then grows from the die centre to the partitions and the band alike.
if {[info exists clock_root_anchor]} {
    set anchor [[$block findInst $clock_root_anchor] getBBox]
    set root_x [expr {([$anchor xMin] + [$anchor xMax]) / 2}]
    set root_y [expr {[$anchor yMin] - round(($clock_root_offset) * $dbu)}]
    set port_net [[$block findBTerm clk] getNet]
    set root_net [odb::dbNet_create $block clk_root]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clock_root]
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
    $root setLocation $root_x $root_y
    $root setPlacementStatus PLACED
    detailed_placement
    lassign [$root getLocation] root_x root_y
    $root setPlacementStatus FIRM
    puts [format "cts: clock root at %.2f %.2f um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
}

# Detach the SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the registers
# that they talk to, so they join the register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend sram_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins detached"

# Build the tree
clock_tree_synthesis {*}$cts_arguments

# Hang each SRAM clock pin on the nearest ungated leaf buffer of its clock
proc leaf_buffers {root} {
    set leaves {}
    set pending [list $root]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                    dict set leaves [[$driver getInst] getName] $driver
                }
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [dict values $leaves]
}

foreach pair $sram_pins {
    lassign $pair iterm old_net
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach driver [leaf_buffers $old_net] {
        lassign [[$driver getInst] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer found for [[$iterm getInst] getName]"
    }
    $iterm connect [$best getNet]
    puts [format "cts: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[$best getInst] getName] [expr {double($best_distance) / $dbu}]]
}

# Legalize the tree
detailed_placement

# Read the constraints again on the built tree
# Port budgets count from the registers' mean clock arrival, which the tree has just set.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_to 5_cts_clock.txt {
    report_clock_skew -setup
    report_clock_skew -hold
    report_clock_min_period
}

# Repair setup, then hold with the scan controls free
# Freeing scan_en and test_mode puts the shift paths between neighbouring flops under hold repair.
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]
set scan_controls [get_ports {scan_en test_mode}]
unset_case_analysis $scan_controls
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]
set_case_analysis 0 $scan_controls

# Place in rows
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing at SS and FF
report_to 5_cts_timing.txt {
    report_corners {SS FF}
    report_tns
    report_wns
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_db $out/5_cts.odb
puts "cts: wrote $out/5_cts.odb"
