Tile route 1
============

This run took the tile from placement through the clock tree, global
route, detailed route, fill, the GDS merge and the abstract. It used the RTL
of d181da1 and the flow of 67cac32, from a clean export. The layout is routed
with no router violations and merges to GDS, but setup is 52 ps short at SS.

Cause of the setup miss
-----------------------

Every failing endpoint lies on a port path. The worst ones end at the enables
of the lane clock gates, which are decoded from ``col_valid``, ``col_lane``
and ``col_half``. The port budget leaves 30% of the period (214 ps) inside
the tile, counted from the mean register arrival. A gate is clocked ahead of
its own registers by its own delay and the tree level below it, so the enable
loses that time as well as its setup:

::

   Startpoint: col_lane[2] (input port clocked by clk)
   Endpoint: g_lane[2].u_buffer.u_gate_1.u_icg (clock gating check)
   clock network delay (propagated)   287.62   (launch, reference register)
   clock network delay (propagated)   162.56   (capture, at the gate's CLK)
   library setup time                 -51.41
   slack (VIOLATED)                   -52.20

The DC clock gates were barred in layout, because their enable setup at SS
is 59 to 140 ps against 36 to 83 ps for ``ICGx4``. Leaves of up to 64 sinks
at a slew of 80 ps saved part of a level under the gates. Together these
took the worst enable from -72.0 to -44.2 ps after the clock tree repair in
trials on one placement. The other failing ends are the lane-buffer and
``row_q`` flops behind the same ports, which the tree clocks up to about
40 ps before the reference register.

Two other trials were rejected. Cloning the gates made the worst enable
-112.6 ps. Marking the lane gates as leaf gates of the tree left a slew of
137 to 213 ps at their registers.

Results
-------

=========  =======  ========  ==========  ==========  ========  ========  ====
Stage      Cells    Area um2  Util %      WNS ps      TNS ps    Hold ps   DRC
=========  =======  ========  ==========  ==========  ========  ========  ====
place      29,530   4,714.2   69.18       -11.9       -30.1     16.3
cts        30,174   4,808.5   70.56       -57.6       -927.6    4.8
grt        30,447   4,830.9   70.89       -54.1       -996.1    1.0
final      30,447   4,830.9   70.89       -52.2       -897.3    2.7       0
=========  =======  ========  ==========  ==========  ========  ========  ====

Setup is at SS and hold at FF, read in one session with both corners. The
final row is on extracted wires. Cells and area leave out the fillers. The
placement is 11.9 ps short because the DC gates are now barred there too,
where tile_place_2 had met timing.

Global route ended with no overflow. The first routes overflowed 465 tracks
on 348 gcell edges, and two rounds cleared them. The tightest area was 67% of
what detailed routing can fill. Detailed routing reached zero violations in
its fifth iteration, and ``drt::check_drc`` on the filled layout found none.
The GDS merge found a layout for every cell (the SRAMs are not used in the
tile). The ASAP7 LEF has no antenna rules, so the antenna check had nothing
to judge.

A partial sign-off on the final DEF
(``signoff run signoff/syrk_tile.toml --only clocks,routing,slack``) gave:

::

   FAIL  slack    setup/func/SS: -0.049243 ns, col_lane[2] to
                  g_lane[2].u_buffer.u_gate_1.u_icg/ENA; 42 of 10890 endpoints miss
   PASS  routing  6 of 6 items passed
   PASS  clocks   10 of 10 items passed
   figures: setup_slack_ns=-0.049243 hold_slack_ns=0.001995

The clocks check, which holds the registers on port paths to the mean
arrival, passed. Hold met by 2.0 ps there.

Run times
---------

On 8 threads of a shared machine, synthesis through placement took 16 s.
Each later stage was timed on its own, and a second run gave the same
figures.

==================  ======
Stage               Time
==================  ======
Clock tree          8.3 s
Global route        6.4 s
Detailed route      4.7 s
GDS merge           5.5 s
Abstract, 3 views   7.9 s
==================  ======

The partial sign-off took 2 min 43 s.

Open
----

The enables of the lane gates and the row gate need about 55 ps more. This
is not reachable by the tree settings tried here. The full sign-off, drc
and lvs on the GDS, and an equivalence check of the routed netlist were not
run.
