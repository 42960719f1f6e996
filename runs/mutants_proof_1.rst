Proofs for top mutants 12 and 98
================================

Survivors 12 and 98 of the top's mutant check (Top mutants after release 1.0, section Survivors that stay) were first searched for a bench case and then given an equivalence proof at a cut of the RTL. Neither mutant is proved equivalent at the top. Mutant 98 is proved at the mirror and at the FP64 unit's descriptor path, but the scheduler's part stays undecided. Mutant 12 shows a difference at its cut in scan mode, and its proof in the functional mode is undecided. Both stay survivors.

The mutants
-----------

The proofs apply each mutant to a copy of the RTL file in the build folder. The copy must contain the mutated text exactly once.

======  =========================  ==========================================================================
Mutant  File                       Change
======  =========================  ==========================================================================
12      ``rtl/syrk_xbar.sv``       reset value of ``product_pipe`` ``'0`` made ``32'h0000_0010`` (bit 4 of 32,
                                   stage 1, tile 4)
98      ``rtl/syrk_mirror.sv``     ``last_value <= 6'(7 * C + c)`` made ``6'(7 * C + c) ^ 6'(c == 5)``
                                   (lane 5's constant 47 made 46)
======  =========================  ==========================================================================

In the mutated netlist of the release run, mutant 98 drives bit 0 of ``{5'h17, bit}``, the constant of lane 5 in the mux chain of ``last_value``. Lane 2's constant carries another mutant.

Bench cases searched
--------------------

No bench case was found for either mutant. The search was a reading of the RTL against every input that the specification allows.

* 98 can show only on ``res_last``, and only when the mirror reads the last tile of a panel's last descriptor with lane 5 valid and no lane outside the row group. The scheduler hands the job table to the tiles in ascending order, so that tile holds the table's last job, and no last job at C = 6 has that shape. Core reset, TILE_EN, K, back-to-back panels and BIST change none of this.
* 12 gives tile 4 one product after each core reset, with ``ctl_first``, ``ctl_shift`` and ``ctl_copy`` low. The tile clocks run through reset and 15 cycles after it, so tile 4 takes the product into its accumulators. Every segment starts with a first product before its copy, which overwrites them. In scan mode (``scan_en`` high) the crossbar's lane select, which the stray product loads once more, reaches every tile's lane word, but the lane buffers that this fills are written again before any valid lane reads them, and the mirror never reads an invalid lane.

How the proofs run
------------------

``make mutant-proofs`` runs ``scripts/mutant_proofs.py``. Each proof reads a cut of the RTL (``scripts/mutant_proofs/``) with the RTL's files into Yosys, flattens it, sets every start value to zero before any optimization, and writes one AIGER file. A mutant's cut is a miter of the mutated RTL against the original, made with ``miter -equiv``. A guarantee's cut has one output, ``bad``. The SRAM macros are cut out as ports, so that both copies of a miter share the macro outputs and the macro inputs are compared like any other output. Clock gates are modeled as a latch and an AND gate, and ``clk2fflogic`` turns the gated clocks into one clock. ABC then merges the signals that are equal from the zero start (``&scorr``) and runs PDR with a time limit. A proof passes only on ``Property proved``. A counterexample or an undecided proof fails it. The script ends with a line that counts the passed and failed items.

An assumption at a cut's inputs is kept by a sticky flag. From the cycle that breaks it, the cut's outputs (or ``bad``) read zero, so only runs that keep the assumption are compared.

Mutant 98
---------

The proof is split where the panel's descriptor crosses units. The guarantee is this: in a descriptor that carries the panel's last flag, the tile that the mirror reads last (the highest set, else tile 0) holds the table's last job, ``job_count(C, ng) − 1``.

=================  =========================================================================  ==================
Item               What it shows                                                              Result
=================  =========================================================================  ==================
``m98-mirror``     mirror with the mutant against the mirror, all inputs free, the            proved
                   guarantee assumed at ``final_push``; every output and both buffers'
                   macro inputs compared
``m98-fpacc``      FP64 unit with all inputs free and the guarantee assumed for every         proved
                   ``seg_push`` of segment 6: every queued final descriptor and the mirror's
                   descriptor keep it
``m98-sched``      scheduler with all inputs free but panels that the registers can start     undecided
                   (TILE_EN not 0, KG at most 5): every ``seg_push`` of segment 6 keeps it
=================  =========================================================================  ==================

The scheduler's check asserts five helper invariants beside the guarantee (walk, next set, current set, pointer within its round, copy after the walk), because the job numbers cross the loader in a way that PDR does not find alone. Trial runs of the same cut before the script was written were undecided after 1,700 s without the helpers and after 900 s with them (``build/mutant_proofs/try``).

Mutant 12
---------

The cut holds the scheduler, the crossbar, tile 4 and its clock gate as ``syrk_clkrst`` builds it, with the scheduler's inputs, the banks' words, ``drn_ready`` and ``scan_en`` free. Its outputs are every scheduler output, the crossbar's ports to the other seven tiles, and tile 4's drain and scan outputs. This covers every path from the mutated register: the crossbar reaches only the tiles, and tile 4 reaches the top only through its drain port.

=================  =========================================================================  ==================
Item               What it shows                                                              Result
=================  =========================================================================  ==================
``m12``            the cut with ``scan_en`` free                                              counterexample
``m12-func``       the same cut with ``scan_en`` held at 0                                    undecided
=================  =========================================================================  ==================

The counterexample was traced with Yosys's ``sat -seq 10`` on the same miter (scratch folder ``build/mutant_proofs/try``), which found one of the same length. It applies core reset at the first and third clock edges and holds ``scan_en`` high over the last two cycles. The stray product loads ``lane_select`` once more in the crossbar, and with the clock gates open the selected A bank word reaches ``tile_col_data`` of tiles 0 to 3 and 5 to 7 (bit 13 of each word) at the fifth clock edge. This is a difference at the cut and not at the top. Those words fill lane buffers that every panel writes again before a valid lane reads them. A proof of that needs all eight tiles, the FP64 unit and the mirror in one cut, which was not tried.

Checks on bad inputs
--------------------

Each kind of proof was run once on an input that must fail.

=========================  ==========================================================================  ==================
Item                       Input                                                                       Result
=========================  ==========================================================================  ==================
``check-m98-lane1``        mirror cut with lane 1's constant changed (43 made 42), which the last      counterexample
                           job of N = 8 to 32 uses
``check-m98-fpacc-open``   FP64 cut without the guarantee assumed                                      counterexample
``check-m12-copy``         crossbar cut, ``scan_en`` at 0, with the stray product also carrying        counterexample
                           ``ctl_copy`` (``copy_pipe`` reset to ``3'b001``)
=========================  ==========================================================================  ==================

Run
---

All items ran with the committed script in three calls, at most two side by side and each on one core (``python3 scripts/mutant_proofs.py --only ...``): ``m98-sched`` alone, ``check-m12-copy`` alone, and the other six in one call. The latches are those of the AIGER file and those left after ``&scorr``. In the cuts with clock gates a frame is half a clock cycle.

========================  ====================  ===============================  ========
Item                      Latches               Result                           Time
========================  ====================  ===============================  ========
``m98-mirror``            4,304, then 179       proved in 14.7 s                 66 s
``m98-fpacc``             358, then 357         proved in 0.6 s                  4 s
``m98-sched``             527, then 341         undecided at the 1,200 s limit   1,210 s
``m12``                   46,565, then 30,806   counterexample in frame 9        269 s
``m12-func``              46,565, then 30,737   undecided at the 1,200 s limit   1,364 s
``check-m98-lane1``       4,304, then 178       counterexample in frame 24       51 s
``check-m98-fpacc-open``  358, then 356         counterexample in frame 1        4 s
``check-m12-copy``        46,565, then 30,748   counterexample in frame 17       444 s
========================  ====================  ===============================  ========

The closing lines read ``0 passed, 1 failed`` for ``m98-sched``, ``1 passed, 0 failed`` for ``check-m12-copy`` and ``4 passed, 2 failed`` for the other six. Each item leaves its Yosys script, its AIGER file and the ABC log in ``build/mutant_proofs/ITEM``, and the ABC command is the first line of ``abc.log``.

What the cuts assume
--------------------

* Every register starts at zero. Reset inputs are free in every cycle, so any core reset after any history is covered, but a power-up state that no run reaches from zero is not.
* The inputs change once a clock cycle, as the bench drives them.
* The SRAM macros are the same in both copies of a miter. Their read data is free.
* The scheduler's check admits only panels with TILE_EN not 0 and KG at most 5. The registers ignore other writes (Surcova-SYRK Interface, section Registers), and the slicer starts a panel only with a configuration that they accepted.
* The descriptor reaches the mirror unchanged. ``m98-fpacc`` proves this for the FP64 unit with all its inputs free.

What was not done
-----------------

* ``m98-sched`` is undecided, so mutant 98 is not proved at the top.
* ``m12`` finds a difference at its cut in scan mode, and ``m12-func`` is undecided, so mutant 12 is not proved.
* No proof was tried with all eight tiles, the FP64 unit and the mirror in one cut.
* ``make mutant-proofs`` was not run as one call, and it is not part of ``make test``. As it stands it fails on ``m98-sched``, ``m12`` and ``m12-func``.
* Sign-off's mutant check was not run again. Both mutants stay survivors.
