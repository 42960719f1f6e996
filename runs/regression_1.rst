Regression 1
============

This is the first complete ``make test`` of a clean checkout (commit
7599959), run as CI runs it (``.ci/run``, empty home folder, build folder
under ``/var/cache``). All 17 steps passed in about 29 minutes, and the
README's figures come from it. Four misses were reported as open because
``signoff/pending`` lists them.

=======================  =======  =====================================================
Step                     Seconds  Result
=======================  =======  =====================================================
model, own-checks        2        42 and 6 tests pass
unit-benches             78       tile, slicer, FP64 unit, spine, registers, TAP pass
signoff tile function    57       lock, design, bench pass (through the top's bench)
signoff top function     51       11 of 11 runs pass, slice products 90.68%
place-tile               13       -11.9 ps setup (open), 16.3 ps hold, 69.2% fill
shares-tile              0        SLVT 4.7%, 99.7% of flops gated
early-tile               39       SIGNOFF PARTIAL, sdc, constrained, exceptions pass
place-top                97       -11.9 ps setup (open), 19.0 ps hold
shares-top               2        SLVT 7.8%, 69.3% of flops gated (open)
early-top                337      SIGNOFF PARTIAL in func, shift and bist
check-floorplan          3        both levels pass, top chains 597 flops
mutants-tile             104      30 of 30 and 19 of 20 caught
mutants-top              633      28 of 30 and 17 of 20 caught
=======================  =======  =====================================================

The place-top step includes the tile's clock tree, routing and abstract,
because the top reads the routed tile's views. The lock check was not
applicable in this run, since the locked limits are compared only where
they stand beside the checkout.
