# Partition settings after placement

# Clock tree
# The tree is built in LVT buffers, the flops' own flavour, from a BUFx24 root at the clock pin.
set cts_arguments {-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
    -sink_clustering_enable -repair_clock_nets}

# SRAM clocks
# Each SRAM's clock buffer hangs three stages above its nearest leaf, which took the partition's
# hold buffers from 12,510 to 10,133 in a trial on run P6's placement.
set sram_clock_levels 3

# Small gated branches
# A clock gate whose flops are early by more than one stage gets BUFx4 stages of about 20 ps.
set gate_buffer BUFx4_ASAP7_75t_L
set gate_stage_ps 20

# Hold buffers may reach half the cell count, since every scan link is a short hold path.
set hold_buffer_percent 50

# Hold margin in ps, above the clock's own hold uncertainty
# Hold inside a block reads a few picoseconds worse in flat timing than in the block alone.
set hold_margin 8

# Global route
# The platform takes a quarter of each layer's tracks off for the detailed router. M2 and M3 lose
# more: in run P7b the global route filled 52.6% of M2 and 57.9% of M3 against 25 to 38% on M4 to
# M6, and the detailed route's first pass left 56,562 violations, most of them on M2 (19,089
# end-of-line keep-outs and 4,950 shorts), and took 4 hours 28 minutes to end clean. With fewer
# tracks offered there, the global route lifts more of its wires to M4 to M6 and leaves M2 and M3
# to the cells' pins.
set layer_adjustment 0.25
set layer_adjustments {M2 0.45 M3 0.35}

# Detailed route
# Fourteen threads: the partition's route is the longest stage of the whole build and runs alone.
# On ten threads its first two passes took 1 h 37 min beside the top's placement stages (run P15)
# and 2 h 30 min to 3 h 03 min beside the top's route or ECO stage (runs P17 and P18).
set route_threads 14
