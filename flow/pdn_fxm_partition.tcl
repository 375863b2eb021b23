# Partition power grid
source flow/common.tcl
read_db $out/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
# The M6 straps are the block's supply pins, which the top meets with its M7 straps.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the bank supply bars
# The banks' VDD and VSS are M4 bars across their width, so the M5 straps that cross them drop vias.
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Check every supply pin
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr open
        }
    }
}
if {$open} {
    error "pdn: $open supply pins unconnected"
}

write_db $out/3_pdn.odb
