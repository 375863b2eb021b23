# Rename cells that share a name with a net
# The clock tree stage names its SRAM, gate delay and block delay buffers after their output nets. A
# SPEF's name map then gives the net and the cell one name, and a reader takes the net's internal
# nodes (gate_delay_27:16) for pins of the cell: it drops those nodes with STA-1652, and the net
# loses its wires. Extraction and every stage that reads its SPEF rename such cells first, the same
# way, so that the names in the SPEF and the database agree.
proc rename_cells_apart_from_nets {block} {
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] ne "NULL"} {
            $inst rename ${name}_cell
            incr renamed
        }
    }
    return $renamed
}
