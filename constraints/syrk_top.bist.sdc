# Top, memory BIST mode

set core_period 714
set fabric_period 1428
set test_period 20000
source constraints/syrk_top.clocks.sdc
source constraints/syrk_top.crossings.sdc

# Hold scan and test off while BIST runs at core speed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Hold every SRAM wrapper on the BIST bus. The select flops keep their RTL
# names and store the true value, so their QN output is 0.
set_case_analysis 0 [get_pins -of_objects [get_cells *bist_sel_q*] -filter "direction == output"]

source constraints/syrk_top.ports.sdc
