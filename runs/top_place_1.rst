Top placement 1
===============

This is the first placement of the top, from a clean export with the first
committed ``syrk_top`` (commit 8b0b02e), then again after the reset bound
below was changed. The tile was placed first (tile_place_2) and enters as its
abstract and slow timing view. Timing is at SS with ideal clocks.

The die is 329.184 um by 345.6 um, derived from the tile outline with 10 um
channels. ``make check-floorplan`` passed every floorplan item: tiles in two
rows of four (north R0, south MX), channels of 10 um between the tiles and
between the tiles and the bank rows, 24 banks in face-to-face pairs (MY and
R0), the five register files in the strip, every pin on its edge, signals up
to M7 and the supply up to M9. It failed the scan item:

::

   FAIL  23132 scan flops in 20 chains, 1157 a chain <= 600

``signoff run --early`` gave SIGNOFF PARTIAL with placement, sdc,
constrained and exceptions passed in all three modes.

=================  ===============  ===============
Figure             top_place_1a     top_place_1
=================  ===============  ===============
Synthesized cells  88,837           88,837
Placed cells       150,378          151,066
Row fill           68.6%            68.6%
Worst setup        -224.8 ps        -170.8 ps
Total negative     -14,285 ps       -13,580 ps
Worst hold         18.5 ps          18.2 ps
=================  ===============  ===============

Placed cells include 15,420 taps and about 5,600 repair buffers. The rows
outside the macros and tiles hold 29,082 um2, and the top's own cells fill
68.6% of them.

In the first run the raw reset ports were bounded by one core period. Their
assertion also runs through the clear arcs of the reset synchronizers into
``op_ready``, the tiles' ``rst_n`` and the synchronous resets, and those paths
missed (``op_ready`` -81.2 ps, ``u_mirror.fill_tag[19]`` -52.7 ps,
``u_tile3/rst_n`` -20.4 ps). The bound is now two core periods (commit
6909e8f), which delays reset entry by at most two edges. All three then met,
with ``op_ready`` at +125.5 ps. Both runs used the RTL of commit 8b0b02e.

The worst register paths, which the unit owners must shorten:

===  =====================================================  ==================================================================
Run  Start                                                  End
===  =====================================================  ==================================================================
1a   (not kept)                                             ``u_fpacc.u_exp_table.read_exponent[97]`` (-224.8 ps)
1    ``u_slicer.g_convert[0].u_convert.element_input[52]``  ``u_slicer.g_convert[0].u_convert.trailing_decode[0]`` (-170.8 ps)
1    ``u_xbar.lane_bank_pipe[65]``                          ``u_xbar.g_tile[0].col_word[28]`` (-168.7 ps)
1    ``u_xbar.row_bank_pipe[67]``                           ``u_xbar.g_tile[0].row_word[55]`` (-161.2 ps)
===  =====================================================  ==================================================================

The miss is far beyond the placement target of -36 ps, so the top is not
closed at placement. Hold at FF, the clock tree, routing and the shift and
BIST modes' slack were not run.
