# Floorplan fault for the floorplan check
# Usage: DESIGN=fxm_partition DATABASE=<placed .odb> FAULT=<output .odb> openroad -exit -no_init scripts/floorplan_fault.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move one lane pin to the north edge
set bterm [$block findBTerm {pcs_block[0]}]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        odb::dbBox_destroy $box
    }
    set layer [[$block getTech] findLayer M5]
    odb::dbBox_create $bpin $layer [expr {[$die xMin] + 2000}] [expr {[$die yMax] - 200}] [expr {[$die xMin] + 2024}] [$die yMax]
}

# Turn the first mirrored bank round
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

write_db $::env(FAULT)
puts "floorplan_fault: wrote $::env(FAULT) with pcs_block\[0\] on the north edge and one bank turned"
