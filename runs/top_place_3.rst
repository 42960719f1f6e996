Top placement 3
===============

The flow changes made for the top's global route (soft blockages in the tile
channels, and the top reading the routed tile's views) moved the top's worst
placed path into the FP64 adder. A clean run of commit 12b90c4
(``make test``) missed setup by 59.6 ps (TNS -792.6 ps) at placement, so the
regression stopped at its timing check.

::

   Startpoint: u_fpacc.g_lane[1].u_lane.u_convert.result[6]
   Endpoint:   u_fpacc.g_lane[1].u_lane.u_add.order_small[8]
     _152621_/Y (INVx1)              501.7 ps  swap select, 4 loads
     rebuffer35593/Y (BUFx12f)       588.4 ps  32 loads
     _152647_/Y (AO32x1)             688.5 ps
     slack                           -59.6 ps

The adder compared the two 63-bit magnitudes and used the result to swap
the 64-bit operands in the same stage, so the compare's depth and the
select's fan-out of 128 shared one cycle. The compare now has a stage of its
own ahead of the swap (commit b3ad1a0), and the FP64 unit's adder latency
went from seven to eight cycles. The FP64 unit bench and all eleven top
testbench runs pass (``workload`` 90.68%).

=================  ================  ================
Figure             12b90c4           b3ad1a0
=================  ================  ================
Placed cells       149,342           150,323
Worst setup        -59.6 ps          -11.9 ps
Total negative     -792.6 ps         -17.8 ps
Worst hold         18.4 ps           19.0 ps
=================  ================  ================

Both runs are clean exports placed with ``make place-top THREADS=8``, timed
at SS with ideal clocks. The remaining -11.9 ps is within the flow's aim of
-36 ps and is listed as pending. Clock trees, routing and hold at FF were not
run for these figures.
