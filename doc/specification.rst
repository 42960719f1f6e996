==========================
Surcova-SYRK Specification
==========================

Surcova-SYRK computes the symmetric rank-k update C = A·Aᵀ in IEEE binary64 for one panel A of N rows and K columns. N is a multiple of 8 from 8 to 64 and K a multiple of 8 from 8 to 48. The engine is built in ASAP7 and runs at 1.4 GHz. You send the panel row by row on the operand stream, four elements a beat, and you receive all N² results on the result stream in an order fixed by the job table.

Every element is cut into seven signed 8-bit slices under the exponent of its row. Eight tiles of 8 × C int8 multiply-accumulate units form the slice products, and an FP64 unit weights and adds the integer partial sums in a fixed order, so every result is reproducible bit for bit. Each block of C above the diagonal is computed once and sent twice, the second time transposed.

The design has two levels. The tile ``syrk_tile`` is hardened once and placed eight times (``u_tile0`` to ``u_tile7``). The top ``syrk_top`` holds the 29 SRAM macros and all shared logic. C, the number of lanes (columns) in a tile, is a parameter of both levels with the values 3, 4 and 6. Both levels must be built with the same C, because the top places its tiles without a parameter override.

.. note::

   C is set after trial synthesis. This specification uses C = 6, as planned, wherever a figure depends on it. The job tables for C = 3 and C = 4 are generated and checked as well, so the choice changes no rule here.

Floorplan and clocking
======================

The top is a near-square die of about 384 µm on each side (see `Sizes and margins`_), so its longer side is at most 1.05 times its shorter. A spine runs from west to east through the middle. Four tiles are placed north of it and four south, in mirrored pairs of one tile abstract, with channels of at most 12 µm between tiles and between the tiles and the spine. A tile is W wide along the spine and 1.4 W high, and all its ports are on the edge that faces the spine.

The tile rows span 322 µm, and the spine's height is set by the west-east buses that it carries, so the die reaches a square only by being wider than the tile rows. The spine therefore runs past the tile rows at both ends, and each end holds the logic of the stream on its edge. From west to east the spine contains:

* the west end, 20 µm wide: the operand input registers next to the ``op_*`` pins and the slicer with its delay line,
* the two rows of twelve operand banks, A copy on the north side and transposed copy (T copy) on the south side, starting at the west edge of the tile rows, with a strip of standard cells between them for the crossbar, the bank sequencers, the scheduler and repair,
* the east end, 42 µm wide, together with the 49.6 µm of spine east of the last bank pair: the FP64 lanes with their three partial memories, the mirror writer with its two buffers and the result registers next to the ``res_*`` pins.

The banks keep the orientation of the kit (R0, or MY for the mirrored one) because all their pins are on one vertical edge. They stand in face-to-face pairs that share a pin channel of about 10 µm, which holds their address, data and output registers and the hold buffers on their inputs. The five register files stand in face-to-face pairs too, stacked north to south at the centre of the east end with 4 µm between rows. The scheduler, registers, AHB slave, TAP and BIST controller are placed south of the spine centre, and the AHB and test pins on the south edge reach them through the middle channel between the south tiles.

=====  ========================================================  =====
Edge   Pins                                                      Count
=====  ========================================================  =====
West   ``op_valid``, ``op_ready``, ``op_last``, ``op_data``        259
East   ``res_valid``, ``res_ready``, ``res_last``, ``res_data``    259
South  clocks, resets, AHB, TAP, ``test_mode``, ``scan_en``        94
South  ``scan_in``, ``scan_out``                                   280
=====  ========================================================  =====

The operand and result pins are spread on M4 over the spine's height. The 94 control pins alternate between M5 and M3 in the 11.8 µm middle channel between the south tiles. All scan pins are on the south edge. Those of tiles 0, 1, 4 and 5 are placed below the west end and in the channel between tiles 4 and 5, and those of the other tiles and of the top's own chains in the channel between tiles 6 and 7 and below the east end.

The tiles route signals on M1 to M6 and bring their supply out on M6. The top routes signals on M1 to M7. M7 carries straps over the whole die, tiles included, and M8 and M9 carry only power. Bumps at a 50 µm pitch, alternating VDD and VSS, cover the die and land on M9.

=======  ======  =========================  ===========================================
Clock    Port    Period                     Domain
=======  ======  =========================  ===========================================
Core     clk     714 ps (1.4 GHz)           everything except the AHB slave and the TAP
Fabric   hclk    1,428 ps, asynchronous     AHB-Lite slave and its register copies
Test     tck     20 ns, asynchronous        TAP controller and its data registers
=======  ======  =========================  ===========================================

Each tile clock is a gated copy of ``clk`` (see `Power`_). Clocks, resets and the crossings between the three domains are specified in `Clocks, resets and modes`_.

Arithmetic
==========

The arithmetic is bit exact. The reference model (``model/syrk_model.py``) implements every step below, and the RTL must give the same bits.

Slicing
-------

The row exponent E_i is the largest biased exponent field in row i, where a field of 0 counts as 1. The row flag F_i is set when any element of row i has the exponent field 2047 (infinity or NaN).

Each element is converted to a signed integer. With e = max(field, 1) and the 53-bit significand m (the hidden bit is 0 for a field of 0), the converter computes

    x = sign · RNE(m · 2^(e + 1 − E_i))

that is, a left shift by one bit when e = E_i, otherwise a right shift by E_i − e − 1 bits with round to nearest even on the dropped bits. The result satisfies \|x\| < 2^54, so the largest elements of a row are exact and x = a · 2^(1076 − E_i) up to the rounding. An element with the field 2047 converts to 0.

Balanced digits
---------------

x is written as seven balanced base-256 digits σ_0 … σ_6 in [−128, 127], σ_0 the most significant. For s = 6 down to 0, σ_s is the low byte of x read as a signed int8, and x is replaced by (x − σ_s) / 256. After seven steps x is 0. The same slices feed both operand sides of the array.

Slice pairs and merged diagonals
--------------------------------

For a result element C_ij the slice pair (s, t) forms the products σ_s(A_ik) · σ_t(A_jk). The row side uses slice s from the T copy and the column side slice t from the A copy. All pairs on one diagonal d = s + t (0 to 12) carry the same weight, so they share one int32 accumulator. Within a diagonal the pairs run in order of s ascending, from max(0, d − 6) to min(6, d).

Two neighbouring diagonals form one segment. The accumulator takes all products of diagonal d, starting from the first product. At the first product of diagonal d + 1 it computes acc = (acc << 8) + product, and then adds the rest. The segment {12} has one diagonal. A diagonal holds at most 7 pairs and K ≤ 48, so a diagonal sum is below 7 · 48 · 2^14 < 2^22.4 and the shifted sum stays below 2^31. The model asserts that no intermediate value leaves the int32 range.

Segments run in this order:

=====  ========  =====  =======  ===========
sigma  Segment   Pairs  d_last   Weight w
=====  ========  =====  =======  ===========
0      {6, 7}    13     7        2^40
1      {4, 5}    11     5        2^56
2      {8, 9}    9      9        2^24
3      {2, 3}    7      3        2^72
4      {10, 11}  5      11       2^8
5      {0, 1}    3      1        2^88
6      {12}      1      12       2^0
=====  ========  =====  =======  ===========

The weight is w_sigma = 2^(8 · (12 − d_last)). A job therefore produces seven int32 partials P_0 … P_6 for each element, from 49 pairs in total. The order starts with {6, 7} because that segment is the longest (13 K cycles), which gives the mirror writer time to read out the previous job (see `FP64 unit and mirror`_).

Weights and final scaling
-------------------------

The FP64 unit accumulates

    S_0 = P_0 · w_0,    S_sigma = RNE(S_(sigma−1) + P_sigma · w_sigma) for sigma = 1 … 6.

Every addend is exact, because P_sigma fits in 32 bits and w_sigma is a power of two. The weights lie between 2^0 and 2^88, so no intermediate sum can overflow. The final result is

    R = scalbn(S_6, E_i + E_j − 2152)

with IEEE round to nearest even. Only a subnormal result rounds, and an overflow gives infinity with the sign of S_6. Applying the row exponents once, at the end, is what keeps a row near the largest exponent from producing NaN out of opposite infinities.

Rounding and special values
---------------------------

* If F_i or F_j is set, R is the default quiet NaN 0x7FF8000000000000, and the sticky bit STATUS.NAN_SEEN is set.
* An all-zero row gives +0 results. A partial of 0 converts to +0, and x + (−x) gives +0.
* A negative result that underflows to zero in the final scaling is −0, as IEEE requires.
* Input −0 converts to 0, so it behaves as +0.

The model compares its results with exact integer arithmetic. With the default run (``python3 model/syrk_model.py``) the largest error on random panels was 7.3 · 10⁻¹⁷ of K · 2^(E_i+E_j−2046), and a panel of integers was exact.

Job table
=========

The scheduler works on row groups of eight rows, with n = N/8 groups. Each unordered pair of groups {I, J} is computed once, either as A_I · A_Jᵀ (oriented to I) or as its transpose (oriented to J). Row group I has a column list made of its own 8 columns (8I to 8I + 7), followed by the 8 columns of every group oriented to it, in ascending group order. The list is cut into jobs of C consecutive columns. The last job of a group can have idle lanes, whose valid bit is 0 and whose products are not counted.

A job is one row group, C columns, all 49 slice pairs and K issued cycles for each pair. Eight consecutive jobs in table order form a round, and the last round can be short. Job x belongs to round x div 8.

Each lane c of job x has a read slot slot(x, c) in 0 to 7, distinct within the job. Within one round, two lanes with the same slot and different columns j and j' must have different A-copy row banks, bA(j) ≠ bA(j'). Lanes that read the same column in the same slot share one read.

The generator
-------------

``model/gen_jobs.py`` writes the table into ``rtl/syrk_jobs_pkg.sv`` and checks it before writing. For every N it works as follows:

#. It lists the number of pairs each group can take (the score sequences of a tournament on n groups) and picks the one with the fewest jobs, then the fewest jobs with idle lanes, then the most even split.
#. It orients the pairs to match that sequence with an augmenting-path matching.
#. It builds the column lists and cuts them into jobs.
#. It colours the lanes of each round with the eight slots by a backtracking search, where lanes of one job and lanes on one bank with different columns must differ.
#. It checks that every pair is computed exactly once, that the lists start with the own columns, and that no slot has a bank conflict.

The package is plain SystemVerilog. ``job_count(lanes, ng)`` and ``job_entry(lanes, ng, index)`` are case statements, which synthesis turns into a ROM once ``lanes`` is the constant C. Regenerate it whenever the generator changes. A model test fails when the committed package differs from the generator output.

Job counts
----------

Produced by ``python3 model/gen_jobs.py``. Lane use is the share of lanes that are valid over whole rounds of eight jobs.

===  =================  =================  =================
N    C = 3              C = 4              C = 6
     jobs, rounds, use  jobs, rounds, use  jobs, rounds, use
===  =================  =================  =================
8    3, 1, 33%          2, 1, 25%          2, 1, 17%
16   9, 2, 50%          6, 1, 75%          5, 1, 50%
24   17, 3, 67%         12, 2, 75%         9, 2, 50%
32   27, 4, 83%         20, 3, 83%         14, 2, 83%
40   40, 5, 100%        30, 4, 94%         20, 3, 83%
48   56, 7, 100%        42, 6, 88%         28, 4, 88%
56   75, 10, 93%        56, 7, 100%        38, 5, 93%
64   96, 12, 100%       72, 9, 100%        48, 6, 100%
===  =================  =================  =================

At N = 64 and C = 6 four groups take five other groups and four take two, which gives 48 jobs with no idle lane. C = 5 cannot give whole jobs at N = 64: no split of the 28 pairs makes every column list a multiple of 5. The best C = 5 table has 58 jobs in eight rounds, with 90% of the lanes busy, which keeps throughput below the 85% target. C = 5 is therefore not a permitted value.

Operand stream and loading
==========================

Beat b of a panel carries A[i][4q' … 4q' + 3] with i = b div (K/4) and q' = b mod (K/4). Element q (0 to 3) is ``op_data[64q+63:64q]``. A panel has N · K/4 beats, and the count from N and K always governs. ``op_last`` must be 1 on exactly the last beat, and a mismatch sets the sticky STATUS.FRAME_ERR. N, K and TILE_EN are captured at the first accepted beat of a panel and travel with it to its ``res_last``.

The slicer registers the inputs at the west edge and holds each row in a 12-beat delay line while it finds E_i and F_i. Four converters then turn four elements a cycle into slices. Eight elements of one row (one k group) complete every second cycle, and the slicer writes their seven slice words into the A copy at once.

When the eight rows of a row group are in the A copy, the transposer reads eight A-copy words (one slice and k group, eight rows) in one cycle, transposes the 8 × 8 bytes and writes eight T-copy words, while the next group loads. The slicer writes at most every second cycle, so the transposer has at least half of the cycles and needs 7 · K/8 of them for a group. Slicer writes and transposer reads never use the A copy in the same cycle.

Bank maps
=========

Both maps are implemented once in the RTL package ``syrk_pkg`` and once in the model.

A-copy word (i, s, kg) holds σ_s(A[i][8kg + r]) in byte r (bits 8r + 7 to 8r), r = 0 to 7:

    p = 7 · kg + s,   bank = (bA(i) + p) mod 12,   address = 4 · i + (p div 12)

with bA(i) = i mod 12 for i < 60 and bA(60), bA(61), bA(62), bA(63) = 0, 6, 1, 7. The four exceptions keep every bank at 224 words or fewer at N = 64, K = 48. With i mod 12 for every row, four banks would hold 231 words.

T-copy word (I, s, k) holds σ_s(A[8I + r][k]) in byte r:

    q = s · K + k,   bank = (I + q) mod 12,   address = 28 · I + (q div 12)

For every N, K and C, ``python3 model/syrk_model.py`` checks that:

* each map is one-to-one and every bank of each copy holds at most 224 words (a full panel has 2,688 words a copy, exactly 224 a bank),
* the seven words of one slicer write land in seven different banks,
* the eight reads and the eight writes of one transposer cycle land in eight different banks,
* the row reads of all groups at one (s, k) land in different banks,
* the column reads of every slot of every round and sub-round (8, 2 and 1 enabled tiles) land in different banks.

A bank is therefore never asked for two words in one cycle. An assertion in ``syrk_banks`` checks the same at run time.

Schedule and pipeline
=====================

Rounds and sub-rounds
---------------------

A round is run in sub-rounds. Each sub-round takes the next E jobs of the round, where E is the number of enabled tiles, and gives them to the enabled tiles in ascending tile order. With all eight tiles enabled a sub-round is a round. The order of jobs, and so of results, is the table order whatever TILE_EN holds. All active tiles run the same segment order in lockstep, so tiles on one row group share a T-copy read and a stall stops every tile.

A job runs the seven segments in order, and each pair is issued for K cycles, k = 0 to K − 1. A job lasts 49 · K issued cycles.

Issue windows and slots
-----------------------

Only issued cycles count. A stall issues nothing, and a bubble with valid 0 travels down the pipeline. A window g is eight consecutive issued cycles with k mod 8 = 0 to 7, that is one k group of one pair. g counts on across pairs, jobs and sub-rounds, and the lane-buffer half in use is g mod 2.

In window cycle w of window g, every active lane whose slot is w reads the A-copy word for window g + 1 (its column j, that window's t and kg) into lane-buffer half (g + 1) mod 2. In the last window of a sub-round these reads are made for the lanes of the next sub-round, with their own slots. The first sub-round of a panel has one prologue window of eight issued cycles without products. Every issued cycle reads T-copy word (I, s, k) once for each distinct row group I among the active tiles.

Pipeline
--------

Counted in ``clk`` edges from the issue cycle:

====  ====================================================================  ====================================
Edge  Data                                                                  Tile control
====  ====================================================================  ====================================
1     bank address and control
2     SRAM access edge
3     bank output register
4     crossbar select register, in the strip between the bank rows          crossbar control register
5     crossbar register, which drives ``row_data`` and ``col_data``         tile control register
6     operand register (row port), lane buffer (column port)
7     product register
8     accumulate
9     drain copy
====  ====================================================================  ====================================

A bank read reaches the product register on the sixth edge counted from the SRAM access edge (edges 2 to 7), on both ports and without contention, as the requirements fix. The crossbar takes two edges for the words, because one core cycle does not cover the select and the wire from the farthest bank to the farthest tile. The tile control leaves the crossbar one edge ahead of the words, so the tile can register its control and still capture the words straight into its operand register and lane buffers. Every clock-gate enable in the tile then comes from a flop. The accumulate stage, an int32 add with the 8-bit shift multiplexer, completes in one cycle.

No single assertion spans the six edges. They are checked in two parts that meet at the tile ports:

* In ``syrk_xbar``, a trace of every issue cycle checks that the tile control is at the ports after edge 4 with the fields of its issue cycle, and that the words at the ports after edge 5 are those that the bank output registers of the issued banks held after edge 3.
* In ``syrk_tile``, assertions check that the product register holds the product of a row word two edges after that word was at ``row_data``, and of a lane word written one issue cycle before its use.

The bank output register is loaded on the edge after the SRAM access, so edge 3 in the first check is the SRAM access plus one, and edge 7 in the second is edge 5 plus two.

Lane-buffer timing
------------------

A lane word whose write was issued in one cycle is first used by a product issued in a later cycle. The word reaches its buffer half on edge 6 of its own issue cycle, and a product reads the lane buffer when its operand register is loaded on edge 6 of its issue cycle, which is the value before that edge. Because the scheduler makes every read for window g + 1 in an issued cycle of window g, each word is in place before the first product of window g + 1, even when its slot is the last cycle of window g. A half is written in window g only after its last use in window g − 1 was issued. This holds in the prologue window, where the reads for window 0 are made without products, and at a sub-round change, where the last window of a sub-round reads for the next sub-round and the bubble cycle of the change issues nothing.

Stall rule
----------

A cycle with ``ctl_copy`` = 1 (the last cycle of a segment) is issued only when no earlier segment copy is still waiting to be drained. The scheduler counts copies pushed minus drains completed, as reported by the FP unit. The scheduler also issues nothing in the cycle after the last issued cycle of a sub-round, in which it moves to the next sub-round's jobs.

A panel's compute ends after the last issued cycle of its last sub-round plus the read pipeline. The banks are then free and the next panel may start loading (``op_ready`` goes high). The drains, scaling and output of the last sub-round overlap the next load.

Tile
====

The tile multiplies the eight rows of one row group by C columns. In each cycle it takes one T-copy word on ``row_data`` (eight rows at one k and one slice), used by every lane, and at most one A-copy word on ``col_data`` with a lane number, which loads half of that lane's 2 × 64-bit buffer. A lane word for window g + 1 is written during window g into the half not in use. Every control port leads its data by one edge: ``ctl_*`` describe the ``row_data`` of the next cycle, and ``col_valid``, ``col_lane`` and ``col_half`` describe the ``col_data`` of the next cycle.

Inside the tile the control is registered first (``valid_q``, ``kbyte_q``, ``half_q``, ``first_q``, ``shift_q``, ``copy_q``, and a one-hot write enable for each lane and half). The operand register is the input register of the row port and takes a[r] = row byte r from ``row_data``, clock-gated by ``valid_q``. The lane buffer is the input register of the column port and takes ``col_data`` behind a gate whose enable is the registered one-hot. The operand register takes b[c] = byte ``kbyte_q`` of half ``half_q`` of lane c. Then follow the product register (8 × 8 signed radix-4 Booth with compression), the accumulator and the drain copy. From a product's control at the port, the stages are the control register, the operand register and the product register. The drain copy takes all accumulators one cycle after the last accumulate of a segment, and the array goes on with the next segment while the drain moves out.

The drain has three chains. Chain l holds the values e = l, l + 3, l + 6 and so on, where e = r · C + c, and every accepted beat shifts each chain by one. A drain pass is ceil(8C/3) beats, 16 at C = 6. The tile has one set of drain registers. With one set the tiles wait up to 80 cycles a job at K = 48, for the drain of {0, 1} during the short segment {12}. A second set would remove these 480 stall cycles of a full panel (about 3% of its period) but costs 1,536 flops a tile, a quarter of the tile flops, so it is not built.

Assertions in the tile RTL check that the product register follows its control at the port by three edges and its row word by two, that a lane word written one issue cycle before its use reaches the product, and that the accumulate completes in one cycle. The tile has 12 scan chains and gates its register banks through ``syrk_clock_gate``. The ports are listed in the Surcova-SYRK Interface, section Tile ports.

FP64 unit and mirror
====================

At each segment copy the scheduler pushes a descriptor to the FP unit: sigma, the panel id, ng, the active tiles, the job index of each tile and whether this is the last sub-round of the panel. The FP unit drains the active tiles in ascending tile order, ceil(8C/3) beats each. Its three lanes each convert one int32 exactly, weight it by w_sigma, read the stored partial (sigma > 0), add with RNE and write back. At sigma = 6 it also applies the final scaling and the NaN rule, using the row exponent table of the descriptor's panel, and writes the final result back. It reports each finished pass to the scheduler (``seg_drained``).

Value e (0 to 8C − 1) of tile T is kept in partial memory e mod 3 at address 16T + (e div 3). An update of an address never starts before the previous update of that address has been written. The row exponents and flags are kept in two 64-entry tables, one for each panel selected by the panel id bit, so a new panel can load while the last round of the previous one is still being scaled.

After a sigma = 6 pass the FP unit hands the descriptor to the mirror. It does not start the next sigma = 0 pass while the mirror still has final results unread, so a long stall of the result stream stops the tiles and loses nothing. The mirror reads the partial memories three values a cycle through a read port of the FP unit and packs them four a beat. For each active tile, in ascending tile order (which is table order), it sends:

#. the sub-block by rows, r = 0 to 7, valid lanes c ascending, C[8I + r][j_c],
#. for each valid lane c whose column lies outside group I (j_c div 8 ≠ I), in lane order, the eight values C[j_c][8I + r] for r = 0 to 7, two beats a lane.

The transposed columns pass through the two ``fakeregfile_64x64`` buffers, used alternately by sub-block. ``res_last`` is set on the last beat of the panel. The exact position of every result is given in the Surcova-SYRK Interface, section Result stream order.

Registers
=========

The AHB-Lite slave on ``hclk`` holds eight 32-bit registers in release 1.0 (engine version 0x01) and nine in version 0x02, which ECO 1 (panel interrupt coalescing) makes. The full map is in the Surcova-SYRK Interface, section Registers.

======  ===========  ======================================================
Offset  Name         Use
======  ===========  ======================================================
0x00    ID           identifies the engine and gives C
0x04    SIZE         N and K of the next panel
0x08    TILE_EN      enabled tiles for the next panel
0x0C    STATUS       busy, sticky errors, configuration and BIST state
0x10    IRQ_ENABLE   interrupt enables
0x14    IRQ_STATUS   interrupt causes, write 1 to clear
0x18    PANELS       count of panels whose ``res_last`` has been sent
0x1C    BIST_RESULT  fail bit for each macro
0x20    PANEL_IRQ    panels for each panel-done interrupt, version 0x02 only
======  ===========  ======================================================

Panel count of version 0x02
---------------------------

Version 0x02 sets IRQ_STATUS bit 0 once for every PANEL_IRQ panels. The rules that you see at the registers are in the Surcova-SYRK Interface, section Panel interrupt coalescing. Release 1.0's RTL and scripts stay as they are. ``make eco-src`` copies ``rtl/``, ``tb/`` and ``sim/`` to ``build/eco/src`` and applies ``eco/panel_irq/rtl.patch`` and then the bench patch ``eco/panel_irq/tb.patch``, and ``designs/syrk_top_eco.json`` names those copies.

The count is kept in the AHB slave on ``hclk``, beside IRQ_STATUS and PANEL_IRQ. A panel end, a PANEL_IRQ write and an IRQ_STATUS write are then ordered by one clock, and each meeting of them has one outcome. The core domain keeps counting panels in PANELS as in release 1.0, and no new signal crosses between the clocks.

Each status transfer carries the core's PANELS value. The slave keeps the value of the last transfer that it counted as a reference, and adds PANELS minus the reference (modulo 2¹⁶) to the count in the cycle after a transfer arrives. It does not use the panel event bit of the transfer for this, because that bit can arrive one transfer before the PANELS value that includes the same panel. The snapshot takes the event of its own cycle but the count of the cycle before. The event bit has no reader in version 0x02, so the patch takes it out of the status bundle.

The reference follows the resets of both domains:

* While the slave sees the core in reset (the core reset synchronized into ``hclk``), the reference is 0, because the core clears PANELS. The count and PANEL_IRQ are kept.
* A fabric reset alone leaves PANELS counting in the core at a value that the slave no longer holds. The reference is marked unknown, and the first status transfer after the reset only sets it and counts nothing. The panels that end before that transfer's snapshot is taken, a few ``clk`` cycles after ``hresetn`` rises, are therefore left out of the new count.

The count path runs between ``hclk`` flops in one 1,428 ps cycle: a 16-bit subtraction (PANELS minus the reference), a 17-bit addition to the count and a 17-bit compare against PANEL_IRQ. Bit 0 of IRQ_STATUS is therefore set on the same edge as the other status events of that transfer. A PANEL_IRQ write takes effect after the panel ends of its own cycle have been counted against the old value. The write data is kept out of the compare, because the AHB inputs arrive 40% into the cycle, and reaches the count only through its restart.

The patch adds 50 flops on ``hclk``: PANEL_IRQ (16), the count (16), the reference (16), its known flag and a fourth bit of the data-phase register index. It removes the three flops of the panel event bit (held events and snapshot on ``clk``, status copy on ``hclk``). Every new flop is reset by the fabric reset, and the reference and its flag also by the core reset seen on ``hclk``.

Clocks, resets and modes
========================

Resets
------

Each of the three clocks has its own active-low reset: ``rst_n`` for ``clk``, ``hresetn`` for ``hclk`` and ``trst_n`` for ``tck``. Each is asserted asynchronously into a two-flop reset synchronizer (``syrk_reset_sync``) in its own domain and released synchronously. Every other flop uses the synchronized reset as a synchronous reset, because ASAP7 scan flops have no reset pin. In ``test_mode`` the synchronizers are bypassed and the reset pin drives the synchronized net.

The clock gates of the tiles and register banks are enabled while the core reset is asserted. You must keep all three clocks running during any reset, because a flop behind a stopped or gated clock does not see a synchronous reset.

Crossings
---------

Configuration crosses from ``hclk`` to ``clk`` as one bundle {NG, KG, TILE_EN} with a toggle handshake, so the core takes either all old or all new values. Status crosses from ``clk`` to ``hclk`` the same way, as events and values. A TAP request to start the BIST crosses from ``tck`` to ``clk`` as a request level that rises on the ``tck`` edge entering Update-DR and is synchronized into ``clk``, where the BIST engine starts on its rising edge. BIST running and done cross back into ``tck`` through a two-stage synchronizer, and the TAP reports them as one state. A synchronized pair that differs from the pair of the edge before is held back for an edge, because the two change on one ``clk`` edge. The TAP copies the 29 fail bits on the first ``tck`` edge at which it sees done, and it reports done, with the copy, only once done has been seen again in a sample taken after the copy. A core reset clears done and the fail bits on one ``clk`` edge, so BIST_STATUS then shows either the run before the reset or idle, never done without that run's fail bits. A core-in-reset flag is synchronized into ``hclk``, and while it is set every AHB access except one to ID is answered with an ERROR response.

A reset of one domain must not clear the live handshake flops of another domain asynchronously, because that could invent or repeat a request. Each domain therefore receives the resets of the other domains through its own ``syrk_reset_sync`` (two stages, asserted at once and released on the second edge of the receiving clock) and handles its own end of every handshake synchronously, by two rules:

* The sending end clears its toggle when it sees the receiving domain in reset, and holds the toggle through its own reset.
* The receiving end follows the synchronized toggle in every cycle, and acts on a change only while neither domain is in reset. A change seen during a reset is absorbed. The BIST start is the one exception: it is a request level, not a toggle, and a rising request seen during ``trst_n`` still starts the run, because it was sent before the test reset.

Toggle synchronizers have four stages, two more than the reset synchronizers. A receiving end therefore always sees a reset begin, and end, before any toggle change that the reset caused reaches it.

After either ``rst_n`` or ``hresetn`` ends, the AHB side sends all configuration registers to the core again. The core holds ``op_ready`` low for a new panel until it has received them (STATUS.CFG_PENDING reads 1 until then).

Minimum reset length
--------------------

A reset must stay low until its own domain has cleared and until every toggle cleared because of it has passed the four stages on the receiving side, which is still absorbing. The own domain needs two edges after the asynchronous assertion (the clock gates open, then the flops clear), and four with margin. A sending domain needs up to three of its edges to see the reset (one can be lost to metastability) and one more to clear its toggle. The change then needs up to five edges of the receiving clock to pass the four stages and the follow flop.

=========  ==========================================  =================  ===================
Reset      Longest requirement                         Nominal minimum    Shift mode minimum
=========  ==========================================  =================  ===================
rst_n      4 tck + 5 clk (TAP clears the BIST start)   84 ns              9 shift clocks
hresetn    4 clk + 5 hclk (core clears the status)     10 ns              9 shift clocks
trst_n     4 tck (own domain)                          80 ns              4 shift clocks
=========  ==========================================  =================  ===================

The nominal minimum uses the periods of the func mode, and the shift mode minimum uses the 10 ns shift clock with the synchronizers bypassed. The testbench applies each reset at exactly its minimum length.

What each reset does alone
--------------------------

``rst_n`` clears the slicer, banks, scheduler, tiles, FP unit, mirror, BIST engine and the core copy of the configuration. A panel in progress and its results are lost, and so is a BIST run with its result. ``op_ready`` is forced low asynchronously with the synchronized reset and ``res_valid`` falls at the next ``clk`` edge. The status values that the core keeps (BUSY, PANELS and the BIST state) are cleared. The AHB side shows their values from before the reset until the first status transfer after it, a few ``hclk`` cycles after the ERROR responses end. It keeps its registers, the sticky status bits and IRQ_STATUS, and answers ERROR on every register except ID until the core is out of reset. In version 0x02 it also keeps PANEL_IRQ and the panel count, and the panels that end after the core reset are added to that count. The TAP keeps its state but clears its BIST start request, and the BIST engine absorbs a rising request during the core reset, so a BIST start during the core reset is dropped.

``hresetn`` clears the AHB slave, the registers on ``hclk`` (to their reset values), the sticky status bits, IRQ_STATUS and ``irq``. The synchronized fabric reset, which clears at the assertion, holds ``ahb_hreadyout`` at 1 and ``ahb_hresp`` at OKAY while it is low, as AHB-Lite asks of a slave in reset, because the slave's response register clears only on an ``hclk`` edge. It leaves them to the register while the register holds an access taken on the first or second edge after a release, which therefore still waits. The status values read 0 until the first status transfer after the reset, a few ``hclk`` cycles after it ends, and then show the core values again (PANELS keeps counting in the core). The core drops its received configuration, so ``op_ready`` stays low for a new panel until the AHB side has sent the reset values again. A panel in progress finishes with its captured N, K and TILE_EN and its results are sent. Status events raised during the reset are lost. In version 0x02 PANEL_IRQ returns to 1 and the panel count to 0, and panels that end during the reset or in its first few ``clk`` cycles after it are not counted (the Surcova-SYRK Interface, section Panel interrupt coalescing, gives the bound).

``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE selected. The BIST start request is held, so the reset cannot start a BIST, and a start that has already been sent goes ahead. A running BIST continues to its end and its result remains readable through STATUS, BIST_RESULT and BIST_STATUS.

What software must do after each reset is given in the Surcova-SYRK Interface, section Resets during a transfer.

Modes
-----

=======  ====================================  ===========================================
Mode     Clocks                                Held
=======  ====================================  ===========================================
func     clk 714 ps, hclk 1,428 ps, tck 20 ns  test_mode 0, scan_en 0, BIST select 0
shift    every clock 10 ns                     test_mode 1, scan_en 1
bist     as func                               BIST select 1, tiles idle
=======  ====================================  ===========================================

Clock tree
==========

The tree of ``clk`` at the top drives four kinds of sinks: about 26,000 registers, 1,428 clock gates, the 34 clock pins of the SRAM macros (one on each of the 24 banks, and a read and a write clock on each of the five register files) and the clock ports of the eight tiles. All of them are on the net when the tree is built, so the tree builder places every leaf buffer and balances every sink. Each SRAM clock pin gets a leaf buffer of its own, placed within a few microns of the pin. ``hclk`` and ``tck`` have small trees of their own.

Latency plan
------------

Every end point of ``clk`` is clocked at the same latency L: the top's registers, the registers behind clock gates, the SRAMs and the registers inside the tiles. A tile register is reached through the tile's own tree, whose delay the tile's timing views give as a clock tree path. The tile's clock port must therefore be reached earlier than the top's registers by that delay:

=======  =====================================
Corner   Tile insertion delay at 40 ps of slew
=======  =====================================
SS       145 to 163 ps
TT       113 to 128 ps
FF       95 to 108 ps
=======  =====================================

A clock gate is reached earlier than its registers by the gate and the levels of buffers below it, so the gates spread over about 200 ps at SS by design. Tile ports and clock gates are not end points, and their latency is not counted as skew.

The SRAMs are clocked with their registers and not ahead of them. Their read path then has the 453 ps of `Timing budgets`_, and the write side, whose setup into the macro is the tighter of the two at SS, loses nothing. The 50 ps of hold that the macros need at their inputs is met by hold buffers in the pin channel.

Skew target
-----------

The tree builder is given a skew limit of 20 ps and holds back about 50 ps for legalizing and routing. The end points of ``clk`` must therefore lie within 70 ps of each other at SS, tile registers included by their views. The clock slew must stay under 50 ps at TT at every sink, which leaves 10 ps to the limit of 60 ps, and under 60 ps at SS. The leaves aim at 50 ps at SS, and wires between tree cells are kept under 70 µm.

The routed top of the release build (``make clock-report-top`` on the build of ``make signoff`` at commit 3a8d28c, flow extraction, one corner a session) meets this plan:

=================  =================  =================  ============
Group              Latency at SS      Latency at FF      Slew at TT
=================  =================  =================  ============
registers          426 to 451 ps      271 to 296 ps      32 ps
gated registers    426 to 465 ps      267 to 301 ps      38 ps
SRAM clock pins    439 to 460 ps      279 to 302 ps      26 ps
tile ports         279 to 289 ps      176 to 186 ps      30 ps
tile registers     424 to 452 ps      271 to 294 ps
clock gates        241 to 428 ps      155 to 276 ps      50 ps
=================  =================  =================  ============

The tile registers' row adds the views' insertion delay to the port latency. The end points span 41 ps at SS and 35 ps at FF. The sign-off extraction of the same build gives about 28 ps less latency at SS (mean 412.9 ps for the registers of ``clk``, ``make port-clocks``); the sign-off run's clocks check reads 41 ps of skew. The tree of run record top_clock_1 spanned 65 ps at SS and 47 ps at FF. An earlier tree, with the SRAM clock pins hung on register leaves after it was built, spanned 247 to 436 ps in the tree builder's report (run record top_route_3). That range counted the clock gates and tile ports, which are early on purpose. On the build of 2ecb9da, whose tree was built the same way, the end points spanned 115 ps at SS (459 to 574 ps).

Scan enable
-----------

``scan_en`` reaches every SE pin through a buffer tree of its own, which is built after the clock tree on the final places of the registers and gates. Its leaves drive at most 16 pins within 25 µm, and each tile pin has a leaf of its own. The slew at every SE pin must stay under 0.25 ns at SS, against the Liberty limit of 0.32 ns.

Memory BIST and TAP
===================

``syrk_mbist`` runs March C− at core speed on all 29 macros in parallel, over 256 addresses: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). That is 2,560 operations, about 1.8 µs. The bus is broadcast to the wrappers (``syrk_sram_sp256``, ``syrk_rf_128``, ``syrk_rf_64``), each of which registers it once, skips addresses beyond the depth of its macro, compares locally and keeps a sticky fail bit. The top may add up to four pipeline stages on the bus, and the controller waits eight cycles at the end before it reports done.

============  ===============================
Fail bit      Macro
============  ===============================
0 to 11       A-copy banks 0 to 11
12 to 23      T-copy banks 0 to 11
24 to 26      partial memories, lanes 0 to 2
27 to 28      mirror buffers 0 and 1
============  ===============================

The TAP follows IEEE 1149.1 with a 4-bit instruction register and ``tdo`` launched on the falling edge of ``tck``. BIST_START starts the BIST and BIST_STATUS reads its state. A start waits until the engine is idle, and while the BIST runs ``op_ready`` is low. The instructions are listed in the Surcova-SYRK Interface, section TAP.

Faults the BIST finds
---------------------

Every BIST write gives all 64 bits of a word the same value, and each wrapper compares the whole word that it reads back. A macro that fails any compare sets its own fail bit, and no other. The result therefore names the macro, and neither the address nor the bit.

================================  ==============================================================  ==================
Fault                             Model                                                           Found
================================  ==============================================================  ==================
Stuck-at                          one cell always reads 0, or always 1                            yes
Coupling between words            a write that takes a cell from 0 to 1 forces a cell of          yes
                                  another word to 0 or to 1
Address decoder                   an address reaches the word of another address, so that one     yes
                                  word is never reached and another is reached twice
Coupling inside a word            as above, with both cells in one word and the forced value       no
                                  equal to the value written
================================  ==============================================================  ==================

The last row is a limit of the algorithm with solid data, not of the implementation. The aggressor and the victim in one word always receive the same value in the same write, so a fault that forces the victim to that value never shows. The same holds for a falling aggressor that forces 0, and for a state coupling fault in which the victim follows its aggressor. A fault inside one word that forces the opposite value is found.

These are not tested either:

* the write mask of ``fakeregfile_128x64`` and ``fakeregfile_64x64``, which is all ones in every BIST write,
* data retention, because March C− has no pause,
* a read that changes the cell but returns the correct value, because March C− never reads a cell twice in a row.

Power
=====

Every register bank with an enable is clock gated through ``syrk_clock_gate``, and at least 95% of the flops sit behind a clock gate. A pipeline data register is loaded only when a valid item enters its stage, and its stale value must not be read in other cycles. A register with a synchronous reset and an enable is gated, where it is gated at all, by an instantiated gate that the reset also opens. ``syrk_clkrst`` gates each tile clock while the tile has no job in the current sub-round and no drain busy, with a margin for the pipeline. With no panel every tile clock is stopped, and with TILE_EN set to two tiles only those two run. A bank chip enable is high only for a write, a BIST access or a read of a word that an active tile uses. A BIST access is one of the 2,560 March C− operations on a 256-word bank, taken in their order, and in the cycle that clears the fail flags every chip enable is low. During a core reset and for up to 24 ``clk`` cycles after it, the tile clocks may run, so that the tile registers take their synchronous reset. SLVT cells are kept to 25% of cells or less.

Power targets
-------------

Full load is the sustained workload with all eight tiles computing. The idle target holds the standard cells alone: at idle they must draw at most 15% of their full-load power. The quarter-load target, with two tiles enabled (TILE_EN = 0x03), holds the whole power to at most 40% of full load. The whole power is the standard cells plus every SRAM, which counts 3.0 mW for an enabled 256 × 64, 2.0 mW for an enabled 1R1W and 0.2 mW when disabled, weighted by the share of the window's ``clk`` edges at which its chip enable is high. A 1R1W is enabled in a cycle in which either of its ports is. The standard-cell ratio of the quarter load is reported beside it but has no limit of its own.

The SRAMs carry the quarter-load target. Their Liberty power hardly changes between windows, and counted at it they would put the quarter ratio at 57% (run record power ratio 2). The banks hold slices of every row group, so any tile can read any bank and none is reserved for a tile. In the quarter window no inactive tile may be clocked or raise a read request, so every bank enable serves a write, the transposer or an active tile.

Measurement
-----------

The ratios are measured at the typical corner (TT, 0.7 V, 25 C), with the SRAMs' single typical view, on the routed netlists: the top's netlist with the tile's netlist in every copy, cell models written from the kit's Liberty, and the SRAM models of ``sim/macros``. The netlist's flops start from random values. Every net takes its activity from this simulation over the window that the testbench prints, and is timed with the extracted parasitics of the top and of each tile copy. The windows are:

=========  ==================  ====================================================================
Window     Run                 Span
=========  ==================  ====================================================================
full       ``+test=workload``  second panel, from 1,000 ns after its last operand beat to 1,000 ns
                               before the end of its expected compute time
quarter    ``+test=quarter``   its one panel, bounded in the same way
idle       ``+test=idle``      2,000 ns from 500 ns after configuration, with no panel
=========  ==================  ====================================================================

The netlist run must pass the bench and print the same window as the RTL, or the measurement fails. ``make power-gates`` makes this measurement. ``make power-ratio`` gives a faster estimate from RTL activity set on the registers and clock gates, with the other pins propagated by the timer. Its figures count standard cells only and are estimates.

The IR analysis takes its power from a window of the sustained workload in which every tile computes, with 3.0 mW for each enabled 256 × 64 macro, 2.0 mW for each 1R1W macro and 0.2 mW for each disabled macro.

Test plan
=========

Scan
----

Both levels have full scan with chains of at most 600 flops. The tile has 12 chains and the top 44 of its own (about 23,100 flops at C = 6, so 526 a chain), and every tile chain has its own top-level ``scan_in`` and ``scan_out`` bit. Lockup latches join the clock domains, clock gates take ``scan_en`` on their test enable, and the reset synchronizers are bypassed in ``test_mode``. The last flop of a chain has no reset, so every top ``scan_out`` bit is gated by ``test_mode`` and reads 0 outside shift. The gates of the tile chains are in the top's RTL. The top's own chains are tied low in the RTL, and the stitch inserts an AND2 between each chain's last flop and its port. Placement puts a kept buffer at the pin of every gated output, because port buffering passes over outputs that the functional constraints hold constant, and repairs the wire from the gate to it with ``test_mode`` free, keeping the buffers that this adds. A buffer left by its gate drove the wire to a south-edge pin alone, with 0.50 ns of slew at SS. The ``test_mode`` tree is buffered in placement with ``test_mode`` free and kept from timing repair, which drops buffers on nets that the functional constraints hold constant, and the top's ECO stage repairs it again on the routed wires with every other net and cell held. Repaired on estimated wires alone, its inverted branch to the reset synchronizers' test-mode muxes had 0.64 ns of slew at SS. The tile's outputs are not gated, because they reach only the top. A scan shift simulation through every chain and a short four-state simulation, in which no control output is unknown after reset, are run on the netlists.

Simulation
----------

The reference model and its tests run with ``python3 -m pytest -q model``. ``model/gen_cases.py`` writes the cases in ``tests/cases/`` with expected results from the model, and the self-checking top-level testbench compares every result beat bit for bit. Its runs are:

==================  ==================================================================
Run                 Purpose
==================  ==================================================================
+test=workload      two full panels back to back, prints ``FIGURE slice_products_pct``
+test=quarter       one full panel with TILE_EN = 0x03, activity for quarter-load power
+test=idle          no panel, activity for idle power
+test=backpressure  ``res_ready`` held low for thousands of cycles in mid-panel
+test=stalls        random gaps on the operand stream and random ``res_ready``
+test=small         panels at N = 8, 16, 24, 40, 56 and K = 8, 16, 48
+test=special       NaN, infinity, zero and −0 rows, largest and smallest exponents
+test=resets        each reset alone and together, at the minimum length, in mid-traffic,
                    in every cycle of a crossing, and an access right after each reset
+test=ahb           register access, error responses, W1C and interrupt; ends with a panel
                    interrupt cleared at its first ``irq`` edge, which must stay clear
+test=bist          March C− on all macros through the TAP and the AHB status
+test=backtoback    four panels of different sizes and row exponents
+test=bist_fault    March C− with bit 63 of word 63 stuck at 0 in the second mirror buffer,
                    which must report fail bit 28 alone (the plusargs are below)
==================  ==================================================================

Three more runs, which ``scripts/run_bench.sh`` runs after these, check requests that meet at the ports. The sign-off design bench takes at most twelve runs, so it does not run them.

========================  ============================================================
Run                       Purpose
========================  ============================================================
+test=busy_handover       a panel's ``res_last`` and the next panel's first beat on one
                          edge, at 36 phases of the status snapshot; BUSY must read 1
+test=bist_capture_reset  ``rst_n`` falling 2 to 38 ns before Capture-DR of
                          BIST_STATUS after a run with a fault; each capture must be
                          the state before or after the reset
+test=hresetn_wait        ``hresetn`` during a write that waits behind a configuration
                          transfer, at 14 phases of ``hclk``; HREADYOUT must be 1 at
                          every edge of the reset
========================  ============================================================

Unit benches check the tile and the crossbar latency and the accumulate assertions.

Memory faults
-------------

The SRAM models in ``sim/macros`` can hold one fault, set by plusargs, so the RTL is never changed for these runs. ``+test=bist_fault`` runs March C− once through the TAP and checks that BIST_STATUS, BIST_RESULT and STATUS show exactly the fail bits given by ``+bist_expect``.

==============================  ======================================================================
Plusarg                         Meaning
==============================  ======================================================================
+sram_fault=PATH                the instance that holds the fault, by the end of its path
                                (``u_fpacc.g_lane[1].u_partial.u_macro``)
+sram_fault_kind=KIND           ``stuck``, ``coupling`` or ``address``
+sram_fault_word=N              the faulty word, the victim word, or the address that decodes wrongly
+sram_fault_bit=N               the stuck or victim bit
+sram_fault_value=V             the stuck or forced value
+sram_fault_aggressor=N         the aggressor word of a coupling fault
+sram_fault_aggressor_bit=N     the aggressor bit, whose rise from 0 to 1 forces the victim
+sram_fault_alias=N             the word that the faulty address reaches instead of its own
+bist_expect=HEX                the fail bits that the run must report
==============================  ======================================================================

An address fault acts on both ports of a register file, as one decoder would. Each model prints a line when it arms its fault and a line each time the fault acts, so a run can show that the fault was reached.

``make bist-faults`` runs twelve cases on the RTL: one without a fault, each fault class in each of the three macro types, and two coupling faults inside one word. Of these two, the one that forces the written value must pass and the one that forces the opposite value must fail. ``make bist-faults-gates`` runs the same cases on the routed top (``build/syrk_top/final.v`` unless ``GATES_NETLIST`` names another netlist). A case fails if the simulation does not finish, if the fault is not armed in exactly the named instance or never acts, or if the TAP or the AHB side reports other fail bits than expected.

Sizes and margins
=================

Figures here are estimates from cell and flop counts, not from synthesis. They set the first floorplan and are replaced by synthesis results.

Flops and cells
---------------

===============================  ==================  ======
Tile item at C = 6               Count               Flops
===============================  ==================  ======
accumulators                     48 × 32             1,536
drain registers                  48 × 32             1,536
product registers                48 × 16             768
lane buffers                     6 × 2 × 64          768
operand registers                8 × 8 + 6 × 8       112
input and control registers      64 + 10             74
total                                                4,794
===============================  ==================  ======

The planning figure is 6,000 flops a tile, which leaves room for a carry-save product register and control. One multiply-accumulate unit takes about 560 logic cells (radix-4 Booth with compression, the 32-bit add with its shift multiplexer, and the drain multiplexers) besides its 80 flops. Forty-eight of them with the lane-buffer multiplexers and control give about 36,000 cells a tile. The top holds about 35,000 cells, of which the slicer delay line is 3,072 flops (12 beats of 256 bits) and the transposer 1,024.

Tile outline
------------

An ASAP7 scan flop (SDFHx1) is 1.35 µm × 0.27 µm, or 0.365 µm². Taking 0.08 µm² as the average of the other cells:

    6,000 × 0.365 + 30,000 × 0.08 = 4,590 µm² of cells

At 68% utilization the tile is 6,750 µm². With a height of 1.4 W this gives W = 69.4 µm and a height of 97.2 µm (360 rows of 0.27 µm).

Die and channels
----------------

The tiles set the width of the tile rows: four tiles of 71.712 µm and three 11.8 µm channels give 322.25 µm. The west end adds 20 µm and the east end 42 µm, and the die width of 384.26 µm is this sum rounded up to four sites. The bank rows start 2 µm east of the tile rows' west edge, six bank pairs of 43.44 µm (2 × 16.72 µm + 10 µm) 2 µm apart, and end at 292.64 µm, which leaves 49.6 µm of spine east of them before the east end.

The height is 2 × 100.44 µm of tiles, 150 µm of spine (two bank rows of 42 µm and a 66 µm cell strip), two 11.8 µm channels and 5 µm edges, 384.48 µm, or 712 double rows. The die is 384.26 × 384.48 µm, 147,742 µm² and 1.001 : 1. The strip was 36 µm in the first plan, which left 21% of the die above the routing capacity at global route, because the banks block M1 to M4 over most of the spine while the slicer's write data, the bank outputs into the crossbar and the drain buses all run west to east through it. A strip of 76 µm routed (run record top_route_3) while it also held the FP64 lanes and the five register files over its east 77 µm. With those at the east end the strip keeps the crossbar, the bank sequencers, the scheduler and repair, about three quarters of its former cells, and 66 µm is the first height to try. Global route decides it, and the die-area goal of 150,000 µm² allows the strip to grow to about 71 µm at this width.

A 12 µm channel holds about 250 routing tracks on each of M4 and M5 at their 48 nm pitch. The 94 clock, reset, AHB and test signals run through the middle channel between the south tiles, and the roughly 270 signals of a tile cross the spine channel at right angles.

Banks
-----

A full panel (N = 64, K = 48) needs 64 × 6 × 7 = 2,688 A-copy words and 8 × 48 × 7 = 2,688 T-copy words, which is 224 words in each bank of 256 (87.5%). The partial memories hold 8 tiles × 16 = 128 words each at C = 6, their full depth.

Timing budgets
--------------

The operand stream takes 65% of the 714 ps period outside the block. Inside there are 35% · 714 = 250 ps less 21 ps of uncertainty, about 230 ps from the pin to the first flop. So the inputs are registered at the west edge and ``op_ready`` comes straight from a flop. The result stream has 55% inside (372 ps after uncertainty), the AHB 60% of 1,428 ps and the TAP inputs 50% of 20 ns. ``tdo`` is launched on the falling edge and has 25% of the period outside, which leaves a quarter period inside.

The operand inputs' window between setup at SS and hold at FF is a few ps wide. The port delays count from a reference register near the tree's mean arrival, whose clock path shares nothing with the input register's, so the 5% derates act on about 440 ps of latency on both sides: some 45 ps at SS and 30 ps at FF. The input delay of 0 at FF then needs hold delay on the path, and each ps of it costs the setup budget at SS the ratio of its delay there to its delay at FF. That ratio, with the derates, is about 2.1 for a ``BUFx2`` in RVT and 1.8 in SLVT, so the top's hold buffers are SLVT (``hold_buffer_vt`` in the top's layout settings). This takes the top's SLVT share from about 10% to between 22% and 29% of cells, so the top's ECO stage then turns SLVT hold buffers with at least 20 ps of setup to spare at SS into their RVT twins, the most slack first, until the share is 23.5%, within the limit of 25%.

The SRAM model gives 218 ps from the clock to read data and 50 ps of setup at the typical corner only. With a 10% derate these are 240 ps and 55 ps. The bank output register sits in the pin channel, so the read path has 714 − 21 − 240 = 453 ps for the wire and the flop setup. These figures rest on a typical-only SRAM model and are estimates.

IR drop
-------

The limit of 3% at 1.25 times peak power is 2.4% at peak, because the static drop scales with current. It is shared as 0.4% inside a tile and 2.0% in the top. At 0.7 V these are 2.8 mV and 14 mV.

Sign-off adds the SRAM powers of the IR analysis to each macro's own Liberty power. At the workload's activity that is 3.9 mW for a 256 × 64 and 7.7 mW for a register file, so the analysis counts them at 6.9 mW and 9.7 mW, and the 29 macros at 214 mW of the 432 mW. The top's own cells draw 57 mW and the eight tiles 160 mW.

Power grid
----------

The bumps sit at a 50 µm pitch, VDD and VSS alternating along both rows and columns, so each net has one bump for every 5,000 µm² and each bump carries about 19 mA at peak. M9 has the same sheet resistance as M7, and the kit's DRC deck limits it to 2 µm of width (rule M9.W.5), so a bump cannot land on one strap without a large drop along it. Each bump instead sits at the centre of a plate of its own net, 46.6 × 48 µm, made of seventeen upright M9 fingers, 1.8 µm wide at a 2.8 µm pitch. Plates are 2 µm apart along a column and 3.4 µm across. A bump lands on the five fingers within 6 µm of its centre, which are the top's supply pins. The bump grid is centred on the die: the 384 µm die holds eight columns and eight rows of bumps, 64 in all, and the outer columns and rows stand 17.13 µm and 17.24 µm inside the die edge. Every edge plate then keeps its five landing fingers. Fingers closer than 6 µm to the east or west edge are left out, because the M8 straps end at the last M7 strap of their net. The M5 and M6 straps start 2.16 µm from the die edge (1.08 µm of core margin and 1.08 µm of offset) at a 4.32 µm pitch.

=====  ========================================  =========================================
Layer  Top grid                                  Purpose
=====  ========================================  =========================================
M9     bump plates                               the bumps' landing and first spreading
M8     1.8 µm pairs at 5.6 µm                    joins the plates of each net across the die
M7     0.544 µm pairs at 4.32 µm                 joins M8 to M6 and to the tiles' M6 pins
M6     0.288 µm pairs at 4.32 µm                 cell area and register files
M5     0.12 µm pairs at 4.32 µm                  cell area and SRAM M4 pins
M1-M2  rails on every row                        cells
=====  ========================================  =========================================

Each register file is only 8.36 µm wide and draws about 10 mW in the analysis, which reports its worst point at the macro's centre. The five register files therefore get M5 and M6 straps of their own at 1.08 µm over their outline, kept 1 µm from the pin edge. M7 takes a quarter of its tracks for the grid, because signals use 14% of the layer at global route.

A plate at the die's east edge has no plate of the other net beyond it. The other net reaches the region under it only along M8 from the plate to the west and along M7 from the plates north and south, and the stacked register files of the east end draw most there. M8 therefore carries its pairs at 5.6 µm, the least pitch at which 1.8 µm straps keep the 1.0 µm spacing that the deck asks between straps that wide. M8 carries no signals, so the ECO stage lays the grid again with the denser M8 on the routed layout, and the grid stage before placement keeps its pairs at 6.25 µm, with which placement and the clock tree were built (``runs/top_closure_2.rst``).

Throughput
----------

Throughput is the number of slice products counted, where both operands are real elements, as a share of 64 · C a cycle, for panels sent back to back and measured from one panel's first operand beat to the next. The target is at least 85% at N = 64, K = 48.

The estimate from ``python3 model/syrk_model.py`` (eight tiles, 4 cycles of FP-unit latency, 3 cycles of read pipeline) is:

===  ===  =======  =====  ====  ======  =====
N    K    Compute  Stall  Load  Period  Use
===  ===  =======  =====  ====  ======  =====
64   48   14,627   504    830   15,457  91.3%
64   32   10,235   816    556   10,791  87.2%
64   16   7,683    2,968  282   7,965   59.1%
64   8    7,463    5,100  145   7,608   30.9%
56   48   12,159   388    734   12,893  85.1%
32   48   4,851    136    446   5,297   74.0%
===  ===  =======  =====  ====  ======  =====

Compute includes the stall. At N = 64, K = 48 it is six rounds of 49 · 48 cycles (14,112), the prologue window and 504 stall cycles (80 a round for the {0, 1} drain and 4 of latency for each pass). The load is 768 beats, 12 for the delay line, 42 for the last transposer group and some pipeline. Smaller K gives a lower figure because the drains and the result output do not shrink with K. At the same size C = 3 gives 96.3% and C = 4 gives 94.5%.
