# Netlist and parasitics
source flow/common.tcl
read_liberty_views SS
read_db $out/7_final.odb

# Write the netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/7_final.v
puts "final: wrote $out/7_final.v"

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/7_final.spef
puts "final: wrote $out/7_final.spef"

# Write the constraints as timed on the extracted layout
read_spef $out/7_final.spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out/7_final.sdc
puts "final: wrote $out/7_final.sdc"
