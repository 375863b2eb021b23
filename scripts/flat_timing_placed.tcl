# Placed netlists for flat timing

set design $::env(DESIGN)
set out build/flat_timing/placed
source flow/platform.tcl
source flow/settings/$design.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count 4
file mkdir $out

# Read the placed database
foreach lib [cell_liberty $vt_flavors SS] {
    read_liberty $lib
}
foreach macro [concat $macros $hard_blocks] {
    read_liberty [macro_liberty $macro SS]
}
read_db build/$design/4_place.odb
source $platform_dir/setRC.tcl

# Estimate wire parasitics from placement
# The estimate has no corner of its own, so the one file stands for SS and FF alike.
estimate_parasitics -placement -spef_file $out/$design.spef
puts "flat_timing_placed: wrote $out/$design.spef"

# Write the netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v
puts "flat_timing_placed: wrote $out/$design.v"
