# Tile abstract for the top

source flow/lib/common.tcl
set corner $::env(CORNER)
read_kit $corner
read_db $build_dir/final.odb

# Time the routed tile on its extracted wires, with the tree propagated
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write the views without the port driver, so that the top does not count
# the driving cell twice in every arc
set ::syrk_timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# Write one corner a session, because a session with several corners gives
# the fast view the slow clock-to-output
file mkdir $build_dir/abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/abstract/${level}_$corner.lib
report_clock_latency
puts "abstract $corner: [stage_figures]"
