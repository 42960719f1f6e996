# Top floorplan

# Size the die from the tile outline
set tile_master [[ord::get_db] findMaster syrk_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set spine_height [expr {2 * $bank_height + $strip_height}]
set tiles_width [expr {4 * $tile_width + 3 * $tile_channel}]
set die_width [snap_up [expr {$west_end + $tiles_width + $east_end}] [expr {4 * $site_width}]]
set die_height [snap_up [expr {2 * $edge_margin_y + 2 * $tile_height + 2 * $tile_channel + $spine_height}] [expr {2 * $row_height}]]
set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height))}]
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width))}]
puts [format "floorplan: die %.3f x %.3f um, spine %.1f um high" $die_width $die_height $spine_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $sites * $site_width}] [expr {$core_margin + $rows * $row_height}]] \
  -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Heights of the rows, from south to north
set south_tiles_y $edge_margin_y
set spine_y [expr {$south_tiles_y + $tile_height + $tile_channel}]
set transposed_row_y $spine_y
set strip_y [expr {$spine_y + $bank_height}]
set copy_row_y [expr {$strip_y + $strip_height}]
set north_tiles_y [expr {$spine_y + $spine_height + $tile_channel}]

# Place the tiles in two rows of four, pins facing the spine
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "syrk_tile"} {
    continue
  }
  regexp {u_tile(\d+)$} [$inst getName] -> tile
  set x [expr {$west_end + ($tile % 4) * ($tile_width + $tile_channel)}]
  if {$tile < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_tiles_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_tiles_y] -orientation MX
  }
}

# Place the banks in face-to-face pairs, A copy north of the strip and
# transposed copy south of it. Banks 2p (MY) and 2p+1 (R0) share pair p's pin
# channel, so the same bank number of both copies sits in one column.
set pair_width [expr {2 * $bank_width + $bank_pin_channel}]
set banks_x [expr {$west_end + $banks_offset}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_([at])\\?\[(\d+)\\?\]} $name -> copy bank]} {
    error "floorplan: bank $name is neither an A-copy nor a transposed-copy bank"
  }
  set pair [expr {$bank / 2}]
  set x [expr {$banks_x + $pair * ($pair_width + $bank_pair_gap)}]
  set y [expr {$copy eq "a" ? $copy_row_y : $transposed_row_y}]
  if {$bank % 2 == 0} {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$x + $bank_width + $bank_pin_channel}] $y] -orientation R0
  }
}

# Stack the FP64 partial memories and the mirror buffers in face-to-face
# pairs at the east end of the spine, between the drain from the strip and
# the res_* pins. Their M4 pins stand 0.144 um apart, so each pin edge sits
# midway between two M5 straps: with a strap 0.9 um from the edge, the via
# stacks of the straps left no room to reach the pins, and detailed routing
# ended with 700 violations there. The pins of an unmirrored memory are also
# kept half a track off the M5 tracks. With a track over their centres, the
# router stacked the pins' V5 cuts in one column, which left 780 cut and
# spacing violations.
set regfiles {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master]} {
    lappend regfiles [list $master [$inst getName]]
  }
}
set mirror [lsort -index 1 [lsearch -all -inline -index 0 $regfiles fakeregfile_64x64]]
set partials [lsort -index 1 [lsearch -all -inline -index 0 $regfiles fakeregfile_128x64]]
set regfile_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
set strap_origin [expr {$core_margin + $strap_offset}]
set east_x [expr {$west_end + $tiles_width}]
set pair_center [expr {$east_x + ($die_width - $east_x) / 2}]
set pin_edge [expr {$pair_center + $regfile_pin_channel / 2}]
set pin_edge [expr {$strap_origin + $strap_pitch / 2 + $strap_pitch * floor(($pin_edge - $strap_origin - $strap_pitch / 2) / $strap_pitch)}]
set pin_edge [expr {$pin_edge + $m5_pitch / 2}]
set order [concat $partials $mirror]
set stack_height 0.0
for {set index 0} {$index < [llength $order]} {incr index 2} {
  set height 0.0
  foreach item [lrange $order $index [expr {$index + 1}]] {
    set height [expr {max($height, [ord::dbu_to_microns [[[ord::get_db] findMaster [lindex $item 0]] getHeight]])}]
  }
  lappend row_heights $height
  set stack_height [expr {$stack_height + $height}]
}
set stack_height [expr {$stack_height + ([llength $row_heights] - 1) * $regfile_row_gap}]
set y [expr {$strip_y + $strip_height / 2 + $stack_height / 2}]
set row 0
for {set index 0} {$index < [llength $order]} {incr index 2} {
  set y [expr {$y - [lindex $row_heights $row]}]
  lassign [lindex $order $index] master name
  place_macro -macro_name $name -location [list [expr {$pin_edge - $regfile_pin_channel - $regfile_width}] $y] -orientation MY
  if {$index + 1 < [llength $order]} {
    lassign [lindex $order [expr {$index + 1}]] master name
    place_macro -macro_name $name -location [list $pin_edge $y] -orientation R0
  }
  set y [expr {$y - $regfile_row_gap}]
  incr row
}

# Keep cells out of the slivers between the backs of neighbouring bank pairs
set block [ord::get_db_block]
for {set pair 0} {$pair < 5} {incr pair} {
  set left [expr {$banks_x + ($pair + 1) * $pair_width + $pair * $bank_pair_gap}]
  foreach y [list $transposed_row_y $copy_row_y] {
    odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $y] \
      [ord::microns_to_dbu [expr {$left + $bank_pair_gap}]] [ord::microns_to_dbu [expr {$y + $bank_height}]]
  }
}

# Keep logic out of the channels between the tiles, so that the routes
# through each channel stay with the pins there. Buffers and repair may
# still go in, because the blockages are soft.
foreach tile_row_y [list $south_tiles_y $north_tiles_y] {
  for {set gap 0} {$gap < 3} {incr gap} {
    set left [expr {$west_end + ($gap + 1) * $tile_width + $gap * $tile_channel}]
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $tile_row_y] \
      [ord::microns_to_dbu [expr {$left + $tile_channel}]] [ord::microns_to_dbu [expr {$tile_row_y + $tile_height}]]]
    $blockage setSoft
  }
}

# Put the operand stream on the west edge and the result stream on the east
# edge, both at the height of the spine
set operand_pins [concat [get_name [get_ports op_valid]] [get_name [get_ports op_ready]] [get_name [get_ports op_last]] [bus_bits op_data]]
set result_pins [concat [get_name [get_ports res_valid]] [get_name [get_ports res_ready]] [get_name [get_ports res_last]] [bus_bits res_data]]
spread_pins $operand_pins $pin_layer left $spine_y [expr {$spine_y + $spine_height}]
spread_pins $result_pins $pin_layer right $spine_y [expr {$spine_y + $spine_height}]

# Put clocks, resets, AHB and TAP in the middle channel between the south
# tiles, under the control logic at the south side of the spine's centre
set control_pins {}
foreach port [get_ports {clk rst_n hclk hresetn tck trst_n tms tdi tdo test_mode scan_en irq ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp}] {
  lappend control_pins [get_name $port]
}
foreach bus {ahb_haddr ahb_htrans ahb_hsize ahb_hwdata ahb_hrdata} {
  set control_pins [concat $control_pins [bus_bits $bus]]
}
set middle_channel_x [expr {$west_end + 2 * $tile_width + $tile_channel}]
spread_pins $control_pins $south_pin_layers bottom $middle_channel_x [expr {$middle_channel_x + $tile_channel}]

# Put each scan chain's pins in the channel or margin nearest its tiles:
# tiles 0, 1, 4 and 5 to the west, the others and the top's own chains east
set scan_in_bits [bus_bits scan_in]
set scan_out_bits [bus_bits scan_out]
set west_scan {}
set east_scan {}
for {set bit 0} {$bit < [llength $scan_in_bits]} {incr bit} {
  set pair [list [lindex $scan_in_bits $bit] [lindex $scan_out_bits $bit]]
  set tile [expr {$bit < 44 ? -1 : ($bit - 44) / 12}]
  if {$tile in {0 1 4 5}} {
    set west_scan [concat $west_scan $pair]
  } else {
    set east_scan [concat $east_scan $pair]
  }
}
set half [expr {[llength $west_scan] / 2}]
spread_pins [lrange $west_scan 0 [expr {$half - 1}]] $south_pin_layers bottom 1.0 [expr {$west_end - 1.0}]
set west_channel_x [expr {$west_end + $tile_width}]
spread_pins [lrange $west_scan $half end] $south_pin_layers bottom $west_channel_x [expr {$west_channel_x + $tile_channel}]
set half [expr {[llength $east_scan] / 2}]
set east_channel_x [expr {$west_end + 3 * $tile_width + 2 * $tile_channel}]
spread_pins [lrange $east_scan 0 [expr {$half - 1}]] $south_pin_layers bottom $east_channel_x [expr {$east_channel_x + $tile_channel}]
spread_pins [lrange $east_scan $half end] $south_pin_layers bottom [expr {$east_x + 1.0}] [expr {$die_width - 1.0}]

check_all_pins_placed [concat $operand_pins $result_pins $control_pins $west_scan $east_scan]
