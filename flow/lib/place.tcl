# Placement stage

source flow/lib/common.tcl
source flow/$level/setup.tcl
open_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(LAYOUT_DONT_USE)

# Put a cell at the nearest place inside the core to a port, for detailed
# placement to legalize
proc place_at_port {inst port} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Spread the cells with timing in view
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# Stitch the scan chains in placement order and buffer scan_en. Detailed
# placement legalizes the new latches and buffers.
source flow/lib/stitch.tcl

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
hold_synchronizers 1
buffer_ports -inputs -outputs
repair_design

# Buffer and repair test_mode too, which the functional constraints hold
# constant, so that port buffering and design repair leave it out.
# Unbuffered, it reached the tiles with 2.0 ns of slew.
unset_case_analysis [get_ports test_mode]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net test_mode -buffer_name test_mode_input -net_name test_mode_input
repair_design
set_case_analysis 0 [get_ports test_mode]

# Keep the test_mode tree, because timing repair drops buffers on nets that
# case analysis holds constant
set test_mode_nets {}
set queue [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend test_mode_nets [$net getName]
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
      set_dont_touch [get_cells [[$term getInst] getName]]
      lappend queue [[[$term getInst] findITerm Y] getNet]
    }
  }
}
set_dont_touch [get_nets $test_mode_nets]
puts "place: [llength $test_mode_nets] test_mode nets kept"

# Buffer the inputs that port buffering passed over. A reset whose loads
# are only synchronizer flops, which repair may not touch, kept its raw
# port net (trst_n at the top).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [[ord::get_db_block] getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $name in $clock_ports || $name eq "scan_en"} {
    continue
  }
  set unbuffered 0
  foreach term [[$port getNet] getITerms] {
    if {![regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name -buffer_name ${name}_input -net_name ${name}_input
    set_dont_touch [get_cells ${name}_input*]
    puts "place: $name buffered at its port"
  }
}

# Buffer the scan outputs that port buffering passed over. The functional
# constraints hold test_mode at 0, which closes the gates before them, and
# timing repair drops buffers on such constant nets. Each buffer stands at
# its pin, because one placed by its driver drove the wire to a south-edge
# pin alone, with 0.50 ns of slew at SS, and repair leaves kept cells alone.
set scan_out_buffers 0
foreach port [[ord::get_db_block] getBTerms] {
  set name [$port getName]
  if {![regexp {^scan_out\[(\d+)\]$} $name -> bit]} {
    continue
  }
  set net [$port getNet]
  set buffered 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name scan_out_${bit}_buffer -net_name scan_out_${bit}_buffer
    set buffer [[ord::get_db_block] findInst [get_full_name [lindex [get_cells scan_out_${bit}_buffer*] 0]]]
    place_at_port $buffer $port
    set_dont_touch [get_cells [$buffer getName]]
    incr scan_out_buffers
    puts "place: $name buffered at its port"
  }
}

# Repair the wires from the chains' tails to the buffers with test_mode
# free, and keep the buffers that this adds, as the test_mode tree above
if {$scan_out_buffers} {
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  set kept 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_out\[\d+\]$} [$port getName]]} {
      continue
    }
    set net [$port getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set_dont_touch [get_cells [$driver getName]]
      incr kept
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "place: $scan_out_buffers scan outputs buffered at their pins, $kept buffers kept"
}

# Repair setup with ideal clocks
repair_timing -setup -setup_margin $setup_margin
hold_synchronizers 0
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_slack place
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build_dir/place_paths.txt
report_design_area

save_stage place
write_def $build_dir/place.def
write_verilog $build_dir/place.v
