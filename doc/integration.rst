===============================
Surcova-SYRK Integration Guide
===============================

Each Surcova-SYRK engine is one hard block, ``syrk_top``, and your chip places 64 of them. A copy is a die of 384.264 × 384.480 µm in ASAP7 that contains the eight tiles, the 29 SRAMs and all shared logic. It has separate core, fabric and test clocks, three resets, an AHB-Lite slave, a TAP and 140 scan chains, and it takes its supply only from the bumps that land on its top metal. The operand stream enters on the west edge, the results leave on the east edge, and every other signal is on the south edge.

What the engine computes and how it is built is given in the Surcova-SYRK Specification, and its ports and registers in the Surcova-SYRK Interface.

Measured figures come from the release build of commit 3a8d28c, made by ``make signoff`` from a clean checkout with an empty build folder, at its final stage (after the ECO stage and the GDS merge), and from the whole sign-off runs of that build. Timing figures use the parasitics of the top's sign-off extraction. The run that gave each table is named with it.

Outline and placement
=====================

=========================  ==========================================================
Item                       Value
=========================  ==========================================================
Die                        384.264 × 384.480 µm, origin at the south-west corner
Core                       1.080 µm inside the die on all four sides
Signal routing             M1 to M7 over the whole die, tiles included
Power routing              M7 straps, M8 straps and M9 bump plates over the whole die
Free layers                none below the Pad layer
Supply pins                M9, under the bumps (see `Supply and bumps`_)
=========================  ==========================================================

Your routing cannot cross an engine, because all metal layers from M1 to M9 are used over the whole die. Route around the copies in the channels between them.

Place the copies at a step of 400 µm in both directions, so that the bumps of all copies form one 50 µm grid. The outer bump columns stand 17.132 µm inside the east and west edges and the outer rows 17.240 µm inside the north and south edges, so a step of 400 µm leaves 15.736 µm between copies in x and 15.520 µm in y and keeps the pitch across the gap. A copy that abuts its neighbour puts two bumps 34.3 µm apart.

Use orientation R0 or R180. Both keep the alternation of VDD and VSS bumps in step with the neighbouring copies. MX and MY swap VDD and VSS within the 50 µm grid, so a mirrored copy needs the grid shifted by one bump pitch at its position. Note that R180 moves the control and scan pins to the north edge and swaps the operand and result edges.

Pins
====

Each signal pin is a stub at the die edge, 0.192 µm deep. The table gives the positions as the floorplan places them (``flow/syrk_top/floorplan.tcl``), read from the final DEF of the build.

======  ====================================================  =====  ======  ==================  ========
Edge    Ports                                                 Count  Layer   Span (µm)           Pitch
======  ====================================================  =====  ======  ==================  ========
West    ``op_valid``, ``op_ready``, ``op_last``, ``op_data``    259  M4      y 117.516–266.940   0.576 µm
East    ``res_valid``, ``res_ready``, ``res_last``,             259  M4      y 117.516–266.940   0.576 µm
        ``res_data``
South   clocks, resets, AHB, TAP, ``test_mode``, ``scan_en``     94  M5, M3  x 175.308–186.957   0.126 µm
South   ``scan_in``, ``scan_out``                               280  M5, M3  four groups, below   varies
======  ====================================================  =====  ======  ==================  ========

The stream pins run in the order valid, ready, last and then the data bits from bit 0 upwards, south to north, so ``op_data[i]`` faces ``res_data[i]`` across the die. The 94 control pins sit in the middle channel between the south tiles and alternate between M5 and M3, starting with ``clk`` on M5 at x = 175.308 µm, followed by ``rst_n``, ``hclk``, ``hresetn``, ``tck`` and ``trst_n``. Every ``scan_in`` pin is on M5 and every ``scan_out`` pin on M3.

==================  ====================================  ===========================================
Span (µm)           Position                              Scan bits
==================  ====================================  ===========================================
x 1.164–18.801      below the west end                    44 to 67 (tiles 0 and 1)
x 91.836–103.401    channel between tiles 4 and 5         92 to 115 (tiles 4 and 5)
x 258.780–270.477   channel between tiles 6 and 7         0 to 43 (the top's own), 68 and 69 (tile 2)
x 343.452–383.049   below the east end                    70 to 91 (tiles 2 and 3), 116 to 139 (tiles 6 and 7)
==================  ====================================  ===========================================

Clocks
======

=========  =====  ============  ==========  =================================================
Clock      Port   func, bist    shift       Relation
=========  =====  ============  ==========  =================================================
Core       clk    714 ps        10 ns       asynchronous to hclk and tck in func and bist
Fabric     hclk   1,428 ps      10 ns       asynchronous to clk and tck in func and bist
Test       tck    20 ns         10 ns       asynchronous to clk and hclk in func and bist
=========  =====  ============  ==========  =================================================

All three clocks are constrained with 21 ps of setup and 8 ps of hold uncertainty, and the engine was timed with 5% on-chip derates on cells and nets (10% on the SRAMs). The crossings between the three clocks are synchronized inside, so you can drive ``hclk`` and ``tck`` from separate sources. In shift mode the constraints give the three clocks one 10 ns waveform, so drive them from one tester clock, in phase.

Each clock enters at its south pin and reaches its registers through a tree inside the engine. ``make port-clocks`` (``scripts/port_clocks.tcl``, one session for each corner, func mode) gives the arrivals below in ps, each taken midway between the early and late arrival of the rising edge at the clock pin, with the top's sign-off extraction (``PORT_SPEF``). The arrivals come from the release build, read with the extraction of the top's whole sign-off run in the release run.

=====================================  ===============  ===============  ===============
Clock pins                             SS               TT               FF
=====================================  ===============  ===============  ===============
``clk``, mean of the registers         412.9            317.7            266.3
``clk``, 26,073 registers              398.9–438.6      303.1–336.6      251.6–283.6
``clk``, 8 tile clock pins             263.5–272.3      200.0–208.7      165.8–175.4
``clk``, 34 SRAM clock pins            412.6–432.5      315.5–335.9      262.1–283.7
``hclk``, mean of the registers        86.6             65.8             54.5
``hclk``, 106 registers                85.8–88.1        64.6–67.8        53.2–56.7
``tck``, mean of the registers         183.9            139.7            116.0
``tck``, 54 registers                  172.2–184.7      131.5–140.2      109.6–116.8
=====================================  ===============  ===============  ===============

The tile clock pins are reached about 145 ps earlier than the top's registers at SS, because each tile adds a further tree behind its pin, and its registers are then clocked near the top's mean. Every SRAM clock pin is a sink of the top's tree, clocked within 20 ps after the mean at SS (the clock plan is in the Surcova-SYRK Specification, section Clock tree).

Port timing
===========

The port budgets count from the mean clock arrival at the engine's registers, not from the clock pin. The constraints name as reference the register whose arrival is nearest the mean at each corner (``at_mean_arrival`` in ``constraints/syrk_top.ports.sdc``). An operand input, for example, must be valid at its pin no later than 464.1 ps after the ``clk`` edge reaches that register, which is 412.9 ps after the edge reaches the ``clk`` pin at SS. In your clock tree, treat each engine's ``clk``, ``hclk`` and ``tck`` pin as a sink whose own insertion delay is the mean in the table above, so that the registers on both sides of a port see the same edge.

=========  ==================================================  =====  ========================  ===================
Interface  Ports                                               Clock  Outside the engine        Delay at the port
=========  ==================================================  =====  ========================  ===================
Operand    ``op_valid``, ``op_last``, ``op_data`` in           clk    65% of 714 ps             464.1 ps
Operand    ``op_ready`` out                                    clk    65% of 714 ps             464.1 ps
Result     ``res_ready`` in                                    clk    45% of 714 ps             321.3 ps
Result     ``res_valid``, ``res_last``, ``res_data`` out       clk    45% of 714 ps             321.3 ps
AHB        ``ahb_*`` in and out, ``irq`` out                   hclk   40% of 1,428 ps           571.2 ps
TAP        ``tms``, ``tdi`` in                                 tck    50% of 20 ns              10 ns
TAP        ``tdo`` out, launched on the falling edge           tck    25% of 20 ns              5 ns
Scan       ``test_mode``, ``scan_en``, ``scan_in`` in,         clk    50% of 714 ps, held       357 ps
           ``scan_out`` out, in func and bist
Shift      every port in shift mode                            each   50% of 10 ns              5 ns
=========  ==================================================  =====  ========================  ===================

The delay at the port is the maximum input or output delay. The minimum is 0 for all ports, so an input must not change before the reference arrival. An output does not change before that arrival either, and any hold time of the register that takes it must come from the path outside. In shift mode ``tdo`` is strobed on the falling edge of ``tck``, a full period after its launch. Inputs were timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs into 4 fF. Place a buffer next to each pin, because the budget holds only for a load that small.

The registers behind each interface do not all see the mean. ``make port-clocks`` on the same build gives their arrivals in ps and the worst slack of the interface's paths (setup at SS, hold at FF):

=============  ==========  =============  =============  =============  ======  =======
Interface      Registers   SS             TT             FF             Setup   Hold
=============  ==========  =============  =============  =============  ======  =======
Operand in     258         407.3–414.9    316.8–321.4    267.4–271.7    4.7     9.0
``op_ready``   2           413.1–414.9    315.9–321.4    263.6–271.4    56.0    35.2
``res_ready``  4           410.8–420.2    313.2–322.1    260.7–269.5    23.2    39.0
Result out     258         402.0–420.1    310.7–322.0    261.6–269.4    104.8   23.6
AHB in         36          85.8–86.9      64.6–65.9      53.2–54.6      392.7   14.7
AHB out        86          85.8–87.9      64.6–67.5      53.3–56.3      350.9   52.4
TAP in         8           183.5–184.6    139.5–139.9    115.7–116.1    9323.8  96.6
``tdo``        1           187.1          138.6          112.7          4536.0  10163.9
=============  ==========  =============  =============  =============  ======  =======

The operand registers stand at the west pins, with a clock arrival 5.6 ps before to 2.0 ps after the mean at SS. Their paths have the least setup slack of the interfaces, 4.7 ps at SS, and hold slack of 9.0 ps at FF. The registers behind ``op_ready`` are ``u_slicer.ready_q`` and the last stage of the core reset synchronizer, which forces ``op_ready`` low through its clear and is kept out of the setup check. The ``tdo`` arrival is that of the falling edge, less half a period. ``ahb_htrans[0]`` and ``ahb_hwdata[31:11]`` reach no register, because no field reads them.

Resets
======

Each reset is asserted asynchronously into two-flop synchronizers in all three domains and released on the clock of each domain, so you can release it at any time. All three clocks must keep running while any reset is low, because the flops behind it clear synchronously. Inside the engine the reset ports are bounded at 1,428 ps to their synchronizers. The minimum lengths below are derived in the Surcova-SYRK Specification, section Minimum reset length.

===========  =======  ==================================  ===============  ===================
Reset        Domain   Longest requirement                 Minimum (func)   Minimum (shift)
===========  =======  ==================================  ===============  ===================
``rst_n``    clk      4 tck + 5 clk                       84 ns            9 shift clocks
``hresetn``  hclk     4 clk + 5 hclk                      10 ns            9 shift clocks
``trst_n``   tck      4 tck                               80 ns            4 shift clocks
===========  =======  ==================================  ===============  ===================

Copies that share a reset can leave it one cycle apart, because each copy synchronizes the release separately. After ``rst_n`` or ``hresetn``, ``op_ready`` stays low until the configuration has reached the core (STATUS.CFG_PENDING = 0). What software must do after each reset is given in the Surcova-SYRK Interface, section Resets during a transfer. In ``test_mode`` the synchronizers are bypassed and each reset pin drives its domain directly.

Supply and bumps
================

Each copy has 64 bumps on a 50 µm grid of eight columns and eight rows, VDD and VSS alternating along both. The bump in column c and row r (from 0 at the south-west) is at x = 17.132 + 50c µm and y = 17.240 + 50r µm, and it is VDD where c + r is even. It lands on a plate of its net, 46.6 × 48 µm, of seventeen M9 fingers 1.8 µm wide at a 2.8 µm pitch. The five fingers within 6 µm of the bump centre are the copy's supply pins, each 12 µm long and centred on the bump. Put your bump openings on those fingers.

============================  ===============  ============================================
Figure                        Value            Source
============================  ===============  ============================================
Supply                        0.7 V            the kit's nominal supply
Bumps                         32 VDD, 32 VSS   the power grid stage
Power in the IR window        428.8 mW         whole sign-off run of the release build
Current per VDD bump          19 mA            428.8 mW at 0.7 V over 32 bumps
Static drop in the top        at most 2.0%     the specification's limit
Static drop in a tile         at most 0.4%     the specification's limit
Static drop, VDD / VSS        1.79% / 1.52%    whole sign-off run of the release build, top
Sum at 1.25 times peak        2.47% / 2.11%    scripts/ir_total.py on both runs of the release
============================  ===============  ============================================

The IR window is the part of the sustained workload in which every tile computes, and its power counts as the peak. The drop limits add up to 2.4% at peak, which is 3% at 1.25 times peak power. The engine's analysis takes every bump as an ideal source, so the whole 3% is spent inside the engine and any drop in your bumps, package and board comes on top. The peak power counts 3.0 mW for each 256 × 64 SRAM and 2.0 mW for each register file on top of their own Liberty power (Surcova-SYRK Specification, section IR drop). For 64 copies at peak this is 27.4 W.

The drop figures come from the release build, whose ECO stage lays M8 at 5.6 µm pairs (``runs/top_closure_2.rst``, build c6, of the same layout). The worst point is the register file ``u_fpacc.g_lane[1].u_partial.u_macro`` at the east edge, under a VSS plate, 12.6 mV down on VDD. A copy placed with a VDD bump of your grid beyond its east edge would not change this figure, because the analysis takes only the copy's own bumps.

Test
====

Modes
-----

=======  ====================================  =====================================================
Mode     Clocks                                Held at the pins
=======  ====================================  =====================================================
func     clk 714 ps, hclk 1,428 ps, tck 20 ns  ``test_mode`` 0, ``scan_en`` 0
shift    every clock 10 ns, in phase           ``test_mode`` 1, ``scan_en`` 1, all resets released
bist     as func                               ``test_mode`` 0, ``scan_en`` 0
=======  ====================================  =====================================================

``test_mode`` bypasses the reset synchronizers, and ``scan_en`` opens the clock gates and selects the scan input of the scan flops. No capture mode is constrained. Capture with ``scan_en`` at 0 and ``test_mode`` at 1 is timed neither at shift speed nor at speed.

Scan chains
-----------

Scan bits 0 to 43 are the top's own chains and bit 44 + 12T + c is chain c of tile T. The figures are those that the stitch step of each level printed in the build.

=================  ======  ===========  =====================================================
Chains             Count   Flops        Clock domains
=================  ======  ===========  =====================================================
Top, bits 0–43     44      595 to 596   26,069 on clk, 102 on hclk, 49 on tck rising,
                                        1 on tck falling (``tdo``), 4 lockup latches
Tile, bits 44–139  96      448          the tile's gated clk
=================  ======  ===========  =====================================================

Each copy holds 69,229 scan flops. The scan flops (SDFH) have only an inverting output, so the data inverts at each flop along a chain, and your test tool must trace the chains from the netlist. Chain 17 passes from ``clk`` to ``hclk`` and back, and chain 21 from ``clk`` to ``tck`` and back, each through a lockup latch at every change. ``make scan-check-top`` traces every chain and shifts data through it on the routed netlist. No test patterns exist yet, and the fault coverage of the chains is unknown.

Memory BIST
-----------

The BIST runs March C− on all 29 SRAMs at once at core speed, about 1.8 µs after the engine is idle. You start it through the TAP and read the result through the TAP or the AHB slave.

==========================  ===================================================================
Step                        Access
==========================  ===================================================================
Start                       TAP instruction BIST_START (1000), Update-DR with 1
Wait                        STATUS.BIST_RUNNING (bit 10) or BIST_STATUS bit 30
Done                        STATUS.BIST_DONE (bit 8), IRQ_STATUS bit 3, or BIST_STATUS bit 29
Failing macros              BIST_RESULT (0x1C) or BIST_STATUS bits 28 to 0, one bit for each SRAM
==========================  ===================================================================

The bit order of the SRAMs and the rules for a start during a panel or a reset are in the Surcova-SYRK Interface, sections Registers and TAP. All copies answer IDCODE with 0x1059_A001, so copies on one scan path are told apart only by their position on it. The supply current of 64 copies running the BIST together has not been analysed.

Hand-off views
==============

``make handoff`` builds the views below in ``build/handoff`` and lists each file with its SHA-256 and the stage that made it in ``build/handoff/MANIFEST``.

========================  ==========================================  ==============================================
View                      Files                                       Use
========================  ==========================================  ==============================================
Layout                    ``gds/syrk_top.gds``                        the merged layout, tiles included
Netlists                  ``netlist/syrk_top.v``, ``syrk_tile.v``     final netlists after the ECO stage
Engine abstract           ``abstract/syrk_top.lef``,                  the engine as a macro of your chip's netlist
                          ``syrk_top_{slow,typical,fast}.lib``
Tile abstract             ``abstract/syrk_tile.lef``,                 the tile as a macro of the top's netlist
                          ``syrk_tile_{slow,typical,fast}.lib``
Parasitics                ``spef/LEVEL_{SS,TT,FF}.spef``              the sign-off extraction of each level
Constraints               ``sdc/LEVEL.MODE.sdc``                      each mode as one file (func, shift, bist)
Power and drop            ``reports/*_power.rpt``, ``*_ir.rpt``,      the sign-off workload's power and static drop
                          ``ir_total.txt``, drop maps
Abstract check            ``reports/syrk_top_abstract_check.txt``     the engine abstract against the layout and
                                                                      sign-off timing (`Engine abstract`_)
========================  ==========================================  ==============================================

You can time an engine from these views as the sign-off timed it: the top's netlist with each tile as a cell of its Liberty view at the same corner, the SRAMs as cells of their Liberty, the top's SPEF and the mode's SDC, with clocks propagated.

These limits apply:

* The SRAMs are the kit's placeholder macros. The GDS holds no layout for them, and their Liberty has one typical view, which all corners use with a 10% derate.
* ASAP7 has one set of extraction rules, so the SS, TT and FF SPEF of a level are one extraction. The three files of the top's whole sign-off run in the release run are identical byte for byte.
* The hand-off SDC is written without parasitics and before the clock tree is declared built, so its port delays name the clock alone and count from the edge at the clock pin. It gives ``set_input_delay 571.2 -clock hclk`` for ``ahb_haddr[0]`` with no reference register. With propagated clocks every port then gains about one clock insertion in setup and loses as much in hold. Timed so at FF on the build of e3f100e, the operand inputs missed hold by 234.5 ps, where the project's constraints gave 5.7 ps of slack; this was not repeated on the release build. Add the mean arrival of `Clocks`_ to every port delay, or read the project's constraints after the SPEF with ``clock_tree_built`` set, as ``scripts/port_clocks.tcl`` does.
* A tile timed through its Liberty view hides the paths within it. In the release run's flat timing (run record flat_timing), the top read 2.7 ps less setup slack at SS flat (+2.0 ps) than through the view (+4.7 ps), and the same hold slack at FF (+8.7 ps).
* The DRC deck is the one that the flow has for ASAP7. The kit has no antenna rules, and metal fill was not added.

Engine abstract
---------------

``make abstract-top`` writes the engine's LEF and one Liberty view for each corner from the routed top (``flow/lib/abstract_top.tcl``), each corner in a router session of its own, because a session with several corners gives the fast view the slow delays. Each session reads the tiles' Liberty views of its corner, so the paths through the tiles are timed into the engine's view. It reads the top's sign-off extraction when the top's sign-off run read the same routed DEF, and the ECO stage's extraction otherwise. The first line of each Liberty file and the manifest name the SPEF that was read. ``make handoff`` makes the views after the top's sign-off run, and then runs ``make check-abstract-top``.

The LEF gives the engine as a block of 384.264 × 384.480 µm:

================  ================================================================================
Item              Content
================  ================================================================================
Signal pins       892, on the layers and at the positions of `Pins`_ (M3, M4 and M5)
Supply pins       ``VDD`` (USE POWER) and ``VSS`` (USE GROUND), each the 160 M9 bump fingers of its
                  32 bumps, five for each bump (see `Supply and bumps`_)
Obstructions      the whole die on M1 to M8 and on the implant layers, and M9 everywhere but the
                  bump fingers (337 rectangles)
================  ================================================================================

Put your bump openings on the supply pins. The rest of M9 is covered by the engine's plates, and M8 holds its power straps, so both are obstructions and not pins. Your routing must stay outside the die on every layer.

The Liberty view is one cell, ``syrk_top``, in the libraries ``syrk_top_slow``, ``syrk_top_typical`` and ``syrk_top_fast``. It models the functional mode alone, with ``test_mode`` and ``scan_en`` at 0. It holds a setup and a hold check from each timed input to its clock, an arc from the clock to each output, the clock pins ``clk``, ``hclk`` and ``tck`` with their minimum period and the engine's clock insertion, and the input capacitance of every pin. The paths between the engine's own registers are hidden, and only the minimum period of ``clk`` stands for them (706.5 ps at SS, the period less sign-off's setup slack of +7.6 ps). Use the views as follows:

* Time the engine with propagated clocks. The view adds the engine's clock insertion to its checks and arcs only on a propagated clock. With an ideal clock the operand inputs read about 390 ps less setup slack at SS than they have.
* Take the port budgets from `Port timing`_ or the hand-off SDC. A Liberty view holds no budget. The budgets count from the mean clock arrival at the engine's registers, which the header of each view gives (table below). Add that arrival to every input delay and subtract it from every output delay of the engine's ports.
* Do not derate the engine's cell. Its arcs carry the engine's own 5% derates as sign-off timed them, with early and late times.
* The views were written without a driver at the engine's inputs, so that your driver and wire are timed once, against the view's pin capacitance (``clk`` 8.7 fF at SS). The mean arrivals of the header are therefore 10 to 25 ps lower than those of `Clocks`_, which include the sign-off driver.
* Treat ``rst_n``, ``hresetn`` and ``trst_n`` as asynchronous. The view gives them setup checks against the three clocks (``rst_n`` to ``clk`` 667 ps at SS), because a Liberty view cannot carry the engine's bound of two core periods with the clock latency ignored. It also holds the arc from ``rst_n`` to ``op_ready`` (712 ps at SS), by which the reset forces ``op_ready`` low.
* Declare ``clk``, ``hclk`` and ``tck`` asynchronous in your constraints, as the engine's are. The view has no crossing of its own, because every crossing is synchronized inside.

===================  ========  ========  ========
Mean clock arrival   SS (ps)   TT (ps)   FF (ps)
===================  ========  ========  ========
``clk``              388.1     303.1     256.5
``hclk``             77.1      59.7      50.4
``tck``              159.7     125.4     106.3
===================  ========  ========  ========

The view does not model the shift and BIST modes, the scan paths (``scan_in`` has a hold check alone, as sign-off has in functional mode, and ``scan_out`` no arc), the supply and its drop, or crosstalk.

``make check-abstract-top`` (``scripts/check_abstract.py``) reads the LEF back into a router session and holds it to the final DEF: the same 892 signal pins with the same layers and directions, both supply pins with 160 shapes each, M1 to M8 obstructed over the whole die, and no M9 obstruction over a supply pin. It then times a wrapper with one engine, whose ports are its own, through the slow and fast views, with the sign-off port driver and load and with the budgets counted from the arrival at the reference register that sign-off's constraints chose, and compares the slack of 15 ports with the top's sign-off run. The check fails when a slack differs by more than 30 ps. On the release build (run record engine_abstract_1) the outputs on ``clk`` agreed within 2.4 ps, and the view read more slack than sign-off on the operand and ``res_ready`` inputs (up to 28.3 ps of setup at SS and 17.6 ps of hold at FF) and on the AHB outputs (up to 17.2 ps of setup at SS). Most of the input difference comes from the reference, because sign-off counts the input budgets from the late arrival at the reference register (439.7 ps at SS for ``op_data``) and the wrapper from its mean (413.0 ps). Keep these margins in mind when you close the operand stream at the chip.

Open items
==========

* No capture mode is constrained, and no test patterns or fault coverage exist.
* Six mutants survived the top testbench of the release (run record release_1). Two bench checks added after the release catch the BIST compare enable of a mirror buffer wrapper and the status-arrival compare of the register block. Four survive, among them tile 5's clock enable held at 1 and one bank's BIST chip enable held at 1, which change power alone (run record mutants_2). The power runs were not checked against them.
* The SRAM layouts, metal fill and the BIST supply current are not part of this delivery.
* The engine's Liberty view models the functional mode alone, and its typical view was not compared with any timing run.
