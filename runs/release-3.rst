Release-3: the closure fixes, make signoff from an empty build folder
======================================================================

``make signoff`` was run at commit 7e5a99b in a fresh checkout with an empty
build folder, on 10 threads for the flow and ``-j 4`` for each sign-off run. It
took the lane to its views in 3,713 s (release-2: 5,216 s). The top's build
then stopped in its route stage after 1,107 s, so the top has no layout in this
run and nothing at the top was signed off. This run is not a release of the
design. It decided the causes of four misses, each fixed on main since and
listed below.

Changes since release-2 (commit 7e5a99b)
----------------------------------------

- Every stage depends on a content stamp of its inputs (scripts, constraints,
  sources, the stamp of the stage before), so a kept build folder redoes only
  the stages whose inputs changed.
- The route stage extracts right after writing its database, and the ECO starts
  from that SPEF. A touch-up stage after the ECO runs up to two rounds on the
  extracted wiring: repair_design, then a buffer for the far half of the loads
  of any net still over its slew or capacitance limit, setup and hold repair
  where either misses, rerouting of changed nets and of any net whose RC network
  is split, and extraction again.
- Clock wires are estimated with the average RC of Metal3 and Metal4, and only
  enables of 16 registers or more get a clock gate (closure-1).
- The lane abstract carries antenna areas on every signal pin, and the top's
  build reads it.
- The pin order is read from ``flow/pins/``.

Stages
------

================================= ========== ========== ========== ======== ===== ===========
stage                             WNS (ns)   TNS (ns)   hold (ns)  overflow DRC   area (um2)
================================= ========== ========== ========== ======== ===== ===========
lane placed                       +0.715     0          -0.200     0        n/a   1,257,747
lane clock tree                   +0.039     0          +0.046     n/a      n/a   1,348,372
lane routed, extracted            -0.040     -0.176     +0.017     0        0     1,356,566
lane ECO, extracted               +0.118     0          +0.023     n/a      0     1,357,138
lane final, extracted             -0.028     -0.094     +0.041     0        0     1,357,199
top placed                        +0.706     0          -1.102     0        n/a   7,682,037
top clock tree                    +0.355     0          +0.048     n/a      n/a   7,727,192
================================= ========== ========== ========== ======== ===== ===========

WNS is at slow and hold at fast, from the stages' own summaries. The lane's ECO
inserted 16 hold buffers and took up 193 nets (release-2: 247 and 1,826), and
its first touch-up round split two nets (8 loads each) over their limits and
left none. The second round found nothing to repair. The lane's 54 clock gates
had at least 0.299 ns of setup slack (slow) and 0.215 ns of hold slack (fast),
against -0.028 ns and 0.226 ns on 98 gates in release-2
(``runs/gate_enables/``, written by ``make gate-enables``). The lane's mean
clock insertion from its views is 2.737, 1.770 and 1.224 ns at slow, typical
and fast (release-2: 3.133, 2.016, 1.390).

The ECO and final figures disagree because the stages before sign-off read the
SDC ahead of the parasitics (below).

Sign-off of the lane
--------------------

.. code-block:: text

   FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.083424 ns (at least 0), lane_id[0] to u_horizontal.effective[247]$_DFF_PN0_/D; 13 of 11783 endpoints miss, by 0.6068 ns in all
   FAIL  goals        0 of 1 items passed
        fail die_area_um2: 1.8039e+06 (at most 1.7937e+06)
   SIGNOFF FAIL dpc_lane (not signed off): 27 passed; failed: slack, goals; not applicable: frozen, rebuilt, levels, faults, record

Release-2's three lane-side misses passed: parasitics (every loaded net whole),
electrical (19 of 19) and the clock-gate enable. drc, lvs, antenna, routing,
power (54.41 mW), ir, crossings, equiv, gatesim, bench, coverage and mutants
passed as well.

The slack miss has its cause in the flow. Every SDC puts its port delays on the
mean clock arrival that it finds when it is read. The clock tree, route, ECO and
touch-up stages read it before any parasitics, so the arrival was that of a
tree without wire, 0.15 ns early. Input paths then looked better for setup and
worse for hold than at sign-off, and the hold repair put a 0.97 ns delay cell
(``hold13848``) on ``lane_id[0]``. Every stage now reads the SDC after its
parasitics and the parasitics again after it (commit 9047201).

The goal miss came from the floorplan, which derived the lane's outline from
the synthesized cell area. Gating fewer enables added 8,358 um2 of cells, and
the lane grew to 3,139.68 um wide. The outline is now fixed at the frozen
3,121.92 x 574.56 um, and the starting utilization moves instead, to 52.4%
(commit 5687c3e).

The top
-------

The top's route stage stopped after detailed routing:

.. code-block:: text

   [INFO ANT-0002] Found 36 net violations.
   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [INFO DPL-0035]  ANTENNA_78
   ...
   [ERROR DPL-0036] Detailed placement failed.

With antenna areas in the lane abstract, the checker now sees the lane inputs.
Ten of the 36 nets are the tied seam inputs of lanes 0 and 3 (for example
``u_lane3/seam_next_in_data[7]``), which run from tie cells far off to pins on
the die's north and south margins, where the top has no row for a diode. The
antenna repair now tries jumpers first and diodes for what they leave (commit
2a65846). The top's sign-off run, started by ``make signoff`` all the same,
failed on the missing layout in every layout check.

Own checks
----------

============================ =========================================================
check                        result
============================ =========================================================
check-withdrawn-all          passed (39 lane files, 7 top files, the platform)
check-withdrawn-planted      caught
level-report                 FAILED: no top database
level-report-planted         caught
flat-timing                  FAILED: no top netlist
flat-timing-planted          FAILED: no top netlist, so the planted fault was not tried
scan-shift                   FAILED: no top netlist
scan-shift-planted           caught (three planted faults, lane chains)
four-state                   passed, no control output unknown in 6,834 cycles
four-state-planted           caught
============================ =========================================================

``runs/signoff.csv`` holds the figures that this run recorded, 15 of the lane
and 3 of the top.
