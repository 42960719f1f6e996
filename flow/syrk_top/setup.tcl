# Top settings

# Floorplan
# Channels stay under the specification's 12 um after the tiles and rows
# snap to the grid, which took 12.0 um to 12.10 um
set tile_channel 11.8
set west_end 20.0
set east_end 42.0
set edge_margin_y 5.0
set core_margin 1.08
set bank_pin_channel 10.0
set bank_pair_gap 2.0
set strip_height 66.0
set banks_offset 2.0
set regfile_pin_channel 8.664
set regfile_row_gap 4.0
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2

# Standard-cell straps on M5 and M6
set strap_pitch 4.32
set strap_offset 1.08
set m5_pitch 0.048

# Bumps at a 50 um pitch, alternating VDD and VSS, each on a plate of
# M9 fingers. A bump lands on the fingers within 6 um of its centre.
set bump_pitch 50.0
set bump_reach 6.0
set finger_width 1.8
set finger_pitch 2.8
set plate_gap 2.0
set plate_edge 6.0
set m8_strap_width 1.8
set m8_strap_pitch 6.25

# Routing, with M8 and M9 for power only
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M4
set south_pin_layers {M5 M3}

# Placement
set place_density 0.55
set cell_padding 0
set setup_margin 15

# Gate the scan outputs of the top's own chains with test_mode at the
# stitch, as the RTL gates the tile chains. The tile leaves its own outputs
# ungated, because they reach only the top.
set scan_out_gate AND2x2_ASAP7_75t_R

# Clock tree and hold
set hold_margin 5

# Hold buffers of SLVT alone. The operand inputs into the slicer keep a
# window of a few ps between setup at SS and hold at FF, and each ps of hold
# delay at FF costs the setup budget at SS what the buffer's SS late to FF
# early ratio gives: about 2.1 for BUFx2 in RVT, 1.9 in LVT and 1.8 in SLVT
# at a light load, with the 5% derates (Liberty tables at 10 ps and 2.9 fF).
set hold_buffer_vt SL

# ECO on the routed layout, with room for the flat timing of the top, where
# hold inside a block reads 4 to 6 ps worse than alone
set eco_setup_margin 5
set eco_hold_margin 8

# Global route: a quarter off M2 and M3 for pins and rails, and little
# above, because the nets that cross the spine have only M6 over the banks.
# With 0.5 on M2 and 0.15 above, 103,030 tracks overflowed.
set route_adjustments {M2 0.25 M3 0.25 M4-M7 0.05}

