# Port register clock arrivals

set corner $::env(PORT_CORNER)
set mode [expr {[info exists ::env(PORT_MODE)] ? $::env(PORT_MODE) : "func"}]
set build [expr {[info exists ::env(PORT_BUILD)] ? $::env(PORT_BUILD) : "build"}]
set report_file $::env(PORT_REPORT)

proc fail {message} {
  puts "port clocks: $message"
  exit 1
}

# Check every input before the session spends time on any of them
set netlist $build/syrk_top/final.v
set spef [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : "$build/syrk_top/final.spef"}]
set tile_view $build/syrk_tile/abstract/syrk_tile_$corner.lib
set tile_lef $build/syrk_tile/abstract/syrk_tile.lef
set sdc constraints/syrk_top.$mode.sdc
if {![dict exists {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]} {
  fail "unknown corner $corner"
}
set libraries [concat $::env([dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]) \
                 $::env(MACRO_LIBS) [list $tile_view]]
set lefs [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) $::env(MACRO_LEFS) [list $tile_lef]]
foreach path [concat $lefs $libraries [list $netlist $spef $sdc]] {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}
puts "port clocks: $corner corner, $mode mode, $netlist"

# Read one corner, with the tiles by their abstract
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design syrk_top
if {[catch {read_spef $spef} message]} {
  fail "the SPEF was not read: $message"
}

# Read the mode behind the built trees, then the SPEF again, because a load
# that the SDC sets after a SPEF is timed wrongly until it is reread
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  fail "the SPEF was not read again: $message"
}
puts "port clocks: design read, timing"

# Return the arrival of a clock edge at a register's clock pin, midway
# between early and late and less the edge's own time, as the port budgets
# count it. A falling edge (v) serves the registers that launch tdo.
proc clock_arrival {pin clock {edge ^}} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set number {(-?[0-9.]+|---)}
  set mark [expr {$edge eq "^" ? "\\^" : "v"}]
  if {![regexp "\\($clock $mark\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  set offset [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {$early ne "---" && $late ne "---"} {
      return [expr {($early + $late) / 2.0 - $offset}]
    }
    if {$edge eq "^"} {
      break
    }
  }
  return ""
}

# Map each edge-triggered register to its clock pin. Latches, clock gates
# and macros are left out, as the mean arrival leaves them out. The SRAMs
# are matched by name, because the router marks no SRAM as a macro even
# with the LEFs read.
set register_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![string match fake* [get_property $cell ref_name]]} {
    dict set register_clock [get_full_name $cell] $pin
  }
}

# Find the clock pins of the registers next to a list of ports
proc port_registers {ports direction} {
  global register_clock
  if {$direction eq "in"} {
    set found [get_fanout -from $ports -endpoints_only]
  } else {
    set found [get_fanin -to $ports -startpoints_only]
  }
  set pins {}
  foreach pin $found {
    if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} {
      continue
    }
    if {[dict exists $register_clock $cell]} {
      dict set pins $cell [dict get $register_clock $cell]
    }
  }
  return [dict values $pins]
}

# Return the worst slack of the paths through a list of ports
proc worst_slack {ports direction delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $delay $side $ports -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

set report [open $report_file w]
puts $report "corner $corner mode $mode netlist $netlist spef $spef"

# Write the mean arrival over the registers of each clock and the register
# nearest it, whose arrival the port budgets count from
set means {}
foreach clock {clk hclk tck} {
  set mean [mean_clock_arrival $clock]
  dict set means $clock $mean
  set reference [lindex [at_mean_arrival $clock] end]
  puts $report [format "mean %s %.1f reference %.1f %s" $clock $mean [clock_arrival $reference $clock] [get_full_name $reference]]
}

# Group the ports by interface
set interfaces {
  operand_in    clk  ^ in  {op_valid op_last op_data*}
  operand_ready clk  ^ out {op_ready}
  result_ready  clk  ^ in  {res_ready}
  result_out    clk  ^ out {res_valid res_last res_data*}
  bus_in        hclk ^ in  {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
  bus_out       hclk ^ out {ahb_hreadyout ahb_hrdata* ahb_hresp irq}
  tap_in        tck  ^ in  {tms tdi}
  tap_out       tck  v out {tdo}
}

# Write the arrivals at each interface's registers and its worst slacks
foreach {name clock edge direction patterns} $interfaces {
  set ports [get_ports $patterns]
  set pins [port_registers $ports $direction]
  set times {}
  set named {}
  foreach pin $pins {
    set time [clock_arrival $pin $clock $edge]
    if {$time ne ""} {
      lappend times $time
      lappend named [list $time [get_full_name $pin]]
    }
  }
  if {![llength $times]} {
    fail "no register of $clock behind the $name ports"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set mean [dict get $means $clock]
  puts $report [format "interface %s clock %s%s ports %d registers %d arrival %.1f %.1f %.1f offset %.1f %.1f setup %s hold %s" \
    $name $clock $edge [llength $ports] [llength $times] $low $average $high [expr {$low - $mean}] [expr {$high - $mean}] \
    [worst_slack $ports $direction max] [worst_slack $ports $direction min]]
  set named [lsort -real -index 0 $named]
  puts $report "registers $name [lindex $named 0 1] [lindex $named end 1]"
  puts "port clocks: $name done"
}

# Write the spread of each clock over its registers, tiles and SRAMs, with
# the pins of the earliest and latest arrival
proc add_arrival {groups group pin clock} {
  set time [clock_arrival $pin $clock]
  if {$time ne ""} {
    dict lappend groups $group [list $time [get_full_name $pin]]
  }
  return $groups
}

foreach clock {clk hclk tck} {
  set groups {}
  foreach pin [dict values $register_clock] {
    set groups [add_arrival $groups registers $pin $clock]
  }
  foreach {group pattern} {tiles syrk_tile srams fake*} {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ *clk"] {
        set groups [add_arrival $groups $group $pin $clock]
      }
    }
  }
  dict for {group items} $groups {
    set items [lsort -real -index 0 $items]
    lassign [lindex $items 0] low low_pin
    lassign [lindex $items end] high high_pin
    puts $report [format "insertion %s %s %d %.1f %.1f %s %s" $clock $group [llength $items] $low $high $low_pin $high_pin]
  }
}
close $report
puts "port clocks: $corner written to $report_file"
