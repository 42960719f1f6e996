Top route 3
===========

These runs took the top from a global route that could not close to a
detailed route with no router violations, then to setup and hold met at
the slow and fast corners of the flow's own extraction. Every run is
``make gds-top THREADS=8`` (or ``route-top`` before the ECO stage
existed) in a clean worktree of the named commit.

Congestion in the spine
-----------------------

At the start (run 3a, the flow of aa25c28) the global route left 20.6% of
the die above what detailed routing can fill, up to 142%, and the repair on
the routes took setup to -458 ps and hold to -242 ps. The overflow was
horizontal and lay in the spine, worst in the cell strip between the bank
rows and in the channel north of the A-copy banks (``grt_congestion.rpt``
binned by 20 um). The west-east demand there is the slicer's write data to
24 banks, the bank outputs into the eight crossbar picks and the drain
buses to the east end, and the banks block M1 to M4 over 42 um of the
spine's 120 um. The top's own cells also filled about 75% of the free rows
in the spine.

The cell strip was raised from 36 um to 76 um and the channels from 10 um
to 12 um (the specification's limit), and the clock tree was built of SLVT
buffers at 60 ps slew, as in the tile. The die grew from 336.10 x 351.00 um
to 342.14 x 395.28 um. Global route then left 3.9% of the die above
capacity (worst 120%) and met setup and hold after repair (run 3b).

Register files
--------------

Detailed routing of 3b ended with 701 violations, all on M4, M5 and V5 at
the pin edges of the FP64 partial memories. Their 210 M4 pins stand
0.144 um apart on one edge. Two things blocked them, and one fix each was
needed:

* An M5 strap of the standard-cell grid ran 0.9 um from a pin edge, and its
  via stack to the rails took the tracks in front of the pins. The memories
  now sit with each pin edge midway between two straps (run 3c: 781
  violations, now only at the unmirrored memories).
* In an unmirrored memory the M5 track lay over the pins' centres, and the
  router stacked their V5 cuts in one column. Those memories now sit half a
  track off (run 3d: no violations).

Closing timing
--------------

With the RTL of main at 6737e31 (six-edge crossbar latency, clock gating
at 96.4%, stitched scan chains) the routed top missed setup by 3.1 ps and
hold by 5.1 ps at the flow's extraction (run 3e). An ECO stage now repairs
the last misses on the routed layout, routes the changed nets again and
fills the rows. The sign-off timing of 3e then showed four more classes of
miss, each with its own fix:

==============================================  ==========================================================
Miss (sign-off, run 3e)                         Fix
==============================================  ==========================================================
test_mode at the tiles, 2.2 ns slew             repair_design on test_mode, which case analysis had hidden
hold from hclk into clk in shift, -286 ps       no hold into scan data inputs in shift mode (scan_en = 1)
tdo's flop first in a chain, shift setup -0.92  falling-edge flops in the middle of their chain
op_ready from the core reset release, -34 ps    false path from the release, covered by the slicer assertion
==============================================  ==========================================================

Repair had also cloned the reset synchronizers' stages, so that a first
stage no longer fed one flop alone. The synchronizer flops are now kept
from repair in every stage.

Results
-------

==========  ===========  ========  ==========  ===========  ===========  ========  =====
Run         Commit       Stage     Cells       Util %       Setup ps     Hold ps   DRC
==========  ===========  ========  ==========  ===========  ===========  ========  =====
3a          aa25c28      grt       155,595     83.47        -458.4       -242.1
3b          e0f6d7b      final     159,217     72.99        0.0          -3.8      701
3c          e0f6d7b+wt   final     160,130     73.15        -114.6       -3.4      781
3d          4f7442b      final     160,998     72.98        -134.3       -7.9      0
3e          6737e31      final     177,872     74.14        -3.1         -5.1      0
3f          01eca17      final     190,116     74.73        0.0          +10.2     0
3g          2b88d10      final     174,568     74.08        0.0          +8.1      0
3h          9188e6e      final     172,337     73.98        0.0          +9.0      0
3i          a17aeaf      final     169,096     74.06        0.0          +8.9      0
==========  ===========  ========  ==========  ===========  ===========  ========  =====

Setup is at SS and hold at FF on the flow's own extraction. Utilization
counts the macros with the cells over the core (133,973 um2 from 3b on,
116,400 um2 in 3a). 3b to 3d ran the RTL of 8f20b28, whose FP64 path moved
by more than 100 ps with the memories' placement; 3e on carries the RTL
changes named above. 3f and 3g differ only in the scan stitch (falling-edge
flops in mid-chain) and the kept synchronizers, and 3g holds 15,548 fewer
hold buffers.

The clock tree of 3g has a latency of 247 to 436 ps at SS, a skew of
189 ps including the gated branches, and 103 mm of wire. Global route left
5.7% of the die above capacity, worst 122% at the south bank row, and
detailed routing closed with no violation. The ECO stage added 5,609 cells,
mostly hold buffers at the 8 ps margin.

Sign-off of 3g found four more misses (record ``top_signoff``): 2.0 ns of
slew on test_mode at the tiles, a shift hold miss at the fabric chain's
scan_out, no cell for the op_ready false path, and a static drop of 8.5%.
3h buffers test_mode from an input buffer and keeps its tree from repair,
ends every chain on a core flop, finds the reset stage by name in Tcl, and
lays the M8 and M9 straps in four pairs to a bump column. 3i narrows the
channels from 12.0 um to 11.8 um, because the tiles' snap to the grid had
made them 12.10 um wide. The whole sign-off run is of 3h.

Run times
---------

On 8 threads of the shared machine, ``make gds-top`` from an empty build
took about 13 minutes with the tile included: the top's placement 2 min,
clock tree 2 min, global route and repair 3 min, detailed route 1 min, ECO
2 min and the GDS merge 3 min.

Open
----

The die is 1.16 times as high as wide, against the plan's near square. The
crossbar's two pick stages and the tiles' control lead (doc/specification,
Pipeline) were not revisited for area, and no run tried a strip between 36
and 76 um.
