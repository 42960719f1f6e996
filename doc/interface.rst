======================
Surcova-SYRK Interface
======================

This document gives what you see at the ports and registers of ``syrk_top`` and ``syrk_tile``, in enough detail to verify the engine from outside. The design itself is described in the Surcova-SYRK Specification. C is the lanes parameter of both levels (3, 4 or 6, planned 6).

Two engine versions exist. Release 1.0 is version 0x01. ECO 1, panel interrupt coalescing, makes version 0x02, which adds the PANEL_IRQ register and changes when IRQ_STATUS bit 0 is set. Everything else, ports included, is the same in both versions. ID[15:8] tells you which version you have.

Top-level ports
===============

All inputs are sampled on the rising edge of the clock given, and all outputs come from flops, except ``tdo``, which is launched on the falling edge of ``tck``, ``scan_out``, which passes through a gate that ``test_mode`` opens, and ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``, which are decoded from the AHB slave's flops and, for ``ahb_hreadyout`` and ``ahb_hresp``, from the synchronized fabric reset, which ``hresetn`` clears at once.

=============  ===  =====  ==========  =======================================================
Port           Dir  Width  Clock       Description
=============  ===  =====  ==========  =======================================================
clk            in   1                  core clock, 714 ps
rst_n          in   1      async       core reset, active low
hclk           in   1                  fabric clock, 1,428 ps
hresetn        in   1      async       fabric reset, active low
tck            in   1                  test clock, 20 ns
trst_n         in   1      async       TAP reset, active low
tms            in   1      tck         TAP mode select
tdi            in   1      tck         TAP data in
tdo            out  1      tck (fall)  TAP data out
op_valid       in   1      clk         operand beat valid
op_ready       out  1      clk         engine takes a beat
op_data        in   256    clk         four binary64 elements, element q in bits 64q+63 to 64q
op_last        in   1      clk         last beat of the panel
res_valid      out  1      clk         result beat valid
res_ready      in   1      clk         receiver takes a beat
res_data       out  256    clk         four binary64 results, element q in bits 64q+63 to 64q
res_last       out  1      clk         last result beat of the panel
ahb_hsel       in   1      hclk        AHB-Lite slave select
ahb_haddr      in   8      hclk        byte address
ahb_htrans     in   2      hclk        transfer type
ahb_hwrite     in   1      hclk        write
ahb_hsize      in   3      hclk        transfer size, only 3'b010 (word) is accepted
ahb_hwdata     in   32     hclk        write data
ahb_hready     in   1      hclk        previous transfer complete on the bus
ahb_hreadyout  out  1      hclk        this slave ready
ahb_hrdata     out  32     hclk        read data
ahb_hresp      out  1      hclk        ERROR response when 1
irq            out  1      hclk        interrupt, active high
test_mode      in   1      static      test mode (bypasses the reset synchronizers)
scan_en        in   1      shift       scan shift enable
scan_in        in   140    shift       scan chain inputs
scan_out       out  140    shift       scan chain outputs, 0 while ``test_mode`` is low
=============  ===  =====  ==========  =======================================================

Scan bits 0 to 43 are the top's own chains. Bit 44 + 12T + c is chain c of tile T. Each ``scan_out`` bit is the AND of its chain's last flop and ``test_mode``, so it reads 0 in the func and bist modes and follows the chain in shift. The tile's own ``scan_out`` has no such gate.

Tile ports
==========

``syrk_tile`` captures every input directly in a flop and drives every output from a flop. ``rst_n`` is the synchronized core reset, used as a synchronous reset, and ``clk`` is the tile's gated clock.

============  =====  =====  ==================================================================
Port          Dir    Width  Description
============  =====  =====  ==================================================================
clk           in     1      tile clock, gated at the top
rst_n         in     1      core reset, synchronized at the top, active low
row_data      in     64     T-copy word, byte r is the slice of row r at this k
col_valid     in     1      write the next cycle's ``col_data`` into a lane buffer
col_lane      in     3      lane c
col_half      in     1      lane buffer half to write
col_data      in     64     A-copy word, byte r is k offset r
ctl_valid     in     1      the next cycle's ``row_data`` carries a product
ctl_kbyte     in     3      k mod 8, the byte of the lane word to use
ctl_half      in     1      lane buffer half in use
ctl_first     in     1      first product of a segment, acc = product
ctl_shift     in     1      first product of the second diagonal, acc = (acc << 8) + product
ctl_copy      in     1      last product of a segment, copy the accumulators to the drain
drn_valid     out    1      drain registers hold values not yet sent
drn_ready     in     1      FP unit takes a drain beat (transfer = drn_valid and drn_ready)
drn_data      out    96     three int32, bits 32l+31 to 32l hold value e = 3m + l of beat m
scan_en       in     1      scan shift enable
test_mode     in     1      test mode
scan_in       in     12     scan chain inputs
scan_out      out    12     scan chain outputs
============  =====  =====  ==================================================================

Every control port leads its data by one edge. ``ctl_valid``, ``ctl_kbyte``, ``ctl_half``, ``ctl_first``, ``ctl_shift`` and ``ctl_copy`` sampled on one edge belong to the ``row_data`` sampled on the next edge. ``col_valid``, ``col_lane`` and ``col_half`` sampled on one edge write the ``col_data`` sampled on the next edge. A lane word can be used by a product whose control is at the port one cycle after the word's write control, or later, but not by one whose control is at the port in the same cycle.

==========================================  ============================
From the port                               To the product register
==========================================  ============================
``ctl_*``                                   3 edges
``row_data``                                2 edges
``col_valid``, ``col_lane``, ``col_half``   4 edges, at the earliest
==========================================  ============================

A drain pass has ceil(8C/3) beats (m = 0 to ceil(8C/3) − 1), and the values past 8C − 1 in the last beat are 0. Value e is row r = e div C, lane c = e mod C.

Operand stream
==============

A beat is transferred on a rising edge of ``clk`` where ``op_valid`` and ``op_ready`` are both 1. You need not hold ``op_valid`` until it is taken.

Beat b of a panel carries A[i][4q' … 4q' + 3] with i = b div (K/4) and q' = b mod (K/4), element q (0 to 3) in ``op_data[64q+63:64q]``. A panel has N · K/4 beats, where N and K come from SIZE as the core holds it when the panel's first beat is accepted. Set ``op_last`` on the last beat. If ``op_last`` comes early, comes late or is missing, STATUS.FRAME_ERR is set and the beat count still decides where the panel ends.

``op_ready`` is low:

* while the core is in reset (forced low asynchronously),
* after either reset until the core has received the configuration (STATUS.CFG_PENDING = 0),
* for a new panel while the BIST waits or runs,
* while the previous panel still computes, until its last issued cycle has left the banks,
* on every second cycle while a panel waits for its last beat.

The next panel can load while the previous one is still draining and sending results.

Result stream
=============

A beat is transferred on a rising edge of ``clk`` where ``res_valid`` and ``res_ready`` are both 1. While ``res_valid`` is 1 and ``res_ready`` is 0, ``res_valid``, ``res_data`` and ``res_last`` hold. You can hold ``res_ready`` low for any time, and the engine stops without losing results. A panel has N²/4 result beats, and ``res_last`` is 1 on its last beat.

Result stream order
-------------------

The order depends on N and C only. K and TILE_EN do not change it. Take the job table for N and C, ``job_entry(C, N/8 − 1, x)`` for x = 0 to ``job_count(C, N/8 − 1)`` − 1. For job x with row group I:

* v_x is the number of valid lanes (the valid lanes are lanes 0 to v_x − 1),
* j_c is the column of lane c,
* the outside lanes are the valid lanes with j_c div 8 ≠ I, and m numbers them from 0 in lane order,
* o_x is the number of outside lanes,
* base_x = 8 · Σ (v_y + o_y) over y < x.

Value index n counts the results of a panel from 0. Then

================================  ===================================
Result                            Value index n
================================  ===================================
C[8I + r][j_c], valid lane c      base_x + v_x · r + c
C[j_c][8I + r], outside lane m    base_x + 8 · v_x + 8m + r
================================  ===================================

for r = 0 to 7. The value is in beat n div 4 of the panel, as element n mod 4 (``res_data[64q+63:64q]`` with q = n mod 4). Every element of C appears exactly once. Each job contributes 2 · v_x + 2 · o_x beats, so sub-blocks and transposed columns always start on a beat boundary.

Example at N = 16, K = 8, C = 6
-------------------------------

The job table for N = 16 and C = 6 has five jobs. Group 0 takes the pair {0, 1}.

===  =====  ============================  =====  =====  =================  ==================
Job  Group  Lanes (columns)               v_x    o_x    Sub-block beats    Transposed beats
===  =====  ============================  =====  =====  =================  ==================
0    0      0, 1, 2, 3, 4, 5              6      0      0 to 11            none
1    0      6, 7, 8, 9, 10, 11            6      4      12 to 23           24 to 31
2    0      12, 13, 14, 15, two idle      4      4      32 to 39           40 to 47
3    1      8, 9, 10, 11, 12, 13          6      0      48 to 59           none
4    1      14, 15, four idle             2      0      60 to 63           none
===  =====  ============================  =====  =====  =================  ==================

Some beats in full, element 0 first:

====  ===============================================
Beat  Elements 0 to 3
====  ===============================================
0     C[0][0], C[0][1], C[0][2], C[0][3]
1     C[0][4], C[0][5], C[1][0], C[1][1]
12    C[0][6], C[0][7], C[0][8], C[0][9]
24    C[8][0], C[8][1], C[8][2], C[8][3]
25    C[8][4], C[8][5], C[8][6], C[8][7]
31    C[11][4], C[11][5], C[11][6], C[11][7]
32    C[0][12], C[0][13], C[0][14], C[0][15]
40    C[12][0], C[12][1], C[12][2], C[12][3]
60    C[8][14], C[8][15], C[9][14], C[9][15]
63    C[14][14], C[14][15], C[15][14], C[15][15]
====  ===============================================

``model/syrk_model.py`` gives the same list (``stream_positions``), and ``model/gen_cases.py`` writes the expected beats in this order.

Registers
=========

The AHB-Lite slave takes 32-bit word accesses only. A transfer of another size, an address that is not word aligned or an address above the last register (0x1C in version 0x01, 0x20 in version 0x02) gets a two-cycle ERROR response. While the core is in reset, every access except one to ID gets ERROR. This holds for an access whose address phase is sampled from the first rising edge of ``hclk`` after ``rst_n`` falls to the second edge after it rises. One sampled on the third edge after the release may get ERROR, and later ones are answered normally. An access answered with ERROR has no effect. Every other access completes with no wait state, except a SIZE or TILE_EN write behind a pending configuration transfer and an access whose address phase is sampled on the first or second rising edge of ``hclk`` after ``hresetn`` rises (see `Resets during a transfer`_). A write to a read-only register is ignored with an OKAY response. Bits that the tables do not list read 0, and writes to them are ignored.

======  ===========  =======  ===========  ==============================================================
Offset  Name         Access   Reset        Fields
======  ===========  =======  ===========  ==============================================================
0x00    ID           RO       0x5359_0Vxx  [31:16] 0x5359, [15:8] version V (0x01 or 0x02), [7:0] C
0x04    SIZE         RW       0x0000_0507  [2:0] NG = N/8 − 1, [10:8] KG = K/8 − 1
0x08    TILE_EN      RW       0x0000_00FF  [7:0] one bit for each tile
0x0C    STATUS       RO, W1C  0x0000_0000  see below
0x10    IRQ_ENABLE   RW       0x0000_0000  [0] panel done, [1] NaN seen, [2] error, [3] BIST done
0x14    IRQ_STATUS   W1C      0x0000_0000  same bits as IRQ_ENABLE
0x18    PANELS       RO       0x0000_0000  [15:0] panels whose ``res_last`` has been sent, wraps
0x1C    BIST_RESULT  RO       0x0000_0000  [28:0] fail bit for each macro of the last BIST run
0x20    PANEL_IRQ    RW       0x0000_0001  [15:0] panels for each panel-done event, version 0x02 only
======  ===========  =======  ===========  ==============================================================

A write to SIZE with KG above 5, to TILE_EN with 0, or in version 0x02 to PANEL_IRQ with 0 in bits 15 to 0, is ignored and sets STATUS.CFG_ERR. A write to SIZE or TILE_EN while an earlier configuration transfer is still pending holds ``ahb_hreadyout`` low until that transfer is done.

=====  ============  ======  ==================================================================
Bit    Name          Access  Meaning
=====  ============  ======  ==================================================================
0      BUSY          RO      a panel is between its first accepted beat and its ``res_last``
1      NAN_SEEN      W1C     a panel had a row with a NaN or an infinity
2      FRAME_ERR     W1C     ``op_last`` did not match the beat count
3      CFG_ERR       W1C     a write to SIZE, TILE_EN or PANEL_IRQ was ignored
4      CFG_PENDING   RO      the configuration has not yet reached the core
8      BIST_DONE     RO      the last BIST run has finished
9      BIST_FAIL     RO      BIST_DONE and at least one fail bit set
10     BIST_RUNNING  RO      a BIST run waits for idle or runs
=====  ============  ======  ==================================================================

Each status value reaches the registers at most 13 ``hclk`` plus 7 ``clk`` cycles (23.6 ns) after the ``clk`` edge of its event. The event is the first accepted beat or the ``res_last`` beat for BUSY, PANELS and IRQ_STATUS bit 0, the last operand beat of a row with a NaN or an infinity for NAN_SEEN and IRQ_STATUS bit 1, a beat whose ``op_last`` does not match the beat count for FRAME_ERR and IRQ_STATUS bit 2, and the start or end of a BIST run for the BIST bits and BIST_RESULT.

``irq`` is the OR of the bits of IRQ_STATUS AND IRQ_ENABLE, from a flop. The IRQ_STATUS error bit is set by FRAME_ERR and by CFG_ERR events. In version 0x01, IRQ_STATUS bit 0 is set by every status transfer that brings at least one panel end. In version 0x02 it is set as the next section describes.

BIST_RESULT bit 0 to 11 are the A-copy banks, 12 to 23 the T-copy banks, 24 to 26 the partial memories of lanes 0 to 2, and 27 and 28 the mirror buffers. They are cleared when a run starts and are valid while BIST_DONE is 1.

A macro that fails any compare of the run sets its own bit, and the bits of the other macros stay 0. The bits name the macro, not the failing address or data bit. BIST_STATUS on the TAP gives the same bits. The faults that March C− finds, and those it cannot, are listed in the Surcova-SYRK Specification, section Faults the BIST finds.

Panel interrupt coalescing (version 0x02)
-----------------------------------------

In version 0x02, IRQ_STATUS bit 0 is set once for every PANEL_IRQ panels, so that a batch of small panels raises one interrupt instead of one each. The engine counts panel ends on the ``hclk`` side. A panel ends when its ``res_last`` beat is transferred, and PANELS counts the same ends. The count starts at 0 and grows by the panel ends that each status transfer from the core brings, which is the amount by which that transfer raises PANELS. When the count reaches PANEL_IRQ, bit 0 is set and the count restarts at 0.

With PANEL_IRQ = 1 (its reset value) every panel sets bit 0, as in version 0x01. With PANEL_IRQ = 0xFFFF, the 65,535th panel end after the last restart sets it. PANELS wraps from 0xFFFF to 0 on its own, and its wrap does not disturb the count. The count is kept whether or not IRQ_ENABLE bit 0 is set and whether or not IRQ_STATUS bit 0 is already 1. It cannot be read.

Bit 0 is set on the ``hclk`` edge that ends the cycle in which the counting transfer arrives, and ``irq`` follows one ``hclk`` cycle later. A write meets a transfer when its data phase ends on that same edge, and the outcome of each meeting is given in `Where requests meet`_. PANELS already includes the panel end when bit 0 reads 1. The latency of bit 0 given in `Registers`_ counts from the ``res_last`` beat of the panel that completes the count.

The count restarts at 0 in three cases:

* when it reaches PANEL_IRQ and sets bit 0,
* when PANEL_IRQ is written with a value other than 0, even the value it already holds,
* when ``hresetn`` is asserted.

A write during a count therefore discards the panels counted so far, and the new value applies to the panel ends of the transfers that arrive after the write's cycle. A write with 0 in bits 15 to 0 is ignored and does not restart the count. It sets STATUS.CFG_ERR and IRQ_STATUS bit 2, as a write of 0 to TILE_EN does. Bits 31 to 16 of a write are ignored and read 0. A write to PANEL_IRQ never waits, because it is not sent to the core.

A status transfer could bring more than one panel end only if two ``res_last`` beats were less than 18 ``clk`` cycles apart, which cannot happen, because at most five result beats wait ahead of the port and the engine reads the others at no more than three values a cycle, so even an N = 8 panel ends at least 20 ``clk`` cycles after the one before it.

``rst_n`` alone leaves PANEL_IRQ and the count as they are, and the panels that end after the core reset are added to the count. The panel in progress is lost and never counted. A panel whose ``res_last`` beat was transferred 23.6 ns or more before ``rst_n`` falls is counted. One transferred later may or may not be counted.

``hresetn`` sets PANEL_IRQ to 1 and the count to 0. A panel whose ``res_last`` beat is transferred before ``hresetn`` rises is not counted. One whose ``res_last`` beat is transferred on the eighth rising edge of ``clk`` after ``hresetn`` rises, or later, is counted. Between the two the outcome is free.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0001. IDCODE is selected after reset. Codes not listed select BYPASS.

====  ===========  ===================================================================
IR    Name         Data register
====  ===========  ===================================================================
0001  IDCODE       32 bits, 0x1059_A001
1000  BIST_START   1 bit, Update-DR with 1 starts March C−
1001  BIST_STATUS  32 bits captured, [28:0] fail bits (0 unless done), [29] done, [30] running
1111  BYPASS       1 bit
====  ===========  ===================================================================

A BIST start is sent on the rising edge of ``tck`` that enters Update-DR. From that edge on, ``trst_n`` cannot stop it. A start sent while the core is in reset, or on the first two rising edges of ``tck`` after ``rst_n`` ends, is dropped, and one on the third edge may be dropped.

Each BIST_STATUS capture shows one state of the BIST: idle (all bits 0), running (bit 30) or done (bit 29) with the fail bits of that run. Counting the first rising edge of ``tck`` after the ``clk`` edge that changes the state as edge 1, a Capture-DR shows done from edge 7 and running (after a start) or idle (after a core reset) from edge 5, one edge later if the synchronizer's first stage resolves late, and an earlier capture shows the state before.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two words asked of one bank in a cycle
     - Cannot happen. The bank maps and the job table rule it out, the model checks it for every N, K and C, and ``syrk_banks`` asserts it.
   * - STATUS or IRQ_STATUS W1C write in the cycle a new event arrives
     - The event wins and the bit stays 1.
   * - Version 0x02: W1C write of IRQ_STATUS bit 0 in the cycle that a status transfer brings panel ends
     - If the panel ends take the count to PANEL_IRQ, the event wins: bit 0 stays 1 and the count restarts at 0. Otherwise bit 0 is cleared and the panel ends are added to the count.
   * - Version 0x02: write of PANEL_IRQ with a value other than 0 in the cycle that a status transfer brings panel ends
     - The panel ends are counted first, against the PANEL_IRQ value and count held before, and set bit 0 if they reach it. The write then takes effect: PANEL_IRQ takes the new value and the count restarts at 0, so these panel ends are not in the new count.
   * - Version 0x02: write of 0 to PANEL_IRQ in the cycle that a status transfer brings panel ends
     - The write is ignored and sets STATUS.CFG_ERR and IRQ_STATUS bit 2. The panel ends are counted against the PANEL_IRQ value and count held before.
   * - Version 0x02: a PANEL_IRQ write, an IRQ_STATUS write and a panel end in one cycle
     - Cannot happen. The slave ends at most one transfer in a cycle, so at most one of the two writes meets the panel end and the row above for that write applies. Two writes in consecutive data phases act in their order.
   * - Read of STATUS, PANELS or BIST_RESULT while the core updates it
     - The order is free. The read returns the value before or after the update, never a mix within one status transfer.
   * - SIZE or TILE_EN written during a panel
     - The panel keeps the N, K and TILE_EN captured at its first accepted beat. The new values take effect at the next panel's first beat.
   * - Configuration still pending when a panel's first beat is accepted
     - The order is free. The panel takes either all old or all new values of SIZE and TILE_EN, never a mix. Wait for CFG_PENDING = 0 to be sure.
   * - Second write to SIZE or TILE_EN before the first has reached the core
     - The write waits with ``ahb_hreadyout`` low until the first has reached the core.
   * - BIST start while a panel is in progress
     - The start waits until the engine is idle (no panel between its first beat and its ``res_last``). ``op_ready`` is low for a new panel from the start on. A panel that has begun loading takes its remaining beats.
   * - BIST start and a first operand beat in the same cycle
     - The beat wins if ``op_ready`` was still 1. The BIST then runs after that panel's ``res_last``.
   * - BIST start while a BIST waits or runs
     - Ignored.
   * - AHB access to a core register while the core is in reset
     - ERROR response. ID still answers.

Resets during a transfer
========================

Each reset is described alone. All three clocks must keep running during any reset, and the minimum lengths are given in the Surcova-SYRK Specification, section Minimum reset length.

.. list-table::
   :header-rows: 1
   :widths: 10 28 32 30

   * - Reset
     - Lost
     - Seen at the other side
     - What software must do
   * - rst_n
     - The panel in progress and its results not yet sent, a running BIST and its result, BUSY, PANELS and the BIST state. The panel count of version 0x02 and PANEL_IRQ are kept.
     - ``op_ready`` falls at once and ``res_valid`` at the next ``clk`` edge, so a result panel can end without ``res_last``. AHB accesses except ID get ERROR. A BIST start is dropped.
     - Wait until accesses to STATUS no longer get ERROR and CFG_PENDING is 0. Send the interrupted panel again from its first beat and drop its partial results. Start the BIST again if it was running.
   * - hresetn
     - All AHB registers, the sticky bits, IRQ_STATUS and the events raised during the reset. In version 0x02 also PANEL_IRQ and the panel count.
     - The core keeps computing and sending the panel in progress. ``op_ready`` stays low for a new panel until the reset values have reached the core.
     - Write SIZE, TILE_EN and IRQ_ENABLE again, and PANEL_IRQ in version 0x02. Expect ``op_ready`` only after the core has the configuration (CFG_PENDING = 0).
   * - trst_n
     - The TAP state and instruction.
     - Nothing. A running BIST continues and a start already sent goes ahead.
     - Select BIST_STATUS again to read the result.

While ``hresetn`` is low, from its assertion on, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY. They stay so at the release, because the slave has reached OKAY on the edges of the reset. If ``hresetn`` falls again while the slave holds an access taken on the first or second rising edge of ``hclk`` after a release (or the third, if the first synchronizer stage resolves the release late), ``ahb_hreadyout`` stays 0 for up to three rising edges of ``hclk`` of the new reset, until the slave drops the access. An AHB access whose address phase is sampled on the first rising edge of ``hclk`` after ``hresetn`` rises is held while the slave leaves its reset and then answered normally, with two wait states, or three if the first synchronizer stage resolves the release late. One sampled on the second edge, with none on the first, gets one wait state, or two in the late case. A read of SIZE returns its reset value, and a write to SIZE or TILE_EN waits longer, until the resent configuration has reached the core. An operand beat offered in the first ``clk`` cycle after ``rst_n`` ends is not taken, because ``op_ready`` stays low until the configuration arrives.

The TAP stays in Test-Logic-Reset for the first two rising edges of ``tck`` after ``trst_n`` ends, whatever ``tms`` is, because its reset is released through the synchronizer. Hold ``tms`` at 1 for those edges, or begin a scan from the third edge.
