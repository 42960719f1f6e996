Top clock 1
===========

This run rebuilt the top from its clock tree on the placement of the build
of 2ecb9da (``make gds-top THREADS=4`` on commit a1fa7bf, with every stage
up to placement taken from that build, whose stamps matched). It replaces
the SRAM hang-up and the scan_en rehome step of the clock tree stage, which
caused the clock slew and scan_en slew misses of the whole sign-off run on
the build of 2ecb9da.

SRAM clock pins
---------------

The SRAM clock pins used to be taken off ``clk`` before the tree and hung
on the nearest register leaf after it. A leaf of 12 registers then took the
clock pins of two banks 45 um away, and those 12 registers reached 111.7 ps
of slew at TT against 60 ps. The hang-up was meant to keep the tree builder
from clocking the SRAMs on a macro tree of their own. A trial of the clock
tree stage with the pins left on the net showed no such tree: each of the
34 SRAM clock pins got a BUFx8 leaf of its own, 2.3 to 4.2 um from the pin,
at 482 to 504 ps at SS against 479 to 511 ps for the registers. The pins
now stay on the net, and the tree builder treats them as any other sink.

That trial showed a second fault. Clock gates hung on long upper nets of
the tree, up to 130 um from their driver, and reached 98 ps of slew at SS
(87 ps at TT at u_slicer.g_convert[3].u_convert.u_input_gate). Trials of
the stage up to the tree, without repair, gave:

================================  ============  =========  ===============  ===============
Tree settings                     Buffers       Depth      Register slew    Gate slew
================================  ============  =========  ===============  ===============
60 ps, no distance limit          2,305         6 to 11    59.5 ps          97.6 ps
60 ps, 60 um                      3,034         10 to 19   59.5 ps          57.4 ps
60 ps, 70 um                      2,138         9 to 17    59.6 ps          58.4 ps
60 ps, 80 um                      2,631         10 to 16   59.2 ps          64.1 ps
60 ps, 100 um                     1,713         9 to 16    59.8 ps          75.7 ps
55 ps, 70 um                      2,710         9 to 18    54.8 ps          65.3 ps
50 ps, 70 um                      2,747         9 to 17    50.0 ps          57.7 ps
================================  ============  =========  ===============  ===============

Slews are the worst at SS on placement estimates. The effect of the
distance limit is not monotonic, so the stage prints the slew of every
sink group and it must be read on each new floorplan. The flow now aims
at 50 ps at SS with 70 um between tree cells. That costs about 600 more
buffers than the same limit at 60 ps, for 10 ps of margin at SS.

scan_en tree
------------

The scan_en tree of placement is removed after the clock tree is
legalized and built again on the final places (leaves of at most 16 pins
within 25 um, branches of 6, widened where a level would not shrink), and
its buffers and nets are kept from repair, which had resized the old ones.
The stage printed::

   clock scan_en: 27657 pins, 2148 leaves, 11 levels, 5 repeaters, 1965 old buffers removed
   clock scan_en: slew up to 41.7 ps at SS at u_slicer.g_slot[9].slot_q[201]$_DFF_P_/SE

The scan shift simulation (``make scan-check-top`` on the final netlist)
passed all 140 chains over 676 cycles.

Results
-------

Latency and slew by group come from ``make clock-report-top`` on the
final layout with the flow's extraction, one corner a session. The
figures before are from the same report on the build of 2ecb9da.

=====================  =======================  =======================
Group                  Before                   After
=====================  =======================  =======================
registers, SS          472 to 549 ps            483 to 507 ps
gated registers, SS    459 to 574 ps            475 to 535 ps
SRAMs, SS              300 to 552 ps            483 to 517 ps
tile ports, SS         303 to 335 ps            325 to 340 ps
clock gates, SS        271 to 535 ps            279 to 484 ps
gated registers, FF    291 to 355 ps            298 to 345 ps
SRAMs, FF              189 to 347 ps            314 to 333 ps
register slew, TT      112.2 ps                 42.2 ps
clock gate slew, TT    108.7 ps                 48.7 ps
SRAM slew, TT          86.0 ps                  25.6 ps
tile port slew, TT     30.3 ps                  29.6 ps
=====================  =======================  =======================

=========  ==========================  ==========================
Stage      Before (2ecb9da)            After
=========  ==========================  ==========================
tree       -152.0 ps, hold -63.7 ps    -152.0 ps, hold -51.5 ps
cts        -0.5 ps, hold 5.4 ps        0.0 ps, hold -2.0 ps
grt        -64.1 ps, hold 0.8 ps       -20.1 ps, hold -6.6 ps
final      0.0 ps, hold 5.5 ps         -2.7 ps, hold 5.6 ps
=========  ==========================  ==========================

The tree has 104 mm of wire against 99 mm before. Global route left 6.1%
of the die above capacity (5.6% before), detailed routing and the ECO
stage closed with no router violation, and the top has 179,869 cells
(176,448 before). At global route the estimates put the clock gates at up
to 86 ps at SS, against 59.6 ps on the final extraction.

The flow's last setup miss of 2.7 ps lies on op_data to
u_slicer.beat_q, the slicer's input window of the pending slack row.
The ECO stage put three hold buffers on these paths, and their port
budgets lose the clock derates on the whole latency against the mean
arrival. A trial that clocked the leaves of these registers one BUFx4
later (about 22 ps at SS) put the registers 22 ps after the mean and took
hold at the clock tree stage to -11.0 ps, and global route to -70.0 ps of
setup with 16,443 more cells, so it was dropped.

Sign-off
--------

The checks clocks, electrical and slack were run on the final layout::

   signoff run signoff/syrk_top.toml --only clocks,electrical,slack -j 3 --out build/signoff/only_ct

A first run at -j 4 was ended by the machine's memory limit in the
timing of func at SS and decided nothing. The second run gave:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 2396 s
           fail pending/*: nothing fails under the pending row syrk_top:electrical: remove the row
   OPEN  slack        58 of 60 items passed, 2400 s
           fail setup/func/SS: -0.004569 ns (at least 0), op_data[166] to u_slicer.beat_q[166]$_DFF_P_/D; 34 of 56974 endpoints miss, by 0.05557 ns in all
           fail setup/bist/SS: -0.004569 ns (at least 0), op_data[166] to u_slicer.beat_q[166]$_DFF_P_/D; 34 of 56887 endpoints miss, by 0.05557 ns in all

The scan_en slew miss is gone. The worst slew at SS is now 0.285 ns at
u_banks.g_a[11].u_read_gate.u_icg/ENA, a data pin, against 0.32 ns, and
its pending row was removed. Hold at FF is met by 4.9 ps (op_data[132] to
u_slicer.beat_q[132]), where the build of 2ecb9da missed it by 0.52 ps,
and setup at SS now misses by 4.6 ps on the same input window. The
pending slack row was rewritten for the setup miss.

=====================  ==================  ==================
Sign-off item          Build of 2ecb9da    top_clock_1
=====================  ==================  ==================
clock slew at TT       111.7 ps            not finished
scan_en slew at SS     0.327 ns            under 0.285 ns
setup at SS            +0.016 ps           -4.6 ps
hold at FF             -0.52 ps            +4.9 ps
=====================  ==================  ==================

Not checked
-----------

The tile was not rebuilt, because neither its stages nor its inputs
changed. Only the checks clocks, electrical and slack were run. The
distance limit was not tried on other floorplans.
