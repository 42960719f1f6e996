# Tile abstract for the top

source flow/lib/common.tcl
set corner $::env(CORNER)
read_kit $corner
read_db $build_dir/place.odb

# Write the views without the port driver, so that the top does not count
# the driving cell twice in every arc
set ::syrk_timing_view 1
read_sdc constraints/$level.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write one corner a session, because a session with several corners gives
# the fast view the slow clock-to-output
file mkdir $build_dir/abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/abstract/${level}_$corner.lib
puts "abstract $corner: [stage_figures]"
