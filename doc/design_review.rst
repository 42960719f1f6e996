==========================
Surcova-SYRK Design Review
==========================

The plan was reviewed before design work by working concrete cases through it. Findings R1 to R10 come from the first review and S1 to S3 from a second review of the clocking and configuration rules. F1 to F9 come from a review of the near-square floorplan before its first layout, worked from the requirements and the specification's floorplan, sizes and power grid sections alone. E1 to E7 come from a review of ECO 1 (panel interrupt coalescing, version 0x02), worked through release 1.0's status crossing and AHB slave at the count's limits, with PANEL_IRQ written during a count, with each reset in mid-count and at the new address decode. Every fix is part of the Surcova-SYRK Specification or, for E1 to E7, of its Interface, section Panel interrupt coalescing.

The last column gives what the covering test or run showed for release 1.0 (``runs/release_1.rst``): ``make signoff`` of 3a8d28c, and the release-bar runs of the same build made again, with the bench of 78a92b2 (``runs/top_release2.txt``). The model tests and the unit benches are not part of sign-off, so their column gives CI of 6b9b7af. For E1 to E7 it gives the runs of the patched RTL made so far.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 21 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Covering test now
   * - R1
     - N = 64, K = 48, C = 6. A mirror buffer gives one FP64 a cycle, and about 680 values of a round must be sent before the next job's first drain rewrites the partial memories 144 cycles later. The tiles stall and throughput falls below the 85% target.
     - serious
     - Final results stay in the partial memories and are sent by rows from there, three reads a cycle. Only the transposed columns use the mirror buffers. The segment order starts with {6, 7}, and the first drain of a job waits until the mirror has read every final result.
     - ``+test=workload`` (``FIGURE slice_products_pct``), ``+test=backpressure``, model throughput estimate
     - Passes: in the top's release-bar run ``+test=workload`` measured 90.68% (sign-off figure ``bench_slice_products_pct``), and ``+test=backpressure`` passed with every result checked.
   * - R2
     - A group with m partners has 8(1 + m) columns. With C = 5 no N gives whole jobs, and with C = 6 or 3 only N = 40, 48 and 64 do. The best C = 5 table at N = 64 has 58 jobs in eight rounds.
     - serious
     - Each lane has a valid bit, and the last job of a group can carry idle lanes. C = 5 is not permitted.
     - Model tests of the job table for every N and C = 3, 4, 6 and of C = 5 at N = 64, ``+test=small``
     - Passes: the model tests in CI of 6b9b7af, and ``+test=small`` (N = 8, 16, 24, 56, 40 with idle lanes) in the release-bar run on the RTL and both netlists.
   * - R3
     - C = 6. The own columns of a group fill one job and two lanes of the next. Sending the whole transpose repeats 16 diagonal values, and skipping it loses 32.
     - minor
     - Only the columns outside the group's own diagonal block are transposed and sent.
     - Model test that every element appears once at N = 64 and N = 24, bench comparison of every beat in ``+test=workload`` and ``+test=small``
     - Passes: the model test in CI of 6b9b7af, and the beat-by-beat comparison of ``+test=workload`` and ``+test=small`` in the release-bar run on the RTL and both netlists.
   * - R4
     - The column word passes the tile input register and then the lane buffer, so the column port takes seven cycles to the product register instead of six.
     - minor
     - The lane buffer is the column input register, so both ports take the same number of edges from the SRAM access to the product register (seven, with the two crossbar stages).
     - Tile assertion of two edges from each port to the product register, crossbar and bank latency check
     - Passes: the tile assertions run in every bench run of the release-bar run on the RTL. No check measures the bank and crossbar part of the latency on its own.
   * - R5
     - ``fakeram_256x64`` is 16.72 µm × 42 µm with all pins on one vertical edge. Turning the banks to face an east-west channel makes a row of twelve 504 µm long and the die about 560 µm × 330 µm.
     - serious
     - The banks keep R0 or MY in face-to-face pairs sharing a 10 µm pin channel, six pairs a row (about 260 µm).
     - Top floorplan run and the flow's floorplan check (orientation, channel widths)
     - Passes: ``make check-floorplan`` in the release run (37 macros in their orientations, channels at most 11.82 µm).
   * - R6
     - Sign-off takes the average power of the workload. The tiles compute about 90% of a panel, so the drop reads about 10% low, and 2.4% there is about 2.6% at peak.
     - minor
     - The IR analysis takes its power from a window of the workload in which every tile computes.
     - Top sign-off run with the power window from figures printed by ``+test=workload``
     - Passes: the top's release-bar run took its power from 12,867.9 to 20,943.8 ns of ``+test=workload``, and its static drop reads VDD 1.79% (12.6 mV) and VSS 1.52% against the 2.0% limit.
   * - R7
     - After a BIST run the TAP toggle and the core's acknowledge are both 1. A ``trst_n`` pulse clears the toggle, and the core starts March C− in the middle of a panel. A lone ``rst_n`` leaves the AHB side with register values the core has lost.
     - serious
     - Each domain synchronizes the other resets and clears its own end of each handshake. A core-in-reset flag in ``hclk`` gives AHB errors. The minimum reset lengths cover the other domains (see S1).
     - ``+test=resets``, ``+test=bist``
     - Passes: ``+test=resets`` and ``+test=bist`` (``trst_n`` and ``rst_n`` swept across the BIST start) in the release-bar run on the RTL and both netlists.
   * - R8
     - A row with a = (2^53 − 2^31) · 2^971 has E_i = 2046. Partials scaled by their row exponents give +inf and −inf, so C_ii is NaN instead of +inf.
     - serious
     - Partials carry only their 2^(8(12 − d_last)) weights, and 2^(E_i + E_j − 2152) is applied once at the end.
     - Model test (+inf on the diagonal, −inf off it), ``+test=special`` with the ``special`` case
     - Passes: the model test in CI of 6b9b7af, and ``+test=special`` in the release-bar run on the RTL and both netlists.
   * - R9
     - The next panel loads as soon as the last round has left the banks, but the FP unit scales that round for up to about 208 more cycles at K = 48. Rows 0 to 16 of the new panel have overwritten their exponents by then.
     - serious
     - Row exponents and flags have one 64-entry table for each panel.
     - Model test that the ``backtoback`` panels give a different result for every shared row if the previous panel's exponents were used, ``+test=backtoback`` at K = 8 and K = 48
     - Passes: the model test in CI of 6b9b7af, and ``+test=backtoback`` in the release-bar run on the RTL and both netlists.
   * - R10
     - IEEE 1149.1 launches ``tdo`` on the falling edge of ``tck``. With 50% of the period taken outside, nothing is left inside.
     - minor
     - ``tdo`` has a 25% budget, counted from its launch on the falling edge.
     - Sign-off timing of ``tdo`` in the func mode
     - Passes: in the top's release-bar run, ``tdo`` in the func mode has an output setup slack of +4.55 ns at SS and an output hold slack of +10.17 ns at FF, with 5 ns (25%) taken outside.
   * - S1
     - A reset that clears another domain's handshake flops asynchronously can invent a request. For example, ``hresetn`` clearing the core's acknowledge would show the AHB side a request as done that the core never took.
     - serious
     - No reset reaches another domain's flops directly. The sending end clears its toggle on the receiver's reset and holds it through its own, the receiving end absorbs changes during either reset, toggle synchronizers have four stages, and the minimum reset lengths include the other clocks.
     - ``+test=resets`` (each reset alone and together at the minimum length, in every cycle of a crossing)
     - Passes: ``+test=resets`` in the release-bar run on the RTL and both netlists. The register and TAP unit benches, which sweep each reset over a transfer at the minimum lengths, pass in CI of 6b9b7af.
   * - S2
     - Software writes SIZE from 64 × 48 to 8 × 8 while beat 300 of a panel loads. If the core used the new size at once, the panel would end at another beat and every later panel would start in mid-row.
     - serious
     - N, K and TILE_EN are captured at a panel's first accepted beat and travel with it to its ``res_last``. A write during a panel takes effect at the next panel.
     - ``+test=ahb`` (SIZE and TILE_EN written during a panel)
     - Passes: ``+test=ahb`` and ``+test=backtoback``, which rewrites SIZE right after the previous panel's first beat, in the release-bar run on the RTL and both netlists.
   * - S3
     - After ``hresetn`` SIZE reads 64 × 48 on the AHB side while the core still holds an older size, and after ``rst_n`` the core holds no size at all. The next panel would load with a size that software does not see.
     - serious
     - After either reset ends the AHB side resends every configuration register, and ``op_ready`` stays low for a new panel until the core has them.
     - ``+test=resets`` (an operand beat and an AHB access in the first cycle after each reset)
     - Passes: ``+test=resets`` in the release-bar run, and the register unit bench (an access in the first cycle after each reset, configuration resent) in CI of 6b9b7af.
   * - F1
     - Strip height. At 66 µm the strip has 1,375 M4 and about 800 free M6 tracks west to east, against 1,583 and 1,188 at the 76 µm that routed, and the section gives no count of the west-east buses that would justify the lower height.
     - serious
     - The height is decided at global route, as the section says, and the area goal bounds it at about 71 µm at this width. The 66 µm strip was routed globally before any later stage.
     - Global route of the near-square top (``runs/top_floorplan_1.rst``)
     - Global route of the trial left 5 gcell edges over their adjusted capacity, all with free tracks, and 3.9% of the die above what detailed routing can fill (worst 120%). On the release build, detailed routing and the ECO stage ended with no router violations, and the release-bar run's routing check found no violation, short or open.
   * - F2
     - Bump grid. With the first bump 25 µm from the south-west corner, the east column stands 9.3 µm inside the die, its eight plates lose 7 of 17 fingers to the 6 µm edge rule, and their bumps land on 4 fingers instead of 5. The south-west corner is 79 µm from the nearest VDD bump.
     - moderate
     - The bump grid is centred on the die (17.13 µm and 17.24 µm margins), so every plate keeps at least 12 fingers and all 5 landing fingers. The IR sources are written from the same rule.
     - ``scripts/bump_sources.py`` and the power grid stage, static IR drop in sign-off
     - The grid and the sources follow the rule. The release-bar run's static drop reads VDD 1.79% and VSS 1.52% against the 2.0% limit.
   * - F3
     - Operand input budget. 0.35 · 714 ps − 21 ps leaves 229 ps inside, but flop setup and any lead of the west-end register clock over the mean clock arrival, which the port budgets count from, also come out of it. ``op_ready`` needs the opposite skew. No minimum input delay is stated, so hold at FF cannot be checked from the section.
     - serious
     - The clock plan gives the operand input registers and the ``op_ready`` register a stated latency window around the mean arrival (see the specification's Clock tree section), and the minimum input delay is the one in the top's port constraints.
     - Sign-off slack and clocks checks of the top (port paths in func, shift and bist at SS and FF)
     - Passes: the release-bar run's slack and clocks checks (60 of 60 and 33 of 33 items), setup +7.6 ps at SS and hold +8.1 ps at FF.
   * - F4
     - Control pins. The section said about 60 signals pass the middle channel between the south tiles, but all 94 clock, reset, AHB and test pins do. That channel also lines up with the pin channel of bank pair 3 in the T-copy row.
     - minor
     - The count is corrected to 94. The signals cross the bank row on M5 and above, where the banks leave the layers free.
     - ``make check-floorplan`` (pin sides), detailed routing
     - Passes: ``check-floorplan`` in the release run, and no router violation on the release build.
   * - F5
     - Scan pins. "In the west end" and "in the east end" read as the west and east edges, which would break the rule that test pins are on the south edge.
     - minor
     - The section now says that every scan pin is on the south edge, below the ends and in the south channels.
     - ``make check-floorplan`` (``scan_*`` on S)
     - Passes: ``check-floorplan`` in the release run.
   * - F6
     - East end. The bank rows end at 292.64 µm, so 49.6 µm of spine lies east of them, not 51.6 µm or 52 µm. The stacked register files block M1 to M4 over 103 µm of the spine's 150 µm height, between the drain and the ``res_*`` pins.
     - minor
     - The figures are corrected. The result data runs around the stack and over it on M5 to M7.
     - Detailed routing and sign-off timing of the result outputs
     - Passes: no router violation on the release build, and the release-bar run's slack check passes in every mode and corner.
   * - F7
     - Strap pitches. The 4.32 µm M5 to M7 pitch is 67.5 tracks of M6 and M7, the 6.25 µm M8 pitch is 78.1 tracks, and the register files' 1.08 µm straps are off the M5 and M6 tracks, so every other strap sits half a track off.
     - minor
     - Kept. The straps are special wires, which the router avoids, and the grid passed DRC and routing in the sign-off run of the previous floorplan with the same pitches.
     - Sign-off DRC and routing checks
     - Passes: the release-bar run's DRC (3 of 3 items, no marker outside the rules that stock blocks break) and routing checks (6 of 6).
   * - F8
     - Power grid text. The plate is 46.6 × 48 µm, not a 48 µm square, and the kit's technology LEF gives the 2 µm width limit to M8, not M9. The per-bump current is about 19 mA at peak at 0.7 V, and the 29 macros count 214 mW.
     - minor
     - The figures are corrected. The M9 fingers stay at 1.8 µm, because the kit's DRC deck limits M9 to 2 µm as well (rule M9.W.5), though its LEF does not.
     - Sign-off DRC
     - Passes: the release-bar run's DRC check, with no marker outside the rules that stock blocks break.
   * - F9
     - Bank-to-tile latency. The farthest bank pin channel is about 300 µm west and 87 µm south of the east tiles' port edge, and the section places no pipeline stage for it.
     - minor
     - The crossbar has two register stages between the bank output register and the tile (see R4), and the second sits in the strip beside each tile.
     - Sign-off setup at SS, crossbar and tile latency assertions
     - Passes: the release-bar run reads setup +7.6 ps at SS, and the crossbar and tile latency assertions pass in every bench run on the RTL.
   * - E1
     - PANEL_IRQ = 1, the reset value. Release 1.0 sets bit 0 from the panel event bit of a status transfer. The snapshot takes the event of its own ``clk`` cycle but PANELS of the cycle before, so a panel end on the snapshot edge reaches IRQ_STATUS one transfer before PANELS counts it. A count taken from PANELS sets bit 0 up to one transfer (12.9 ns) later than release 1.0 did.
     - minor
     - Kept. Bit 0 is now set in the transfer that makes PANELS include the panel, so software that reads PANELS on the interrupt always finds it counted. The event bit has no reader and leaves the status bundle.
     - The release bench's panel interrupt cases in ``+test=ahb``, and to be covered by the ECO bench patch
     - The twelve release bench runs passed on the patched RTL with only their ID and 0x20 expectations changed. The ECO bench patch is not yet there.
   * - E2
     - Two panels back to back, the second with N = 8. A status round trip takes up to 18 ``clk`` cycles and the second panel has only 16 result beats, so the plan does not rule out one transfer carrying both ends under one event bit. Counting event bits would then count one panel, and a batch of such panels would raise its interrupt late. The release bench's closest panel ends are 365 ``clk`` cycles apart (``+test=backtoback``), so no run has shown two ends in one transfer.
     - serious
     - The count adds PANELS minus the PANELS of the last counted transfer. Panel ends past PANEL_IRQ in the same transfer are dropped when the count restarts, as the Interface states.
     - To be covered by the ECO bench patch
     - Not yet run in the top bench.
   * - E3
     - PANEL_IRQ = 0xFFFF with the count at 0xFFFE and a transfer that brings two panel ends. A 16-bit sum wraps to 0 and the 65,535th panel sets no bit.
     - serious
     - The sum and the compare are 17 bits wide, and the compare is "reached or passed".
     - To be covered by the ECO bench patch (a count of 0xFFFF, or the largest that a run can reach)
     - Not yet run in the top bench.
   * - E4
     - Write of 0 to PANEL_IRQ. Taken as a limit, 0 is reached by every status transfer, one about every 12 ns, so ``irq`` would be raised without a panel.
     - serious
     - The write is ignored, does not restart the count, and sets STATUS.CFG_ERR and IRQ_STATUS bit 2, as a write of 0 to TILE_EN does.
     - To be covered by the ECO bench patch
     - Not yet run in the top bench.
   * - E5
     - PANEL_IRQ lowered from 10 to 2 after 5 panels. With an equality compare and no restart the count passes 2 and sets no bit until it wraps after 65,536 panels. A panel end in the same cycle as the write could also be lost or counted twice.
     - serious
     - An accepted write restarts the count at 0, and the compare is "reached or passed". Panel ends that arrive in the cycle of the write are counted first, against the old value, and so are counted once. The outcome of each meeting is listed in the Interface, section Where requests meet.
     - To be covered by the ECO bench patch
     - Not yet run in the top bench.
   * - E6
     - ``hresetn`` alone in mid-count, with PANELS at 40 in the core. The status copy on ``hclk`` resets to 0, and the first transfer after the reset shows PANELS = 40, so a count taken from the copy would add 40 panels at once and raise a false interrupt. ``rst_n`` alone is the mirror case: the core clears PANELS while the copy holds 40, and the difference wraps to 65,496.
     - serious
     - The slave keeps its own reference of PANELS. It is 0 while it sees the core in reset, and after a fabric reset it is unknown until the first transfer, which only sets it. ``rst_n`` alone keeps the count and PANEL_IRQ, and ``hresetn`` sets them to 0 and 1.
     - To be covered by the ECO bench patch (each reset alone in mid-count)
     - Not yet run in the top bench.
   * - E7
     - Address decode. Release 1.0 takes ERROR for any of address bits 7 to 5 and indexes with bits 4 to 2. Widening the index to bits 5 to 2 and checking only bits 7 and 6 would let 0x24 to 0x3C read 0 with OKAY.
     - minor
     - ERROR is given for bit 7 or 6, or for bit 5 with any of bits 4 to 2, so 0x20 is the only new address.
     - Release bench's unmapped-address case in ``+test=ahb`` (0x20, 0x24, 0x80, 0xFC), and to be covered by the ECO bench patch
     - In the release bench run on the patched RTL, 0x24, 0x80 and 0xFC got ERROR and 0x20 got OKAY, as version 0x02 requires. The release run fails there on its 0x20 expectation.
