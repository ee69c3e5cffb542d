V1.2-base: both levels with spare cells
=======================================

Both levels were built with the spare cells of the specification (Spare
cells) over a copy of run v1.1's build folder, so synthesis, floorplan and grid
were kept and every stage from placement on was redone. The lane and the top up
to its route stage ran at commit 3e5eb3e, and the top's ECO, touch-up and final
stages at commit faecb3d (their first try stopped on RSZ-3009, below). No
script of a kept stage differs between the two commits, so the build is that of
faecb3d. Sign-off ran at each level without recording, and the own checks ran
on the same build. Threads: 8 for the lane, 10 for the top, ``-j 4`` for
sign-off.

Results
-------

============================================  ==================  ==================  ===============
figure                                        v1.1                v1.2-base           target
============================================  ==================  ==================  ===============
lane verdict                                  PASS (29)           PASS (29)           PASS
lane setup slow, hold fast (ns)               +0.258, +0.064      +0.214, +0.067      +0.100, +0.050
lane cells placed, cell area (um2)            41,329, 754,489     41,907, 765,541     
lane power (mW), static drop                  53.89, 0.116%       54.02, 0.142%       1.5%
lane clock latency, port skew (ns)            3.332, 0.294        3.348, 0.371        skew 0.5
lane clock-gate enables, setup slow, hold     +0.569, +0.178      +0.431, +0.232      0, 0
fast (ns, ``make gate-enables``)
lane worst pin share (flow's extraction)      0.942               0.939               0.95
top setup, hold (flow's final report, ns)     +0.139, +0.066      +0.126, +0.061      +0.100, +0.050
top verdict                                   PASS (30)           FAIL (28 passed),   PASS
                                                                  ``clocks``,
                                                                  ``record``
top cells placed, cell area (um2)             17,887, 331,754     19,134, 347,712     
top power (mW), static drop                   226.55, 0.112%      227.67, 0.091%      1.5%
top clock latency, port skew (ns)             4.501, 0.320        4.578, 0.317        skew 0.5
flat timing, func and shift (own check)       +0.259 / +0.061     +0.214 / -0.016     +0.100 / +0.050
                                              (hold slow)         (hold slow)
flat timing hold at fast                      +0.064              +0.061              +0.050
scan shift, level report, withdrawn search    pass                pass                pass
model-compare, setup slow, flat worse by      0.015               none (-0.053)       0.1
model-compare, hold fast, flat worse by       0.346 (cfg_rdata)   0.328 (cfg_rdata)   0.05 or traced
============================================  ==================  ==================  ===============

The spares cost the lane 578 placed cells (402 spares, the rest from repair
and the tree's delay cells in front of the two bank gates) and 1.5% of cell area,
and the top 1,247 cells (1,032 spares). The lane's starting utilization with
the spares is 0.524 against 0.520 without them (floorplan check). Placement's
congestion estimate read 64 overflows in the lane (none in v1.1) and 160 at the
top (160 in v1.1). The lane's route stage, which stops on overflow, converged
with none after five extra iterations, against four in v1.1. Its demand was
332,413 against 328,185. The tree script delayed the lane's two bank gates by
1.69 and 1.75 ns, as it delays every gate, so the banks' trees are balanced.
The top's chain 16 starts on a spare flop, so the tree script put a port
buffer on ``scan_in[16]``.

Misses
------

The top's sign-off failed one check by 0.61 ps:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 417 s
           fail slew/func/typ_1p20V_25C: 150.61 ps (at most 150), u_core_reset_sync.g_copies.copy[4]$_DFF_PN0_/CLK; 1 of 2637 pins over

The clock-pin slew limit is 150 ps. The flow times the slow and fast corners
only, so it never saw this pin at typical. Not repaired yet. The top's record
check failed too, as it must after a change of this size, because its cell area
is 4.8% above release 1.1's recorded figure:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 3.4771e+05, recorded as 3.3175e+05 (within 6.64e+03)

The figures are recorded again by the release run.

Flat timing failed hold at the slow corner on one path from lane 0 to the top:

.. code-block:: text

   FAIL func slow: negative slack -0.0159 ns
   func   slow  hold     -0.0159  u_lane0/stat_xe[12]$_DFF_PN0_ -> u_estimator.xe_q[12]$_DFF_PN0_

The top repairs hold at fast on the lanes' views, where this path had margin.
At slow the lane view's arc from ``clk_core`` to ``stat_xe`` differs from the
flat path by more than that margin (the open item on the lane model's hold).
Not traced further and not repaired yet.

The first try of the top's post-route ECO stopped in hold repair:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'patch_data\[59\]$_DFF_PN0_/Q'.

``patch_data[59]`` drives an output buffer and the scan input of the spare flop
``spare_c06_sdfrbpq_1_1``. Hold repair in shift mode buffered that input, found
the dont_touch flop, dropped it from the load list and stopped on the empty
list. The top's ECO and touch-up stages now run inside ``flow/top_stage.tcl``,
which takes dont_touch off the spare flops for each hold repair and checks
afterwards that every spare flop kept its cell (commit faecb3d). The lane's
stages are unchanged.

Not run on this build: the release bars, ``make liberty-revision``, ``make
handoff`` and the four-state run (the RTL is that of v1.1).
