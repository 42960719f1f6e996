# Clock tree stage

source flow/lib/common.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl

# Open the placement with ideal clocks at both corners
read_kit_corners
read_db $build_dir/place.odb
set_wire_values
read_sdc constraints/$level.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(LAYOUT_DONT_USE)
estimate_parasitics -placement
report_slack place

# Build the tree, with the level's own steps around it
if {[info procs before_clock_tree] ne ""} {
  before_clock_tree
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size
if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}
detailed_placement

# Take the port budgets from the tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack tree
report_clock_skew > $build_dir/cts_skew.txt

# Repair setup, then hold, which the fast corner sets
hold_synchronizers 1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
hold_synchronizers 0
detailed_placement
check_placement

estimate_parasitics -placement
report_slack cts
report_clock_skew >> $build_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/cts_ends.txt
report_checks -path_delay min -group_path_count 10 -format end >> $build_dir/cts_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build_dir/cts_paths.txt

save_stage cts
