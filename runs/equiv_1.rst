Equivalence 1
=============

This run proved the last netlist of each level equal to its RTL at commit
c0ffcbf, with ``make equiv-tile THREADS=4`` and ``make equiv-top THREADS=4``.
The tile's netlist is the routed one after the ECO stage
(``build/syrk_tile/final.v``), and the top's is the placed one
(``build/syrk_top/place.v``), because the regression does not route the top.
When it does, set ``EQUIV_NETLIST_TOP`` to the top's final netlist.

======  ===================  =======  ============  ==========  ========
Level   Netlist              Cells    Left out      Result      Seconds
======  ===================  =======  ============  ==========  ========
tile    routed (final.v)     31,579   73,578 fill   equivalent  8
top     placed (place.v)     151,021  17,645 tap    equivalent  33
======  ===================  =======  ============  ==========  ========

The cells left out are the fill, tap and decap cells, which have no logic.
The script counts them in the netlist and fails if the checker leaves out any
other number. At the top the checker compared 37 boxes at their pins: the
eight tiles and the 29 SRAMs. The tiles' own logic is covered by the tile's
proof.

How the proof is set up
-----------------------

The reference is written from the RTL with ``scan_out`` removed, and the
netlist is copied with ``scan_out`` turned into an internal wire, because the
chains are stitched after synthesis. ``scan_en`` is held at 0, and
``test_mode`` is left free, so the reset bypass in test mode is compared as
well. Both designs start from their resets (``rst_n`` for the tile, all
three resets at the top), and registers are matched by function rather than
one to one. The hints that synthesis writes beside its netlist guide the
search, and they ask for clock gates to be read as register enables.

The RTL of the top writes unknowns in two places (a constant and an index
past the end of a vector), so an unknown of the reference may take any value
in the netlist there. The top has three clocks, which needs
``control_rule: off``. Glitches on clocks and resets, and the clock-domain
crossings, are therefore not judged by this proof.

The top was not provable at first. On an earlier placed netlist, without
hints and without a named reset, the checker searched for 15 minutes and
ended with no answer, finding no relation for 798 registers, most of them
behind clock gates that synthesis had inferred. With the reset named and the
hints read it proves in half a minute. The hints' stages name the tile, so
the tile is read as a cell of its slow abstract view in both designs, as the
SRAMs are read from their Liberty.

Failing inputs
--------------

Each of these commands was run once, on the same netlists one rebase
earlier, and failed as it should. ``EQUIV_SWAP`` gives the first cell of one master another master in
the copied netlist.

.. code-block:: sh

   make equiv-tile THREADS=4 EQUIV_SWAP="XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R"
   make equiv-top THREADS=4 EQUIV_SWAP="XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R"
   make equiv-top THREADS=4 EQUIV_WALL_S=5

============================  ====================================  =====================
Input                         Checker result                        Make
============================  ====================================  =====================
tile, ``_28253_`` inverted    not equivalent at ``drn_data[2]``     fails (17 s)
top, ``_093341_`` inverted    not equivalent at ``op_ready``        fails (192 s)
top, 5 s wall budget          no answer, the budget ran out         fails (5 s)
============================  ====================================  =====================

Only exit 0 of the checker passes. A run that ends without an answer, runs
out of its wall budget (1,800 s unless ``EQUIV_WALL_S`` says otherwise) or
crashes fails the target.

Routed top
----------

The regression now routes the top, and ``equiv-top`` takes
``build/syrk_top/final.v``. At commit a1167a4 ``make equiv-tile`` and
``make equiv-top`` passed again, the routed top (174,568 cells, with 826,556
fill, tap and decap cells left out) in 26 s. The failing inputs above were
not repeated on the routed top.
