# Top clock tree

# Build the tree of SLVT buffers at a slew of 60 ps, as in the tile. With
# RVT buffers at 80 ps the tree's latency was 449-638 ps at SS.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew 20
set clock_max_slew 60
set clock_cluster_size 64

# Take the SRAMs' clock pins off their nets before the tree, because the tree
# builder puts them on a macro tree of their own that clocks them well ahead
# of the registers
proc before_clock_tree {} {
  global sram_clock_pins
  set sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] ni {clk rclk wclk}} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend sram_clock_pins [list $term [$net getName]]
      $term disconnect
    }
  }
  puts "clock sram: [llength $sram_clock_pins] SRAM clock pins taken off for the tree"
}

# List the nets of a tree below a net that drive register clock pins,
# passing through the tree's buffers and stopping at clock gates
proc register_leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend queue [[[$term getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && [[$term getMTerm] getSigType] eq "CLOCK"} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf of the register tree of its
# old net, so that the SRAMs are clocked in step with the registers
proc after_clock_tree {} {
  global sram_clock_pins
  set block [ord::get_db_block]
  foreach item $sram_clock_pins {
    lassign $item term net_name
    set leaves [register_leaf_nets [$block findNet $net_name]]
    if {![llength $leaves]} {
      error "clock sram: no register leaf below $net_name for [[$term getInst] getName]"
    }
    lassign [$term getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $term connect $best
  }
  puts "clock sram: [llength $sram_clock_pins] SRAM clock pins hung on register leaves"
  rehome_scan_enable_loads
}

# Move each scan_en load that lies far from its leaf buffer to the nearest
# leaf buffer. The tree builder moves clock gates to their registers, and
# took one tile's gate 234 um from the buffer that placement gave it, which
# then reached its SE pin with 0.58 ns of slew.
proc rehome_scan_enable_loads {} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu 30.0]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match scan_enable_buffer_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx6f_ASAP7_75t_R"} {
      lappend leaves [list [[$inst findITerm Y] getNet] {*}[$inst getLocation]]
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal] || [string match scan_enable_buffer_* [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set best_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$best_distance <= $limit} {
        continue
      }
      set best $net
      foreach other $leaves {
        lassign $other other_net other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $term disconnect
        $term connect $best
        incr moved
      }
    }
  }
  puts "clock scan_en: $moved loads moved to a nearer leaf buffer"
}
