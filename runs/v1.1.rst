v1.1: release 1.1
=================

``make signoff`` ran at commit 946279f in a fresh checkout with an empty build
folder, on 10 threads for the flow and ``-j 4`` for each sign-off run, with no
stop, and ``make handoff`` then collected its views. This run is release 1.1.
Its flow is candidate-1's (runs/candidate-1.rst) with two changes: the lane
views shift each input's setup and hold values by the slack that the lane's own
5% derates take from its worst path (commit 0db89ac), and the top's clock tree
puts an ``sg13g2_buf_16`` beside each lane clock pin (commit 946279f). Both
levels are signed off with the specification's closure margins, and flat timing
holds them too. The figures that this run recorded are committed in
``runs/signoff.csv``.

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
top place                      +0.550     0         -1.225     7,642,690 um2
top clock tree                 +0.251     0         +0.048     7,693,032 um2
top route, estimated           -0.050     -0.050    -0.042     7,704,205 um2
top ECO, extracted             +0.141     0         +0.047     7,705,152 um2
top touch-up round 1           +0.139     0         +0.066     none, worst 0.943
top touch-up round 2           +0.139     0         +0.066     nothing to repair
top final, extracted           +0.139     0         +0.066     7,706,266 um2
============================== ========== ========= ========== ====================

Hold is the worst over the three corners in the touch-up rows and at fast
otherwise. The "worst" figure is the largest share of a slew or capacitance
limit on any pin at slow, antenna diodes left out (``fanout10771/X`` in the
lane, ``u_patch_arbiter.u_staging.u_sram.u_macro/A_DOUT[29]`` at the top).
The top's first touch-up round repaired 116 pins. Every lane stage gave the
same reports as candidate-1's, and every top stage the same reports as run
pin-buffer-1 (runs/closure-4.rst, on 12 threads), so the lane's layout is
candidate-1's and the top's is pin-buffer-1's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dpc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dpc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release, record 17 of 17)
   SIGNOFF PASS dpc_top: 31 passed; not applicable: frozen, rebuilt, faults            (--release, record 17 of 17)
   signoff.sh: 16 passed, 0 failed

Slack from the release runs' reports, ns:

=====================  ==========  ==========  ==========  ==========  ==========
figure                 dpc_lane    dpc_lane    dpc_top     dpc_top     target
                       func        shift       func        shift
=====================  ==========  ==========  ==========  ==========  ==========
setup, slow            +0.258188   +10.487168  +0.139463   +6.568131   +0.100
hold, fast             +0.064138   +0.064117   +0.065954   +0.065934   +0.050
hold, slow             +0.141681   +0.141725   +0.113141   +0.113141
setup, typical         +2.083947   +12.69701   +1.862651   +7.4707
=====================  ==========  ==========  ==========  ==========  ==========

==========================  ============  ============
figure (sign-off)           dpc_lane      dpc_top
==========================  ============  ============
power                       53.894 mW     226.55 mW
static IR drop              1.39 mV       1.346 mV
cell area                   754,489 um2   331,754 um2
wire length                 2,432,635 um  1,805,289 um
port-register skew          0.294 ns      0.320 ns
clock-pin slew              113.9 ps      84.6 ps
DRC, routing violations     0, 0          0, 0
mutants (release run)       90%, 80%      96.7%, 85%
lines, branches             100%, 99.77%  100%, 99.29%
==========================  ============  ============

Electrical margin
-----------------

The flow's last extraction leaves every pin at least 5% inside its limits at
slow (worst shares above). Sign-off's electrical check, on its own extraction,
names these worst pins at slow in both modes, none over:

========  ===========  =======================================================  ==================
level     limit        worst pin                                                value (limit)
========  ===========  =======================================================  ==================
dpc_lane  slew         ``u_ref_buffer.u_even.u_macro/A_ADDR[6]``                0.5042 ns (0.5952)
dpc_lane  capacitance  ``u_ref_buffer.u_even.u_macro/A_DOUT[11]``               52.65 fF (64)
dpc_lane  fanout       ``place9398/X``                                          8 (8)
dpc_top   slew         ``u_lane1/cfg_data[12]``                                 0.453 ns (0.5)
dpc_top   capacitance  ``u_patch_arbiter.u_staging.u_sram.u_macro/A_DOUT[29]``  60.35 fF (64)
dpc_top   fanout       ``_08467_/Y``                                            8 (8)
========  ===========  =======================================================  ==================

The top's worst slew is a lane input, 0.453 ns against the 0.5 ns bound that
the lane views give every data input, so every lane input is inside the edge
that its model was made for.

Own checks
----------

Every own check passed, and each planted fault was caught: the withdrawn-macro
search (200 platform, 43 lane and 35 top files), the level report, scan shift
through the top's 20 chains (1,685 cycles), the four-state run (6,834 cycles)
and flat timing.

.. code-block:: text

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   slow      0.2586     0.0000     0.0608     0.0000
   func   fast      2.7051     0.0000     0.0642     0.0000
   shift  slow      6.5681     0.0000     0.0609     0.0000
   shift  fast      7.9792     0.0000     0.0642     0.0000

   func   slow  setup     0.2586  u_lane0/u_patch_cutter.word_pick[11]$_DFF_PN0_ -> u_lane0/pd_data[12]$_DFF_PN0_
   func   slow  hold      0.0608  u_lane0/stat_line[1]$_DFFE_PN0P_ -> u_estimator.line_q[1]$_DFF_PN0_
   func   fast  hold      0.0642  u_lane0/pt_odd_data[21]$_DFF_PN0_ -> u_lane0/u_patch_cutter.landing_data[149]$_DFF_PN0_

Flat setup is now set by the lane's own worst path (+0.2586 ns, the lane alone
gives +0.2582 ns), no longer by a path out of a lane to the top. The lane
clock pins' edges, read in a session on the top's final database with the
slow and fast SPEF and the func SDC, are 0.090 to 0.097 ns at slow and 0.036
to 0.043 ns at fast, against 0.17 to 0.30 ns at slow in candidate-1. The mean
lane insertion in flat timing at slow (from the top's clock port) spans
4.486 to 4.584 ns over the four lanes (candidate-1: 4.449 to 4.600).

Lane model against flat timing
------------------------------

``make model-compare`` on this run, 1,664 lane pins, flat less model. It ran
beside the release bars, after the top's build, on the same build folder.

=======  =======  ===================================  ===================================
corner   check    flat worse by up to (ns)             flat better by up to (ns)
=======  =======  ===================================  ===================================
slow     setup    0.015 (``u_lane3/pd_valid``)         0.516 (``u_lane0/slot_id[1]``)
fast     setup    0.036 (``u_lane3/pd_valid``)         0.261 (``u_lane3/seam_prev_in_data[21]``)
slow     hold     1.077 (``u_lane0/cfg_rdata[1]``)     0.625 (``u_lane2/slot_nak``)
fast     hold     0.346 (``u_lane0/cfg_rdata[1]``)     0.269 (``u_lane2/slot_nak``)
=======  =======  ===================================  ===================================

Setup at slow: no pin reads more than 0.1 ns worse flat (candidate-1: 445
pins, up to 0.188 ns). Hold at fast, read from the two pin tables
(``flat_fast.tsv``, ``model_fast.tsv``): twelve pins read more than 0.05 ns
worse flat. Eight are lane 0's read-back outputs ``cfg_rdata[7:0]`` (0.222 to
0.346 ns), the late-arc error traced in closure-4. The other four are
``evt_deadline_drop`` of lanes 1, 2 and 0 (0.0548, 0.0539, 0.0504 ns) and
``u_lane2/diff_data[16]`` (0.0517 ns).

The ``u_lane1/evt_deadline_drop`` case was traced in two path reports at fast,
flat and on the model, and in a session on the lane alone with its view SDC.
From the output of the buffer beside the lane clock pin to the launching
register's clock pin, flat timing takes 1.346 ns and the model 1.330 ns (0.010
ns of wire to the pin and the view's 1.389 ns insertion with the early
derate), so the clock differs by 0.016 ns the other way. The difference is the
output stage: from that clock pin to the top register's D pin, flat timing
gives 0.285 ns and the model 0.343 ns, and the top register's hold time is
0.007 ns smaller flat on the sharper edge (0.142 against 0.180 ns of slew),
which together make the 0.055 ns. The register drives the output through an
``sg13g2_buf_1`` (``output185``) on 0.079 pF of wire inside the lane. The
view's arc is a table of the lane's delay on a load lumped at its pin, and the
model session puts the top's net there as 0.085 pF; flat timing sees the
buffer drive both wires as one RC network, whose effective load at the buffer
is lower (0.065 pF). So the model is slower than flat on a weak output driver
with long wire on both sides of the pin, which is optimistic for hold. This is
the cause as read from the reports; it was not tested by changing the output
drivers. The four pins are within 4.8 ps of the 0.05 ns bound, and flat
timing, which judges them, passes (hold there +0.30 ns and more at fast).

Standard-cell Liberty 0.1.4
---------------------------

``make liberty-revision`` on this run's final netlists, beside the release bars:

========  ========  ==========  =======  ==========  =======
level     revision  setup WNS   failing  hold WNS    failing
========  ========  ==========  =======  ==========  =======
dpc_lane  0.1.3     +0.2582     0        +0.0641     0
dpc_lane  0.1.4     +0.0291     0        +0.0246     0
dpc_top   0.1.3     +0.1395     0        +0.0660     0
dpc_top   0.1.4     -0.0528     1        +0.0359     0
========  ========  ==========  =======  ==========  =======

The lane is candidate-1's and reads the same. At the top, one endpoint fails
setup on 0.1.4 (``u_regs.counter[31]$_DFF_PN0_/D``, -0.053 ns), where
candidate-1's top read +0.065 ns.

Wall times
----------

============================  =========
step                          seconds
============================  =========
lane build, to its views      3,817
top build, to its GDS         1,743
lane sign-off (beside top)    1,743
top sign-off                  1,088
own checks                    577
lane release bars             922
top release bars              1,085
``make signoff``, all         8,655 (2 h 24 min)
``make handoff``              not timed
``make model-compare``        52
``make liberty-revision``     36
============================  =========

The own checks ran beside the top's sign-off. ``make signoff`` took 20 minutes
less than candidate-1's 2 h 44 min, on the same thread counts.

Hand-off views
--------------

``make handoff``: ``handoff: 21 views of build in build/handoff``, with
``SHA256SUMS``:

.. code-block:: text

   dpc_lane.gds dpc_lane.v dpc_lane_slow.spef dpc_lane_typ.spef dpc_lane_fast.spef
   dpc_lane_func.sdc dpc_lane_shift.sdc dpc_lane.pins dpc_lane.lef dpc_lane_supply.v
   dpc_lane_slow.lib dpc_lane_typ.lib dpc_lane_fast.lib
   dpc_top.gds dpc_top.v dpc_top_slow.spef dpc_top_typ.spef dpc_top_fast.spef
   dpc_top_func.sdc dpc_top_shift.sdc dpc_top.pins

Against release-5 and candidate-1
---------------------------------

==================================  ================  ================  ================
figure                              release-5         candidate-1       v1.1
==================================  ================  ================  ================
lane setup / hold (sign-off)        +0.041 / +0.023   +0.258 / +0.064   +0.258 / +0.064
top setup / hold (sign-off)         +0.096 / +0.023   +0.210 / +0.070   +0.139 / +0.066
flat setup / hold                   +0.041 / +0.023   +0.092 / +0.064   +0.259 / +0.061
lane worst share of a pin limit     0.989             0.942             0.942
top worst share of a pin limit      not measured      0.938             0.943
lane inputs over 0.5 ns (top)       175 of 644        none              none
model error, setup at slow          0.575             0.188             0.015
model error, hold at fast           0.268             0.276             0.346 (cfg_rdata)
same, outside cfg_rdata             not read          not read          0.055
lane on Liberty 0.1.4, setup        -0.224            +0.029            +0.029
top on Liberty 0.1.4, setup         -0.121            +0.065            -0.053
==================================  ================  ================  ================

Hold is flat timing's worst over slow and fast (+0.0608 at slow, +0.0642 at
fast). The top's sign-off setup fell from +0.210 to +0.139 ns, still above the
margin: its worst path now ends in the top (``rsp_rdata[2]``). The read-back
hold error grew from 0.276 to 0.346 ns; its cause, the late-only arcs, stands,
and why it grew was not traced.
