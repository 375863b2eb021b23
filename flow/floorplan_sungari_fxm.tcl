# Top floorplan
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

# Drive each gated branch from a stronger clock gate
# Each gate drives a tree of its own, whose root load the RTL's ICGx1 drove slowly: in run T8 the
# gate of u_merge1's beat registers took 99 ps at the tree stage and 147 ps on the global route, so
# its branch came 208 ps after that of the registers feeding it and hold missed by 69 ps there.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_master]
if {$gate_master eq "NULL"} {
    error "floorplan: no clock gate master $clock_gate_master"
}
set swapped 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr swapped
    }
}
puts "floorplan: $swapped clock gates now $clock_gate_master"

# Find the partitions, memories and sensor
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}
set partitions [instances_of fxm_partition]
set memories [instances_of fakeram_256x128]
set sensor [lindex [instances_of thermal_sensor] 0]
if {[llength $partitions] != 4 || [llength $memories] != 6 || $sensor eq ""} {
    error "floorplan: expected 4 partitions, 6 memories and a sensor"
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

# Size the die from the partitions
# The height is chosen within 0.1% of the aspect so that the sensor, centered, has its M4 pins on
# tracks (its lower edge on the 0.048 um grid).
set channel [expr {0.048 * floor($partition_channel / 0.048)}]
set die_width [expr {0.108 * ceil((2 * $partition_width + $channel + 2 * $partition_margin_x) / 0.108)}]
set die_height [expr {16.0 + 0.096 * round(($die_aspect * $die_width - 16.0) / 0.096)}]
set band_height [expr {$die_height - 2 * $partition_height - 2 * $partition_margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um (aspect %.4f), partitions %.3f x %.3f um, band %.2f um" \
    $die_width $die_height [expr {$die_height / $die_width}] $partition_width $partition_height $band_height]

# Place the sensor at the die center
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
set sensor_master [[$block findInst $sensor] getMaster]
set sensor_width [expr {double([$sensor_master getWidth]) / $dbu}]
set sensor_height [expr {double([$sensor_master getHeight]) / $dbu}]
set sensor_x [expr {$center_x - $sensor_width / 2}]
set sensor_y [expr {$center_y - $sensor_height / 2}]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation R0 -exact
[$block findInst $sensor] setPlacementStatus FIRM

# Keep cells and rows out of the sensor halo
# Rows are cut while the sensor is the only placed macro, because cut_rows takes one halo for all
# macros. The cut reaches a row beyond the halo, so that no row edge ends inside it.
set halo_box [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
    [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo}]]
create_blockage -region $halo_box
cut_rows -halo_width_x [expr {$sensor_halo + 0.27}] -halo_width_y [expr {$sensor_halo + 0.27}]
puts [format "floorplan: sensor at (%.3f, %.3f) with a %.1f um halo" $sensor_x $sensor_y $sensor_halo]
lassign [lmap value $halo_box {expr {round($value * $dbu)}}] halo_x0 halo_y0 halo_x1 halo_y1

# Place the partitions
# The north row is mirrored about the x axis, so that every band edge faces the band.
set west_x $partition_margin_x
set east_x [expr {$west_x + $partition_width + $channel}]
set south_y $partition_margin_y
set north_y [expr {$die_height - $partition_margin_y - $partition_height}]
place_macro -macro_name [lindex $partitions 0] -location [list $west_x $north_y] -orientation MX
place_macro -macro_name [lindex $partitions 1] -location [list $east_x $north_y] -orientation MX
place_macro -macro_name [lindex $partitions 2] -location [list $west_x $south_y] -orientation R0
place_macro -macro_name [lindex $partitions 3] -location [list $east_x $south_y] -orientation R0
puts [format "floorplan: vertical channels %.3f um" [expr {$east_x - $west_x - $partition_width}]]

# Keep rows out of the partition rows but for the west and east margins
# The channels between partitions carry the north-edge wires and the lanes of partitions 1 and 3 (about
# 540 wires at the north channel's mouth): rows there would bring rails, their via stacks to the M7
# straps and cells, which took the tracks that the lanes need (run T9b). Rows under the partitions
# serve nothing.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set partition_rows {}
foreach y [list $south_y $north_y] {
    lappend partition_rows [list [expr {round($y * $dbu)}] [expr {round(($y + $partition_height) * $dbu)}]]
}
set west_end [expr {round($west_x * $dbu)}]
set east_start [expr {round(($east_x + $partition_width) * $dbu)}]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set inside 0
    foreach range $partition_rows {
        lassign $range low high
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
            set inside 1
        }
    }
    if {!$inside} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$west_end - $x0 >= $site_width} {
        odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL [expr {($west_end - $x0) / $site_width}] $site_width
    }
    set start [expr {$x0 + $site_width * int(ceil(double($east_start - $x0) / $site_width))}]
    if {$x1 - $start >= $site_width} {
        odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL [expr {($x1 - $start) / $site_width}] $site_width
    }
    incr trimmed
}
puts "floorplan: $trimmed rows beside the partitions kept to the west and east margins"

# Place the table memories upright beside their lookup logic
# Stream 0 has its memories in the west half, mirrored so that their pins face east toward the
# lookup; stream 1 has them in the east half facing west.
set memory_master [[$block findInst [lindex $memories 0]] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set memory_y [expr {0.048 * round(($center_y - $memory_height / 2) / 0.048)}]
set west_memories [lsearch -all -inline $memories u_lookup0.*]
set east_memories [lsearch -all -inline $memories u_lookup1.*]
set x [expr {$partition_margin_x + $sram_edge}]
foreach name $west_memories {
    place_macro -macro_name $name -location [list $x $memory_y] -orientation MY
    set x [expr {$x + $memory_width + $sram_gap}]
}
set x [expr {$die_width - $partition_margin_x - $sram_edge - $memory_width}]
foreach name $east_memories {
    place_macro -macro_name $name -location [list $x $memory_y] -orientation R0
    set x [expr {$x - $memory_width - $sram_gap}]
}
foreach name [concat $partitions $memories] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Sort ports by bus and bit
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Find the top port wired to each partition pin, in pin order down the edge
proc lane_ports {partition} {
    set lanes {}
    foreach iterm [[[ord::get_db_block] findInst $partition] getITerms] {
        if {[string match pcs_* [[$iterm getMTerm] getName]]} {
            set bterms [[$iterm getNet] getBTerms]
            lappend lanes [list [[lindex $bterms 0] getName] [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]]
        }
    }
    return [lsort -integer -decreasing -index 1 $lanes]
}

# Place lanes of partitions 0 and 2 level with their pins
foreach partition [list [lindex $partitions 0] [lindex $partitions 2]] {
    foreach lane [lane_ports $partition] {
        lassign $lane name y
        place_pin -pin_name $name -layer M4 -location [list 0 [expr {double($y) / $dbu}]] -pin_size {0.2 0.024} -force_to_die_boundary
    }
}

# Place lanes of partitions 1 and 3 across the band
# They cross the band and turn into the vertical channels, so they enter in the band, partition 1
# above partition 3, in the order of the partition pins.
set pitch [expr {$pin_pitch_tracks * 0.048}]
set y [expr {$center_y + $band_height / 2 - 8.0}]
foreach partition [list [lindex $partitions 1] [lindex $partitions 3]] {
    foreach lane [lane_ports $partition] {
        place_pin -pin_name [lindex $lane 0] -layer M4 -location [list 0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
    set y [expr {$y - 4.0}]
}

# Place streams and metadata on the east edge across the band
set east_pins [concat [ports_matching stream0_*] [ports_matching meta0_*] [ports_matching meta1_*] [ports_matching stream1_*]]
set y [expr {$center_y + [llength $east_pins] * $pitch / 2}]
foreach name $east_pins {
    place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# Place control, register port, sensor and scan pins at the middle of the north edge
# They run down the channel between partitions 0 and 1, with the clock in the middle.
set north_pins [concat [ports_matching reg_*] sensor_clk sensor_rst_n sensor_alarm clk rst_n scan_en test_mode \
    [ports_matching scan_in*] [ports_matching scan_out*]]
set clock_index [lsearch $north_pins clk]
set x [expr {0.012 + 0.048 * round(($center_x - $clock_index * $pitch) / 0.048)}]
foreach name $north_pins {
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.2} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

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
    -halo_width_x 1.08 -halo_width_y 1.08

# Check that no row or tap remains in the sensor halo
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $halo_x1 && [$box xMax] > $halo_x0 && [$box yMin] < $halo_y1 && [$box yMax] > $halo_y0} {
        error "floorplan: row [$row getName] ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) reaches into the sensor halo ($halo_x0 $halo_y0 $halo_x1 $halo_y1)"
    }
}

write_db $out/2_floorplan.odb
