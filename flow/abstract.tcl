# Block views
source flow/common.tcl
set corner $::env(CORNER)
set source_stage $::env(SOURCE_STAGE)
read_liberty_views $corner
read_db $out/$source_stage.odb
source $platform_dir/setRC.tcl
set views_dir views
if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir $::env(VIEWS_DIR)
}
file mkdir $out/$views_dir

# Read parasitics ahead of the constraints, whose port budgets follow the clock arrival
if {[file exists $out/$source_stage.spef]} {
    read_spef $out/$source_stage.spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Time the clock as built once the tree exists
if {$source_stage ne "4_place"} {
    set ::clock_tree_built 1
}

# Read the functional constraints without input drivers
# write_timing_model would count the driving cell into every arc, which hides hold at the top.
set handle [open constraints/$design.func.sdc]
set constraints [read $handle]
close $handle
eval [regsub -all -line {^set_driving_cell .*$} $constraints ""]

# Write the timing view of this corner alone
# With several corners loaded, every view would take the slow clock to output.
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
write_timing_model -library_name ${design}_[string tolower $corner] $out/$views_dir/${design}_[string tolower $corner].lib
puts "abstract: wrote $out/$views_dir/${design}_[string tolower $corner].lib from $source_stage"

# Write the physical view once
# Every obstruction covers the whole outline. The bloated obstructions end at the block's outermost
# shape, which the routed block's wires push nearer its edges than the tree stage's cells, so a top
# built on the tree stage's view routed in a strip that the final block fills (three shorts in the
# top's GDS, run T8-F). With the outline on every layer, both stages give one view.
if {$corner eq "SS"} {
    set lef $out/$views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set handle [open $lef]
    set text [read $handle]
    close $handle
    if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
        error "abstract: no SIZE in $lef"
    }
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "abstract: no obstructions in $lef"
    }
    set obstructions [string range $text $start $end]
    set rects [regsub -all -line {^     RECT .*$} $obstructions "     RECT  0 0 $width $height ;" obstructions]
    if {$rects == 0} {
        error "abstract: no obstruction rectangles in $lef"
    }
    set text "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text [expr {$end + 1}] end]"
    set handle [open $lef w]
    puts -nonewline $handle $text
    close $handle
    puts "abstract: wrote $lef, $rects obstructions over the whole outline"
}
