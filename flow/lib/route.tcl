# Detailed route stage

source flow/lib/common.tcl
source flow/$level/setup.tcl
open_tree_stage grt global_routing
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(LAYOUT_DONT_USE)
source flow/$level/eco.tcl

# Route on the global guides
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# Check the antenna rules, which the ASAP7 LEF does not define, so that
# diode repair has nothing to do
check_antennas -verbose

# Fill the rows and tie the fillers to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count the router's violations on the filled layout
drt::check_drc -output_file $build_dir/final_drc.rpt
set report [open $build_dir/final_drc.rpt]
set markers [regexp -all -nocase -line {^\s*violation type} [read $report]]
close $report
puts "drc final: $markers router violations"

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "stage final: [stage_figures]"

# Time the extracted layout at both corners
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
report_slack final
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/final_ends.txt
report_checks -path_delay min -group_path_count 10 -format end >> $build_dir/final_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build_dir/final_paths.txt
report_clock_latency > $build_dir/final_clock.txt
