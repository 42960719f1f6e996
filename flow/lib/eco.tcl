# ECO stage on the routed layout

source flow/lib/common.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
read_kit_corners
read_db $build_dir/route.odb
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(LAYOUT_DONT_USE)

# Time the routed wires at both corners
if {[info procs read_parasitics] ne ""} {
  read_parasitics $build_dir/route
} else {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set ::clock_tree_built 1
if {[info procs read_constraints] ne ""} {
  read_constraints
} else {
  read_sdc constraints/$level.func.sdc
}
set_propagated_clock [all_clocks]
report_slack route

# Repair the last misses on the extracted wires. Only the nets whose pins
# change are routed again, on their own guides.
remove_fillers
global_route -start_incremental
hold_synchronizers 1
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
hold_synchronizers 0

# Let the level trade threshold voltages on the repaired layout
if {[info procs after_eco_repair] ne ""} {
  after_eco_repair
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

# Fill the rows and tie the fillers to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Let the level change its power grid on the routed layout
if {[info procs after_eco_route] ne ""} {
  after_eco_route
}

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
if {[info procs read_parasitics] ne ""} {
  read_parasitics $build_dir/final
} else {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build_dir/final.spef
}
report_slack final
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/final_ends.txt
report_checks -path_delay min -group_path_count 10 -format end >> $build_dir/final_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build_dir/final_paths.txt
report_clock_latency > $build_dir/final_clock.txt
