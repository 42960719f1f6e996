# Top clock tree

# Build the tree of SLVT buffers, as in the tile. The SRAM clock pins stay on
# their nets as sinks of the tree, which gives each one a leaf buffer at
# its pin in step with the registers.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew 20
set clock_cluster_size 64

# Aim the leaves at 50 ps at SS, so that routing leaves margin under the
# 60 ps limit. Wires between tree cells are kept under 70 um, because the
# upper nets otherwise reached clock gates 130 um away with 98 ps of slew.
set clock_max_slew 50

source flow/lib/clock_groups.tcl

proc before_clock_tree {} {
  set_cts_config -distance_between_buffers 70
}

# Legalize the tree, rebuild scan_en on the final places and report
proc after_clock_tree {} {
  detailed_placement
  rebuild_scan_enable_tree
  estimate_parasitics -placement
  report_clock_groups tree SS clk arrival_max_rise slew_max_rise
  report_clock_groups tree FF clk arrival_min_rise slew_min_rise
  report_scan_enable_slew
}

# Print the worst scan_en slew at its loads at SS, with the case analysis
# of the functional mode lifted for the measurement
proc report_scan_enable_slew {} {
  global scan_enable_pins
  unset_case_analysis [get_ports scan_en]
  set worst 0.0
  set worst_pin ""
  foreach name $scan_enable_pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  puts [format "clock scan_en: slew up to %.1f ps at SS at %s" $worst $worst_pin]
}

# Split loads into groups of at most size pins whose box is at most span
# wide and high, cutting each box across its longer side
proc scan_enable_groups {loads size span} {
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] <= $size && max($width, $height) <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [scan_enable_groups [lrange $sorted $half end] $size $span]]
}

# Drive loads from a new buffer at the given place, or at their centre,
# and return its input as a load of the level above
proc scan_enable_buffer {master loads {place {}}} {
  global scan_enable_count
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master "scan_enable_tree_$scan_enable_count"]
  set net [odb::dbNet_create $block "scan_enable_net_$scan_enable_count"]
  incr scan_enable_count
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load term x y
    $term disconnect
    $term connect $net
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $place]} {
    lassign $place x y
  } else {
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# Replace the scan_en tree of placement by one on the loads' final places.
# The tree builder moves clock gates next to their registers, which left
# gates up to 234 um from the leaf that placement had given them.
proc rebuild_scan_enable_tree {} {
  global scan_enable_count scan_enable_pins
  set scan_enable_count 0
  set scan_enable_pins {}
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  set port_net [$port getNet]

  # Collect the loads behind the old buffers
  set loads {}
  set block_loads {}
  set old_buffers {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend old_buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
        continue
      }
      lappend scan_enable_pins "[$inst getName]/[[$term getMTerm] getName]"
      if {[$master isBlock]} {
        set box [$term getBBox]
        lappend block_loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        set box [$inst getBBox]
        lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }

  # Remove the old buffers and their nets
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # Leaves of at most 16 pins within 25 um, branches of at most 6 within
  # 100 um, widened where a level would not shrink. Each tile pin gets a leaf of its own at the pin, because a tile
  # pin shared with flops in the channel missed its slew limit.
  set dbu [ord::microns_to_dbu 1.0]
  set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
  set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set level_loads {}
  foreach group [scan_enable_groups $loads 16 [expr {25 * $dbu}]] {
    lappend level_loads [scan_enable_buffer $leaf_master $group]
  }
  foreach load $block_loads {
    lappend level_loads [scan_enable_buffer $leaf_master [list $load] [lrange $load 1 2]]
  }
  set leaves [llength $level_loads]
  set levels 1
  set span [expr {100 * $dbu}]
  while {[llength $level_loads] > 1} {
    set groups [scan_enable_groups $level_loads 6 $span]
    if {[llength $groups] == [llength $level_loads]} {
      set span [expr {2 * $span}]
      continue
    }
    set next {}
    foreach group $groups {
      lappend next [scan_enable_buffer $branch_master $group]
    }
    set level_loads $next
    incr levels
  }

  # Repeat the root's input every 40 um back to a buffer at the pin
  set box [$port getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [lindex $level_loads 0] root_input root_x root_y
  set repeaters [expr {int(hypot($root_x - $pin_x, $root_y - $pin_y) / (40 * $dbu))}]
  set load [lindex $level_loads 0]
  for {set step $repeaters} {$step >= 0} {incr step -1} {
    set x [expr {int($pin_x + ($root_x - $pin_x) * $step / ($repeaters + 1.0))}]
    set y [expr {int($pin_y + ($root_y - $pin_y) * $step / ($repeaters + 1.0))}]
    set load [scan_enable_buffer $branch_master [list $load] [list $x $y]]
  }
  [lindex $load 0] connect $port_net

  # Keep the new tree from repair, which resized the old one's buffers
  set_dont_touch [get_cells scan_enable_tree_*]
  set_dont_touch [get_nets scan_enable_net_*]
  puts "clock scan_en: [expr {[llength $loads] + [llength $block_loads]}] pins, $leaves leaves, $levels levels, [expr {$repeaters + 1}] repeaters, [llength $old_buffers] old buffers removed"
}
