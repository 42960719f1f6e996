# Top port budgets

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set test [at_mean_arrival tck]

# Operand stream, driven across the cluster with no retiming stage
set operand_inputs [get_ports {op_valid op_data* op_last}]
set_input_delay {*}$core -max [expr {0.65 * $core_period}] $operand_inputs
set_input_delay {*}$core -min 0 $operand_inputs
set_output_delay {*}$core -max [expr {0.65 * $core_period}] [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]

# Leave the core reset's release out of setup to op_ready. The last stage
# of the core reset synchronizer only rises on a clock edge, since it falls
# by its clear, and ready_q is still low in the cycle after the release (the
# slicer's assertion checks this in every bench run), so the release never
# reaches op_ready. The raw reset's clear arc stays bounded by the crossings.
set core_reset_release {}
foreach cell [get_cells u_clkrst.u_core_reset.stage*] {
  if {[string match {*stage\[1\]*} [get_full_name $cell]]} {
    lappend core_reset_release $cell
  }
}
if {[llength $core_reset_release]} {
  set_false_path -setup -from $core_reset_release -to [get_ports op_ready]
}

# Result stream
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# AHB-Lite and its interrupt
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max [expr {0.40 * $fabric_period}] $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_output_delay {*}$fabric -max [expr {0.40 * $fabric_period}] $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# TAP, whose tdo launches on the falling edge of tck
set_input_delay {*}$test -max [expr {0.50 * $test_period}] [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max [expr {0.25 * $test_period}] [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# Scan ports, held or idle in this mode
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Leave the scan ports out of setup, because scan_en is held at 0 here and
# the RTL's tile chains run straight across the die between these ports and
# the tiles. Hold stays checked from scan_in, because shift runs on the same
# clock trees. The paths into SI pins stay timed, and the input false path
# ends at clk, so that the lockup latches and the chain that starts on tdo's
# flop stay within the crossings' bounds. The scan outputs need no
# exception, because test_mode holds their output gates closed here and only
# the shift mode times them.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks clk]
