Top placement 2
===============

These runs follow the top's slow-corner setup miss of top_place_1 into the
RTL of the slicer's converters and the FP64 unit. Every run is a clean export
of the named commit (``+wt`` marks the RTL changes under test copied on top),
placed with ``make place-tile place-top THREADS=8``. Timing is at SS with
ideal clocks, 5% OCV and 21 ps of setup uncertainty, read with
``report_checks -path_delay max`` on the placed database and the functional
SDC. Fill is the top's own cells over the rows outside the macros and tiles
(29,082 um2). By this measure top_place_1 fills 68.7%, against the 68.6% in
its record.

The router is deterministic: 2h and 2i, the same RTL from two exports, gave
the same database figures. It is not stable against small RTL changes,
though. A change in one unit moves other units' long wires by tens of ps and
at times by hundreds, so every gain below is read on the changed registers
themselves and against a baseline of the same spine RTL.

Starting point
--------------

At cf7c7cd (the RTL of 2069f74, with the spine of 873530e) the top met setup
at placement (2a, worst +9.9 ps). The first record's slicer path had been
physical: in top_place_1 four buffers of long wire (about 160 ps) sat between
the exponent decode and the trailing-zero count. In 2a the same count met by
only 12.4 ps, because it is a 53-step priority chain behind the exponent
decode:

::

   element_input[59]/QN  67.7   OR4 OR5 BUF INV BUF(25)  218.2
   OR2 OA331 x3 OAI21 AO331 x4 AO32 OAI21 AO32 OA33 AO21  640.8
   slack (MET)                                              12.4

Fixes
-----

Each fix keeps the unit's latency and passed the slicer or FP64 unit bench
and the top bench (workload, small, special, backtoback).

=============================================  =====================================  ==========  ==========  =======
Change                                         Registers                              Before      After       Runs
=============================================  =====================================  ==========  ==========  =======
Converter trailing-zero count as a tree        ``trailing_decode``                    +12.4 ps    +110.6 ps   2a, 2b
Panel pick registered per exponent-table port  ``scale_exponent``                     +7.6 ps     +32.3 ps    2c, 2d
Adder exponent adjusted in the shift stage     ``u_add.coarse_*``                     -4.4 ps     +48.0 ps    2c, 2e
Exponent table read by one-hot selects         ``u_exp_table.read_*``                 -51.9 ps    +75.2 ps    2g, 2h
57-bit add as a Sklansky prefix tree           ``u_add.add_*``                        -11.5 ps    +70.8 ps    2i, 2k
Drained tile picked by a one-hot select        ``stage_value``                        -29.4 ps    +45.7 ps    2k, 2l
=============================================  =====================================  ==========  ==========  =======

The tree count covers the fraction alone, with a one standing in for the
hidden bit, and a SAT proof of the old against the new count over every
64-bit element passed (it failed, as it must, with the zero case set to 53).
The prefix adder was proved equal to the plain add in the same way (the proof
failed with the carry-in dropped). A first try that summed both panels and
picked after the add (2b) gained nothing, because synthesis moved the pick
back in front of the adder. A carry-select split of the 57-bit add (2j) made
it worse (-33.8 ps), because synthesis built each 29-bit half as a ripple of
about 25 MAJ cells. Neither is kept. The one-hot drain select was read
across a spine change (2k is on 5da6185, 2l on 4e7a15a), so its gain is less
certain than the others.

Results
-------

==========  ===========  ===========  ==========  =================================================
Run         Commit       Worst setup  TNS         Worst path
==========  ===========  ===========  ==========  =================================================
2a          cf7c7cd      +9.9 ps      0           ``u_fpacc`` adder ``order_large``
2e          aeeeb41+wt   +1.6 ps      0           ``op_ready`` from the core reset synchronizer
2f          4225643      -51.5 ps     -154 ps     ``u_fpacc.u_exp_table.read_exponent``
2h          e22f060+wt   -89.2 ps     -169 ps     ``u_xbar.g_tile[1].row_word``
2l          4e7a15a+wt   -97.0 ps     -1,531 ps   ``u_xbar.g_tile[2].row_word``
2m          52757ab      -97.0 ps     -1,531 ps   ``u_xbar.g_tile[2].row_word``
==========  ===========  ===========  ==========  =================================================

The best run, 2e, met setup with the converter, panel-pick and adder-exponent
changes, which are the RTL of commits aeeeb41, fdb2758 and 4225643 for these
units. The latest run, 2m, is a clean export of 52757ab with every change
above on the spine of 4e7a15a. It repeats 2l exactly and misses by 97.0 ps,
far beyond the placement target of -36 ps. Of its 39 failing ends, 23 are
crossbar ``row_word`` registers and 8 are exponent-table reads.

Remaining misses
----------------

The crossbar's row path is the worst in 2h and 2l. Each one-hot
``row_select`` bit of a tile drives the 64 AND gates of that tile's word
through a chain of six buffers (about 195 ps), and the AND-OR result then
crosses from the transposed banks to the tile's ``row_word`` register near
the tile pins through four to eight buffers (290 to 420 ps).

The exponent table misses whenever its 1,536 entry flops are spread into the
channels between the north tiles. In 2l they cover 186 um by 157 um, and
the read path is almost all wire buffers. The one-hot selects removed the
decoder, but not this spread. A try that read the rows through one row-group
select shared by the three lanes (2n, on 0c0a870) cut the row side's AND-OR
terms by two thirds, but the entries stayed spread (164 um by 173 um) and the
column reads missed by 101.6 ps, so it was dropped. The table needs either a
placement region beside the FP64 lanes or fewer entries read per cycle.

``op_ready`` (-31.8 ps in 2c, -51.8 ps in 2g) runs from the core reset
synchronizer near the control pins at the south middle across to the west
edge, and the output delay leaves 229 ps inside. This path launches only
when the reset is released, and the slicer asserts that ``ready_q`` is then
still low. The assertion has not been turned into a constraint.

``u_fpacc.stage_last`` (-73.5 ps in 2m) starts at the tile's ``drn_valid``
output (129 ps into the cycle at ``u_tile0``), which is ORed over the eight
tiles into the pass control and crosses the die through about twelve buffers.
A registered valid needs a change of the drain handshake.

The bank input path (2d, -565.4 ps, and 2k, -123.9 ps) runs from
``u_banks.load_data`` through up to ten buffers of wire along the spine.

Hold at FF, the clock tree, routing and the shift and BIST modes were not
run. Only the top bench runs named above and the unit benches were simulated.
The gate-level netlists were not checked for equivalence.
