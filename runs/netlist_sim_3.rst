Netlist simulation 3
====================

The four-state reset check of the routed top now keeps every output that it
watches known at every edge, the scan outputs among them. The run used
``build/syrk_top/final.v`` of commit c79ac7a, built with
``make gds-top THREADS=4`` in a build folder seeded with the tile and top of
commit 2ecb9da, and checked with ``make xcheck-gates THREADS=4``, set up as
in netlist simulation 2. The tile's placement ran again, because the stitch
and placement scripts are among its inputs, and wrote the same
``place.odb`` byte for byte, so the rest of the tile was reused.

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

Port buffers
------------

The first layout with the gates (commit 2d8ec1f) left every scan output on
its gate with no buffer. Sign-off's electrical check failed on it:

.. code-block:: text

   fail port_buffers: 140 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[100], scan_out[101], scan_out[102], scan_out[103] and 135 more

Port buffering runs while the functional constraints hold ``test_mode`` at
0, so the gated outputs are constant and it passes over them, and timing
repair drops buffers on constant nets. Placement now puts a ``BUFx2`` on
every scan output that has none (``scan_out_N_buffer``) and keeps it from
repair. In the build of commit c79ac7a every one of the 140 ports is driven
by such a buffer behind its gate.

Results
-------

The log's counts before and after:

.. code-block:: text

   XCHECK output scan_out unknown_edges 5020 first_ns 84.722    (build of 2ecb9da)
   XCHECK output scan_out unknown_edges 0 first_ns 0.000        (build of c79ac7a)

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

The first judgement of the log on the layout of 2d8ec1f failed, as it must,
on the stale pending row (``FAIL  scan_out unknown at 0 edges is met but
xcheck_gates_scan_out is still pending: remove the row``). The row was
removed, and the check has passed with 0 failures on both layouts since.

The other checks that the change could touch, on each layout:

==============================  ===============================  ===============================
Check                           Layout of 2d8ec1f                Layout of c79ac7a
==============================  ===============================  ===============================
Flow timing after the ECO       setup -0.5 ps, hold -1.8 ps      setup 0.0 ps, hold +10.2 ps
Cells after the ECO             176,719                          177,016
``make scan-check-top``         all 140 chains pass              all 140 chains pass
``make equiv-top``              equivalent in 55 s               equivalent in 31 s
Reset paths, floorplan          pass                             pass
Flop shares                     SLVT 10.0%, 96.4% gated          SLVT 13.3%, 96.4% gated
BIST on the netlist             pass                             pass
Sign-off structure, rtl,        PASS                             not run
crossings
Sign-off electrical             OPEN, port buffers fail          no verdict, see below
Sign-off slack                  OPEN, hold -4.97 ps at FF        no verdict, see below
==============================  ===============================  ===============================

The scan shift check ran with ``test_mode`` and ``scan_en`` at 1 through
all 44 chains of the top (595 to 596 flops) and the 96 tile chains. On the
RTL of commit c978c2b, which both layouts share, ``make xcheck`` found every
output known, the six unit benches and the top smoke bench passed, and
``signoff run --only lock,design,bench`` passed (16 of 16 bench items, slice
products 90.68%). Synthesis of this RTL gives 90,765 cells against 90,838
before, so the whole layout moved with it.

Open items
----------

On the layout of 2d8ec1f, ``signoff run --only slack,electrical,clocks``
failed hold at FF by 4.97 ps from ``op_data[3]`` to
``u_slicer.beat_q[3]`` in every mode (3 endpoints), the window that
``signoff/pending`` lists for sign-off, and failed the port buffers as
above. Its clocks check failed clock slew at TT (102.65 ps against 60 ps at
``u_mirror.fill_write_enable``, 17 pins), the clock slew item that
``signoff/pending`` lists.

On the layout of c79ac7a, ``signoff run --only slack,electrical`` gave no
verdict. Its three func sessions were ended by the kernel's out-of-memory
killer (``openroad exited with -9``) while other sign-off runs shared the
machine, so both checks count as failed here, and the run was not repeated
in the time left. The shift and bist sessions finished, and their timing
tables (``sta.tsv``) read as follows, without sign-off's judgement:

=====  ======  ==================  ==================  ==========================
Mode   Corner  Worst setup (ns)    Worst hold (ns)     ``scan_out`` setup, hold
=====  ======  ==================  ==================  ==========================
shift  SS      3.894               0.0216              4.099, 0.126 ns
shift  TT      4.255               0.0150              4.386, 0.082 ns
shift  FF      4.450               0.0097              4.548, 0.058 ns
bist   SS      0.0073              0.0216              no path (constant)
bist   TT      0.0748              0.0150              no path (constant)
bist   FF      0.1054              0.0097              no path (constant)
=====  ======  ==================  ==================  ==========================

The shift mode thus times every gated output with room to spare, and in
bist, where ``test_mode`` is 0, the outputs are constant. The func mode, the
port buffer check and the rest of the electrical check remain unchecked on
this layout, and the whole sign-off was not run on either layout.
