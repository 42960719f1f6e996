Tile placement 1
================

This is the first placement of the tile at C = 6, from a clean export of
commit 65e95bc (``make place-tile``, 8 threads). Timing is at SS with ideal
clocks, 5% derates and 21 ps setup uncertainty.

=====================  ===========  ===========
Figure                 Synthesis    Placement
=====================  ===========  ===========
Cells                  26,806       29,362
Area (um2)             4,000.3      4,526.0
Utilization            \-           70.0%
Worst setup slack      -58.5 ps     -1.3 ps
Total negative slack   -1,588 ps    -3.2 ps
Worst hold slack       \-           20.7 ps
SLVT share             23.0%        8.1%
=====================  ===========  ===========

The scan swap replaced all 4,806 flops with ``SDFH`` twins (401 flops a chain
over 12 chains) and raised the area by about 9%. The outline is 69.768 um by
97.74 um (1.40 high to 1 wide), sized for 68% at the floorplan. Three
endpoints still miss, all on the Booth product register:

::

   g_row[3].g_column[2].u_mac.product[15]  -1.28 ps
   g_row[5].g_column[1].u_mac.product[15]  -1.19 ps
   g_row[5].g_column[3].u_mac.product[15]  -0.68 ps

These are within the placement target of -36 ps and are left to the repair
after the clock tree. ``make check-floorplan`` passed on this placement, and
``signoff run --early`` gave SIGNOFF PARTIAL with lock, placement, sdc,
constrained and exceptions passed.

The floorplan check was also run on a copy of this placement with
``drn_valid`` moved to the north edge and one scan flop turned back into a
plain flop. It failed on both, as it should.

Not checked here: hold at FF, clock tree, routing, the shift mode's timing
(the scan inputs loop back on their own flops until the chains are stitched)
and equivalence of the scan netlist.
