Port mends 1
============

Three faults at the top's ports were seen on the RTL of release 1.0 and on
it with ECO 1's patch. Each is mended in the top's own logic, and the tile
is untouched. The mends change the top's RTL, so the
top was laid out again from synthesis with the flow of release 1.0 and two
new ECO steps, and signed off again.

Faults and mends
----------------

BUSY at a panel change (commit 5084ad1)
    STATUS.BUSY read 0 in one status snapshot when a panel's first beat was
    taken on the same ``clk`` edge as the previous panel's ``res_last``. The
    scheduler's open-panel count rose on ``panel_start``, two edges after the
    first beat, and fell on ``panel_done``, one edge after ``res_last``, so
    it was 0 for one cycle while the scheduler was still idle. The count now
    rises on the slicer's ``panel_begin``, one edge after the first beat. The
    count's other user, the engine-idle flag that the BIST waits for, gets the
    same earlier rise.

BIST_STATUS at a core reset (commit 5084ad1)
    A BIST_STATUS capture read 0x2000_0000 (done, no failing macro) after a
    run with a failing macro when ``rst_n`` fell 2 to 38 ns before Capture-DR.
    The core reset clears ``bist_done`` and ``bist_result`` on one ``clk``
    edge, and the TAP read the fail bits directly, qualified by its two-stage
    copy of done, which stayed 1 for two more ``tck`` edges. The TAP now
    copies the fail bits on its first edge that sees done and reports done
    only once done is seen again from a sample taken after the copy. Running
    and done are reported from a synchronized pair that matched the pair of
    the edge before, so that one capture never shows two states of the
    controller at once. A capture shows done from the seventh ``tck`` edge
    after the ``clk`` edge that raised it, four edges later than before.

HREADYOUT at a fabric reset (commits 5084ad1, 110ca67, 60fe1d8, 8ae065e)
    ``ahb_hreadyout`` stayed 0 from the fall of ``hresetn`` to the next
    ``hclk`` edge when the reset met a waiting write, because it was decoded
    from the response register, which clears only on an edge. The slave now
    forces HREADYOUT high and HRESP low while the synchronized fabric reset
    is low and the response register holds no transfer. That reset clears
    at the assertion of ``hresetn`` and releases on the second edge, so a
    transfer held on the first edge after the release still gets its wait
    states, as in release 1.0. The mend took four commits:

    * 5084ad1 forced the outputs from the synchronizer's first stage. A
      review of it against the Interface found that a first stage that sees
      the release one edge late left HREADYOUT forced in the cycle after a
      transfer that the slave had just held, so the master saw that transfer
      end with OKAY while the slave carried out the write later, with the bus
      data of that time.
    * 110ca67 dropped a held transfer on every edge after a forced cycle.
      Sign-off's crossing check of layout m2 then failed the fabric
      synchronizer: its first stage must feed the second stage and nothing
      else, and it fed both outputs and the response register.
    * 60fe1d8 forced the outputs from ``hresetn`` itself through gates. The
      crossing check (``--only crossings`` on the synthesis of layout m3)
      read those gates as loads of the first stage too, with the same
      message.
    * 8ae065e forces them from the synchronized reset, outside a held
      transfer, and takes the other two forms out. ``hresetn`` again reaches
      only the clears of its synchronizer stages.

    One case stays open by design: if ``hresetn`` falls again while a
    transfer from the first edge after a release is held, HREADYOUT stays 0
    until the reset drops the hold, at most two ``hclk`` edges into the new
    reset. Only ``hresetn`` or the first stage can tell that case apart
    from a release, and neither may reach the slave. The limit given here
    was wrong; section The limit of a new reset during a held access gives
    it.

The crossing check's message, on m2 and on m3::

    fail reset/rst_n: hresetn to u_clkrst.u_fabric_reset.stage[0]: stage 1 of 2
    (u_clkrst.u_fabric_reset.stage[0]) must feed one flip-flop of its own clock and
    nothing else, and feeds ahb_hreadyout, ahb_hresp, u_clkrst.u_fabric_reset.stage[1]
    and 8 more

ECO 1's patches were regenerated on the mended RTL and bench (29e0f8c,
242f261) with the same changes, and ``make eco-src`` applies them without
offsets. The mends lie outside the lines that the RTL patch changes, so
they hold in the patched sources.

Bench cases
-----------

Each fault has a case in the top testbench, run as an extra run of
``scripts/run_bench.sh`` (CI step ``top-bench``). The sign-off design bench
stays at its twelve runs, the most that sign-off takes, so it does not run
them. ``make cases-gates`` runs the same three on a netlist (the routed top
by default) through the netlist simulation of the BIST run.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - What it sweeps and checks
     - Commit cb62874 (before the mends)
   * - ``+test=busy_handover``
     - 36 meetings of two 8 × 8 panels at 36 residues of the cycle count;
       STATUS read back to back for 60 ns from each (540 reads), BUSY must
       be 1 in every read
     - FAIL, 3 of 36 meetings, 6 reads with BUSY low
   * - ``+test=bist_capture_reset`` (with the fault plusargs of the run)
     - March C− with a stuck bit in lane 2's partial sum memory, then
       ``rst_n`` falling 2.01 to 37.73 ns before Capture-DR of BIST_STATUS
       at 20 points; every capture must be 0x2400_0000 or 0
     - FAIL at all 20 points, 0x2000_0000
   * - ``+test=hresetn_wait``
     - ``hresetn`` at 14 points of the ``hclk`` period, two wait states
       into a TILE_EN write behind a SIZE write; HREADYOUT 1 and HRESP 0 at
       every edge of the reset, and the SIZE read of the first cycle after
       it held with two wait states and 0x0000_0507
     - FAIL at all 14 points

On the mended RTL of 8ae065e all 14 runs of ``scripts/run_bench.sh`` pass,
and so do the twelve of the sign-off design bench. The twelve runs of ECO
1's patched sources pass too (``make eco-bench`` at 242f261). On the
synthesized netlist of 110ca67 the three runs of ``make cases-gates
GATES_NETLIST=build/syrk_top/synth.v`` passed, and on one synthesized from
cb62874 with the new bench they failed as on the RTL. The bench cannot build the top at C = 3, because the bench
module has no lane parameter and the expected results are made for C = 6,
so the cases ran at C = 6 alone. The late-synchronizer outcomes (three wait
states, the eighth ``tck`` edge) cannot occur in a simulation without
delays and are not checked, and neither is the ``tck`` edge at which each
BIST_STATUS change shows.

Layout
------

Each build is ``make gds-top THREADS=8``, which took 9.6 minutes from an
empty build folder. The tile was built first and came out byte for byte as
before (DEF SHA-256 9f9df710…), also after the ECO stage's new hook, so
its sign-off run stands for it.

=====  ========  ================================  =======  =========  ========  ======  ========
Build  RTL       Change                            Cells    Setup ps   Hold ps   SLVT    Router
=====  ========  ================================  =======  =========  ========  ======  ========
m1     110ca67   the mended RTL, release flow      177,466  met        +8.1      26.6%   0
m2     110ca67   m1 and SLVT recovery after the    177,466  met        +8.1      23.5%   0
                 hold repair (build of ca43312)
m3     60fe1d8   HREADYOUT from hresetn's gates    178,823  -29.0      +10.4     --      0
m4     8ae065e   HREADYOUT from the synchronized   178,365  met        +6.1      23.5%   0
                 reset (build of 242f261)
m5     8ae065e   m4 and the test_mode tree's       178,385  met        +6.1      23.5%   0
                 repair on the routed wires
                 (build of ec8a178)
=====  ========  ================================  =======  =========  ========  ======  ========

Setup and hold are the ECO stage's ``timing final`` lines, cells are its
``stage final`` line, SLVT is ``scripts/cell_shares.py`` on each final
netlist (not counted for m3), and "Router" is the router's violation count
on the filled layout.

The first build missed the specification's SLVT share (at most 25%). Its
ECO stage read hold at FF at +1.4 ps on the routed wires, and its hold
repair at the 8 ps margin inserted 7,357 buffers and resized 1,849 cells.
The top's hold buffers are SLVT alone, because the slicer's operand window
pays least setup for a ps of hold in SLVT, so the share came to 26.6%,
against 22.3% in release 1.0. The final netlist held 27,517 SLVT hold
buffers in all. The ECO stage now has a hook
after its repairs. The top's use of it turns hold buffers into their RVT
twins, those with the most setup slack at SS first, until the share is
23.5%, and takes back a swap that leaves less than 20 ps of setup at the
buffer's output. In m2 it swapped 4,877 of the 26,126 hold buffers that
had at least 40 ps and took none back::

    slvt: 42340 of 159421 cells, 26.6%, 4877 over 23.5%
    slvt: 4877 hold buffers to RVT, 0 kept SLVT for setup, 26126 candidates, now 23.5%

A swap changes no footprint, so the placement, routing and flow timing of
m2 equal m1's. m3 missed setup on ``op_ready`` (-29.0 ps: ``ready_q``
clocked 60 ps after the budgets' reference register and six buffers from
the pin) and on the slicer's operand inputs (-12.0 ps), and was not judged
further. m4 met setup with +0.3 ps left on ``u_slicer.beat_q[203]`` and hold
at +6.1 ps on ``u_slicer.beat_q[14]``; its hold repair inserted 7,471
buffers, and the recovery swapped 7,844 of 26,055 candidates and took none
back. The routed top's DEF of m4 has the SHA-256 71bd32c1…b837d.

Own checks on the netlist of m4
-------------------------------

Each was run once on the build of 242f261, one after another, while the
whole sign-off run of the top went on beside them.

=========================  ======  ============================================================
Check                      Time    Result
=========================  ======  ============================================================
scan-check-top             38 s    all 140 chains shift through; 44 top chains of 596 to 597
                                   flops, 26,256 scan flops
check-reset-paths          31 s    rst_n, hresetn and trst_n reach only the clears of 6, 4 and 2
                                   synchronizer stages
check-floorplan            5 s     passed, 0 failures
cell_shares.py, top        8 s     SLVT 37,675 of 160,320 cells (23.5%); 25,293 of 26,272 flops
                                   behind a clock gate (96.3%)
cell_shares.py, tile       1 s     SLVT 5.7%, flops behind a clock gate 99.5% (the tile of
                                   release 1.0)
equiv-top                  44 s    EQUIVALENT, routed top against the RTL
xcheck-gates               29 s    four-state check: 0 failures, ``tdo`` unknown at 0 edges
bist-gates                 43 s    March C− on the routed top passes
bist-faults-gates          46 s    12 passed, 0 failed
cases-gates                181 s   3 of 3 runs passed on the routed top
flat-timing                201 s   setup at SS -3.1 ps flat and +1.6 ps through the tile's
                                   view, both on ``op_data[203]`` into ``u_slicer.beat_q[203]``;
                                   hold at FF +7.3 ps flat
=========================  ======  ============================================================

The power ratios come from ``make power-gates`` on the routed netlists of m4
and the tile, after the other checks, once from an unknown start (the
release method, 1,631 s) and once with every flop, latch, clock gate and
SRAM model started from seed 1 (``POWER_GATES_START=1``, 2,038 s), in which
no netlist net stayed unknown in the workload window:

==========  ==============  ==============
Start       Idle / full     Quarter / full
==========  ==============  ==============
unknown     6.6%            33.8%
seed 1      6.7%            34.2%
==========  ==============  ==============

Release 1.0 read 5.8% and 33.2% from an unknown start and 5.9% and 33.5%
with seeds 1 and 2. The limits are 15% and 40%.

Flat timing misses setup by 3.1 ps on the operand window, where the ECO
stage read +0.3 ps. The flat view reads that window 4.7 ps worse than the
tile's view, as release 1.0's flat timing read its worst setup 2.7 ps worse
(+2.0 against +4.7 ps). Sign-off reads the tile through its view, as the
ECO stage does. No attempt to mend the window was made on this layout.

Sign-off of m4
--------------

``make do-signoff-run-top SIGNOFF_JOBS=10 SIGNOFF_ARGS_top=--record``
judged m4 in the build of 242f261 from the configuration of cda055b, the
first with the entry for ``hresetn``'s path through the fabric reset's
test-mode mux (see below). A first whole run of m4 from the configuration
of 752c627 was stopped after its crossing check had failed on 93 unlisted
crossings from ``hresetn`` to the AHB slave's flops: with the slave's ready
force reading the synchronized fabric reset, synthesis built that
reset's test-mode mux as an OA222 with the consensus term, as it builds
the core reset's, and the entry mirrors the one for ``rst_n``. The reset
path check of the routed netlist shows ``hresetn`` stopping at that gate
with ``test_mode`` held at 0.

The run ended after 11,413 s::

   SIGNOFF FAIL syrk_top (not signed off): 27 passed; failed: electrical, levels;
   not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  electrical   10 of 19 items passed, 6150 s
         fail slew/func/SS: 7 pins over; worst _143189_/A1 0.6379 ns (at most 0.32),
              _134332_/A2 0.6135 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed, 0 s
         fail syrk_tile: build/signoff/syrk_tile/report.json says PASS, but changed
              since: rtl/syrk_reset_sync.sv, rtl/syrk_clkrst.sv, rtl/syrk_regs.sv,
              rtl/syrk_ahb.sv, rtl/syrk_top.sv
   PASS  crossings 15 of 15, slack 60 of 60, ir 2 of 2, routing 6 of 6, drc, lvs,
         equiv, rtl, mutants, gatesim, coverage, bench and the rest

``levels`` failed because the tile's release-bar run in this build folder
was made before the last changes to the top's RTL, which the tile's bench
reads, although the tile's own files and layout are unchanged.

The worst setup and hold of the timing sessions (``timing/*/setup.rpt``,
``hold.rpt`` of the run):

=====  =======  ========  ========
Mode   Corner   Setup ps  Hold ps
=====  =======  ========  ========
func   SS       +0.4      +24.1
func   TT       +66.4     +16.4
func   FF       +97.2     +6.7
=====  =======  ========  ========

Setup at SS is ``op_data[203]`` into ``u_slicer.beat_q[203]`` and hold at FF
``op_data[14]`` into ``u_slicer.beat_q[14]``, the slicer's operand window
again. The bist mode reads the same, and shift has nanoseconds of setup.

The seven pins over the slew limit lie on one net: the output of the
inverter of ``test_mode`` that feeds the test-mode muxes of the reset
synchronizers (``_107549_/Y``, the same 0.61 ns at its own pin). Placement
repairs the ``test_mode`` tree with ``test_mode`` free on estimated wires
and then keeps it, because timing repair would drop buffers on nets that
case analysis holds constant, so no later repair reaches it. In release 1.0
the same net met the limit. Two repairs of the tree on the routed wires
were tried in the ECO stage of a copy of the build (not in the flow):
``repair_design`` with ``test_mode`` free after the timing repair buffered
156 long wires elsewhere and left setup at -106.2 ps
(``u_xbar.g_tile[7].row_pick[24]``), while the same with every other net and
cell kept inserted 20 buffers in 11 nets, resized 11 cells and left the
flow's timing as in m4 (setup met, hold +6.1 ps).
``signoff run --only electrical -j 6`` on that copy read no pin over the
slew limit in the func sessions at SS, TT and FF (worst 0.214 ns at SS, on
a scan-output buffer) and setup +0.9 ps at SS on the same operand path; its
shift and bist sessions had not ended at landing. The second repair is in
the ECO stage from ec8a178 on (build m5 below).

The IR check passed with VDD 1.80% and VSS 1.53% (12.6 and 10.7 mV; 1.79%
and 1.52% in release 1.0). ``scripts/ir_total.py`` on the tile's and this
run's folders gives 2.476% on VDD and 2.122% on VSS at 1.25 times, against
3%. The run was made with ``--record`` and wrote its 17 figures to
``runs/signoff.csv``. The tile's release-bar run on the same tile (``signoff run
signoff/syrk_tile.toml --release -j 4`` in this build) passed with the
figures of release 1.0 (setup +16.7 ps, hold +8.5 ps).

Build m5
--------

From ec8a178 the top's ECO stage repairs the ``test_mode`` tree after the
hold repair and before the SLVT recovery: it walks the tree from the port
through its buffers and inverters, holds every other net and cell, repairs
slew and load with ``test_mode`` free, lets the held objects go and keeps
the tree with its new buffers. ``make gds-top THREADS=8`` reran the ECO
stage alone on the routed database of m4 (every earlier stage's stamp
matched). The tree's repair found 5 slew violations and 6 long wires,
resized 11 cells and inserted 20 buffers in 11 nets. The stage's own
lines::

    eco: test_mode tree repaired, 65 to 85 cells on 86 nets, 335682 other objects held and let go
    slvt: 45527 of 160340 cells, 28.4%, 7848 over 23.5%
    slvt: 7848 hold buffers to RVT, 0 kept SLVT for setup, 26055 candidates, now 23.5%
    drc final: 0 router violations
    timing final: wns_ps 0.0 tns_ps 0.0 hold_ps 6.1

The worst setup is +0.25 ps on ``u_slicer.beat_q[203]`` and the worst hold
+6.1 ps on ``u_slicer.beat_q[14]``, as in m4. The routed DEF has the
SHA-256 a401f040…ead3eacd.

Own checks on the netlist of m5
-------------------------------

Each was run once on the build of ec8a178, one after another, beside the
whole sign-off run of the top.

=========================  ======  ============================================================
Check                      Time    Result
=========================  ======  ============================================================
cell_shares.py, top        5 s     SLVT 37,679 of 160,340 cells (23.5%); 25,293 of 26,272 flops
                                   behind a clock gate (96.3%)
cell_shares.py, tile       1 s     SLVT 5.7%, flops behind a clock gate 99.5%
check-floorplan            3 s     passed, 0 failures; 26,256 scan flops in 44 top chains of at
                                   most 597
check-reset-paths          18 s    rst_n, hresetn and trst_n reach only the clears of 6, 4 and 2
                                   synchronizer stages
scan-check-top             32 s    all 140 chains shift through; top chains of 596 and 597 flops
xcheck-gates               17 s    four-state check: 0 failures, ``tdo`` unknown at 0 edges
cases-gates                88 s    3 of 3 runs passed on the routed top
bist-gates                 35 s    March C− on the routed top passes
bist-faults-gates          38 s    12 passed, 0 failed
equiv-top                  37 s    EQUIVALENT, routed top against the RTL
flat-timing                191 s   setup at SS -2.1 ps flat and +0.7 ps through the tile's
                                   view, both on ``op_data[203]`` into ``u_slicer.beat_q[203]``;
                                   hold at FF +6.3 ps flat and +7.0 ps through the view, on
                                   ``op_data[14]``
power-gates                2048 s  unknown start: idle 6.6%, quarter 33.8%
power-gates, seed 1        1624 s  known start from seed 1: idle 6.7%, quarter 34.2%; no netlist
                                   net unknown in the workload window
=========================  ======  ============================================================

The flat timing's record was written by ``scripts/flat_timing.py`` to the
run's own copy and not committed; ``runs/flat_timing.rst`` keeps release
1.0's figures. As on m4, the flat view misses setup on the operand window
by a few ps where the ECO stage and sign-off, which read the tile through
its view, meet it.

Sign-off of m5
--------------

The tile's release-bar run was made again first, on the tile of this build
and after the top's last RTL change (``make do-signoff-run-tile
SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release``, 16 minutes)::

   SIGNOFF PASS syrk_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +16.7 ps and hold +8.5 ps, as in release 1.0. Then
``make do-signoff-run-top SIGNOFF_JOBS=10 SIGNOFF_ARGS_top=--record``
judged m5 in the build of ec8a178 from the configuration of cda055b, in
13,280 s::

   SIGNOFF PASS syrk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  electrical   19 of 19 items passed, 7367 s
   PASS  slack        60 of 60 items passed, 7383 s
   PASS  ir           2 of 2 items passed, 7642 s
   PASS  crossings    15 of 15 items passed, 3761 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  routing      6 of 6 items passed, 13242 s
   figures: ... setup_slack_ns=0.00093 hold_slack_ns=0.006216 timed_endpoints=1.7222e+05 ...

The worst setup and hold of the timing sessions (``timing/*/setup.rpt``,
``hold.rpt`` of the run):

=====  =======  ========  ========
Mode   Corner   Setup ps  Hold ps
=====  =======  ========  ========
func   SS       +0.9      +24.1
func   TT       +64.2     +16.4
func   FF       +96.7     +6.2
=====  =======  ========  ========

Setup at SS is ``op_data[203]`` into ``u_slicer.beat_q[203]`` and hold at
FF ``op_data[14]`` into ``u_slicer.beat_q[14]``. The bist mode reads the
same, and shift has 3.65 ns of setup at SS. The worst slew of the func and
shift sessions at SS is 0.214 ns, at a scan-output buffer, against 0.32 ns;
the inverted ``test_mode`` net is no longer among the worst. The IR check
read VDD 12.61 mV (1.80%) and VSS 10.70 mV (1.53%), and
``scripts/ir_total.py`` on the tile's and this run's folders gives 2.476% on
VDD and 2.122% on VSS at 1.25 times, against 3%. The run wrote its 17
figures to ``runs/signoff.csv`` (``--record``); against m4 the setup and hold
slack, the cell area, the power and the wire length moved.

CI (``.ci/run`` on a clean checkout of ec8a178 with an empty HOME, on five
cores beside the sign-off run) passed 32 of 32 steps in 52.9 minutes and
built the same routed top DEF (a401f040…ead3eacd).

The limit of a new reset during a held access
=============================================

The record above, the Interface, the Specification and the README gave the
limit as at most two ``hclk`` edges of the new reset, for an access from the
first edge after a release. Both parts were wrong. The slave's response
register holds an access (RESPONSE_HOLD) for any address phase it takes while
the synchronized fabric reset is low, which is the first and the second edge
after a release (the third too if the first synchronizer stage resolves the
release late). In reset it leaves the hold only on an edge at which its
history of the last two address phases is empty, so the hold ends on the
third edge after the last held address phase. With the address phase on
edge 1 and ``hresetn`` falling again before edge 2, the new reset's edges 1
and 2 still see the history and edge 3 ends the hold: ``ahb_hreadyout`` is 0
on three edges. With ``hresetn`` falling between edges 2 and 3, one history
edge has passed already and it is 0 on two. With the address phase on edge 2
alone and ``hresetn`` falling before edge 3, it is 0 on three.

The unit bench ``tb/unit/syrk_rereset_tb.sv`` (commit 659b557) checks these
counts. Each of the three cases runs at 5 release points by 5 re-assertion
points across the ``hclk`` period; its synchronizers resolve without
metastability, so the late case is not run. On the RTL of build m5
(``scripts/run_unit_benches.sh rereset``) all 75 trials passed: 3, 2 and 3
low edges, ``ahb_hresp`` OKAY on every edge of the new reset, and ID,
IRQ_ENABLE and SIZE at their reset values afterwards. On a copy of the RTL
whose hold ends when the last address phase alone was idle, all 75 failed,
with 2, 1 and 2 low edges. The documents now give the limit as up to three
edges for an access from the first or second edge after a release. No RTL,
constraint or layout changed, so build m5 and its sign-off runs stand.

CI (``.ci/run`` on a clean checkout of ecd044e with an empty HOME, 8 cores)
passed 32 of 32 steps in 38.1 minutes, ran the new bench among the unit
benches (75 trials, pass) and in ``make coverage``, and built the same
routed top DEF (a401f040…ead3eacd).

