ECO 1 bench 2
=============

The bench patch of ECO 1 (``eco/panel_irq/tb.patch``) adds the checks of
version 0x02 to the top bench. They were written from the Surcova-SYRK
Interface, section Panel interrupt coalescing, its table Where requests meet
and its table Resets during a transfer, without the RTL patch. The patch adds
``tb/syrk_tb_panel_irq.sv`` and changes ``tb/syrk_tb.sv`` where version 0x02
changes what the release runs see: ID[15:8] reads 0x02, and the unmapped
address 0x20 of ``+test=ahb`` becomes 0x3C. It also brings the unit bench of
the registers (``tb/unit/syrk_regs_tb.sv``) to the new ID and takes 0x24 as
its unmapped read.

Sign-off's design check allows twelve bench runs, and release 1.0 has twelve.
A design file with a thirteenth run was refused (``fail bench/runs: 13 runs
(at most 12)``). The checks therefore run at the end of the AHB run, which
``designs/syrk_top_eco.json`` now lists as ``+test=ahb +panel_irq``.
``+test=panel_irq`` runs them alone after the power-up reset.

Checks
------

Every count is made with panel 0 of the small case (N = 8, K = 8, 387 ns
back to back). IRQ_STATUS is read at least 20 ``hclk`` cycles (28.6 ns) after
the last ``res_last`` beat, past the 23.6 ns bound.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - What the run does and expects
     - Interface statement
   * - ID and reset value
     - ID[31:8] reads 0x5359_02 in every run, and PANEL_IRQ reads 1 after reset.
     - Register table, rows ID and PANEL_IRQ
   * - Read-back
     - 0x2, 0xFFFF, 0x8000 and 0x5A5A read back, and 0xABCD_00A5 reads 0xA5.
     - Bits 31 to 16 of a write are ignored and read 0.
   * - Address decode
     - Reads and writes of every word from 0x24 to 0x44, of 0x7C, 0x80, 0xC0, 0xFC, 0x21 and 0x23, and of 0x20 with every other size get ERROR, each seen as ``ahb_hresp`` with ``ahb_hreadyout`` low and then high. PANEL_IRQ keeps its value, and 0x20 answers OKAY with no wait state.
     - An address above 0x20, not word aligned or not a word access gets a two-cycle ERROR response.
   * - Count of 1
     - Two panels, with bit 0 and ``irq`` checked after each.
     - PANEL_IRQ = 1 sets bit 0 for every panel.
   * - Count of 2
     - No event after one panel and an event after two, with IRQ_ENABLE at 0. A count begun with bit 0 still set completes.
     - The count is kept whether or not IRQ_ENABLE bit 0 is set and whether or not bit 0 is 1.
   * - Count of 16 and 0xFFFF
     - At 0xFFFF no event in 16 panels. At 16 none after 15 panels and an event on the 16th.
     - The count reaches PANEL_IRQ and sets bit 0.
   * - Write of 0
     - 0 and 0xFFFF_0000 are written after one panel at 2. PANEL_IRQ stays 2, CFG_ERR and IRQ_STATUS bit 2 are set, and the next panel completes the count.
     - The write is ignored, does not restart the count and sets CFG_ERR and IRQ_STATUS bit 2.
   * - Write during a count
     - 2 written again after one panel, and 3 lowered to 2 after one panel. No event one panel later, and an event two panels later.
     - A write other than 0 restarts the count, even with the value held.
   * - rst_n in mid-count
     - At 3, one panel, then a panel whose ``res_last`` comes 24.0 ns before ``rst_n`` falls while a third panel computes. PANEL_IRQ reads 3, PANELS 0 and bit 0 is clear. The first panel after the reset sets bit 0.
     - ``rst_n`` keeps PANEL_IRQ and the count. A panel that ended 23.6 ns or more before is counted, and the panel in progress is lost.
   * - hresetn in mid-count
     - Two panels at 3, then a panel held at its last beat and released while ``hresetn`` is low. No event, PANEL_IRQ reads 1, and the next panel sets bit 0.
     - ``hresetn`` sets PANEL_IRQ to 1 and the count to 0. A panel that ended before ``hresetn`` rises is not counted.
   * - hresetn boundary
     - ``res_last`` on the eighth ``clk`` edge after ``hresetn`` rises sets bit 0.
     - A panel is counted from the eighth edge on.
   * - hresetn free window
     - ``res_last`` on the third edge. Either outcome is accepted and printed.
     - The outcome is free between the two.
   * - W1C meets a completing end
     - Bit 0 is set before, and the W1C lands on the event edge. Bit 0 stays 1 and ``irq`` never falls. Then no event after one panel, and an event after two.
     - The event wins, and the count restarts at 0.
   * - W1C meets an end
     - A count of 1 at 3, with bit 0 set and the W1C on the edge. Bit 0 is clear, and the next panel sets it.
     - Bit 0 is cleared, and the end is counted.
   * - PANEL_IRQ write meets an end
     - A count of 1 at 3, and 2 written on the edge. No event, PANEL_IRQ reads 2, none after one more panel and an event after two.
     - The ends are counted against the old value first, then the write restarts the count at 0.
   * - PANEL_IRQ write meets a completing end
     - A count of 1 at 2, and 3 written on the edge. Bit 0 is set on that edge and PANEL_IRQ reads 3. No event after two more panels, and an event after three.
     - As above
   * - Write of 0 meets a completing end
     - A count of 1 at 2, and 0 written on the edge. Bit 0 is set on that edge, PANEL_IRQ reads 2, CFG_ERR and bit 2 are set, and no event follows one more panel.
     - The write is ignored and sets CFG_ERR and bit 2, and the ends are counted against the old value and count.
   * - Event timing
     - Bit 0 is set 12.06 ns after ``res_last``, and PANELS reads 3 at the first read that finds bit 0 set.
     - Bit 0 is set at most 23.6 ns after ``res_last``, and PANELS already includes the panel end when bit 0 reads 1.

A write meets a transfer when its data phase ends on the edge that sets bit
0, and the bench cannot see that edge when no event comes of it. The meeting
cases are therefore replayed. Each trial asserts ``rst_n`` and ``hresetn``
together 0.21 ns after a rising edge of ``hclk``, for 100 ns, and then gives
the same stimulus with the same timing: configure 8 × 8, panel A at
PANEL_IRQ = 1, the trial's PANEL_IRQ value, panel A2, a write of IRQ_STATUS
and panel B. A calibration trial finds the edge that sets bit 0 for panel B
from the rise of ``irq`` one cycle later. Each meeting trial then drives its
write's address phase so that the data phase ends on that edge, and fails
when it ends anywhere else. Two of the trials raise the event and check that
it came on the calibrated edge. The writes to IRQ_STATUS and PANEL_IRQ do not
reach the core, so they do not move the status transfers.

Results
-------

On the patched RTL (``make eco-src`` with the patch of d89e491),
all twelve runs of ``designs/syrk_top_eco.json`` pass (``BENCH_JOBS=3
DESIGN=designs/syrk_top_eco.json scripts/run_bench.sh``, with the tile clock
and bank enable checks that the script adds). The build took 426 s and the
runs 89.9 s together, on a machine shared with other runs:

==============  ======  =======  ==============  ======  =======
Run             Result  Seconds  Run             Result  Seconds
==============  ======  =======  ==============  ======  =======
workload        PASS    8.9      special         PASS    5.3
quarter         PASS    13.2     backtoback      PASS    7.4
idle            PASS    0.6      resets          PASS    15.4
backpressure    PASS    2.6      ahb             PASS    15.1
stalls          PASS    1.7      bist            PASS    11.5
small           PASS    6.7      bist_fault      PASS    1.1
==============  ======  =======  ==============  ======  =======

Sign-off's own design and bench checks pass on the same sources, with a
configuration that is ``signoff/syrk_top.toml`` with its design file replaced
by ``designs/syrk_top_eco.json`` (``signoff run --only design,bench -j 3``)::

  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        17 of 17 items passed, 90 s

Sign-off's coverage check passes as well, with lines at 99.0% (1,870 of
1,888) and branches at 96.7% (800 of 827). None of the uncovered lines and
branches is in the code that the RTL patch adds. That run needs the extra
bench of ``signoff/syrk_top.toml`` (the tile clock and bank enable checks) to
take its files from ``build/eco/src``, with ``tb/syrk_tb_panel_irq.sv``,
because the patched ``tb/syrk_tb.sv`` instantiates it. With the release
``tb/`` files that bench fails on the ID::

  ERROR coverage     1 of 2 items passed, 154 s
          error run: run test=quarter of syrk_tb does not pass: BENCH FAIL, after: ERROR 169.607 ns: ID reads 0x53590206

The workload run gives 90.68% and 15,562 cycles, as in release 1.0. The
checks take the AHB run from 14 µs to 53 µs of simulated time, about 6 s of
its 15.1 s (``+test=panel_irq`` alone: 40 µs in 6.6 s). The unit bench of the
registers passes on the patched RTL (``scripts/run_periph_benches.sh regs``
on ``build/eco/src``).

On release 1.0's RTL (``rtl/`` with the patched bench) every run fails at
the ID check of the power-up reset, which is the only error of
``+test=workload``. ``+test=panel_irq`` fails with 95 errors, among them:

::

  ERROR 169.607 ns: ID reads 0x53590106
  ERROR 242.435 ns: PANEL_IRQ reset value: register 0x20 reads 0x00000000, expected 0x00000001 (mask 0xffffffff)
  ERROR 589.439 ns: an access to PANEL_IRQ got an ERROR response
  ERROR 2080.271 ns: IRQ_STATUS bit 0 after one panel at PANEL_IRQ = 2: register 0x14 reads 0x00000001, expected 0x00000000 (mask 0x00000001)
  ERROR 13738.463 ns: IRQ_STATUS bit 0 after 16 panels at PANEL_IRQ = 0xFFFF: register 0x14 reads 0x00000001, expected 0x00000000 (mask 0x00000001)
  ERROR 27105.971 ns: PANELS reads 2 right after IRQ_STATUS bit 0 was seen set, expected 3
  ERROR 33430.583 ns: data phase ended at 33430.583 ns, not on the event edge at 33429.155 ns

The PANELS line is finding E1 of the design review: release 1.0 can set bit 0
one status transfer before PANELS includes the panel. The last line comes from
the ERROR response to the PANEL_IRQ write, whose second cycle moves the end of
its data phase one edge past the event.

Two faults were planted by hand in copies of the patched RTL after the bench
was written. With an IRQ_STATUS clear that wins over a panel event in the
same cycle, ``+test=panel_irq`` fails on the W1C trial alone::

  ERROR 28703.903 ns: IRQ_STATUS bit 0 after a W1C met the completing panel end: register 0x14 reads 0x00000000, expected 0x00000001 (mask 0x00000001)
  ERROR 28703.903 ns: irq fell 1 times around a W1C that met the completing panel end

With a PANEL_IRQ write that restarts the count with the panel ends of its own
cycle in it, the run fails on the trial that writes 2 at a count of 1 toward 3::

  ERROR 33896.111 ns: IRQ_STATUS bit 0 one panel after PANEL_IRQ = 2 met a panel end: register 0x14 reads 0x00000001, expected 0x00000000 (mask 0x00000001)

No other check caught either fault, so both rest on the write landing on the
event edge.

Not checked
-----------

* A count of 0xFFFF to its event, and PANELS wrapping from 0xFFFF to 0 under
  a count. The 65,535 panels take 25 ms of simulated time, more than an hour
  at the bench's speed. The largest count taken to its event is 16.
* Several panel ends in one status transfer, and the ends past PANEL_IRQ that
  such a transfer drops (findings E2 and E3). ``+test=panel_ends``, which is
  not a sign-off run, holds the earlier panel at its last beat until an 8 × 8
  panel behind it has been computed, with an 8 × 8 and a 16 × 8 panel
  (N × K) first. Both pairs of ``res_last`` beats come 34 ``clk`` cycles apart, not
  less than 18, and the run fails on that, as it will until a stimulus
  reaches the case.
* That ``hresetn`` sets the count to 0 is seen only through PANEL_IRQ = 1,
  its reset value, because any write of PANEL_IRQ restarts the count.
* A panel that ends less than 23.6 ns before ``rst_n`` falls, whose outcome
  is free, and ``hresetn`` free cases other than the third edge.
* Two writes in consecutive data phases, because the bench's AHB master
  leaves an idle cycle between transfers.
* The meeting trials rest on the simulation being repeatable from a reset at
  one clock phase, which the two trials that show their edge confirm. They
  take the edge that sets bit 0 as one cycle before the rise of ``irq``.
* The runs on the synthesized and final netlists (sign-off's gatesim) and
  sign-off's mutant check were not run with this bench.
