# Top, scan shift mode

set core_period 10000
set fabric_period 10000
set test_period 10000
source constraints/syrk_top.clocks.sdc

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold the raw resets inactive, because the tester keeps them released
# while the chains shift
set_case_analysis 1 [get_ports {rst_n hresetn trst_n}]

# Drop hold from the registers into the data inputs of the scan flops.
# While the chains shift, scan_en selects SI on every scan flop (the scan
# shift check traces scan_en to every SE pin), so no D input is captured,
# and the timer cannot see that through the flop's own mux. Without this,
# the functional crossings from hclk into clk missed hold by up to 286 ps.
# Paths from the ports keep their hold checks.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set test [at_mean_arrival tck]

# Split every port path in half with the tester
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set test_inputs [get_ports {tms tdi}]
set core_inputs [get_ports {op_valid op_data* op_last res_ready test_mode scan_en scan_in*}]
set core_outputs [get_ports {op_ready res_valid res_data* res_last scan_out*}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$fabric -max 5000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_input_delay {*}$test -max 5000 $test_inputs
set_input_delay {*}$test -min 0 $test_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Strobe tdo on the falling edge of tck, a full period after its launch on
# the falling edge, because half of a 10 ns period leaves nothing inside
set_output_delay {*}$test -clock_fall -max 5000 [get_ports tdo]
set_output_delay {*}$test -clock_fall -min 0 [get_ports tdo]
