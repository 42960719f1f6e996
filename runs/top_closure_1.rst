Top closure 1: the near-square release build
============================================

The near-square floorplan (``top_floorplan_1``), the clock plan with every
SRAM clock pin a sink of the tree and the scan-enable tree built after it
(``top_clock_1``), the ECO stage's port timing as sign-off times it
(``top_ports_1``) and the gated scan outputs (``netlist_sim_3``) were built
together for the first time here, from a clean build folder with
``make gds-top THREADS=8``.

Candidate and release build
---------------------------

The first candidate (flow of 869c174) met setup and hold in the flow and
routed with no router violations. The tile's whole sign-off run on it gave
SIGNOFF PASS, and so did its layout, which is byte for byte that of 2ecb9da.
Its top sign-off run was stopped twice, once by the kernel's out-of-memory
killer while other runs shared the machine and once because a check target
started with another thread count had rebuilt every stage under it. Before
that its func SS session read setup -1.5 ps from ``op_data[206]`` and
``op_data[56]`` into ``u_slicer.beat_q``, and the early sign-off check of the
regression failed::

    FAIL  exceptions   2 of 3 items passed, 599 s
            fail paths: 1 of 22 exceptions match no path in any mode: set_false_path at constraints/syrk_top.ports.sdc:67

That line was the setup false path to ``scan_out*``, which matches nothing
once ``test_mode`` holds the scan outputs' gates closed outside shift. The
line was dropped (073c7b6). Synthesis reads the constraints, so the netlist
and the whole layout moved, and the slicer's input window moved with them:

=========  ========  ===========  ============  ===========  =====
Build      Commit    Stage        Setup ps      Hold ps      DRC
=========  ========  ===========  ============  ===========  =====
candidate  869c174   grt          -25.9         0.8
candidate  869c174   final        0.0           6.1          0
release    073c7b6   grt          -24.2         0.8
release    073c7b6   final        -18.7         4.1          0
=========  ========  ===========  ============  ===========  =====

Both builds repeat bit for bit at 8 threads (``final.v`` of each was built
twice with the same SHA-256). In the release build the ECO stage's port hold
repair at FF and its setup repair at SS meet on the same registers
(``u_slicer.beat_q[88]`` and 104 others), and setup cannot be repaired
without breaking hold there.

Cause
-----

The operand input registers sit about 470 ps down the tree at SS. The port
budgets count from a reference register near the mean arrival, and the
capture register shares no path with it, so sign-off's 5% clock derates
apply to the whole latency on both sides, about 57 ps of setup at SS and
37 ps of hold at FF (``top_ports_1``). What is left of the 229 ps inside
is a window of a few ps, and its place depends on the local tree of each
layout. The fix is a shallower tree to the west end, or input registers that
share the tree's last levels with the reference register. Neither was tried.

@SIGNOFF@
