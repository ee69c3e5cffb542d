Landing checks from a clean checkout
====================================

``.ci/run`` was run on a fresh clone of commit 87a94c4 with an empty build
folder and 6 threads. Every step passed::

  === ci-bench passed in 42 s
  === ci-mutants passed in 506 s
  === ci-lane-place passed in 246 s
  === ci-floorplan passed in 58 s
  === ci-withdrawn passed in 147 s
  === ci-early passed in 34 s
  ci: 6 passed, 0 failed

The clone had no specification lock beside it, so ``signoff lock`` printed N/A
there; in the project's own checkout it passes (2 of 2 files equal).

========================================== ==============================
figure                                     value
========================================== ==============================
bench runs (lane and top configurations)   10 of 10, design 14 of 14
diff_mpixel_s / patch_pair_beats           920.07 / 65
mutants, all / control                     28 of 30 / 17 of 20
lane placed WNS / TNS / hold (ns)          -0.201 / -2.833 / -0.269
lane global-route WNS (ns), overflow       -1.093, 0
top placed WNS / TNS / hold (ns)           +1.104 / 0 / -0.261
top global-route WNS (ns), overflow        -0.105, 0
early sign-off, both levels                lock, sdc, constrained, exceptions pass
========================================== ==============================

The placed figures equal those of run place-1 to the last digit, so the flow
repeats exactly with the thread count pinned. The five surviving mutants are the
ones listed in mutants-1.
