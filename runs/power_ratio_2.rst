Power ratio 2
=============

This run measured the idle and quarter-load ratios from a simulation of the
routed netlists of the build of commit 2ecb9da, the build of the whole
sign-off runs. Both ratios meet the specification's targets, and in the
quarter window no inactive tile was clocked or asked for a bank read.

You can repeat the run on that build with:

::

   make power-gates POWER_TOP_NETLIST=/path/to/build/syrk_top/final.v \
     POWER_TOP_SPEF=/path/to/build/syrk_top/final.spef \
     POWER_TILE_NETLIST=/path/to/build/syrk_tile/final.v \
     POWER_TILE_SPEF=/path/to/build/syrk_tile/final.spef

Without the variables the target takes the four files from ``build/``.

Method
------

The check first runs the three tests on the RTL to learn their windows. It
then runs the top bench on the top's ``final.v`` with the tile's ``final.v``
in all eight copies, the SRAM models of ``sim/macros`` and cell models
written from the TT Liberty. The platform's own Verilog models cover the RVT
cells only, and the netlists also use LVT and SLVT cells. The fill, tap and
decap cells (811,506 in the top and 73,725 in the tile) have no pins and are
left out of the simulated copy. The flops start unknown, in four states.

The simulator dumps activity from a given time to the end of the bench, so
each test runs twice, dumping from the window start and from the window
end, and the window's activity is the difference. Both runs must pass the
bench, print the RTL's window and count the same chip enables, every count
of the first dump must be at least that of the second, and every net must
span exactly the window. A harness bound into the SRAM models
(``tb/syrk_tb_enables.sv``) counts the ``clk`` edges of the window at which
each chip enable is high, with a 1R1W enabled when either port is.

The timer read the window's dump for the 1,539,588 pins of the flat design
(no pin left unannotated in any window) at TT with the SPEF of the top and
of every tile copy, after the check that every driver has parasitics.

Results
-------

=========  ====================  ========  ========  ========  ===========
Window     Span (ns)             Cells mW  SRAMs mW  Whole mW  Banks on
=========  ====================  ========  ========  ========  ===========
full       12,867.9 to 20,943.8  219.260   28.401    247.661   24 of 24
quarter    1,760.9 to 40,064.8   68.244    13.878    82.121    24 of 24
idle       703.9 to 2,703.9      11.968    5.800     17.768    0 of 24
=========  ====================  ========  ========  ========  ===========

===============================  ========  ===========  =====
Ratio                            Measured  Target       State
===============================  ========  ===========  =====
idle, standard cells             5.5%      at most 15%  met
quarter, whole power             33.2%     at most 40%  met
quarter, standard cells alone    31.1%     none         
===============================  ========  ===========  =====

The check printed:

::

   pass  idle/full standard cells 5.5% against at most 15%
   pass  quarter/full whole power 33.2% against at most 40% (standard cells alone 31.1%)
   pass  quarter enables: 24 of 24 banks and 5 of 5 register files raised, read requests from inactive tiles none, inactive tiles clocked none
   power gates: 3 passed, 0 failed in 282 s

The banks hold slices of every row group, so the two active tiles read all
24 of them in the quarter window. Each 256 × 64 bank was enabled in 8.3% to
12.6% of the quarter window's cycles against 10.0% to 46.7% at full load.
The partial memories were enabled in 17.9% of the cycles against 58.7%, and
the mirror buffers in 2.7% to 3.6% against 11.0% to 13.5%. The clocks of
tiles 2 to 7 did not toggle in the quarter window, and the scheduler's lane
and row read requests of those tiles stayed low. At idle no SRAM was enabled
and no tile clock toggled.

Against the RTL-annotated estimate
----------------------------------

The RTL-annotated run (power ratio 1, commit 0753f8d) remains in CI as
``make power-ratio``, and its figures are estimates. Its full-load standard
cells came to 412.3 mW against 219.3 mW here:

=============  ===========  ================  ==========
Group at full  Estimate mW  This run mW       Change
=============  ===========  ================  ==========
Sequential     97.3         79.5              −18%
Combinational  277.9        102.8             −63%
Clock network  37.2         37.0              −1%
=============  ===========  ================  ==========

The estimate propagated 90.7% of the pins through the cell functions, which
overstates the combinational activity. The clock network, which every
register and gate set in both runs, agrees within 1%. The idle ratio rises
from the estimate's 2.9% to 5.5% because the full-load term falls, not
because idle rises (12.011 mW against 11.968 mW). The two runs are on
different builds, so the comparison is a guide only. Counted at their
Liberty power (132.7 mW at full load and 132.2 mW in the quarter window),
the SRAMs would put the whole quarter ratio at 57%.

Checks and timing
-----------------

The netlist runs took 17 to 18 minutes each for the full and quarter
windows at one thread, and 37 s each for idle. The RTL windows took 10 s
and the three dump differences and power sessions 282 s in all. At the
default of three runs at once (``POWER_GATES_JOBS``) the two quarter runs
and the first full-load run go together, the second full-load run and the
idle runs follow, and the sessions of the quarter and idle windows overlap
the second full-load run. From these times the whole target takes about 37
minutes at four threads. A quarter run grew to 5 to 6 GB and a full-load run
to 2.8 to 4.0 GB.

The figures were not made in one invocation, so the whole target has not
been timed from start to end. Other work filled the machine during this
run, and the kernel's out-of-memory killer took the largest processes. A
first attempt, with the flops started from random values (4.9 GB a run),
lost two runs and was stopped. A second attempt lost a quarter run and
failed as it must (``bench run failed (exit 137)``). A third lost both
quarter runs and was stopped, and a quarter run started by hand was lost
once more. The six runs were then completed through the same simulation
wrapper with the script's arguments, and the figures above come from
``make power-gates`` with ``--reuse``. That option takes a run's log and
dump from the output folder, judges the log as it judges a fresh run
(without the exit status, which the log does not hold) and redoes every
later step. The simulator restarted the second full-load run once after an
internal fault of its own, and the restarted run passed.

The script was seen to fail on bad inputs:

::

   make power-gates ... POWER_TOP_SPEF=.../syrk_tile/final.spef POWER_GATES_ARGS="--reuse --keep-dumps"
   power gates: quarter: power session failed, see build/power_gates/quarter.session.log

   python3 scripts/saif_window.py build/power_gates/workload_start.saif build/power_gates/idle_start.saif ...
   saif window: build/power_gates/workload_start.saif:8: the dumps differ by 7680916 ps, not the window's 8075900 ps

``scripts/test_power_gates.py`` holds the same cases and more with canned
inputs: dumps that do not pair, a count that falls, a dump cut short, a
failed, unfinished or timed-out bench run, an unknown chip enable, a read
request or a clock on an inactive tile, and the full load's activity given
as the idle one.

Open
----

The flops start unknown, and an unknown net has no toggles in the dump. At
full load 18,367 of the 2,444,281 dumped nets were unknown for some of the
window. In the quarter window 1,083,895 were, mostly in the six stopped
tiles, and at idle 1,891,409, the datapath that never received data. These
nets do not switch in silicon either, but their leakage state is unknown.
The simulation has no delays, so glitch power is not counted. Only the
typical corner was run. The per-cycle attribution of each bank enable to a
write, the transposer or an active tile's read is held by the RTL
assertions of the banks, not checked on the netlist. The build of 2ecb9da
still has the three small sign-off misses that ``signoff/pending`` lists,
none of them in power.
