# Standard-cell power of one test window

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
set activity_file $::env(POWER_ACTIVITY)
set report_file $::env(POWER_REPORT)
set libraries [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)]
foreach path [concat $libraries [list $top_netlist $top_spef $tile_netlist $tile_spef $saif $activity_file]] {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}

# Read the typical corner and link the tile netlist into every copy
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

# Read the parasitics of the top and of each tile copy
if {[catch {
  read_spef $top_spef
  foreach instance $tile_instances {
    read_spef -path $instance $tile_spef
  }
} message]} {
  fail "a SPEF was not read: $message"
}

# Time the functional mode behind the built trees
set ::clock_tree_built 1
read_sdc constraints/syrk_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $top_spef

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

  # Excuse a cell output that drives nothing, whose net no SPEF holds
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

# Annotate ports and the nets that kept their RTL names
puts "power: reading $saif under $scope"
read_saif -scope $scope $saif

# Annotate register outputs and the RTL clock gates, then set each gated
# clock tree from its gate's output. The timer used here carries a gate's
# activity down its tree by itself, but a timer that gives every clock pin
# the full clock rate would not, so the trees are set here as well.
set handle [open $activity_file]
set user 0
set levels {}
set trees {}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    reg -
    gate {
      lassign $fields kind pin density duty
      set_power_activity -pins [get_pins $pin] -density $density -duty $duty
      incr user
    }
    tree {
      lassign $fields kind level gate pin
      if {![dict exists $trees $gate]} {
        dict lappend levels $level $gate
      }
      dict lappend trees $gate $pin
    }
    default {
      fail "unparsed activity line: $line"
    }
  }
}
close $handle
puts "power: $user register and gate outputs set from the RTL"

# Read every gate output of one nesting level before setting any tree,
# because each setting makes the timer propagate activities again
set gated 0
set tree_pins 0
foreach level [lsort -integer [dict keys $levels]] {
  set gates [dict get $levels $level]
  set found {}
  foreach gate $gates {
    dict set found $gate [get_property [get_pins $gate/GCLK] activity]
  }
  foreach gate $gates {
    lassign [dict get $found $gate] per_second duty
    set pins [dict get $trees $gate]
    set_power_activity -pins [get_pins $pins] -density [expr {$per_second * 1e-12}] -duty $duty
    incr gated
    incr tree_pins [llength $pins]
  }
}
puts "power: $gated gated trees, $tree_pins clock pins set from their gates"

# Report the groups; standard-cell power is the total less the SRAM macros
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
report_power -digits 4
with_output_to_variable groups {report_power -digits 6 -format json}
set report [open $report_file w]
puts $report $groups
close $report
set report [open [file rootname $report_file].annotation.txt w]
puts $report $annotation
close $report
puts "power: wrote $report_file"
