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

=============================  ==========================  ==========================
Draw                           Release run (8738fe1)       CI of ad6548b
=============================  ==========================  ==========================
All modules (26 of 30 needed)  27 caught, 3 survive        28 caught, 2 survive
Control logic (14 of 20)       17 caught, 3 survive        17 caught, 3 survive
=============================  ==========================  ==========================

Survivor 2 is caught by the new run. No caught mutant was lost.

Survivors that stay
-------------------

The five below were traced in the RTL. None of them was proved equivalent, and sign-off's own proofs did not finish on them, so each stays a survivor.

* 12, a reset value of the crossbar's product pipe (``u_xbar.product_pipe``, bit 4). After a core reset the pipe carries one product for tile 4 with ``ctl_first`` low. It reaches the tile before any panel starts, and the first product of every segment has ``ctl_first`` set, which makes the multiply-accumulate add to zero instead of to its accumulator. No result can show the stray product.
* 30, tile 5's clock enable held at 1. Tile 5 is then clocked while it has no work. Its inputs carry no valid product, so it computes nothing, and the mutant changes power alone. The bench sees no clock inside the design.
* 92, the BIST chip-enable copy of A bank 6 held at 1. The BIST holds the chip enable high in every March cycle, so the mutant only adds reads during the clear step, where the write enable is low. The data that these reads leave at the macro output is never taken, because the bank's output register loads only on the cycle after a functional read.
* 98, bit 0 of the mirror's last-value constant (``7 * C + c``). At C = 6 the last job of every job table has either 2 or 6 valid lanes, so the stream's last value is 43 or 47, and the mutant moves the flag to 42 or 46. These are the last two values of the tile's final drain, and in every run of the bench ``res_last`` stays on the same result beat with the mutant. A job table that ended with 4 valid lanes would show it, but none does for N = 8 to 64 (``model/gen_jobs.py``). A small panel of 48 rows was added to a scratch copy of the small case to check this and did not catch the mutant either.
* 107, the status handshake's arrival compare inverted. The register block then copies the status bus from the core in every cycle except the one in which a new value arrives. The bus is held between changes, so a read returns the new value sooner than the handshake would give it, and never a wrong one. The specification gives no least delay for a status change at the AHB side, so no test can require one.

What was not done
-----------------

* No whole sign-off run was made with the twelve bench runs, so the release's sign-off verdicts stand for the bench of 8738fe1. CI ran the bench and mutant checks of the top on ad6548b.
* The reasons above for survivors 12, 30, 92, 98 and 107 come from reading the RTL and were not proved.
