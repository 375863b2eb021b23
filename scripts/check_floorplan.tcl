# Floorplan, scan and layout targets
# Usage: DESIGN=<level> DATABASE=<2_floorplan, 4_place or 7_final .odb> openroad -exit -no_init scripts/check_floorplan.tcl

set design $::env(DESIGN)
set database $::env(DATABASE)
set stage placed
if {[string match *2_floorplan* [file tail $database]]} {
    set stage floorplan
} elseif {[string match *7_final* [file tail $database]]} {
    set stage final
}
puts "check_floorplan: $design, $stage database $database"
if {![file exists $database]} {
    puts "check_floorplan: FAIL  $database is missing"
    exit 1
}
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
# Logic cells are those with a signal pin in the rows, so fill, decap and taps are left out as in
# signoff's placed_cells. Tie cells count.
set macros {}
set plain_flops {}
set scan_flops 0
set cells {}
set logic_cells 0
set flavors [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] && [string match CORE* [$master getType]]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr logic_cells
                if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
                    set flavor unknown
                }
                dict incr flavors $flavor
                break
            }
        }
    }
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

# Check the SLVT share of the logic cells
if {$stage eq "final"} {
    set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
    set unknown [expr {[dict exists $flavors unknown] ? [dict get $flavors unknown] : 0}]
    set share [expr {$logic_cells ? 100.0 * $slvt / $logic_cells : 0.0}]
    expect [expr {$logic_cells > 0 && $unknown == 0 && $share <= 35.0}] \
        [format "SLVT %d of %d logic cells, %.1f%%, limit 35%%%s" $slvt $logic_cells $share \
        [expr {$unknown ? ", $unknown of unknown flavour" : ""}]]
}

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
if {$stage eq "floorplan"} {
    puts "check_floorplan: note  supply straps not judged, the grid is built after the floorplan"
} elseif {$stage eq "final"} {
    puts "check_floorplan: note  supply straps up to M$highest, judged by signoff on the routed database"
} else {
    expect [expr {$highest > 0 && $highest <= [string range $layer_limit 1 end]}] "supply straps up to M$highest, limit $layer_limit"
}

# Sum utilization over the core, without fill
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]

if {$design eq "fxm_partition"} {
    # Check utilization at the floorplan, before placement adds buffers
    if {$stage eq "floorplan"} {
        expect [expr {abs($utilization - 56.0) <= 1.0}] [format "utilization %.1f%% against 56%%" $utilization]
    } elseif {$stage eq "final"} {
        puts [format "check_floorplan: note  final utilization %.1f%% without fill, judged at the floorplan" $utilization]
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
    if {$stage eq "final"} {
        puts [format "check_floorplan: note  die aspect %.4f, judged by signoff's die_aspect goal on the routed database" $aspect]
    } else {
        expect [expr {$aspect >= 1.499 && $aspect <= 1.501}] [format "die aspect %.4f" $aspect]
    }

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

        # Check routed signal wires and vias over the sensor and halo
        # Each sensor net may reach its own pin on M4 along the corridor that the blockage leaves it.
        if {$stage eq "final"} {
            set highest_number [[[$block getTech] findLayer M7] getNumber]
            set corridor_margin [expr {round(0.04 * $dbu)}]
            set corridors [dict create]
            foreach iterm [$sensor getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set pin [$iterm getBBox]
                dict set corridors [[$iterm getNet] getName] \
                    [list [$pin xMax] [expr {[$pin yMin] - $corridor_margin}] [expr {[$pin yMax] + $corridor_margin}]]
            }

            # Sort one shape into stub, intruder or neither
            proc judge_shape {net layer left bottom right top} {
                if {$right <= $::x0 || $left >= $::x1 || $top <= $::y0 || $bottom >= $::y1} {
                    return
                }
                if {[$layer getType] ni {ROUTING CUT} || [$layer getNumber] > $::highest_number} {
                    return
                }
                set layer_name [$layer getName]
                if {$layer_name eq "M4" && [dict exists $::corridors $net]} {
                    lassign [dict get $::corridors $net] pin_end low high
                    if {$right <= $pin_end && $bottom >= $low && $top <= $high} {
                        incr ::stubs
                        return
                    }
                }
                dict lappend ::intruders $net $layer_name
            }

            set routed 0
            set stubs 0
            set intruders [dict create]
            set walker [odb::dbWirePathItr]
            set path [odb::dbWirePath]
            set path_shape [odb::dbWirePathShape]
            foreach net [$block getNets] {
                if {[$net getSigType] in {POWER GROUND}} {
                    continue
                }
                set name [$net getName]
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    incr routed
                    $walker begin $wire
                    while {[$walker getNextPath $path]} {
                        while {[$walker getNextShape $path_shape]} {
                            set shape [$path_shape cget -shape]
                            set left [$shape xMin]
                            set bottom [$shape yMin]
                            set right [$shape xMax]
                            set top [$shape yMax]
                            if {$right <= $x0 || $left >= $x1 || $top <= $y0 || $bottom >= $y1} {
                                continue
                            }
                            if {![$shape isVia]} {
                                judge_shape $name [$shape getTechLayer] $left $bottom $right $top
                                continue
                            }
                            set via [$shape getTechVia]
                            if {$via eq "NULL"} {
                                set via [$shape getVia]
                            }
                            set outline [$via getBBox]
                            set dx [expr {$left - [$outline xMin]}]
                            set dy [expr {$bottom - [$outline yMin]}]
                            foreach via_box [$via getBoxes] {
                                judge_shape $name [$via_box getTechLayer] [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
                                    [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]
                            }
                        }
                    }
                }

                # Take a special via whole, on each layer that it joins
                foreach special [$net getSWires] {
                    foreach special_box [$special getWires] {
                        set layers [list [$special_box getTechLayer]]
                        if {[$special_box isVia]} {
                            set via [$special_box getTechVia]
                            if {$via eq "NULL"} {
                                set via [$special_box getBlockVia]
                            }
                            set layers [lmap via_box [$via getBoxes] {$via_box getTechLayer}]
                        }
                        foreach layer $layers {
                            judge_shape $name $layer [$special_box xMin] [$special_box yMin] [$special_box xMax] [$special_box yMax]
                        }
                    }
                }
            }
            set offenders [lmap {net layers} $intruders {string cat $net ":" [join [lsort -unique $layers] ,]}]
            set message "[dict size $intruders] signal nets routed over sensor and halo on M1 to M7"
            append message " ($routed routed nets, $stubs shapes of pin stubs on M4)"
            if {[dict size $intruders]} {
                append message ": [join [lrange $offenders 0 4] {, }]"
            } elseif {$routed == 0} {
                append message ", but the database holds no routed signal net"
            }
            expect [expr {$routed > 0 && [dict size $intruders] == 0}] $message
        }
    }
}

puts "check_floorplan: $design, [expr {$checks - $failures}] passed, $failures failed"
if {$failures || $checks == 0} {
    exit 1
}
