# Detailed route and fill
source flow/common.tcl
read_lef_views
read_db $out/6_grt.odb
set_thread_count $route_threads
set block [ord::get_db_block]

# Route in detail on the global routes that the database holds
if {![grt::have_routes]} {
    error "detail_route: $out/6_grt.odb holds no global routes"
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cap the passes on request
# ROUTE_ITERATIONS caps the router's passes for a quick look at a dirty route.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
# A marker report after each pass shows where the route struggles while it still runs
# (scripts/route_markers.py draws one).
detailed_route -output_drc $out/reports/6_route_drc.rpt -droute_end_iter $iterations -verbose 1 \
    -drc_report_iter_step 1

# Keep the routed database ahead of the fill
# The route takes hours, and a fault in a later step would otherwise lose it.
write_db $out/6_route_unfilled.odb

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