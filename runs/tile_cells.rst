Tile cell counts by lane count
==============================

The tile was synthesized at commit 65e95bc for C = 3, 4 and 6 with the flow's
settings (``make cells-tile``), before scan flops were swapped in.

====  ======  =========  ============  =====  ===================
C     Cells   Registers  Area (um2)    SLVT   Worst register path
====  ======  =========  ============  =====  ===================
3     13,522  2,477      2,005.1       16.3%  -35.6 ps
4     17,764  3,254      2,660.9       18.6%  -21.9 ps
6     26,806  4,806      4,000.3       23.0%  -58.5 ps
====  ======  =========  ============  =====  ===================

At C = 6 the tile has 26,806 cells, below the plan's 36,000 and well below
the specification's ceiling of 72,000 cells for the tile, so the flow goes on
at the planned C = 6. Slack is from synthesis with ideal clocks. The SLVT
share at synthesis is close to the 25% limit at C = 6, but placement repair
brought it down to 8.1% (tile_place_1).
