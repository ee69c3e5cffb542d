v1.2: release 1.2 with the spare cells, the high-water mark and the port mends
==============================================================================

Release 1.2 holds the spare cells of run v1.2-base, the queue high-water mark
in the RTL (no longer a metal-only change) and the mends of run mends-1. Both
levels were laid out anew in an empty build folder, on 8 threads:

============  ==========  =============================================  ==========
level         commit      stages                                         time
============  ==========  =============================================  ==========
dpc_lane      8447c31     synthesis to views (the lane's sources and     81 min
                          scripts are the same by content at 4b85569)
dpc_top       ea32cdf     synthesis, floorplan, placement                 5 min
dpc_top       d400558     tree to GDS, after the first route stage       38 min
                          stopped (below)
============  ==========  =============================================  ==========

Then `make signoff` ran twice on that build, with `-j 6`: first at commit
c5d635f, and again at commit 4b85569 after the lane's mutant figure had failed.
Both runs rebuilt nothing (every stage's stamp matched).

Top route stage
---------------

The first top run stopped in its route stage:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'patch_last$_DFF_PN0_/Q'.

This is the fault that v1.2-base met in its ECO stage. A functional flop feeds
an output and the scan input of a dont_touch spare flop, and hold repair stops
on the empty load list. The tree and route stages now run inside
`flow/top_stage.tcl` too, as the ECO and touch-up stages did.

Two more top-only changes went in with that run. The repair stages count a
clock net with a register or gate clock pin within 5% of the 150 ps limit at
any loaded corner as a miss (v1.2-base failed sign-off at typical only). The
first touch-up round found three (both SRAM A_CLK pins at 1.08 and 1.13 of the
limit, and u_core_reset_in_cfg.stage2 at 0.97) and gave their far sinks a copy
of the driver. The lanes' early delays are taken 5% below the SDC's derate in
the repair stages, which moved the hold slack of u_lane0 to u_estimator.xe_q
by 0.19 ns at slow on the placed top, so the top repairs lane outputs with
margin for the views' single delay an arc.

Layout
------

=========  ======  ==========  ========  ==========  ===========  =======================
level      stage   WNS (ns)    hold      overflow    DRC          area (um2)
=========  ======  ==========  ========  ==========  ===========  =======================
dpc_lane   place   +0.828      -0.196    0           n/a          1,247,573
dpc_lane   cts     +0.082      +0.048    n/a         n/a          1,342,534
dpc_lane   route   +0.039      -0.076    0           0            1,349,886
dpc_lane   final   +0.206      +0.069    0           0            1,355,200
dpc_top    place   +0.746      -1.287    160         n/a          7,657,357
dpc_top    cts     +0.246      +0.043    n/a         n/a          7,710,706
dpc_top    route   +0.181      -0.082    0           0            7,722,817
dpc_top    final   +0.177      +0.070    0           0            7,732,132
=========  ======  ==========  ========  ==========  ===========  =======================

The lane took two touch-up rounds (308 repairs, then none) and the top three (128, 4, 0).
The spares are as in v1.2-base: lane 402 cells, 4,627 um2 (share 0.0076),
reach 296 um; top 1,032 cells, 12,875 um2 (share 0.052), reach 249 um.

Sign-off
--------

First pass (commit c5d635f):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1667 s
   SIGNOFF FAIL dpc_lane (not signed off): 27 passed; failed: mutants
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL dpc_top (not signed off): 28 passed; failed: levels

The lane's draw left 5 of 30 mutants alive (83.3%, bar 85%), three of them in
the new opening check (u_patch_cutter.written[4] stuck at 1, current_line[4]
stuck at 0, and the word compare of the overwrite check inverted). The top's
levels check failed because the lane had not passed. Every other check of both
levels passed, and so did every own check (withdrawn-macro search, level
report, flat timing, scan shift through 20 chains, four-state, each with its
planted fault).

Two bench checks then caught survivors 22 and 24 (a window that opens in a
drain must leave as a patch; rows written over before an opening in slot line
29), and the second pass ran at commit 4b85569. A third check, at commit
05d199d after the second pass had started, catches survivor 31: windows whose
first test row's line is rewritten from word 0 while they read it, with their
own words 30 and 31 written last, must leave as patches. On a copy with it,
the lane's mutant run (`--only mutants`) read 86.7% with survivor 31 caught;
with all three checks the lane's draw leaves 23 and 29 alive.

Second pass (commit 4b85569):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1605 s
   SIGNOFF PASS dpc_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1149 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dpc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Lock reads N/A in this checkout, which has no specification lock beside it;
`signoff lock` in the project's own checkout compared both limit files equal.
Both runs recorded their figures in `runs/signoff.csv` (`--record`). The own
checks of the sign-off script passed again, each with its planted fault. The
script was stopped after the top's sign-off, and the release bars were run by
hand with its own command lines (`signoff run signoff/dpc_lane.toml --release`
and the same for the top), the lane's beside the top's sign-off to save time:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

`make handoff` then collected 21 views (`handoff: 21 views of build in
build/handoff`).

Mutant survivors
----------------

The top's draw (`make mutants` at commit d54eb69) left two survivors in the
new logic, 93.3% (28 of 30). Survivor 2 (bit 3 of the row step inverted in the
overwrite check) is now caught by "cutter stalled window of a 9-line swath",
whose first row's line is written over after that row was read (commit
285350b, 96.7%, 29 of 30). Survivor 16 (`!write_now` stuck at 1 in the input stage's
word_pending) adds a write of the word just completed at the next phase-0
cycle. That write repeats the address and data of the last completed word,
which nothing else writes in between, reads are never made in phase 0, and the
cutter only sees a second write of an item written up to 4 cycles before: a
window with that item unread was already marked by the first write, and a
window opened in between cannot hold the line being written. We found no legal
input under which a port differs, so no test was made for it. It is not proved
equivalent by a tool and stays listed.

Figures
-------

=================================================  ==================  ==================
figure                                             dpc_lane            dpc_top
=================================================  ==================  ==================
setup, hold (sign-off, worst of func and shift)    +0.206, +0.069 ns   +0.177, +0.070 ns
cells from synthesis                               38,081              11,588
cell area                                          754,790 um2         357,620 um2
static IR drop, power                              0.098%, 53.79 mW    0.070%, 227.06 mW
port-register skew, worst clock-pin slew           0.421 ns, 148.3 ps  0.279 ns, 89.1 ps
coverage, lines and branches                       100%, 99.78%        100%, 99.31%
=================================================  ==================  ==================

Flat timing (own check, both netlists with their SPEF): setup +0.198 ns at
slow (patch_ready to pd_ready[1]), hold +0.133 ns at slow and +0.069 ns at fast
(inside lane 0), in func and shift.

Model compare (`make model-compare` on this build): setup at slow, flat worse
than the lane's Liberty model by up to 0.009 ns (u_lane3/pd_valid). Hold at
fast, flat worse by up to 0.267 ns at u_lane0/cfg_rdata[6] (the read-back cone
traced in run closure-4), by 0.106 to 0.133 ns at the four lanes' clk_core pins
and by 0.053 and 0.057 ns at u_lane1/stat_xx[8] and u_lane2/stat_xx[8]. The
last two are over the 0.05 ns target and not traced. Flat timing, which judges
those paths, passes there.

Clock-gate enables (`make gate-enables`): 101 gates of the lane, setup at least
+0.311 ns at slow, hold at least +0.173 ns at fast.

Not run on this build: `make liberty-revision`, the top's DRC extra rules (the
top's sign-off runs the main rules, as before).
