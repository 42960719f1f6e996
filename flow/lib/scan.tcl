# Scan flop swap

source flow/lib/common.tcl
source flow/$level/setup.tcl

read_kit
read_verilog $build_dir/synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Pick the scan twin of a flop master, or nothing
proc scan_twin {db name} {
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> edge size flavour]} {
    return ""
  }
  return [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
}

# Replace each plain flop by its scan twin under the same name.
# The scan input loops back from the flop's own output until the chains are
# stitched after global placement, so that no port or tie cell pulls the
# flops before their order is known.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin $db [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set loop_net [dict get $nets QN]
  if {$loop_net eq "NULL"} {
    set loop_net [dict get $nets D]
  }
  [$scan_flop findITerm SI] connect $loop_net
  incr swapped
}

# Put every clock gate's test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

# Count flops left without a twin
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
    incr plain
    puts "scan: no twin for [$inst getName] ($master)"
  }
}
puts "scan: $swapped flops swapped, $gates clock-gate test enables moved to scan_en, $plain sequential cells without a twin"

save_stage scan
