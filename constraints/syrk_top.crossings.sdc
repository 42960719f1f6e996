# Top clock crossings

# Bound the toggle handshakes between the core and fabric clocks. The
# configuration and status bundles are held stable until the far side has
# seen the toggle through four stages, so one core period bounds every path.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
# Drop hold between the core and fabric clocks, which are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound the BIST start toggle and the done, running and fail bits between
# the TAP and the core. The TAP copies the fail bits once done is seen and
# reports them only after done is seen again, so the copy never takes them
# while they change.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $core_period
# Drop hold between the test and core clocks, which are asynchronous
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Bound the raw resets, which assert asynchronously into the reset
# synchronizers of all three domains and on through their clear arcs into
# op_ready and the synchronous resets. Two core periods delay reset entry by
# at most two edges, which the minimum reset length covers.
set reset_ports [get_ports {rst_n hresetn trst_n}]
set_max_delay -ignore_clock_latency -from $reset_ports [expr {2 * $core_period}]
# Drop hold on the raw resets, which only clear synchronizer stages
set_false_path -hold -from $reset_ports
