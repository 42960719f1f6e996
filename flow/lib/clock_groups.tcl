# Clock sink groups

# Sort the loads of a clock net into groups, passing through the tree's
# buffers and inverters and marking every pin behind a clock gate as gated
proc clock_sink_groups {net} {
  set groups [dict create registers {} {gated registers} {} {clock gates} {} SRAMs {} tiles {} other {}]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current gated
    foreach term [$current getITerms] {
      if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin "[$inst getName]/[[$term getMTerm] getName]"
      if {[regexp {^(BUF|INV|HB)} $name]} {
        lappend queue [list [[$inst findITerm Y] getNet] $gated]
      } elseif {[string match ICG* $name]} {
        if {[[$term getMTerm] getName] eq "CLK"} {
          dict lappend groups {clock gates} $pin
          lappend queue [list [[$inst findITerm GCLK] getNet] 1]
        }
      } elseif {[string match fake* $name]} {
        dict lappend groups SRAMs $pin
      } elseif {[$master isBlock]} {
        dict lappend groups tiles $pin
      } elseif {[$master isSequential]} {
        dict lappend groups [expr {$gated ? "gated registers" : "registers"}] $pin
      } else {
        dict lappend groups other $pin
      }
    }
  }
  return $groups
}

# Print the latency and slew of each group of one clock, in ps, as lines
# that begin with "clock". Where two corners are loaded, the properties
# pick one: the max ones give the slow corner and the min ones the fast.
proc report_clock_groups {stage corner clock_port {arrival_property arrival_max_rise} {slew_property slew_max_rise}} {
  set block [ord::get_db_block]
  set groups [clock_sink_groups [[$block findBTerm $clock_port] getNet]]
  dict for {group pins} $groups {
    if {![llength $pins]} {
      continue
    }
    set earliest 1e9
    set latest -1e9
    set sum 0.0
    set slew 0.0
    set worst ""
    foreach name $pins {
      set pin [get_pins $name]
      set arrival [get_property $pin $arrival_property]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
      set sum [expr {$sum + $arrival}]
      set pin_slew [get_property $pin $slew_property]
      if {$pin_slew > $slew} {
        set slew $pin_slew
        set worst $name
      }
    }
    puts [format "clock %s %s %s %s: %d pins, latency %.1f to %.1f ps, mean %.1f, slew up to %.1f ps at %s" \
      $stage $corner $clock_port $group [llength $pins] $earliest $latest [expr {$sum / [llength $pins]}] $slew $worst]
  }
}
