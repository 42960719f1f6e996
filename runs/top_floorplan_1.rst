Top floorplan 1: the near-square die
====================================

The top of commit 2ecb9da was 342.36 × 394.74 µm, 1.153 : 1, because its
cell strip had grown to 76 µm to route the spine (``top_route_3``). The
floorplan check now holds the top to a longer side of at most 1.05 times the
shorter, and on the placed top of 2ecb9da it fails::

    check-floorplan: syrk_top from build/syrk_top/place.def
    FAIL  die 342.360 x 394.740 um has sides 1.153 : 1, at most 1.05 : 1

Change
------

The tile rows span 322.25 µm, so the die became square by growing wider, not
lower. The spine now runs 20 µm past the tile rows in the west and 42 µm in
the east. The slicer and the operand input registers sit at the west end by
the ``op_*`` pins, and the five register files stand in face-to-face pairs,
stacked north to south in the east end, with the FP64 lanes, the mirror
writer and the result registers around them. The bank rows start at the
tile rows' west edge. With the FP64 lanes and the register files out of it,
the strip was lowered from 76 µm to 66 µm. The die is 384.264 × 384.480 µm,
147,742 µm² (goal 150,000 µm²), 1.001 : 1.

Placement put the units where the plan wants them. Of the cells with a unit
name, the slicer has 3,731 in the west end and 1,015 in the strip, the FP64
unit 7,778 east of the bank rows and 309 in the strip, and the mirror writer
all but 107 in the east end.

Results
-------

Every run is ``make gds-top THREADS=8`` in a build that reused the tile and
the top's synthesis and scan stages of 2ecb9da.

==========  ========  ===========  ===============  ==============  ==========  =====
Run         Commit    Stage        First overflow   Above 100%      Setup/hold  DRC
==========  ========  ===========  ===============  ==============  ==========  =====
4c          2ecb9da   grt          178,691 tracks   5.6% (122%)     0.0 / 0.8
fp1         271cccd   grt          127,481 tracks   3.9% (120%)     0.0 / -2.2
fp1         271cccd   final                                         0.0 / +7.8  0
fp2         e3f100e   final                                         0.0 / +7.9  0
==========  ========  ===========  ===============  ==============  ==========  =====

"Above 100%" is the share of the die above what detailed routing can fill
after global route, with the tightest spot in parentheses. Global route of
fp1 ended with 5 gcell edges over their adjusted capacity, all with free
tracks. Detailed routing, the ECO stage and the GDS merge took 4 minutes.
Run fp2 centres the bump grid on the die (design review F2) and changes
nothing below M8.

Not decided here
----------------

A partial sign-off run on fp2 (``--only slack,clocks,electrical,ir``) was
ended by the kernel's out-of-memory killer in its func-mode SS timing session
and both IR analyses, while other runs shared the machine, so it decided
nothing. Its eight timing sessions that finished met setup and hold in every
mode, with hold at FF +5.9 ps worst (``op_valid`` into
``u_slicer.valid_q``). The whole sign-off runs of the release build decide
the floorplan (README).
