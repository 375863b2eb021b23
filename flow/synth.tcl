# Synthesis
yosys -import

set design $::env(DESIGN)
source flow/platform.tcl
source flow/settings/$design.tcl
set out build/$design
file mkdir $out/reports

# Read cells
puts "synth: reading $design"
set corner SS
set cell_libs [cell_liberty $vt_flavors $corner]
foreach lib $cell_libs {
    read_liberty -lib -overwrite $lib
}

# Read RTL, hardened blocks by their ports only
foreach file [split [string trim $::env(RTL_FILES)]] {
    if {[file rootname [file tail $file]] in $hard_blocks} {
        read_verilog -lib $file
    } else {
        read_verilog $file
    }
}

# Replace stubs by macro views
foreach macro $macros {
    read_liberty -lib -overwrite [macro_liberty $macro $corner]
}
hierarchy -check -top $design

# Elaborate and flatten
puts "synth: elaborating"
synth -top $design -flatten -run :fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# Name each flop after its register bit
splitnets
renames -wire -suffix _reg t:\$_*DFF*

# Map flops
# DFFHQx4 has no scan twin, so it is barred and flops map to DFFHQNx1 (QN only), which the scan swap keeps.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
puts "synth: mapping flops and logic"
dfflibmap -liberty $liberty_dir/asap7sc7p5t_SEQ_[lindex $vt_flavors 0]_$corner.lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
# ABC sees each net loaded with four buffer inputs (3.9 fF).
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[vt_tag [lindex $vt_flavors 0]]"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -D $abc_target_ps -constr $constraints {*}$liberty_args {*}$dont_use_args \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Clean up the netlist
splitnets
opt_clean -purge
set tie [vt_tag [lindex $vt_flavors 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie H -locell TIELOx1_ASAP7_75t_$tie L
insbuf -buf BUFx2_ASAP7_75t_$tie A Y
check -assert -mapped

# Report size and Vt split
set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
}
foreach macro $macros {
    lappend lib_args -liberty [macro_liberty $macro $corner]
}
tee -o $out/reports/synth_stat.txt stat {*}$lib_args

proc count_cells {pattern} {
    return [llength [tee -q -s result.string select -list $::design/t:$pattern]]
}
set cells [count_cells *_ASAP7_75t_*]
set flops [expr {[count_cells DFF*] + [count_cells SDF*]}]
set report [open $out/reports/synth_vt.txt w]
puts $report "cells $cells"
puts $report "flops $flops"
foreach flavor $vt_flavors {
    set count [count_cells *_ASAP7_75t_[vt_tag $flavor]]
    puts $report [format "%s %d %.1f%%" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $report
puts [exec cat $out/reports/synth_vt.txt]

puts "synth: writing $out/1_synth.v"
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
