Netlist simulation 3
====================

The four-state reset check of the routed top now keeps every output that it
watches known at every edge, the scan outputs among them. The run used
``build/syrk_top/final.v`` of commit 2d8ec1f, built with
``make gds-top THREADS=4`` in a build folder seeded with the tile and top of
commit 2ecb9da, and checked with ``make xcheck-gates THREADS=4``, set up as
in netlist simulation 2. The tile's placement ran again, because the stitch
script is one of its inputs, and wrote the same ``place.odb`` byte for byte,
so the rest of the tile was reused.

Cause and fix
-------------

In netlist simulation 2 ``scan_out`` was unknown at all 5,020 checked
``clk`` edges, from the first at 84.722 ns. In func mode each bit is the QN
of the last flop of a chain, a data register without reset, so it stays
unknown until data reaches it. That holds for the tile chains as well,
whose tail flop sits in the tile and drives the port across the die.

Every top ``scan_out`` bit is now the AND of its chain's tail and
``test_mode``, so it reads 0 in the func and bist modes and follows the
chain in shift. The 96 tile chains are gated in ``rtl/syrk_top.sv``, and
synthesis builds each gate as an ``AND2x2``. The top's own 44 outputs stay
tied low in the RTL, because their chains only exist after the stitch, and
the stitch inserts ``scan_out_gate_N`` (``AND2x2_ASAP7_75t_R``) between each
chain's last flop and its port. Placement's ``test_mode`` buffering then
takes the 44 new loads with the others. The level setting
``scan_out_gate`` turns this on for the top only, so the tile's own outputs
stay ungated and the tile's layout is unchanged. The gate does not invert,
so each chain keeps the polarity that the shift check counts.

The equivalence proof and the sign-off ``rtl`` check hold ``scan_en`` at 0
and leave ``scan_out`` out, as before. Where ``test_mode`` is 0 as well, the
stitch's gates give the same 0 as the RTL's tie. The scan shift check now
follows a gate before a scan output whose other inputs ``test_mode`` holds
at 1 in shift, and reads from the cell's Liberty function whether the gate
passes or inverts the chain. Its new tests cover an AND, a NAND, a gate on
another signal, one held closed and a tile chain behind a gate. The three
that expect a pass failed on the check of commit 3f8df6d, with ``broken
after u_flop_5`` and ``reaches no port``.

Results
-------

The log's counts before and after:

.. code-block:: text

   XCHECK output scan_out unknown_edges 5020 first_ns 84.722    (build of 2ecb9da)
   XCHECK output scan_out unknown_edges 0 first_ns 0.000        (this run)

==================  ==============  =================  ==============
Output              Netlist sim 2   This run           State
==================  ==============  =================  ==============
``op_ready``        known           known              met
``res_valid``       known           known              met
``res_last``        known           known              met
``ahb_hreadyout``   known           known              met
``ahb_hresp``       known           known              met
``irq``             known           known              met
``tdo``             known           known              met
``scan_out``        unknown         known              met
Panels              3 of 3          3 of 3 complete    met
==================  ==============  =================  ==============

The first judgement of this log failed, as it must, on the stale pending
row (``FAIL  scan_out unknown at 0 edges is met but xcheck_gates_scan_out is
still pending: remove the row``). The row was removed and the whole check
run again, with 0 failures.

These checks were also run on the new RTL and this build:

==============================  ======================================================
Check                           Result
==============================  ======================================================
``make xcheck`` (RTL)           every output known, 0 failures
Unit benches and top smoke      6 of 6 and the smoke bench pass
``make scan-check-top``         all 140 chains pass, 44 of 595 to 596 flops and 96
                                through the tiles, ``test_mode`` and ``scan_en`` at 1
``make equiv-top``              equivalent in 55 s
Sign-off lock, design, bench    PASS, 16 of 16 bench items, slice products 90.68%
Sign-off rtl, structure,        PASS, ``scan_out`` compared at neither side
crossings
Reset paths, floorplan, flop    pass, SLVT 10.0%, 96.4% of flops behind a clock gate
shares, BIST on the netlist
Flow timing after the ECO       FAIL, setup -0.5 ps, hold -1.8 ps
==============================  ======================================================

Open items
----------

The flow's own timing after the ECO stage misses, where the build of
2ecb9da met it:

=========  =====================  ============================
Figure     Build of 2ecb9da       This build
=========  =====================  ============================
Cells      176,448                176,719
Setup      0.0 ps                 -0.5 ps at u_slicer.beat_q[217]
Hold       +5.5 ps                -1.8 ps at u_slicer.beat_q[12]
=========  =====================  ============================

No scan gate is on these paths. They run from ``op_data`` into the slicer's
input registers, the narrow window between setup at SS and hold at FF that
``signoff/pending`` already lists for sign-off. The RTL change moved
synthesis (90,765 cells against 90,838), and with it the whole layout.
The shift mode's timing of the gated outputs was left to sign-off's slack
check, and the whole sign-off was not run on this build.
