Release-4: make signoff from an empty build folder
=================================================

``make signoff`` was started at commit aa19f4e in a fresh checkout with an
empty build folder, on 10 threads for the flow and ``-j 4`` for each sign-off
run. It was stopped twice and started again in the same checkout and build
folder after a flow fix, and make redid only the stages whose inputs had
changed:

=========  ========  ===================================================  =========================
part       commit    what make ran                                        why it was stopped
=========  ========  ===================================================  =========================
1          aa19f4e   lane synthesis to ECO (55 minutes)                   the touch-up missed a
                                                                          fanout miss (below)
2          c0ba8e3   lane touch-up, final, views, sign-off; top build,    the top's electrical
                     sign-off, own checks                                 check failed
3          6e2d76c,  top touch-up with its routed ECO, final, sign-off;   (release run)
           4ff170f   lane sign-off again; own checks; release bars
=========  ========  ===================================================  =========================

The lane's layout is that of part 2. Its stages after the ECO did not change in
part 3, because the ECO stage added there runs at the top only. 4ff170f changed
only the own checks' Liberty (below), between the top's build and its checks.

Changes since release-3
-----------------------

- The lane places an antenna diode beside each of its 54 seam inputs, and its
  abstract carries their diffusion (closure-2).
- The touch-up splits loads instead of running repair_design on extracted
  wiring, judges setup again after the splits, counts resized cells as repairs,
  and runs up to three rounds (closure-2). It now reads every violator line of
  the check report. In part 1 the lane's ECO left ``place9398/X`` at a fanout of
  9 against 8, which the report prints without a slack, and the touch-up's
  pattern wanted four fields, so that miss would have been left alone.
- At the top, the touch-up closes with a routed ECO (``flow/eco_fix.tcl``), added
  after part 2 (below).
- SDC after parasitics in every stage, the lane outline fixed at 3,121.92 x
  574.56 um, clock gates from 8 registers, antenna jumpers first (all from
  closure-1, untried in a whole run before this one).

Stages
------

================================= ========== ========== ========== ======== ===== ===========
stage                             WNS (ns)   TNS (ns)   hold (ns)  overflow DRC   area (um2)
================================= ========== ========== ========== ======== ===== ===========
lane placed                       +0.300     0          -0.261     0        n/a   1,252,015
lane clock tree                   -0.007     -0.007     +0.048     n/a      n/a   1,347,794
lane routed, estimate             -1.306     -6.778     -0.028     0        0     1,350,412
lane ECO, extracted               -0.823     -0.823     +0.022     n/a      0     1,351,959
lane touch-up round 1, extracted  +0.041     0          +0.023     n/a      0     n/a
lane final, extracted             +0.041     0          +0.023     0        0     1,352,067
top placed                        +0.876     0          -1.256     0        n/a   7,639,585
top clock tree                    +0.319     0          +0.049     n/a      n/a   7,690,544
top routed, estimate              +0.162     0          -0.056     0        0     7,701,146
top ECO, extracted                -0.128     -0.225     -0.030     n/a      0     7,703,215
top touch-up rounds 1 to 3        +0.091     0          +0.027     n/a      0     n/a
top routed ECO, 2 rounds          +0.096     0          +0.023     n/a      0     n/a
top final, extracted              +0.096     0          +0.023     0        0     7,704,000
================================= ========== ========== ========== ======== ===== ===========

WNS is at slow and hold at fast (the ECO row's hold is the worst corner's),
from each stage's own summary. The lane's ECO left one path at -0.823 ns and
three electrical misses. Its first touch-up round split four nets (among them
``net8035``, fanout 11, and ``net9398``, fanout 9), repaired setup and ended at
+0.041 ns. The second round found nothing to repair.

The top's antenna repair finished in its route stage for the first time. The
global routes had 38 violations after the jumpers, and the diodes cleared them.
After detailed routing 29 nets were over their ratio, and two repair rounds
left none:

.. code-block:: text

   [INFO ANT-0002] Found 29 net violations.
   [INFO GRT-0015] Inserted 46 diodes.
   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 0 net violations.

The lane's 98 clock-gate enables have at least +0.102 ns of setup slack at slow
and +0.178 ns of hold slack at fast (``runs/gate_enables/release-4_*.tsv``,
written by ``make gate-enables``). The lane's clock insertion from its views is
2.780 to 3.330 ns at slow (mean 3.042), 1.802 to 2.160 ns at typical (mean
1.959) and 1.257 to 1.495 ns at fast (mean 1.351).

The top's electrical misses
---------------------------

In part 2 the top's sign-off failed on electrical alone (29 passed):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst touchup_3_buffer_07522/A 2.579 ns (at most 2.507), lane_diode_759/A 2.579 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew7379/X 303.8 fF (at most 300)

Its touch-up had split the nets behind a buffer at the centroid of their far
loads. On ``evt_window_drop[2]`` (a lane output with two loads) the far load is
a single pin, so each round put the buffer beside that pin and left the long
wire on the lane's side, and three rounds ended at the same 2.58 ns. A clock
net of the top's register tree also had a fanout of 9, which sign-off's
electrical check did not report.

The routed ECO puts the buffer halfway between the driver and the far loads'
centroid, gives a clock driver over its fanout a copy on the same input that
takes the far half of its sinks, and routes and extracts up to three rounds.
Its first round mended the three nets and the clock net, and two 300 fF nets
beside them went over by less than 1 fF on the new extraction. Its second round
mended those and left none. The second round took up 581 nets for rerouting
against 4 in the first, which we have not traced.

It runs at the top only. The lane's touch-up has ended clean in every run, and
keeping the lane's stages unchanged kept its signed-off layout and the top's
views of it.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dpc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The lane was signed off twice on the same layout, in parts 2 and 3, with the
same figures. The top's run in part 3 is on the layout with the routed ECO.

==============================  =====================  =====================
figure                          dpc_lane               dpc_top
==============================  =====================  =====================
setup slack, slow               +0.041355 ns           +0.09621 ns
hold slack                      +0.022762 ns           +0.022887 ns
worst capacitance, slow         294.9 fF of 300        62.3 fF of 64 (SRAM)
static IR drop                  0.116% (1.39 mV)       0.119% (1.43 mV)
power, typical, workload        53.86 mW               226.5 mW
die area                        1,793,730 um2          8,829,233 um2
DRC rules run                   862                    590 (main rules)
synthesized cells               39,061                 11,415
==============================  =====================  =====================

``runs/signoff.csv`` holds the figures that these runs recorded.

Own checks
----------

================================  =========  ===============================================
check                             result     note
================================  =========  ===============================================
``check-withdrawn-all``           PASS       planted netlist caught
``level-report``                  PASS       planted SPEF caught
``flat-timing``                   FAIL       setup +0.0411 ns, hold -0.0008 ns at fast
``scan-shift``                    PASS       20 top chains with the lanes', 1,685 cycles
``four-state``                    PASS       both planted faults caught
================================  =========  ===============================================

Flat timing first read setup -0.224 ns in part 2, inside lane 0 on the path
that the lane's sign-off gives +0.041 ns. Timing the lane alone with the same
netlist, SPEF and SDC gave -0.2237 ns in ``sta`` and +0.0414 ns in OpenROAD.
The difference was the Liberty: the own checks read the kit's
``sg13g2_stdcell_slow_1p08V_125C.lib`` (revision 0.1.4), and the flow and
sign-off read the platform's copy (revision 0.1.3). Every cell on the path was
about 2% slower in 0.1.4. Flat timing and the level report now read the
platform's copy (commit 4ff170f), which gives setup +0.0411 ns, equal to the
lane alone. The design is not closed on revision 0.1.4.

Flat hold misses by 0.8 ps at fast on ``diff_data[55]`` and other top output
ports (total -0.0024 ns). The top's constraints put the port delays on the
mean clock arrival of the registers (``at_mean_arrival clk_core``). In the
top's own timing that reference is a top register at 1.793 ns, and in flat
timing, which sees the lanes' 22,596 registers as well, a lane register at
1.910 ns. The data arrival is the same 1.9591 ns in both, so the top's own
timing gives this path +0.116 ns and flat timing -0.0008 ns:

.. code-block:: text

   top alone:  1.7930 clock network delay ... u_estimator.u_divider_y.extended[6]$_DFF_PN0_/CLK   slack  0.1161
   flat:       1.9100 ... u_lane1/u_test_buffer.delay[128]$_DFF_PN0_/CLK                        slack -0.0008

So the miss comes from the port reference moving with what the analysis sees,
not from the layout. Run hold-1 tried the other reading: a copy of release-4's
build with the top's routed ECO repairing hold to the specification's 0.05 ns
margin (14 and then 1 hold buffers, top hold +0.052 ns, setup +0.093 ns). Flat
hold then read -0.0013 ns on the same port, as the reference explains. The
flat check must put the top's port delays on the reference that the top's
sign-off uses, which is the next change, and this miss is open until then.

Lane model against flat timing
------------------------------

``make model-compare`` timed every lane pin flat and on the lane's Liberty
model (1,664 pins, func mode). Flat timing was worse than the model by up to
0.575 ns of setup at slow (``u_lane1/shift_x[1]``) and 0.268 ns of hold at fast
(``u_lane0/cfg_rdata[1]``), and better by up to 0.253 and 0.135 ns. The cause
has not been traced. The top's sign-off, which reads the model, passed, and
flat timing of the same layout passed setup, so no path that crosses a lane pin
fails either way.

Release bars
------------

``signoff run --release`` on each level, after its sign-off passed:

.. code-block:: text

   SIGNOFF PASS dpc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpc_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release each level's record check compared the run's figures with
``runs/signoff.csv`` and passed (17 of 17). The lane's mutants check counts the
top's bench alone there (27 of 30 and 16 of 20). ``make signoff`` ended with
``signoff.sh: 15 passed, 1 failed``, the failure being flat timing's hold.

Hand-off views
--------------

``make handoff`` collected 21 views from the run's build folder into
``build/handoff`` with their ``SHA256SUMS``, and none was missing or empty:

.. code-block:: text

   handoff: 21 views of build in build/handoff
   92a13e63857030a62e2a7420d284b746671cefa8b6f1f58e283ebfb2464515a5  dpc_lane.gds
   3ea0add01dc521b0b262d00e33e9b575457f2eb0a4fafd03e050223b974b28ea  dpc_top.gds
   7f2929e38c63351ceeadd1f900a2c0d7def7563607c7a83e989280c1a263c467  dpc_lane.lef
   cfc4e20b15cf489c10ee6e0e020a315b8bc56e2effc8451963488ca3914cd36a  dpc_lane_slow.lib

Rebuild by content
------------------

A fresh checkout of main at fe1ddbc over a copy of this run's complete build
folder listed no stage to rebuild (``make -n --debug=why LEVEL=dpc_top
final``). With a comment added to ``flow/eco.tcl`` it listed the lane's ECO,
touch-up, final and views, and then every stage of the top from its
floorplan, since the top is built on the lane's views. Synthesis, floorplan,
grid, placement, clock tree and routing of the lane were kept.

Not checked
-----------

The top's DRC ran the kit's main rules only. The lane's IR drop assumes an ideal feed over its pins. The routed
ECO's second round took up 581 nets, which was not traced.
