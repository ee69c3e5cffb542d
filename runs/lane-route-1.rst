First routed lane and its first whole sign-off run
==================================================

The lane was taken through the clock tree, routing, GDS and its hand-off views
(``flow/cts.tcl``, ``route.tcl``, ``final.tcl``, ``views.tcl``, 8 threads) and
then through every sign-off check in both modes at all three corners
(``signoff run`` with [files] on that build). It started from an earlier
placement of the same RTL (placed WNS +0.050 ns), not from the placement of
run place-1, and its routed database had 355 clock nets renamed once by hand
after the clock-tree script gave delay cells the names of their output nets,
which made the extracted parasitics unreadable (``STA-1652 pin
inferred_gate_16_delay_6:18 not found``). The script now names those nets
``*_delayed_N`` and ``*_branch_N``, so a rebuild needs no such step, but this
run is not what ``make`` rebuilds today.

.. image:: img/dpc_lane_route.png

Clock tree
----------

The stock tree builder gave 2.8 ns of skew (latency 1.67 to 4.49 ns at slow).
The lane has 98 clock gates three levels deep (clk_core, the line gate, the
inferred gates), each gate was a sink of a full-span tree, and its own net got
another full span. Holding each gate where placement put its logic, building
each gated net's tree on its own and delaying every tree at its root to the
latest tree's mean brought the registers to 3.82 to 4.61 ns, with the 1,583-sink
line clock tree alone spanning 3.93 to 4.61 ns.

Routing
-------

With the layer adjustments of 0.65 / 0.5 / 0.15 the global router was still in
its extra iterations after 20 minutes, with overflow over and between the
reference strips. Trials on the clock-tree database settled on 0.35 / 0.25 /
0.15 without the tree's non-default rules:

======= ======= ======== ===========================================
Metal2  Metal3  overflow note
======= ======= ======== ===========================================
0.65    0.50    4,494    over and between the reference strips
0.45    0.35    240      all horizontal, Metal3 and Metal5
0.35    0.25    0        40 s, Metal2 50%, Metal3 56% used
======= ======= ======== ===========================================

Detailed routing ended with no violation after its first pass (14 minutes);
antenna repair added 62 diodes on 27 nets and then found none.

========================== ========== ========== ============== ======== ===== ===========
stage                      WNS (ns)   TNS (ns)   hold fast (ns) overflow DRC   area (um2)
========================== ========== ========== ============== ======== ===== ===========
placement (starting point) +0.050     0          -0.265 (ideal) 0        n/a   1,240,055
clock tree                 -0.285     -3.65      +0.045         n/a      n/a   1,354,547
routed, GR estimate        -1.073     -40.2      +0.049         0        0     1,360,641
final, extracted           -0.892     -36.4      -0.180         0        0     1,360,641
========================== ========== ========== ============== ======== ===== ===========

Sign-off
--------

23 checks passed: lock, design, bench, coverage, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing (0 markers), antenna,
power (54.05 mW), ir (worst 0.12% on VDD, fed at the TopMetal1 pins), drc (main
and extra rules, 1,453 s), lvs, corners, parasitics, constrained and exceptions.
These failed and stand in ``signoff/pending``:

* slack: setup -0.892 ns at slow in both modes, from the reference read register
  into the seam multiplier (``pr_even_data[12]`` to ``u_seam.product_first[14]``),
  the cutter's window check and the ``pd_data`` multiplexer; hold -0.587 /
  -0.325 / -0.180 ns at slow / typ / fast, since no hold repair was run after
  routing.
* clocks: port-register skew 0.707 ns against 0.5, inside the line clock tree,
  and a clock-pin slew of 264 ps at typ on 10 pins against 150.
* electrical: A_DIN slew 0.692 ns against the SRAM's 0.595 ns on four pins, two
  read-register nets over their capacitance, four scan ports without a buffer.
* sdc: the lane's port budgets were not yet in its configuration (added since).
* mutants: 25 of 30 over the lane's own modules, where at least 26 are needed.
* record: no row in runs/signoff.csv yet.

The IR figure rests on ideal supplies at the lane's own TopMetal1 pins, so it
leaves out the top's share. DRC did not include the density rules.
