# Partition settings

# Synthesis
set vt_flavors {LVT RVT SLVT}
set macros {fakeregfile_128x64}
set hard_blocks {}
set abc_target_ps 888

# Floorplan
# A channel of 10 um holds the 420 M4 pins of a facing pair: 8.6 um of M3 and M5 tracks for
# their wires plus the supply straps, and rows for the hold buffers.
set core_utilization 0.56
set core_margin 1.08
set bank_channel 10.0
set bank_halo 1.08
set lane_zone 0.28
set reader_zone 0.16
set pin_pitch_tracks 2

# Power grid
set strap_pitch 4.32
set m5_strap_width 0.12
set m6_strap_width 0.288
set strap_spacing 0.096

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.68
set setup_margin 0
# Outputs that the functional SDC cuts by a false path
set cut_outputs {scan_out*}
set max_utilization 0.70

# Scan chains
# Each clock lists the scan port indices of its chains.
set scan_ports {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
