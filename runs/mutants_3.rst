Top mutants 30 and 92
=====================

Two of the four survivors of ``runs/mutants_2.rst`` break rules of the Surcova-SYRK Specification, section Power, that no bench run checked. Mutant 30 holds the clock enable of tile 5 at 1, and mutant 92 holds the BIST chip-enable copy of A bank 6 at 1. This record describes the checks added for them and the runs that show them failing on both mutants.

The checks
----------

``tb/syrk_tb_gating.sv`` adds three checks to the top testbench. A monitor at the ports follows the open panels and the core reset. A panel is open from its first accepted operand beat to its accepted ``res_last``, and it ends its operand beats at the beat count that the source queued, because the AHB run moves ``op_last`` on purpose. Each open panel holds the TILE_EN that the monitor read off the AHB bus when the panel's first beat was accepted. While a TILE_EN write has not been confirmed by a STATUS read with CFG_PENDING at 0, the panel may hold the value before the write as well. ``rst_n`` closes every panel.

=====================  =========================================  ===============================================
Check                  Where it looks                             Rule
=====================  =========================================  ===============================================
Tile clock             clock port of every ``syrk_tile``          A rising edge needs an open panel whose TILE_EN
                                                                  holds the tile.
Tile clock gate        ``u_clkrst.g_tile[T].u_gate.u_icg``, the   The gate's enable or test enable may be high
                       gate cell of each tile clock               before a ``clk`` edge only under the same rule.
Bank chip enable       ``ce_in``, ``we_in``, ``addr_in`` and      With no panel open, every cycle with the chip
                       ``wd_in`` of every ``fakeram_256x64``      enable high must be the next operation of March
                                                                  C− at that bank, and a March left unfinished
                                                                  when a panel opens fails.
=====================  =========================================  ===============================================

A BIST access is taken to be one of the 2,560 operations that the specification's BIST section lists for 256 addresses, in its order: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with all 64 bits of each write equal to the element's value. No other chip-enable cycle is allowed with no panel open. A BIST runs only with no panel open (the Surcova-SYRK Interface, section Where requests meet), so every March cycle falls under this check. During a panel the chip enables are checked only by the RTL assertions of ``syrk_banks``, at the wrappers' inputs and not at the macro pins.

Both tile checks and the bank check skip the core reset and the 24 ``clk`` cycles after ``rst_n`` rises. The scheduler enables every tile clock during the reset and for its hold count of 15 cycles after it, so that the tile registers take their synchronous reset. The margin of 24 cycles was derived from the RTL (two synchronizer stages, the hold, the enable register and the gate) and was not measured.

The tile clock is watched at the tile where a ``syrk_tile`` instance exists (the RTL and the netlists of sign-off's netlist simulation) and at the gate cell where the top is flattened with its tiles. At 1 ns the monitor reports which checks are in place, and the run fails unless all eight tiles and all 24 banks are watched.

The checks are bound into the design, so they are not part of the sign-off bench. With the file in the bench list of ``designs/syrk_top.json``, sign-off's design check failed (line numbers of a draft of the file)::

    FAIL  design       13 of 14 items passed, 64 s
            fail bench/inside: 4 places where the bench reaches inside the design: tb/syrk_tb_gating.sv:300 bind syrk_tb,
            tb/syrk_tb_gating.sv:322 bind syrk_tile, tb/syrk_tb_gating.sv:324 bind ICGx1_ASAP7_75t_R, tb/syrk_tb_gating.sv:330 bind fakeram_256x64

``scripts/run_bench.sh`` builds the bench with the checks, and the regression runs it as its step ``top-bench``. The sign-off bench, its netlist runs and its mutant check are unchanged.

Runs without a mutant
---------------------

``scripts/run_bench.sh`` passed its eleven runs (the twelfth run of sign-off, ``bist_fault``, is not in its list). Each run prints the checks it placed and every March C− run that all 24 banks completed in order::

    gating checks on tiles 0xff, tile clock gates 0xff and 24 banks
    6012.350 ns: March C- run 1 in order on all 24 banks

The ``bist`` run completes nine March runs on every bank, the last of them after a panel that the BIST had to wait for.

``signoff run signoff/syrk_top.toml --only design,bench --out build/signoff/h1-bench -j 3``, with the sign-off bench unchanged, ends ``SIGNOFF PARTIAL``: design 14 of 14 items, bench 17 of 17 items, slice products 90.68%.

Runs with the mutants
---------------------

The mutated top of the release run (``mutated.v`` with its ``rtl31.sv``, ``nets.v`` and ``models.sv`` from ``build/signoff/syrk_top_release2/mutants`` in the release build) was built into a bench with the sources and bench files of sign-off's mutant bench and ``tb/syrk_tb_gating.sv`` added, by sign-off's Verilator command (``build/signoff/syrk_top_release2/mutants/bench0/build.log.cmd``). Each of the twelve runs of ``designs/syrk_top.json`` then ran from the project's root as::

    obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=RUN [RUN'S PLUSARGS] +period_ns=0.714 [+signoff_mutant=N]

=========  ==========================================================================  ==================
Mutant     First error                                                                 Runs failed
=========  ==========================================================================  ==================
none       none, every run ends ``BENCH PASS``                                         0 of 12
30         ``[168000] %Error: syrk_tb_gating.sv:247: Assertion failed in               12 of 12
           syrk_tb.dut.u_clkrst.g_tile[5].u_gate.u_icg.u_clock_rule: clock gate of
           tile 5 open with no panel open (tiles allowed 0x00)``
92         ``[4184000] %Error: syrk_tb_gating.sv:285: Assertion failed in              2 of 12 (``bist``,
           syrk_tb.dut.u_banks.g_a[6].u_ram.u_macro.u_enable_rule: bank enabled with   ``bist_fault``)
           no panel open outside March C-: read of 0x00 where operation 0 is w0 at
           0x00``
=========  ==========================================================================  ==================

Each failing run stops at its first error with ``Verilog $stop`` and ``Aborting...`` and exits with status 1, so it never prints ``BENCH PASS``.

Mutant 92 shows in the cycle in which the BIST controller clears the wrappers' fail flags. The select is high there and the access flag low, so the stuck copy reads A bank 6 at the address that the bus still holds, one cycle before the first write of the March. Every run with a BIST run catches it, and the other runs have none.

Mutant 30 fails every run before its first panel. To see the TILE_EN side of the tile check fail too, the ``quarter`` run with mutant 30 was repeated with ``+verilator+error+limit+100000000``, so that it went on after each error. It reported 356 cycles of the gate open with no panel open and 57,581 with the panel of TILE_EN 0x03 open, the first of them (with the limit raised, the bench's own last line still reads ``BENCH PASS``)::

    [214000] %Error: syrk_tb_gating.sv:247: Assertion failed in syrk_tb.dut.u_clkrst.g_tile[5].u_gate.u_icg.u_clock_rule: clock gate of tile 5 open with a panel whose TILE_EN leaves it out (tiles allowed 0x03)

The checks as a sign-off bench of their own
-------------------------------------------

Sign-off's design check refuses a bench that reaches inside the design, so the checks cannot join the bench of ``designs/syrk_top.json``. Sign-off's ``[[extra_bench]]`` takes another bench of the same top, which counts for the coverage and mutant checks but not at a release. ``signoff/syrk_top.toml`` now lists the same bench with ``tb/syrk_tb_gating.sv`` added, in two runs: ``quarter`` (TILE_EN 0x03, so six tiles must stay stopped through a panel) and ``bist`` (March C− with its clear step). The mutant check on the RTL of 78a92b2 with this bench::

    signoff run signoff/syrk_top.toml --only mutants -j 5 --out build/signoff/xb-mut     (810 s)

=============================  =====================  ===================================
Draw                           Design bench alone     With the extra bench
=============================  =====================  ===================================
All modules (26 of 30 needed)  28 caught, 2 survive   29 caught, survivor 12
Control logic (14 of 20)       18 caught, 2 survive   19 caught, survivor 98
=============================  =====================  ===================================

Mutants 30 and 92 are both caught by the extra bench's ``bist`` run. The check notes that a release counts the design's bench alone (93.3% and 90.0%), so at a release 30 and 92 still count as survivors. The design and bench checks with the extra bench listed passed (14 of 14 and 17 of 17, ``build/signoff/xb-bench``); the bench check runs the design's bench alone.

What was not done
-----------------

* No script runs the checks on a netlist. By hand, the flat final netlist of the release run's netlist simulation (``build/signoff/syrk_top_release2/gatesim/final/flat.sv``, tiles as RTL) was built with sign-off's command and ``tb/syrk_tb_gating.sv`` in place of sign-off's probe, and nine runs passed: ``idle`` from seed 1 and from all ones, ``bist_fault`` and ``quarter`` from seed 1, ``bist`` from seed 2, ``small`` from all ones, ``resets`` from seed 1 and from all ones, ``ahb`` from seed 3. Each found the eight tiles at their instances (``tile clock gates 0x00``, because the netlist's gate cells are sized and inlined) and the 24 banks. The synthesized netlist was not tried.
* The checks do not cover the 1R1W register files, nor the scan shift mode, which no bench run enters.
* Survivors 12 and 98 are not treated here.
