# Static drop trial of a top power grid
#
# Run in OpenROAD from the project's root, because the layout tool sets no
# instance power from a file:
#   IR_RUN=build/signoff/syrk_top IR_NET=VDD IR_SOURCES=VDD.vsrc [IR_GRID=1] \
#     openroad -no_splash -no_init -exit scripts/ir_trial.tcl
# IR_RUN is a sign-off run folder, whose layout and IR step give the routed
# top, the instance powers and the layer resistances. IR_SOURCES lists the
# feed points as x, y, size and volts. With IR_GRID set, the grid is ripped
# up and built again by flow/syrk_top/pdn.tcl, so that a changed grid can be
# judged on a routed top. IR_FREE_LAYERS lists layers and cuts to take
# without resistance.

namespace eval ::so {}
read_db $::env(IR_RUN)/layout/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)

# Take the powers and resistances of the sign-off run
set script [open $::env(IR_RUN)/ir/$net_name.tcl]
while {[gets $script line] >= 0} {
  if {[string match {set ::so::watts *} $line] || [string match {set ::so::ohms *} $line]} {
    eval $line
  }
}
close $script

# Build the grid again
if {[info exists ::env(IR_GRID)]} {
  set level syrk_top
  source flow/syrk_top/setup.tcl
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  set_voltage_domain -name CORE -power VDD -ground VSS
  pdngen -ripup
  source flow/syrk_top/pdn.tcl
  pdngen
  after_power_grid
}

# Set resistances, supplies and powers. IR_FREE_LAYERS names layers whose
# resistance is set to almost zero, to find where the drop lies.
if {[info exists ::env(IR_FREE_LAYERS)]} {
  foreach layer $::env(IR_FREE_LAYERS) {
    dict set ::so::ohms $layer 0.0001
  }
}
dict for {layer ohms} $::so::ohms {
  [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0.7
  }
  if {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::so::watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
  }
}

# Solve
analyze_power_grid -net $net_name -vsrc $::env(IR_SOURCES) -voltage_file $net_name.trial.csv
