# Tile port budgets in scan shift

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {0.50 * $tile_period}]

# Split every port path in half with the tester
set_input_delay {*}$outside -max $half_period [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
