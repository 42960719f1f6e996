Release run 1
=============

Release 1.0 is commit 3a8d28c. Its sign-off was made once, from a clean clone of that commit whose ``build`` link pointed to an empty folder::

    make signoff SIGNOFF_ARGS_top=--record POWER_GATES_ARGS=--keep-dumps POWER_GATES_JOBS=2 BIST_FAULT_JOBS=2

``THREADS`` stayed at its default of 8, so the sign-off runs took ``-j 8``. The job counts of the power and BIST fault runs only set how many simulations run at once, and ``--keep-dumps`` keeps the activity dumps for the hand-off. The top's run was made with ``--record`` because its die, core area, wire length and exception counts had moved with the near-square floorplan, so its ``record`` check wrote the figures instead of comparing them.

Build
-----

Both levels came out byte for byte as build c6 of the closure record (``runs/top_closure_2.rst``). The routed top's DEF has the SHA-256 a00cd28a…d828696 in both, and ``strmcmp`` finds no difference between either level's GDS and that of a second clean build made the same morning, whose files differ only in their time stamps. The ECO stage of the top ended at setup 0.0 ps (no violation) and hold +7.9 ps, as in c6.

Steps
-----

========================  ========  ==========================================================
Step                      Time      Result
========================  ========  ==========================================================
route-tile                61 s      tile to GDS, abstract and views
route-top                 595 s     top to GDS, ECO stage included
signoff-tile              614 s     SIGNOFF PASS, 28 checks, setup +16.7, hold +8.5 ps
signoff-top               10,421 s  SIGNOFF PASS, 29 checks, setup +7.6, hold +8.1 ps
ir-total                  15 s      VDD 2.467%, VSS 2.113% at 1.25 times
scan-tile, scan-top       55 s      12 and 140 chains shift through
xcheck, xcheck-gates      20 s      no control output unknown after reset
flat-timing               168 s     setup +2.0 ps at SS, hold +8.7 ps at FF (flat)
reset-paths-top           20 s      raw resets reach only their synchronizers
check-floorplan           2 s       top 1.001 : 1, channels at most 11.82 µm
shares-tile, shares-top   7 s       SLVT 5.7% and 22.3%, gated flops 99.5% and 96.4%
power-ratio               1,783 s   idle 5.8%, quarter 33.2% (standard cells 31.1%)
bist-gates                34 s      March C− passes on the routed top
bist-faults-gates         61 s      12 of 12 fault cases reported for their macro
========================  ========  ==========================================================

The own checks ran beside the top's sign-off run, from 06:45 to 07:21, and ended before its timing sessions did. The last line of ``make signoff`` reads ``signoff: 17 passed, 0 open, 0 failed, 0 stubbed``.

Excerpts of both sign-off runs are in ``runs/tile_signoff.txt`` and ``runs/top_signoff.txt``. The power ratios counted 24 of 24 banks and 5 of 5 register files raised in the quarter window, no read request from an inactive tile and no clock to one.

Runs on the same build
----------------------

* ``signoff run signoff/syrk_tile.toml --release -j 4`` into its own folder, beside the top's run: SIGNOFF PASS, 28 checks, the same figures.
* ``make equiv-tile`` and ``make equiv-top``: both netlists proved equal to the RTL.
* ``make port-clocks`` with the top run's SS extraction, and ``make clock-report-top``: the tables of the integration guide and of the specification's clock tree section.
* ``make handoff SIGNOFF_ARGS_top=--record POWER_GATES_ARGS=--reuse POWER_GATES_JOBS=2`` at def77c7, the commit that adds this run's record: it reused both sign-off runs and the netlist runs of the power step, and wrote 32 files and the manifest in 13 minutes.

Release bars
------------

A release run compares its figures with ``runs/signoff.csv`` and refuses ``--record``, so the top's needs the record that the run above wrote, committed in def77c7. The clean clone was moved to 8738fe1, whose commits after 3a8d28c change only records and documents, and ``make gds-top abstract-tile THREADS=8`` found every stage up to date. Both release runs then read the release build::

    signoff run signoff/syrk_top.toml --release -j 8 --out build/signoff/syrk_top_release
    signoff run signoff/syrk_tile.toml --release -j 4 --out build/signoff/syrk_tile_release2

=========  ============  ========  ===============================================================
Level      Verdict       Time      Result
=========  ============  ========  ===============================================================
syrk_top   SIGNOFF PASS  10,012 s  30 checks, ``record`` 19 of 19 figures equal to the record
syrk_tile  SIGNOFF PASS  about     28 checks, ``record`` 18 of 18, setup +16.7 ps, hold +8.5 ps
                         17 min
=========  ============  ========  ===============================================================

The top's run gave the figures of the whole run above: setup +7.6 ps at SS, hold +8.1 ps at FF, 428.81 mW, wire length 1.6581e6 µm. Its excerpt is ``runs/top_release.txt`` and the tile's ``runs/tile_release.txt``. The same six mutants survive, with the same numbers.

Release bars on the bench of 78a92b2
------------------------------------

Commits ad6548b, d6e067d and 78a92b2 add two checks to the top testbench (``runs/mutants_2.rst``), which the bench, netlist-simulation, coverage and mutant checks of both levels read; the tile's bench runs inside the top's. The release build was made again from a clean clone at 78a92b2 with an empty build folder (``make gds-top abstract-tile THREADS=8``, 10 minutes); its routed top's DEF has the SHA-256 a00cd28a…d828696 of the release build, and its ECO stages end at the same figures. The clone was moved to f2a68ec, which changes only records and documents, and both release runs were made again::

    signoff run signoff/syrk_top.toml --release -j 8 --out build/signoff/syrk_top_release2
    signoff run signoff/syrk_tile.toml --release -j 4 --out build/signoff/syrk_tile_release3

=========  ============  ========  ===============================================================
Level      Verdict       Time      Result
=========  ============  ========  ===============================================================
syrk_top   SIGNOFF PASS  11,539 s  30 checks, ``record`` 19 of 19 figures equal to the record;
                                   bench 17 of 17, gatesim 24 of 24 (twelve runs on both netlists),
                                   mutants 28 of 30 (all) and 18 of 20 (control) caught
syrk_tile  SIGNOFF PASS  about     28 checks, ``record`` 18 of 18, setup +16.7 ps, hold +8.5 ps
                         17 min
=========  ============  ========  ===============================================================

The top's figures are those of the whole run: setup +7.6 ps at SS, hold +8.1 ps at FF, 428.81 mW, wire length 1.6581e6 µm. Four mutants survive the top bench (12, 30, 92 and 98). The excerpts are ``runs/top_release2.txt`` and ``runs/tile_release3.txt``. The own checks of ``make signoff`` were not run again on this build; CI of 78a92b2 and of f2a68ec ran them on builds of their own.

Not run or not finished
-----------------------

* A first attempt to renew the record without the whole run (``--only placement,routing,exceptions --record`` on a separate clean build of 93e7d7d) was stopped after 1 h 45 min, before it wrote anything: the ``exceptions`` check runs one audit session of about 20 minutes for each mode after the nine timing sessions, one at a time.
* Six mutants survive the top testbench of the release run (listed in ``runs/top_signoff.txt``). The mutant check passes its bars. Two bench checks added after the release catch two of them (``runs/mutants_2.rst``); four survive.
