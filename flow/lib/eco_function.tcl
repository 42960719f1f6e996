# Functional ECO on the routed top

source flow/lib/common.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
source flow/$level/eco_1.tcl
set eco_dir $::env(ECO_DIR)
set start_dir $::env(ECO_START)

read_kit_corners
read_db $start_dir/final.odb
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(LAYOUT_DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# Time the start on its own extraction
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_slack start

# Note the place of every start cell
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_places] start cells without fillers"
global_route -start_incremental

# Find a cell by the name that the netlist gives it
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the layout"
  }
  return $inst
}

# Give a pin a net of its own if it has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "$::eco_prefix[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Order pins by cell name
proc compare_pins {first second} {
  return [string compare [[$first getInst] getName] [[$second getInst] getName]]
}

# Turn a token of the patch into a net of the layout
proc token_net {token} {
  lassign $token kind name pin
  switch $kind {
    net {
      return [$::block findNet $name]
    }
    pin {
      return [pin_net [find_inst $name] $pin]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      if {$net eq "NULL"} {
        error "eco: port $name has no net"
      }

      # Read an input behind its port buffer, which every port must keep
      foreach iterm [lsort -command compare_pins [$net getITerms]] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          return [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  error "eco: token $token"
}

# Connect a pin, also to a net that is kept from repair, such as test_mode
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  lappend ::touched $net
}

# Remove a cell, also from nets that are kept from repair
proc destroy_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $kept
    }
  }
  odb::dbInst_destroy $inst
}

# Move a pin or port to another net, and note both nets
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    lappend ::touched $old
  }
  connect_pin $iterm $net
}

# Read the patch that the netlist comparison wrote
source $eco_dir/eco_cones.tcl
set touched {}
set new_cells {}
set new_flops {}
set pending_clocks {}

# Create the new nets
foreach cell $eco_cells {
  foreach {pin token} [lindex $cell 2] {
    if {[lindex $token 0] eq "net" && [$block findNet [lindex $token 1]] eq "NULL"} {
      odb::dbNet_create $block [lindex $token 1]
    }
  }
}

# Create the new cells, with each new flop as its scan twin
foreach cell $eco_cells {
  lassign $cell name master_name connections
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size flavour]} {
    set master_name SDF${edge}x${size}_ASAP7_75t_$flavour
  } elseif {[regexp {^(DFF|ASYNC|DLL|DHL)} $master_name]} {
    error "eco: register $name has no scan twin ($master_name)"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  lappend new_cells $inst
  if {[string match SDF* $master_name]} {
    lappend new_flops $inst
  }
  foreach {pin token} $connections {
    if {[lindex $token 0] eq "clock"} {
      lappend pending_clocks [list $inst $pin [lindex $token 1]]
      continue
    }
    connect_pin [$inst findITerm $pin] [token_net $token]
  }
}

# Find the input of the buffers in front of an output port, so that the
# port keeps its buffer, or the port itself where logic drives it
proc port_input {port} {
  set pin $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 1} {
      break
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

# Move the changed endpoints onto the new logic
foreach endpoint $eco_endpoints {
  lassign $endpoint target token
  set net [token_net $token]
  if {[lindex $target 0] eq "port"} {
    move_pin [port_input [$block findBTerm [lindex $target 1]]] $net
  } else {
    move_pin [[find_inst [lindex $target 1]] findITerm [lindex $target 2]] $net
  }
}
puts "eco: [llength $new_cells] cells copied, [llength $new_flops] of them flops, [llength $eco_endpoints] endpoints moved"

# Find the chain pin that a chain net feeds, through buffers: a scan input,
# a lockup latch, a scan output gate or the scan output port
proc chain_load {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        return [list port $port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI")
          || ([regexp {^D[HL]L} $master] && $pin eq "D")
          || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        return [list pin $iterm]
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Output net of a chain element
proc chain_output {inst} {
  foreach pin {QN Q Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Remove the registers that the new RTL dropped, and close their scan
# chains over them
set removed {}
foreach name $eco_removed {
  set inst [find_inst $name]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set load [chain_load [chain_output $inst]]
    if {[llength $load] == 0} {
      error "eco: [$inst getName] is in no scan chain"
    }
    move_pin [lindex $load 1] [[$inst findITerm SI] getNet]
    puts "eco: chain closed over [$inst getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  destroy_inst $inst
}

# Sweep the gates that drive nothing any more, back from every net that
# lost a load
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(SDF|DFF|DLL|DHL|TAPCELL|TIE)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}
set queue [lsort -unique $touched]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[catch {$net getITerms} loads]} {
    continue
  }
  foreach iterm $loads {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $new_cells $inst] >= 0 || ![dead $inst]} {
      continue
    }
    set outputs {}
    foreach pin [$inst getITerms] {
      set other [$pin getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      lappend touched $other
      if {[$pin isOutputSignal]} {
        lappend outputs $other
      } else {
        lappend queue $other
      }
    }
    lappend removed [$inst getName]
    destroy_inst $inst
    foreach other $outputs {
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        set touched [lsearch -all -inline -not -exact $touched $other]
        set queue [lsearch -all -inline -not -exact $queue $other]
        odb::dbNet_destroy $other
      }
    }
  }
}
puts "eco: [llength $removed] cells removed"

# Place each new cell where its existing neighbours pull it. A net of the
# start pulls only by its driver, because its other loads can be anywhere.
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc anchors {inst} {
  set points {}
  set peers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set new_net [string match "$::eco_prefix*" [$net getName]]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[dict exists $::estimates $cell]} {
        lappend peers $cell
      } elseif {$new_net || [$other isOutputSignal]} {
        lappend points [inst_point $cell]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [list $points $peers]
}
set estimates [dict create]
set core [$block getCoreArea]
foreach inst $new_cells {
  dict set estimates $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
set links [dict create]
foreach inst $new_cells {
  dict set links $inst [anchors $inst]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    lassign [dict get $links $inst] points peers
    foreach peer $peers {
      lappend points [dict get $estimates $peer]
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set estimates $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $estimates $inst] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Pick the leaf net of a group of start registers nearest a point, among
# the leaves that can still take a load
proc nearest_leaf {registers pin point used limit} {
  set best ""
  set best_distance 0
  foreach name $registers {
    set inst [find_inst $name]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ([dict exists $used $net] && [dict get $used $net] >= $limit)} {
      continue
    }
    lassign [inst_point $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $pin can take another load"
  }
  return $best
}

# Clock each new sequential cell from the nearest leaf of the start
# registers that share its clock
set clock_used [dict create]
foreach pending $pending_clocks {
  lassign $pending inst pin group
  set net [nearest_leaf [dict get $eco_clocks $group] CLK [inst_point $inst] $clock_used $eco_clock_loads]
  dict incr clock_used $net
  connect_pin [$inst findITerm $pin] $net
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  puts "eco: clock [$inst getName] from [$net getName] (leaf $driver_name)"
}

# Move the kept registers that synthesis of the new RTL put under another
# gate of the same enable onto a leaf of that gate. The equivalence checker
# pairs clock gates by name, so each register must sit under the gate of
# the name that the new netlist gives it.
set regated {}
foreach item $eco_regated {
  lassign $item name gate_name
  set inst [find_inst $name]
  set gate [find_inst $gate_name]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "eco: $gate_name is no clock gate"
  }

  # Collect the registers on the leaves of the gate
  set leaf_registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [lsort -command compare_pins [$net getITerms]] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|ASYNC)} $master] && [[$iterm getMTerm] getName] eq "CLK" && $load ne $inst} {
        lappend leaf_registers [$load getName]
      }
    }
  }
  if {[llength $leaf_registers] == 0} {
    error "eco: $gate_name drives no register"
  }

  set net [nearest_leaf $leaf_registers CLK [inst_point $inst] $clock_used $eco_clock_loads]
  dict incr clock_used $net
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  move_pin $clock_pin $net
  lappend regated [$inst getName]
  puts "eco: clock [$inst getName] moved from [$old_net getName] to [$net getName] (gate $gate_name)"
}

# Tell the clock port behind a clock pin, through buffers, inverters and
# clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# Put the new flops on the nearest scan-enable leaves
set enable_used [dict create]
set enable_registers {}
foreach list [dict values $eco_clocks] {
  foreach name $list {
    if {[string match SDF* [[[find_inst $name] getMaster] getName]]} {
      lappend enable_registers $name
    }
  }
}
foreach inst $new_cells {
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne "NULL"} {
    $enable disconnect
  }
  set net [nearest_leaf $enable_registers SE [inst_point $inst] $enable_used $eco_enable_loads]
  dict incr enable_used $net
  connect_pin [$inst findITerm SE] $net
}

# Walk every chain of the top from its scan input, and note each scan
# flop's chain and place in it
set chains [dict create]
set chain_of [dict create]
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> bit]} {
    continue
  }
  set net [$port getNet]
  set order {}
  while {$net ne "NULL"} {
    set load [chain_load $net]
    if {[llength $load] == 0} {
      set order {}
      break
    }
    lassign $load kind item
    if {$kind eq "port"} {
      break
    }
    set inst [$item getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend order $inst
    }
    set net [chain_output $inst]
  }
  if {[llength $order] == 0} {
    continue
  }
  dict set chains $bit $order
  foreach inst $order {
    dict set chain_of $inst $bit
  }
}
set longest 0
dict for {bit order} $chains {
  set longest [expr {max($longest, [llength $order])}]
}
puts "eco: [dict size $chains] top chains of up to $longest flops"

# Splice the new flops into the chains, a few at a time behind the
# nearest start flop whose chain has room. Where the new flops' clock
# differs from the chain's around them, a lockup latch holds the data a
# half cycle, as at the stitch.
set lockup_master [$db findMaster $eco_lockup_master]
set lockups 0
set remaining $new_flops
set spliced [dict create]
while {[llength $remaining] > 0} {
  set sum_x 0
  set sum_y 0
  foreach inst $remaining {
    lassign [inst_point $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr {$sum_x / [llength $remaining]}] [expr {$sum_y / [llength $remaining]}]]
  set new_clock [clock_source [[lindex $remaining 0] findITerm CLK]]

  # Pick the start flop, same clock first
  set best ""
  dict for {bit order} $chains {
    set room [expr {$eco_chain_limit - [llength $order]}]
    if {$room <= 0} {
      continue
    }
    foreach inst $order {
      if {[lsearch -exact $new_flops $inst] >= 0} {
        continue
      }
      set skip 0
      foreach pattern $eco_chain_skip {
        if {[string match $pattern [$inst getName]]} {
          set skip 1
        }
      }
      if {$skip || [string match SDFL* [[$inst getMaster] getName]]} {
        continue
      }
      set load [chain_load [chain_output $inst]]
      if {[lindex $load 0] ne "pin" || ![string match SDFH* [[[[lindex $load 1] getInst] getMaster] getName]]} {
        continue
      }
      foreach pattern $eco_chain_skip {
        if {[string match $pattern [[[lindex $load 1] getInst] getName]]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      set around [list [clock_source [$inst findITerm CLK]] [clock_source [[[lindex $load 1] getInst] findITerm CLK]]]
      if {[lsearch -exact $eco_chain_clocks [lindex $around 0]] < 0 || [lsearch -exact $eco_chain_clocks [lindex $around 1]] < 0} {
        continue
      }
      lassign [inst_point $inst] x y
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {[lindex $around 0] ne $new_clock} {
        set distance [expr {$distance + 1000000000}]
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $bit $inst $room]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain has room for [llength $remaining] more flops"
  }
  lassign $best distance bit previous room

  # Take the new flops nearest the start flop
  set ranked {}
  lassign [inst_point $previous] x y
  foreach inst $remaining {
    lassign [inst_point $inst] other_x other_y
    lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] [$inst getName] $inst]
  }
  set group {}
  foreach item [lrange [lsort -index 1 [lsort -integer -index 0 $ranked]] 0 [expr {$room - 1}]] {
    lappend group [lindex $item 2]
  }
  set remaining [lmap inst $remaining {
    if {[lsearch -exact $group $inst] >= 0} {
      continue
    }
    set inst
  }]

  # Cut the chain behind the start flop
  lassign [chain_load [chain_output $previous]] kind next_pin
  set net [$next_pin getNet]
  $next_pin disconnect
  lappend touched $net
  set previous_clock [clock_source [$previous findITerm CLK]]
  set next_clock [clock_source [[$next_pin getInst] findITerm CLK]]
  set next_inst [$next_pin getInst]

  # Enter the group, through a lockup latch on the chain's clock
  if {$previous_clock ne $new_clock} {
    set latch [odb::dbInst_create $block $lockup_master "${eco_prefix}lockup_$lockups"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
    set net [odb::dbNet_create $block "${eco_prefix}lockup_${lockups}_q"]
    [$latch findITerm Q] connect $net
    $latch setLocation {*}[$previous getLocation]
    $latch setPlacementStatus PLACED
    lappend new_cells $latch
    lappend touched [[$previous findITerm CLK] getNet] $net
    puts "eco: chain $bit lockup ${eco_prefix}lockup_$lockups from $previous_clock to $new_clock"
    incr lockups
  }
  foreach inst $group {
    move_pin [$inst findITerm SI] $net
    set net [chain_output $inst]
    dict set spliced $inst $bit
  }

  # Leave the group, through a lockup latch on the new flops' clock
  if {$next_clock ne $new_clock} {
    set last [lindex $group end]
    set latch [odb::dbInst_create $block $lockup_master "${eco_prefix}lockup_$lockups"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block "${eco_prefix}lockup_${lockups}_q"]
    [$latch findITerm Q] connect $net
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    lappend new_cells $latch
    lappend touched [[$last findITerm CLK] getNet] $net
    puts "eco: chain $bit lockup ${eco_prefix}lockup_$lockups from $new_clock to $next_clock"
    incr lockups
  }
  $next_pin connect $net
  lappend touched $net
  set order [dict get $chains $bit]
  set at [lsearch -exact $order $previous]
  dict set chains $bit [linsert $order [expr {$at + 1}] {*}$group]
  puts "eco: chain $bit takes [llength $group] flops behind [$previous getName] ([llength [dict get $chains $bit]] flops, next [$next_inst getName])"
}

# Legalize the new cells with every start cell locked
proc lock_start {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_places $name]} {
      continue
    }
    set start_status [lindex [dict get $::start_places $name] 3]
    if {$start_status eq "PLACED"} {
      $inst setPlacementStatus [expr {$status ? "LOCKED" : "PLACED"}]
    }
  }
}
lock_start 1
detailed_placement
lock_start 0

# Route the nets whose pins changed, on new guides
proc route_touched {} {
  set count 0
  foreach net [lsort -unique $::touched] {
    if {[catch {$net getName}]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  global_route -end_incremental
  detailed_route -output_drc $::eco_dir/eco_drc.rpt -verbose 1
  return $count
}
set rerouted [route_touched]
puts "eco: $rerouted nets routed again after the patch"

# Time the patched layout on its own extraction
read_parasitics $eco_dir/patch
report_slack patch

# Repair timing and electrical misses of the new logic alone. Every start
# cell is kept from repair, and so is every start net that the patch did
# not connect, and the start cells are locked while the new ones are
# legalized. A start net that drives a new cell can take buffers, because
# a 1.0 flop in the slicer drove a new gate of the AHB slave 393 ps slow
# at SS, over the 320 ps limit.
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set kept_nets {}
set free_nets [dict create]
foreach net $touched {
  if {![catch {$net getSigType} type] && $type ne "CLOCK"} {
    dict set free_nets $net 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match "$eco_prefix*" [$net getName]]} {
    continue
  }
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    continue
  }
  if {![dict exists $free_nets $net]} {
    $net setDoNotTouch 1
  }
}
hold_synchronizers 1
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
hold_synchronizers 0
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net setDoNotTouch 0
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
lock_start 1
detailed_placement
check_placement
lock_start 0

# Give the cells and nets of the repair the ECO's prefix too
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] || [lsearch -exact $new_cells $inst] >= 0
      || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  $inst rename "$eco_prefix$name"
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![string match "$eco_prefix*" [$net getName]]
        && [$iterm isOutputSignal] && [llength [$net getBTerms]] == 0} {
      $net rename "$eco_prefix[$net getName]"
    }
  }
  incr renamed
}
puts "eco: $renamed repair cells named with $eco_prefix"
set touched {}
route_touched

# Fill the rows and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] x y orient
  lassign [$inst getLocation] now_x now_y
  if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
    puts "eco: start cell $name moved from $x $y to $now_x $now_y"
    incr moved
  }
}
if {$moved} {
  error "eco: $moved start cells moved"
}

# Count the figures of the change, and list the added cells
set added 0
set listing [open $eco_dir/eco_added.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $start_places $name]} {
    puts $listing "$name [[$inst getMaster] getName]"
    incr added
  }
}
close $listing
puts "eco: figures cells_added $added cells_removed [llength $removed] cells_moved $moved nets_rerouted $rerouted lockups $lockups clocks_moved [llength $regated]"

# Write the start cells that the ECO removed and the clock sinks that it
# added, as the exceptions of the sign-off's frozen check
set sinks {}
set lockup_names {}
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^D[HL]L} $master]} {
    lappend lockup_names [$inst getName]
  } elseif {[regexp {^(SDF|ICG)} $master]} {
    lappend sinks [$inst getName]
  }
}
proc toml_names {names} {
  return [join [lmap name [lsort $names] {format "  '%s'," $name}] "\n"]
}
set except [open $eco_dir/frozen_except.toml w]
puts $except "# Generated by flow/lib/eco_function.tcl (make gds-eco); make eco-except copies it into signoff/"
puts $except "\[frozen\]"
puts $except "except = \["
puts $except "  # Gates and buffers of the changed registers' 1.0 cones, swept once they drove nothing"
puts $except [toml_names $removed]
puts $except "  # Registers of the patched RTL, new sinks of existing hclk leaves"
puts $except [toml_names $sinks]
puts $except "  # Lockup latches around the new flops in the scan chains, new sinks of existing leaves"
puts $except [toml_names $lockup_names]
if {[llength $regated] > 0} {
  puts $except "  # Kept registers moved to a leaf of the gate of the same enable that synthesis of the patched RTL gives them"
  puts $except [toml_names $regated]
}
puts $except "\]"
puts $except "reason = \"ECO 1 removes the 1.0 gates and hold buffers that only its changed registers read, adds its registers and their lockup latches to existing clock leaves, and moves kept registers to the gate that synthesis of the patched RTL gives them; no other start cell may move, go or join the clock tree\""
close $except

# Count the router's violations on the filled layout
drt::check_drc -output_file $eco_dir/final_drc.rpt
set report [open $eco_dir/final_drc.rpt]
set markers [regexp -all -nocase -line {^\s*violation type} [read $report]]
close $report
puts "drc final: $markers router violations"

# Write the layout before extraction
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
puts "stage final: [stage_figures]"

# Time the extracted layout at both corners
read_parasitics $eco_dir/final
report_slack final
report_checks -path_delay max -group_path_count 10 -format end > $eco_dir/final_ends.txt
report_checks -path_delay min -group_path_count 10 -format end >> $eco_dir/final_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $eco_dir/final_paths.txt
report_clock_latency > $eco_dir/final_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/final_electrical.txt
set report [open $eco_dir/final_electrical.txt]
puts "electrical final: [regexp -all -line {VIOLATED} [read $report]] slew, capacitance and fanout violations"
close $report
