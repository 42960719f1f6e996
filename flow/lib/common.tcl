# Flow library

set level $::env(LEVEL)
set build_dir build/$level
set threads $::env(THREADS)

# Read the technology, cell and macro LEFs and the views of lower levels
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [level_views lef]] {
    read_lef $lef
  }
}

# List the Liberty files of one corner (slow, typical or fast)
proc corner_libraries {corner} {
  set cells [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
  return [concat $::env($cells) $::env(MACRO_LIBS) [level_views $corner.lib]]
}

# Read the kit at one corner
proc read_kit {{corner slow}} {
  read_views
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

# Read the slow corner for setup and the fast corner for hold in one session.
# The SRAMs have one typical view, which serves both.
proc read_kit_corners {} {
  define_corners slow fast
  read_views
  foreach corner {slow fast} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the database of an earlier stage with its constraints
proc open_stage {stage} {
  global build_dir level
  read_kit
  read_db $build_dir/$stage.odb
  read_sdc constraints/$level.func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Set the wire values, with clock wires priced as M5, which the tree is
# routed on, rather than at the platform's 51 ohm/um
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Open a stage behind the clock tree at both corners. The parasitics are
# estimated before the SDC is read, because the port budgets count from the
# mean arrival of the tree that the SDC measures.
proc open_tree_stage {stage parasitics} {
  global build_dir level
  read_kit_corners
  read_db $build_dir/$stage.odb
  set_wire_values
  estimate_parasitics -$parasitics
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
}

# Tile views that the top reads
proc level_views {kind} {
  global level
  if {$level ne "syrk_top"} {
    return {}
  }
  if {$kind eq "lef"} {
    return [list build/syrk_tile/abstract/syrk_tile.lef]
  }
  return [list build/syrk_tile/abstract/syrk_tile_$kind]
}

# Keep the synchronizer flops from repair, or release them. Repair cloned
# the reset synchronizers' stages, so that a first stage no longer fed one
# flop alone. The flops are released before the clock tree and the saves,
# because the tree builder reconnects their clock pins.
proc hold_synchronizers {hold} {
  set flops [get_cells -quiet -hierarchical {*_sync.stage* *_reset.stage*}]
  if {$hold} {
    set_dont_touch $flops
    puts "synchronizers: [llength $flops] flops kept from repair"
  } else {
    unset_dont_touch $flops
  }
}

# Repair hold to a margin. A level that names hold_buffer_vt gets its hold
# buffers of that threshold alone: every other buffer and delay cell is
# barred while hold is repaired and freed again after it.
proc repair_hold {margin} {
  if {![info exists ::hold_buffer_vt]} {
    repair_timing -hold -hold_margin $margin
    return
  }
  set barred [concat [get_lib_cells -quiet */BUF*] [get_lib_cells -quiet */HB*]]
  set barred [lsearch -all -inline -not -glob [lmap cell $barred {get_name $cell}] *_$::hold_buffer_vt]
  set_dont_use $barred
  repair_timing -hold -hold_margin $margin
  unset_dont_use $barred
  set_dont_use $::env(LAYOUT_DONT_USE)
  puts "hold: buffers of $::hold_buffer_vt alone, [llength [lsort -unique $barred]] other buffers barred"
}

# Save a stage and print its figures
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "stage $stage: [stage_figures]"
}

# Area, utilization and cell count of the block, without fillers
proc stage_figures {} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    set cell_area [expr {$cell_area + $area}]
    if {![$master isBlock]} {
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
  set utilization [expr {$core_area > 0 ? 100.0 * $cell_area / $core_area : 0.0}]
  return [format "cells %d area_um2 %.1f core_um2 %.1f util_pct %.2f" $cells $cell_area $core_area $utilization]
}

# Print setup and hold slack in ps
proc report_slack {stage} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set total [sta::total_negative_slack_cmd max]
  puts [format "timing %s: wns_ps %.1f tns_ps %.1f hold_ps %.1f" $stage \
    [expr {min(0.0, $setup) * 1e12}] [expr {$total * 1e12}] [expr {$hold * 1e12}]]
}
