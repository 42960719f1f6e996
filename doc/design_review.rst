==========================
Surcova-SYRK Design Review
==========================

The plan was reviewed before design work by working concrete cases through it. Findings R1 to R10 come from the first review and S1 to S3 from a second review of the clocking and configuration rules. Every fix is part of the Surcova-SYRK Specification.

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
