Logic 1
=======

This run took the structure and crossings checks of sign-off to a pass at
both levels. The layout is the routed top of commit f85e3a0, with the scan
chains stitched, built with ``make route-top THREADS=4`` and then ``make
eco-top THREADS=4``, because the route stage now stops at the routed
database and the ECO stage writes ``final.def``. The checks were run with
``signoff run signoff/syrk_top.toml --only structure,crossings -j 2`` and
the same for ``signoff/syrk_tile.toml``. The failures before the fix come
from a partial run on an older layout without the top's scan stitching.

Structure
---------

With the chains stitched, every ``scan_out`` bit is driven and every
``scan_in`` bit is read, and the three ``scan_lockup_*`` latches exist, so the
latch entry matches again. What remained is real and is now listed under
``[[allow]]`` with its reason: ``ahb_hrdata[31]`` and ``ahb_hrdata[29]`` are 0
in every register, the slave reads only ``ahb_htrans[1]``, and no register
field lies above bit 10 of ``ahb_hwdata``. In the tile nothing reads
``test_mode``, because its reset comes synchronized from the top and its
clock gates take ``scan_en``.

Crossings
---------

Each mode had 194 unlisted crossings. The configuration bundle (SIZE and
TILE_EN into ``cfg_*``), the status snapshot and the BIST fail bits read by
the TAP are held stable while a synchronized qualifier selects or loads
them, so they now have the qualified scheme. Their qualifiers come from the
listed synchronizers ``u_config_request_sync``, ``u_status_request_sync`` and
``u_tap.u_bist_sync``. The 96 paths from ``scan_in`` into the tiles and the two
chains that end on a fabric or TAP flop at ``scan_out`` are scan paths,
which ``scan_en = 0`` deselects in func and bist mode. They have the scheme
other.

The reset failure was not caused by the case analysis of the bist mode.
``crossings.tsv`` lists the same 833 ``rst_n`` crossings in func and in bist:
the six synchronizer stages and 827 flops on the core reset. The 29
``bist_sel_q`` flops that ``constraints/syrk_top.bist.sdc`` holds are matched,
and their D comes through an inverter from the QN of ``u_mbist.bist_sel``, so
they store the true value and the SDC was left as it is. The cause is in the
netlist. Synthesis built the test-mode mux of ``u_clkrst.u_core_reset`` as an
OA222 with the consensus term:

::

   _142926_ OA222x2_ASAP7_75t_SL
     A1 = !test_mode   A2 = !rst_n
     B1 = test_mode    B2 = stage[1].QN
     C1 = !rst_n       C2 = stage[1].QN

The third term is redundant, and with ``test_mode`` at 0 the output is
``stage[1].QN`` alone, but the term carries ``rst_n`` structurally to every
flop on the core reset. The other reset muxes have no such term. The reset
entry is now limited to ``u_clkrst.*`` and given once for func and once for
bist, so that sign-off judges the synchronizers in both modes. The 827
crossings through the consensus term have an entry of scheme other. Its
reason rests on ``make check-reset-paths``, a new check that follows each raw
reset through the cell functions with ``test_mode`` and ``scan_en`` held at 0:

::

   note  rst_n stops at _142926_ (OA222x2_ASAP7_75t_SL), whose output does not follow it with the held inputs
   pass  rst_n reaches only the clears of 6 synchronizer stages
   pass  hresetn reaches only the clears of 4 synchronizer stages
   pass  trst_n reaches only the clears of 2 synchronizer stages

With ``test_mode`` free or held at 1 the check fails and names 888 register
and macro pins and ``op_ready``. Its tests on a small netlist pass.

The shift-mode entry of scheme other was removed, because sign-off does not
search the shift mode and the entry matched nothing.

Results
-------

============================  ================  =======================  ===========
Item                          Older layout      Stitched, old entries    New entries
============================  ================  =======================  ===========
top constant_output           46                2                        pass
top unread_input              66                22                       pass
top listed                    1 unmatched       pass                     pass
top unlisted/func, bist       192 each          194 each                 pass
top reset/rst_n               fail              fail (842 items)         pass, 12+12
top other/rst_n               no match          no match                 pass, 827
tile unread_input             not run           1 (``test_mode``)        pass
tile crossings                not run           pass                     pass
============================  ================  =======================  ===========

The routed top had 172,788 cells, 0 router violations and a worst setup end
of -34.1 ps after the ECO stage. Timing was not judged here.

Open points
-----------

Sign-off lists the entries of scheme other as not verified: 827 crossings
through the consensus term, 96 from ``scan_in`` and two to ``scan_out``. The
first rests on the reset path check, the others on the reason alone.

Why sign-off named only the bist mode in the reset failure, when func has
the same crossings under the same entry, was not found.

A core reset clears ``bist_done`` and ``bist_result`` on one edge, while the
TAP still sees ``bist_done_sync`` at 1 for up to two ``tck`` edges. A
BIST_STATUS capture in that window can read done with fail bits partly
cleared. No check covers this reset-domain crossing, and the bench does not
test it.

The comment in ``constraints/syrk_top.crossings.sdc`` still calls the BIST
start a toggle, where it is now a request level. It was left, because any
change to that file makes synthesis rerun at both levels.

The checks were run again on a layout of commit 6d99567, which takes in a
comment change in ``rtl/syrk_fpacc.sv``, the synthesis script and the
shift-mode SDC of main. Every stage gave the same figures, and both checks
passed at both levels. For that run the ``scan_out`` entry names the fabric
and TAP blocks (``u_regs.*``, ``u_tap.*``) in place of the two end flops, so
that it still matches when the stitch ends those chains on other flops.
