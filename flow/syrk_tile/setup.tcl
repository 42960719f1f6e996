# Tile settings

# Floorplan
set core_utilization 0.68
set aspect_ratio 1.4
set core_margin 1.08
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2

# Routing, with the supply brought out on M6
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set scan_pin_layer M3

# Placement
set place_density 0.74
set cell_padding 0
# Repair toward 15 ps of setup slack, because repair with no margin left
# the accumulate path 8 to 12 ps short at placement
set setup_margin 15

# Clock tree and hold. Hold repair keeps 5 ps in hand, because hold inside a
# block reads 4 to 6 ps worse in flat timing than alone.
set hold_margin 5

# ECO on the routed layout, with room for the flat timing of the top, where
# hold inside a block reads 4 to 6 ps worse than alone
set eco_setup_margin 5
set eco_hold_margin 8

# Global route: M2 and M3 lose the tracks that pins and rails take
set route_adjustments {M2 0.5 M3 0.35 M4-M6 0.15}
