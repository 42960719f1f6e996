# Power of one window from netlist activity

proc fail {message} {
  puts "power: $message"
  exit 1
}

set top_netlist $::env(POWER_TOP_NETLIST)
set top_spef $::env(POWER_TOP_SPEF)
set tile_netlist $::env(POWER_TILE_NETLIST)
set tile_spef $::env(POWER_TILE_SPEF)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set report_file $::env(POWER_REPORT)
set libraries [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)]
foreach path [concat $libraries [list $top_netlist $top_spef $tile_netlist $tile_spef $saif]] {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}

# Read the typical corner and link the tile into every copy
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $tile_netlist
link_design -hier syrk_top
set tile_instances [lsort [lmap cell [get_cells u_tile*] {get_full_name $cell}]]
if {[llength $tile_instances] != 8} {
  fail "expected 8 tile instances, found [llength $tile_instances]"
}

# Read the functional mode behind the built trees
set ::clock_tree_built 1
read_sdc constraints/syrk_top.func.sdc
set_propagated_clock [all_clocks]

# Read the parasitics of the top and of each tile copy
if {[catch {
  read_spef $top_spef
  foreach instance $tile_instances {
    read_spef -path $instance $tile_spef
  }
} message]} {
  fail "a SPEF was not read: $message"
}

# Refuse drivers without parasitics, except input ports and cell outputs
# that drive nothing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
}
set listed 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    if {[get_property $port direction] ne "input"
        || [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
      fail "no parasitics for $name"
    }
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] != 1
      || [llength [get_ports -quiet -of_objects $net]]} {
    fail "no parasitics for $name"
  }
}
if {$listed != $unannotated + $partial} {
  fail "listed $listed drivers against $unannotated unannotated and $partial partial"
}
puts "power: parasitics on every driver but $listed unloaded ones"

# Annotate every pin that the window's activity names
puts "power: reading $saif under $scope"
read_saif -scope $scope $saif
with_output_to_variable annotation {report_activity_annotation}
puts $annotation

# Report the groups as JSON for the ratio script
report_power -digits 4
with_output_to_variable groups {report_power -digits 6 -format json}
set report [open $report_file w]
puts $report $groups
close $report
set report [open [file rootname $report_file].annotation.txt w]
puts $report $annotation
close $report
puts "power: wrote $report_file"
