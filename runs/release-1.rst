Frozen RTL to GDS by make signoff, and the whole sign-off of both levels
========================================================================

``make signoff`` (8 threads for the flow, ``-j 6`` for each sign-off run) was
run in a fresh checkout with an empty build folder, on the frozen RTL. It took
the lane to its views in 67 minutes and the top to GDS in another 38, ran
``signoff run`` on each level in both modes at the slow, typical and fast
corners, and ran every own check with its planted fault.

The final-layout pictures in ``img/`` are now those of run release-2, whose
floorplan differs from this run's only in the 3 um lane keep-out.

The first pass of commit 75f8a2e stopped in the top's ECO stage:

.. code-block:: text

   [ERROR STA-2201] get_property -object_type must be specified with object name argument.
   Error: eco.tcl, 76 STA-2201

The port-buffer step read the source of all clocks at once, which works for
the lane's one clock but not for the top's two. The fix (f27095c) reads each
clock's source in turn and leaves the lane's path unchanged, so the lane's
stages and the top's stages up to routing were marked current with ``make -t``
instead of being rebuilt, and ``make signoff`` was started again. That pass
finished with two stale pending rows (the lane's clock tree and record now
pass) and one crossing entry that no longer matched, all configuration, so
``make signoff`` was run a third time on the same layouts after ce7d32c. The
figures below are the layouts' own and are the same in both passes.

Stages
------

============================ ========== ========== ========== ======== ===== ===========
stage                        WNS (ns)   TNS (ns)   hold (ns)  overflow DRC   area (um2)
============================ ========== ========== ========== ======== ===== ===========
lane place                   +0.058     0          -0.257     0        n/a   1,250,939
lane clock tree              +0.068     0          +0.030     n/a      n/a   1,353,081
lane routed, GR estimate     +0.025     0          -0.007     0        0     1,357,718
lane ECO, before repair      -0.521     n/a        -0.074     n/a      n/a   n/a
lane final, extracted        -0.124     -0.209     +0.011     0        0     1,359,128
top place                    +0.881     0          -1.196     240      n/a   7,639,556
top clock tree               +0.397     0          +0.035     n/a      n/a   7,690,223
top routed, GR estimate      +0.042     0          +0.028     0        0     7,699,145
top ECO, before repair       +0.222     n/a        -0.186     n/a      n/a   n/a
top final, extracted         +0.320     0          +0.004     0        0     7,700,018
============================ ========== ========== ========== ======== ===== ===========

WNS is at slow and hold at fast (the ECO rows give the worst hold of the three
corners, which was at slow). Placement hold is with ideal clocks. The top's
placement-stage global route had 240 overflows, which the routing stage's
settings cleared (0 overflow, 20.5% of the resources used; the lane 33.3%).

The ECO stage repaired hold at all three corners on extracted parasitics,
rerouted the 607 nets it touched in the lane, and took the lane's hold from
-0.074 / -0.054 / -0.066 ns to +0.034 / +0.032 / +0.011 ns (slow / typ /
fast) and the top's from -0.186 / -0.119 / -0.095 ns to +0.039 / +0.010 /
+0.004 ns.

Sign-off
--------

The lane read ``25 passed; open: slack, electrical``, with the pending rows as
they stand now. Its clock tree passed for the first time:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk_core: 0.32764 ns (at most 0.5), 0 of 5714 port registers over
   slew/func/typ_1p20V_25C: 86.77 ps (at most 150), u_vertical.row_d[51]$_DFF_PN0_/CLK
   hold/func/slow_1p08V_125C: 0.034405 ns, error[1]$_DFF_PN0_/Q to u_stats.e[10]$_DFF_PN0_/D
   drop/VDD: 0.10667 % (at most 1.5), 1.28 mV at inferred_gate_12_delay_4 (1601.26, 393.611)

Its two misses:

.. code-block:: text

   output_setup/func/slow_1p08V_125C: -0.12368 ns, cfg_addr[0] to cfg_rdata[0]; 4 of 301 endpoints miss
   slew/func/slow_1p08V_125C: u_ref_buffer.u_even.u_macro/A_REN 1.79 ns (at most 0.5952)

The first is the threshold read-back, which crosses the lane from cfg_addr to
cfg_rdata with no register (2.5 ns of input budget, 2.5 ns of output budget
and 3.55 ns of logic and buffers, through an nor4_2 and an nand4_1 with
0.57 and 0.61 ns of slew). The register block captures that data two cycles
after it sets cfg_addr, so a two-cycle path, with a testbench assertion on
the register block's sequence, is the fix for the next build. The second is
the read enable of the two even banks, which the repair did not buffer.

The top passed timing in both modes at all corners (setup +0.307 ns at slow
on patch_ready to pd_ready[1], hold +0.004 ns at fast), its clock checks, lvs,
antenna, routing, power (226.6 mW, each lane at the 53.93 mW of its own run)
and IR at the 130 bump points of each net:

.. code-block:: text

   drop/VDD: 0.087333 % (at most 1.5), 1.05 mV at clkbuf_3_7_0_u_regs.clk_counter (3450, 2048.25)
   drop/VSS: 0.097 % (at most 1.5), 1.16 mV at lane_diode_811 (3150.96, 797.58)

It failed on:

.. code-block:: text

   reset/rst_core_n: stage 1 of 2 (u_core_reset_sync.stage1) must feed one flip-flop of its own clock
        and nothing else, and feeds u_core_reset_sync.stage2[0], u_core_reset_sync.stage2[1] ... and 5 more
   rule/NW.b1: 768 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
        at (3141.93, 2398.05) in dpc_top ...
   slew/func/slow_1p08V_125C: 9 pins over; worst window_drop_q[2]$_DFF_PN0_/D 2.932 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: u_patch_arbiter.u_queue.u_sram.u_macro/A_DOUT[20] 71.03 fF (at most 64)

The eight second-stage copies of the core reset synchronizer removed the top's
recovery miss (recovery now +3.10 ns at slow) but break the synchronizer rule,
which allows the first stage one load. The NW.b1 markers lie along the lanes'
west and east edges (x = 17.0 to 18.7 um and 3,141.1 to 3,142.8 um), where the
top's rows start 2 um from the lane's box and the lane's own NWell reaches its
edge. The slew misses are long top nets that now also carry the antenna diodes
put beside the lane pins. The top ran the main DRC rules only (set in its
configuration, as for a release of this size); the lane ran both rule sets.

Own checks
----------

============================ ======= ====================================================
check                        result  figures
============================ ======= ====================================================
withdrawn-macro search       pass    platform, both levels' netlists, databases, GDS, SPEF
level report                 pass    lane core 64.8% (band 65.4%), top column 32.0%
flat timing                  fail    setup -0.081 ns (func, slow), hold -0.031 ns (fast)
scan shift                   pass    4 lane chains (1,429, 1,429, 1,429, 1,427), 20 top chains
four-state                   pass    no unknown control output in 6,834 cycles
every planted fault          caught  each check failed on its planted input
============================ ======= ====================================================

Flat timing reads the top with its four lanes' own netlists and parasitics.
Its misses are inside the lanes and small:

.. code-block:: text

   func   slow  setup    -0.0814  u_lane0/u_patch_cutter.end_row[12] -> u_lane0/u_patch_cutter.g_check[1].g_candidate[0].u_ref.item[3]
   func   fast  hold     -0.0312  u_lane0/pt_even_data[27] -> u_lane0/u_patch_cutter.landing_data[219]

Inside the lane alone these paths meet, so the difference is the top's clock
arrival at the lane pins (1.29 to 1.35 ns at slow) and the 5% derate on it,
which the lane's views carry as a single insertion figure. Clock insertion at
slow is 4.49 ns at the top's registers and 4.42 to 4.51 ns at the lanes'
(means), with 0.67 ns between the earliest and latest top register.

Not checked
-----------

The extra DRC rules at the top, density at both levels, and the antenna rule
on nets that cross a lane's edge beyond the diodes put beside the lane pins
(the lane's abstract has no antenna areas). The outer lanes' tied seam inputs
have no row within reach for a diode. The scan check covers shift only.
