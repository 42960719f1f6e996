Top ports 1
===========

The whole sign-off run of the top on the build of 2ecb9da missed hold at FF
by 0.52 ps from ``op_data[222]`` to ``u_slicer.beat_q[222]`` and by 0.36 ps
from ``op_data[20]``, while setup at SS passed by 0.02 ps from ``op_data[0]``.
The ECO stage of that build had read the same paths 6 to 8 ps better in hold
and worse in setup, so it left them as they were. This run finds where the
two views part, changes the ECO stage so that it times port paths the way
sign-off does, and derives what the slicer's input registers need from the
floorplan and the clock tree.

Where the window goes
---------------------

The operand inputs have 65% of the 714 ps period outside, counted from the
mean clock arrival of the registers by way of a reference register that
sign-off picks nearest that mean, one corner a session. The reference
register's clock path and the capture register's clock path are timed as two
separate paths, so the 5% derates act on the whole of both latencies and no
reconvergence credit is given. The table gives the arrivals at the clock pins
on sign-off's parasitics, one corner a session (early and late, and their
midpoint). The mean is 471.2 ps at SS and 300.3 ps at FF.

=========================================  ===============  =====  ===============  =====
Clock pin                                  SS early:late    SS mid FF early:late    FF mid
=========================================  ===============  =====  ===============  =====
reference at SS, ``element_input[46]``     442.5:499.7      471.1  282.8:318.6      300.7
reference at FF, ``row_pick[19]``          434.0:492.8      463.4  281.6:319.0      300.3
``u_slicer.beat_q[222]``                   438.5:495.9      467.2  287.1:323.9      305.5
``u_slicer.beat_q[20]``                    434.4:491.1      462.8  283.2:319.5      301.3
``u_slicer.beat_q[0]``                     432.5:489.1      460.8  281.2:317.3      299.3
``u_slicer.valid_q``                       437.9:498.6      468.3  280.9:319.0      299.9
=========================================  ===============  =====  ===============  =====

For ``beat_q[222]``, setup at SS loses 61.2 ps between the reference's late
arrival and the capture's early arrival. Of that, 28.5 ps is the derate on
the reference, 28.7 ps the derate on the capture register, and 4.0 ps the
register's own skew, because it is clocked before the mean. Hold at FF loses
42.3 ps between the capture's late arrival and the reference's early arrival:
18.4 ps and 18.7 ps of derate and 5.2 ps of skew, because the same register is
clocked after the mean at FF. The register sits behind the slicer's clock
gate ``u_slicer.u_input_gate`` and the leaf ``clkbuf_leaf_9__028984_``, whose
input wire alone takes about 24 ps at FF. Wire delay changes far less from FF
to SS than cell delay, so a branch with long wires has a lower ratio of SS to
FF latency (1.53 here) than the tree's mean (1.57). Such a register is early
at SS and late at FF, which is the wrong side at both corners.

The data path from ``op_data[222]`` is short in wire. The pin's wire and the
input buffer ``input49070`` take 9.7 ps at FF, and the rest is two repair
buffers (41 ps). A buffer chain takes about 2.4 times as long late at SS as
early at FF, so every ps of data delay that hold needs at FF costs 2.4 ps of
the setup budget at SS. The hold floor of about 55 ps at FF costs about
132 ps at SS, against a ceiling of about 138 ps, and setup and hold slacks of
these registers add up to about 23 ps.

Where the two views parted
--------------------------

Three effects separated the ECO stage from sign-off.

1. The router's own extraction, which the ECO stage used, read the clock tree
   6 ps early on average (mean 465.2 ps at SS and 294.5 ps at FF, against
   471.2 ps and 300.3 ps) and 12.4 ps early at ``beat_q[222]`` at FF. The net
   capacitances agree within a few percent, but the resistor networks are
   split differently, and the long clock wires (``clkbuf_3_0__f_clk``,
   ``clkbuf_leaf_9__028984_``) lose 3 to 4 ps each. The via resistance is not
   the cause, because the database already carries the platform's values.
   Sign-off's extraction, run in a session of its own on the DEF with the
   platform's via resistance, gives a SPEF whose nets equal sign-off's own.
2. With both corners loaded, the budget helper picks one register for both
   corners (``u_banks.gather_select[95]``), and its rule also leaves out
   falling-edge flops and latches but counts the 29 SRAM clock pins, which
   sign-off leaves out.
3. Sign-off picks its reference among hundreds of registers within 0.01 ps
   of the mean, whose early and late arrivals still differ by up to about
   1.5 ps. A timer that differs from sign-off's by a thousandth of a ps picks
   another register. This run measured that effect as 1.5 ps, with a
   one-corner session of the router's timer on sign-off's parasitics, whose
   budget helper picked ``slot_q[63]`` and ``coarse_mantissa[14]``.

The change
----------

The ECO stage of the top now times the layout on the extraction that
sign-off runs (``flow/lib/extract.tcl``, run in a session of its own on a DEF
written by the stage) and reads the SPEF at both corners. It reads the mode
with port delays rewritten as they are read. Each clock gets, at each
corner, the rising-edge register nearest the mean arrival of all registers'
active edges, without SRAMs, tiles and clock gates, which is sign-off's rule
in a one-corner session. The slow corner's register becomes the reference
pin. OpenSTA keeps one reference pin for each port and clock edge, so the
hold values (``-min``) are moved by the difference between the fast
corner's register and the slow corner's register at FF, early arrival for
inputs and late arrival for outputs. Setup at SS and hold at FF then count
from the same registers as at sign-off, while setup at FF and hold at SS are
off by the arrival difference between the two registers. The tile keeps its
old ECO stage, because its ``eco.tcl`` defines neither step.

Port slacks on the 2ecb9da database
-----------------------------------

The table compares the worst slack of each port path (ps). Sign-off's figures
come from the whole sign-off run on the build of 2ecb9da (``sta.tsv`` of
func at SS and FF). "Before" is the ECO stage's view as at 2ecb9da (the
router's extraction, one reference for both corners), "after" the new view,
both on the 2ecb9da ``final.odb``. The flow's columns were made by
``flow/lib/port_timing.tcl`` (``PORT_HOOKS=0`` for the old view, 1 for the
new) and ``scripts/port_table.py``. A later run of ``make ports-top
THREADS=2``, with ``PORT_DB`` set to that database and ``PORT_SIGNOFF`` to
that sign-off run, gave the "after" column again to the hundredth.

=============  ========  ========  ======  ======  ======  =====
Port           Check     Sign-off  Before  After   Before  After
                                                   error   error
=============  ========  ========  ======  ======  ======  =====
op_data[222]   setup SS  23.54     15.26   22.10   -8.28   -1.44
op_data[222]   hold FF   -0.52     7.08    -0.19   +7.60   +0.33
op_data[20]    setup SS  25.16     18.44   23.76   -6.72   -1.40
op_data[20]    hold FF   -0.36     5.54    -0.02   +5.90   +0.34
op_data[0]     setup SS  0.02      0.38    -1.41   +0.36   -1.43
op_data[0]     hold FF   7.62      10.99   7.93    +3.37   +0.31
op_data[137]   setup SS  4.45      2.63    3.02    -1.82   -1.43
op_data[137]   hold FF   15.41     18.42   15.73   +3.01   +0.32
op_data[150]   setup SS  6.67      3.24    5.24    -3.42   -1.42
op_data[150]   hold FF   14.35     18.10   14.68   +3.75   +0.33
op_valid       setup SS  14.44     11.64   13.04   -2.80   -1.40
op_valid       hold FF   4.96      8.34    5.40    +3.38   +0.44
op_last        setup SS  15.10     9.09    13.66   -6.01   -1.44
op_last        hold FF   0.95      6.93    1.29    +5.98   +0.34
res_ready      setup SS  21.11     11.97   19.68   -9.14   -1.43
res_ready      hold FF   28.93     26.72   29.34   -2.21   +0.41
op_ready       setup SS  85.43     50.44   61.14   -34.99  -24.29
op_ready       hold FF   56.98     33.47   41.81   -23.51  -15.17
res_valid      setup SS  157.55    112.35  114.74  -45.20  -42.81
res_valid      hold FF   81.31     57.86   54.01   -23.45  -27.30
res_data[0]    setup SS  149.38    107.30  106.75  -42.08  -42.63
res_data[0]    hold FF   95.62     69.88   68.39   -25.74  -27.23
ahb_hrdata[9]  setup SS  163.20    143.04  152.08  -20.16  -11.12
ahb_hrdata[9]  hold FF   140.44    139.85  135.85  -0.59   -4.59
=============  ========  ========  ======  ======  ======  =====

The input paths now agree within 0.44 ps in hold at FF and read 1.40 to
1.44 ps pessimistic in setup at SS. The setup offset is the third effect
above: the new view picked ``u_slicer.g_slot[1].slot_q[212]`` at SS (mean
471.185 ps) where sign-off picked ``element_input[46]`` (mean 471.184 ps), and
at FF ``g_slot[10].slot_q[95]`` where sign-off picked ``row_pick[19]``.

The output paths do not agree, before or after. The ECO stage reads them 11
to 43 ps worse than sign-off, in setup and in hold. For ``op_ready`` at SS the
cause was found in a one-corner OpenROAD session on sign-off's parasitics,
which gave sign-off's 85.43 ps exactly. OpenSTA captures an output against
the reference register's late arrival (499.8 ps) with no reconvergence
credit, while the router's timer captures it against the early arrival
(441.2 ps for ``slot_q[212]``) and adds 34.3 ps of reconvergence credit
shared with the launching register, 24.4 ps less in all. The credit depends
on each launching path, so no fixed shift of the output delay can follow it.
The error is on the safe side for repair, and the output figures of the ECO
stage must not be read as sign-off's slack.

The ECO stage rerun
-------------------

``make do-eco-top THREADS=4`` reran only the ECO stage on the 2ecb9da
``route.odb``. The two extractions added about 5 minutes.

========================  ===========  =========
Figure                    2ecb9da      New stage
========================  ===========  =========
route setup WNS (ps)      -26.7        -21.8
route hold WNS (ps)       +2.9         -1.7
hold buffers inserted     4329         4527
final setup WNS (ps)      0.0          -7.2
final setup TNS (ps)      0.0          -29.6
final hold WNS (ps)       +5.5         +1.5
cells                     176448       176647
router violations         0            0
========================  ===========  =========

The stage now sees the slicer's window as sign-off does, and it cannot hold
both sides. Setup repair stopped at -7.1 ps on ``u_slicer.beat_q[27]`` and
hold repair at +1.5 ps, under the 8 ps margin (RSZ-0062, RSZ-0064). The
result is a layout that misses setup at SS by about 7 ps where 2ecb9da
missed hold at FF by 0.5 ps. The window itself must come from the floorplan
and the clock tree.

Sign-off's slack check (``signoff run signoff/syrk_top.toml --only slack
-j 2``, in its own folder) was run on the new layout. At func SS it reads
the same misses as the ECO stage's final report, within 0.35 ps. Sign-off
picked ``u_banks.g_t[2].input_word[21]`` as the reference at SS.

======================  =========  ========  =====
Endpoint (setup, SS)    ECO stage  Sign-off  Error
======================  =========  ========  =====
``beat_q[27]``          -7.18      -7.53     +0.35
``beat_q[16]``          -6.28      -6.61     +0.33
``beat_q[77]``          -4.54      -4.86     +0.32
``beat_q[201]``         -3.64      -4.01     +0.37
``beat_q[222]``         -3.19      -3.53     +0.34
``beat_q[5]``           -2.30      -2.64     +0.34
======================  =========  ========  =====

Hold at SS passed at sign-off by 27.25 ps. The func FF session of that check
was ended when the machine ran out of memory. The bist mode reads the same
clock and port constraints and differs only in case analysis, and its FF
session finished. There the worst hold is 1.73 ps, on the same registers as
the ECO stage's func hold figures.

======================  =========  ===============  =====
Endpoint (hold, FF)     ECO stage  Sign-off (bist)  Error
======================  =========  ===============  =====
``beat_q[4]``           1.50       1.73             -0.23
``beat_q[1]``           1.71       1.93             -0.22
``beat_q[45]``          2.43       2.68             -0.25
``beat_q[66]``          2.47       2.71             -0.24
``beat_q[13]``          2.57       2.80             -0.23
======================  =========  ===============  =====

What the input registers need
-----------------------------

1. The reference and capture derates cost about 6% of the mean latency on
   each side (57 ps of setup at SS, 37 ps of hold at FF). Every 100 ps taken
   off the mean insertion delay at SS (about 64 ps at FF) gives back about
   12 ps of setup at SS and 8 ps of hold at FF, which is worth about 30 ps of
   data delay at SS. A shallower tree is the largest lever. The slicer
   registers are eleven stages deep, behind a clock gate.
2. The slicer's input registers (``beat_q``, ``valid_q``, ``last_q``), their
   clock gate ``u_slicer.u_input_gate`` and its leaf buffers must sit
   together at the west end beside the ``op_*`` pins, with short leaf wires,
   so that their branch is dominated by cell delay. Its ratio of SS to FF
   latency must then be at least the tree's mean (1.57), so that the
   registers are not early at SS and late at FF at once.
3. The clock arrival at these registers (midpoint of early and late) must be
   at or after the mean at SS and at or before the mean at FF. Today
   ``beat_q[222]`` is 4.0 ps early at SS and 5.2 ps late at FF, and
   ``beat_q[0]`` is 10.4 ps early at SS.
4. If only one side can be had, clock them early. A register clocked x ps
   before the mean at FF (about 1.57x at SS) gains x of hold, which saves
   2.4x of data delay at SS, and loses 1.57x of setup, a net gain of about
   0.8x. A useful skew of 10 ps at FF widens the window by about 8 ps of SS
   data delay.
5. The input pins' own wires and buffers are short (under 10 ps at FF) and
   need no change. The data path is set by the hold floor, so it follows
   from items 1 to 4.
6. Sign-off's pick of the reference register moves port slacks by up to
   1.5 ps without any change in the layout, so a closed layout must keep at
   least that much on every port path.

What failed or went unchecked
-----------------------------

- Sign-off's func hold at FF on the new ECO result is missing, because its
  session was ended when the machine ran out of memory, so the slack check
  ended open. The bist mode's FF session stands in for it above.
- ``scripts/port_table.py`` was seen to fail (exit 1, "13 cells without a
  figure") on a view that lacked the slow corner.
- The output port paths disagree with sign-off by 11 to 43 ps, because the
  two timers treat an output's reference register differently. This was
  traced for ``op_ready`` setup at SS only.
- The tile's ECO stage was not rerun. Its command sequence is unchanged,
  but ``flow/lib/eco.tcl`` changed, so its stamp is stale and the next build
  reruns it.
- Setup at FF and hold at SS in the ECO stage count from the slow corner's
  register with the fast corner's hold shift, so they differ from sign-off by
  the arrival difference of two registers near the mean (under 2 ps here).
  Those checks have more than 35 ps of slack on every listed port.
- Ports whose endpoints are also reached from other startpoints
  (``ahb_hwdata*``) were left out, because sign-off's ``sta.tsv`` lists only
  the worst path of each endpoint.
