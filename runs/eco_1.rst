ECO 1 layout
============

ECO 1 (panel interrupt coalescing, engine version 0x02) was laid into the
routed 1.0 top by ``make gds-eco THREADS=8``, with the RTL patch
``eco/panel_irq/rtl.patch`` of 0739b66 and no bench patch. Run 1a is the
stage of dadc3c8, which sign-off judged in part. Run 1b is the stage of
07b46dc, which mends the one miss that sign-off found in 1a. Run 1d is the
stage of 6358146, which is described under Equivalence. The start
was ``build/syrk_top/final.odb`` of the release build, whose stages were all
up to date (its DEF is byte for byte release 1.0's). The tile was not
rebuilt or touched.

How the stage works
-------------------

Synthesis of the patched RTL (``make synth-eco``) uses the top's script and
settings. It maps much of the unchanged logic anew, so the two synthesized
netlists cannot be compared gate by gate. ``scripts/eco_cones.py`` therefore
simulates both from the same random values at ports and register outputs
(12,288 patterns, a third of them biased towards 0 or 1) and compares every
register input, macro input and output port. Clock pins are compared by
their clock port and the enable values of the clock gates on the way,
because synthesis groups the status snapshot's registers under its gates in
another way once one bit is gone. An input whose values differ has changed.

The stage copies the new netlist's cone of each changed input into the
database, with ``eco1_`` names. The copy stops at any 1.0 net that computes
the same values and whose driver the routed netlist still has with the same
function. The gates and buffers that then drive nothing are swept, new flops
become scan flops, and each is clocked from the nearest ``hclk`` leaf of the
existing tree that has room. The new cells are legalized with every 1.0 cell
locked, and only the nets of the new cells can be repaired. Only the nets
whose pins changed are routed again.

====================================  =====
Figure                                Value
====================================  =====
Endpoints compared                    56,809
Endpoints changed                     161
Registers added                       50
Registers removed                     3
Cells copied from the new netlist     462
1.0 nets read by the copy             76
Cells added (1a, repair and lockups)  606
Cells added (1b)                      661
Cells removed                         163
Cells moved                           0
Nets routed again (1a, stage count)   788
====================================  =====

The three registers removed are ``u_regs.events_held[0]``,
``u_regs.status_copy[52]`` and ``u_regs.status_snapshot[52]``, the panel
event's bit of the status bundle. Their scan chains were closed over them
before they were removed.

Clock and scan
--------------

The 50 new flops take the ``hclk`` leaves ``clknet_leaf_0_hclk``, ``_2``,
``_3``, ``_4``, ``_5``, ``_6``, ``_8`` and ``_9`` (six each) and
``clknet_leaf_1_hclk`` (two). Each of these leaves drove about eleven
registers before.

Every top chain held 595 or 596 flops, and the limit is 600. Five new flops
join the ``hclk`` group of chain 17 behind ``u_regs.status_copy[5]``, with
no lockup latch. The other 45 go in groups of three to five into chains 13
to 16 and 18 to 24, each behind a core-clock flop, with a lockup latch
(``eco1_lockup_0`` to ``_21``) on each side of the group. Runs 1a and 1b
chose the same leaves and splices. ``make scan-check-eco`` shifted through
all 140 chains of the netlist of 1a and passed (44 top chains of 595 to 600
flops).

.. image:: ../doc/images/syrk_top_eco.png

The picture (``make eco-picture``, run 1a) marks the 606 added cells in red.
Most lie around the AHB slave near the south edge, and the lockup latches
and some buffers lie with the core-clock chains in the channel west of
``u_tile6``.

Timing and routing
------------------

The stage's own timing, on its extraction of the patched layout, read
-165.0 ps of setup before repair (long new wires into the AHB read path)
and met setup and hold after it:

==========================  =========  ========  =========  ==========
Point (flow's extraction)   WNS (ps)   TNS (ps)  Hold (ps)  Router DRC
==========================  =========  ========  =========  ==========
Start (release 1.0)         0.0        0.0       +8.3       0
Patched, before repair      -165.0     -2574.1   -5.4
Final, run 1a               0.0        0.0       +8.2       0
Final, run 1b               0.0        0.0       +8.2       0
==========================  =========  ========  =========  ==========

In 1a the repair inserted 69 buffers on 57 new nets, resized 43 new cells
and added 53 hold buffers. Two runs of the stage of a1a1fd4 gave the same
DEF and netlist at THREADS=8.Two runs of the stage of 1b
gave the same DEF and netlist too.

Slew at a 1.0 net
-----------------

Sign-off's timing of 1a found one electrical miss, at SS in every mode::

  Pin                                        Limit        Slew       Slack
  eco1_cell_118/B                         0.320000    0.393443   -0.073443 (VIOLATED)

The new gate reads ``u_slicer.nan_seen``, whose flop lies in the slicer,
far from the AHB slave. The stage had kept every 1.0 net from repair, so no
buffer could be put on that long new branch. In 1b the 1.0 nets that the
patch connects can take buffers (1.0 cells still cannot be sized or
removed), and the stage now reports slew, capacitance and fanout on its
final extraction. That report shows the miss on 1a (393 ps at
``eco1_cell_118/B``, 386 ps at the 1.0 pins ``rebuffer4356/A`` and
``u_slicer.nan_seen/QN``) and no violation on 1b, whose repair inserted 131
buffers on 115 nets and 46 hold buffers.

Sign-off, run 1a
----------------

``signoff run signoff/syrk_top_eco.toml --only frozen,slack,electrical,routing
-j 8`` judged run 1a. ``frozen`` passed all seven items, with 163 removed
cells and 75 clock-tree changes (50 new flops, 22 lockup latches and the
three removed flops' leaves) allowed by ``signoff/syrk_top_eco.except.toml``.
The run took 4,931 s. ``slack`` passed all 60 items, and ``electrical``
failed 4 of its 19 items. ``routing`` had not finished when this record was
written. The worst slacks are the ``worst`` lines of each session's
``sta.tsv``:

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      +4.5        +23.7
func     TT      +69.0       +15.4
func     FF      +102.1      +8.6
shift    SS      +3680.0     +23.7
shift    TT      +4116.2     +15.4
shift    FF      +4352.6     +7.4
bist     SS      +4.5        +23.7
bist     TT      +69.0       +15.4
bist     FF      +102.1      +8.6
=======  ======  ==========  =========

Release 1.0's sign-off read +7.6 ps of setup at SS.
The worst SS path of 1a ends at ``u_slicer.beat_q[164]`` in the slicer,
near the 1.0 flop whose QN net carried the slow new branch below, and its
3.1 ps loss has not been traced further. ``electrical`` failed on that
branch's slew at SS in all three modes, and on the port buffers::

  fail port_buffers: 27 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[1], ahb_haddr[2], ahb_haddr[3], ahb_haddr[4] and 22 more

The copied cones read the AHB inputs from the port nets, ahead of the
ports' input buffers. Run 1c (the stage of the commit after 392951f)
reads them behind the buffers. It adds 645 cells and removes 162, meets
setup and hold (+8.2 ps) with no slew, capacitance or fanout violation and
no router violation at the flow's extraction, and every AHB input net again
reaches only its port buffer. Sign-off has not judged 1c, and the build
folder still holds 1a.

Equivalence
-----------

``make equiv-eco`` proves the ECO's netlist in two steps. The patched RTL's
synthesis is proved equal to the patched RTL, and the ECO's netlist is then
proved equal to that synthesis. The ECO's netlist of 1a did not prove: 2
points differ, the clocks of ``u_regs.status_snapshot[32]`` and ``[42]``.
Synthesis of the patched RTL puts these two registers under the next clock
gate of the status snapshot (``clockgate$_4`` and ``clockgate$_5`` in place
of ``clockgate$_3`` and ``clockgate$_4``), while the ECO kept them on their
1.0 gates. All five gates have the same enable, but the checker pairs the
gates by name, and the job already takes library clock gates as enables.

From 1331ae6 on, ``scripts/eco_cones.py`` names the gate that drives each
register's clock pin through buffers in both synthesized netlists. It lists
every kept register whose gate in the new netlist is another 1.0 gate, and
the stage moves its clock pin to the nearest leaf of the gate of that name.
A new register whose gate has a 1.0 name takes a leaf of that gate alone.
The two status snapshot registers are the only ones listed, and their moved
pins are written into the frozen exceptions.

The stage of 1331ae6 then failed the proof on one other point::

  diagnosis: points that differ, with registers paired by name or behaviour (1): u_regs.u_ahb.size_ng[2]$_DFFE_PP_:data
  diagnosis: suspect: _101125_ (AND3x1_ASAP7_75t_R) net _038247_, should be the complement of the golden's _034339_; a change here can mend all

The new cone of that input reads the added register
``u_regs.u_ahb.data_index[3]``, but the 12,288 patterns gave it the values
of the old cone, so the stage had kept the 1.0 cone and read its net. The
cone has 16 leaves, and the difference sets 14 of them. From 6358146 on, an
input whose new cone reads an added register counts as changed, and no
start net is read for a net that does. That adds this one input and one
copied cell.

Run 1d is the stage of 6358146, made by ``make gds-eco THREADS=8``:

=================================  ========  ========
Figure                             Run 1c    Run 1d
=================================  ========  ========
Endpoints changed                  161       162
Cells copied from the new netlist  462       463
Cells added                        645       631
Cells removed                      162       169
Clock pins moved to a named gate   0         2
Setup WNS, final (ps)              0.0       0.0
Hold, final (ps)                   +8.2      +8.2
Router violations                  0         0
Slew, capacitance, fanout misses   0         0
=================================  ========  ========

In run 1d the first step proved again (EQUIVALENT in 25 s), and the second
step still failed, after 573 s, on two other points::

  diagnosis: points that differ, with registers paired by name or behaviour (2): u_regs.u_ahb.data_valid$_DFFE_PP_:data, u_regs.u_ahb.data_error$_DFFE_PP_:data
  diagnosis: suspect: _099782_ (OR4x1_ASAP7_75t_R) net _036923_, should be the complement of the golden's _089699_; a change here can mend all

The difference shows at ``ahb_hrdata[0]`` in frame 32, with ``ahb_haddr``
at 0x20, ``ahb_hsize`` at 2 and a selected transfer. Both inputs were among
the changed ones, and ``_099782_`` and ``_099783_`` are 1.0 cells. Their
cones read 1.0 nets that the 12,288 patterns judged equal to nets of the new
decode, which is the same kind of miss as that of ``size_ng[2]``. This has
not been traced further or mended, so the ECO's netlist is not proved equal
to the patched RTL. The clock points of 1a are gone from the diagnosis.

``make scan-check-eco`` shifted through all 140 chains of the netlist of 1d
and passed. The ECO's netlist against the patched RTL directly, with the
hints of either synthesis or with none, failed on 1a with 1,431 registers
unpaired, because the hints name clock gates that the ECO's netlist keeps
from 1.0 with other registers. That proof was not run again on 1d.

The comparison of cones by random patterns can still miss a rare change in
a cone that reads no added register. The stage would then keep a 1.0 cone,
and only the proof of the second step would find it.

Sign-off, run 1c (partial)
--------------------------

Run 1c was rebuilt in the release build's folder from 2fd0303's scripts (``make gds-eco THREADS=8``), and its DEF had the SHA-256 454d370e… of the first 1c build, as CI's build of da4621f did. ``signoff run signoff/syrk_top_eco.toml --only frozen,slack,electrical -j 6`` then judged it. ``frozen`` passed all seven items (162 placement and 75 clock-tree changes allowed by the exception list of 1c). The run was stopped after 54 minutes, with six of the nine timing sessions finished and no verdict on ``slack`` or ``electrical``. The ``worst`` lines of the finished sessions read:

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      0.0         +23.7
func     TT      +60.7       +15.4
func     FF      +100.0      +7.1
shift    SS      +3682.5     +23.7
shift    TT      +4116.7     +15.4
bist     TT      +60.7       +15.4
=======  ======  ==========  =========

The 0.0 ps at SS is the setup of the lockup latch ``eco1_lockup_8``, whose D comes from ``u_regs.status_snapshot[3]`` and which borrows time. The worst flop endpoint at SS is ``u_regs.u_ahb.panel_irq_count[13]``, +5.1 ps from ``panel_reference[0]``. Run 1d, at the head, was not judged.

Not yet run
-----------

The whole sign-off run of ``signoff/syrk_top_eco.toml`` has not been made,
and sign-off has not judged runs 1b, 1c and 1d at all. IR drop, power, DRC, LVS,
crossings, the netlist simulations and the other checks of the ECO's
netlist (four-state, flat timing, reset paths, BIST with its fault cases,
power ratios) were not run, so the IR drop before and after is not known.
The ECO has no rows in ``runs/signoff.csv`` yet, so its ``record`` check
cannot pass until a whole run is made with ``--record``.
