# Constraints of one mode as a single SDC

set level $::env(HANDOFF_LEVEL)
set output $::env(HANDOFF_OUT)

# Check every input first
foreach path [concat $::env(HANDOFF_LIBS) [list $::env(HANDOFF_NETLIST)] $::env(HANDOFF_SDC)] {
  if {![file readable $path]} {
    puts "handoff sdc: missing file $path"
    exit 1
  }
}

# Read the level at one corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Read the mode's files in the order that sign-off reads them
foreach sdc $::env(HANDOFF_SDC) {
  puts "handoff sdc: reading $sdc"
  read_sdc $sdc
}

# Write them back as the timer holds them
file delete -force $output
write_sdc -no_timestamp $output
if {![file exists $output] || [file size $output] == 0} {
  puts "handoff sdc: nothing written to $output"
  exit 1
}
puts "handoff sdc: wrote $output"
