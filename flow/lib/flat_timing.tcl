# Flat timing across the tile boundary

set view $::env(FLAT_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set path_count 10

proc fail {message} {
  puts "flat timing: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}

# Check every input before the session spends time on any of them
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set tile_views $::env(FLAT_TILE_VIEWS)
set cell_libraries $::env([dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner])
set libraries [concat $cell_libraries $::env(MACRO_LIBS)]
switch $view {
  flat {
    set netlists [list $top_netlist $tile_netlist]
    set spefs [list $top_spef $tile_spef]
    set sdc constraints/syrk_top.$mode.sdc
  }
  abstract {
    lappend libraries $tile_views/syrk_tile_$corner.lib
    set netlists [list $top_netlist]
    set spefs [list $top_spef]
    set sdc constraints/syrk_top.$mode.sdc
  }
  tile {
    set netlists [list $tile_netlist]
    set spefs [list $tile_spef]
    set sdc constraints/syrk_tile.[expr {$mode eq "shift" ? "shift" : "func"}].sdc
  }
  default {
    fail "unknown view $view"
  }
}
foreach path [concat $libraries $netlists $spefs [list $sdc]] {
  need_file $path
}

# Read one corner, with the SRAMs' single typical view
foreach library $libraries {
  read_liberty $library
}

# Link the top with the tile's own netlist as the definition of syrk_tile,
# so that the tile copies keep their hierarchy for read_spef -path
foreach netlist $netlists {
  read_verilog $netlist
}
if {$view eq "tile"} {
  link_design syrk_tile
  set tile_instances {}
} elseif {$view eq "flat"} {
  link_design -hier syrk_top
  set tile_instances [lsort [lmap cell [get_cells u_tile*] {get_full_name $cell}]]
} else {
  link_design syrk_top
  set tile_instances [lsort [lmap cell [get_cells u_tile*] {get_full_name $cell}]]
}
if {$view ne "tile" && [llength $tile_instances] != 8} {
  fail "expected 8 tile instances, found [llength $tile_instances]"
}

# Read the parasitics of the level and of each tile copy
proc read_parasitics {} {
  global view top_spef tile_spef tile_instances
  if {$view eq "tile"} {
    read_spef $tile_spef
    return
  }
  read_spef $top_spef
  if {$view eq "flat"} {
    foreach instance $tile_instances {
      read_spef -path $instance $tile_spef
    }
  }
}

if {[catch read_parasitics message]} {
  fail "a SPEF was not read: $message"
}

# Read the mode behind the built trees, then the level's SPEF again, because
# a load that the SDC sets after a SPEF is timed wrongly until it is reread
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[catch {read_spef [expr {$view eq "tile" ? $tile_spef : $top_spef}]} message]} {
  fail "the SPEF was not read again: $message"
}

# Refuse a design whose drivers lack parasitics. Input ports and cell
# outputs that drive nothing (spare bus bits, unused scan inputs, the
# tile's test_mode buffer) have no net in any SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
}
set missing 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
  if {[llength $port] && [get_property $port direction] eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    incr unloaded
  } elseif {![llength $port] && [llength $net] && [llength [get_pins -quiet -of_objects $net]] == 1
            && ![llength [get_ports -quiet -of_objects $net]]} {
    incr unloaded
  } else {
    puts "flat timing: no parasitics for $name"
    incr missing
  }
}
if {$missing + $unloaded != $unannotated + $partial} {
  fail "listed [expr {$missing + $unloaded}] drivers against $unannotated unannotated and $partial partial"
}

# Boundary pins: the tile copies' pins, or the tile's own ports
set into {}
set out {}
if {$view eq "tile"} {
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      lappend into $port
    }
  }
  set out [all_outputs]
} else {
  foreach instance $tile_instances {
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin name] eq "clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend into $pin
      } else {
        lappend out $pin
      }
    }
  }
}
if {![llength $into] || ![llength $out]} {
  fail "no boundary pins found"
}

# Register pins inside the tile copies, for paths that stay within a tile
set inner_clocks {}
set inner_data {}
if {$view ne "abstract"} {
  foreach {kind list} {-clock_pins inner_clocks -data_pins inner_data} {
    foreach pin [all_registers $kind] {
      if {$view eq "tile" || [string match u_tile* [get_full_name $pin]]} {
        lappend $list $pin
      }
    }
  }
}

set report [open $report_file w]
puts $report "view $view mode $mode corner $corner parasitic_drivers_missing $missing unloaded_inputs $unloaded"

# Write the worst slack of the whole design and of each boundary side
proc slack_ps {paths} {
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

foreach {side delay} {setup max hold min} {
  puts $report "figure $side all [format %.1f [expr {[sta::worst_slack_cmd $delay] * 1e12}]]"
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $worst]} {
    set path [lindex $worst 0]
    puts $report [format "worst %s %.1f %s %s" $side [expr {[$path slack] * 1e12}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $report "figure $side into [slack_ps [find_timing_paths -path_delay $delay -through $into -sort_by_slack]]"
  puts $report "figure $side out [slack_ps [find_timing_paths -path_delay $delay -through $out -sort_by_slack]]"
  if {[llength $inner_clocks]} {
    set inner [find_timing_paths -path_delay $delay -from $inner_clocks -to $inner_data -sort_by_slack]
  } else {
    set inner {}
  }
  puts $report "figure $side within [slack_ps $inner]"
}

# List the worst paths across the boundary
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -through [concat $into $out] \
               -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    puts $report [format "path %s %.1f %s %s" $side [expr {[$path slack] * 1e12}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
puts "flat timing: $view $mode $corner written to $report_file"
