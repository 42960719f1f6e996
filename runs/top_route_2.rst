Top route 2
===========

This run took the top through the clock tree and global route with the flow
of 0f33a7e and the abstract of tile_route_2, on the RTL of d181da1 in a clean
export. Global route now completes. Timing on the routes is far off, so
detailed routing was not started.

Changes from top_route_1
------------------------

In top_route_1 the router found 7,594 nets that must cross the column of
A-copy banks against 6,547 tracks. The tiles' abstracts block M1 to M6 and
the banks block M1 to M4, so west-east wires there have M6 over the banks
alone. The global-route cuts were eased from 0.5 on M2, 0.35 on M3 and 0.15
above to 0.25, 0.25 and 0.05. The overflow then fell from 103,030 to 13,923
tracks, and the router named the middle channel between the south tiles,
where the placer had put logic. Soft blockages now keep logic out of the
channels between the tiles.

A trial with both changes completed global route, but design repair on the
routes buffered 50,833 long wires with 103,882 buffers, and setup repair
then ended at -2,212 ps. That trial was stopped, and global route no longer
runs design repair.

Results
-------

=========  ========  =========  =======  ========  ==========  ========
Stage      Cells     Area um2   Util %   WNS ps    TNS ps      Hold ps
=========  ========  =========  =======  ========  ==========  ========
place      146,152   95,718.5   82.23    0.0       0.0         11.1
cts        151,690   96,346.9   82.77    -34.5     -4,172.6    0.3
routed     151,690   96,346.9   82.77    -324.3    -71,315.7   -148.1
grt        153,245   97,140.1   83.45    -193.9    -11,512.4   -91.4
=========  ========  =========  =======  ========  ==========  ========

Utilization counts the macros with the cells over the whole core. The
routed row is timed on the first global routes, before repair.

The first global routes left congestion, but within what the router expects
to close:

::

   [INFO GRT-9011] Tightest area (161.9, 108.3) (164.2, 110.6) um: 136% of what
   detailed routing can fill; 18.1% of the die is above 100%.
   [WARNING GRT-9012] 19% of the die asks for more than detailed routing can
   fill, up to 139% near (148.2, 208.6) um.

Setup repair on the routes took the worst end from -324.3 to -80.0 ps, at
the crossbar's ``row_word`` registers and the FP64 unit's ``drn_ready``. Hold
repair then reported the rows packed where 376 fixes wanted their cells, and
the incremental route left setup at -193.9 ps and hold at -91.4 ps.

Run times
---------

On 8 threads of a shared machine the run from synthesis to the saved global
route took 6 min 0 s. Of this, the global routes took 15 s, and setup and
hold repair on them 3 min 14 s. The clock tree stage took about 2 min, as in
top_route_1.

Open
----

The top is not detail routed and has no GDS. The placement's estimates miss
the routed wires by about 290 ps on the crossbar's paths, and the rows near
the spine are too full for hold repair. The floorplan needs more room along
the spine, where the crossbar and the banks' west-east nets meet. The top's
register arrivals on port paths, the SRAM clock hang-up and the top's
sign-off checks were not run.
