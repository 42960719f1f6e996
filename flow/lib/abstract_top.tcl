# Engine abstract for the chip

source flow/lib/common.tcl
set corner $::env(CORNER)
set out_dir $build_dir/abstract

# Read the kit and the tile views of this corner
read_kit $corner
read_db $build_dir/final.odb

# Read the parasitics that make abstract-top chose for this corner
set choice [open $out_dir/parasitics.txt]
set spef ""
foreach line [split [read $choice] "\n"] {
  if {[lindex [split $line "\t"] 0] eq $corner} {
    lassign [split $line "\t"] -> spef parasitics
  }
}
close $choice
if {$spef eq "" || ![file readable $spef]} {
  puts "abstract: no parasitics for $corner in $out_dir/parasitics.txt"
  exit 1
}
read_spef $spef
puts "abstract $corner: parasitics $spef"

# Read the functional constraints without their port driver. The top's clock
# file drives every input with a buffer from the slow library, which would
# sit in every input arc of the view and be counted again by the chip.
rename set_driving_cell set_driving_cell_of_kit
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_kit set_driving_cell
set_propagated_clock [all_clocks]

# Restate the two setup exceptions that end in -to without it, because the
# model writer drops exceptions with -to. The core reset's last stage reaches
# no port but op_ready, and every scan input is captured on clk alone, so the
# view keeps exactly the arcs that the constraints time.
set core_reset_release [get_cells -quiet {u_clkrst.u_core_reset.stage[1]*}]
if {[llength $core_reset_release] != 1} {
  puts "abstract: expected one last stage of the core reset synchronizer, found [llength $core_reset_release]"
  exit 1
}
set_false_path -setup -from $core_reset_release
set_false_path -setup -from [get_ports scan_in*]

# Take the mean clock arrival at the registers, which the port budgets of
# the engine's constraints count from
set arrivals {}
foreach clock {clk hclk tck} {
  lappend arrivals [format "%s %.1f ps" $clock [mean_clock_arrival $clock]]
}
puts "abstract $corner: mean clock arrival [join $arrivals {, }]"

# Write the LEF once, from the slow session
file mkdir $out_dir
if {$corner eq "slow"} {
  set lef $out_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Collect the supply pins on M9, which are the bump fingers
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set fingers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend fingers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $fingers]} {
    puts "abstract: no supply pins on M9"
    exit 1
  }

  # Cut the fingers out of the M9 obstruction, band by band, so that a bump
  # via of the chip lands on a pin and not on an obstruction
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach finger $fingers {
    lappend edges [lindex $finger 1] [lindex $finger 3]
  }
  set edges [lsort -integer -unique $edges]
  set fingers [lsort -integer -index 0 $fingers]
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set x [$die xMin]
    foreach finger $fingers {
      lassign $finger left bottom right top
      if {$bottom > $low || $top < $high} {
        continue
      }
      if {$left > $x} {
        lappend rects [list $x $low $left $high]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $low [$die xMax] $high]
    }
  }
  set lines "    LAYER M9 ;\n"
  foreach rect $rects {
    append lines "     RECT  [join [lmap value $rect {format %g [expr {$value / $unit}]}]] ;\n"
  }

  # Put the cut obstruction in place of the whole die on M9
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  set obstructions [string range $text $start end]
  if {$start < 0 || ![regsub {\n    LAYER M9 ;\n\s+RECT[^\n]*\n} $obstructions "\n$lines" obstructions]} {
    puts "abstract: no M9 obstruction in $lef"
    exit 1
  }
  set text [string range $text 0 [expr {$start - 1}]]$obstructions
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  puts "abstract: M9 obstruction in [llength $rects] rectangles around [llength $fingers] supply pins"
}

# Write one corner a session, because a session with several corners gives
# the fast view the slow delays
set liberty $out_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $liberty

# Name the mode, the parasitics and the clock arrivals in the view's header
set handle [open $liberty]
set text [read $handle]
close $handle
set handle [open $liberty w]
puts $handle "/* $level at the $corner corner in functional mode, with the tiles' views of this corner"
puts $handle "   parasitics: $parasitics ($spef)"
puts $handle "   mean clock arrival at the registers: [join $arrivals {, }] */"
puts -nonewline $handle $text
close $handle

report_clock_latency
puts "abstract $corner: [stage_figures]"
