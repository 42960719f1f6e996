Engine abstract 1
=================

The engine had no LEF or timing view of its own, so a chip could not place it
as a macro from the hand-off. This run adds ``make abstract-top``, which
writes both from the routed top, and ``make check-abstract-top``, which holds
them to the routed top's DEF and to the port timing of the top's sign-off run.
Both ran at commit 3bdb8e9 on a copy of the release build of 3a8d28c (routed
DEF SHA-256 a00cd28a…), with the sign-off SPEF of the top's release run
top_release2, whose report names the same DEF.

==================================================  ==========  ===============================
Command                                             Wall time   Result
==================================================  ==========  ===============================
``make do-abstract-top THREADS=3``                  65 s        LEF and three Liberty views
``make check-abstract-top THREADS=3``               2.4 s       passed, 15 ports at SS and FF
==================================================  ==========  ===============================

``make abstract-top`` itself was run only as a dry run (``make -n``), which
found every stage of the top up to date. Its stamps hold the thread count,
so at ``THREADS=3`` it would have rebuilt the top from synthesis. The
``do-abstract-top`` target runs the same three sessions after the parasitics
were chosen by ``scripts/handoff.py parasitics``, which took the sign-off
SPEF at all three corners.

The views
---------

The LEF has 892 signal pins on M3, M4 and M5 and the two supply pins with the
160 M9 bump fingers of each net, as the DEF has. Its obstructions cover the
whole die on M1 to M8 and on the six implant layers, and M9 in 337 rectangles
around the fingers. Each Liberty view holds 293 setup and 427 hold check groups,
584 clock-to-output groups (early and late for 292 outputs), the falling-edge
pair of ``tdo``, the pair from ``rst_n`` to ``op_ready``, and the minimum
period, pulse width and clock insertion of the three clocks. The
minimum period of ``clk`` is 706.5 ps at SS, the period less sign-off's worst
setup slack of +7.6 ps. The sessions gave these mean clock arrivals at the
registers, which each view names in its header:

=======  ========  ========  ========
Clock    SS (ps)   TT (ps)   FF (ps)
=======  ========  ========  ========
clk      388.1     303.1     256.5
hclk     77.1      59.7      50.4
tck      159.7     125.4     106.3
=======  ========  ========  ========

They lie 10 to 25 ps below the figures of ``make port-clocks`` because the
views are written without the BUFx4 driver at the clock ports.

What had to change
------------------

The router's model writer leaves out every path exception with ``-to``. The
first views therefore kept the setup arcs from the last stage of the core
reset synchronizer to ``op_ready`` and from every ``scan_in`` pin, which the
functional constraints exclude. The clock-to-``op_ready`` arc read 731.0 ps
at SS (no input slew, least load), and the wrapper read -135.0 ps of setup on
``op_ready`` where sign-off reads +95.9 ps. The script now restates both
exceptions without ``-to``. A comparison of the two views pin by pin showed
that this changed ``op_ready`` and the 140 ``scan_in`` pins alone, at both
corners, so no arc that the constraints time was lost.

=====================================  ===========  ==========
``op_ready`` at SS                     First view   Final view
=====================================  ===========  ==========
clock to output, late (ps)             731.0        512.6
setup slack in the wrapper (ps)        -135.0       95.1
``scan_in`` pins with a setup check    140          0
=====================================  ===========  ==========

With ``-bloat_occupied_layers`` the LEF obstructs M9 over the whole die, over
the bump fingers too, so a chip's bump via would land on an obstruction. The
script cuts the fingers out of the M9 obstruction band by band. Its first
version put the cut into the first M9 block of the file, which was the
``VDD`` pin, and the check failed with 496 ``VDD`` shapes against 160 in the
DEF. The replacement is now made in the obstruction section alone.

The view adds the engine's clock insertion only on a propagated clock. With
ideal clocks the wrapper read -355.4 ps of setup on ``op_data[164]`` at SS,
and +36.0 ps with propagated clocks, so the check propagates its clocks and
the integration guide says so.

Port timing against sign-off
----------------------------

The wrapper holds one engine with its ports as its own, the sign-off driver
and load, 21 ps and 8 ps of uncertainty, and the port budgets of the
functional constraints counted from the arrival at the reference register
that sign-off chose for each clock (its ``sink`` row in ``sta.tsv``: 413.0 ps
for ``clk`` at SS, 266.4 ps at FF). Slack is in ps, setup at SS and hold at FF.

===================  ==========  =======  ==========  ==========  =======  ========
Port                 SS          SS       SS          FF          FF       FF
                     sign-off    view     view −      sign-off    view     view −
                                          sign-off                         sign-off
===================  ==========  =======  ==========  ==========  =======  ========
``op_data[222]``     12.1        40.4     28.3        16.8        34.0     17.2
``op_data[164]``     7.7         36.0     28.3        17.6        34.8     17.2
``op_data[0]``       7.9         36.2     28.3        19.5        36.7     17.2
``op_valid``         10.2        38.2     28.0        16.5        34.1     17.6
``op_last``          9.2         37.2     28.0        17.9        35.5     17.6
``res_ready``        26.2        54.5     28.3        38.0        55.3     17.3
``ahb_hwdata[9]``    552.2       545.4    -6.8        16.2        19.8     3.6
``op_ready``         95.9        95.1     -0.8        62.0        61.5     -0.5
``res_valid``        168.4       170.8    2.4         69.4        69.5     0.1
``res_data[0]``      190.1       191.5    1.4         61.2        60.7     -0.5
``res_data[255]``    208.3       208.8    0.5         54.4        53.7     -0.7
``ahb_hrdata[9]``    415.6       432.8    17.2        88.4        92.5     4.1
``ahb_hreadyout``    517.3       530.4    13.1        87.2        91.3     4.1
``irq``              685.0       690.4    5.4         52.5        54.9     2.4
===================  ==========  =======  ==========  ==========  =======  ========

The outputs on ``clk`` agree within 2.4 ps. The inputs on ``clk`` read 28 ps
more setup and 17 ps more hold through the view. Sign-off counts an input
budget from the reference register's late arrival in setup and its early
arrival in hold, and the wrapper from the midpoint. For ``op_data[164]`` the
sign-off setup report shows the reference at 439.7 ps, 26.7 ps after the
midpoint, which leaves 1.6 ps to the view itself. The AHB outputs read up to
17.2 ps more setup, which was not traced further.

A port's slack stands in ``sta.tsv`` only at the endpoints where it is the
worst start. ``ahb_hwdata[0]`` read 645.7 ps there at SS, but a flat router
session on the same SPEF gave 433.9 ps to ``u_regs.u_ahb.config_error`` and
the view 440.1 ps, so that port was taken off the list. ``ahb_hwdata[9]``
may have the same gap.

The check was seen to fail on three bad inputs: the cut that replaced the
``VDD`` pin's first shape, the first LEF with M9 obstructed over the whole die
(320 supply pins under an obstruction), and the fast view read as the slow
one (nine ports over the 30 ps tolerance, by up to 249.4 ps). The
first views also failed on ``op_ready`` (-230.9 ps).

Not checked
-----------

* The typical view was written but not compared with any timing.
* ``make handoff`` was not run whole, because this build folder holds only the
  parasitics, report and functional timing tables of the top's sign-off run.
  The manifest's new rows are covered by ``scripts/test_handoff.py``.
* No chip floorplan placed the LEF, and no timer other than the router read
  the views. Each arc comes twice, the early times in the group with an
  ``sdf_cond``, and another timer may read that differently.
* The views model the functional mode alone, and their power and leakage
  content was not examined.
