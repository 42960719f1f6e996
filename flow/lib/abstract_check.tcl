# Engine abstract read back

set view_dir $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

proc fail {message} {
  puts "abstract check: $message"
  exit 1
}

foreach path [list $view_dir/syrk_top.lef $view_dir/syrk_top_$corner.lib] {
  if {![file readable $path]} {
    fail "missing view $path"
  }
}

# Read the LEF as a chip would
read_lef $::env(TECH_LEF)
read_lef $view_dir/syrk_top.lef
set master [[ord::get_db] findMaster syrk_top]
if {$master eq "NULL"} {
  fail "the LEF holds no macro syrk_top"
}
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# List every pin shape and obstruction in microns
set shapes [open $out_dir/lef.tsv w]
puts $shapes "kind\tname\tdirection\tuse\tlayer\tx0\ty0\tx1\ty1"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $shapes [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
        [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]] "\t"]
    }
  }
}
foreach box [$master getObstructions] {
  puts $shapes [join [list obs - - - [[$box getTechLayer] getName] [expr {[$box xMin] / $unit}] \
    [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]] "\t"]
}
close $shapes
puts "abstract check: $out_dir/lef.tsv written, [llength [$master getMTerms]] pins"

# Write a wrapper with one engine whose signal pins are its own ports
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bit -1
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set name $base
  }
  set direction [string tolower [$mterm getIoType]]
  if {![dict exists $buses $name]} {
    dict set buses $name [list $direction $bit]
  } else {
    dict set buses $name [list $direction [expr {max([lindex [dict get $buses $name] 1], $bit)}]]
  }
}
set wrapper [open $out_dir/wrapper.v w]
puts $wrapper "module syrk_engine ([join [dict keys $buses] {, }]);"
dict for {name item} $buses {
  lassign $item direction high
  puts $wrapper "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
}
puts $wrapper "  syrk_top u_engine ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Time the wrapper with the engine's view of this corner and the port
# driver of the kit
foreach library $::env(CHECK_DRIVER_LIBS) {
  read_liberty $library
}
read_liberty $view_dir/syrk_top_$corner.lib
read_verilog $out_dir/wrapper.v
link_design syrk_engine

# Define the clocks as the engine's constraints do
create_clock -name clk -period 714 [get_ports clk]
create_clock -name hclk -period 1428 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Propagate the clocks, because the view adds the engine's own clock
# insertion to its checks and arcs only on a propagated clock
set_propagated_clock [all_clocks]

# Count each budget from the given clock arrival at the engine's registers,
# later for an input and earlier for an output
set arrival $::env(CHECK_ARRIVAL)
set budgets {
  op_valid {clk 0.65} op_last {clk 0.65} op_data {clk 0.65} op_ready {clk 0.65}
  res_ready {clk 0.45} res_valid {clk 0.45} res_last {clk 0.45} res_data {clk 0.45}
  ahb_ {hclk 0.40} irq {hclk 0.40} tms {tck 0.50} tdi {tck 0.50}
}
set periods {clk 714 hclk 1428 tck 20000}
set results [open $out_dir/slack_$corner.tsv w]
puts $results "port\tclock\tsetup_ps\thold_ps"
foreach port $::env(CHECK_PORTS) {
  set budget ""
  dict for {prefix item} $budgets {
    if {[string match $prefix* $port]} {
      set budget $item
      break
    }
  }
  if {$budget eq ""} {
    fail "no budget for port $port"
  }
  lassign $budget clock fraction
  set object [get_ports $port]
  if {![llength $object]} {
    fail "the wrapper has no port $port"
  }
  set late [expr {$fraction * [dict get $periods $clock]}]
  set offset [dict get $arrival $clock]
  if {[get_property $object direction] eq "input"} {
    set_input_delay -clock $clock -max [expr {$late + $offset}] $object
    set_input_delay -clock $clock -min $offset $object
    set side -from
  } else {
    set_output_delay -clock $clock -max [expr {$late - $offset}] $object
    set_output_delay -clock $clock -min [expr {-$offset}] $object
    set side -to
  }
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths $side $object -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      fail "no $delay path $side $port"
    }
    lappend slacks [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
  }
  puts $results [join [list $port $clock {*}$slacks] "\t"]
  puts "abstract check: $corner $port setup [lindex $slacks 0] ps hold [lindex $slacks 1] ps"
}
close $results
