Netlist simulation 2
====================

The four-state reset check now keeps every control output of the routed top
known. The run used ``build/syrk_top/final.v`` of commit 2ecb9da (the build
of the top's whole sign-off run, ``make gds-top THREADS=8``) with
``make xcheck-gates THREADS=4``, every flop of the netlist unknown at the
start, the tiles as their RTL and the cells as models written from the slow
Liberty, as in netlist simulation 1.

Cause and fix
-------------

In netlist simulation 1 the AHB slave's response register stayed unknown
through ``hresetn``, because its reset branch counted ``hold_edges`` while
``response`` read HOLD, a condition on its own unknown value. The slave then
answered no transfer, no configuration was written, and ``op_ready``,
``irq`` and the panels stayed unknown too. The count is now a history of the
address phases of the last two edges (``hold_history``), which the reset
fills from the inputs. The response returns to OKAY at the same edge as
before, three edges after the last address phase seen in reset, so the AHB
behaviour of the Surcova-SYRK Interface (section Resets during a
transfer) is unchanged. The
unit benches, the top bench's eleven runs and the RTL four-state check pass
on the new RTL.

Results
-------

==================  ==============  =================  ==============
Output              Netlist sim 1   This run           State
==================  ==============  =================  ==============
``op_ready``        unknown         known              met
``res_valid``       known           known              met
``res_last``        known           known              met
``ahb_hreadyout``   unknown         known              met
``ahb_hresp``       unknown         known              met
``irq``             unknown         known              met
``tdo``             known           known              met
``scan_out``        unknown         unknown            open
Panels              0 of 3          3 of 3 complete    met
==================  ==============  =================  ==============

The run checked 5,020 ``clk`` edges and 60 result beats, with ``rst_n``,
``hresetn`` and ``trst_n`` each asserted once more during traffic. Each
``scan_out`` bit is the last flop of its chain, a data register without
reset, which in func mode stays unknown until data reaches it, and it
remains listed in ``signoff/pending``. The check failed once on the stale
pending rows of the fixed outputs, as it must, before they were removed.
