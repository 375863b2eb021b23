# Floorplan and scan targets
# Usage: DESIGN=<level> DATABASE=<placed .odb> openroad -exit -no_init scripts/check_floorplan.tcl

set design $::env(DESIGN)
set database $::env(DATABASE)
source flow/platform.tcl
source flow/settings/$design.tcl
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set checks 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc expect {condition message} {
    incr ::checks
    if {$condition} {
        puts "check_floorplan: pass  $message"
    } else {
        puts "check_floorplan: FAIL  $message"
        incr ::failures
    }
}

# Find the edge a pin sits on
proc pin_edge {bterm} {
    set die $::die
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} {
                lappend edges west
            } elseif {[$box xMax] >= [$die xMax]} {
                lappend edges east
            } elseif {[$box yMax] >= [$die yMax]} {
                lappend edges north
            } elseif {[$box yMin] <= [$die yMin]} {
                lappend edges south
            }
        }
    }
    return [lsort -unique $edges]
}

# Check that every port of a pattern sits on one edge
proc expect_side {patterns side} {
    set wrong {}
    set count 0
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        incr count
        if {[pin_edge $bterm] ne $side} {
            lappend wrong $name
        }
    }
    expect [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count ports [join $patterns {, }] on the $side edge[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}

# Collect macros, flops and standard cells
set macros {}
set plain_flops {}
set scan_flops 0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match SDFH* $name]} {
        incr scan_flops
        lappend cells $inst
    } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        lappend plain_flops [$inst getName]
        lappend cells $inst
    } else {
        lappend cells $inst
    }
}

# Check scan: every flop is a scan flop
expect [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
    "$scan_flops scan flops and [llength $plain_flops] plain flops or latches[expr {[llength $plain_flops] ? ": [lrange $plain_flops 0 4]" : ""}]"

# Check routing layers
set top_layer [lindex [split $signal_layers -] end]
set layer_limit [dict get {fxm_partition M6 sungari_fxm M7} $design]
expect [expr {[string range $top_layer 1 end] <= [string range $layer_limit 1 end]}] \
    "signal routing up to $top_layer, limit $layer_limit"
set highest 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                set highest [expr {max($highest, [$layer getRoutingLevel])}]
            }
        }
    }
}
if {[string match *2_floorplan* $database]} {
    puts "check_floorplan: note  supply straps not judged, the grid is built after the floorplan"
} else {
    expect [expr {$highest > 0 && $highest <= [string range $layer_limit 1 end]}] "supply straps up to M$highest, limit $layer_limit"
}

# Sum utilization over the core
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]

if {$design eq "fxm_partition"} {
    # Check utilization at the floorplan, before placement adds buffers
    if {[string match *2_floorplan* $database]} {
        expect [expr {abs($utilization - 56.0) <= 1.0}] [format "utilization %.1f%% against 56%%" $utilization]
    } else {
        expect [expr {$utilization >= 55.0 && $utilization <= 70.0}] [format "placed utilization %.1f%%, floorplan at 56%%" $utilization]
    }

    # Check pin sides
    expect_side {pcs_*} west
    expect_side {beat_* cfg_* clk rst_n scan_* test_mode} north

    # Check the banks: four facing pairs, the west one mirrored
    set banks {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            lappend banks $inst
        }
    }
    expect [expr {[llength $banks] == 8}] "[llength $banks] banks"
    set pairs 0
    foreach west $banks {
        if {[$west getOrient] ne "MY"} {
            continue
        }
        set west_box [$west getBBox]
        foreach east $banks {
            set east_box [$east getBBox]
            if {[$east getOrient] eq "R0" && [$east_box yMin] == [$west_box yMin] && [$east_box xMin] > [$west_box xMax]} {
                set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
                if {$channel >= 8.0 && $channel <= 2 * $bank_channel} {
                    incr pairs
                }
            }
        }
    }
    expect [expr {$pairs == 4}] "$pairs facing bank pairs (west bank MY, east bank R0, shared channel)"

    # Check bank keep-outs
    set intruders 0
    set halo [expr {round($bank_halo * $dbu) - 1}]
    foreach bank $banks {
        set box [$bank getBBox]
        foreach inst $cells {
            if {![$inst isPlaced]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && \
                [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                incr intruders
            }
        }
    }
    expect [expr {$intruders == 0}] "$intruders cells inside the bank halos"
} else {
    # Check the outline
    set aspect [expr {double([$die dy]) / [$die dx]}]
    expect [expr {$aspect >= 1.499 && $aspect <= 1.501}] [format "die aspect %.4f" $aspect]

    # Check pin sides
    expect_side {pcs_*} west
    expect_side {stream* meta*} east
    expect_side {reg_* sensor_clk sensor_rst_n sensor_alarm clk rst_n scan_* test_mode} north

    # Check partitions: north row mirrored about the x axis, channels at most 12 um
    set partitions {}
    set sensor ""
    set tables {}
    foreach inst $macros {
        switch [[$inst getMaster] getName] {
            fxm_partition {lappend partitions $inst}
            thermal_sensor {set sensor $inst}
            fakeram_256x128 {lappend tables $inst}
        }
    }
    expect [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
    set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set orientation_ok 1
    foreach inst $partitions {
        set box [$inst getBBox]
        set north [expr {[$box yMin] > $die_middle}]
        if {($north && [$inst getOrient] ne "MX") || (!$north && [$inst getOrient] ne "R0")} {
            set orientation_ok 0
        }
    }
    expect $orientation_ok "north-row partitions MX, south-row R0"
    set widest 0.0
    foreach one $partitions {
        foreach two $partitions {
            set a [$one getBBox]
            set b [$two getBBox]
            if {[$a yMin] == [$b yMin] && [$b xMin] > [$a xMax]} {
                set widest [expr {max($widest, [um [expr {[$b xMin] - [$a xMax]}]])}]
            }
        }
    }
    expect [expr {$widest > 0 && $widest <= 12.0}] [format "partition channels %.3f um at most, limit 12 um" $widest]

    # Check table memories stand upright
    set upright 1
    foreach inst $tables {
        if {[$inst getOrient] ni {R0 MY}} {
            set upright 0
        }
    }
    expect [expr {[llength $tables] == 6 && $upright}] "[llength $tables] table memories upright"

    # Check the sensor: centred, halo free of cells, signal blockage M1 to M7
    expect [expr {$sensor ne ""}] "thermal sensor present"
    if {$sensor ne ""} {
        set box [$sensor getBBox]
        set dx [um [expr {([$box xMin] + [$box xMax]) - ([$die xMin] + [$die xMax])}]]
        set dy [um [expr {([$box yMin] + [$box yMax]) - ([$die yMin] + [$die yMax])}]]
        expect [expr {abs($dx) <= 0.2 && abs($dy) <= 0.2}] [format "sensor centre off the die centre by %.3f, %.3f um" [expr {$dx / 2}] [expr {$dy / 2}]]
        set halo [expr {round($sensor_halo * $dbu)}]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        set intruders 0
        foreach inst $cells {
            set cell [$inst getBBox]
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                incr intruders
            }
        }
        expect [expr {$intruders == 0}] "$intruders cells inside the sensor halo"
        # Sample the halo on a 0.25 um grid
        # On M4 only the west strip and the pins' own 0.5 um may stay open, for the stubs to the west-edge pins.
        set step [expr {round(0.25 * $dbu)}]
        set pin_depth [expr {round(0.5 * $dbu)}]
        set open_points {}
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            set boxes {}
            foreach obstruction [$block getObstructions] {
                set obs [$obstruction getBBox]
                set obs_layer [$obs getTechLayer]
                if {$obs_layer ne "NULL" && [$obs_layer getName] eq $layer} {
                    lappend boxes [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
                }
            }
            set open 0
            for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
                for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
                    set inside 0
                    foreach corners $boxes {
                        lassign $corners bx0 by0 bx1 by1
                        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                            set inside 1
                            break
                        }
                    }
                    if {!$inside && !($layer eq "M4" && $x < [$box xMin] + $pin_depth)} {
                        incr open
                    }
                }
            }
            if {$open} {
                lappend open_points "$layer:$open"
            }
        }
        expect [expr {[llength $open_points] == 0}] \
            "signal blockage over sensor and halo on M1 to M7[expr {[llength $open_points] ? ", open points $open_points" : ""}]"
    }
}

puts "check_floorplan: $design, [expr {$checks - $failures}] passed, $failures failed"
if {$failures || $checks == 0} {
    exit 1
}
