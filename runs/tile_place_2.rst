Tile placement 2
================

The tile's RTL changed to a carry-save product register with accumulate
selects for every multiply-accumulate (commit f1d7291). The same flow then
placed the tile 8.4 ps short, where the first placement had been 1.3 ps
short. The worst path was now the 32-bit accumulate carry chain:

::

   Startpoint: g_row[6].g_column[2].u_mac.accumulator[0]
   accumulator[0]/QN (SDFHx1_ASAP7_75t_R)    100.9 ps, 63 ps slew
   Endpoint: g_row[6].g_column[2].u_mac.accumulator[31]
   slack -8.39 ps

Two causes were found in the flow. The scan flops were barred in layout too,
so repair could not upsize the ``SDFHx1`` that drives five loads at the head
of the chain. Repair also stopped with the endpoints a few ps short, because
at that slack it rated area above the last picoseconds. Scan flops are now
free to resize in layout (synthesis still bars them), and repair aims at
15 ps of setup slack.

==============  =======================  ==========  ==========  =========
Run             Setting                  WNS         TNS         Hold
==============  =======================  ==========  ==========  =========
tile_place_2a   as tile_place_1          -8.4 ps     -26.9 ps    20.7 ps
tile_place_2b   scan flops resizable     -12.2 ps    -47.2 ps    17.2 ps
tile_place_2    both, 15 ps margin       met         0 ps        16.8 ps
==============  =======================  ==========  ==========  =========

The worst setup slack of tile_place_2 is +6.1 ps (``accumulator[31]`` of
row 0, lane 0). Utilization is 69.2% and the SLVT share 5.2%. Freeing the
scan flops alone made the result worse, so the margin is what closed the
path. The run repeated to the same figures from a second clean export.

The outline grew with the RTL to 71.496 um by 100.44 um (1.40 high to 1
wide), sized for 68% at the floorplan, with 5,428 scan flops (453 a chain).
``make check-floorplan`` passed on the tile, and ``signoff run --early``
gave SIGNOFF PARTIAL with placement, sdc, constrained and exceptions passed.
The lock check was not applicable in the clean export and was run in the
project tree instead.

Synthesis still reports the accumulate path 44.7 ps short by its own
estimate with ideal clocks, against the more than 210 ps of slack that the
RTL change claims. The difference has not been traced. Hold at FF, the clock
tree and routing were not run.
