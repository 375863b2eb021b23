# Partition settings after placement

# Clock tree
# The tree is built in LVT buffers, the flops' own flavour, from a BUFx24 root at the clock pin.
set cts_arguments {-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
    -sink_clustering_enable -repair_clock_nets}

# Hold margin in ps, above the clock's own hold uncertainty
# Hold inside a block reads a few picoseconds worse in flat timing than in the block alone.
set hold_margin 8

# Global route
# The platform takes a quarter of each layer's tracks off for the detailed router.
set layer_adjustment 0.25

# Detailed route
set route_threads 8
