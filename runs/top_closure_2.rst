Top closure 2: the slicer's input window, the scan outputs and the VDD drop
==========================================================================

The whole sign-off run of the release build (``top_closure_1``) left the top
with three misses: setup at SS on the operand inputs into
``u_slicer.beat_q`` (-18.0 ps), slew at 13 kept scan-output buffers
(0.503 ns against 0.32 ns) and static drop on VDD (2.046% against 2.0%).
This record gives the cause of each as the layouts and the drop map showed
it, the trials that decided the fix, and the build that carries all three.

Every build here is ``make gds-top THREADS=8``. The tile was rebuilt first
from a clean folder (``make gds-tile THREADS=8``); its GDS has the SHA-256
of the release build's, and its whole sign-off run on it gave SIGNOFF PASS
again (setup +16.7 ps, hold +8.5 ps). The top of main's flow (58b3efb) was
rebuilt too and reproduced the release build's ECO figures (final setup
-18.7 ps, TNS -352.2 ps, hold +4.1 ps) as its baseline.

Slicer input window
-------------------

The baseline's worst path, read in a one-corner-a-session view of the ECO
stage on its own extraction (``op_data[88]`` into ``u_slicer.beat_q[88]``),
shows where its window goes. Its data path is four hold buffers and the
port buffer, all RVT (``BUFx2``, ``BUFx4``, ``BUFx4``, ``BUFx2``, ``BUFx2``):
170 ps late at SS against 68 ps early at FF, a ratio of 2.5. Hold at FF was
met by 13.0 ps, 5 ps beyond the ECO stage's 8 ps margin, because the last
hold buffer added a whole ``BUFx4`` step, while setup at SS missed by
18.5 ps. Each ps of hold delay at FF cost 2.5 ps of the setup budget at SS.

The Liberty tables give a buffer's delay ratio from FF to SS at a light
load (10 ps input slew, 2.9 fF) as 1.90 for ``BUFx2`` in RVT, 1.76 in LVT
and 1.67 in SLVT, 2.10, 1.94 and 1.84 with the 5% derates. Hold delay built
of SLVT buffers therefore costs about a quarter less of the setup budget.

========  ===========================================  =========  =========  ==========
Build     Change                                       Setup ps   Hold ps    SLVT share
========  ===========================================  =========  =========  ==========
baseline  main's flow (58b3efb)                        -18.7      +4.1       10.1%
c1        every hold buffer of the top SLVT; scan      +4.9       +7.9       22.3%
          output buffers at their pins
c2        c1 and M7 straps over the register files     -7.9       +5.2       24.8%
c3        c1's routed top, its ECO stage with a port   +5.3       +4.4       (not
          hold step in place of c1's                                         counted)
c4        main's hold repair, the port hold step, M8   -6.7       +2.2       (not
          pairs at 5.0 µm in the grid stage                                  counted)
c5        c1 and the grid laid again after routing     met        +7.5       22.3%
          with M8 pairs at 5.0 µm
c6        c1 and the grid laid again after routing     +4.6       +7.9       22.3%
          with M8 pairs at 5.6 µm (commit a40eb1f)
========  ===========================================  =========  =========  ==========

Setup and hold are the ECO stage's final figures (``timing final``, setup
as the worst slack of the clock group where it is met); the slack of c3 is
that of the port hold step on the operand endpoints. The SLVT share is
``scripts/cell_shares.py`` on each final netlist.

SLVT for every hold buffer (c1) met setup and hold, at a SLVT share of
22.3% against the specification's 25%. A sign-off run of c1 with ``--only
slack,electrical,clocks -j 4`` (stopped once its func sessions had reported,
to free the machine for the next build) read setup at SS +5.19 ps on
``u_slicer.beat_q[164]``, hold at FF +7.3 ps on ``op_data[9]``, and a worst
slew at SS of 0.204 ns on the whole die, against 0.503 ns before. c2 added
M7 straps over the register files, and the later repairs turned some of its
hold buffers on the operand paths into RVT and LVT again: its
``op_data[240]`` path ended with three ``BUFx2`` in LVT and a ``BUFx4`` in
RVT that had been SLVT after the tree.

c3 and c4 tried a narrower fix, kept out of the flow: a step at the end of
the ECO stage's repairs that turns every buffer between an operand pin and
its register into its SLVT twin and adds SLVT buffers at the register until
hold at FF stands at 3 ps, with main's hold repair everywhere else. On c1's
routed top it changed 429 buffers and added 2, and gained nothing over c1
(c3). In a whole build with the M8 change at the grid stage (c4), the
placement moved, the clock tree's latency at SS grew by about 130 ps (tiles
at 431 ps against 281 ps in c1, registers at 594 ps against 441 ps), and the
step changed 988 buffers and added 624, leaving setup at -6.7 ps and 152
router faults on M8.

Scan outputs
------------

Placement now puts each kept scan-output buffer at its pin, repairs the
wire from the chain's tail to it with ``test_mode`` free, and keeps the
buffers that repair adds. On c1 it buffered 140 scan outputs and kept 384
buffers on their nets.

Static drop on VDD
------------------

The sign-off run's drop map of the baseline (``--only ir`` in a folder of
its own, VDD 2.046% as in the release run) shows a region of 10 to 14 mV
over the east end from about 190 to 245 µm in y, and 1 to 4 mV beside the
bumps 50 µm to the west. The region lies under the VSS plate of the bump at
367, 217 µm, at the die's east edge. VDD reaches it only along M8 from the
VDD plate to the west and along M7 from the VDD plates north and south, and
M7, M8 and M9 each have 0.401 ohm a square in sign-off. The register files
of the FP64 partials and the mirror draw most there. VSS shows the same
pattern under the VDD plate at 367, 167 µm, at 11.8 mV (1.68%).

Trials on the baseline's routed top with its own instance powers and layer
resistances (``scripts/ir_trial.tcl``, ``IR_GRID=1`` rebuilding the grid by
``flow/syrk_top/pdn.tcl``):

=====  ==============================================  ==========  =========
Trial  Grid                                            VDD worst   Share
=====  ==============================================  ==========  =========
t0     as routed                                       14.3 mV     2.05%
t1     rebuilt by the flow's grid script               14.3 mV     2.05%
t2     M8 pairs at a 5.0 µm pitch (6.25 before)        13.2 mV     1.88%
t3     c2's M7 straps over the register files          18.1 mV     2.59%
t4     M8 pairs of 2.0 µm at a 6.0 µm pitch            13.7 mV     1.95%
t5     M8 pairs at a 5.6 µm pitch                      12.5 mV     1.79%
=====  ==============================================  ==========  =========

M7 over the register files made it worse, because their macro grid takes
the place of the core's straps over them and its straps end at the files'
edges, which cuts the M7 paths from the plates north and south. M8 carries
only power, so a denser M8 costs no signal tracks. The deck's spacing table
asks 1.0 µm between M8 straps over 1 µm wide on a run over 1.8 µm, so the
1.8 µm pairs at 5.0 µm (0.7 µm apart) gave 152 spacing faults in the
router's check of c5, one for each pair across the die. 5.6 µm is the least
legal pitch for 1.8 µm straps, and it read lower than 5.0 µm in the trials,
which the places of the M7 to M8 cuts under the new straps may explain (not
looked into). Laid at the grid stage, the change moved placement and the
clock tree (c4), so the ECO stage lays the grid again after routing
(``after_eco_route`` in ``flow/syrk_top/eco.tcl``): it removes the supply
nets' special wires and pins, builds the grid by ``flow/syrk_top/pdn.tcl``
with M8 pairs at 5.6 µm, and runs the router's check after it (c6: 0
faults).

Checks of c6
------------

Build c6 is ``make gds-top THREADS=8`` in the closure build folder at commit
c6c80b2 (flow of a40eb1f). Its tile's ``synth.v``, ``final.def``,
``final.v`` and ``final.gds`` have the SHA-256 of the release build's. On
it, with the default thread count:

=============================  ==========================================
Check                          Result
=============================  ==========================================
``check_timing.py`` top, tile  pass, top setup 0.0 ps TNS, hold +7.9 ps
``make check-floorplan``       pass, 44 chains of at most 596 flops
``make check-reset-paths``     pass
``make scan-check-top``        all 140 chains pass
``make scan-check-tile``       all 12 chains pass
``make xcheck-gates``          0 failures
``make equiv-top``, ``-tile``  equivalent, both
``make bist-gates``            pass
``make flat-timing``           setup flat +2.0 ps at slow, hold flat
                               +8.7 ps at fast, every mode
``cell_shares.py`` top         SLVT 22.3%, gated 96.4%
``make bist-faults-gates``     12 of 12 fault cases found
``make power-gates``           idle 5.8%, quarter 33.2% (``power_ratio_3``)
=============================  ==========================================

The whole sign-off runs
-----------------------

The tile's whole run on build c6 gave SIGNOFF PASS with 28 checks
(``runs/tile_signoff.txt``). The top's whole run (``-j 6``, 10,257 s) passed
29 checks and failed ``record`` alone, because ``runs/signoff.csv`` holds the
top's figures of the 342.36 × 394.74 µm die (``runs/top_signoff.txt``).
Setup at SS was +7.6 ps and hold at FF +8.1 ps; IR drop 1.79% on VDD and
1.52% on VSS, as the trial t5 foretold; DRC, LVS, clocks, constraints,
exceptions and routing passed. ``scripts/ir_total.py`` on both runs gives
VDD 1.25 × (1.253 + 12.561) mV = 2.467% and VSS 2.113%, against 3%.

``make handoff-views`` on these runs wrote ``build/handoff`` with 32 files and
its manifest. ``doc/images/syrk_top_vdd_drop.png`` is its map of the top's
VDD drop (``reports/syrk_top_VDD_drop.png``, reduced): the worst point stays
at the register file ``u_fpacc.g_lane[1].u_partial.u_macro`` under the
east-edge VSS plate, at 12.6 mV.
