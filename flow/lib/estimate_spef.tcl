# Estimated parasitics of an unrouted stage

source flow/lib/common.tcl
set stage $::env(ESTIMATE_STAGE)
read_kit slow
read_db $build_dir/$stage.odb
set_wire_values

# Take the global routes where the stage has them, else the placement
if {[catch {estimate_parasitics -global_routing -spef_file $build_dir/$stage.spef} message]} {
  puts "estimate: no global routes ($message), estimating from the placement"
  estimate_parasitics -placement -spef_file $build_dir/$stage.spef
}
write_verilog $build_dir/$stage.v
puts "estimate: wrote $build_dir/$stage.spef and $build_dir/$stage.v"
