# Port path timing

source flow/lib/common.tcl
set view $::env(PORT_VIEW)
set report_dir $::env(PORT_REPORT_DIR)
set ports $::env(PORT_LIST)

proc fail {message} {
  puts "port timing: $message"
  exit 1
}

# Open the layout. The sign-off view reads one corner with the given
# parasitics; the flow view reads the ECO stage's database at both corners
# with the flow's own extraction.
switch $view {
  signoff {
    set corner $::env(PORT_CORNER)
    set spef $::env(PORT_SPEF)
    foreach path [list $::env(PORT_NETLIST) $spef] {
      if {![file readable $path]} {
        fail "missing file $path"
      }
    }
    read_views
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
    read_verilog $::env(PORT_NETLIST)
    link_design $level
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    set corners [list $corner]
  }
  flow {
    source flow/$level/setup.tcl
    source flow/$level/eco.tcl
    set hooks [expr {[info exists ::env(PORT_HOOKS)] && $::env(PORT_HOOKS)}]
    file mkdir $report_dir
    read_kit_corners
    read_db $::env(PORT_DB)
    set_wire_values
    if {$hooks && [info procs read_parasitics] ne ""} {
      read_parasitics $report_dir/layout
    } elseif {[info exists ::env(PORT_SPEF)]} {
      foreach corner {slow fast} {
        read_spef -corner $corner $::env(PORT_SPEF)
      }
    } else {
      extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
    set ::clock_tree_built 1
    if {$hooks && [info procs read_constraints] ne ""} {
      read_constraints
    } else {
      read_sdc constraints/$level.func.sdc
    }
    set_propagated_clock [all_clocks]
    set corners {slow fast}
  }
  default {
    fail "unknown view $view"
  }
}
file mkdir $report_dir

# Write the mean clock arrival and each register's latency at every loaded
# corner, with the reference pin that the budgets count from
set summary [open $report_dir/clocks.txt w]
foreach clock {clk hclk tck} {
  set found [::clock_arrival::sinks $clock]
  dict for {scene pins} $found {
    set mean [::clock_arrival::mean $pins]
    set nearest {}
    set gap 1e9
    dict for {pin time} $pins {
      if {abs($time - $mean) < $gap} {
        set gap [expr {abs($time - $mean)}]
        set nearest [get_full_name $pin]
      }
    }
    puts $summary [format "mean %s %s %.3f nearest %s %.3f" $clock $scene $mean $nearest [expr {$gap}]]
  }
  set words [at_mean_arrival $clock]
  set reference [lindex $words end]
  if {[llength $words] > 2} {
    set name [get_full_name $reference]
    dict for {scene pins} $found {
      dict for {pin time} $pins {
        if {[get_full_name $pin] eq $name} {
          puts $summary [format "reference %s %s %s %.3f" $clock $scene $name $time]
        }
      }
    }
  }
}
if {[array exists ::port_budgets::picks]} {
  foreach {clock picks} [array get ::port_budgets::picks] {
    dict for {scene pick} $picks {
      puts $summary [format "budget %s %s %s mean %.3f early %.3f late %.3f" $clock $scene \
        [dict get $pick pin] [dict get $pick mean] [dict get $pick early] [dict get $pick late]]
    }
  }
}
close $summary

# Report the worst setup and hold path of each listed port
set table [open $report_dir/ports.txt w]
foreach name $ports {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    fail "no port $name"
  }
  set direction [get_property $port direction]
  foreach {side delay} {setup max hold min} {
    foreach scene $corners {
      set options [list -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      if {[llength $corners] > 1} {
        lappend options -scenes $scene
      }
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port {*}$options]
      } else {
        set paths [find_timing_paths -to $port {*}$options]
      }
      if {![llength $paths]} {
        puts $table "port $name $side $scene none"
        continue
      }
      set path [lindex $paths 0]
      puts $table [format "port %s %s %s %.2f %s %s" $name $side $scene [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      set text [open $report_dir/[string map {[ _ ] _} $name]_${side}_$scene.rpt w]
      if {$direction eq "input"} {
        set command [list report_checks -from $port]
      } else {
        set command [list report_checks -to $port]
      }
      lappend command -path_delay $delay -format full_clock_expanded -fields {input_pins capacitance slew} -digits 2
      if {[llength $corners] > 1} {
        lappend command -scenes $scene
      }
      puts $text [with_output_to_variable listing $command; set listing]
      close $text
    }
  }
}
close $table
puts "port timing: $view written to $report_dir"
