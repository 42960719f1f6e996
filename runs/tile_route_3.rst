Tile route 3
============

This run took the tile from the new port timing to a full sign-off run. The
RTL is that of e0302fd, where every control port leads its data by one edge
and the lane clock-gate enables come from the registered one-hot
``lane_write``. The flow is that of 01eca17, with the ECO stage on the
routed layout, the scan_en tree of the stitch step and the synchronizers
kept from repair. The layout was made with
``make gds-tile abstract-tile THREADS=4`` in a clean worktree at 01eca17.

The lane gate enables, which missed by 20.2 ps at sign-off in tile_route_2,
now come from flops inside the tile, and none of the ten worst setup ends is
a clock-gate enable. The worst setup paths are port paths, ``col_data`` into
a lane buffer and ``col_lane`` into ``lane_write``. Hold repair in the ECO
stage puts hold buffers on the ``col_data`` paths, because their minimum
input delay is zero, and they cost those paths setup:

::

   clock network delay (propagated)   178.63   (launch, reference register)
   input external delay               499.80
   hold2390/Y (BUFx2_ASAP7_75t_R)      26.04
   hold3331/Y (BUFx2_ASAP7_75t_R)      25.75
   hold2391/Y (BUFx2_ASAP7_75t_R)      26.39
   input1247/Y (BUFx3_ASAP7_75t_SL)    29.08   (fanout 12)
   g_lane[4].u_buffer.word_0[6]$_DFF_P_/D   790.73   data arrival time
   clock network delay (propagated)   152.48   (capture)
   slack (MET)                         18.17

Hold is repaired to 8 ps on the extracted wires in the ECO stage (297
buffers and 64 resizes), which leaves room for the 4 to 6 ps that hold
inside a block loses in flat timing.

==============  =========  =========  =========  ========  =====  ===
Run             Stage      Setup ps   TNS ps     Hold ps   Over   DRC
==============  =========  =========  =========  ========  =====  ===
tile_route_2    final      -21.9      -192.0     9.7       0      0
tile_route_2    sign-off   -20.2                 9.2
tile_route_3    place      61.3       0          17.6
tile_route_3    cts        2.4        0          5.1
tile_route_3    grt        15.2       0          7.1       48
tile_route_3    final      18.2       0          9.7              0
tile_route_3    sign-off   19.5                  9.3
==============  =========  =========  =========  ========  =====  ===

The flow rows give the worst slack at each stage, with both corners loaded
in one session. The final layout has 31,703 cells at 4,850.1 um2 without
the fillers, which is 70.95% of the 6,835.6 um2 core, on a die of
71.712 x 100.440 um. Global route left 48 tracks of overflow on 47 gcell
edges, which detailed route resolved with no violations.

Clock tree
----------

The tree is built from ``clk`` through the tile's own ICGs with the SLVT
buffers of tile_route_2. Sign-off measured:

=========================================  =========  =========  =========
Figure                                     SS         TT         FF
=========================================  =========  =========  =========
mean arrival at the registers, ps          163.9      123.7      102.6
port registers from the mean, ps           5.1        2.7        3.3
clock-pin slew, ps                                      40.2
=========================================  =========  =========  =========

The limits are 35.7 ps (5% of the period) from the mean and 60 ps of slew.

Abstract views
--------------

Each Liberty view is written in a router session of its own, from the SDC
without ``set_driving_cell``. The fast view carries the fast clock-to-output:

==========  ========================  ==============================
Corner      Clock tree path, ps       ``drn_data[0]`` clock to Q, ps
==========  ========================  ==============================
slow        136.5 to 155.3            210.8
typical     105.8 to 120.8            161.1
fast        89.0 to 102.6             134.0
==========  ========================  ==============================

The tree paths are the rise values of ``min_clock_tree_path`` and
``max_clock_tree_path`` at the smallest input slew, and the clock to Q is
the first entry of the rise table.

Sign-off
--------

``signoff run signoff/syrk_tile.toml --out build/signoff/syrk_tile.full3 -j 4 --record``
on the layout of 01eca17 passed 25 checks and failed one. Setup is +19.5 ps
at SS (``row_data[14]`` into ``row_operand[1][6]``) and hold +9.3 ps at FF
(a scan input inside a multiply-accumulate cell). The summary lines are in
``runs/tile_signoff.txt``, and the run wrote the tile's rows of
``runs/signoff.csv``.

``gatesim`` fails. The workload run on the synthesized and on the final
netlist stops at time 0, from the random start seed2 and from all ones, on
the slicer's assertion that ``ready_q`` is low in the cycle after reset.
The assertion has no guard for the first edge, at which no flop has yet
seen the synchronous reset. The tile is not involved, and the item is
listed as pending (``signoff_tile_gatesim``).

Two earlier runs failed items that are now fixed. A partial run on the
layout of 27bcec5 failed ``parasitics`` on two scan_en tree nets whose
buffers had the same names as the nets, so that OpenSTA took the nets'
inner nodes for pins of those buffers. 67b686c named them apart. The full
run on the layout of f85e3a0, which signed off at +13.1 ps of setup and
+7.8 ps of hold, failed ``structure`` on the unread
``test_mode`` port, which 3cae32e lists under ``[[allow]]``, and
``record``, because ``runs/signoff.csv`` had no row for the tile.

The mutants check catches 30 of 30 drawn mutants and 19 of 20 in control
logic. The survivor, ``u_drain.rst_n`` stuck at 1 for ``drn_valid``, is
caught by the tile unit bench, which resets the tile during drains, but
sign-off tests the tile only through the top testbench.

Not checked here: flat timing with the top, and antenna rules, which the
kit does not define.
