# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow corner, cells before macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib [concat $::env(SYNTH_MACRO_LIBS) $::env(SYNTH_BLOCK_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Bar cells without a scan twin and the platform's congestion cells.
# Scan flops come in later by swapping masters, so synthesis gets none.
set_dont_use $::env(SYNTH_DONT_USE)

# Count the leakiest threshold as larger, to keep SLVT low from the start
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Keep every register of the source under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates beside the ones in the RTL
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4

# Read the RTL, with hardened blocks kept as instances of their views
foreach parameter $::env(SYNTH_PARAMS) {
  read_rtl -parameter $parameter
}
foreach block $::env(SYNTH_BLOCKS) {
  read_rtl -blackbox $block
}
read_rtl -top $top -include rtl {*}$::env(SYNTH_FILES)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build and write, with the inner stages and hints that guide equivalence
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/synth.v
write_hints $out/hints

# Report size, mix and timing
report_results
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
