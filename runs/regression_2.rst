Regression 2
============

This is ``make test`` of a clean checkout of commit 6efe893, run as CI runs
it (``.ci/run``, empty home folder, build folder under ``/var/cache``). All
28 steps passed in 43 minutes. Its flow is that of commit 2ecb9da, whose
build the whole sign-off runs judged, and at ``THREADS=8`` the two builds are
the same.

=================  =======  ====================================================
Step               Seconds  Result
=================  =======  ====================================================
coverage           369      lines 100.0%, branches 99.3% (714 of 719)
route-tile         46       tile to GDS and its abstract
route-top          222      top to GDS, no router violations
timing-top         0        setup 0.0 ps, hold +5.5 ps after the ECO stage
shares-top         4        SLVT 7.1%, 96.4% of flops behind a clock gate
scan-top           24       26,221 scan flops in 44 chains of 596
reset-paths-top    14       trst_n reaches only the clears of its two stages
early-top          393      SIGNOFF PARTIAL in func, shift and bist
xcheck-gates       13       every control output known, 3 panels complete
bist-gates         42       BIST passes on the routed top
mutants-top        697      sign-off mutants check passes
power-ratio        230      idle 3.0%, quarter load 28.9% of full load
flat-timing        101      flat setup +4.2 ps at SS, hold +2.1 ps at FF
=================  =======  ====================================================

The four-state run reported ``scan_out`` as open, because
``signoff/pending`` lists it. The lock check was not applicable, since the
checkout has no locked limits beside it.
