# Clock group report

source flow/lib/common.tcl
source flow/$level/setup.tcl
source flow/lib/clock_groups.tcl
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)

# Open one stage at one corner, because with several corners loaded the
# arrivals mix them
read_kit $corner
read_db $build_dir/$stage.odb
set_wire_values
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} elseif {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

foreach port {clk hclk tck} {
  if {[[ord::get_db_block] findBTerm $port] ne "NULL"} {
    report_clock_groups $stage $corner $port
  }
}
