# Stage setup

set design $::env(DESIGN)
set out build/$design
file mkdir $out/reports
source flow/platform.tcl
source flow/settings/$design.tcl
if {[file exists flow/settings/$design.route.tcl]} {
    source flow/settings/$design.route.tcl
}
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# Read views of one corner
proc read_liberty_views {corner} {
    foreach lib [cell_liberty $::vt_flavors $corner] {
        read_liberty $lib
    }
    foreach macro [concat $::macros $::hard_blocks] {
        read_liberty [macro_liberty $macro $corner]
    }
}

proc read_lef_views {} {
    read_lef $::tech_lef
    foreach lef [cell_lefs $::vt_flavors] {
        read_lef $lef
    }
    foreach macro [concat $::macros $::hard_blocks] {
        read_lef [macro_lef $macro]
    }
}

# Read constraints, failing on any name that matches nothing
proc read_constraints {mode} {
    set file constraints/$::design.$mode.sdc
    puts "read_constraints: $file"
    sta::redirect_string_begin
    set failed [catch {source $file} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "read_constraints: $file: $message"
    }
    set unmatched [regexp -all -inline -line {^.*(not found|matched no|no .* match).*$} $log]
    if {[llength $unmatched]} {
        error "read_constraints: $file names objects that do not exist"
    }
}

# Global route adjustments
# Each signal layer loses layer_adjustment of its tracks to the global route, and a layer named in
# layer_adjustments (layer and fraction pairs) its own fraction.
proc set_layer_adjustments {} {
    set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
    if {[info exists ::layer_adjustments]} {
        foreach {layer fraction} $::layer_adjustments {
            set_global_routing_layer_adjustment $layer $fraction
        }
    }
}

# Write a report file and echo it
proc report_to {name command} {
    set file $::out/reports/$name
    sta::redirect_file_begin $file
    uplevel 1 $command
    sta::redirect_file_end
    puts [exec cat $file]
}

# Read views of several corners
# Each corner takes the lowercase name of its Liberty corner, and the first one leads.
proc read_corner_views {corners} {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
        set name [string tolower $corner]
        foreach lib [cell_liberty $::vt_flavors $corner] {
            read_liberty -corner $name $lib
        }
        foreach macro [concat $::macros $::hard_blocks] {
            read_liberty -corner $name [macro_liberty $macro $corner]
        }
    }
}

# Bar the cells that synthesis barred
proc bar_cells {} {
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
}

# Report the worst endpoints of each corner
proc report_corners {corners} {
    foreach corner [string tolower $corners] {
        puts "corner $corner"
        report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1
        report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1
    }
}
