# Detailed route and fill
source flow/common.tcl
read_lef_views

# Snapshots of the route
# The router writes its database after each pass that leaves markers (its debug group "snapshot",
# drt_iter<N>.odb in its working folder, here $out/6_route_snap). A route that was stopped starts
# again from its last snapshot when the stage's inputs are those that the snapshot was made on,
# which the stage's stamp names. The router then keeps the wires that it reads: its first three
# passes route only the nets without wires, and the passes after them repair the markers.
set snap_dir [file normalize $out/6_route_snap]
proc read_text {path} {
    set handle [open $path]
    set text [string trim [read $handle]]
    close $handle
    return $text
}
set stamp [read_text $out/6_route.stamp]
set snapshots {}
if {[file exists $snap_dir/inputs] && [read_text $snap_dir/inputs] eq $stamp} {
    foreach snapshot [glob -nocomplain $snap_dir/drt_iter*.odb] {
        lappend snapshots [list [file mtime $snapshot] $snapshot]
    }
    # Newest first: a route that started from a snapshot numbers its passes from 0 again
    set snapshots [lsort -integer -decreasing -index 0 $snapshots]
}
# The newest snapshot may have been cut short by the stop: it is read in a process of its own
# first, and the one before it, which the router had finished before it began the next, stands in.
set source $out/6_grt.odb
if {[llength $snapshots] > 0} {
    set source [lindex $snapshots 0 1]
    set probe [file join $snap_dir probe.tcl]
    set handle [open $probe w]
    puts $handle "read_db {$source}"
    close $handle
    if {[catch {exec openroad -exit -no_init $probe >@ stdout 2>@ stderr} message]} {
        puts "detail_route: snapshot $source not read ($message)"
        set source [expr {[llength $snapshots] > 1 ? [lindex $snapshots 1 1] : "$out/6_grt.odb"}]
    }
    file delete $probe
}
if {$source eq "$out/6_grt.odb"} {
    file delete -force $snap_dir
    file mkdir $snap_dir
    set handle [open $snap_dir/inputs w]
    puts $handle $stamp
    close $handle
}
read_db $source
puts "detail_route: routing from $source"
set_thread_count $route_threads
set block [ord::get_db_block]

# Route in detail on the global routes that the database holds
if {![grt::have_routes]} {
    error "detail_route: $source holds no global routes"
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cap the passes on request
# ROUTE_ITERATIONS caps the router's passes for a quick look at a dirty route.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
# A marker report after each pass shows where the route struggles while it still runs
# (scripts/route_markers.py draws one).
set_debug_level DRT snapshot 1
set here [pwd]
cd $snap_dir
detailed_route -output_drc $here/$out/reports/6_route_drc.rpt -droute_end_iter $iterations -verbose 1 \
    -drc_report_iter_step 1
cd $here
set_debug_level DRT snapshot 0

# Keep the routed database ahead of the fill
# The route takes hours, and a fault in a later step would otherwise lose it.
write_db $out/6_route_unfilled.odb
file delete -force $snap_dir

# Fill the rows
# Each gap takes fillers of its neighbours' flavour, since the placer keeps the threshold implant
# layers apart. With one flavour alone, filler_placement stops with DPL-0050.
set fillers {}
foreach flavor $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_[vt_tag $flavor] FILLERxp5_ASAP7_75t_[vt_tag $flavor]
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
write_db $out/6_route.odb
write_def $out/6_route.def
puts "detail_route: wrote $out/6_route.odb"

# Count the router's markers
# Markers are left for the ECO stage to route again and for sign-off to judge.
set markers 0
if {[file exists $out/reports/6_route_drc.rpt]} {
    set handle [open $out/reports/6_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "detail_route: $markers router markers"