Top units at synthesis
======================

The top's RTL does not yet have its ``syrk_top`` module, so its units were
synthesized one by one with the flow's libraries, barred cells and register
policy, at C = 6. Each unit had only its clocks (``clk`` 714 ps, ``hclk``
1,428 ps, ``tck`` 20 ns) and no port delays, so paths from and to unit
ports were not timed. The RTL was the working tree on top of commit ec66a20,
which held uncommitted edits to several units, so these figures are estimates
for planning and not figures of a committed design.

=================  ======  =========  ============  ===================
Unit               Cells   Registers  Area (um2)    Worst register path
=================  ======  =========  ============  ===================
syrk_slicer        10,556  4,719      1,996.2       -68.7 ps
syrk_banks         25,350  5,223      20,002.3      -53.7 ps
syrk_xbar          8,411   1,464      1,301.7       141.2 ps
syrk_sched         12,224  2,670      1,728.2       -18.9 ps
syrk_fpacc         25,077  5,374      4,338.6       -50.4 ps
syrk_mirror        8,534   2,149      1,688.2       -19.9 ps
control (5 units)  1,477   368        207.1         13.6 ps
Total              91,629  21,967     31,262.1
=================  ======  =========  ============  ===================

The area includes the 29 SRAMs (about 17,500 um2). The control row adds
``syrk_regs``, ``syrk_ahb``, ``syrk_tap``, ``syrk_mbist`` and
``syrk_clkrst``.

The top's own logic is about 91,600 cells, 2.6 times the plan's 35,000. It
lies under the size check's bar (1.5 times the specification's 70,000, so
105,000), but it leaves little room for the top-level glue and the scan,
clock-tree and repair cells that placement adds, and the sign-off command's
memory grows with the cell count.

The latest register paths, which the unit owners need to shorten:

=============  =====================================================
Unit           Latest path (start to end)
=============  =====================================================
syrk_slicer    ``beat_q[55]`` to ``exp_value[8]``
syrk_banks     ``gather_bank[28]`` to ``t_address[10]``
syrk_fpacc     ``stage_panel[6]`` to ``u_exp_table.read_exponent[47]``
syrk_mirror    ``u_output.skid_valid`` to ``gear_value[408]``
syrk_sched     ``window0_prologue`` to ``lane_bank[23]``
=============  =====================================================

Slack is from synthesis with ideal clocks and wires by fan-out, before any
repair. The tile placement (tile_place_1) gained about 57 ps over its
synthesis figure in repair, so misses up to that size may close in layout,
but the slicer's does not leave margin.
