# Tile abstract for the top

source flow/lib/common.tcl
read_kit
read_db $build_dir/place.odb

# Write the views without the port driver, so that the top does not count
# the driving cell twice in every arc
set ::syrk_timing_view 1
read_sdc constraints/$level.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
write_timing_model -library_name ${level}_slow -cell_name $level $build_dir/abstract/${level}_slow.lib
puts "abstract: [stage_figures]"
