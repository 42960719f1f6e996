Netlist simulation 1
====================

The memory BIST passed on the top's placed netlist, and the four-state reset
check failed there. Both runs used ``build/syrk_top/place.v`` (151,021 cells)
at commit 4131bf8. The BIST run simulated the top bench's ``+test=bist``
with ``make bist-gates THREADS=4``. The tiles ran as their
RTL, the 29 SRAMs as the models in ``sim/macros``, and the cells as
functional models written from the slow Liberty, with the sequential models
of ``sim/scan``. The platform's own Verilog models cover the RVT cells only,
and the netlist also uses LVT and SLVT cells.

The netlist's flops started from random two-state values (seed 1 only), as
they do in silicon. The tiles, the SRAM models and the bench ran in four states.

=========================  ==============================================
Item                       Result
=========================  ==============================================
March C− through the TAP   BIST_STATUS 0x20000000 after 4 polls (done, no fail bit)
``op_ready`` during BIST   low for 2,577 cycles
Resets across a start      6 offsets done
Traffic after the BIST     384 operand beats, 512 result beats, no mismatch
Bench verdict              BENCH PASS at 42.2 µs of simulated time
Wall time                  25 s in the simulator
=========================  ==============================================

Failing inputs
--------------

A copy of the SRAM models in which every read of ``fakeram_256x64`` returns
bit 4 set was run once with
``MACRO_DIR=build/bist_bad_macros make bist-gates THREADS=4``. The BIST
reported ``BIST_STATUS 0x20ffffff``, every A-copy and T-copy bank failing,
the 512 result beats mismatched, and the target failed.

Unknown start
-------------

With ``GATES_START=x`` every flop of the netlist starts unknown, and the run
fails. ``ahb_hreadyout`` is still unknown at 156.755 ns, after ``hresetn``
has been released, and the AHB slave never answers. The response register of
``syrk_ahb`` (``response`` and ``hold_edges``) is not set to a constant by
its reset. While the reset is asserted, the register keeps counting
``hold_edges`` when ``response`` reads HOLD, and only otherwise loads OKAY.
From an unknown start the netlist cannot decide that condition, so both
registers stay unknown through the reset. The RTL takes the else arm of an
``if`` on an unknown condition, which is why the four-state check of the RTL
passes. In silicon the register reaches OKAY within four ``hclk`` edges of
the synchronized reset from any start value, and the random start above
passed. The four-state netlist simulation that the Surcova-SYRK
Specification asks for (section Scan) fails on this register. The RTL was
not changed here.

Four-state check on the netlist
-------------------------------

``make xcheck-gates THREADS=4`` runs the four-state reset check of the RTL
on the same netlist, with every flop unknown at the start, in 45 s. It
failed, and each failing output is listed in ``signoff/pending``:

==================  ==============  ==========================================
Output              First unknown   Cause
==================  ==============  ==========================================
``ahb_hreadyout``   85.355 ns       AHB response register, as above
``ahb_hresp``       85.355 ns       AHB response register, as above
``irq``             85.355 ns       not traced, see below
``op_ready``        102.572 ns      no configuration is written, see below
``scan_out``        84.722 ns       chain ends are data registers without reset
==================  ==============  ==========================================

``res_valid``, ``res_last`` and ``tdo`` stayed known at every edge. The
panel after power-up never started, because the AHB slave answered no
transfer, and the bench's watchdog ended the run at 100 µs.

A probe run then set ``response`` and ``hold_edges`` to 0 at 40 ns, during
the resets, and ran the same check. ``op_ready``, ``ahb_hreadyout``,
``ahb_hresp`` and all three panels were then known and complete, so they
follow from the AHB response register. ``irq`` stayed unknown for 799
``hclk`` edges, until the first panel-done event reached the fabric side at
about 1.2 µs, and was not traced further. In func mode each ``scan_out`` bit
is the last flop of its chain, which holds data and has no reset, so it
stays unknown until data reaches it.

Routed top
----------

At commit a1167a4 both targets take the routed top
(``build/syrk_top/final.v``, 174,568 cells). ``make bist-gates`` passed in
38 s with the same BIST_STATUS 0x20000000 and no mismatch, and
``make xcheck-gates`` gave the same unknown outputs at the same times as on
the placed top, all listed as pending. The failing SRAM models and the
probe run were not repeated on the routed top.
