# Detailed route stage

source flow/lib/common.tcl
source flow/$level/setup.tcl
open_tree_stage grt global_routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(LAYOUT_DONT_USE)

# Route on the global guides
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# Check the antenna rules, which the ASAP7 LEF does not define, so that
# diode repair has nothing to do
check_antennas -verbose

# Save the routed layout for the ECO stage
save_stage route
