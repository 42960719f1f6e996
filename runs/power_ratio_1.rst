Power ratio 1
=============

This run measured the standard-cell power of the idle and quarter-load
windows against full load on the routed netlists of commit 0753f8d. Both
ratios are within the specification's limits.

You can repeat the run with these commands in a checkout of that commit:

::

   make route-top THREADS=4
   make power-ratio THREADS=4

The first builds the tile and the top through detailed routing (the routed
top still has 294 router violations, -36.6 ps of setup and -1.4 ps of hold
in its own report). The second builds the testbench with the SAIF harness,
runs each test once for its window and once more with the dump over that
window, and times the flat netlists at TT with the extracted SPEF of the top
and of each tile copy.

Results
-------

=========  ====================  =========  ==========  =========  ======
Test       Window (ns)           Cells mW   SRAMs mW    Ratio      Limit
=========  ====================  =========  ==========  =========  ======
workload   12,867.9 to 20,943.8  412.340    131.961     100%
quarter    1,760.9 to 40,064.8   119.085    131.918     28.9%      40%
idle       703.9 to 2,703.9      12.011     131.833     2.9%       15%
=========  ====================  =========  ==========  =========  ======

The check printed:

::

   pass  idle/full 2.9% against at most 15%
   pass  quarter/full 28.9% against at most 40%
   power ratio: 2 passed, 0 failed

The ratio counts standard cells only, as the specification defines it, so
the SRAM macros' power is left out. Their Liberty views give about 132 mW
in every window, which would take the idle ratio to 26% and the quarter
ratio to 46% if it were counted. At full load the cells split into 97.3 mW
sequential, 277.9 mW combinational and 37.2 mW clock network. At idle the
clock network is most of what is left (8.8 of 12.0 mW).

Activity
--------

The dump names RTL signals, and the netlists keep the RTL names on the
registers and on the clock gates that the RTL instantiates, but not on
their nets. The script therefore annotates by instance name:

=====================================  ===================  ==============
What                                   From the RTL         Of
=====================================  ===================  ==============
Register outputs (Q or QN)             67,705               69,241
Clock gate outputs                     377                  1,692
Clock pins below a gate                75,456 (from gate)
Ports and same-named nets (read_saif)  892
Pins with an activity of their own     144,430              1,555,534
=====================================  ===================  ==============

The 1,536 registers that are not named are the FP64 exponent table's
entries, a memory of 2 by 64 entries of 12 bits that the dump does not
hold and that synthesis renames. The 1,315 clock gates that synthesis
inferred have no RTL name, so the timer derives their output from their
clock and enable. Every gated clock tree then takes its gate's output
activity. The timer in this flow does that by itself: a run without this
step gave 412.356 mW at full load (412.340 mW with it) and the same
12.011 mW at idle.
The step is kept so that the figures do not depend on how a timer treats
gated trees. The remaining 1.41 million pins (90.7%) are propagated
through the cell functions.

This is enough for the ratios because every register, every gate and every
clock pin carries the window's own activity, so the clock and sequential
power, which change most between the windows, follow the bench. The
combinational power (about two thirds at full load) is propagated without
glitches or correlation between inputs. That error enters both terms of
each ratio, so it cancels in part, but the absolute milliwatts are an
estimate.

Checks
------

The check was run once with the workload's SAIF given as the idle one, and
it failed as it must:

::

   make power-ratio THREADS=4 POWER_DIR=build/power_bad \
     POWER_ARGS="--activity workload=build/power/workload.saif \
                 --activity quarter=build/power/quarter.saif \
                 --activity idle=build/power/workload.saif"

   FAIL  idle/full 100.0% against at most 15% (no pending row power_idle_ratio)
   pass  quarter/full 28.9% against at most 40%
   power ratio: 1 passed, 1 failed

The same case stands in ``scripts/test_power_ratio.py`` with canned powers.

A later commit added a check that every driver has parasitics, with only
input ports that drive nothing excused, as in flat timing. The same build
then gave the same figures, and the tile's SPEF given as the top's failed
at once:

::

   make power-ratio THREADS=4 POWER_DIR=build/power_bad3 \
     POWER_ARGS="--top-spef build/syrk_tile/final.spef --activity ..."

   power: no parasitics for ahb_haddr[0]
   power ratio: workload: power session failed, see build/power_bad3/workload.session.log

An earlier run of the same script on the top's global route (netlist and
parasitics estimated by ``make estimate-top``) with the RTL of aa25c28 read
6.3% idle and 31.1% quarter load. The RTL has gated more flops since.

Open
----

The routed top is not clean (294 router violations), so its parasitics will
change when the route is finished, and the ratios should be run again then.
Only the typical corner was run. Glitch power and the SRAMs are not counted.
The window end is taken at the first time step at or after the printed end,
which is at most half a clock period late.
