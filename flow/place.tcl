# Placement
source flow/common.tcl
read_liberty_views SS
read_db $out/3_pdn.odb
read_constraints func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Bar the cells that synthesis barred
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# Group paths by interface
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name register -from [all_registers] -to [all_registers]

# Place globally
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Buffer the ports and repair slew, capacitance and fanout
# Free the scan controls and inputs meanwhile, because the resizer leaves nets under case analysis
# unbuffered.
set scan_controls [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $scan_controls
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_controls

# Repair setup
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $max_utilization}]

# Place in rows
detailed_placement
optimize_mirroring

# Repair slews that legalization stretched
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
estimate_parasitics -placement

# Report timing at SS
report_to 4_place_timing.txt {
    report_tns
    report_wns
    report_worst_slack -max
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Report size and Vt split
set counts [dict create]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag]} {
        dict incr counts $tag
    }
}
set report [open $out/reports/4_place_cells.txt w]
puts $report [format "cells %d area %.1f um2" $cells $area]
dict for {tag count} $counts {
    puts $report [format "%sVT %d %.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}
close $report
puts [exec cat $out/reports/4_place_cells.txt]

# Check constraints, placement and supplies
set failures {}
if {![check_setup -verbose -no_clock -no_input_delay -multiple_clock -loops -generated_clocks]} {
    lappend failures "clocks or input delays missing"
}

# List the pins that one check of check_setup reports
proc check_setup_pins {check} {
    sta::redirect_string_begin
    check_setup -verbose $check
    set pins {}
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {^  (\S+)$} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc cut_output {name} {
    foreach pattern $::cut_outputs {
        if {[string match $pattern $name] && [get_ports -quiet $name] ne ""} {
            return 1
        }
    }
    return 0
}

# Accept outputs without a delay only where the SDC cuts them
foreach port [check_setup_pins -no_output_delay] {
    if {![cut_output $port]} {
        lappend failures "output $port has no delay"
    }
}

# Accept two kinds of unconstrained endpoint only
# Outputs that the SDC cuts by a false path are expected, and so are registers fed by a hardened
# block's output that its timing view leaves without an arc (a constant inside the block, which
# flat timing sees as such).
foreach endpoint [check_setup_pins -unconstrained_endpoints] {
    if {[cut_output $endpoint]} {
        continue
    }
    set driver ""
    if {[get_ports -quiet $endpoint] eq ""} {
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $endpoint]] -filter "direction == output"] {
            set driver [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    if {$driver in $hard_blocks} {
        puts "place: $endpoint is fed by $driver without a timing arc"
        continue
    }
    lappend failures "unconstrained endpoint $endpoint"
}

if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

set core [$block getCoreArea]
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro [$inst getName] outside the core"
        }
    }
}
foreach first $macro_insts {
    set a [$first getBBox]
    foreach second $macro_insts {
        set b [$second getBBox]
        if {[$first getName] < [$second getName] &&
            [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
    }
}

# Save the database and a picture
write_db $out/4_place.odb
write_def $out/4_place.def
set lefs [concat [list $tech_lef] [cell_lefs $vt_flavors]]
foreach macro [concat $macros $hard_blocks] {
    lappend lefs [file normalize [macro_lef $macro]]
}
exec klayout -zz -r scripts/layout_image.py -rd layout=$out/4_place.def -rd lefs=[join $lefs] \
    -rd macros=[join [concat $macros $hard_blocks]] -rd png=$out/reports/4_place.png >@ stdout 2>@ stderr

if {[llength $failures]} {
    puts "place: checks failed"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "place: checks passed"
