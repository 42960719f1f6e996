Flat timing
===========

This record compares the top timed flat, with the routed tile netlist and
its extracted SPEF read into each of the eight copies (``read_spef -path
u_tileN``), against the top timed through the tile's abstract and against
the tile alone. Each view, mode and corner runs in a session of its own, so
that no corner borrows another's clock latencies. The section between the
two comment lines is written by ``scripts/flat_timing.py`` from the session
reports, and the rest is written by hand.

Both levels were built by ``make route-top THREADS=4`` at commit 0753f8d.
The tile routed with no router violations, met setup and kept 5.3 ps of
hold in its own report. The top still has 294 router violations and
reports -36.6 ps of setup and -1.4 ps of hold. The figures then came from:

::

   make flat-timing THREADS=4

.. begin: written by scripts/flat_timing.py

Figures from ``make flat-timing`` at commit 4d246cb, on the routed top of commit 0753f8d (294 router violations left) with the routed tile of the same make route-top. Slack is in ps. The flat view times the top with the tile's routed netlist and SPEF in every copy, the abstract view times it with the tile's Liberty view of the same corner, and the tile view times the tile alone with its own constraints (its func mode stands in for bist).

Worst slack
-----------

=====  =======  ==========  ==============  ==========  =========  =============  =========
Mode   Corner   Setup flat  Setup abstract  Setup tile  Hold flat  Hold abstract  Hold tile
=====  =======  ==========  ==============  ==========  =========  =============  =========
func   slow     -40.6       -42.2           19.6        -1.4       -1.4           22.8
func   typical  -0.0        -0.0            62.8        4.2        4.2            12.9
func   fast     -0.0        -0.0            84.5        -0.7       -0.7           5.2
shift  slow     -1211.6     -1213.2         4734.4      -186.9     -186.9         22.8
shift  typical  -851.3      -850.8          4798.7      -153.7     -153.7         12.9
shift  fast     -650.5      -650.1          4835.3      -137.7     -137.7         5.2
bist   slow     -40.6       -42.2           19.6        -1.4       -1.4           22.8
bist   typical  -0.0        -0.0            62.8        4.2        4.2            12.9
bist   fast     -0.0        -0.0            84.5        -0.7       -0.7           5.2
=====  =======  ==========  ==============  ==========  =========  =============  =========

Boundary setup
--------------

=====  =======  =========  =============  =========  ========  ============  ========
Mode   Corner   Into flat  Into abstract  Into tile  Out flat  Out abstract  Out tile
=====  =======  =========  =============  =========  ========  ============  ========
func   slow     -4.1       -3.6           19.6       -10.8     -11.7         23.4
func   typical  194.4      194.9          70.8       184.1     182.9         62.8
func   fast     300.3      301.0          96.3       285.8     284.8         84.5
shift  slow     4018.0     4017.0         4734.4     3881.0    3872.2        4797.9
shift  typical  4330.6     4331.6         4798.7     4247.8    4238.1        4859.6
shift  fast     4504.6     4505.3         4835.3     4449.3    4441.0        4893.3
bist   slow     -4.1       -3.6           19.6       -10.8     -11.7         23.4
bist   typical  194.4      194.9          70.8       184.1     182.9         62.8
bist   fast     300.3      301.0          96.3       285.8     284.8         84.5
=====  =======  =========  =============  =========  ========  ============  ========

Boundary hold
-------------

=====  =======  =========  =============  =========  ========  ============  ========
Mode   Corner   Into flat  Into abstract  Into tile  Out flat  Out abstract  Out tile
=====  =======  =========  =============  =========  ========  ============  ========
func   slow     90.0       89.2           22.8       59.0      59.5          51.5
func   typical  57.3       56.5           12.9       42.6      43.1          34.1
func   fast     35.0       34.2           5.2        32.4      32.8          22.6
shift  slow     90.0       89.2           22.8       59.0      59.5          51.5
shift  typical  57.3       56.5           12.9       42.6      43.1          34.1
shift  fast     35.0       34.2           5.2        32.4      32.8          22.6
bist   slow     90.0       89.2           22.8       59.0      59.5          51.5
bist   typical  57.3       56.5           12.9       42.6      43.1          34.1
bist   fast     35.0       34.2           5.2        32.4      32.8          22.6
=====  =======  =========  =============  =========  ========  ============  ========

Within the tiles
----------------

Paths from a tile register to a register of the same tile, which the abstract does not show.

=====  =======  ==========  ==========  =========  =========
Mode   Corner   Setup flat  Setup tile  Hold flat  Hold tile
=====  =======  ==========  ==========  =========  =========
func   slow     21.9        21.9        24.4       24.4
func   typical  217.2       217.2       14.9       14.9
func   fast     318.1       318.1       8.8        8.8
shift  slow     9307.9      9307.9      24.4       24.4
shift  typical  9503.2      9503.2      14.9       14.9
shift  fast     9604.1      9604.1      8.8        8.8
bist   slow     21.9        21.9        24.4       24.4
bist   typical  217.2       217.2       14.9       14.9
bist   fast     318.1       318.1       8.8        8.8
=====  =======  ==========  ==========  =========  =========

Worst paths of the flat view
----------------------------

::

   func  slow    setup    -40.6  op_last -> u_slicer.last_q$_DFF_P_/D
   func  slow    hold      -1.4  u_banks.g_a[8].input_word[11]$_DFF_P_/QN -> u_xbar.g_tile[1].col_word[25]$_DFF_P_/SI
   func  typical setup      0.0  u_tap.tdo$_DFFE_NP_/QN -> scan_lockup_11_0/D
   func  typical hold       4.2  u_mirror.g_buffer[0].u_buffer.bist_addr_q[6]$_DFFE_PP_/QN -> u_fpacc.g_lane[0].u_partial.bist_addr_q[0]$_DFFE_PP_/SI
   func  fast    setup      0.0  u_tap.tdo$_DFFE_NP_/QN -> scan_lockup_11_0/D
   func  fast    hold      -0.7  u_mirror.g_buffer[0].u_buffer.bist_addr_q[6]$_DFFE_PP_/QN -> u_fpacc.g_lane[0].u_partial.bist_addr_q[0]$_DFFE_PP_/SI
   shift slow    setup  -1211.6  scan_in[11] -> u_tap.tdo$_DFFE_NP_/SI
   shift slow    hold    -186.9  u_regs.status_acknowledge$_DFF_P_/QN -> u_regs.u_status_acknowledge_sync.stage[0]$_DFF_P_/D
   shift typical setup   -851.3  scan_in[11] -> u_tap.tdo$_DFFE_NP_/SI
   shift typical hold    -153.7  u_regs.status_acknowledge$_DFF_P_/QN -> u_regs.u_status_acknowledge_sync.stage[0]$_DFF_P_/D
   shift fast    setup   -650.5  scan_in[11] -> u_tap.tdo$_DFFE_NP_/SI
   shift fast    hold    -137.7  u_regs.status_acknowledge$_DFF_P_/QN -> u_regs.u_status_acknowledge_sync.stage[0]$_DFF_P_/D
   bist  slow    setup    -40.6  op_last -> u_slicer.last_q$_DFF_P_/D
   bist  slow    hold      -1.4  u_banks.g_a[8].input_word[11]$_DFF_P_/QN -> u_xbar.g_tile[1].col_word[25]$_DFF_P_/SI
   bist  typical setup      0.0  u_tap.tdo$_DFFE_NP_/QN -> scan_lockup_11_0/D
   bist  typical hold       4.2  u_mirror.g_buffer[0].u_buffer.bist_addr_q[6]$_DFFE_PP_/QN -> u_fpacc.g_lane[0].u_partial.bist_addr_q[0]$_DFFE_PP_/SI
   bist  fast    setup      0.0  u_tap.tdo$_DFFE_NP_/QN -> scan_lockup_11_0/D
   bist  fast    hold      -0.7  u_mirror.g_buffer[0].u_buffer.bist_addr_q[6]$_DFFE_PP_/QN -> u_fpacc.g_lane[0].u_partial.bist_addr_q[0]$_DFFE_PP_/SI

Worst boundary paths
--------------------

The ten worst paths into or out of a tile copy at each corner, in the flat view of the first mode.

func, slow:

::

   setup    -10.8  u_tile4/u_drain.g_chain[1].value[0][2]$_DFF_P_/QN -> u_fpacc.stage_value[34]$_DFFE_PP_/D
   setup     -4.1  u_clkrst.u_core_reset.stage[1]$_DFF_PN0_/QN -> u_tile6/clockgate$_1/ENA
   setup      2.1  u_tile0/u_drain.drn_valid$_SDFFE_PP0P_/QN -> clockgate$_461/ENA
   setup      3.6  u_tile0/u_drain.g_chain[2].value[0][0]$_DFF_P_/QN -> u_fpacc.stage_value[64]$_DFFE_PP_/D
   setup      3.7  u_tile0/u_drain.g_chain[0].value[0][17]$_DFF_P_/QN -> u_fpacc.stage_value[17]$_DFFE_PP_/D
   setup      4.1  u_tile0/u_drain.g_chain[0].value[0][21]$_DFF_P_/QN -> u_fpacc.stage_value[21]$_DFFE_PP_/D
   setup      5.9  u_tile0/u_drain.g_chain[1].value[0][28]$_DFF_P_/QN -> u_fpacc.stage_value[60]$_DFFE_PP_/D
   setup      6.1  u_clkrst.u_core_reset.stage[1]$_DFF_PN0_/QN -> u_tile6/u_drain.beat[1]$_SDFFE_PP0P_/D
   setup      9.9  u_tile0/u_drain.g_chain[1].value[0][26]$_DFF_P_/QN -> u_fpacc.stage_value[58]$_DFFE_PP_/D
   setup     10.4  u_tile0/u_drain.g_chain[0].value[0][22]$_DFF_P_/QN -> u_fpacc.stage_value[22]$_DFFE_PP_/D

func, typical:

::

   hold      42.6  u_tile6/u_drain.g_chain[1].value[0][20]$_DFF_P_/QN -> u_fpacc.stage_value[52]$_DFFE_PP_/D
   hold      44.1  u_tile6/u_drain.g_chain[1].value[0][19]$_DFF_P_/QN -> u_fpacc.stage_value[51]$_DFFE_PP_/D
   hold      48.1  u_tile6/u_drain.g_chain[1].value[0][5]$_DFF_P_/QN -> u_fpacc.stage_value[37]$_DFFE_PP_/D
   hold      50.0  u_tile6/u_drain.g_chain[1].value[0][17]$_DFF_P_/QN -> u_fpacc.stage_value[49]$_DFFE_PP_/D
   hold      51.7  u_tile6/u_drain.g_chain[1].value[0][16]$_DFF_P_/QN -> u_fpacc.stage_value[48]$_DFFE_PP_/D
   hold      53.9  u_tile6/u_drain.g_chain[1].value[0][18]$_DFF_P_/QN -> u_fpacc.stage_value[50]$_DFFE_PP_/D
   hold      57.3  u_xbar.g_tile[7].row_word[7]$_DFF_P_/QN -> u_tile7/row_operand[0][7]$_DFF_P_/D
   hold      58.2  u_xbar.g_tile[7].row_word[6]$_DFF_P_/QN -> u_tile7/row_operand[0][6]$_DFF_P_/D
   hold      59.3  u_xbar.g_tile[4].row_word[24]$_DFF_P_/QN -> u_tile4/row_operand[3][0]$_DFF_P_/D
   hold      59.4  u_xbar.g_tile[7].row_word[24]$_DFF_P_/QN -> u_tile7/row_operand[3][0]$_DFF_P_/D

func, fast:

::

   hold      32.4  u_tile6/u_drain.g_chain[1].value[0][20]$_DFF_P_/QN -> u_fpacc.stage_value[52]$_DFFE_PP_/D
   hold      33.7  u_tile6/u_drain.g_chain[1].value[0][19]$_DFF_P_/QN -> u_fpacc.stage_value[51]$_DFFE_PP_/D
   hold      35.0  u_xbar.g_tile[7].row_word[7]$_DFF_P_/QN -> u_tile7/row_operand[0][7]$_DFF_P_/D
   hold      35.6  u_tile6/u_drain.g_chain[1].value[0][17]$_DFF_P_/QN -> u_fpacc.stage_value[49]$_DFFE_PP_/D
   hold      35.6  u_xbar.g_tile[7].row_word[6]$_DFF_P_/QN -> u_tile7/row_operand[0][6]$_DFF_P_/D
   hold      36.3  u_tile6/u_drain.g_chain[1].value[0][16]$_DFF_P_/QN -> u_fpacc.stage_value[48]$_DFFE_PP_/D
   hold      36.8  u_xbar.g_tile[4].row_word[24]$_DFF_P_/QN -> u_tile4/row_operand[3][0]$_DFF_P_/D
   hold      37.3  u_xbar.g_tile[7].row_word[24]$_DFF_P_/QN -> u_tile7/row_operand[3][0]$_DFF_P_/D
   hold      38.0  u_tile6/u_drain.g_chain[1].value[0][5]$_DFF_P_/QN -> u_fpacc.stage_value[37]$_DFFE_PP_/D
   hold      38.2  u_xbar.g_tile[7].row_word[0]$_DFF_P_/QN -> u_tile7/row_operand[0][0]$_DFF_P_/D

.. end: written by scripts/flat_timing.py

Findings
--------

The abstract is a faithful view of the tile. In func and bist mode the
flat slack and the abstract slack of the paths across the tile edge agree
within 1.2 ps, at all three corners and in both directions:

=============================  =========  =============  ===============
Worst slack in func mode       Flat (ps)  Abstract (ps)  Tile alone (ps)
=============================  =========  =============  ===============
Into the tiles, setup at SS    -4.1       -3.6           19.6
Out of the tiles, setup at SS  -10.8      -11.7          23.4
Into the tiles, hold at FF     35.0       34.2           5.2
Out of the tiles, hold at FF   32.4       32.8           22.6
=============================  =========  =============  ===============

In shift mode the abstract is up to 9.7 ps pessimistic on paths out of the
tiles, which keep more than 3.8 ns of slack. The abstract is written from
the tile's func constraints alone.

Paths that stay within a tile have the same slack flat as alone (8.8 ps of
hold at FF, 21.9 ps of setup at SS), so the 5 ps of hold that the tile's
repair keeps in hand for flat timing is not used here. The tile alone
meets its port budgets. The two boundary misses lie in the top's share of
those budgets: the drain chain's value registers to ``u_fpacc.stage_value``
(-10.8 ps) and the core reset synchronizer to a tile clock gate enable
(-4.1 ps).

The worst paths of the design are the top's own, and the abstract shows
them too. In func and bist mode the worst setup is the input port
``op_last`` at SS (-40.6 ps). In shift mode the scan input into the TAP's
``tdo`` flop misses by 1,211.6 ps at SS, and the status handshake into its
synchronizer misses hold by 186.9 ps, because the shift constraints do not
source the crossing exceptions. None of these paths touches a tile. The
0.0 ps of setup at TT and FF ends at a scan lockup latch
(``scan_lockup_11_0``), whose borrowed time the timer reports as zero
slack.

Checks
------

The script fails on a missing file, a SPEF that the timer cannot read, a
driver left without parasitics, and a report line that it cannot parse.
Input ports that drive nothing are excused from the parasitics check and
counted in each report. The first two were shown on the top's global route
during development:

::

   $ make flat-flat-func-slow FLAT_TILE_SPEF=build/syrk_tile/missing.spef ...
   flat timing: missing file build/syrk_tile/missing.spef
   make: *** [Makefile:246: flat-flat-func-slow] Error 1

   $ make flat-flat-func-slow FLAT_TILE_SPEF=/tmp/cut.spef ...
   [ERROR STA-1670] /tmp/cut.spef line 17, syntax error at the end of the file.
   flat timing: a SPEF was not read: STA-1670

The report checks are covered by ``scripts/test_flat_timing.py``.

Open
----

The top's route is not finished, so these figures must be taken again on
the clean route. The abstract was not compared with the top's own stage
reports, only with the same SPEF read through the abstract. The 24 sessions
took about 4 minutes on 4 threads.
