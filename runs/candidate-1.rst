Candidate-1: first make signoff for release 1.1
===============================================

``make signoff`` ran at commit e4af018 in a fresh checkout with an empty build
folder, on 10 threads for the flow and ``-j 4`` for each sign-off run, with no
stop. Its flow has the touch-up of closure-4: rounds that repair to the
closure margins and keep every pin 5% inside its slew and capacitance limits,
buffers beside slow drivers, the routed ECO folded into the rounds, and lane
views made on a 0.5 ns data input edge that each data input carries as its
``max_transition``. Both levels are signed off with the specification's
closure margins. Flat timing misses the setup margin by 8 ps, so this run is
not release 1.1.

Stages
------

============================== ========== ========= ========== ====================
stage                          WNS (ns)   TNS (ns)  hold (ns)  electrical
============================== ========== ========= ========== ====================
lane ECO, extracted            -0.823     -0.823    +0.022     n/a
lane touch-up round 1          +0.269     0         +0.064     1 net within 5%
lane touch-up round 2          +0.269     0         +0.064     none, worst 0.942
lane touch-up round 3          +0.258     0         +0.064     nothing to repair
lane final, extracted          +0.258     0         +0.064     1,354,899 um2
top ECO, extracted             +0.020     0         +0.039     22 nets within 5%
top touch-up round 1           +0.210     0         +0.070     none, worst 0.938
top touch-up round 2           +0.210     0         +0.070     nothing to repair
top final, extracted           +0.210     0         +0.070     7,705,385 um2
============================== ========== ========= ========== ====================

Hold is the worst over the three corners in the touch-up rows and at fast
otherwise. The "worst" figure is the largest share of a limit on any pin at
slow, antenna diodes left out (``fanout10771/X`` in the lane, the lane input
``u_lane1/cfg_data[11]`` at the top). In the lane's first round nine slow
drivers got a buf_8 (``_56786_``, the xnor2_1 of release-5's worst path, and
the reset driver ``_63237_`` among them). At the top the first round started
with 22 nets within 5% of a limit, the worst a lane input at 1.437 of its
0.5 ns bound, and ended with none. The lane took 3,808 s to its views and the
top 2,086 s to its GDS. The lane's stages up to its ECO gave release-5's
figures, since their inputs differ only in a Tcl variable of the lane SDC.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dpc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   release bars: SIGNOFF PASS dpc_lane: 30 passed, SIGNOFF PASS dpc_top: 31 passed (record 17 of 17 each)
   signoff.sh: 16 passed, 0 failed

==========================  ============  ============  ==============
figure (sign-off)           dpc_lane      dpc_top       target
==========================  ============  ============  ==============
setup slack, slow           +0.25819 ns   +0.20972 ns   +0.100 ns
hold slack, fast            +0.064117 ns  +0.069791 ns  +0.050 ns
power                       53.894 mW     226.52 mW
cell area                   754,490 um2   330,870 um2
wire length                 2,432,600 um  1,806,600 um
==========================  ============  ============  ==============

``make signoff`` took 2 h 44 min from start to the end of the release bars.
``make handoff`` then collected its 21 views.

The figures this run recorded were not committed to ``runs/signoff.csv``,
which keeps release 1.0's.

Own checks
----------

Every own check passed, and each planted fault was caught: the
withdrawn-macro search (43 lane and 35 top files), the level report, scan
shift through the top's 20 chains (1,685 cycles), the four-state run (6,834
cycles) and flat timing.

.. code-block:: text

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   slow      0.0919     0.0000     0.1378     0.0000
   func   fast      2.6733     0.0000     0.0640     0.0000
   shift  slow      6.4845     0.0000     0.1380     0.0000
   shift  fast      7.9502     0.0000     0.0639     0.0000

   func   slow  setup     0.0919  u_lane3/pd_slot[2]$_DFF_PN0_ -> status_busy_slots[2]$_DFF_PN0_
   func   fast  hold      0.0640  u_lane0/pt_odd_data[21]$_DFF_PN0_ -> u_lane0/u_patch_cutter.landing_data[149]$_DFF_PN0_

Flat hold (+0.064 ns at fast) holds the margin. Flat setup is +0.0919 ns, 8 ps
short of 0.1 ns, on a path from a lane 3 register out through ``pd_slot[2]``
to a top register, which the top's own timing on the lane views gave
+0.210 ns. The flat path shows why: the lane's first clock buffer
(``u_lane3/clkbuf_0_clk_core``, 942 um of wire from the pin) takes 0.431 ns
on the edge that the top's lane clock net delivers, and the view was made on an
ideal clock edge. Written again from this lane with the top's edge at
``clk_core`` (0.30 ns at slow), the view's insertion grows by 0.118 ns at slow
and 0.047 ns at fast, and every setup and hold constraint moves by exactly that
amount.

Lane model against flat timing
------------------------------

``make model-compare`` on this run, 1,664 lane pins, flat less model:

=======  =======  ===================================  ===================================
corner   check    flat worse by up to (ns)             flat better by up to (ns)
=======  =======  ===================================  ===================================
slow     setup    0.188 (``u_lane1/rst_core_n``)       0.273 (``u_lane1/pd_slot[2]``)
fast     setup    0.097 (``u_lane3/pd_valid``)         0.141 (``u_lane3/slot_id[1]``)
slow     hold     0.911 (``u_lane0/cfg_rdata[1]``)     0.212 (``u_lane2/slot_id[0]``)
fast     hold     0.276 (``u_lane0/cfg_rdata[1]``)     0.098 (``u_lane0/pd_valid``)
=======  =======  ===================================  ===================================

The input edge bound took the worst setup error from 0.575 ns
(``shift_x[1]`` in release-5) to 0.188 ns, but 445 pins still read more than
0.1 ns worse flat at slow. Two causes remain. At outputs, the ideal clock edge
above. At inputs, the derates: the lane's 5% derates apply to its internal data
path and capture clock in flat timing, but ``write_timing_model`` leaves them
out of the view's constraints. On this lane it wrote the same view with and
without ``set_timing_derate``, while the timer's own slack from ``cfg_data[11]``
to ``line_period[0]`` moved from +2.047 to +1.607 ns with them. The hold error
at ``cfg_rdata`` is the late arc of closure-4.

Standard-cell Liberty 0.1.4
---------------------------

``make liberty-revision`` on this run's final netlists:

========  ========  ==========  =======  ==========  =======
level     revision  setup WNS   failing  hold WNS    failing
========  ========  ==========  =======  ==========  =======
dpc_lane  0.1.3     +0.2582     0        +0.0641     0
dpc_lane  0.1.4     +0.0291     0        +0.0246     0
dpc_top   0.1.3     +0.2097     0        +0.0698     0
dpc_top   0.1.4     +0.0654     0        +0.0382     0
========  ========  ==========  =======  ==========  =======

On 0.1.4 both levels now meet setup and hold, though not the closure margins.
The lane's worst path on 0.1.3 (``pd_data[12]``) loses 0.123 ns on 0.1.4.

Against release-5
-----------------

==================================  ================  ================
figure                              release-5         candidate-1
==================================  ================  ================
lane setup / hold (sign-off)        +0.041 / +0.023   +0.258 / +0.064
top setup / hold (sign-off)         +0.096 / +0.023   +0.210 / +0.070
flat setup / hold                   +0.041 / +0.023   +0.092 / +0.064
lane worst share of a pin limit     0.989             0.942
model error, setup at slow          0.575             0.188
model error, hold at fast           0.268             0.276
lane on Liberty 0.1.4, setup        -0.224            +0.029
lane cell area (um2)                1,352,067         1,354,899
==================================  ================  ================
