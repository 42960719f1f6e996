# Tile clock tree

set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R

# Bound the skew, because the tree builder otherwise spends skew on timing
# and the registers on port paths must stay within 30 ps of the mean arrival.
# Leaves of up to 64 sinks at 80 ps of slew (SS) save a level under the lane
# and row clock gates, whose enables come from the ports.
set clock_max_skew 20
set clock_max_slew 80
set clock_cluster_size 64
