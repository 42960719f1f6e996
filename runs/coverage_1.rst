Coverage 1
==========

This run measured line and branch coverage of the RTL at commit 32b9648 with
``make coverage THREADS=4``. The script builds the top bench and the ten unit
benches (tile, slicer, FP64 unit, spine, registers, registers with a waiting
write, TAP, TAP pause states, reset synchronizer and top smoke) in Verilator
with ``--coverage-line``, runs the top bench's eleven runs and each unit
bench once with ``+seed=1``, merges the 21 data files and annotates them into
``build/coverage/annotated``. Every run passed. Lines reached 100.0% and
branches 99.3%, against 90% for each. A run that builds every bench from
scratch takes about 6 minutes, and a run with current builds about a minute.

How the figures are counted
---------------------------

Verilator 5.046 writes two kinds of points. Line points cover statement
blocks, if and else bodies and case items, each with the source lines it
spans. Branch points cover both arms of every if and every ``?:``. A line
counts as covered when every line point that spans it was hit. The branch
figure counts the branch points plus one arm for each case item. The points
of all instances of a module are summed, and parameter variants (such as
``syrk_sync`` with 2 and 4 stages) count as one module.

Verilator places no point on continuous assignments without ``?:``, on
instances or on package functions. ``syrk_clkrst``, ``syrk_clock_gate``,
``syrk_booth_mult``, ``syrk_pkg`` and ``syrk_jobs_pkg`` therefore do not appear
in the table, and the generated job tables are neither counted nor excluded.
Toggle coverage was not measured.

Results
-------

=================  =====  ======  ====  =====
Module             Lines  Line %  Arms  Arm %
=================  =====  ======  ====  =====
syrk_ahb           60     100.0   32    100.0
syrk_banks         121    100.0   84    100.0
syrk_convert       23     100.0   12    100.0
syrk_exp_table     11     100.0   4     100.0
syrk_fp_add        38     100.0   40    100.0
syrk_fp_convert    6      100.0   12    100.0
syrk_fp_lane       2      100.0   4     100.0
syrk_fp_scale      19     100.0   17    100.0
syrk_fpacc         62     100.0   66    92.4
syrk_lane_buffer   4      100.0   2     100.0
syrk_mac           14     100.0   0     none
syrk_mbist         18     100.0   21    100.0
syrk_mirror        65     100.0   85    100.0
syrk_regs          28     100.0   20    100.0
syrk_reset_sync    1      100.0   4     100.0
syrk_result_skid   12     100.0   8     100.0
syrk_rf_128        6      100.0   18    100.0
syrk_rf_64         6      100.0   18    100.0
syrk_sched         161    100.0   103   100.0
syrk_slicer        74     100.0   40    100.0
syrk_sram_sp256    6      100.0   16    100.0
syrk_sync          5      100.0   2     100.0
syrk_tap           43     100.0   65    100.0
syrk_tile          19     100.0   6     100.0
syrk_tile_drain    15     100.0   4     100.0
syrk_top           5      100.0   6     100.0
syrk_xbar          67     100.0   28    100.0
total              891    100.0   717   99.3
=================  =====  ======  ====  =====

Three unit benches were added for coverage. Without the TAP pause and
reset synchronizer benches, on the RTL of commit aa25c28, the TAP reached
86.2% of its arms and the reset synchronizer 75.0%. The TAP pause bench
walks Pause-DR, Exit2-DR, Pause-IR and Exit2-IR, and the reset synchronizer
bench releases and asserts the reset in test mode. The registers bench with
a waiting write asserts ``rst_n`` while a second SIZE write waits on the
first and expects the two-cycle ERROR response, which took ``syrk_ahb`` from
95.0% to 100% of its lines. Each was seen to fail on an edited copy of its
unit (Pause-DR leaving to Update-DR, the bypass multiplexer removed, and the
AHB slave's wait state without its core-reset arm).

Exclusions
----------

``tests/coverage_exclusions.txt`` lists four case defaults that no input
reaches, each with its reason: the AHB read-data case, which already names
all eight values of its 3-bit index, the BIST and mirror state cases, whose
enumerated state registers never leave their codes, and ``lane_column`` in
the FP64 unit, whose lane argument is below C.

An exclusion gives its lines and the text of its first line. When an edit
above moves that text, the exclusion follows it and the report says so. The
report fails when an exclusion names a missing file, lines outside the file,
text that is not found exactly once or lines without a coverage point, and
when either figure is under 90%. This was seen on the merged data of this
run, with an extra exclusion of line 900 of ``rtl/syrk_ahb.sv`` (exit 1,
"lines 900-900 are outside rtl/syrk_ahb.sv"), and in an earlier run on newer
RTL, where an exclusion given by line number alone no longer held a point.
``scripts/test_coverage.py`` keeps these cases as tests on a small
hand-written data file.

What stays uncovered
--------------------

Five branch arms in ``build/coverage/uncovered.txt`` were not reached and
are not excluded, because each can happen in the design:

* ``syrk_fpacc`` lines 172, 174, 282 and 284, the hold of a drain beat whose
  partial-memory address is still being written. No bench drains one address
  twice within the read-to-write distance.
* ``syrk_fpacc`` line 97, the second slot of the descriptor queue, which the
  scheduler's stall rule keeps empty in the benches run here.
