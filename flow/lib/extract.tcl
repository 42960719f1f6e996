# Extraction of a routed layout for timing

source flow/lib/common.tcl
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)

read_views
read_def $def_file

# Give the cuts the platform's via resistance, which the technology LEF
# lacks. The platform lists it in kilohms.
set rules [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rules] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut resistance]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000.0}]
  }
}
close $rules

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef_file
puts "extract: $spef_file written"
