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

# Place a pin on a track of its layer, on the die edge
proc place_edge_pin {name layer x edge} {
  set tracks [dict create M3 {0.009 0.036 0.018} M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024}]
  lassign [dict get $tracks $layer] offset pitch width
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  set y [expr {$edge eq "bottom" ? 0.0 : [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.192] -force_to_die_boundary
}

source flow/$level/floorplan.tcl

# Add taps and end caps within the kit's distance
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

save_stage floorplan
