Tile adders at synthesis
========================

The first tile synthesis missed the clock on the accumulate path. The worst
register path ran from the product stage's ``first_product`` control through
a chain of ``FAx1`` carry arcs into ``accumulator[31]``. Each ``FAx1`` carry
arc took 27 to 88 ps at SS.

::

   _39533_/CI -> CON (FAx1_ASAP7_75t_R)   88.1 ps
   arrival at g_row[7].g_column[2].u_mac.accumulator[31]  743.6 ps
   slack -79.0 ps

``FAx1`` was then barred in synthesis, so that the adders are built from
gates that synthesis sizes for the clock.

=================  ======  ============  =======================
Run                Cells   Area (um2)    Worst register path
=================  ======  ============  =======================
tile_adders_fa     22,027  3,634.9       -79.0 ps
tile_adders_nofa   28,090  4,197.6       -40.3 ps
=================  ======  ============  =======================

Both runs used the tile RTL of the working tree on top of commit 720a533,
which held edits that were not yet committed, so the figures compare the two
settings and are not figures of a committed design. Slack is from synthesis
with ideal clocks and wires by fan-out. The estimate's own worst path, an
output port of the drain, counts the clock tree's full delay against the
output and is not a register path.
