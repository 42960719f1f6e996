# Tile, scan shift mode

set tile_period 10000
source constraints/syrk_tile.clock.sdc

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold the core reset inactive, because the tester keeps it released while
# the chains shift
set_case_analysis 1 [get_ports rst_n]

source constraints/syrk_tile.shift_ports.sdc
