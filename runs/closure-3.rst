Closure-3: flat timing's port reference, the lane model's error, closure margins
==============================================================================

Three investigations on release-4's build folder or copies of it, before and
beside run release-5. Only the first change is in the flow that release-5 ran (commit
3e85741). Nothing here is a sign-off result.

Flat timing's port reference
----------------------------

Release-4's flat timing missed hold at fast by 0.8 ps on top output ports,
because the top's port delays count from the register nearest the mean clock
arrival (``at_mean_arrival``), and flat timing, which sees the lanes' registers,
chose a lane register 0.117 ns later than the top register that the top's own
timing chooses (release-4 record, Own checks).

The top's budgets are the top's, so flat timing now counts them from the same
register as the top's own timing. ``flow/flat_timing.sh`` first times the top on
the lanes' Liberty views in each mode and corner, as the top's sign-off does,
and writes the register that the SDC chose there. The flat session then hands it
to the SDC in ``::port_reference``, which the top's SDC takes in place of
``at_mean_arrival`` when it is set (``port_edge`` in both top SDC files). The
flat session checks that every port delay counts from that register, that it is
a register clock pin and that it is not inside a lane; a reference inside lane 3
is the planted fault. ``flow/model_compare.sh`` uses the same reference.

The first version of the flat session read the parasitics before the SDC and
again after it, as before, with no timing in between, since the SDC no longer
timed anything there. The lanes' clocks then came out 0.5 ns later at slow
(lane 0 mean 5.140 ns against 4.620 ns) and setup read -5.69 ns. Reading the
parasitics once, after the SDC, gave the figures below; why two reads with no
timing between them differ from one was not traced in the timer.

On release-4's layout (``flow/flat_timing.sh`` on release-4's build folder):

.. code-block:: text

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   slow      0.0411     0.0000     0.1029     0.0000
   func   fast      2.6680     0.0000     0.0226     0.0000
   shift  slow      6.3353     0.0000     0.1029     0.0000
   shift  fast      7.9052     0.0000     0.0226     0.0000

   port_reference clk_core u_estimator.u_divider_y.extended[21]$_DFF_PN0_/CLK   (func, fast)
   port_reference clk_cfg  u_axi.aw_addr[5]$_DFF_PN0_/CLK

Hold at fast is now the lane's own worst hold path (+0.0226 ns inside lane 0),
and setup at fast on ``patch_ready`` moved from +2.5365 to +2.6680 ns with the
earlier reference. The three planted faults (top without ``u_lane3``, top SPEF
naming a missing lane pin, reference inside lane 3) each stopped the check with
its own message. With the changed SDC files on release-4's top, ``signoff run
--only sdc,timing,constrained,clocks`` passed all 8 checks that it ran,
with release-4's figures (setup +0.09621 ns, hold +0.022887 ns).

Lane model against flat timing
------------------------------

``make model-compare`` on release-4 found flat timing worse than the lane model
by up to 0.575 ns of setup at slow, at ``u_lane1/shift_x[1]`` (flat +3.858 ns,
model +4.433 ns). Both paths, reported through that pin:

.. code-block:: text

   model:  7.350 ^ load_slew7377/X (sg13g2_buf_1)   0.292 pF, slew 1.840
           7.413 ^ u_lane1/shift_x[1] (dpc_lane)
          10.041 ^ u_lane1/clk_core     library setup time 2.005 (scalar)   slack 4.433
   flat:   7.413 ^ u_lane1/shift_x[1]
           8.495 ^ u_lane1/hold13757/X (sg13g2_dlygate4sd3_1)   1.146 ns at 1.84 ns input slew
           8.639 ^ u_lane1/u_shift.entry_x[1]$_DFF_PN0_/D
          13.029 ^ ...entry_x[1]$_DFF_PN0_/CLK   library setup time -0.332       slack 3.858

The lane's Liberty view (``write_timing_model`` on constraints without drivers
and derates, ``flow/views.tcl``) gives every input's setup and hold constraint
as one number, made on an ideal input edge. Behind ``shift_x[1]`` the lane's hold
repair put a ``sg13g2_dlygate4sd3_1``, which takes 1.146 ns on the 1.84 ns edge
that the top delivers, where the same cell takes about 0.55 ns on a sharp edge
(the lane's ``inferred_gate_88_delay_1``, 0.547 ns); and the 5% derates apply to
the lane's internal path and clock in flat timing, but not to the model's
constraint. So the model is optimistic for setup at an input with a slow edge.

On release-4's top timed on the lane model at slow, of the 644 lane inputs
other than clocks, 249 arrive with more than 0.3 ns of slew, 175 with more than
0.5 ns, 69 with more than 1.0 ns and 16 with more than 1.5 ns (worst
``u_lane1/shift_x[1]`` 1.84 ns, ``u_lane1/shift_x[2]`` 1.70 ns,
``u_lane0/slot_nak`` 1.63 ns). The limit the top's timing holds them to is the
library's 2.507 ns. A bound on the slew at the lane's input pins in the top's
constraints, so that the model is used within the edges it was made for, is
the fix at the cause; it is not in the flow yet. Flat timing, which times the
real edges, is the check that covers this meanwhile, and it passes.

The worst hold difference (0.268 ns at fast, ``u_lane0/cfg_rdata[1]``, an
output) was not traced.

Closure margins (run margin-1)
------------------------------

Release-4 ended at lane setup +0.041 ns and hold +0.023 ns, top +0.096 and
+0.023 ns, against the specification's 0.1 and 0.05 ns (Closure margins).
Release-5 repeats these figures, because its flow is the same. Two causes were
found on copies of release-4's ECO databases, timed against their own SPEF:

1. The touch-up repaired only below zero. Its round ended with "repaired 0"
   as soon as setup and hold were positive, and its hold repair aimed at
   0.02 ns.
2. The lane's worst path, ``u_patch_cutter...u_ref.item[3]`` to
   ``u_patch_cutter.pr_even_offset[1]``, has an ``sg13g2_xnor2_1`` driving
   0.100 pF of wire at 1.30 ns of slew (1.06 ns of delay). The library has no
   larger xnor2, so the repair could not resize it, and its buffering failed
   (RSZ-0075 on the path's drivers, then RSZ-0062 "Unable to repair all setup
   violations").

.. code-block:: text

     5    0.021    0.218    0.233    9.388 v _56775_/Y (sg13g2_nand2_1)
     7    0.031    0.101    0.260    9.648 v place7586/X (sg13g2_buf_2)
     1    0.100    1.296    1.060   10.708 ^ _56786_/Y (sg13g2_xnor2_1)
     2    0.011    0.097    0.456   11.164 ^ place7584/X (sg13g2_buf_2)
                                     0.037   slack (MET)   (touch-up with margins, round 1)

The trial touch-up (not in the flow of any commit; its changes to
``flow/touchup.tcl`` are in ``runs/margin-1.patch``) goes on until 0.1 ns of setup and 0.05 ns of hold, repairs setup to
0.2 ns (0.1 ns past the margin, for the gap between the repair's figure and the
next extraction that run fix-1 measured), repairs hold to 0.07 ns while keeping
0.1 ns of setup, and, before the setup repair, puts a ``sg13g2_buf_8`` beside
every driver on a path short of 0.2 ns whose output slew is over 0.5 ns, so
that the buffer drives the wire. Chosen after the repair instead, the xnor2_1
was not among those drivers, which suggests that the repair had put the nets it
touched on placement estimates. The path search's ``-slack_max 0.2`` also let
through the lane's reset driver ``_63237_``, whose path has +0.55 ns, so that
bound did not act as written; this was not traced. Rounds on release-4's ECO databases, 5 threads:

=======  ==============================  ==============  =============  ==========
level    touch-up                         setup (ns)      hold (ns)      electrical
=======  ==============================  ==============  =============  ==========
lane     release-4 (repairs below zero)   +0.041          +0.023         0
lane     margins, round 1                 +0.037          +0.066         0
lane     margins, round 2                 +0.072          +0.066         0
lane     margins and drivers, round 1     +0.175          +0.066         0
lane     margins and drivers, round 2     repaired 0 (margins met)
top      release-4 (rounds 1 to 3)        +0.091          +0.027         4
top      margins, rounds 1 and 2          +0.205, +0.132  +0.048, +0.065 14, 6
top      margins and drivers, round 1     +0.168          +0.053         16
top      margins and drivers, round 2     +0.100          +0.053         3
top      margins and drivers, round 3     +0.235          +0.053         1
top      then the routed ECO              +0.152          +0.053         0
=======  ==============================  ==============  =============  ==========

The first lane trial was stopped in its third round and the margins-only top
trial in its third, once each had shown its trend. With margins and drivers
both levels ended above the specification's margins: lane +0.175 and +0.066 ns,
top +0.152 and +0.053 ns after the top's routed ECO (``flow/eco_fix.tcl``, one
round, 1 net). None of these databases went through the final stage or
sign-off, so DRC, LVS and the other checks were not run on them. In the lane's first round
with drivers, nine drivers got a buffer, ``_56786_`` among them. The top's
trials ran on release-4's lane views, which release-5's lane repeats.

Closure margins through sign-off (run margin-2)
-----------------------------------------------

To see the trial touch-up through sign-off, ``make signoff`` ran in a checkout
of commit 6bf4e69 with ``runs/margin-1.patch`` applied (not committed to this
project's history), over a copy of release-5's complete build folder. The
content stamps redid the lane from its touch-up on and the whole top, whose
inputs include the lane's views; every lane stage before the touch-up is
release-5's.

The lane's touch-up ended its first round at setup +0.175 ns and hold
+0.066 ns with no electrical miss, and its second round found nothing to
repair; the final stage read the same slack (cell area 1,354,844 um2 against
1,352,067). The lane's sign-off then failed on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout10820/X 300.5 fF (at most 300)
   SIGNOFF FAIL dpc_lane (not signed off): 28 passed; failed: electrical

The flow's own timing of the lane's final database shows the same miss
(``fanout10820/X``, a ``sg13g2_buf_1``, 0.28 pF of wire to 8 loads spread over
835 um, slack -0.00 at slow). The touch-up's rounds saw it within the limit,
and the final stage's extraction put it just over. So the trial touch-up needs
a margin on the electrical limits as well (splitting nets that come within a
few percent of a limit, as the ECO stage's 20% margins do), and it is not
ready for the flow. In release-5 the lane's worst capacitance was 294.9 fF.

The top, built on the new lane views, repaired to +0.146 ns of setup and
+0.070 ns of hold in its touch-up rounds (4 electrical misses left), and its
routed ECO then mended those misses but ended at setup +0.082 ns and hold
+0.029 ns (final stage: +0.082 and +0.035 ns). So the routed ECO gives back
margin that the touch-up won, and it needs the same margins in its own
rounds. Flat timing on margin-2's layouts passed: setup +0.0822 ns at slow and
hold +0.0366 ns at fast (func), against +0.0411 and +0.0226 ns in release-5.
The top's sign-off failed on one capacitance miss of the same kind and on the
lane's verdict:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew7305/X 300.1 fF (at most 300)
   fail dpc_lane: build/signoff/dpc_lane/report.json says FAIL
   SIGNOFF FAIL dpc_top (not signed off): 28 passed; failed: electrical, levels

The top's figures were setup +0.082219 ns and hold +0.028596 ns. Every own
check of margin-2 passed (``signoff.sh: 12 passed, 2 failed``, the two being
the sign-offs); the release bars were not run. For the next attempt the trial
needs: electrical misses counted with a margin in the touch-up and the routed
ECO, and the routed ECO's rounds held to the closure margins as well.
