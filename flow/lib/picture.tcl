# Layout picture

# Read the views and the placed or routed DEF of the level
set level $::env(LEVEL)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$level eq "syrk_top"} {
  read_lef build/syrk_tile/abstract/syrk_tile.lef
}
read_def $::env(PICTURE_DEF)

# Save the whole die at a resolution that gives about 1,500 pixels a side
set block [ord::get_db_block]
set die [$block getDieArea]
set width_um [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
# Hide the layers named in PICTURE_HIDE, such as the power layers that
# cover the whole top
set options {}
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach layer $::env(PICTURE_HIDE) {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
save_image -resolution [expr {$width_um / 1500.0}] {*}$options $::env(PICTURE_PNG)
