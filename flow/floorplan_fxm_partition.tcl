# Partition floorplan
source flow/common.tcl

# Read the netlist
read_lef_views
read_liberty_views SS
read_verilog $out/1_synth.v
link_design $design
read_constraints func

# Give each tied pin its own tie cell
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_[vt_tag [lindex $vt_flavors 0]]/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_[vt_tag [lindex $vt_flavors 0]]/H]

# Swap flops for scan
source flow/scan_swap.tcl

# Sum cell and macro area
# The sum follows the scan swap, so that the outline holds the larger scan flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size a square core
# Taps stand every 25 um in each 0.27 um row, with an end cap at each end (0.108 x 0.27 um each).
set side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set tap_area [expr {($side / 0.27) * ($side / 25.0 + 2) * 0.108 * 0.27}]
set side [expr {sqrt(($cell_area + $macro_area + $tap_area) / $core_utilization)}]

# Snap the die to the site and strap grids (0.054 and 0.048 um across, 0.54 and 0.048 um up), taking
# the height that brings the core nearest the utilization.
set die_width [expr {0.432 * round(($side + 2 * $core_margin) / 0.432)}]
set target_height [expr {($cell_area + $macro_area + $tap_area) / $core_utilization / ($die_width - 2 * $core_margin)}]
set die_height [expr {2.16 * round(($target_height + 2 * $core_margin) / 2.16)}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps about %.0f um2, die %.3f x %.3f um" \
    $cell_area $macro_area $tap_area $die_width $die_height]

# Find the banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
    error "floorplan: expected 8 banks, found [llength $banks]"
}

# Place the banks as four facing pairs
# The lane logic takes the west strip and the reader the north strip; the pairs share the rest in
# two columns and two rows. The west bank of a pair is mirrored so that both pin edges face the channel.
set bank_master [[[$block findInst [lindex $banks 0]] getMaster] getName]
set bank_width 8.36
set bank_height 33.6
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set region_x [expr {$core_margin + $lane_zone * $core_width}]
set region_width [expr {$die_width - $core_margin - $region_x}]
set region_height [expr {(1.0 - $reader_zone) * $core_height}]
for {set pair 0} {$pair < 4} {incr pair} {
    set center_x [expr {$region_x + ($pair % 2 + 0.5) * $region_width / 2}]
    set center_y [expr {$core_margin + ($pair / 2 + 0.5) * $region_height / 2}]
    set y [expr {0.048 * round(($center_y - $bank_height / 2) / 0.048)}]
    set west_x [expr {0.054 * round(($center_x - $bank_channel / 2 - $bank_width) / 0.054)}]
    set east_x [expr {0.054 * round(($center_x + $bank_channel / 2) / 0.054)}]
    place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $west_x $y] -orientation MY
    place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $east_x $y] -orientation R0
}
foreach name $banks {
    [$block findInst $name] setPlacementStatus FIRM
}

# Place pins along one edge, in order, on free tracks
# North pins skip the M5 supply straps, which run to the core edge under them.
proc place_edge_pins {names edge layer start} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {$::pin_pitch_tracks * 0.048}]
    set position $start
    foreach name $names {
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.2 0.024} -force_to_die_boundary
            set position [expr {$position - $pitch}]
            continue
        }
        while {[under_strap $position]} {
            set position [expr {$position + 0.048}]
        }
        place_pin -pin_name $name -layer $layer -location [list $position [expr {double([$die yMax]) / $dbu}]] \
            -pin_size {0.024 0.2} -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    return $position
}

proc under_strap {x} {
    set window [expr {2 * $::m5_strap_width + $::strap_spacing + 0.2}]
    set offset [expr {fmod($x - $::core_margin - $::strap_pitch / 2 + 0.1, $::strap_pitch)}]
    return [expr {$offset >= 0 && $offset < $window}]
}

# Sort pins by bus and bit
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Place lane pins on the west edge near the band corner, lane by lane
set lane_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend lane_pins pcs_valid\[$lane\]
    foreach name [ports_matching pcs_slot*] {
        if {[regexp {\[(\d+)\]} $name -> bit] && $bit / 6 == $lane} {
            lappend lane_pins $name
        }
    }
    foreach name [ports_matching pcs_block*] {
        if {[regexp {\[(\d+)\]} $name -> bit] && $bit / 66 == $lane} {
            lappend lane_pins $name
        }
    }
}
place_edge_pins $lane_pins west M4 [expr {0.012 + 0.048 * floor(($die_height - 4.0) / 0.048)}]

# Place band-edge pins: configuration, beats with the clock in the middle, then scan
set beat_data [ports_matching beat_data*]
set beat_fields {}
foreach name [ports_matching beat_*] {
    if {![string match beat_data* $name]} {
        lappend beat_fields $name
    }
}
set north_pins [concat [ports_matching cfg_*] $beat_fields [lrange $beat_data 0 255] clk rst_n \
    [lrange $beat_data 256 end] scan_en test_mode [ports_matching scan_in*] [ports_matching scan_out*]]
set span [expr {[llength $north_pins] * $pin_pitch_tracks * 0.048 * 1.15}]
set start [expr {0.012 + 0.048 * round(($die_width - $span) / 2 / 0.048)}]
place_edge_pins $north_pins north M5 $start

# Check that every pin is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: pin [$bterm getName] is not placed"
    }
}

# Insert taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_[vt_tag [lindex $vt_flavors 0]] \
    -endcap_master TAPCELL_ASAP7_75t_[vt_tag [lindex $vt_flavors 0]] \
    -halo_width_x $bank_halo -halo_width_y $bank_halo

# Report utilization
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {100.0 * $used / ($core_width * $core_height)}]]

write_db $out/2_floorplan.odb
