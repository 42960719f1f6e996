# Top power grid

# Rails and straps, with M7 across the tiles
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
# M7 takes a pair of straps at the M5 and M6 pitch, which halves the drop
# over the lower layers, because signals use 14% of the layer at global route
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.616 -pitch $strap_pitch -offset 2.16

# Lay VDD and VSS straps on M8 in pairs, eight pairs to a bump pitch
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 0.5

# Join the layers. The M6-M7 cuts are spread out, because the default via
# arrays break the deck's via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# Join the tiles' M6 pins to the M7 straps that cross them
define_pdn_grid -name tiles -macro -cells syrk_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the SRAMs' M4 supply pins to the M5 straps
define_pdn_grid -name srams -macro -cells {fakeram_256x64} -voltage_domains CORE -halo $macro_row_halo
add_pdn_connect -grid srams -layers {M4 M5}

# Feed the register files, each as narrow as two pairs of M5 straps, over
# straps of their own on M5 and M6 at a quarter of the pitch, clear of the
# pins on their edge. With the core's straps alone, the mirror buffers and
# FP64 partials, which draw 10 mW each at one point, were 23 mV down
# against 14 mV for the cells beside them.
define_pdn_grid -name regfiles -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.42 -pitch [expr {$strap_pitch / 4}] -offset 1.0 -number_of_straps 6
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.252 -pitch [expr {$strap_pitch / 4}] -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Give each bump a plate of upright M9 fingers of its own net, a bump pitch
# square, so that the bumps are the pins. With M9 straps under the bumps,
# four pairs of 1.8 um to a bump column, the drop was 5.8%, and more than
# half of it lay along the M9 straps, which a strap's 2 um width limit keeps
# narrow.
proc after_power_grid {} {
  global bump_pitch bump_reach finger_width finger_pitch plate_gap plate_edge
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m9 [$tech findLayer M9]
  set die [$block getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set fingers [expr {int(($bump_pitch - $plate_gap - $finger_width) / $finger_pitch) + 1}]
  set first [expr {-($fingers - 1) * $finger_pitch / 2}]
  set margin [expr {$plate_gap / 2}]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wires($name) [odb::dbSWire_create $net ROUTED]
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net $name]
      $port setIoType INOUT
      $port setSigType [$net getSigType]
      $port setSpecial
    }
    set pin($name) [odb::dbBPin_create $port]
  }

  # Centre the bump grid on the die, so that the edge plates lose the same
  # number of fingers on both sides
  set columns [expr {round($die_x / $bump_pitch)}]
  set rows [expr {round($die_y / $bump_pitch)}]
  set offset_x [expr {($die_x - ($columns - 1) * $bump_pitch) / 2}]
  set offset_y [expr {($die_y - ($rows - 1) * $bump_pitch) / 2}]
  set plates 0
  set column 0
  for {set x $offset_x} {$column < $columns} {set x [expr {$x + $bump_pitch}]} {
    set row 0
    for {set y $offset_y} {$row < $rows} {set y [expr {$y + $bump_pitch}]} {
      set name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      set bottom [expr {max($margin, $y - $bump_pitch / 2 + $margin)}]
      set top [expr {min($die_y - $margin, $y + $bump_pitch / 2 - $margin)}]
      for {set finger 0} {$finger < $fingers} {incr finger} {
        set center [expr {$x + $first + $finger * $finger_pitch}]
        set left [expr {$center - $finger_width / 2}]
        set right [expr {$center + $finger_width / 2}]

        # Leave out fingers near the east and west edges, where the M8
        # straps stop at the last M7 strap of their net
        if {$left < $plate_edge || $right > $die_x - $plate_edge} {
          continue
        }
        odb::dbSBox_create $wires($name) $m9 {*}[lmap value [list $left $bottom $right $top] {ord::microns_to_dbu $value}] STRIPE
        if {abs($center - $x) <= $bump_reach} {
          odb::dbBox_create $pin($name) $m9 {*}[lmap value [list $left [expr {$y - $bump_reach}] $right [expr {$y + $bump_reach}]] {ord::microns_to_dbu $value}]
        }
      }
      incr plates
      incr row
    }
    incr column
  }
  foreach name {VDD VSS} {
    $pin($name) setPlacementStatus FIRM
  }
  puts "power grid: $plates bump plates of $fingers M9 fingers"

  # Join the plates to the M8 straps of their net. The M8-M9 cuts are
  # spread out, because the default via arrays break the GDS merge.
  pdngen -reset
  define_pdn_grid -existing -name plates
  add_pdn_connect -grid plates -layers {M8 M9} -cut_pitch 0.114
  pdngen
}
