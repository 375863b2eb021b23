# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set started [clock seconds]
set failures {}

proc progress {message} {
    puts [format "flat_timing: %s %s: %4d s  %s" $::mode $::corner [expr {[clock seconds] - $::started}] $message]
    flush stdout
}

proc fail {message} {
    lappend ::failures $message
    progress "FAIL $message"
}

proc ps {seconds} {
    if {abs($seconds) > 1e20} {
        return none
    }
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Append a heading and the output of a command to the report
proc section {title command} {
    set handle [open $::report a]
    puts $handle "\n== $title\n"
    close $handle
    sta::redirect_file_append_begin $::report
    uplevel 1 $command
    sta::redirect_file_end
}

# Run a command and return what it printed
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "$message\n$text"
    }
    return $text
}

# Fail on any warning or error in a step's messages
proc expect_quiet {step text} {
    set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {![llength $messages]} {
        return
    }
    fail "$step gave [llength $messages] messages, first [lindex $messages 0]"
    set handle [open $::report a]
    puts $handle "\n== Messages from $step ([llength $messages], up to 20 shown)\n"
    puts $handle [join [lrange $messages 0 19] \n]
    close $handle
}

# Check whether a driver reaches any load
proc has_loads {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        set found [$edges has_next]
        $edges finish
        if {$found} {
            return 1
        }
    }
    return 0
}

# List counts by owner
proc listing {counts} {
    if {![dict size $counts]} {
        return none
    }
    return [join [lmap {name count} $counts {list $name $count}] {, }]
}

# Name the partition copy that holds a pin, or top
proc owner {name} {
    set first [lindex [split $name /] 0]
    return [expr {$first in $::copy_names ? $first : "top"}]
}

# Clear this session's results
file mkdir $out
set report $out/${mode}_$corner.txt
set row $out/${mode}_$corner.row
file delete -force $report $row

# Collect views and inputs
source flow/platform.tcl
foreach level {fxm_partition sungari_fxm} {
    source flow/settings/$level.tcl
    lappend all_flavors {*}$vt_flavors
    lappend all_macros {*}$macros
}
set libraries [cell_liberty [lsort -unique $all_flavors] $corner]
foreach macro [lsort -unique $all_macros] {
    lappend libraries [macro_liberty $macro $corner]
}

set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF_$corner)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF_$corner)
set sdc constraints/sungari_fxm.$mode.sdc
set skipped [expr {[info exists ::env(FLAT_SKIP_SPEF)] ? $::env(FLAT_SKIP_SPEF) : ""}]

# Stop at the first missing input
foreach file [concat $libraries [list $partition_netlist $top_netlist $top_spef $partition_spef $sdc]] {
    if {![file readable $file]} {
        progress "FAIL missing input $file"
        exit 1
    }
}

# Drop the condition on the clock gates' falling arc
# OpenSTA turns off an unconditional arc whenever a conditional arc between the same pins holds.
# The kit's clock gates carry the rising edge in the unconditional arc, and the conditional falling
# arc holds with the scan enable at 1, so in shift mode no rising clock edge would pass a clock gate.
file mkdir $out/lib
set views {}
foreach library $libraries {
    if {![string match *_SEQ_* [file tail $library]]} {
        lappend views $library
        continue
    }
    set handle [open $library]
    set text [read $handle]
    close $handle
    set fixed [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set gates [regexp -all {cell \(ICG} $text]
    if {$fixed != $gates} {
        progress "FAIL $library has $gates clock gates but $fixed conditional falling arcs"
        exit 1
    }
    set view $out/lib/[file tail $library]
    set handle [open $view.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $view.[pid] $view
    lappend views $view
}

# Start the report
set handle [open $report w]
puts $handle "Flat timing of sungari_fxm, mode $mode, corner $corner\n"
puts $handle "top netlist        $top_netlist"
puts $handle "top SPEF           $top_spef"
puts $handle "partition netlist  $partition_netlist"
puts $handle "partition SPEF     $partition_spef"
puts $handle "constraints        $sdc"
if {$skipped ne ""} {
    puts $handle "SPEF left out on   $skipped"
}
close $handle

# Read Liberty of the corner
progress "reading [llength $views] Liberty files"
# Silence the kit's warning about timing groups on output ports
suppress_msg 1212
foreach library $views {
    read_liberty $library
}

# Read both netlists and link the top
# No Liberty view of the partition is read, so each copy can only link to the partition netlist.
progress "reading $partition_netlist and $top_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist
expect_quiet link [captured {link_design sungari_fxm}]

# Check every copy and every cell against its view
set copies [get_cells -quiet -filter {ref_name == fxm_partition} *]
set copy_names [lmap copy $copies {get_full_name $copy}]
if {![llength $copies]} {
    fail "link: no instance of fxm_partition in the top"
}
foreach copy $copies {
    if {![get_property $copy is_hierarchical]} {
        fail "link: [get_full_name $copy] is not linked to the partition netlist"
    }
}
set cells 0
set unbound {}
foreach instance [sta::network_leaf_instances] {
    incr cells
    if {[[$instance cell] liberty_cell] eq "NULL"} {
        lappend unbound [sta::get_full_name $instance]
    }
}
if {[llength $unbound]} {
    fail "link: [llength $unbound] cells have no Liberty view, for example [lrange $unbound 0 4]"
}
progress "linked $cells cells with partition copies $copy_names"

# Read the top SPEF, then the partition SPEF onto each copy
# The top goes first, because a copy's SPEF joins each boundary net to the network that the
# top's SPEF has already made for it.
progress "reading $top_spef"
set log [captured {read_spef $top_spef}]
foreach copy $copy_names {
    if {$copy in $skipped} {
        progress "leaving out the SPEF of $copy"
        continue
    }
    progress "reading $partition_spef onto $copy"
    append log [captured {read_spef -path $copy $partition_spef}]
}
expect_quiet parasitics $log

# Read the top constraints on the built tree
progress "reading $sdc"
set ::clock_tree_built 1
expect_quiet constraints [captured {source $sdc}]
set_propagated_clock [all_clocks]

# Time on-chip variation with every check
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Check parasitic annotation
# A driver with no load (an unused macro output) has no net to extract, so it does not count.
progress "checking annotation"
set annotation [captured {report_parasitic_annotation -report_unannotated}]
section "Parasitic annotation" {puts -nonewline $annotation}
set lines [split $annotation \n]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers\.$}]
set second [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.$}]
set unannotated {}
set partial {}
if {$first < 0 || $second < $first} {
    fail "annotation: cannot parse report_parasitic_annotation"
    set unannotated {unparsed 1}
} else {
    regexp {^Found (\d+)} [lindex $lines $first] -> expected
    regexp {^Found (\d+)} [lindex $lines $second] -> expected_partial
    set drivers [lrange $lines $first+1 $second-1]
    set partial_drivers [lsearch -all -inline -regexp [lrange $lines $second+1 end] {^ \S+$}]
    if {[llength $drivers] != $expected || [llength $partial_drivers] != $expected_partial} {
        fail "annotation: report_parasitic_annotation lists other drivers than it counts"
    }
    foreach line $drivers {
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin eq "" && [llength [get_ports -quiet $name]]} {
            set pin [sta::get_port_pin_error pin [get_ports $name]]
        }
        if {$pin eq "" || [has_loads $pin]} {
            dict incr unannotated [owner $name]
        }
    }
    foreach line $partial_drivers {
        dict incr partial [owner [string trim $line]]
    }
    foreach {kind counts} [list unannotated $unannotated "partially annotated" $partial] {
        if {[dict size $counts]} {
            fail "annotation: $kind drivers in [listing $counts]"
        }
    }
}

# Check constraints and endpoints
# Outputs that the functional constraints cut by a false path carry no output delay, so they
# are accepted, as placement accepts them.
progress "checking constraints"
set setup_log [captured {check_setup -verbose}]
section "check_setup" {puts -nonewline $setup_log}
set issues 0
set heading ""
foreach line [split $setup_log \n] {
    if {[regexp {^\s*$} $line]} {
        continue
    } elseif {[regexp {^Warning: (.*)$} $line -> heading]} {
        continue
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $heading ne ""} {
        if {[regexp {output ports? missing set_output_delay} $heading] &&
            [lsearch -glob $cut_outputs $name] >= 0} {
            continue
        }
        incr issues
        if {$issues <= 5} {
            fail "check_setup: $heading $name"
        }
    } else {
        incr issues
        fail "check_setup: cannot parse '$line'"
    }
}
if {$issues > 5} {
    fail "check_setup: [expr {$issues - 5}] more items"
}

# Measure slack
progress "timing"
foreach {side check} {max setup min hold} {
    set worst($side) [sta::worst_slack_cmd $side]
    set total($side) [sta::total_negative_slack_cmd $side]
    set violators($side) [sta::endpoint_violation_count $side]
    progress "$check worst [ps $worst($side)] ps, total [ps $total($side)] ps, $violators($side) violating endpoints"
    if {$violators($side) > 0 || $worst($side) < 0} {
        fail "$check: worst slack [ps $worst($side)] ps, $violators($side) violating endpoints"
    }
}

# Report the worst paths of each group
progress "reporting paths"
set fields {slew cap fanout}
section "Setup, worst paths of each group" {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields $fields -digits 1
}
section "Hold, worst paths of each group" {
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields $fields -digits 1
}

# Report paths across the partition boundary
set boundary {}
foreach copy $copy_names {
    lappend boundary {*}[get_pins -quiet $copy/*]
}
progress "reporting paths through [llength $boundary] partition pins"
section "Setup, worst paths across a partition boundary" {
    report_checks -path_delay max -through $boundary -group_path_count 3 -format full_clock_expanded -fields $fields -digits 1
}
section "Hold, worst paths across a partition boundary" {
    report_checks -path_delay min -through $boundary -group_path_count 3 -format full_clock_expanded -fields $fields -digits 1
}

# Write the verdict and the summary row
set seconds [expr {[clock seconds] - $started}]
set result [expr {[llength $failures] ? "FAIL" : "pass"}]
set total_unannotated 0
foreach counts [list $unannotated $partial] {
    foreach {name count} $counts {
        incr total_unannotated $count
    }
}
set handle [open $report a]
puts $handle "\n== Result\n"
puts $handle "setup worst [ps $worst(max)] ps, total [ps $total(max)] ps, $violators(max) violating endpoints"
puts $handle "hold worst [ps $worst(min)] ps, total [ps $total(min)] ps, $violators(min) violating endpoints"
puts $handle "unannotated drivers: [listing $unannotated]"
puts $handle "partially annotated drivers: [listing $partial]"
puts $handle "check_setup items: $issues"
foreach failure $failures {
    puts $handle "FAIL $failure"
}
puts $handle "$result after $seconds s"
close $handle

set handle [open $row w]
puts $handle [join [list $mode $corner [ps $worst(max)] [ps $total(max)] $violators(max) \
    [ps $worst(min)] [ps $total(min)] $violators(min) $total_unannotated $issues $seconds $result] \t]
close $handle
progress "$result, report in $report"
exit [expr {$result eq "pass" ? 0 : 1}]
