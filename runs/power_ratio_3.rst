Power ratio 3
=============

``make power-gates POWER_GATES_JOBS=1`` on the routed netlists of build c6
(``runs/top_closure_2.rst``, flow of commit a40eb1f), beside the top's whole
sign-off run, by the method of ``runs/power_ratio_2.rst``: the top bench on
the top's ``final.v`` with the tile's ``final.v`` in all eight copies, cell
models written from the TT Liberty, every net's activity from the netlist
run over the window that the RTL run prints, timed with ``final.spef`` of
each level. It took 2,590 s.

=========  =====================  ========  ========  ========  ========  =========
Window     ns                     Cells mW  SRAMs mW  Whole mW  Banks on  X nets
=========  =====================  ========  ========  ========  ========  =========
workload   12,867.9 to 20,943.8   215.772   28.401    244.172   24        18,441
quarter    1,760.9 to 40,064.8    67.113    13.878    80.991    24        1,081,275
idle       703.9 to 2,703.9       12.592    5.800     18.392    0         1,885,020
=========  =====================  ========  ========  ========  ========  =========

=====================================  ========  =========  ======
Ratio                                  Measured  Limit      State
=====================================  ========  =========  ======
idle, standard cells                   5.8%      15%        pass
quarter load, whole power              33.2%     40%        pass
quarter load, standard cells alone     31.1%     (none)     
=====================================  ========  =========  ======

In the quarter window the 24 banks and the 5 register files raised their
chip enables, no inactive tile was clocked and none asked for a bank read.
Against the build of 2ecb9da (``power_ratio_2``), full-load cell power fell
from 219.260 mW to 215.772 mW, and idle cell power rose from 11.968 mW to
12.592 mW, which the SLVT hold buffers' leakage may explain (not separated).

The limits of ``power_ratio_2`` stand: the flops start unknown, and the
nets that stay unknown (the X column, mostly in the stopped tiles and the
idle datapath) have no toggles; the simulation has no delays, so glitch
power is not counted; only the typical corner was run.
