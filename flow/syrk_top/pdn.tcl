# Top power grid

# Rails and straps, with M7 across the tiles and the bump straps on M9 as pins
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.288 -pitch 8.64 -offset 2.16

# Lay VDD and VSS straps in pairs on M9, four pairs to a column of bumps,
# one of them under the bumps, so each bump lands on a strap of its own net.
# Tie them together on M8 in pairs at the same pitch. With one pair of
# 1.6 um straps a column on M9 and two on M8, the drop at the workload's
# power was 8.5%, most of it along the thin M9 straps, and a strap may be
# at most 2 um wide.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set strap_offset [expr {$bump_offset - ($bump_strap_gap + $bump_strap_width) / 2 - $core_x}]
add_pdn_stripe -grid top -layer M8 -width $bump_strap_width -spacing $bump_strap_gap -pitch [expr {$bump_pitch / 4}] \
  -offset [expr {$bump_offset - ($bump_strap_gap + $bump_strap_width) / 2 - $core_y}]
add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -spacing $bump_strap_gap -pitch [expr {$bump_pitch / 4}] -offset $strap_offset

# Join the layers. The M6-M7 and M8-M9 cuts are spread out, because the
# default via arrays break the deck's via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 pins to the M7 straps that cross them
define_pdn_grid -name tiles -macro -cells syrk_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the SRAMs' M4 supply pins to the M5 straps
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo $macro_row_halo
add_pdn_connect -grid srams -layers {M4 M5}
