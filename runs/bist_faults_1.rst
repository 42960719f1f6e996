BIST fault runs 1
=================

Until this run, no bench had shown the memory BIST finding a fault. The SRAM
models in ``sim/macros`` can now hold one stuck-at, coupling or address fault
in a named instance, chosen by plusargs, and ``+test=bist_fault`` checks that
March C− reports exactly the expected fail bits through the TAP
(BIST_STATUS) and through the AHB side (BIST_RESULT and STATUS). The RTL was
not changed. The fault models and the plusargs are given in the Surcova-SYRK
Specification, section Memory faults.

The RTL cases ran at commit 57fcd3a with ``make bist-faults``. The netlist
cases ran at the same commit with ``make bist-faults-gates``, with
``GATES_NETLIST`` naming the routed top of commit 2ecb9da (the build of the
top's whole sign-off run). The tiles ran as their RTL and the cells as the
models of the netlist BIST run, and the netlist's flops started from random
two-state values (seed 1 only). Both used four cases at a time, each on one
thread.

Choice of faults
----------------

March C− writes solid data, so every fault was placed where the algorithm is
specified to see it, with one exception kept on purpose. The coupling fault
inside one word that forces the value just written is never visible to it.
That case must pass with the fault active, and its model lines show that
the aggressor rose twice with the victim already at the forced value
(``word 5 bit 1 set to 1 from 1``). The same fault with the opposite forced
value is found. This limit is written in the Surcova-SYRK Specification,
section Faults the BIST finds.

=============================  ==============================  =========  =============================================
Case                           Instance                        Class      Fault
=============================  ==============================  =========  =============================================
clean                          none                            none       none
ram-stuck                      ``u_banks.g_a[2]``              stuck      word 77 bit 13 stuck at 1
rf128-stuck                    ``u_fpacc.g_lane[0]``           stuck      word 100 bit 40 stuck at 0
rf64-stuck                     ``u_mirror.g_buffer[1]``        stuck      word 63 bit 63 stuck at 0
ram-coupling                   ``u_banks.g_t[7]``              coupling   word 200 bit 5 rising sets word 12 bit 5 to 0
rf128-coupling                 ``u_fpacc.g_lane[2]``           coupling   word 3 bit 60 rising sets word 90 bit 7 to 1
rf64-coupling                  ``u_mirror.g_buffer[0]``        coupling   word 50 bit 31 rising sets word 49 bit 31 to 0
ram-address                    ``u_banks.g_a[11]``             address    address 129 reaches word 1
rf128-address                  ``u_fpacc.g_lane[1]``           address    address 8 reaches word 72
rf64-address                   ``u_mirror.g_buffer[1]``        address    address 33 reaches word 32
ram-coupling-in-word           ``u_banks.g_t[0]``              coupling   word 5 bit 0 rising sets word 5 bit 1 to 1
ram-coupling-in-word-opposite  ``u_banks.g_t[9]``              coupling   word 5 bit 0 rising sets word 5 bit 1 to 0
=============================  ==============================  =========  =============================================

The instances are the ``u_ram.u_macro``, ``u_partial.u_macro`` and
``u_buffer.u_macro`` macros of those blocks. The coupling cases put the
aggressor above the victim in the 256 × 64 bank and in the 64 × 64 buffer,
and below it in the 128 × 64 file.

Results
-------

Every case passed on the RTL and on the routed top, with the same fail bits
and the same number of fault events. Each detected fault set the fail bit of
its own macro and no other.

=============================  ============  ============  ============  ======  ==============
Case                           Expected      TAP           AHB           Events  RTL, netlist
=============================  ============  ============  ============  ======  ==============
clean                          0x00000000    0x00000000    0x00000000    0       pass, pass
ram-stuck                      0x00000004    0x00000004    0x00000004    3       pass, pass
rf128-stuck                    0x01000000    0x01000000    0x01000000    2       pass, pass
rf64-stuck                     0x10000000    0x10000000    0x10000000    2       pass, pass
ram-coupling                   0x00080000    0x00080000    0x00080000    2       pass, pass
rf128-coupling                 0x04000000    0x04000000    0x04000000    2       pass, pass
rf64-coupling                  0x08000000    0x08000000    0x08000000    2       pass, pass
ram-address                    0x00000800    0x00000800    0x00000800    10      pass, pass
rf128-address                  0x02000000    0x02000000    0x02000000    10      pass, pass
rf64-address                   0x10000000    0x10000000    0x10000000    10      pass, pass
ram-coupling-in-word           0x00000000    0x00000000    0x00000000    2       pass, pass
ram-coupling-in-word-opposite  0x00200000    0x00200000    0x00200000    2       pass, pass
=============================  ============  ============  ============  ======  ==============

TAP is BIST_STATUS [28:0] and AHB is BIST_RESULT. In every case BIST_STATUS
showed done, and not running, after 4 polls, STATUS showed BIST_FAIL exactly
where a fail bit was expected, and the run ended at 3,785 ns of simulated
time. A stuck-at bit is read 2 or 3 times against the
other value, the aggressor of a coupling fault rises twice, and a faulty
address is accessed ten times in one run. From the netlist run's log::

   SRAM FAULT armed syrk_tb.dut.u_banks.g_a[11].u_ram.u_macro: address word 129 bit 0 value 0 aggressor 0 bit 0 alias 1
   SRAM FAULT event syrk_tb.dut.u_banks.g_a[11].u_ram.u_macro: write of address 129 reached word 1 at 696.620 ns
   3773.710 ns: BIST_STATUS 0x20000800 after 4 polls
   3776.735 ns: BIST_RESULT 0x00000800

==========================  ============================  ==================================
Target                      Simulator                     Whole target
==========================  ============================  ==================================
``make bist-faults``        12 rows, 1 compile, 1.4 s     1.8 s
``make bist-faults-gates``  12 rows, 12 compiles, 28 s    33 s with the cell models
==========================  ============================  ==================================

The times are wall times on a shared machine, with other jobs running. The
regression's bist-faults step took 2 s.

Failing inputs
--------------

``BIST_FAULT_ARGS=--wrong`` expects each detected fault in the next macro's
fail bit and the undetected one in its own. On the RTL and on the routed top,
all eleven fault cases failed and only the clean case passed. The bench
failed each of them, and the judge failed them on its own comparison, for
example::

   ram-coupling-in-word  coupling  0x00001000  0x00000000  0x00000000  2  3785  FAIL: bench verdict is not BENCH PASS; ERROR 3773.710 ns: BIST_STATUS reads 0x20000000: expected done with fail bits 0x00001000; TAP fail bits 0x00000000, expected 0x00001000; ...

With ``BIST_FAULT_TIMEOUT=1`` the netlist case ram-stuck was stopped by the
simulator and failed as ``simulation did not finish``. Run outside make,
without the slow Liberty for the cell models, every netlist case failed with
no log. ``scripts/test_bist_faults.py`` gives the judge written logs of a
pass reported with a fault present, another macro's bit, TAP and AHB results
that differ, an unknown or running status, a time-out, a fault armed in no
instance or in two, a fault that never acts and a bench failure, and each
of them fails.

Other checks on the changed models
----------------------------------

Without plusargs the models behave as before. ``signoff run --only
design,bench`` on the top passed (16 of 16 bench items, 94 s), as did
``--only macros`` (19 of 19 items), which builds the models against their
LEF and Liberty pins. ``--only gatesim`` passed too (22 of 22 items,
2,246 s with ``-j 3``), which runs the eleven bench runs on the synthesized
and the routed top of commit 2ecb9da from three random starts and from all
ones, with these models. The regression steps model, own-checks,
unit-benches, coverage, xcheck, bist-faults and lint passed (``THREADS=4``,
14 minutes).

Not checked
-----------

* Only one fault at a time was injected, and only one random start (seed 1)
  was used on the netlist.
* The untested items listed with the faults (the register files' write mask,
  data retention and a read that changes the cell but returns the correct
  value) are reasoned from the algorithm and were not simulated.
* The netlist cases ran on the routed top of commit 2ecb9da, not on a netlist
  built from this commit. The netlist is unchanged by this work, because
  the RTL is.
* No ``make signoff`` target exists in this tree, so ``make
  bist-faults-gates`` is not yet called by one, nor by the regression.
* The sign-off mutant check was not rerun with the changed models.
