Top mutants after release 1.0
=============================

The top's mutant check of release 1.0 passed its bars with six survivors (``runs/top_release.txt``). The mutants come from the RTL's own text, so the same six survived the whole run and the release run of the release build. This record gives each survivor's cause and what was done about it.

The bench run added
-------------------

The top testbench ran March C− on clean memory models only, so a fault that BIST must find was never planted in a top bench run. The BIST fault runs of ``make bist-faults`` plant them, but they are a script of their own and not a run of the bench that sign-off mutates. The testbench already had the ``bist_fault`` test, which reads the fail bits through the TAP and from BIST_RESULT and compares them with ``+bist_expect``. Commits ad6548b and d6e067d add it as the twelfth run of the top bench, with a stuck-at-0 bit (word 63, bit 63) in the register file of the second mirror buffer, and expects fail bit 28 alone.

Before the commit, the new run was tried on the mutated bench of the release run (``build/signoff/syrk_top/mutants/bench0``), without a mutant and with survivor 2::

    obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=bist_fault \
      +sram_fault=g_buffer[1].u_buffer.u_macro +sram_fault_kind=stuck \
      +sram_fault_word=63 +sram_fault_bit=63 +sram_fault_value=0 +bist_expect=10000000 \
      +period_ns=0.714 [+signoff_mutant=2]

=========  =================================================================  ===========
Mutant     Last lines                                                         Verdict
=========  =================================================================  ===========
none       ``BIST_STATUS 0x30000000 after 4 polls``, ``BIST_RESULT            BENCH PASS
           0x10000000``
2          ``BIST_STATUS reads 0x20000000: expected done with fail bits       BENCH FAIL
           0x10000000``, ``BIST_RESULT reads 0x00000000, expected
           0x10000000``
=========  =================================================================  ===========

The run takes 0.4 s. The other five survivors pass it.

Commit ad6548b named the faulty instance ``u_mirror.g_buffer[1].u_buffer.u_macro``. In sign-off's simulation of the synthesized and final netlists, the escaped instance name of that register file reads ``syrk_tb.dut.u_u_mirror.g_buffer[1].u_buffer.u_macro``. That path does not end with the given name at a hierarchy boundary, so no model armed the fault, and the run failed on both netlists from every start in a partial sign-off run of the release build (``--only design,bench,gatesim,coverage,mutants``, folder ``syrk_top_function``)::

    FAIL  gatesim      22 of 24 items passed, 1104 s
    ERROR 3773.710 ns: BIST_STATUS reads 0x20000000: expected done with fail bits 0x10000000

Commit d6e067d names the instance by ``g_buffer[1].u_buffer.u_macro``, which ends the path in the RTL and in both netlists. The run then arms the fault in exactly that instance and passes on the synthesized and the final netlist, and it still fails with survivor 2 on the mutated bench.

The mutant check of CI on ad6548b (``signoff run signoff/syrk_top.toml --only mutants -j 6``, whose RTL runs armed the fault under either name) then reads:

=============================  =====================  =====================  =====================
Draw                           Release run (8738fe1)  CI of ad6548b          78a92b2
=============================  =====================  =====================  =====================
All modules (26 of 30 needed)  27 caught, 3 survive   28 caught, 2 survive   28 caught, 2 survive
Control logic (14 of 20)       17 caught, 3 survive   17 caught, 3 survive   18 caught, 2 survive
=============================  =====================  =====================  =====================

The column of 78a92b2 is the same in CI's mutant check of that commit and in the partial sign-off run below.

Survivor 2 is caught by the new run. No caught mutant was lost.

The AHB run's added check
-------------------------

Commit 78a92b2 ends the bench's ``ahb`` run with one more case. It enables the panel interrupt, queues one panel, waits for the edge of ``hclk`` at which ``irq`` rises, and drives the write-one-to-clear of the panel bit in IRQ_STATUS 0.1 ns after that edge, one cycle sooner than the bench's usual register write. After the panel's results it expects IRQ_STATUS to read 0 and ``irq`` to be low: one finished panel is one event.

Survivor 107 inverts the status handshake's arrival compare in the register block. ``status_fresh`` is then high in every cycle but the one in which a new snapshot arrives, and each of those cycles sets IRQ_STATUS again from the event bits that the last snapshot holds. An event cleared before the next snapshot replaces them is set again. On the mutated bench of CI's mutant check of 78a92b2 (``build/signoff/ci-top-mutants/mutants/bench0``)::

    obj/bench +verilator+seed+1 +test=ahb +period_ns=0.714 [+signoff_mutant=107]

passes without a mutant and, with survivor 107, ends::

    ERROR 14111.171 ns: IRQ_STATUS after a W1C at the panel's irq edge: register 0x14 reads 0x00000001, expected 0x00000000 (mask 0x0000000f)
    ERROR 14111.171 ns: irq high again after the panel interrupt was cleared at its edge
    BENCH FAIL

The four survivors below pass it. The clear lands about two ``hclk`` cycles after the event's arrival. A clear that landed after the next snapshot, whose event bits are zero, would not show the mutant, so the case rests on the bench's timing of the write, which the README lists as a weakness.

Survivors that stay
-------------------

The four below were traced in the RTL. None of them was proved equivalent, and sign-off's own proofs did not finish on them, so each stays a survivor.

* 12, a reset value of the crossbar's product pipe (``u_xbar.product_pipe``, bit 4). After a core reset the pipe carries one product for tile 4 with ``ctl_first`` low. It reaches the tile before any panel starts, and the first product of every segment has ``ctl_first`` set, which makes the multiply-accumulate add to zero instead of to its accumulator. No result can show the stray product.
* 30, tile 5's clock enable held at 1. Tile 5 is then clocked while it has no work. Its inputs carry no valid product, so it computes nothing, and the mutant changes power alone. The bench sees no clock inside the design.
* 92, the BIST chip-enable copy of A bank 6 held at 1. The BIST holds the chip enable high in every March cycle, so the mutant only adds reads during the clear step, where the write enable is low. The data that these reads leave at the macro output is never taken, because the bank's output register loads only on the cycle after a functional read.
* 98, bit 0 of lane 5's last-value constant in the mirror (``7 * C + c`` at c = 5, 47 made 46). The mirror takes the constant of the highest valid lane of a tile's job, and marks a row value as the stream's last only when no valid lane of that job lies outside the row group. In the job tables at C = 6 (``model/gen_jobs.py``), the last job has lanes 0 and 1 valid for N = 8 to 32, so the flag is lane 1's value 43, and six valid lanes for N = 40 to 64, all six outside the row group, so the row stream marks no last value and the column stream carries the flag. Lane 5's constant is therefore never compared for any N the design takes.

Partial sign-off run of 78a92b2
-------------------------------

The release build was made again from a clean clone, moved to 78a92b2, with an empty build folder (``make gds-top abstract-tile THREADS=8``, 10 minutes). Its routed top's DEF has the SHA-256 a00cd28a…d828696 of the release build. The checks that read the bench then ran on it::

    signoff run signoff/syrk_top.toml --only design,bench,gatesim,coverage,mutants -j 6 --out build/signoff/syrk_top_function3

=========  ======  ===========================================================================
Check      Result  Figures
=========  ======  ===========================================================================
design     PASS    14 of 14 items, 73 s
bench      PASS    17 of 17 items, 123 s; slice products 90.68% of the workload window
coverage   PASS    3 of 3 items, 132 s
gatesim    PASS    24 of 24 items, 937 s: all twelve runs on the synthesized and on the final
                   netlist, each from three random starts and from all ones
mutants    PASS    2 of 2 items, 1,333 s: 28 of 30 caught (all), 18 of 20 caught (control);
                   survivors 12, 30, 92 and 98
=========  ======  ===========================================================================

The run ends ``SIGNOFF PARTIAL syrk_top (not signed off): 5 passed``; its other 29 checks were not run. CI of 78a92b2 (``.ci/run`` on a clean clone with an empty HOME) passed 30 of 30 steps in 27.6 minutes, and CI of f2a68ec in 26.5 minutes.

After this partial run, ``signoff run --release`` of both levels passed on the same build with the bench of 78a92b2, read at f2a68ec (``runs/release_1.rst``, section Release bars on the bench of 78a92b2; ``runs/top_release2.txt``), with the same mutant figures and survivors.

What was not done
-----------------

* The project's own checks of ``make signoff`` (BIST and power on the netlists among them) were not run on the rebuilt build; CI of 78a92b2 and of f2a68ec ran them on builds of their own.
* The reasons above for survivors 12, 30, 92 and 98 come from reading the RTL and the job tables, and were not proved.
