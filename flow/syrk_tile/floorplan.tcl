# Tile floorplan

# Size the outline at 1.4 high to 1 wide
set core_area [expr {[netlist_cell_area] / $core_utilization}]
set die_width [expr {sqrt(($core_area) / $aspect_ratio)}]
set die_width [snap_up [expr {$die_width + 2 * $core_margin}] [expr {4 * $site_width}]]
set die_height [snap_up [expr {$die_width * $aspect_ratio}] [expr {2 * $row_height}]]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set rows [expr {int(floor($core_height / $row_height))}]
set sites [expr {int(floor($core_width / $site_width))}]
puts [format "floorplan: die %.3f x %.3f um, %d rows of %d sites" $die_width $die_height $rows $sites]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $sites * $site_width}] [expr {$core_margin + $rows * $row_height}]] \
  -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Sort the ports by what they carry
set operand_pins {}
for {set byte 0} {$byte < 8} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend operand_pins "row_data\[[expr {8 * $byte + $bit}]\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend operand_pins "col_data\[[expr {8 * $byte + $bit}]\]"
  }
  if {$byte == 3} {
    foreach port [get_ports {col_valid col_lane* col_half ctl_* clk rst_n}] {
      lappend operand_pins [get_name $port]
    }
  }
}
set drain_pins {}
foreach port [get_ports {drn_valid drn_ready}] {
  lappend drain_pins [get_name $port]
}
set drain_pins [concat $drain_pins [bus_bits drn_data]]
set test_pins {scan_en test_mode}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Put operands and control under the MAC array, and group the drain at
# the east end, which faces the FP64 unit at the spine's east end.
# Scan pins run on M3 across the whole edge, between the others.
spread_pins $operand_pins $pin_layer bottom 1.0 [expr {0.68 * $die_width}]
spread_pins $drain_pins $pin_layer bottom [expr {0.72 * $die_width}] [expr {$die_width - 1.0}]
spread_pins $test_pins $scan_pin_layer bottom 1.0 [expr {$die_width - 1.0}]
check_all_pins_placed [concat $operand_pins $drain_pins $test_pins]
