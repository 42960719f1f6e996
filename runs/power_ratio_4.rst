Power ratio 4
=============

The idle and quarter-load ratios of the routed netlists were measured again
on the release build, once by the method of power ratio 3, in which the
flops start unknown, and then from known start states drawn from two seeds.
The known start leaves no netlist net unknown in any window and raises
both ratios by a few tenths of a percent. Both stay well inside their
limits.

Why nets stay unknown
---------------------

The release run counted 1,885,020 unknown nets at idle and 1,081,275 in the
quarter window. This run gave the same counts and split them by block
(``make power-gates`` now prints the split for every window):

=========  ==========  ==============  =============  ================
Window     Unknown     Flop and latch  Stopped tiles  SRAM model
           nets        states                         variables
=========  ==========  ==============  =============  ================
workload   18,441      1,265           0              0
quarter    1,081,275   38,975          921,690        152
idle       1,885,020   66,772          1,228,920      2,114
=========  ==========  ==============  =============  ================

The flat design has 69,241 flops and 4 latches. Only the flops with a reset
are known after reset, so at idle 66,772 of the 69,245 states are unknown.
Datapath flops have no reset, and their clock gates stay closed while a
unit has no work, so they keep the unknown value, which then spreads
through the combinational logic behind them. In a stopped tile 5,348 of
the 5,376 flops and 153,615 of the 187,211 dumped nets are unknown, while
the two active tiles of the quarter window have none. The SRAM model
outputs (1,856 bits) stay unknown until the first read, and at idle no
macro is read. The last column counts the models' own variables (such as
``sensed`` and ``row``), which have no pin in the netlist. No other source
of unknown values was found.

Method
------

``POWER_GATES_START=SEED`` (``--known-start`` of ``scripts/power_gates.py``)
adds ``sim/power/known_start.sv`` to the netlist runs. It binds a small
module into each sequential model of ``sim/scan/scan_cells.v`` (flop, reset
flop, latch and clock gate enable) and into the three SRAM models. At time
0 each of them sets its parent's state to bit 31 of a 32-bit hash of its
instance path and the seed (FNV-1a over the path, then a finalizer). An
SRAM model gets its output register and every word from the same hash. The
run stays four-state, so an unknown value that the bench or the design
makes still shows, and the reset flops still take their reset values. The
bench keeps its own seed (1), so its stimulus and windows do not change.

The simulator's two-state random start was not used. It would turn every
unknown value inside the design into 0 or 1, so the count of unknown nets
would be zero by construction.

Each netlist run prints ``KNOWN START seed S flops F latches L
clock_gates G memories M`` at its end. The script fails a run whose seed
differs, or whose counts differ from those of the netlists (69,241 flops,
4 latches, 1,692 clock gates and 29 SRAMs). A run without a seed must not
print that line. With a seed, ``POWER_GATES_MAX_UNKNOWN`` (0 by default)
bounds the netlist nets that are unknown in some part of a window. This
count leaves out the SRAM models' own variables.

Commands, each on the release build at two netlist runs at a time:

::

   make power-gates POWER_GATES_DIR=build/power_gates_base POWER_GATES_JOBS=2 POWER_GATES_ARGS=--keep-dumps
   make power-gates POWER_GATES_DIR=build/power_gates_seed1 POWER_GATES_JOBS=2 POWER_GATES_START=1
   make power-gates POWER_GATES_DIR=build/power_gates_seed2 POWER_GATES_JOBS=2 POWER_GATES_START=2

Results
-------

=========  ==============  ==============  ==============
Window     Unknown start   Seed 1          Seed 2
           cells mW        cells mW        cells mW
=========  ==============  ==============  ==============
workload   215.772         215.867         215.855
quarter    67.113          67.976          68.003
idle       12.592          12.758          12.758
=========  ==============  ==============  ==============

The SRAMs count 28.401 mW at full load, 13.878 mW in the quarter window and
5.800 mW at idle in every run, because their chip enables do not depend on
the start state.

=============================  =============  ======  ======  ======
Ratio                          Unknown start  Seed 1  Seed 2  Limit
=============================  =============  ======  ======  ======
idle, standard cells           5.8%           5.9%    5.9%    15%
quarter load, whole power      33.2%          33.5%   33.5%   40%
quarter load, standard cells   31.1%          31.5%   31.5%   (none)
=============================  =============  ======  ======  ======

The unknown-start run gave the figures of power ratio 3 to the last digit.
With a known start every check passed, and the unknown nets fell to these
counts, all of them SRAM model variables:

=========  =============  ======  ======
Window     Unknown start  Seed 1  Seed 2
=========  =============  ======  ======
workload   18,441         0       0
quarter    1,081,275      82      152
idle       1,885,020      1,558   1,453
=========  =============  ======  ======

The unknown values hid little activity. In the quarter window seed 1
added 90.5 million toggles to 8,843 million (1.0%) and seed 2 added 93.5
million. Those of seed 1 all lie in the top: 80.3 million in logic outside
the named units, 5.8 million in the scheduler, 3.1 million in the crossbar,
1.1 million in the FP64 unit and 0.1 million in the mirror. The six stopped
tiles toggled no net in any run. At full load the known start added 3.6
million toggles (0.06%) and 3.1 million, and at idle none (46.7 million in
every run). The idle figure rose by 0.17 mW
through leakage and internal power, which depend on the held states.

Checks seen to fail
-------------------

The unknown-net bound was run once on the unknown-start dumps, which the
script took up again with ``--reuse``:

::

   make power-gates POWER_GATES_DIR=build/power_gates_base POWER_GATES_JOBS=1 \
     POWER_GATES_ARGS="--reuse --keep-dumps --max-unknown 0"
   fail  unknown netlist nets: at most 1882906 in a window (idle) against at most 0
   power gates: 3 passed, 1 failed in 311 s

The deposit count was seen to fail on a copy of ``known_start.sv`` without
the latch bind. The idle netlist run was started through the script's own
functions rather than through make, and the script refused it:

::

   build/smoke/bad/idle_start.log set {'flops': 69241, 'latches': 0, 'clock_gates': 1692, 'memories': 29}
   at time 0, the design has {'flops': 69241, 'latches': 4, 'clock_gates': 1692, 'memories': 29}

``scripts/test_power_gates.py`` holds these cases with canned inputs, and
also covers a wrong seed, a missing report, a report in a run without a
seed and a netlist with seven tile copies.

Run times
---------

Each test runs twice, with its dump starting at the window start and at the
window end. The table gives both netlist runs of each test and the whole
target, at two netlist runs at a time beside other work on the machine.

=============  ========  ===========  ============  =========
Run            Whole     Quarter run  Workload run  Idle run
=============  ========  ===========  ============  =========
unknown start  1,477 s   622, 654 s   528, 724 s    27, 24 s
seed 1         1,555 s   576, 511 s   789, 797 s    27, 27 s
seed 2         1,649 s   657, 530 s   817, 790 s    29, 38 s
=============  ========  ===========  ============  =========

What the known start can still hide
-----------------------------------

A seed is one sample of the power-up state, and two seeds show only the
spread between two samples. Silicon does not power up with independent,
evenly drawn bits. The stopped tiles never toggle, so their start state
changes only their leakage and internal power. The quarter ratio therefore
rests on their clock gates, which hold in both modes. The SRAM models' own
variables stay unknown, but they have no pin in the netlist. The limits of
power ratio 3 still stand: the simulation has no delays, so glitch power
is not counted, only the typical corner was run, and the SRAMs are counted
by the specification's figures and their chip enables.
