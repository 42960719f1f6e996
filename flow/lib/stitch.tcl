# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Find the clock port and edge behind a clock pin, through buffers,
# inverters and clock gates
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list none $inverted]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return [list none $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set input A
    } elseif {[string match INV* $master]} {
      set input A
      set inverted [expr {!$inverted}]
    } else {
      return [list [$inst getName] $inverted]
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list none $inverted]
}

# Give an output pin a net of its own if it has none
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Move a pin to another net
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Tell whether a net reaches a hardened block through buffers
proc feeds_block {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        return 1
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Sort the chain ports. A scan_in bit that feeds a hardened block carries
# that block's own chain and stays as the RTL wired it. Timing-driven
# placement may already have buffered it.
set chain_bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  if {![feeds_block [$bterm getNet]]} {
    set box [$bterm getBBox]
    lappend chain_bits [list $bit [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set chain_bits [lsort -integer -index 1 $chain_bits]
set chains [llength $chain_bits]
if {$chains == 0} {
  error "stitch: no scan_in port is free for a chain of this level"
}

# Collect the scan flops with their clock domain and place
set flops {}
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> polarity]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] source inverted
  set falling [expr {($polarity eq "L") != $inverted}]
  set domain "$source/[expr {$falling ? {fall} : {rise}}]"
  if {[dict exists $domains $domain]} {
    dict incr domains $domain
  } else {
    dict set domains $domain 1
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $domain]
}
set flop_count [llength $flops]
set per_chain [expr {($flop_count + $chains - 1) / $chains}]
puts "stitch: $flop_count scan flops, $chains chains, at most $per_chain a chain"
dict for {domain count} $domains {
  puts "stitch: domain $domain has $count flops"
}
if {$per_chain > 600} {
  error "stitch: $per_chain flops a chain is over the limit of 600"
}

# Rank the domains, falling edges first and larger domains first within
# each edge. The falling-edge flops move into the middle of their chain
# later.
set ranked {}
dict for {domain count} $domains {
  lappend ranked [list $domain [string match */rise $domain] [expr {-$count}]]
}
set ranked [lsort -integer -index 2 $ranked]
set ranked [lsort -integer -index 1 $ranked]
set domain_rank {}
set rank 0
foreach item $ranked {
  dict set domain_rank [lindex $item 0] $rank
  incr rank
}

# Cut the die into vertical slabs, one a chain, matched to the chain pins
# from west to east. The largest domain is spread over the slabs, and every
# other domain goes whole into the slab around its mean x, so that a chain
# changes domain at most once for each such domain. Every chain holds the
# same number of flops to within one.
set main_domain [lindex [lindex [lsort -integer -index 2 $ranked] 0] 0]
set main_flops {}
set homes {}
foreach flop [lsort -integer -index 1 $flops] {
  set domain [lindex $flop 3]
  if {$domain eq $main_domain} {
    lappend main_flops $flop
  } else {
    dict lappend homes $domain $flop
  }
}
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend sizes [expr {$flop_count / $chains + ($chain < $flop_count % $chains ? 1 : 0)}]
}
set main_sizes $sizes
set guests [lrepeat $chains {}]
dict for {domain group} $homes {
  set total 0
  foreach flop $group {
    incr total [lindex $flop 1]
  }
  set mean [expr {$total / [llength $group]}]
  set below 0
  foreach flop $main_flops {
    if {[lindex $flop 1] < $mean} {
      incr below
    }
  }
  set home [expr {min($chains - 1, $below * $chains / max(1, [llength $main_flops]))}]

  # Keep the domains of each other clock in chains of their own, the
  # nearest free one. Two such clocks in one chain meet with no bound
  # between them: the fabric and test clocks shared a chain at the top, and
  # the hclk lockup to the TAP's first flop failed setup by 192 ps at a
  # period of 1.8 us.
  set source [string range $domain 0 [string last / $domain]]
  set free -1
  for {set step 0} {$free < 0 && $step < $chains} {incr step} {
    foreach candidate [list [expr {$home - $step}] [expr {$home + $step}]] {
      if {$free >= 0 || $candidate < 0 || $candidate >= $chains} {
        continue
      }
      set shared 0
      foreach guest [lindex $guests $candidate] {
        set other [lindex $guest 3]
        if {[string range $other 0 [string last / $other]] ne $source} {
          set shared 1
        }
      }
      if {!$shared} {
        set free $candidate
      }
    }
  }
  if {$free < 0} {
    error "stitch: no chain is free for domain $domain"
  }
  set home $free
  lset guests $home [concat [lindex $guests $home] $group]
  lset main_sizes $home [expr {[lindex $main_sizes $home] - [llength $group]}]
  if {[lindex $main_sizes $home] < 0} {
    error "stitch: domain $domain does not fit in one chain"
  }
}
set slabs {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [lindex $main_sizes $chain]
  lappend slabs [concat [lrange $main_flops $start [expr {$start + $size - 1}]] [lindex $guests $chain]]
  incr start $size
}

# Find the scan output gate of the level and the test_mode net that opens it
set gate_master NULL
if {[info exists scan_out_gate]} {
  set gate_master [$db findMaster $scan_out_gate]
  set test_mode_net [[$block findBTerm test_mode] getNet]
  if {$gate_master eq "NULL" || $test_mode_net eq "NULL"} {
    error "stitch: no cell $scan_out_gate or no test_mode net to gate the scan outputs"
  }
}

# Order each slab domain by domain, up its west half and down its east
# half, so that the chain begins and ends at the south edge near its pins
set lockups 0
set longest 0
set shortest $flop_count
for {set chain 0} {$chain < $chains} {incr chain} {
  set slab [lindex $slabs $chain]
  set bit [lindex [lindex $chain_bits $chain] 0]
  set middle [lindex [lindex [lsort -integer -index 1 $slab] [expr {[llength $slab] / 2}]] 1]
  set keyed {}
  foreach flop $slab {
    lassign $flop inst x y domain
    set leg [expr {$x >= $middle}]
    set height [expr {$leg ? -$y : $y}]
    lappend keyed [list [dict get $domain_rank $domain] $leg $height $flop]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 3]
  }

  # End each domain group on a flop that is no synchronizer stage, because
  # that flop drives the scan output or a lockup latch in every mode
  set groups {}
  foreach flop $order {
    dict lappend groups [lindex $flop 3] $flop
  }
  set order {}
  dict for {domain group} $groups {
    set last [expr {[llength $group] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match *_sync* [[lindex [lindex $group $index] 0] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "stitch: chain $bit has only synchronizer flops in domain $domain"
    }
    set tail [lindex $group $index]
    set group [concat [lreplace $group $index $index] [list $tail]]
    set order [concat $order $group]
  }

  # Move the falling-edge flops into the middle of the chain. The tester
  # drives scan_in and strobes scan_out half a period from the rising edge,
  # which leaves a falling-edge flop at either end no time: tdo first in its
  # chain missed shift setup by 0.92 ns. The rising flop ahead of them is no
  # synchronizer stage.
  set falling {}
  set rising {}
  foreach flop $order {
    if {[string match */fall [lindex $flop 3]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  if {[llength $falling] && [llength $rising]} {
    set split [expr {[llength $rising] / 2}]
    while {$split > 1 && [string match *_sync* [[lindex [lindex $rising [expr {$split - 1}]] 0] getName]]} {
      incr split -1
    }
    set order [concat [lrange $rising 0 [expr {$split - 1}]] $falling [lrange $rising $split end]]
  }

  # End every chain in the main domain, whose tree the scan outputs are
  # timed against. The fabric chain ended on an hclk flop, which reaches
  # scan_out 55 ps ahead of the core clock's mean arrival and missed shift
  # hold. The last few main-domain flops move behind the other domains, cut
  # where neither end is a synchronizer stage.
  set main_positions [lsearch -all -index 3 $order $main_domain]
  if {[lindex [lindex $order end] 3] ne $main_domain && [llength $main_positions] > 8} {
    set cut [lindex $main_positions end-3]
    while {$cut > 1 && ([string match *_sync* [[lindex [lindex $order [expr {$cut - 1}]] 0] getName]]
                        || [lindex [lindex $order [expr {$cut - 1}]] 3] ne $main_domain)} {
      incr cut -1
    }
    set tail [lsearch -all -inline -index 3 [lrange $order $cut end] $main_domain]
    set rest [concat [lrange $order 0 [expr {$cut - 1}]] [lsearch -all -inline -not -index 3 [lrange $order $cut end] $main_domain]]
    set order [concat $rest $tail]
    if {[string match *_sync* [[lindex [lindex $order end] 0] getName]]} {
      error "stitch: chain $bit would end on a synchronizer stage"
    }
  }

  # Connect the chain from scan_in to scan_out
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$bit"]
    $scan_in connect $net
  }
  set previous_domain ""
  set previous_inst ""
  foreach flop $order {
    lassign $flop inst x y domain

    # Hold the data a half cycle across a change between rising-edge
    # domains. A change to or from a falling edge already has half a cycle.
    if {$previous_domain ne "" && $domain ne $previous_domain
        && [string match */rise $domain] && [string match */rise $previous_domain]} {
      set name "scan_lockup_${bit}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts "stitch: chain $bit lockup $name from $previous_domain to $domain"
      incr lockups
    }

    reconnect [$inst findITerm SI] $net
    set net [output_net $block $inst QN]
    set previous_domain $domain
    set previous_inst $inst
  }

  # Drop the tie that held scan_out low in the RTL, with any buffers
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
  }
  while {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    set input [$driver findITerm A]
    set next_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net $next_net
  }

  # Gate the chain's tail with test_mode before its port, so that scan_out
  # reads 0 outside shift. The tail flop has no reset and left the port
  # unknown in the functional mode.
  if {$gate_master ne "NULL"} {
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$bit"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode_net
    set net [odb::dbNet_create $block "scan_out_gate_${bit}_y"]
    [$gate findITerm Y] connect $net
    $gate setLocation {*}[[lindex [lindex $order end] 0] getLocation]
    $gate setPlacementStatus PLACED
  }
  $scan_out connect $net

  set length [llength $order]
  set longest [expr {max($longest, $length)}]
  set shortest [expr {min($shortest, $length)}]
  puts "stitch: chain $bit has $length flops from [[lindex [lindex $order 0] 0] getName] to [[lindex [lindex $order end] 0] getName]"
}

# Split scan_en loads by place into a number of groups of equal size,
# cutting across x and y in turn
proc enable_groups {loads count {axis 1}} {
  if {$count <= 1} {
    return [list $loads]
  }
  set sorted [lsort -integer -index $axis $loads]
  set left [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $left / $count}]
  set other [expr {3 - $axis}]
  return [concat [enable_groups [lrange $sorted 0 [expr {$cut - 1}]] $left $other] \
    [enable_groups [lrange $sorted $cut end] [expr {$count - $left}] $other]]
}

# Drive a group of loads from a new buffer at their centre, and return the
# buffer's input as a load of the level above
proc enable_buffer {block master loads} {
  global enable_buffers
  set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$enable_buffers"]
  set net [odb::dbNet_create $block "scan_enable_$enable_buffers"]
  incr enable_buffers
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm x y
    reconnect $iterm $net
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# Build the scan_en tree: every load of the port, the scan flops' and
# clock gates' SE among them, behind buffers of at most 16 loads, six to a
# buffer above them, and a line of repeaters from the pin to the root.
# Repair leaves the net alone because the functional mode holds it constant,
# and at the top the repaired net reached 1.2 ns of slew.
set enable_buffers 0
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set loads {}
set block_loads {}
set pending [list $enable_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {[[$inst getMaster] isBlock]} {
      set pin_box [$iterm getBBox]
      lappend block_loads [list $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]]
    } else {
      lappend loads [list $iterm [expr {$x + $width / 2}] $y]
    }
  }
}
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_R]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_R]
set level_loads {}
foreach group [enable_groups $loads [expr {([llength $loads] + 15) / 16}]] {
  lappend level_loads [enable_buffer $block $leaf_master $group]
}

# Give each hardened block's pin a buffer of its own at the pin, because a
# tile pin shared with flops in the channel missed its slew limit
foreach load $block_loads {
  lappend level_loads [enable_buffer $block $leaf_master [list $load]]
}
set levels 1
while {[llength $level_loads] > 1} {
  set next {}
  foreach group [enable_groups $level_loads [expr {([llength $level_loads] + 5) / 6}]] {
    lappend next [enable_buffer $block $branch_master $group]
  }
  set level_loads $next
  incr levels
}

# Repeat the root's input every 40 um back to the pin
set box [$enable_port getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
lassign [lindex $level_loads 0] root_input root_x root_y
set span [ord::microns_to_dbu 40.0]
set repeaters [expr {int(hypot($root_x - $pin_x, $root_y - $pin_y) / $span)}]
set load [lindex $level_loads 0]
for {set step $repeaters} {$step >= 1} {incr step -1} {
  set x [expr {int($pin_x + ($root_x - $pin_x) * $step / ($repeaters + 1.0))}]
  set y [expr {int($pin_y + ($root_y - $pin_y) * $step / ($repeaters + 1.0))}]
  set load [enable_buffer $block $branch_master [list [list [lindex $load 0] $x $y]]]
}
reconnect [lindex $load 0] $enable_net

# Remove buffers left without loads on the old scan_en net
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "stitch: scan_en drives [expr {[llength $loads] + [llength $block_loads]}] pins through $enable_buffers buffers, $levels levels and $repeaters repeaters"

# Remove nets that only held the scan inputs in a loop
set empty {}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend empty $net
  }
}
foreach net $empty {
  odb::dbNet_destroy $net
}

puts "stitch: $chains chains of $shortest to $longest flops, $lockups lockup latches"
