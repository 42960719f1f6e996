Top IR 1
========

These runs took the top's static drop from 5.8% to 1.77%, against the
specification's 2.0%. The starting point is the whole sign-off run of the
build of 9188e6e, whose IR step read 40.5 mV on VDD at the mirror buffer
``u_mirror.g_buffer[0]`` (311.2, 197.4 µm), with an average of 12.0 mV.

Where the drop was
------------------

Each trial solves VDD on the routed top of that sign-off run with the
run's own instance powers and layer resistances (``scripts/ir_trial.tcl``),
so that only the grid changes between trials. With the old grid and that
run's feed points, the trial read the same 5.78% as sign-off. Setting the
resistance of some layers to almost zero (``IR_FREE_LAYERS``, cuts above
them included) showed where the drop lay:

=====================================  ==========  ==========
Layers without resistance              Worst drop  Average
=====================================  ==========  ==========
none                                   5.78%       12.0 mV
M9                                     2.66%       2.6 mV
M8 and M9                              2.04%       0.7 mV
M6 to M9                               1.25%       0.2 mV
M5 to M9                               0.99%       0.1 mV
M1 to M6                               0.87%       5.2 mV
=====================================  ==========  ==========

More than half of the drop lay along the M9 straps. A bump fed one 1.8 µm
strap, and its 22 mA spread along that strap and through the M8 straps to
the others. M9 has the sheet resistance of M7 in sign-off and at most 2 µm
of width. The worst points were the mirror buffers and the FP64 partial
register files, which draw about 10 mW each in the IR analysis, 7.7 mW of
it from their Liberty and 2.0 mW from the specification's SRAM figure, which
sign-off adds on top. The top's own cells draw 57 mW at 3.5 µW/µm² or less,
so the cells set none of the worst points.

Changes
-------

Each change was tried on the same routed top before the next. The three
middle rows came from earlier versions of ``flow/syrk_top/pdn.tcl`` that
were not committed. The last row is the grid of commit 4e99b3e, with
``IR_GRID=1`` and the feed points of ``scripts/bump_sources.py --vsrc VDD``.

===================================================================  ==========
Grid                                                                 Worst drop
===================================================================  ==========
four pairs of M8 and M9 straps a bump pitch (9188e6e)                5.78%
M9 plates of seventeen fingers a bump, eight pairs of M8 straps      3.27%
and M5 straps at 1.08 µm over the register files                     2.49%
and M6 straps at 1.08 µm over the register files                     2.11%
and M7 pairs at 4.32 µm instead of 8.64 µm                           1.79%
===================================================================  ==========

Each bump now sits on a plate of its own net, and lands on the five fingers
within 6 µm of its centre. M7 carried 14% of the signal demand at global
route, so the grid takes a quarter of it. With the trial's feed points and
the new grid, the worst point is still a mirror buffer (12.5 mV), and the
next is the pin channel between two A-copy banks at (204, 135 µm).

Result
------

The whole sign-off run on the build of 2ecb9da (``runs/top_signoff.txt``)
read:

====  ==========  ==========  ==========  =====
Net   Worst drop  Worst (mV)  Average     Limit
====  ==========  ==========  ==========  =====
VDD   1.77%       12.4        2.65 mV     2.0%
VSS   1.55%       10.8        2.51 mV     2.0%
====  ==========  ==========  ==========  =====

The power was 431 mW, of which the macros took 374 mW (the eight tiles at
their own run's power, and the SRAMs with the specification's figure added
to their Liberty power). The grid check passed. The routed top of that build
had no router violations, and global route left 5.6% of the die above
capacity against 5.2% with the old grid (``runs/runs.csv``, runs
top_route_3h and top_route_4c_grt). Setup at global route fell from 0.0 ps to
-64 ps, and the ECO stage recovered it; sign-off read +0.02 ps of setup.
Not checked: the drop of the tiles and the top together, which add (0.18%
in the tile's own run), and any dynamic drop.
