# Floorplan stage

source flow/lib/common.tcl
source flow/$level/setup.tcl
open_stage scan

# Snap a length up to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Sum the standard-cell area of the netlist
proc netlist_cell_area {} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
  }
  return $area
}

# Place a pin on a track of its layer, on one edge of the die
proc place_edge_pin {name layer position edge} {
  set tracks [dict create M3 {0.009 0.036 0.018} M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024}]
  lassign [dict get $tracks $layer] offset pitch width
  set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  switch $edge {
    bottom { set location [list $position 0.0] }
    top { set location [list $position $die_height] }
    left { set location [list 0.0 $position] }
    right { set location [list $die_width $position] }
  }
  if {$edge in {bottom top}} {
    set size [list $width 0.192]
  } else {
    set size [list 0.192 $width]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Spread pins evenly over a stretch of one edge, taking the layers in turn
proc spread_pins {pins layers edge from to} {
  if {![llength $pins]} {
    return
  }
  set step [expr {double($to - $from) / [llength $pins]}]
  set position [expr {$from + $step / 2}]
  set index 0
  foreach pin $pins {
    place_edge_pin $pin [lindex $layers [expr {$index % [llength $layers]}]] $position $edge
    set position [expr {$position + $step}]
    incr index
  }
}

# Names of the bits of a port bus, lowest first
proc bus_bits {name} {
  set bits {}
  foreach port [get_ports $name*] {
    set full [get_name $port]
    if {[regexp "^$name\\\[(\\d+)\\\]\$" $full -> bit]} {
      lappend bits [list $bit $full]
    }
  }
  return [lmap item [lsort -integer -index 0 $bits] { lindex $item 1 }]
}

# Fail unless every port has a place
proc check_all_pins_placed {placed} {
  set ports [llength [get_ports *]]
  set count [llength $placed]
  if {$count != $ports} {
    error "floorplan: $count of $ports ports placed"
  }
}

source flow/$level/floorplan.tcl

# Add taps and end caps within the kit's distance
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

save_stage floorplan
