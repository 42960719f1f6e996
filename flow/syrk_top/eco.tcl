# Top changes for the ECO stage

# Time the layout on the extraction that sign-off runs, from a DEF in a
# session of its own, because the router's own extraction read the clock
# tree 6 ps early on average and 12 ps early at the slicer's input registers
proc read_parasitics {stem} {
  global threads
  write_def $stem.timing.def
  exec env EXTRACT_DEF=$stem.timing.def EXTRACT_SPEF=$stem.spef \
    openroad -threads $threads -no_splash -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
  file delete $stem.timing.def
  foreach corner {slow fast} {
    read_spef -corner $corner $stem.spef
  }
}

# Read the mode with port budgets that count from the register that
# sign-off picks in a session of one corner, rather than from one register
# picked for both corners at once
proc read_constraints {} {
  global level
  port_budgets::read_sdc_by_corner constraints/$level.func.sdc
}

namespace eval port_budgets {
  variable slow slow
  variable fast fast
  variable picks

  # Latency of one register's active edge at one corner, midway between
  # early and late, and the early and late arrivals of an upright rise
  proc edge_times {clock pin scene edge waveform} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set low {}
    set high {}
    set upright {}
    foreach line [split $text "\n"] {
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark r_early r_late f_early f_late]
          || $name ne $clock} {
        continue
      }
      set offset [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
      set early [expr {$edge eq "rise" ? $r_early : $f_early}]
      set late [expr {$edge eq "rise" ? $r_late : $f_late}]
      if {$early eq "---" || $late eq "---"} {
        continue
      }
      lappend low [expr {$early - $offset}]
      lappend high [expr {$late - $offset}]
      if {$edge eq "rise" && $mark eq "^"} {
        set upright [list [expr {$early - $offset}] [expr {$late - $offset}]]
      }
    }
    if {![llength $low]} {
      return {}
    }
    set middle [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0}]
    return [list $middle {*}$upright]
  }

  # Registers of a clock with their active edge, without the SRAMs, tiles
  # and clock gates, which are no sinks of the tree
  proc sinks {clock} {
    set found {}
    foreach {edge option} {rise -rise_clock fall -fall_clock} {
      foreach pin [all_registers $option $clock -clock_pins] {
        set cell [$pin instance]
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {[get_property $cell is_macro] || ($master ne "NULL" && [$master isBlock])} {
          continue
        }
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          if {[sta::is_clock $out]} {
            set gate 1
          }
        }
        if {!$gate} {
          lappend found $pin $edge
        }
      }
    }
    return $found
  }

  # For each corner, the rising-edge register nearest the mean arrival of
  # all active edges, with its early and late arrivals in ps
  proc pick {clock} {
    variable slow
    variable fast
    set clock_object [get_clocks $clock]
    set waveform [lmap time [$clock_object waveform] {sta::time_sta_ui $time}]
    set registers [sinks $clock]
    set result {}
    foreach scene [list $slow $fast] {
      set sum 0.0
      set count 0
      set candidates {}
      foreach {pin edge} $registers {
        set times [edge_times $clock $pin $scene $edge $waveform]
        if {![llength $times]} {
          continue
        }
        lassign $times middle early late
        set sum [expr {$sum + $middle}]
        incr count
        if {$edge eq "rise" && $early ne ""} {
          lappend candidates [list [expr {($early + $late) / 2.0}] [get_full_name $pin] $early $late]
        }
      }
      if {!$count || ![llength $candidates]} {
        error "port budgets: clock $clock reaches no register at $scene"
      }
      set mean [expr {$sum / $count}]
      set ranked [lmap candidate $candidates {
        list [expr {abs([lindex $candidate 0] - $mean)}] {*}[lrange $candidate 1 end]
      }]
      lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name early late
      dict set result $scene [dict create mean $mean pin $name early $early late $late]
      puts [format "port budgets: %s at %s counts from %s (mean %.3f ps, %d registers, %.3f ps off)" \
        $clock $scene $name $mean $count $gap]
    }
    return $result
  }

  # Early and late arrivals of a rising clock edge at a register, in ps
  proc arrival {clock name scene} {
    set waveform [lmap time [[get_clocks $clock] waveform] {sta::time_sta_ui $time}]
    lassign [edge_times $clock [get_pins $name] $scene rise $waveform] middle early late
    return [list $early $late]
  }

  # Rewrite a port delay that names a reference pin. Setup counts from the
  # slow corner's register. Hold at the fast corner must count from the fast
  # corner's register, which OpenSTA can't give a port beside the slow one,
  # so the hold value moves by the difference of their arrivals there.
  proc rewrite {command arguments} {
    variable slow
    variable fast
    variable picks
    set at [lsearch -exact $arguments -reference_pin]
    if {$at < 0} {
      return [list $arguments]
    }
    set clock [get_full_name [get_clocks [lindex $arguments [lsearch -exact $arguments -clock]+1]]]
    if {![info exists picks($clock)]} {
      set picks($clock) [pick $clock]
    }
    set slow_pin [dict get $picks($clock) $slow pin]
    set fast_pin [dict get $picks($clock) $fast pin]
    lassign [arrival $clock $slow_pin $fast] slow_early slow_late
    set fast_early [dict get $picks($clock) $fast early]
    set fast_late [dict get $picks($clock) $fast late]
    set arguments [lreplace $arguments $at+1 $at+1 [get_pins $slow_pin]]

    # Split a delay for both sides, so that hold can take its own value
    set minimum [expr {"-min" in $arguments}]
    set maximum [expr {"-max" in $arguments}]
    if {!$minimum && !$maximum} {
      return [concat [rewrite $command [linsert $arguments 0 -max]] [rewrite $command [linsert $arguments 0 -min]]]
    }
    if {$maximum} {
      return [list $arguments]
    }
    if {$command eq "set_input_delay"} {
      set shift [expr {$fast_early - $slow_early}]
    } else {
      set shift [expr {$slow_late - $fast_late}]
    }
    set delay_at [expr {[llength $arguments] - 2}]
    set delay [lindex $arguments $delay_at]
    return [list [lreplace $arguments $delay_at $delay_at [expr {$delay + $shift}]]]
  }

  # Read an SDC with the port delays rewritten
  proc read_sdc_by_corner {file} {
    foreach command {set_input_delay set_output_delay} {
      rename ::$command ::port_budgets::original_$command
      proc ::$command {args} [format {
        foreach arguments [::port_budgets::rewrite %1$s $args] {
          ::port_budgets::original_%1$s {*}$arguments
        }
      } $command]
    }
    set ::clock_tree_built 1
    set failed [catch {read_sdc $file} message options]
    foreach command {set_input_delay set_output_delay} {
      rename ::$command {}
      rename ::port_budgets::original_$command ::$command
    }
    if {$failed} {
      return -options $options $message
    }
  }
}

# Lay the power grid again on the routed layout with M8 pairs at
# eco_m8_strap_pitch. Where a plate of one net lies at the die's east edge,
# the other net reaches it only along M8 from the plate to the west and
# along M7 from the plates north and south, and the stacked register files
# draw most there: with M8 pairs at 6.25 um, VDD dropped 14.3 mV (2.05%)
# under the VSS plate at 367, 217 um, and at 5.6 um 12.5 mV (1.79%) on the
# same routed top. 5.6 um is the least pitch at which the 1.8 um straps
# keep the 1.0 um that the deck asks between straps that wide; at 5.0 um
# the router's check found 152 spacing faults on M8. M8 carries no signals
# and its new vias land on the M7 and M9 straps alone, so the routed wires
# stay as they are. Laid at the grid stage instead, the change moved
# placement and the clock tree, whose latency grew by about 130 ps at SS.
set eco_m8_strap_pitch 5.6
proc after_eco_route {} {
  global eco_m8_strap_pitch m8_strap_pitch level
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  set m8_strap_pitch $eco_m8_strap_pitch
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  uplevel #0 {source flow/$level/pdn.tcl}
  pdngen
  after_power_grid
  check_power_grid -net VDD
  check_power_grid -net VSS
  puts "power grid: laid again with M8 pairs at $m8_strap_pitch um"
}

# Turn SLVT hold buffers with setup to spare into their RVT twins, those
# with the most slack first, until the SLVT share is at the limit given. A
# swap slows the path at both corners, so hold only gains. A swap that
# leaves less than the floor of setup slack at its output is taken back.
proc recover_slvt {share_limit setup_floor} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set standard 0
  set slvt 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr standard
    if {[string match *_SL $master]} {
      incr slvt
      if {[string match hold* [$inst getName]] && [string match BUF* $master]} {
        lappend candidates $inst
      }
    }
  }
  set excess [expr {$slvt - int(floor($share_limit * $standard))}]
  puts [format "slvt: %d of %d cells, %.1f%%, %d over %.1f%%" $slvt $standard \
    [expr {100.0 * $slvt / $standard}] [expr {max(0, $excess)}] [expr {100.0 * $share_limit}]]

  # Rank the hold buffers by the setup slack at their outputs
  set ranked {}
  foreach inst $candidates {
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack >= 2 * $setup_floor} {
      lappend ranked [list $slack $inst]
    }
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]

  # Swap one at a time, so that each reads the slack after the swaps before it
  set swapped 0
  set kept 0
  foreach item $ranked {
    if {$excess <= 0} {
      break
    }
    set inst [lindex $item 1]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set twin [regsub {_SL$} $master _R]
    replace_cell $name $twin
    if {[get_property [get_pins $name/Y] slack_max] < $setup_floor} {
      replace_cell $name $master
      incr kept
      continue
    }
    incr swapped
    incr excess -1
  }
  puts [format "slvt: %d hold buffers to RVT, %d kept SLVT for setup, %d candidates, now %.1f%%" \
    $swapped $kept [llength $ranked] [expr {100.0 * ($slvt - $swapped) / $standard}]]
}

# Nets and cells of the test_mode tree: the port's net and every buffer
# and inverter behind it, with their output nets
proc test_mode_tree {} {
  set nets {}
  set cells {}
  set queue [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend cells $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $nets $cells]
}

# Repair slew and load on the test_mode tree alone. Placement keeps the
# tree from timing repair, which would drop its buffers on a net that the
# functional constraints hold constant, so the routed wires of its inverted
# branch to the reset synchronizers' test-mode muxes were never repaired
# (0.64 ns of slew at SS). Every other net and cell is held for the repair
# and let go after it; the tree, with its new buffers, stays kept.
proc repair_test_mode_tree {} {
  set block [ord::get_db_block]
  lassign [test_mode_tree] nets cells
  foreach object [concat $nets $cells] {
    set tree($object) 1
  }
  set held {}
  foreach object [concat [$block getNets] [$block getInsts]] {
    if {![info exists tree($object)] && ![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  foreach object [concat $nets $cells] {
    $object setDoNotTouch 0
  }
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  foreach object $held {
    $object setDoNotTouch 0
  }
  lassign [test_mode_tree] after_nets after_cells
  foreach object [concat $after_nets $after_cells] {
    $object setDoNotTouch 1
  }
  puts "eco: test_mode tree repaired, [llength $cells] to [llength $after_cells] cells on [llength $after_nets] nets, [llength $held] other objects held and let go"
}

# Repair the test_mode tree, then keep the SLVT share below the
# specification's 25% after the ECO's hold repair, which buffers in SLVT
# alone. Hold buffers whose outputs keep 20 ps of setup at SS turn RVT.
proc after_eco_repair {} {
  repair_test_mode_tree
  recover_slvt 0.235 20
}
