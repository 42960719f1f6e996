# Tile clock tree

# Build the tree of SLVT buffers, which took the latency from 277-304 ps to
# 169-191 ps at SS. The lane gates' enables lose the tree's latency ahead of
# the gates, and port paths lose the derates on the whole latency.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL

# Bound the skew, because the tree builder otherwise spends skew on timing
# and the registers on port paths must stay within 30 ps of the mean arrival.
# Leaves of up to 64 sinks save a level under the lane and row clock gates,
# whose enables come from the ports.
set clock_max_skew 20
set clock_max_slew 60
set clock_cluster_size 64
