Scan chains 1
=============

The scan chains are now stitched at both levels, right after the first
global placement (``flow/lib/stitch.tcl``, sourced from
``flow/lib/place.tcl``). Each level's free ``scan_in`` bits are sorted by pin
position from west to east, and the die is cut into one vertical slab of
flops for each chain. The core clock's flops are spread over the slabs. The
fabric domain, the TAP's rising edge and the falling-edge ``tdo`` flop each
go whole into the slab around their mean position, so that a chain changes
domain as few times as possible. Within a slab the chain runs domain by
domain, up the west half and down the east half, so that it begins and ends
at the south edge where the scan pins are. A domain group never ends on a
synchronizer flop (``*_sync*``), because that flop would then drive a port or
a lockup latch in every mode.

Where a chain changes domain, a ``DLLx1_ASAP7_75t_R`` lockup latch is placed
on the launching flop's clock net. It is open while that clock is low, so the
next domain takes the bit half a cycle after the launch. Falling-edge domains
come first in a chain, because such a latch may follow a falling-edge flop
but never precede one. SDFH has only QN, so every flop inverts. The shift
check counts the inversions.

The same step replaces the ``scan_en`` net by a tree built by place: every
load of the port behind ``BUFx6f`` buffers of at most 16 loads, each tile
pin behind a buffer of its own, ``BUFx12f`` buffers of six above them, and a
repeater every 40 µm from the pin to the root. Repair leaves ``scan_en``
alone, because the functional mode holds it constant.

Chains
------

========================  ==============  ==============
Figure                    Tile            Top
========================  ==============  ==============
Scan flops                5,376           26,221
Chains of its own         12              44
Chain length              448             595 to 596
Lockup latches            0               3
Tile chains through       none            96
========================  ==============  ==============

The top's domains hold 26,069 flops on ``clk``, 102 on ``hclk``, 49 on the
rising edge of ``tck`` and one (``tdo``) on its falling edge. The three
lockups are ``tck`` falling to ``clk`` and ``clk`` to ``hclk`` and ``tck``,
each in a chain of its own. The top's ports for the tile chains stay as the
RTL wired them, and the check below traces each of them to its tile pin.

Shift simulation
----------------

``scripts/scan_shift.py`` (``make scan-check-tile``, ``make
scan-check-top``) reads the placed netlist and traces every chain from
``scan_in`` to ``scan_out`` through buffers, inverters and lockup latches. It
fails if a chain is broken, forks, loops, ends on another chain's output,
holds more than 600 flops, or if the chains do not hold every scan flop. It
also fails if ``scan_en`` misses the SE pin of a scan flop or clock gate. It
then simulates the netlist with ``test_mode`` and ``scan_en`` at 1, the
resets released and every clock on one 10 ns tester clock. Each chain gets
its own stream (alternating bits, a walking one, the chain's number and
length each followed by its complement, then random bits). Every
``scan_out`` bit must match its own ``scan_in`` after the chain's length, with
the chain's inversion. The cells are modelled from the Liberty functions,
with the sequential cells in ``sim/scan/scan_cells.v``. At the top the SRAMs
use the project's models and each tile is a pass-through from ``scan_in`` to
``scan_out``, because the tile chains are simulated in the tile run.

=====================  =========  ======  ===========  ==========  ======
Level                  Chains     Cycles  Simulation   Total       Result
=====================  =========  ======  ===========  ==========  ======
Tile                   12         528     1 s          5 s         pass
Top, tiles passed      44 + 96    676     3 s          17 s        pass
=====================  =========  ======  ===========  ==========  ======

These are the runs of the placed levels of the final placement below, in
the four-state simulator of ``tools/``. The same testbench in Verilator
(``SCAN_SIMULATOR=`` on make's command line) passed at both levels, in 40 s
at the tile and 125 s at the top, most of it the build. At the top it had
first stopped, because the ``scan_en`` buffers and their nets had the same
names, which Verilog does not allow. They are now named apart. The
regression runs the check on the final netlists. The routed tile of commit
f85e3a0 also passes it (12 chains, 6 s), and the routed top was not run.

The check was run once on bad copies of earlier placed netlists (the first
stitched tile, with 5,428 scan flops, and the top with the setup fix):

::

   tile, SI of the 201st flop of chain 5 tied to 0:
   FAIL chain 5: broken after u_drain.g_chain[2].value[15][11]$_SDFF_PP0_, nothing takes its scan data
   FAIL chains hold 4976 flops, but the netlist has 5428 scan flops

   tile, SI nets of the 101st flops of chains 3 and 8 swapped:
   FAIL chain 3: ends on scan_out[8], not scan_out[3]
   FAIL chain 8: ends on scan_out[3], not scan_out[8]

   top, scan_in[54] and scan_in[55] swapped at their port buffers:
   FAIL chain 54: reaches u_tile0 scan_in[11], which belongs to scan_in[55]
   FAIL chain 55: reaches u_tile0 scan_in[10], which belongs to scan_in[54]

``scripts/test_scan_shift.py`` keeps such cases on small netlists: a cut
chain, flops swapped between chains, a clock gate off ``scan_en``, a stopped
clock (which only the simulation catches), a loose scan flop, a chain of 601
flops, and a tile chain on the wrong tile pin.

Timing and scan_en
------------------

Stitching made the top's placed setup fail by 164.2 ps, on paths from
``scan_in`` to the tiles' ``scan_in`` pins, from the tiles' ``scan_out`` pins
to the ports, and into SI pins. The RTL had left these ports unconnected or
tied, and the SDFH Liberty arcs at SI are not conditioned on SE, so case
analysis of ``scan_en`` does not remove them. The top's port constraints now
take the paths from and to the scan ports out of setup in the functional and
BIST modes. Hold stays checked, because shift runs on the same clock trees.
A first version also took the paths into SI pins out of setup. The sign-off
early check of the top failed it, because that false path overrode the
crossing bounds at the three lockup latches and needed a proof as a false
path inside one clock, so it was dropped again. The input false path now
ends at ``clk``, because the chain that starts on ``tdo``'s flop is a
crossing from the port into ``tck``, which the check also failed.

Repair had buffered ``scan_en`` into a chain of 37 levels at the top. With
the net toggling at the shift SDC, 522 SE pins were over the 320 ps slew
limit, the worst at 1,164 ps. The tree built by the stitch step has no slew,
load or fanout violation at either level.

======================  ===========  ===========  =================
Top at placement (SS)   No chains    Stitched     Scan out of setup
======================  ===========  ===========  =================
Worst setup             -11.9 ps     -164.2 ps    -4.1 ps
Total negative          -17.8 ps     -8,521 ps    -6.6 ps
Worst hold              19.0 ps      18.3 ps      16.0 ps
======================  ===========  ===========  =================

The first column is the clean placement of commit b3ad1a0 (Top placement
3), and the other two are runs on the same sources with the chains and
without the ``scan_en`` tree. The tile placed at -11.9 ps without chains and
at -14.4 ps with them, on its accumulate paths, which do not touch the
chains.

The next runs are on later sources (commit 6737e31), with the ``scan_en``
tree and the SI paths still out of setup. For the top, the same sources were
also placed with the stitch step left out:

======================  ===========  ===========
Top at placement (SS)   No chains    Chains
======================  ===========  ===========
Cells                   152,639      154,602
Worst setup             -42.8 ps     -48.7 ps
Total negative          -73.5 ps     -96.5 ps
Worst hold              18.3 ps      18.0 ps
======================  ===========  ===========

Both miss at ``op_ready``, on a path from ``rst_n`` that the chains do not
touch. The tile places at 0.0 ps
(hold 17.6 ps) with its chains, and the flow's own timing of its routed
layout reads 0.0 ps of setup and 5.3 ps of hold in the functional mode,
which times the SI paths for hold. Without the stitch step repair put 2,858
buffers and inverters on ``scan_en`` at the top, in 27 levels with a fanout
of up to 29. The stitched top has 2,116 there, in 16 levels with a fanout of
up to 16, so the 1,963 cells that it gains come from repair elsewhere. The
worst SE slew is 225 ps at the top and 292 ps at the tile.

On commit f85e3a0, with these constraints, the stitched top places at
0.0 ps of setup (the worst endpoint has 29.0 ps) and 18.3 ps of hold, and
the tile at 0.0 ps and 17.6 ps. The sign-off early check (placement,
constrained, exceptions, sdc) passes at both levels.

Not checked
-----------

* Shift-mode timing at 10 ns was not run through sign-off, nor was any
  sign-off check beyond the early one, so the lockup latches' entry under
  ``[[allow]]`` is not yet confirmed by the structure check. The router's timer read
  -148 ps of hold in shift mode at the clock tree stage of the first
  stitched tile, with 12 SI pins below zero, but it leaves flops behind a
  clock gate with SE held at 1 unclocked, so that figure is not trusted. Hold repair does see the SI paths now, in the
  functional mode, but this was not confirmed after the clock tree.
* Only placed netlists were simulated, with zero delays, so the half cycle
  that a lockup latch gives is not shown by the simulation.
* The tile netlist inside the top was not simulated. The top run takes each
  tile as a pass-through, and the tile run covers the tile's chains.
* The sign-off crossings check, which fails a chain that ends on a
  synchronizer's first stage, was not run. The stitch step avoids such ends
  by instance name.
* No capture, ATPG or fault coverage was run.
