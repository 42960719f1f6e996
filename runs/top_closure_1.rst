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

Sign-off of the release build
-----------------------------

The whole run (``runs/top_signoff.txt``) read setup at SS within 0.7 ps of
the ECO stage on the slicer inputs::

    OPEN  slack        58 of 60 items passed, 6711 s
            fail setup/func/SS: -0.017966 ns (at least 0), op_data[88] to u_slicer.beat_q[88]$_DFF_P_/D; 66 of 56973 endpoints miss, by 0.2944 ns in all
    FAIL  electrical   16 of 19 items passed, 6697 s
            fail slew/func/SS: 13 pins over; worst scan_out_9_buffer48917/Y 0.503 ns (at most 0.32), scan_out_10_buffer48789/Y 0.4761 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed, 6996 s
            fail drop/VDD: 2.0463 % (at most 2), 14.3 mV at u_fpacc.g_lane[1].u_partial.u_macro (371.404, 227.184)

The slew miss lies on the kept buffers that placement puts on the gated scan
outputs: each drives the wire to its south-edge pin alone, and repair leaves
kept cells alone. The drop on VDD lies at the stacked register files of the
east end, which the analysis counts at about 9.7 mW each. Both are new with
this floorplan and have had no attempt yet. Hold at FF was met by 4.4 ps,
DRC and LVS passed, and the tile's whole run on the same build gave SIGNOFF
PASS.
