Flat timing
===========

.. begin: written by scripts/flat_timing.py

Figures from ``make flat-timing`` at commit 3a8d28c, on the routed top. Slack is in ps. The flat view times the top with the tile's routed netlist and SPEF in every copy, the abstract view times it with the tile's Liberty view of the same corner, and the tile view times the tile alone with its own constraints (its func mode stands in for bist).

Worst slack
-----------

=====  =======  ==========  ==============  ==========  =========  =============  =========
Mode   Corner   Setup flat  Setup abstract  Setup tile  Hold flat  Hold abstract  Hold tile
=====  =======  ==========  ==============  ==========  =========  =============  =========
func   slow     2.0         4.7             17.5        23.7       23.7           25.9
func   typical  67.2        68.8            59.5        15.0       15.4           15.0
func   fast     99.7        101.9           81.2        8.7        8.7            8.9
shift  slow     3676.8      3680.2          4724.4      23.7       23.7           25.9
shift  typical  4112.1      4114.4          4792.1      15.0       15.4           15.0
shift  fast     4351.1      4354.2          4826.3      8.7        8.7            8.9
bist   slow     2.0         4.7             17.5        23.7       23.7           25.9
bist   typical  67.2        68.8            59.5        15.0       15.4           15.0
bist   fast     99.7        101.9           81.2        8.7        8.7            8.9
=====  =======  ==========  ==============  ==========  =========  =============  =========

Boundary setup
--------------

=====  =======  =========  =============  =========  ========  ============  ========
Mode   Corner   Into flat  Into abstract  Into tile  Out flat  Out abstract  Out tile
=====  =======  =========  =============  =========  ========  ============  ========
func   slow     68.5       69.2           17.9       50.8      49.9          18.1
func   typical  242.7      243.3          71.2       218.2     216.9         59.5
func   fast     334.7      335.4          97.9       313.8     312.7         81.2
shift  slow     3676.8     3680.2         4724.4     4142.8    4129.4        4799.2
shift  typical  4112.1     4114.4         4792.1     4401.6    4396.6        4858.9
shift  fast     4351.1     4354.2         4826.3     4545.4    4543.5        4893.1
bist   slow     68.5       69.2           17.9       50.8      49.9          18.1
bist   typical  242.7      243.3          71.2       218.2     216.9         59.5
bist   fast     334.7      335.4          97.9       313.8     312.7         81.2
=====  =======  =========  =============  =========  ========  ============  ========

Boundary hold
-------------

=====  =======  =========  =============  =========  ========  ============  ========
Mode   Corner   Into flat  Into abstract  Into tile  Out flat  Out abstract  Out tile
=====  =======  =========  =============  =========  ========  ============  ========
func   slow     111.5      110.8          26.8       97.8      98.5          52.7
func   typical  70.7       69.8           15.7       66.9      67.6          36.4
func   fast     46.7       45.8           9.6        47.5      48.2          26.7
shift  slow     159.6      110.8          26.8       200.5     203.7         52.7
shift  typical  103.6      69.8           15.7       131.9     137.4         36.4
shift  fast     66.9       45.8           9.6        90.6      96.4          26.7
bist   slow     111.5      110.8          26.8       97.8      98.5          52.7
bist   typical  70.7       69.8           15.7       66.9      67.6          36.4
bist   fast     46.7       45.8           9.6        47.5      48.2          26.7
=====  =======  =========  =============  =========  ========  ============  ========

Within the tiles
----------------

Paths from a tile register to a register of the same tile, which the abstract does not show.

=====  =======  ==========  ==========  =========  =========
Mode   Corner   Setup flat  Setup tile  Hold flat  Hold tile
=====  =======  ==========  ==========  =========  =========
func   slow     17.5        17.5        25.9       25.9
func   typical  209.6       209.6       15.0       15.0
func   fast     310.6       310.6       8.9        8.9
shift  slow     9303.5      9303.5      25.9       25.9
shift  typical  9495.6      9495.6      15.0       15.0
shift  fast     9596.6      9596.6      8.9        8.9
bist   slow     17.5        17.5        25.9       25.9
bist   typical  209.6       209.6       15.0       15.0
bist   fast     310.6       310.6       8.9        8.9
=====  =======  ==========  ==========  =========  =========

Worst paths of the flat view
----------------------------

::

   func  slow    setup      2.0  op_data[164] -> u_slicer.beat_q[164]$_DFF_P_/D
   func  slow    hold      23.7  u_mbist.bist_expect$_DFF_P_/QN -> u_mbist.element[1]$_DFFE_PP_/SI
   func  typical setup     67.2  op_data[221] -> u_slicer.beat_q[221]$_DFF_P_/D
   func  typical hold      15.0  u_tile5/g_row[3].g_column[3].u_mac.first_product$_DFF_P_/QN -> u_tile5/g_row[3].g_column[3].u_mac.shift_product$_DFF_P_/SI
   func  fast    setup     99.7  op_data[197] -> u_slicer.beat_q[197]$_DFF_P_/D
   func  fast    hold       8.7  u_banks.g_a[1].input_word[27]$_DFF_P_/QN -> u_banks.g_a[0].input_word[31]$_DFF_P_/SI
   shift slow    setup   3676.8  scan_in[59] -> u_tile1/g_lane[4].u_buffer.word_0[28]$_DFF_P_/SI
   shift slow    hold      23.7  u_mbist.bist_expect$_DFF_P_/QN -> u_mbist.element[1]$_DFFE_PP_/SI
   shift typical setup   4112.1  scan_in[59] -> u_tile1/g_lane[4].u_buffer.word_0[28]$_DFF_P_/SI
   shift typical hold      15.0  u_tile5/g_row[3].g_column[3].u_mac.first_product$_DFF_P_/QN -> u_tile5/g_row[3].g_column[3].u_mac.shift_product$_DFF_P_/SI
   shift fast    setup   4351.1  scan_in[59] -> u_tile1/g_lane[4].u_buffer.word_0[28]$_DFF_P_/SI
   shift fast    hold       8.7  u_banks.g_a[1].input_word[27]$_DFF_P_/QN -> u_banks.g_a[0].input_word[31]$_DFF_P_/SI
   bist  slow    setup      2.0  op_data[164] -> u_slicer.beat_q[164]$_DFF_P_/D
   bist  slow    hold      23.7  u_mbist.bist_expect$_DFF_P_/QN -> u_mbist.element[1]$_DFFE_PP_/SI
   bist  typical setup     67.2  op_data[221] -> u_slicer.beat_q[221]$_DFF_P_/D
   bist  typical hold      15.0  u_tile5/g_row[3].g_column[3].u_mac.first_product$_DFF_P_/QN -> u_tile5/g_row[3].g_column[3].u_mac.shift_product$_DFF_P_/SI
   bist  fast    setup     99.7  op_data[197] -> u_slicer.beat_q[197]$_DFF_P_/D
   bist  fast    hold       8.7  u_banks.g_a[1].input_word[27]$_DFF_P_/QN -> u_banks.g_a[0].input_word[31]$_DFF_P_/SI

Worst boundary paths
--------------------

The ten worst paths into or out of a tile copy at each corner, in the flat view of the first mode.

func, slow:

::

   setup     50.8  u_tile4/u_drain.g_chain[0].value[0][3]$_DFF_P_/QN -> u_fpacc.stage_value[3]$_DFFE_PP_/D
   setup     52.1  u_tile0/u_drain.g_chain[2].value[0][25]$_DFF_P_/QN -> u_fpacc.stage_value[89]$_DFFE_PP_/D
   setup     53.2  u_tile0/u_drain.g_chain[2].value[0][7]$_DFF_P_/QN -> u_fpacc.stage_value[71]$_DFFE_PP_/D
   setup     54.6  u_tile0/u_drain.g_chain[1].value[0][17]$_DFF_P_/QN -> u_fpacc.stage_value[49]$_DFFE_PP_/D
   setup     55.4  u_tile0/u_drain.g_chain[2].value[0][23]$_DFF_P_/QN -> u_fpacc.stage_value[87]$_DFFE_PP_/D
   setup     61.7  u_tile0/u_drain.g_chain[2].value[0][17]$_DFF_P_/QN -> u_fpacc.stage_value[81]$_DFFE_PP_/D
   setup     62.6  u_tile0/u_drain.g_chain[2].value[0][9]$_DFF_P_/QN -> u_fpacc.stage_value[73]$_DFFE_PP_/D
   setup     63.0  u_tile4/u_drain.g_chain[1].value[0][29]$_DFF_P_/QN -> u_fpacc.stage_value[61]$_DFFE_PP_/D
   setup     63.6  u_tile4/u_drain.g_chain[0].value[0][7]$_DFF_P_/QN -> u_fpacc.stage_value[7]$_DFFE_PP_/D
   setup     64.9  u_tile0/u_drain.g_chain[2].value[0][21]$_DFF_P_/QN -> u_fpacc.stage_value[85]$_DFFE_PP_/D

func, typical:

::

   hold      66.9  u_tile6/u_drain.g_chain[2].value[0][24]$_DFF_P_/QN -> u_fpacc.stage_value[88]$_DFFE_PP_/D
   hold      68.5  u_tile6/u_drain.g_chain[2].value[0][15]$_DFF_P_/QN -> u_fpacc.stage_value[79]$_DFFE_PP_/D
   hold      69.9  u_tile6/u_drain.g_chain[2].value[0][20]$_DFF_P_/QN -> u_fpacc.stage_value[84]$_DFFE_PP_/D
   hold      70.3  u_tile6/u_drain.g_chain[2].value[0][23]$_DFF_P_/QN -> u_fpacc.stage_value[87]$_DFFE_PP_/D
   hold      70.5  u_tile6/u_drain.g_chain[2].value[0][17]$_DFF_P_/QN -> u_fpacc.stage_value[81]$_DFFE_PP_/D
   hold      70.7  u_xbar.tile_col_lane[11]$_DFFE_PP_/QN -> u_tile3/lane_write[1]$_SDFF_PP0_/D
   hold      71.7  u_xbar.tile_col_lane[11]$_DFFE_PP_/QN -> u_tile3/lane_write[10]$_SDFF_PP0_/D
   hold      71.8  u_tile6/u_drain.g_chain[2].value[0][19]$_DFF_P_/QN -> u_fpacc.stage_value[83]$_DFFE_PP_/D
   hold      72.2  u_xbar.tile_col_lane[17]$_DFFE_PP_/QN -> u_tile5/lane_write[1]$_SDFF_PP0_/D
   hold      72.3  u_tile6/u_drain.g_chain[2].value[0][14]$_DFF_P_/QN -> u_fpacc.stage_value[78]$_DFFE_PP_/D

func, fast:

::

   hold      46.7  u_xbar.tile_col_lane[11]$_DFFE_PP_/QN -> u_tile3/lane_write[1]$_SDFF_PP0_/D
   hold      47.5  u_tile6/u_drain.g_chain[2].value[0][24]$_DFF_P_/QN -> u_fpacc.stage_value[88]$_DFFE_PP_/D
   hold      47.7  u_tile6/u_drain.g_chain[2].value[0][15]$_DFF_P_/QN -> u_fpacc.stage_value[79]$_DFFE_PP_/D
   hold      47.9  u_xbar.tile_col_lane[11]$_DFFE_PP_/QN -> u_tile3/lane_write[10]$_SDFF_PP0_/D
   hold      48.4  u_xbar.tile_col_lane[17]$_DFFE_PP_/QN -> u_tile5/lane_write[1]$_SDFF_PP0_/D
   hold      48.8  u_tile6/u_drain.g_chain[2].value[0][20]$_DFF_P_/QN -> u_fpacc.stage_value[84]$_DFFE_PP_/D
   hold      48.8  u_xbar.g_tile[3].row_word[3]$_DFF_P_/QN -> u_tile3/row_operand[0][3]$_DFF_P_/D
   hold      49.7  u_xbar.tile_col_lane[17]$_DFFE_PP_/QN -> u_tile5/lane_write[10]$_SDFF_PP0_/D
   hold      49.8  u_xbar.tile_col_half[7]$_DFFE_PP_/QN -> u_tile7/lane_write[8]$_SDFF_PP0_/D
   hold      49.8  u_xbar.tile_col_lane[11]$_DFFE_PP_/QN -> u_tile3/lane_write[0]$_SDFF_PP0_/D

.. end: written by scripts/flat_timing.py
