Top clock gating
================

The specification asks for at least 95% of the flops at each level behind a
clock gate. At commit aa25c28 the top had 18,204 of its 26,265 flops behind
one (69.3%). This record covers the RTL changes that took it to 96.4% and
what they did to placement.

Where the free flops were
-------------------------

Synthesis infers a gate for every register group of four bits or more that
has a load enable, so the free flops were those that the RTL loaded in every
cycle. You can list them by instance path with
``python3 scripts/cell_shares.py build/syrk_top/synth.v --key top --list 2``.
Before that listing could be trusted, the script had to count the gates that
synthesis infers: their names hold a dollar sign (``clockgate$_216``), which
its netlist pattern did not take, so the synthesized netlist read 40.5%
while the placed one read 69.3%.

Most free flops were pipeline registers with no valid bit in view: the three
FP64 lanes (1,622 each), the scale and table stages of the FP64 unit and the
BIST copies of the 29 memory wrappers (26 each). A second group was harder.
Synthesis gates no enable that includes the core reset, because the reset's
test-mode bypass reaches it from the ``rst_n`` port, and so every register
with a synchronous reset and an enable stayed free. No message reports these
registers.

What changed
------------

=================  =============================================================  ============
Unit               Change                                                         Flops gated
=================  =============================================================  ============
FP64 unit          each lane stage, stage field, table select, table read and     5,791
                   scale loads only when its beat's valid bit is set
Memory wrappers    BIST bus copies load while select or clear is set or has just  754
                   fallen, compare stages while a compare or clear passes
Mirror             read addresses load with their read enables, read and fill     340
                   data behind the tags that mark them
Scheduler          segment descriptor taken out of reset, which it never needed   72
Banks              access flags, transposer requests and gather hits behind       160
                   gates of their own that also open in reset, transposer row
                   banks set at panel start alone
=================  =============================================================  ============

Every latency and result bit is unchanged. A register that now holds a stale
value is read only when the valid bit or tag that loaded it is set. The
wrappers also load their bus copies on the cycle after select or clear
falls, so each flag returns to zero exactly as before, and the controller
holds clear through a core reset, so every copy starts defined.

One placement on the flow of commit e0f6d7b showed the adder's magnitude
compare at -69.5 ps against -49.5 ps without gating, on a chain of about 28
cells in both netlists. The compare is now written as a six-level tree and
has 54.0 ps of slack.

Results
-------

Flops outside a clock gate, by unit, in the synthesized top (commit aa25c28
before, d136a48 after). The crossbar and the tiles were changed in between
by other work, which removed 32 crossbar flops.

===========  ======  ===========  ==========
Unit         Flops   Free before  Free after
===========  ======  ===========  ==========
syrk_fpacc   7,749   5,907        38
syrk_banks   5,815   842          58
syrk_mirror  2,149   474          82
syrk_sched   2,836   300          228
syrk_regs    201     148          148
syrk_slicer  4,719   142          142
syrk_xbar    2,632   116          113
syrk_mbist   70      70           70
syrk_tap     50      50           50
syrk_clkrst  12      12           12
Total        26,233  8,061        941
===========  ======  ===========  ==========

The units include their memory wrappers. The synthesis log lines before
and after are kept with the tool notes in ``tools/``.

Both placements below used ``make place-top THREADS=4`` on the flow of
commit 8ea7b1f with the same routed tile. The reference is that tree with the
twelve changed RTL files taken back to commit aa25c28. Timing is at SS with
ideal clocks.

===========================  ====================  ====================
Figure                       Without gating        Gated
===========================  ====================  ====================
Flops behind a clock gate    18,177 of 26,236      25,294 of 26,236
                             (69.3%)               (96.4%)
Placed cells                 150,066               151,805
Cell area                    96,715.7 µm²          97,233.2 µm²
Worst setup                  +23.2 ps              -13.8 ps
Total negative setup         0                     -13.8 ps
Worst hold                   18.3 ps               17.1 ps
Worst clock gate enable      +116.0 ps             +116.2 ps
Adder magnitude compare      +26.2 ps              +54.0 ps
===========================  ====================  ====================

No clock gate enable is near its setup limit. The four gates that take the
core reset have at least 574 ps of slack. The one failing end is a path that
the changes did not touch: the slicer word register ``load_data`` to the
write word of A bank 10, through ten buffers. The reference placed that end
with 138.1 ps of slack. The miss comes from where placement put the bank's
word select, and it lies within the flow's aim of -36 ps, which the pending
row ``place_top_setup`` covers.

After the work landed, a placement of commit 24a65e3 with the same command,
which also carries later changes to the scan stitch, met setup with its
worst end at +27.0 ps, worst hold 16.5 ps and 151,021 cells. It has 25,293
of 26,236 flops behind a clock gate (96.4%). The -13.8 ps end above did not
recur there.

What limits the rest
--------------------

The 941 free flops are mostly registers with a synchronous reset and an
enable (scheduler counters and window state, the status copy and panel count
in the register block, the BIST controller), valid and state bits,
synchronizer stages and the TAP. Each of those can be gated with an
instantiated ``syrk_clock_gate`` opened in reset, as in the banks, if more
margin is needed. The crossbar was not changed here.

Function checks
---------------

``signoff run signoff/syrk_top.toml --only lock,design,bench,mutants -j 4``
on the gated RTL passed design, bench (11 of 11 runs, slice products
90.68%) and mutants, with 27 of 30 mutants caught over all modules and 17 of
20 in control logic, against 28 and 17 before. The lock check was not
applicable. The coverage step gives 99.7% of lines and 99.3% of branches
with the same eight items uncovered, and ``make xcheck`` passes.

One survivor comes from this work. Mutant 2 inverts ``bist_cmp_q`` in the
compare-stage enable of a mirror buffer wrapper, so that the wrapper drops
its compares and never flags a fault. The top testbench plants no memory
fault, so no BIST result can show it there, and the top testbench is not
changed by this work. The TAP unit bench, whose mirror buffer model has a
stuck bit, fails with 20 errors when the same mutation is applied to a copy
of the RTL (``bist_result`` 00000002 instead of 0000000a). The top-level
survivor stays listed here as a weakness of the top testbench.

Not run or not passed
---------------------

At commit e0f6d7b the scan stitch stopped both placements with THREADS=4
(a chain that held only synchronizer flops of one domain). Those two runs
used a local change to the stitch that was not committed, and their figures
appear only in the compare paragraph above. The final runs used the stitch
of main unchanged.

This work ran no clock tree, routing, gate-level simulation or power on the
gated top. The equivalence run of record equiv_1 proved the placed top of
commit c0ffcbf, which contains this work, equal to its RTL.

Commands
--------

::

   make synth-top THREADS=4
   python3 scripts/cell_shares.py build/syrk_top/synth.v --key top --list 9
   bash scripts/run_unit_benches.sh fpacc spine tile
   bash scripts/run_bench.sh
   make place-top THREADS=4
   python3 scripts/cell_shares.py build/syrk_top/place.v --key top
   python3 scripts/coverage.py --threads 4
   signoff run signoff/syrk_top.toml --only lock,design,bench,mutants -j 4 --out build/signoff/gating-fn
   make xcheck
   RTL_DIR=build/mutant2/rtl BUILD_DIR=build/mutant2/bench bash scripts/run_periph_benches.sh tap
