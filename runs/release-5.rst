Release-5: one make signoff from an empty build folder
=====================================================

``make signoff`` was started at commit 3e85741 in a fresh checkout with an
empty build folder, on 10 threads for the flow and ``-j 4`` for each sign-off
run, and ran to its end without a stop. The flow is release-4's (last flow
commit 4ff170f) with one change in the own checks: flat timing counts the top's
port budgets from the register that the top's own timing chooses on the lane
views (closure-3). The top's SDC files changed with it, but only to take that
register when flat timing hands it in; the flow and sign-off still call
``at_mean_arrival``.

Stages and layout
-----------------

================================= ========== ========== ========== ===========
stage                             WNS (ns)   TNS (ns)   hold (ns)  area (um2)
================================= ========== ========== ========== ===========
lane touch-up round 1, extracted  +0.041     0          +0.023     n/a
lane final, extracted             +0.041     0          +0.023     1,352,067
top touch-up rounds 1 to 3        +0.091     0          +0.027     n/a
top routed ECO, 2 rounds          +0.096     0          +0.023     n/a
top final, extracted              +0.096     0          +0.023     7,704,000
================================= ========== ========== ========== ===========

The lane took 3,557 s to its views and the top 3,754 s to its GDS. Every stage
gave release-4's figures. Both final netlists are byte for byte release-4's
(``6_final.v``), and so are the SPEF files apart from their ``*DATE`` line. The
GDS files have the same records, and only their BGNLIB and BGNSTR records,
which carry the creation date, differ (1 and 249 records at the top, 1 and 215
in the lane). So a make from an empty folder rebuilds release-4's layout
exactly, with no stop and no resumption. The pictures in ``runs/img`` and the
clock-gate enable tables of release-4 therefore stand for this run as well.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dpc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dpc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures that each run recorded in ``runs/signoff.csv`` equal release-4's,
so the file did not change: lane setup +0.041355 ns and hold +0.022762 ns, top
setup +0.09621 ns and hold +0.022887 ns.

Own checks
----------

Each check ran after the layouts, and each planted fault target passed only
because the check failed on it (``build/signoff/*.log`` of the run):

================================  =========  ===============================================
check                             result     note
================================  =========  ===============================================
``check-withdrawn-all``           PASS       planted netlist caught
``level-report``                  PASS       planted SPEF caught
``flat-timing``                   PASS       setup +0.0411 ns, hold +0.0226 ns; the planted
                                             netlist, SPEF and port reference caught
``scan-shift``                    PASS       20 top chains with the lanes', 1,685 cycles;
                                             planted flop, length and gate caught
``four-state``                    PASS       6,834 cycles; both planted faults caught
================================  =========  ===============================================

Flat timing, both modes at slow and fast (``build/checks/flat_timing/flat_timing.txt``):

.. code-block:: text

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   slow      0.0411     0.0000     0.1029     0.0000
   func   fast      2.6680     0.0000     0.0226     0.0000
   shift  slow      6.3353     0.0000     0.1029     0.0000
   shift  fast      7.9052     0.0000     0.0226     0.0000

   func   slow  setup     0.0411  u_lane0/u_patch_cutter.g_check[3].g_candidate[0].u_ref.item[3]$_DFFE_PN0P_ -> u_lane0/u_patch_cutter.pr_even_offset[1]$_DFF_PN0_
   func   fast  hold      0.0226  u_lane0/pt_even_data[26]$_DFF_PN0_ -> u_lane0/u_patch_cutter.landing_data[144]$_DFF_PN0_

Both worst paths are inside lane 0 and equal the lane's own sign-off figures.
The hold miss of release-4 on the top's output ports is gone, because the
ports now count from the top's own reference register
(``u_estimator.u_divider_y.extended[21]$_DFF_PN0_/CLK`` for clk_core at fast).

After the run, ``flow/model_compare.sh`` of commit 6bf4e69 (which leaves the
lanes' clock pins out) on this run's build folder gave the figures in the
integration notes (Lane model against flat timing): flat worse than the model
by up to 0.575 ns of setup at slow (``u_lane1/shift_x[1]``, cause in
closure-3) and 0.268 ns of hold at fast (``u_lane0/cfg_rdata[1]``, not traced).

Release bars
------------

``signoff run --release`` on each level, after its sign-off passed:

.. code-block:: text

   SIGNOFF PASS dpc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpc_top: 31 passed; not applicable: frozen, rebuilt, faults

Each level's record check compared the run's figures with
``runs/signoff.csv`` and passed (17 of 17). ``make signoff`` ended with
``signoff.sh: 16 passed, 0 failed`` after 2 hours 57 minutes. ``make handoff``
was not run on this build folder, because release 1.0 stays release-4's
collection and the layout is the same.

What this run does not show
---------------------------

- The specification's closure margins (0.1 ns setup, 0.05 ns hold) are not held:
  lane +0.041 and +0.023 ns, top +0.096 and +0.023 ns. The touch-up that holds
  them was tried on copies of release-4's ECO databases (closure-3, run
  margin-1) and is not in this flow.
- The DRC of the top runs the kit's main rule set only; the lane's IR drop is
  computed with an ideal feed over its supply pins.
- Timing is on the platform's standard-cell Liberty (revision 0.1.3); the kit's
  revision 0.1.4 was not used.
