# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# Note each register's clock domain
set domain [dict create]
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -edge_triggered] {
        dict set domain [get_full_name $register] [get_name $clock]
    }
}

# Swap each plain flop for the scan flop of its Vt
# SDFHx1 stores the inverse like DFFHQN and has only QN, so QN keeps its function.
# SI is tied low in groups until the chains are stitched by location after placement.
set tie_group 16
set swapped 0
set tie_net NULL
set list [open $out/reports/scan_flops.txt w]
set flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
foreach name [lsort -dictionary $flops] {
    set inst [$block findInst $name]
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    [$scan findITerm CLK] connect $clock_net
    [$scan findITerm D] connect $data_net
    if {$output_net ne "NULL"} {
        [$scan findITerm QN] connect $output_net
    }
    [$scan findITerm SE] connect $scan_enable

    if {$swapped % $tie_group == 0} {
        set tie_net [odb::dbNet_create $block scan_tie_[expr {$swapped / $tie_group}]]
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] scan_tie_[expr {$swapped / $tie_group}]]
        [$tie findITerm L] connect $tie_net
    }
    [$scan findITerm SI] connect $tie_net

    # A synchronizer's first stage must never end a chain, so the stitch needs to know it.
    set role [expr {[string match *first_stage* $name] ? "sync_first" : "data"}]
    set clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
    puts $list "$name $clock $role"
    incr swapped
}
close $list
puts "scan_swap: $swapped flops swapped, SI tied in groups of $tie_group"
