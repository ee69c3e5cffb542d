Closure-4: margins in the touch-up, lane input edges, three traces
==================================================================

Trials on copies of release-5's build folder, made before run v1.1 to try
the changes of commit 6ce501a on real databases. Nothing here is a sign-off
result.

Electrical margin
-----------------

Margin-2's lane failed sign-off on ``fanout10820/X`` at 300.5 fF. The flow's
final SPEF and sign-off's own extraction of that layout hold the same wire
capacitance on every net over 10 fF (9,865 nets compared, ratio 1.000 on each,
0.248406 pF on ``net10820``), and the flow's timing of the final SPEF reads the
pin at 294.9 fF. So sign-off's timer puts 1.9% more load on that pin than the
flow's on identical parasitics. Sign-off sets its own via resistances, which
change the RC network but not its total capacitance; the cause inside the timer
was not traced.

The touch-up now counts as a miss every net with a pin over 95% of its Liberty
capacitance or slew limit at slow (``electrical_misses`` in
``flow/eco_procs.tcl``, limits read from the session's Liberty files by
``flow/pin_limits.py``). On release-5's final lane it finds 4 such nets
(``u_ref_buffer.u_odd.u_macro/A_ADDR[6]`` at 0.989 of its slew limit,
``fanout10820/X`` at 0.983 of its capacitance limit), and 12 over 90%.
``pin_limits.py`` stopped with a message on a Liberty file with unbalanced
braces and on a missing file. Its first version took the limits of a cell's
``test_cell`` pins (0.3 pF for ``sg13g2_sdfrbpq_2/Q`` instead of 0.6 pF), which
the comparison with the timer's own report showed; it now reads only a cell's
own pins.

Touch-up to the margins (run margin-3)
--------------------------------------

The touch-up of commit 6ce501a ran on copies of release-5's ECO databases
(lane and top, 4 threads, the lane with the changed lane SDC and the top on
release-5's lane views). Its rounds repair setup to 0.2 ns and hold to
0.07 ns, buffer slow drivers on paths short of 0.2 ns, split every net within
5% of a limit, and copy a clock driver for the far sinks of a clock net.

=====  =====  ===========  ==========  ================  ==============
level  round  setup (ns)   hold (ns)   nets within 5%    repaired
=====  =====  ===========  ==========  ================  ==============
lane   0      -0.814       +0.022      8 (2 over)        n/a
lane   1      +0.325       +0.065      1                 372
lane   2      +0.325       +0.065      1 (fanout)        2
top    0      -0.128       -0.030      18 (11 over)      n/a
top    1      +0.193       +0.057      3 (2 over)        205
top    2      +0.193       +0.057      0                 6
top    3      +0.193       +0.057      0                 0
=====  =====  ===========  ==========  ================  ==============

Release-5's flow ended the same databases at lane +0.041/+0.023 ns and top
+0.096/+0.023 ns. In the lane's first round nine drivers got a buf_8, the
xnor2_1 ``_56786_`` and the reset driver ``_63237_`` among them; the reset
path through ``_63237_`` ended at ``u_patch_cutter.u_word_gate.u_cell/GATE``
at -0.814 ns. The top's two misses left after round 1 were antenna diodes
beside far loads whose nets round 1 had split by count, which left each diode
alone on the long wire. The far loads of a split are now those beyond half the
farthest load's distance, so a load and its diode move together. That change
was made after these rounds and was tried only on three nets of release-5's
lane (7, 2 and 2 of 8, 8 and 6 loads moved). None of these databases went
through the final stage or sign-off.

The lane's second round split its last net and then reported a fanout of 10 on
``place9408/X``, which drives 8 loads. The round's antenna repair had put two
``sg13g2_antennanp`` on that net, and the flow's timer counts them, while
sign-off leaves antenna diodes out of its electrical checks. The touch-up now
leaves them out of its fanout and margin counts too (commit e4af018), which on
that database gives no miss and a worst share of 0.942 (``fanout10771/X``).

Lane input edges (run edge-1)
-----------------------------

The lane's views are now made with a 0.5 ns edge on every data input for
setup and an ideal edge for hold, and each data input carries
``max_transition : 0.5`` (``flow/view_edges.tcl``). Written from release-5's
final lane, the views' setup constraints grew by up to 0.240 ns at slow
(``px_*`` and ``seam_prev_in_*`` inputs) and 0.157 ns at fast, and no hold
constraint changed. ``shift_x[1]`` went from -1.957 to -1.717 ns at slow.

On release-5's top placement with those views, 228 lane inputs were over
0.5 ns on placement estimates (worst 2.016 ns). ``repair_design`` inserted 194
buffers in 110 nets and left 4, the ``scan_mode`` pins of the four lanes,
which are held constant in func and which that repair does not buffer. The
touch-up, which times with scan_mode free, splits such nets. Release-5's
final top timed on the new views read setup +0.485 ns against +0.544 ns on
release-5's views in the same session (worst path inside the top's reset
synchronizers).

A first version replaced the lane SDC's ``sg13g2_buf_4`` driver on the data
inputs by ``set_input_transition``. Sign-off's sdc check refused it:

.. code-block:: text

   fail driver/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 154 more: no set_driving_cell for both edges, min and max

So the lane's own SDC keeps the buf_4, and only the views take the bound
edge.

Traces on release-5
-------------------

**Hold at** ``u_lane0/cfg_rdata[1]`` **(model 1.202 ns, flat 0.934 ns at
fast).** Both analyses capture at ``rsp_rdata[1]`` with the same required time.
The view's clock-to-output arc for ``cfg_rdata[1]`` holds the latest delay of
the lane's read-back cone (2.2498 ns at 0.074 pF, launched from
``threshold[193]`` through a nor4), and the top times hold on it; the earliest
launch is ``threshold[233]`` at 1.9134 ns. ``write_timing_model`` writes one
table an arc and has no option for early delays.

=================================================  =======  =======
term, model less flat (ns)                         fast     slow
=================================================  =======  =======
arc holds the late delay, not the early one        +0.3136  +1.0065
flat launch sees the top's clock edge at clk_core  -0.0421  -0.1086
model output driver against the real buffer        -0.0032  -0.0047
multicycle, capture clock, uncertainty, hold time  0        0
total                                              0.2683   0.8932
=================================================  =======  =======

The lane SDC's two-cycle exception plays no part (Liberty carries none and
``-hold 1`` keeps hold on the launch edge). The error stays in the view: hold
across a combinational lane output is judged by flat timing.

**Path search bound.** On the lane's first touch-up database,
``find_timing_paths -group_path_count 20 -endpoint_path_count 1 -slack_max 0.2``
returned 5 paths, all in ``clk_core`` and all at or under 0.2 ns. The reset
paths are recovery checks in the group ``asynchronous`` (worst +0.233 ns
through ``_63237_``). ``-slack_max`` acts on every group and
``-group_path_count`` is a count for each group. The +0.55 ns path of run
margin-1 was not reproduced in seven sessions, and its cause was not found.
``buffer_slow_drivers`` compares each path's slack with its bound again.

**581 nets in the routed ECO's second round (release-5's top).** A copy of
``flow/eco_fix.tcl`` with prints rebuilt release-5's ``5_4_fix.odb`` byte for
byte. Round 1 took up 4 nets whose pins had changed. Round 2 took up 2 such
nets and 579 more by the ``slanted`` test, every one for a SHORT step. The
extraction at the end of round 1 ran in the same session, rewrote every wire in
memory, dropped the router's patches (12,893 nets had them, none after) and
wrote a SHORT step on 580 nets where a branch joins through a cell pin.

.. code-block:: text

   trace round 1 after routing, before extraction: 0 slanted nets, 12893 nets with patches
   trace round 1 after extraction: 580 slanted nets, 0 nets with patches
   trace round 2: slanted test took up 579 nets, reasons short 579

The kept database was sound, since round 2 routed every wire again. The
touch-up rounds run one session each and extract at the end, so the routed
ECO's work now runs in them and ``flow/eco_fix.tcl`` is gone.

Standard-cell Liberty 0.1.4
---------------------------

``make liberty-revision`` (``flow/liberty_revision.sh``) on release-5's final
netlists, func mode, setup at slow and hold at fast:

========  ========  ==========  ==========  =======  ==========  =======
level     revision  setup WNS   setup TNS   failing  hold WNS    failing
========  ========  ==========  ==========  =======  ==========  =======
dpc_lane  0.1.3     +0.0414     0           0        +0.0228     0
dpc_lane  0.1.4     -0.2237     -0.4034     4        -0.0162     4
dpc_top   0.1.3     +0.0962     0           0        +0.0229     0
dpc_top   0.1.4     -0.1206     -0.2740     6        -0.0078     1
========  ========  ==========  ==========  =======  ==========  =======

On 0.1.3 the figures equal release-5's sign-off within 0.1 ps. The two
revisions have the same 84 cells and the same table indices, and the delay
tables of the common cells (inv_1, buf_1, nand2_1, xnor2_1, dfrbp_1,
sdfrbpq_1) are equal at mid table; ten cells were characterised again, by
0.7% at most. The change that matters is the input capacitance: 0.1.3 gives
one value a pin, 0.1.4 a range whose top is on average 11.6% above nominal at
slow, which the timer uses for setup. The lane's worst path loses 0.265 ns,
its 29 cells 2.8% slower in sum. The top is timed on lane views made on 0.1.3,
so its 0.1.4 figures move only the top's own cells. The script was seen to
fail on a build without ``dpc_top/6_final.v`` and on a planted SPEF node.

Pre-route correlation on release-5
----------------------------------

Each stage's figures as its own reports gave them, setup at slow and hold at
fast, against the extracted final (bracketed figures are from timing sessions
on the stage database where the stage printed none):

=====================================  ==========  =========  =========  ===========
lane stage                             WNS (ns)    TNS (ns)   hold (ns)  WNS less final
=====================================  ==========  =========  =========  ===========
placement, placement estimate          +0.300      0          -0.261     +0.259
clock tree after repair, placement     -0.007      -0.007     +0.048     -0.048
route stage repaired, global route     -0.020      [-0.289]   [-0.033]   -0.061
route stage, extracted                 -1.306      -6.778     -0.028     -1.347
ECO, extracted                         -0.823      -0.823     +0.022     -0.864
touch-up rounds 1 and 2, extracted     +0.041      [0]        +0.023     0
final, extracted                       +0.041      0          +0.023     0
=====================================  ==========  =========  =========  ===========

=====================================  ==========  =========  =========  ===========
top stage                              WNS (ns)    TNS (ns)   hold (ns)  WNS less final
=====================================  ==========  =========  =========  ===========
placement, placement estimate          +0.876      0          -1.256     +0.780
clock tree after repair, placement     +0.319      0          +0.049     +0.223
route stage repaired, global route     +0.048      [-0.106]   [+0.007]   -0.048
route stage, extracted                 +0.162      0          -0.056     +0.066
ECO, extracted                         -0.128      -0.225     +0.014     -0.224
touch-up round 3, extracted            +0.091      [0]        [+0.033]   -0.005
routed ECO, extracted                  +0.096      [0]        [+0.023]   0
final, extracted                       +0.096      0          +0.023     0
=====================================  ==========  =========  =========  ===========

The top's estimates follow its extraction within about 0.2 ns. The lane's do
not: on the route stage's database its 50 worst extracted paths read 2.0 ns
better on the global-route estimate on average (the worst, -1.306 ns
extracted, +2.413 ns estimated). The error is cell delay on stages that drive
long nets, whose extracted load is 1.8 times the estimate over 300 um and 2.3
times over 700 um. The routed wires do not detour: routed length is 1.00 to
1.03 of the Steiner length in every class of 100 um or more, and the 381 nets
that leave the strip channel route at 1.01. What the estimate misses is
capacitance a micron, on Metal5 above all:

=======  =========  ===============  ===============  ==============  ===============
layer    lane (um)  C, platform      C, extracted     C, extracted    R (ohm/um),
                    (fF/um)          typ (fF/um)      slow (fF/um)    platform/fit
=======  =========  ===============  ===============  ==============  ===============
Metal2   509,758    0.169            0.133            0.148           2.54 / 0.44
Metal3   857,948    0.183            0.178            0.200           1.54 / 0.44
Metal4   124,643    0.166            0.152            0.170           0.63 / 0.44
Metal5   474,112    0.086            0.187            0.210           0.68 / 0.44
=======  =========  ===============  ===============  ==============  ===============

The fit is a least-squares fit of 17,367 extracted signal nets of 20 um or more
on release-5's final lane against their routed length a layer and their vias
(about 20 ohm a via, where the platform sets 2). Metal5 carries 72% of the
wire of nets over 700 um, the east-west buses through the strip channel, and
the platform gives it less than half its capacitance; no layer gets the slow
corner's 12%. With the fitted values per corner, the global-route estimate of
the route stage's database read -0.515 ns, the worst extracted path -0.022 ns
instead of +2.413, and the mean error of the 50 paths fell from 2.0 to
0.6 ns. The repeaters follow the estimate: of the placement repair's buffers
on the 50 worst paths, nets of 500 um or more are driven by 38 buf_2, 13
buf_4 and 9 buf_1, where a 1 mm Metal5 net of 220 to 300 fF at slow needs a
buf_8 or buf_16 (buf_2 0.83 ns and 0.95 ns of slew at 300 fF, buf_8 0.35 and
0.25). The ECO's repairs then judge the nets they build without wire, so the
lane's ECO expected +0.139 ns and read -0.823 after rerouting.

Lane clock insertion on release-5
---------------------------------

On the final lane with the view constraints (slow, no derate) the insertion is
2.780, 3.042 and 3.330 ns at the earliest, mean and latest register. Every tree
buffer on those paths but one is ``sg13g2_buf_16``, the library's largest, at
0.11 to 0.14 ns a stage after hops of 200 to 300 um; wire adds 0.3 to 0.4 ns in
all. The 1,594 registers behind the line gate pass 19 cells in series (five
buffers of the clk_core tree, the gate, three of the gated tree, the root
beside the gate and nine of their own), which carry 87% of their delay, and
their clock runs 8.05 mm of wire to reach a leaf 2.76 mm from the pin, because
each tree starts at its gate or root. The balancing step then pads every other
tree up to that one, so the mean register carries 1.83 ns of delay cells. So
the 3.0 ns is set by the number of levels, not by wire, buffer size or the gate
cells. From the measured stage delays (no tree was built):

=============================================  ==================  ==============
change                                         mean insertion      spread
=============================================  ==================  ==============
none (release-5)                               3.04 ns             0.55 ns
buf_16 trunk every 700 um along the strip      1.7 to 1.9 ns       below 0.55,
channel, gates and local trees at its taps                         not estimated
one gating level (each gate's enable takes     about 2.55 ns       about 0.4 ns
the line enable, gates hang from clk_core)
stronger tree buffers                          unchanged           unchanged
buffers every 600 to 800 um instead of 200     about 2.7 ns        unchanged
=============================================  ==================  ==============

A first buffer at the lane's clock pin would also take the 942 um from the pin
to the first tree buffer off the top's driver (0.3 ns with the lane SDC's
buf_4 model). None of these was built in this record.

Layer RC fitted from the extraction (trial corr-1)
--------------------------------------------------

A checkout of commit 6ce501a with the fitted layer RC above set for each corner
in ``read_stage`` (Metal2 to Metal5 at 0.133, 0.178, 0.152 and 0.187 fF/um
typical, times 1.12 at slow and 0.88 at fast, 0.44 ohm/um, 20 ohm a via, and
the signal wire model at 0.19 fF/um and 1.0 ohm/um; the clock wire model kept
at its earlier Metal3 and Metal4 average) built the lane from an empty folder
on 4 threads. Against candidate-1, whose lane stages are release-5's:

=====================================  ==================  ==================
lane stage                             platform layer RC   fitted layer RC
=====================================  ==================  ==================
placement, placement estimate          +0.300              +0.149
clock tree after repair                -0.007              +0.058
route stage repair on its estimate     11 endpoints        none needed
route stage, extracted                 -1.306 (TNS -6.78)  +0.083 (TNS 0)
ECO, extracted, before its repair      -1.306              +0.083
ECO, extracted, after it               -0.823              +0.104
touch-up round 1                       +0.269, +0.064      +0.225, +0.058
last touch-up round (nothing to do)    +0.258, +0.064      +0.223, +0.058
cell area after the route stage (um2)  1,350,412           1,348,895
cell area after the ECO (um2)          1,351,959           1,351,820
=====================================  ==================  ==================

The touch-up rows give setup and hold. So the estimate now errs on the safe
side at placement, and the lane reaches routing with positive extracted slack,
which the ECO keeps instead of having to win back 1.3 ns. The touch-up ends at
about the same place either way, since it repairs to the same margins on the
extracted wiring. The trial ran at commit 6ce501a, which still counted antenna
diodes in the touch-up's fanout; its rounds split 5 and then 4 nets (worst
share 1.810, then 0.894 after round 2). It stopped at the touch-up, so its
final stage, views and sign-off were not run, and the top was not built on
it. The change is not in the flow: it changes every lane stage and needs a run
of its own from an empty folder.

Lane views on the top's edges
-----------------------------

Candidate-1's flat setup miss (+0.092 ns, runs/candidate-1.rst) traced to the
view's ideal clock edge. Two view changes followed, each tried by writing
views from candidate-1's lane and timing them against candidate-1's top with
``make model-compare`` (the top's layout unchanged, only the lane's Liberty
views replaced):

1. Views made on the clock edge that the top's lane clock net delivers (0.30,
   0.23 and 0.18 ns at slow, typical and fast, the slowest of the four lane
   pins in candidate-1). Every setup and hold value moved by 0.118 ns at slow
   and 0.047 ns at fast, and the view's insertion grew by as much.
2. Each input's setup and hold values carry the lane's own derates.
   ``write_timing_model`` wrote the same view with and without
   ``set_timing_derate``, while the timer's slack from ``cfg_data[11]`` moved
   from +2.047 to +1.607 ns. ``flow/view_edges.tcl`` now times each data
   input's worst path to a timing check inside the lane with and without the
   derates and shifts its values by the difference (``flow/view_derates.py``),
   up to 0.470 ns of setup and 0.373 ns of hold at slow, 0.200 and 0.170 ns at
   fast, on 157 inputs.

Flat less model, worst pin (views-1 has both changes, views-2 the second only):

=======  =======  ===================  ==========================  ==========================
corner   check    candidate-1's views  views-1                     views-2
=======  =======  ===================  ==========================  ==========================
slow     setup    0.188 ns             none (flat better at        0.109 ns (``pd_valid`` of
                                       every pin)                  lanes 3 and 0, 2 pins over
                                                                   0.1 ns)
fast     setup    0.097 ns             0.027 ns                    0.076 ns
fast     hold     0.276 ns             0.358 ns at ``cfg_rdata``,  0.313 ns at ``cfg_rdata``,
                                       0.087 ns elsewhere          0.042 ns elsewhere
slow     hold     0.911 ns             1.111 ns at ``cfg_rdata``   0.999 ns at ``cfg_rdata``
=======  =======  ===================  ==========================  ==========================

With views-1's changes the top was built again over a copy of candidate-1's
build folder (run clock-edge-1, commit 21d60c2: the lane's views and the
whole top redone by content stamps, the lane's layout kept). Flat setup rose
to +0.258 ns, but flat hold failed:

.. code-block:: text

   func   slow  hold     -0.0594  u_lane1/stat_xe[8]$_DFF_PN0_ -> u_estimator.xe_q[40]$_DFF_PN0_
   func   fast  hold      0.0207  u_lane1/stat_xe[8]$_DFF_PN0_ -> u_estimator.xe_q[40]$_DFF_PN0_

Lane 1's clock pin gets the sharpest edge of the four (0.17 ns at slow and
0.065 ns at fast against 0.30 and 0.18 ns at lanes 0 and 3), and the view's
output arcs carry only the late delay. Made on the slowest edge, they launch
later than lane 1 does, and the top's hold repair, timing on them, left lane
1's output paths short. So one view edge cannot serve four lanes whose clock
edges differ, and the flow went back to the ideal clock edge while keeping the
derate shifts (commit 602f783). The fix at the cause is the same edge at all
four lane clock pins, either from a buffer beside each pin in the top's tree
or from a first clock buffer at the pin inside the lane; neither is built yet.

In clock-edge-1 both levels still passed sign-off (``SIGNOFF PASS dpc_top``,
setup +0.14292 ns and hold +0.069917 ns at the top, the lane's layout and
figures candidate-1's). Flat timing failed as above, so the run was stopped
before its release bars.

The same edge at every lane clock pin (run pin-buffer-1)
--------------------------------------------------------

The top's tree script now puts an ``sg13g2_buf_16`` beside each lane's clock
pin after the trunk is built (``flow/cts_top.tcl``), so that each lane's 942 um
from the pin to its first tree buffer is driven the same way, and the views
keep the ideal clock edge with the derate shifts of commit 0db89ac. The lane's
views and the whole top were built again over a copy of candidate-1's build
folder on 12 threads (the lane's layout kept), followed by ``make
flat-timing``:

.. code-block:: text

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   slow      0.2586     0.0000     0.0608     0.0000
   func   fast      2.7051     0.0000     0.0642     0.0000
   shift  slow      6.5681     0.0000     0.0609     0.0000
   shift  fast      7.9792     0.0000     0.0642     0.0000

   func   slow  setup     0.2586  u_lane0/u_patch_cutter.word_pick[11]$_DFF_PN0_ -> u_lane0/pd_data[12]$_DFF_PN0_
   func   slow  hold      0.0608  u_lane0/stat_line[1]$_DFFE_PN0P_ -> u_estimator.line_q[1]$_DFF_PN0_

Flat setup is now the lane's own worst path (+0.259 ns) and flat hold holds
0.05 ns at both corners, so both flat margins are met. The top's touch-up
ended at +0.139 ns of setup and +0.066 ns of hold with no pin within 5% of a
limit (worst share 0.943), and its final stage read the same with no
electrical miss. Sign-off, the other own checks, ``make model-compare`` and
the release bars were not run on this layout, and it was not built from an
empty folder, so it is not a release.
