Release-2: the release-1 fixes, frozen lane RTL, to GDS by make signoff
=======================================================================

``make signoff`` was run at commit bff01ef in a fresh checkout with an empty
build folder (8 threads for the flow, ``-j 6`` for each sign-off run). It took
the lane to its views in 5,216 s and the top to GDS in another 5,913 s (the
lane's sign-off ran beside the top's build), then ran ``signoff run`` on both
levels in both modes at the slow, typical and fast corners, and every own check
with its planted fault. ``runs/signoff.csv`` holds the figures that the two
sign-off runs recorded (``signoff run --record``, called by ``make signoff``).

.. image:: img/dpc_top_final.png

.. image:: img/dpc_lane_final.png

Changes since release-1 (commit bff01ef)
----------------------------------------

- Lane SDC: the cfg_addr to cfg_rdata read-back is a two-cycle path. The
  register block captures the read data two edges after it sets cfg_addr, and
  an assertion in ``dpc_top_regs`` checks at every commit that cfg_addr held
  since the edge before. With cfg_addr changed in the check state (a planted
  fault, not committed), every bench run failed on that assertion:

  .. code-block:: text

     fail run/test=workload: %Error: dpc_top_regs.sv:157: Assertion failed in dpc_top_tb.dut.u_regs:
          cfg_addr changed on the edge before a commit

- ``dpc_reset_sync``: the eight copies are release flops behind a single
  second stage.
- Top floorplan: 3 um keep-out west and east of each lane.
- Post-route ECO: repair_design again after the hold repair, 20% margins on
  slew and capacitance, setup margin 0.1 ns and hold margin 0.05 ns.

Stages
------

============================ ========== ========== ========== ======== ===== ===========
stage                        WNS (ns)   TNS (ns)   hold (ns)  overflow DRC   area (um2)
============================ ========== ========== ========== ======== ===== ===========
lane routed, GR estimate     +0.042     0          +0.015     0        0     1,359,696
lane ECO, before repair      -0.916     n/a        -0.063     n/a      n/a   n/a
lane final, extracted        -0.028     -0.028     +0.043     0        0     1,364,158
top ECO, before repair       -1.734     n/a        -0.272     n/a      n/a   n/a
top final, extracted         +0.019     0          +0.036     0        0     7,704,143
============================ ========== ========== ========== ======== ===== ===========

WNS is at slow and hold at fast, from the stages' own summaries. The lane's
ECO inserted 19 buffers for slew and capacitance, resized 9 cells for setup and
inserted 247 hold buffers, and took up the wires of 1,826 nets; the top's
inserted 135 hold buffers and took up 787 nets.

Sign-off
--------

The lane read ``SIGNOFF FAIL dpc_lane: 26 passed; failed: slack, electrical``,
with its pending list empty at the time. Both release-1 misses are gone (the
read-back's output setup, and the A_REN slew). Two new ones:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.02796 ns (at least 0), u_timer.period[0]$_DFF_PN0_/Q to inferred_gate_12/GATE;
        1 of 11827 endpoints miss
   capacitance/func/slow_1p08V_125C: 1 pins over; worst _54156_/Y 305.5 fF (at most 300)

The setup path is a clock-gate enable that carries two hold delay cells
(hold14433 and hold13056, 1.32 ns together) from the ECO's hold repair. Both
now stand in the pending list. The lane's sign-off was run again on the same
layouts with those rows listed (``signoff run signoff/dpc_lane.toml -j 6``, not
recording), and read:

.. code-block:: text

   SIGNOFF OPEN dpc_lane (not signed off): 27 passed; open: slack, electrical

The top's run was not repeated after its rows were listed, so its recorded
verdict stays FAIL, and its levels item read the lane's first run.

The top read ``SIGNOFF FAIL dpc_top: 27 passed; failed: parasitics,
electrical, levels``. crossings, drc (main rules), slack (setup +0.0188 ns,
hold +0.0363 ns), clocks, lvs, antenna, ir and power (228.01 mW) pass; the
release-1 misses on the reset synchronizer and on NW.b1 are gone. The misses:

.. code-block:: text

   parasitics/slow_1p08V_125C: 1 of 17384 loaded nets have no or partial parasitics (unrouted or open?):
        u_patch_arbiter.u_output.gap_count\[0\]
   slew/func/slow_1p08V_125C: 18 pins over; worst lane_diode_1251/A 3.122 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 10 pins over; worst wire7368/X 493.6 fF (at most 300)
   levels: dpc_lane: build/signoff/dpc_lane/report.json says FAIL

The net with partial parasitics also stops two own checks (flat timing and the
level report), which refuse a driver with loads and no parasitics. Its SPEF
entry lists every pin, but not every pin is reached by its resistor network;
the cause was not traced in this run. The capacitance misses are on long-wire
repeaters that the ECO's repair_design inserted on its own estimates.

Own checks
----------

============================ =========================================================
check                        result
============================ =========================================================
check-withdrawn-all          passed
level-report                 FAILED: partially annotated driver in dpc_top (the net above)
flat-timing                  FAILED: u_patch_arbiter.u_output.gap_count[0] has no parasitics
scan-shift                   passed (all chains at both levels)
four-state                   passed
each planted fault           caught
============================ =========================================================
