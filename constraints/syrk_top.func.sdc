# Top, functional mode

set core_period 714
set fabric_period 1428
set test_period 20000
source constraints/syrk_top.clocks.sdc
source constraints/syrk_top.crossings.sdc

# Hold scan and test off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/syrk_top.ports.sdc
