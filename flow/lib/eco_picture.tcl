# Picture of the ECO's cells

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_lef build/syrk_tile/abstract/syrk_tile.lef
read_def $::env(PICTURE_DEF)

# Save the die without the routing, so that the cells show
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set resolution [expr {[$die dx] / $unit / 1500.0}]
set options {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)

# Read the picture's size from its header, with the die in its middle
set image [open $::env(PICTURE_PNG) rb]
binary scan [string range [read $image 24] 16 23] II width height
close $image
set left [expr {($width - [$die dx] / $unit / $resolution) / 2.0}]
set top [expr {($height - [$die dy] / $unit / $resolution) / 2.0}]

# Mark every cell that the ECO added, for the image tool to draw
set listing [open $::env(PICTURE_CELLS)]
set marks [open $::env(PICTURE_MARKS) w]
puts $marks "fill red stroke red"
set added 0
foreach line [split [read $listing] "\n"] {
  set fields [split [string trim $line] " "]
  if {[llength $fields] != 2} {
    continue
  }
  set inst [$block findInst [lindex $fields 0]]
  if {$inst eq "NULL"} {
    error "picture: no cell [lindex $fields 0]"
  }
  set box [$inst getBBox]
  set x [expr {$left + ([$box xMin] + [$box xMax]) / 2.0 / $unit / $resolution}]
  set y [expr {$height - $top - ([$box yMin] + [$box yMax]) / 2.0 / $unit / $resolution}]
  puts $marks [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 4}] $y]
  incr added
}
close $listing
close $marks
puts "picture: $added cells marked"
