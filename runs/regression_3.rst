Regression 3
============

This record covers two runs of ``make test`` with the regression runner that
starts independent steps side by side. Each run was a clean clone, run as CI
runs it (``.ci/run``, empty home folder, build folder under ``/var/cache``).
The first run was of commit 0d2fc96 and the second of commit 442f4c3, which
only changed the weights and the start rule below. Both passed all 29 steps.
Other layout and sign-off runs shared the machine throughout, so each
whole run was confined to CPUs 7 to 14 with ``taskset``, and its wall
times are not those of a free machine.

How the steps are run
---------------------

``scripts/regress.py`` holds one list of steps. Each step names the steps
that must pass before it starts, the cores it keeps busy on average, its
peak memory and the build folders it writes. The layout of the tile comes
first. The top's placement is now a step of its own (``make place-top``), so
that the early sign-off and the floorplan check start while the top is
routed. The unit benches, the model tests, coverage, the RTL four-state check
and the sign-off design, bench and mutant checks wait for nothing. The checks
on final netlists wait for the routing of their level.

The runner pins itself and every step to 8 cores (``--cores``). Among the
ready steps it starts the one with the longest chain of steps behind it
first, and it starts steps while fewer than 8 cores are taken. The declared
memory of the running steps must stay within 32 GB (``--memory-gb``), and a
step is held while the machine has less memory available than it declares.
Two steps that write the same build folder never run at the same time. Every
``make`` call keeps the Makefile's ``THREADS=8``, because the flow's stamps
hold the thread count and another value would rebuild the layout.

Each step's log is in ``build/regress/``, and ``build/regress/times.csv``
lists each step's start, time, CPU time, peak memory and exit code. The
runner prints a line as each step starts and ends, a line of what is running
every five minutes, the table of steps and the closing count.

Results
-------

The results are the same as in regression 2, and the layouts are the build
of commit 2ecb9da. In both runs ``final.v`` and ``final.def`` of both levels
had the same SHA-256 as that build. In the first
run so did the top's ``place.def`` and the tile's slow abstract view. In the
second run the GDS files of both levels differed from that build only in the
write dates of the library and cell records. Both runs reported these
figures, which regression 2 also reported:

.. code-block:: text

   total                      882     882  100.0%     719     714   99.3%
   pass  SLVT 11299 of 158991 cells, 7.1% <= 25.0%
   pass  25293 of 26237 flops behind a clock gate, 96.4% >= 95.0%
   pass  idle/full 3.0% against at most 15%
   pass  quarter/full 28.9% against at most 40%
   pass  hold slack 5.5 ps
   pass  26221 scan flops in 44 chains, 596 a chain <= 600
   func  slow    setup      4.2  op_data[0] -> u_slicer.beat_q[0]$_DFF_P_/D
   func  fast    hold       2.1  op_data[20] -> u_slicer.beat_q[20]$_DFF_P_/D

The mutant check caught 90% of all mutants and 85% of the control mutants
at the top, and 100% of both at the tile, as in the whole sign-off runs of
2ecb9da. Every mutant had the same verdict as there. In the first run two
top mutants (96 and 103) were caught by a different bench run than in the
sign-off run, which can happen because six bench runs go at once. In
the second run the top's list of mutants was the same as the sign-off run's
in every column but the description, which was not compared.

Step times
----------

All times are in seconds. "Serial" is regression 2, where each step ran
alone, and its route-top includes the top's placement. "First" and "Second"
are the two runs here, with the CPU time of every process of the step.
"Start" is the second run's start of the step, counted from the start of
the runner.

=====================  ============  =====  ====  =====  ======  ====  =======
Step                         Serial  First   CPU  Start  Second   CPU  Peak GB
=====================  ============  =====  ====  =====  ======  ====  =======
mutants-top                     698   1036  3429      0    1868  3543      9.1
route-tile                       46     57   140      0      80   133      1.0
xcheck                            1      3     3    119       2     2      0.3
lint                              1      2     3    119       3     2      0.1
timing-tile                       0      0     0    119       1     0      0.0
place-top              in route-top     90   222    119     255   262      4.0
coverage                        369    637   982    122     807  1038      1.9
unit-benches                     95    188   358    929     244   348      1.4
mutants-tile                     95    128   350   1190     232   341      1.9
route-top                       222    586  1027   1423     511   921      4.0
early-top                       393    882  2384   1868     672  1911     10.8
power-ratio                     230    362   439   1934     259   330      2.9
flat-timing                     101    291   510   2193     153   381      2.2
signoff-tile-function            51    105   152   2346      71   117      2.0
signoff-top-function             51    127   186   2417     103   171      2.0
bist-gates                       42     62   112   2520      63   113      4.6
early-tile                       40     91   177   2541      68   162      3.1
equiv-top                        34     39    96   2541      53    84      3.6
scan-top                         24     31    35   2583      28    32      1.6
own-checks                       21     24    41   2593      21    34      0.6
reset-paths-top                  15     16    16   2609      15    15      0.6
xcheck-gates                     13     39    62   2609      15    27      1.2
equiv-tile                        8     10    24   2610       9    17      1.0
scan-tile                         6     11     9   2619       6     6      0.2
shares-top                        4      7     6   2619       4     4      0.5
model                             2      2     2   2623       2     2      0.1
check-floorplan                   2      3     3   2624       3     2      0.1
shares-tile                       1      1     1   2624       1     0      0.1
timing-top                        0      0     0   2624       0     0      0.0
=====================  ============  =====  ====  =====  ======  ====  =======

=============  ===========  ===========  ====================
Run            Wall time    CPU time     Load average (1 min)
=============  ===========  ===========  ====================
Regression 2   43 min       not counted  not recorded
First run      34.7 min     10,769 s     3 to 29
Second run     43.8 min     9,998 s      10 to 48
=============  ===========  ===========  ====================

The first run's load averages are four readings, and the second run's were
logged once a minute.

Why the second run was not faster
---------------------------------

The steps overlapped as planned, but the machine did not give the run its
8 cores. Most steps took two to three times their serial time, and the
second run averaged 3.8 busy cores (9,998 s of CPU in 2,626 s), against 5.2
in the first. Other runs also held about 32 GB of memory. The top's routing
started 1,423 s into the second run, although its placement had ended at
374 s. Until 929 s coverage and mutants-top took the 8 cores. After that the
unit benches (2 GB) and mutants-tile started ahead of the routing (5 GB) and
the early sign-off (14 GB) while cores were free, so only the memory check
can have held those two. Mutants-top took 1,868 s there, against 698 s in
regression 2.

The first run's weights had been guesses. It showed that routing waited
for a whole mutant run when steps had to fit inside 8 cores exactly, and
its CPU times gave the weights of the second run.

What was not checked
--------------------

No run was made on a free machine, so the time that CI will take is not
measured. By the second run's CPU time its floor on 8 free cores is about
21 minutes, and the mutant step alone takes 698 s. CI's machine has 15 cores,
and ``--cores`` can give the run more of them, but that was not run. A
runner that gives the chain of layout steps priority over steps that are
already running was not tried.

The runner's handling of a failed step was checked with stand-in steps (a
shell ``exit 3``). With ``--keep-going`` it ran the two independent steps
and printed ``regression: 2 passed, 1 failed``. Without it, it started no
further step and printed ``regression: 0 passed, 1 failed``. Both times it
returned 1 and named the steps that were not run. On SIGTERM it
stopped the processes of its running steps and returned 130. The line that
names a step held for memory was added after the second run and was only
seen with stand-in steps.
