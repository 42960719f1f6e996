# Global route stage

source flow/lib/common.tcl
source flow/$level/setup.tcl
open_tree_stage cts placement
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(LAYOUT_DONT_USE)

# Cut the capacity of the lower layers, where cell pins and rails take
# tracks, and leave the upper layers nearly whole
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack routed

# Repair on the routes, then route the changed nets again. Design repair
# is left to the earlier stages, because on the routes it also buffers long
# wires, which took 103,882 buffers at the top.
global_route -start_incremental
hold_synchronizers 1
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
hold_synchronizers 0
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_slack grt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/grt_ends.txt
report_checks -path_delay min -group_path_count 10 -format end >> $build_dir/grt_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build_dir/grt_paths.txt

save_stage grt
