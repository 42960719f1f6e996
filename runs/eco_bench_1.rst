ECO 1 bench 1
=============

The RTL patch of ECO 1 (panel interrupt coalescing, version 0x02) was run
against release 1.0's top bench before the bench patch exists. The sources
were ``build/eco/src`` from ``make eco-src`` at commit 259f204, with no
``eco/panel_irq/tb.patch``, and the runs were the twelve that
``designs/syrk_top_eco.json`` lists, built and run with
``BENCH_JOBS=2 make eco-bench`` (``scripts/run_bench.sh``).

Release bench on the patched RTL
--------------------------------

All twelve runs fail, and every failure is an expectation of version 0x01.
Each run reads ID in its power-up sequence and expects bits 15 to 8 to be
0x01::

  workload       FAIL        7.6  ERROR 169.607 ns: ID reads 0x53590206

``+test=resets`` also reads ID during and after each reset, and ``+test=ahb``
compares ID twice and takes 0x20 for an unmapped address::

  ERROR 856.475 ns: unmapped or misaligned:  read of 0x20 with size 2 got OKAY
  ERROR 930.731 ns: STATUS after error responses: register 0x0c reads 0x00000008, expected 0x00000000 (mask 0xffffffff)
  ERROR 3662.495 ns: IRQ_STATUS panel bit: register 0x14 reads 0x00000005, expected 0x00000001 (mask 0x0000000f)

The last two lines follow from the first. The run's write of 0 to 0x20 is
now a refused write of 0 to PANEL_IRQ, which sets STATUS.CFG_ERR and
IRQ_STATUS bit 2 as the Surcova-SYRK Interface requires. The addresses 0x24,
0x80, 0xFC, 0x05 and 0x0E of the same case still got ERROR.

Bench with the version expectations changed
-------------------------------------------

The bench patch must change those expectations in ``tb/syrk_tb.sv``. The
four compares of ID bits 31 to 8 with ``24'h5359_01`` (power-up and three in
``+test=resets``) and the two whole-word ID compares of ``+test=ahb`` must
expect version 0x02, and the unmapped address 0x20 must become one above
0x20. A copy of the release bench
with exactly these changes (0x28 for the address) ran on the same patched
sources in a scratch folder, and all twelve runs passed:

==============  ======  =======================================
Run             Result  Figures
==============  ======  =======================================
workload        PASS    slice products 90.68%, 15,562 cycles
quarter         PASS
idle            PASS
backpressure    PASS
stalls          PASS
small           PASS
special         PASS
backtoback      PASS
resets          PASS
ahb             PASS
bist            PASS
bist_fault      PASS
==============  ======  =======================================

The workload figures equal release 1.0's. These runs do not write PANEL_IRQ,
so they check that version 0x02 behaves as release 1.0 at PANEL_IRQ = 1 and
nothing of the new register beyond its address.

Unit benches and other checks
-----------------------------

The release unit bench of the registers (``tb/unit/syrk_regs_tb.sv``) fails
on the patched RTL with the same kind of errors: ID read three times as
0x5359_0206 and 0x20 not refused. The bench of the configuration wait
(``tb/unit/syrk_regs_wait_tb.sv``) passes. CI runs both on the release RTL,
where they still pass. Their version 0x02 expectations also belong in the
bench patch.

Verilator's lint with ``-Wall`` on the patched top gives the 38 warnings of
release 1.0 in the same files, with the unused write data bits of the AHB
slave now reported as 31 to 16 instead of 31 to 11. Synthesis of the patched
top with ``tools/synth.tcl``, the release tile's slow view and two threads
gave 26,280 registers (release 1.0's synthesis: 26,233), which is the 50
flops added and 3 removed that the Surcova-SYRK Specification lists. With
ideal clocks and no wires at SS, the worst ``hclk`` path into the panel count
has +252.8 ps and the one into IRQ_STATUS bit 0 +305.1 ps.

Not run
-------

The ECO's own cases (counts of 1, 2 and 0xFFFF, a write of 0, a write during
a count, each reset in mid-count, the meeting cases, ID and the address
decode) wait for the bench patch. A count of 0xFFFF needs 65,535 panels,
far more than the 40 seconds that all runs of the bench may take together.
The closest panel ends in the release bench are 365 ``clk`` cycles apart, so
no run brought two panel ends in one status transfer. Sign-off's checks were
not run on the patched RTL.
