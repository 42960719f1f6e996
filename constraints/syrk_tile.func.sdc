# Tile, functional mode

set tile_period 714
source constraints/syrk_tile.clock.sdc

# Hold scan and test off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/syrk_tile.ports.sdc
