Tile route 2
============

This run repeated tile_route_1 with the clock tree built of SLVT buffers
(``BUFx12``, ``BUFx8`` and ``BUFx4``) at a slew of 60 ps, from the flow of
c6f300c and the RTL of d181da1, in a clean export.

The tree's latency at SS fell from 277-304 ps to 169-191 ps. Two things
gained from it. The lane gates are clocked less far ahead of the reference
register, and every port path loses the 5% derates on a shorter latency,
because the timer gives no reconvergence credit between the reference pin
of a port and the capturing register. The worst path is still the enable of
a lane clock gate:

::

   clock network delay (propagated)   178.16   (launch, reference register)
   clock network delay (propagated)    82.59   (capture, at the gate's CLK)
   library setup time                 -50.74
   slack (VIOLATED)                   -21.92

==============  =========  ========  =========  ========  =====  ===
Run             Stage      WNS ps    TNS ps     Hold ps   Over   DRC
==============  =========  ========  =========  ========  =====  ===
tile_route_1    cts        -57.6     -927.6     4.8
tile_route_1    final      -52.2     -897.3     2.7       0      0
tile_route_2    cts        -29.3     -279.2     5.8
tile_route_2    grt        -27.8     -249.8     9.6       0
tile_route_2    final      -21.9     -192.0     9.7       0      0
==============  =========  ========  =========  ========  =====  ===

Cells were 30,044 at 4,780.5 um2 (70.15% of the core) after routing, without
the fillers. A slew limit of 80 ps gave -22.3 ps with a skew of 36.8 ps in
the tree, and 60 ps gave -21.9 ps with 22.1 ps, so 60 ps was kept. Raising
the repair's price of period to 20% of area for 1% (with the reachable ends
closed) gave -22.9 ps for 0.7% more area and was not kept.

A partial sign-off on the final DEF
(``signoff run signoff/syrk_tile.toml --only clocks,routing,slack``) gave:

::

   FAIL  slack    setup/func/SS: -0.020214 ns, col_lane[1] to
                  g_lane[0].u_buffer.u_gate_0.u_icg/ENA; 13 of 10890 endpoints miss,
                  by 0.1748 ns in all
   PASS  routing  6 of 6 items passed
   PASS  clocks   10 of 10 items passed
   figures: setup_slack_ns=-0.020214 hold_slack_ns=0.009229

The layout merged to GDS with a layout for every cell, and the three views
of the abstract were written from it. The enables of the lane gates still
need about 22 ps. Their decode from ``col_lane`` and ``col_half`` takes
64 ps of the 214 ps that the port budget leaves inside the tile.
