# Tile port budgets

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Operands and control from the crossbar registers
# Every tile input lands in a flop or a clock-gate enable next to its pin,
# so the top keeps 70% of the period for its register and the channel wire.
set operand_inputs [get_ports {row_data* col_* ctl_*}]
set_input_delay {*}$outside -max [expr {0.70 * $tile_period}] $operand_inputs
set_input_delay {*}$outside -min 0 $operand_inputs

# Drain handshake with the FP64 unit
# drn_ready enables the whole drain chain, so it gets 45% inside.
set_input_delay {*}$outside -max [expr {0.55 * $tile_period}] [get_ports drn_ready]
set_input_delay {*}$outside -min 0 [get_ports drn_ready]
set_output_delay {*}$outside -max [expr {0.75 * $tile_period}] [get_ports {drn_valid drn_data*}]
set_output_delay {*}$outside -min 0 [get_ports {drn_valid drn_data*}]

# Synchronized core reset and test ports
set test_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max [expr {0.50 * $tile_period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.50 * $tile_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
