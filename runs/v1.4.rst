v1.4: release 1.4, the top laid out again with the closure margin
=================================================================

Release 1.3's top had +0.034 ns of setup slack at slow in sign-off and
+0.0386 ns in flat timing, on ``patch_ready`` to ``pd_ready[0]``, short of
the specification's closure margin of +0.100 ns (specification, Closure
margins) that release 1.2 met. This run traces the loss, mends it at the top's
placement and lays the top out again. The RTL, constraints, floorplans, the
antenna repair and the lane's layout are release 1.3's: the lane's stamps
matched, so nothing of the lane was rebuilt, and its sign-off ran again on run
v1.3's lane.

The top was built from placement to GDS in build folder ``build`` (the one of
run v1.3, whose lane it kept) on 8 threads in 43 minutes, with the scripts of
commit 850c2ad (its stamps match there), and signed off at that commit with ``make
signoff`` (``flow/signoff.sh``, NUM_THREADS=4, SIGNOFF_JOBS=5,
ANTENNA_THREADS=2), which found both levels' stamps current and rebuilt
nothing.

Where the slack went
--------------------

Read on run v1.3's databases (kept as a copy of its top folder) with the
flow's own timing at slow:

- After placement, with ideal clocks, the path read +0.284 ns (v1.2: +0.746
  ns). Its data took 3.10 ns from the 4.3 ns input budget through 12 gates and
  8 buffers (``place4967``, ``place4701``, ``place4273``, ``place4225``,
  ``place4214``, ``place4171``, ``place4162``, ``place4159``), at 0.15 to
  0.23 ns each, 1.45 ns in all. Each of them drove 1 to 3 loads a few tens of
  um from its driver: in the synthesized netlist ``_13400_`` drives one load,
  and the placed one drives it through ``place4171``.
- The buffers came from the timing-driven global placement. Its first repair
  round ran at 63% overflow, while the cells still lay far apart, inserted
  1,620 buffers in 336 nets (``GPL-0101 ... keep resizer changes at: 1``) and
  kept them. Of the 1,883 buffers that the placement left, 440 sat on nets
  under 100 um with 8 loads or fewer. The repair after placement, with a
  margin of 0.05 ns, never looked at a path at +0.284 ns.
- After the tree the path lost 0.67 ns to the clock at the end of the flow:
  the budget counts from the port register's clock, taken late (4.801 ns), and
  ``pd_ready[0]`` was captured early (4.134 ns). About 0.45 ns of that is the
  5% derate on an insertion of about 4.5 ns, which reconvergence pessimism
  removal does not credit for an input delay's reference pin; the rest is the
  capture tree,
  ``clk_core_registers`` (251 registers), which came out 0.23 ns (late
  arrival) before the mean of the top's registers once routed, where the tree
  stage's estimate had it 0.07 ns before.
- The touch-up rounds could not shorten the path: repair_timing's rebuffering
  failed on every driver of it (``RSZ-0075 makeBufferedNet failed`` on
  ``place4967/X``, ``_09657_/Y`` and the others), and the rounds ended at
  +0.046 ns with nothing left.

Release 1.2's top was placed by the same script on lane views without the
lane's diodes, and its worst path read +0.746 ns after placement. Its build is
gone, so how many kept buffers its path passed was not read, and why the same
script placed it better is not known beyond the different lane views.

The mend
--------

At the top, ``flow/top_stage.tcl`` wraps ``global_placement``: a buffer that
the placement added, driving at most 8 loads with under 100 um of span on its
input and output nets together, is taken out as soon as the placement ends,
and the placement's ``repair_design`` then buffers the final nets where their
limits need it. The top's placement stage now runs inside
``flow/top_stage.tcl`` (``flow/flow.mk``). In this build 476 of the 1,904
buffers that the global placement added were taken out; ``repair_design``
then inserted 879 buffers in 192 nets.

Trials on scratch copies, 4 threads: placement from the power-grid database
of the top or the lane, and in the last row the tree and route stages from
this build's placement:

======================================  ===========  =========================================
trial                                   place WNS    note
======================================  ===========  =========================================
top as in v1.3                          +0.284 ns    run v1.3
top, ``-keep_resize_below_overflow 0``  +0.070 ns    the placement's repair stays virtual;
                                                     ``repair_design`` after it inserted 2,086
                                                     buffers and the worst path moved into the
                                                     estimator
top, short buffers taken out            +0.651 ns    the mend (same figure in this build)
lane, short buffers taken out           +0.197 ns    v1.3's lane read +0.828 ns: 429 buffers
                                                     taken out, and its fanout repair rebuilt
                                                     the nets as buffer trees, so the lane
                                                     keeps its flow
top, mend and a tree-stage setup        tree +0.325, against +0.131 and -0.016 ns in this build;
margin of 0.3 ns                        route +0.011 not used
======================================  ===========  =========================================

Layout
------

=========  ======  ==========  ========  ==========  ===========  =======================
level      stage   WNS (ns)    hold      overflow    DRC          area (um2)
=========  ======  ==========  ========  ==========  ===========  =======================
dpc_top    place   +0.651      -1.299    160         n/a          7,656,339
dpc_top    cts     +0.131      +0.045    n/a         n/a          7,709,688
dpc_top    route   -0.016      -0.041    0           0            7,722,745
dpc_top    final   +0.211      +0.064    0           0            7,730,630
=========  ======  ==========  ========  ==========  ===========  =======================

The ECO stage read +0.102 ns of setup and +0.024 ns of hold at fast; the
touch-up rounds took 171, 16 and then no repairs, ending at +0.211 and
+0.064 ns with every pin within 0.927 of its limit (worst at the staging
SRAM's ``A_DOUT[29]``). ``patch_ready`` to ``pd_ready[0]`` ends at +0.285 ns
at the flow's extraction: its data takes 2.88 ns through one placement buffer
(``place4967``, whose nets span more than 100 um), and the clock costs it
0.61 ns (reference 4.794 ns late, capture 4.187 ns early). The worst top path
is now ``u_regs.hold_write`` to ``u_regs.counter[63]``.

Diodes: as in run v1.3, 224 beside the gates of top inputs and 163 in the
SRAMs' escape channels at the route stage, 2 more channel diodes in the ECO
stage, none later; 662 pins (224 gates, 438 SRAM pins), farthest protection
59.2 um; the top's 424 diodes at lane inputs and 967 at top gates driven by
lanes.

The flat timing check on run v1.3
---------------------------------

``flow/flat_timing.sh`` now fails when setup at slow is below +0.100 ns or
hold at fast below +0.050 ns in either mode, and on any negative slack. On
run v1.3's layout (the copy of its top folder beside its lane) it failed:

.. code-block:: text

   func   slow      0.0386     0.0000     0.1261     0.0000
   FAIL func slow: setup slack 0.0386 ns is below 0.100 ns
   ...
   FAIL

``make flat-timing-planted`` on the same layout failed each planted input as
it must, the new setup margin of 10 ns among them (``FAIL func slow: setup
slack 0.0386 ns is below 10.0 ns``).

Sign-off
--------

``make signoff`` at commit 850c2ad (``flow/signoff.sh``; the lane's and the
top's stamps matched, so the build steps ran nothing):

.. code-block:: text

   signoff run signoff/dpc_lane.toml -j 5 --record
   SIGNOFF PASS dpc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/dpc_top.toml -j 5 --record
   SIGNOFF PASS dpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff run signoff/dpc_lane.toml -j 5 --release --out build/signoff/dpc_lane_release
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/dpc_top.toml -j 5 --release --out build/signoff/dpc_top_release
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpc_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff.sh: 19 passed, 0 failed

=================================================  ==================  ==================
figure (sign-off)                                  dpc_lane            dpc_top
=================================================  ==================  ==================
setup, hold (worst of func and shift)              +0.234, +0.062 ns   +0.211, +0.064 ns
worst setup path                                   ``pd_ready`` to     ``u_regs.hold_write``
                                                   ``u_patch_cutter.   to ``u_regs.counter
                                                   word_pick[5]``      [223]``
cells from synthesis                               38,081              11,588
cell area                                          754,279 um2         356,118 um2
static IR drop, power                              0.099%, 53.73 mW    0.094%, 226.78 mW
port-register skew, worst clock-pin slew           0.390 ns, 144.7 ps  0.322 ns, 78.3 ps
worst slew (slow)                                  0.5906 of 0.5952    0.459 of 0.5 ns
                                                   ns (SRAM A_DIN)     (lane input)
mutants, control                                   93.3%, 85%          96.7%, 85%
coverage, lines and branches                       100%, 99.78%        100%, 99.31%
=================================================  ==================  ==================

The lane's layout figures are run v1.3's, as its layout is. Its mutant draw at this
commit left survivors 23 and 29 (all) and 100, 104 and 110 (control); by the
design's own bench alone, which binds at a release, 90% and 80%. The top's
draw left 16, and 94, 102 and 105 in control.

Own checks (``flow/signoff.sh``, each with its planted fault): check-withdrawn
(all and planted), level-report (and planted), flat-timing (and planted, with
the new margin case), scan-shift (and planted), four-state (and planted),
antenna-strict-lane, antenna-strict-top and antenna-strict-planted, each
passed. Flat timing:

.. code-block:: text

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   slow      0.2114     0.0000     0.1503     0.0000
   func   fast      2.7125     0.0000     0.0619     0.0000
   shift  slow      8.0230     0.0000     0.1505     0.0000
   shift  fast      8.4516     0.0000     0.0619     0.0000

   func   slow  setup     0.2114  u_regs.hold_write$_DFF_PN0_ -> u_regs.counter[223]$_DFF_PN0_
   func   fast  hold      0.0619  u_lane0/ctx_sx[0]$_DFF_PN0_ -> u_lane0/u_horizontal.next_column[14]$_DFF_PN0_

Scan shift: 1,685 cycles through the lane's 4 chains and the top's 20.
Four-state: 6,834 cycles. Level report: the top's clk_core registers at
4.232 to 4.926 ns at slow (mean 4.590), the lane's as in run v1.3.

Stricter antenna check (2 threads):

.. code-block:: text

   antenna strict: 31 rules, 12 items on 2 gates over their limits in dpc_lane: 0 failing, 2 standing (metal ratio at most 220)
   antenna strict: 31 rules, 24 items on 4 gates over their limits in dpc_top: 0 failing, 4 standing (metal ratio at most 220)
     Ant.b_Metal2 ratio 200.6 (worst 200.6, 6 rules) in dpc_lane at polygon: (2479.82,121.765;...)
     Ant.b_Metal2 ratio 200.6 (worst 200.6, 6 rules) in dpc_lane at polygon: (2479.82,123.73;...)
     Ant.b_Metal2 ratio 203.2 (worst 203.2, 6 rules) in dpc_top at polygon: (3430.7,1739.605;...)
     Ant.b_Metal2 ratio 203.2 (worst 203.2, 6 rules) in dpc_top at polygon: (3430.7,1741.57;...)

The lane's two gates are run v1.3's (``inferred_gate_30_delay_1``). The
top's two are the input of the hold buffer ``hold8814`` (dlygate4sd3_1), on
the top's own net ``status_queued[0]``; run v1.3's two at 200.3 in the spare
flop ``spare_c10_sdfrbpq_1_1`` are gone. No lane input, lane output or SRAM
input is over the limit.

``make handoff`` then collected 21 views (``handoff: 21 views of build in
build/handoff``).

Tree means
----------

The specification's clock-tree table sets the spread of tree means to
0.25 ns at each level, on the extracted wiring at slow. No check of the
project measures it. A scratch script grouped every register by the clock gate
or register root above it (the balance points of the tree stage) and took
the mean of their clock arrivals at slow without derate:

==============================  ==========  ====================================================
layout                          trees       means
==============================  ==========  ====================================================
top, this run, tree stage       48          4.354 to 4.663 ns (0.309 ns), placement estimate
top, this run, final            48          4.237 (``inferred_gate_10``, 32 registers) to 4.792 ns
                                            (``u_estimator.u_capture_gate``, 517) : 0.555 ns
top, run v1.3, final            48          4.341 to 4.800 ns: 0.459 ns
lane, run v1.3 (and this run)   100         3.167 to 3.546 ns: 0.379 ns
==============================  ==========  ====================================================

The trees are balanced on the placement estimate; once routed, the
estimator's capture tree came out 0.21 ns later and ``clk_core_registers``
0.07 ns earlier. The spread is over the target at both levels and is listed in
the README's open items; sign-off's port-register skew and flat timing pass.

Other checks
------------

``make model-compare``: setup at slow, flat never worse than the model (at
``u_lane3/pd_valid`` flat reads 0.005 ns better); hold at fast, flat worse by
up to 0.254 ns at ``u_lane0/cfg_rdata[7]`` (the read-back, traced in run
closure-4) and by 0.109 to 0.152 ns at the four lanes' ``clk_core`` pins (not
traced); no other pin over 0.05 ns.

``make liberty-revision`` (66 s): on the kit's Liberty 0.1.4 the lane reads
+0.1044 ns of setup and +0.0241 ns of hold, the top -0.0742 ns of setup (3
endpoints, ``u_regs.counter[223]``) and +0.0310 ns of hold; on the platform's
0.1.3 +0.2344/+0.0241 ns and +0.2114/+0.0643 ns.

``make gate-enables`` was not run again: it times the lane alone, whose layout
is run v1.3's.

CI
--

A dry run of ``.ci/run`` on a clean clone of 850c2ad with an empty HOME and 4
threads: ``ci: 9 passed, 0 failed`` (bench 138 s, mutants 875 s, coverage 82 s,
four-state 15 s, lane placement 354 s, floorplan 83 s, withdrawn 416 s, early
48 s, antenna planted 12 s; about 34 minutes). The top's placement in
ci-withdrawn now runs inside ``flow/top_stage.tcl``.
