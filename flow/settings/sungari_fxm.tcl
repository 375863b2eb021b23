# Top settings

# Synthesis
set vt_flavors {LVT RVT SLVT}
set macros {fakeram_256x128 thermal_sensor}
set hard_blocks {fxm_partition}
set abc_target_ps 888

# Floorplan
# The die is 1.5 times as tall as wide. Its width follows the partitions and the channel between them,
# and the band across the middle takes the height that remains.
set die_aspect 1.5
set core_margin 1.08
set partition_channel 12.0
# The west and east margins hold rows for the buffers of the lanes that enter partitions 0 and 2
# straight from the west edge; with 2.16 um they had no rows, and the buffers went to the band,
# which sent each lane along the die edge over the partition (global route overflow there).
set partition_margin_x 6.48
set partition_margin_y 4.32
set sram_gap 10.0
set sram_edge 4.32
set sensor_halo 5.0
set pin_pitch_tracks 2

# Power grid
# Each net has an M7 strap every 4.8 um. At 9.6 um the band's rails dropped 1.41% on VDD and 1.69% on
# VSS (run T8-F, limit 1.2%), and the partitions' M6 straps, fed only where the top's straps cross
# them, dropped 0.98% (run P7b-F, limit 0.8%). M7 carried 3.5% of its global route capacity in run T8.
set strap_pitch 4.8
set m7_strap_width 0.544

# Clock gates
set clock_gate_master ICGx4_ASAP7_75t_L

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set setup_margin 0
# Outputs that the functional SDC cuts by a false path
set cut_outputs {scan_out*}
set max_utilization 0.90

# Scan chains
# Each clock lists the scan port indices of its chains. Indices 0 to 63 belong to the partitions.
set scan_ports {clk {64 65 66 67 68 69 70 71 72 73} reg_clk {74} sensor_clk {75}}

# Partition views
# The stages up to the detailed route read the implementation views (BLOCK_VIEWS=views_impl, from the
# partition after its clock tree); the ECO, the outputs and the top's own views read the final ones.
set block_views_dir views
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_views_dir $::env(BLOCK_VIEWS)
}
if {[info commands platform_macro_lef] eq ""} {
    rename macro_lef platform_macro_lef
    rename macro_liberty platform_macro_liberty
}
proc macro_lef {macro} {
    if {$macro eq "fxm_partition"} {
        return build/fxm_partition/$::block_views_dir/fxm_partition.lef
    }
    return [platform_macro_lef $macro]
}
proc macro_liberty {macro corner} {
    if {$macro eq "fxm_partition"} {
        return build/fxm_partition/$::block_views_dir/fxm_partition_[string tolower $corner].lib
    }
    return [platform_macro_liberty $macro $corner]
}
