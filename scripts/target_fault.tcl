# Layout faults for the target checks
# Usage: DESIGN=<level> DATABASE=<2_floorplan, 4_place or 7_final .odb> FAULT=<.odb of the same stage name> openroad -exit -no_init scripts/target_fault.tcl

set design $::env(DESIGN)
set database $::env(DATABASE)
set fault $::env(FAULT)
if {[file tail $fault] ne [file tail $database]} {
    error "target_fault: $fault must keep the name [file tail $database], which tells the check its stage"
}
set final [string match *7_final* [file tail $database]]
read_db $database
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}

if {$design eq "fxm_partition" && $final} {
    # Swap every RVT cell to its SLVT twin
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
            set twin [[ord::get_db] findMaster $twin_name]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
    }
    lappend faults "$swapped cells swapped from RVT to SLVT"
} elseif {$design eq "fxm_partition"} {
    # Add unplaced buffers worth 3% of the core
    set core [$block getCoreArea]
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set count [expr {int(0.03 * [$core dx] * [$core dy] / ([$buffer getWidth] * [$buffer getHeight]))}]
    for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_create $block $buffer fault_buffer_$index
    }
    lappend faults "$count buffers added"
} elseif {$final} {
    # Draw a signal wire on M5 straight across the sensor
    set sensor [$block findInst u_thermal_sensor]
    set box [$sensor getBBox]
    set net [odb::dbNet_create $block fault_over_sensor]
    $net setSigType SIGNAL
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M5] ROUTED
    $encoder addPoint $x [expr {[$box yMin] - round(8.0 * $dbu)}]
    $encoder addPoint $x [expr {[$box yMax] + round(8.0 * $dbu)}]
    $encoder end
    lappend faults "net fault_over_sensor routed on M5 across u_thermal_sensor"
} else {
    # Widen the die by 2 um, which breaks its aspect
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(2.0 * $dbu)}] [$die yMax]]
    lappend faults "die 2 um wider"

    # Move the south-east partition 2 um east
    set south_east ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fxm_partition" || [$inst getOrient] ne "R0"} {
            continue
        }
        if {$south_east eq "" || [[$inst getBBox] xMin] > [[$south_east getBBox] xMin]} {
            set south_east $inst
        }
    }
    $south_east setPlacementStatus PLACED
    $south_east setLocation [expr {[[$south_east getBBox] xMin] + round(2.0 * $dbu)}] [[$south_east getBBox] yMin]
    lappend faults "[$south_east getName] 2 um east"

    # Move one scan flop into the west halo of the sensor
    set box [[$block findInst u_thermal_sensor] getBBox]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            break
        }
    }
    $inst setLocation [expr {[$box xMin] - round(2.0 * $dbu)}] [expr {[$box yMin] + round(2.0 * $dbu)}]
    lappend faults "[$inst getName] in the west halo"

    # Drop the M5 blockage over the sensor
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    lappend faults "M5 blockage removed"
}

file mkdir [file dirname $fault]
write_db $fault
puts "target_fault: wrote $fault with [join $faults {, }]"
