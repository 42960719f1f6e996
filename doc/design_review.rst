==========================
Surcova-SYRK Design Review
==========================

The plan was reviewed before design work by working concrete cases through it. Findings R1 to R10 come from the first review and S1 to S3 from a second review of the clocking and configuration rules. F1 to F9 come from a review of the near-square floorplan before its first layout, worked from the requirements and the specification's floorplan, sizes and power grid sections alone. Every fix is part of the Surcova-SYRK Specification.

The last column says whether the covering test or run exists and what it gave in the regression (``make test``) at the commit named in the README. The model tests run with ``python3 -m pytest -q model``.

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
     - Exists and passes: ``+test=workload`` measured 90.72%, ``+test=backpressure`` holds ``res_ready`` low for thousands of cycles and checks every result.
   * - R2
     - A group with m partners has 8(1 + m) columns. With C = 5 no N gives whole jobs, and with C = 6 or 3 only N = 40, 48 and 64 do. The best C = 5 table at N = 64 has 58 jobs in eight rounds.
     - serious
     - Each lane has a valid bit, and the last job of a group can carry idle lanes. C = 5 is not permitted.
     - Model tests of the job table for every N and C = 3, 4, 6 and of C = 5 at N = 64, ``+test=small``
     - Exists and passes: the model tests and ``+test=small`` (N = 8, 16, 24, 56, 40 with idle lanes).
   * - R3
     - C = 6. The own columns of a group fill one job and two lanes of the next. Sending the whole transpose repeats 16 diagonal values, and skipping it loses 32.
     - minor
     - Only the columns outside the group's own diagonal block are transposed and sent.
     - Model test that every element appears once at N = 64 and N = 24, bench comparison of every beat in ``+test=workload`` and ``+test=small``
     - Exists and passes: the model test and the beat-by-beat comparison of ``+test=workload`` and ``+test=small``.
   * - R4
     - The column word passes the tile input register and then the lane buffer, so the column port takes seven cycles to the product register instead of six.
     - minor
     - The lane buffer is the column input register, so both ports take the same number of edges from the SRAM access to the product register (seven, with the two crossbar stages).
     - Tile assertion of two edges from each port to the product register, crossbar and bank latency check
     - Exists and passes: the tile assertions run in every bench run. No check measures the bank and crossbar part of the latency on its own.
   * - R5
     - ``fakeram_256x64`` is 16.72 µm × 42 µm with all pins on one vertical edge. Turning the banks to face an east-west channel makes a row of twelve 504 µm long and the die about 560 µm × 330 µm.
     - serious
     - The banks keep R0 or MY in face-to-face pairs sharing a 10 µm pin channel, six pairs a row (about 260 µm).
     - Top floorplan run and the flow's floorplan check (orientation, channel widths)
     - Exists and passes: the top floorplan and ``make check-floorplan`` (37 macros in their orientations, channels of 10 µm).
   * - R6
     - Sign-off takes the average power of the workload. The tiles compute about 90% of a panel, so the drop reads about 10% low, and 2.4% there is about 2.6% at peak.
     - minor
     - The IR analysis takes its power from a window of the workload in which every tile computes.
     - Top sign-off run with the power window from figures printed by ``+test=workload``
     - Partly: ``+test=workload`` prints the window (``window_start_ns``, ``window_end_ns``) and the top configuration uses it. The IR analysis itself has not run.
   * - R7
     - After a BIST run the TAP toggle and the core's acknowledge are both 1. A ``trst_n`` pulse clears the toggle, and the core starts March C− in the middle of a panel. A lone ``rst_n`` leaves the AHB side with register values the core has lost.
     - serious
     - Each domain synchronizes the other resets and clears its own end of each handshake. A core-in-reset flag in ``hclk`` gives AHB errors. The minimum reset lengths cover the other domains (see S1).
     - ``+test=resets``, ``+test=bist``
     - Exists and passes: ``+test=resets`` and ``+test=bist`` (``trst_n`` and ``rst_n`` swept across the BIST start).
   * - R8
     - A row with a = (2^53 − 2^31) · 2^971 has E_i = 2046. Partials scaled by their row exponents give +inf and −inf, so C_ii is NaN instead of +inf.
     - serious
     - Partials carry only their 2^(8(12 − d_last)) weights, and 2^(E_i + E_j − 2152) is applied once at the end.
     - Model test (+inf on the diagonal, −inf off it), ``+test=special`` with the ``special`` case
     - Exists and passes: the model test and ``+test=special``.
   * - R9
     - The next panel loads as soon as the last round has left the banks, but the FP unit scales that round for up to about 208 more cycles at K = 48. Rows 0 to 16 of the new panel have overwritten their exponents by then.
     - serious
     - Row exponents and flags have one 64-entry table for each panel.
     - Model test that the ``backtoback`` panels give a different result for every shared row if the previous panel's exponents were used, ``+test=backtoback`` at K = 8 and K = 48
     - Exists and passes: the model test and ``+test=backtoback``.
   * - R10
     - IEEE 1149.1 launches ``tdo`` on the falling edge of ``tck``. With 50% of the period taken outside, nothing is left inside.
     - minor
     - ``tdo`` has a 25% budget, counted from its launch on the falling edge.
     - Sign-off timing of ``tdo`` in the func mode
     - The limit is in the top constraints and ``signoff run --early`` reads them. Sign-off timing of ``tdo`` has not run.
   * - S1
     - A reset that clears another domain's handshake flops asynchronously can invent a request. For example, ``hresetn`` clearing the core's acknowledge would show the AHB side a request as done that the core never took.
     - serious
     - No reset reaches another domain's flops directly. The sending end clears its toggle on the receiver's reset and holds it through its own, the receiving end absorbs changes during either reset, toggle synchronizers have four stages, and the minimum reset lengths include the other clocks.
     - ``+test=resets`` (each reset alone and together at the minimum length, in every cycle of a crossing)
     - Exists and passes: ``+test=resets``, and the register and TAP unit benches, which sweep each reset over a transfer at the minimum lengths.
   * - S2
     - Software writes SIZE from 64 × 48 to 8 × 8 while beat 300 of a panel loads. If the core used the new size at once, the panel would end at another beat and every later panel would start in mid-row.
     - serious
     - N, K and TILE_EN are captured at a panel's first accepted beat and travel with it to its ``res_last``. A write during a panel takes effect at the next panel.
     - ``+test=ahb`` (SIZE and TILE_EN written during a panel)
     - Exists and passes: ``+test=backtoback`` rewrites SIZE right after the previous panel's first beat.
   * - S3
     - After ``hresetn`` SIZE reads 64 × 48 on the AHB side while the core still holds an older size, and after ``rst_n`` the core holds no size at all. The next panel would load with a size that software does not see.
     - serious
     - After either reset ends the AHB side resends every configuration register, and ``op_ready`` stays low for a new panel until the core has them.
     - ``+test=resets`` (an operand beat and an AHB access in the first cycle after each reset)
     - Exists and passes: ``+test=resets`` and the register unit bench (an access in the first cycle after each reset, configuration resent).
   * - F1
     - Strip height. At 66 µm the strip has 1,375 M4 and about 800 free M6 tracks west to east, against 1,583 and 1,188 at the 76 µm that routed, and the section gives no count of the west-east buses that would justify the lower height.
     - serious
     - The height is decided at global route, as the section says, and the area goal bounds it at about 71 µm at this width. The 66 µm strip was routed globally before any later stage.
     - Global route of the near-square top (``runs/top_floorplan_1.rst``)
     - Global route left 5 gcell edges over their adjusted capacity, all with free tracks, and 3.9% of the die above what detailed routing can fill (worst 120%), as the 76 µm strip did. Detailed routing ended with no violations.
   * - F2
     - Bump grid. With the first bump 25 µm from the south-west corner, the east column stands 9.3 µm inside the die, its eight plates lose 7 of 17 fingers to the 6 µm edge rule, and their bumps land on 4 fingers instead of 5. The south-west corner is 79 µm from the nearest VDD bump.
     - moderate
     - The bump grid is centred on the die (17.13 µm and 17.24 µm margins), so every plate keeps at least 12 fingers and all 5 landing fingers. The IR sources are written from the same rule.
     - ``scripts/bump_sources.py`` and the power grid stage, static IR drop in sign-off
     - The grid and the sources follow the rule. The drop is measured in the top's sign-off run (README).
   * - F3
     - Operand input budget. 0.35 · 714 ps − 21 ps leaves 229 ps inside, but flop setup and any lead of the west-end register clock over the mean clock arrival, which the port budgets count from, also come out of it. ``op_ready`` needs the opposite skew. No minimum input delay is stated, so hold at FF cannot be checked from the section.
     - serious
     - The clock plan gives the operand input registers and the ``op_ready`` register a stated latency window around the mean arrival (see the specification's Clock tree section), and the minimum input delay is the one in the top's port constraints.
     - Sign-off slack and clocks checks of the top (port paths in func, shift and bist at SS and FF)
     - Measured in the top's sign-off run (README).
   * - F4
     - Control pins. The section said about 60 signals pass the middle channel between the south tiles, but all 94 clock, reset, AHB and test pins do. That channel also lines up with the pin channel of bank pair 3 in the T-copy row.
     - minor
     - The count is corrected to 94. The signals cross the bank row on M5 and above, where the banks leave the layers free.
     - ``make check-floorplan`` (pin sides), detailed routing
     - ``check-floorplan`` passes on the placed top, and detailed routing ended with no violations.
   * - F5
     - Scan pins. "In the west end" and "in the east end" read as the west and east edges, which would break the rule that test pins are on the south edge.
     - minor
     - The section now says that every scan pin is on the south edge, below the ends and in the south channels.
     - ``make check-floorplan`` (``scan_*`` on S)
     - Passes on the placed top.
   * - F6
     - East end. The bank rows end at 292.64 µm, so 49.6 µm of spine lies east of them, not 51.6 µm or 52 µm. The stacked register files block M1 to M4 over 103 µm of the spine's 150 µm height, between the drain and the ``res_*`` pins.
     - minor
     - The figures are corrected. The result data runs around the stack and over it on M5 to M7.
     - Detailed routing and sign-off timing of the result outputs
     - Detailed routing ended with no violations. Output timing is measured in the top's sign-off run (README).
   * - F7
     - Strap pitches. The 4.32 µm M5 to M7 pitch is 67.5 tracks of M6 and M7, the 6.25 µm M8 pitch is 78.1 tracks, and the register files' 1.08 µm straps are off the M5 and M6 tracks, so every other strap sits half a track off.
     - minor
     - Kept. The straps are special wires, which the router avoids, and the grid passed DRC and routing in the sign-off run of the previous floorplan with the same pitches.
     - Sign-off DRC and routing checks
     - Passed on the build of 2ecb9da. Measured again in the top's sign-off run (README).
   * - F8
     - Power grid text. The plate is 46.6 × 48 µm, not a 48 µm square, and the kit's technology LEF gives the 2 µm width limit to M8, not M9. The per-bump current is about 19 mA at peak at 0.7 V, and the 29 macros count 214 mW.
     - minor
     - The figures are corrected. The M9 fingers stay at 1.8 µm, because the kit's DRC deck limits M9 to 2 µm as well (rule M9.W.5), though its LEF does not.
     - Sign-off DRC
     - Passed on the build of 2ecb9da.
   * - F9
     - Bank-to-tile latency. The farthest bank pin channel is about 300 µm west and 87 µm south of the east tiles' port edge, and the section places no pipeline stage for it.
     - minor
     - The crossbar has two register stages between the bank output register and the tile (see R4), and the second sits in the strip beside each tile.
     - Sign-off setup at SS, crossbar and tile latency assertions
     - Measured in the top's sign-off run (README).
