Top route 1
===========

This run took the top from placement through the clock tree and into global
route, on the abstract of tile_route_1. It used the RTL of d181da1 and the
flow of 67cac32, from a clean export. Global route failed with overflow, so
no routed DEF or GDS of the top exists yet.

Clock tree
----------

The SRAMs' 34 clock pins were taken off their nets before the tree and hung
on the nearest register leaf of the same net after it. The tiles' clock pins
were left to the tree builder, which counts the latency of the tile views.
The tree of ``clk`` spans 374.7 to 659.7 ps with the tiles' internal latency
included, and the timer puts the registers 131.8 ps apart. After repair at
SS and FF, setup is 31.2 ps short and hold 9.7 ps short. The register
arrivals on port paths were not checked at this level.

Global route
------------

The first routes overflowed 582,692 tracks on 169,395 gcell edges. After
the rounds to remove congestion, 103,030 tracks still overflowed, and the
router stopped with GRT-0116. Its own diagnosis names the column of A-copy
banks:

::

   [WARNING GRT-1285] 7594 nets must cross the edge of the area from (91.8, 0.0)
   to (150.5, 351.0) um, but at these settings the router counts 6547 tracks
   across it, so the route can't finish. Macros there: u_banks.g_a[2].u_ram.u_macro,
   u_banks.g_a[3].u_ram.u_macro, u_banks.g_a[4].u_ram.u_macro and 5 more.
   [INFO GRT-9011] Tightest area (78.7, 62.7) (80.9, 65.0) um: 254% of what
   detailed routing can fill; 20.6% of the die is above 100%.

M2 and M6 carry most of the overflow (53,040 and 23,672 of 132,849 in the
final congestion table).

Results
-------

=========  ========  =========  =======  ========  =========  ========  ==========
Stage      Cells     Area um2   Util %   WNS ps    TNS ps     Hold ps   Overflow
=========  ========  =========  =======  ========  =========  ========  ==========
place      150,338   96,032.4   82.50    -13.3     -13.3      15.6
cts        156,340   96,718.5   83.09    -31.2     -6,410.1   -9.7
grt        failed                                                       103,030
=========  ========  =========  =======  ========  =========  ========  ==========

Utilization here counts the macros with the cells over the whole core. The
placement records count the rows outside the macros instead.

Run times
---------

On 8 threads of a shared machine, synthesis through placement took 59 s,
the clock tree 2 min 4 s, and global route 2 min 12 s before it stopped.

Open
----

The spine's bank columns leave too few tracks for the nets that cross the
die from west to east. The floorplan must open channels there, or the
crossing nets must move to M7. The SRAM hang-up step was not checked against
the SRAMs' clock arrivals, and the top's hold misses after the tree were not
traced.
