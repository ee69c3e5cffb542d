Eco-1: the queue high-water mark on the spares of v1.2-base
===========================================================

The first metal-only attempt at the change: ``make eco`` at commit faecb3d on
run v1.2-base's build (8 threads), then ``signoff run
signoff/dpc_top_eco.toml`` without recording and ``make eco-checks`` at
commit 05b810c (which only changed the four-state run's file list).

The change's reason: run high-water-bench-1
-------------------------------------------

``make eco-bench-base-rtl`` applies ``eco/high_water.patch`` to a copy, puts
the base RTL back and runs the bench. It fails as it must:

.. code-block:: text

   fail run/test=patch: BENCH FAIL patch STATUS with patch_ready low: STATUS 0x00000f08: high-water mark below the queued count
   fail run/test=high_water: BENCH FAIL high-water clear against a one-record peak (read answered -3 cycles from the first beat): STATUS 0x00000001: high-water mark 0, expected 1
   eco-bench-base-rtl: the patched bench fails on the base RTL as it should

``make eco-bench`` on the patched copy passed (``bench 15 of 15``, 920.07
Mpixel/s, 65 beats). On a scratch copy with the same patch, the tool's mutant
draw gave 96.7% (29 of 30) and 85% in control, and coverage 100% of lines and
99.29% of branches, as on the base. None of the drawn mutants fell in the new
logic, so 14 mutants of it were made by hand. 13 were caught, and one survives:
the mark's flop without its reset, which no port shows, because the gate is
open during reset and loads the queue count, which is 0 then.

The layout change
-----------------

The change synthesized alone to 77 cells (20 nand2, 12 and2, 12 or2, 11 nor2,
8 inv_1, 7 mux2, 7 xnor2) and took 101 spares in clusters c09 to c16 and the
clk_core bank at c13 (``reports/eco_high_water_spares.txt``): the 77 gates,
the bank's gate and 8 flops, 8 buffers and 7 diodes. 123 nets were routed again
and 14 tie nets lost all their loads. Six nets broke the antenna rule after the
first detailed route, and jumpers and seven spare diodes cleared them. The
router reported no DRC. The router also rewired 34 nets that the change did not
touch.

The sign-off's frozen check passed every item against the base's routed top:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 155 s

Its figures: ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 192 (the sign-off's count, which takes
in the tie nets that lost loads and the nets that the router moved). Equivalence
with the patched RTL's synthesis and the rtl check passed with no setting, the
spare flops standing in for ``u_regs.queue_high_water``, and so did structure,
crossings, LVS, DRC, antennas, the grid, IR drop, the electrical checks, the
bench on RTL and netlist, coverage and mutants (96.7%, and 85% in control, drawn
on the patched copy).

The verdict was ``SIGNOFF FAIL dpc_top_eco`` with 28 passed and three checks
failed: ``slack`` (below), ``clocks`` (the base's typical-corner clock-pin slew,
runs/v1.2-base.rst) and ``record``, which has no row for ``dpc_top_eco`` until a
run records one.

Setup failed on a path of the base:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 201 s
           fail setup/func/slow_1p08V_125C: -0.09786 ns (at least 0), u_regs.hold_write$_DFF_PN0_/Q to u_regs.counter[286]$_DFF_PN0_/D; 1 of 5966 endpoints miss

``u_regs.hold_write`` now also drives spare gates up to 300 um away. Its flop
drives 0.128 pF with a 0.66 ns edge, and the counter path behind it, at +0.126 ns
in the base, lost 0.22 ns. The repair rounds work on the change's own paths
(+0.019 ns setup and +0.165 ns hold after the first route), so they left it.
The fix is a spare buffer at the base driver for every base net that the change
taps, so the base's loads see the wire they had. That is the second attempt.

============================================  ==========  ==========  ==========
figure                                        base        eco-1       target
============================================  ==========  ==========  ==========
top setup slow (flow's final report, ns)      +0.126      -0.098      +0.100
top hold fast (ns)                            +0.061      +0.060      +0.050
change's own paths, setup, hold (ns)          n/a         +0.019,     +0.100,
                                                          +0.165      +0.050
cells added, removed, resized, moved          n/a         0 (frozen)  0
worst pin share, flow's extraction            0.916       0.923       0.95
============================================  ==========  ==========  ==========

Own checks on the changed top with its lanes
--------------------------------------------

``make eco-checks`` stops at its first failing check, so after flat timing the
rest were run one by one on the same folder of links (``-k``):

=========================================  ==============================================
check                                      eco-1
=========================================  ==============================================
flat timing, func and shift                FAIL: setup at slow -0.098 ns (the base path
                                           above), hold at slow -0.009 ns
flat timing, planted faults                each fails as it should
level report and its planted fault         pass, and the planted SPEF fails
scan shift                                 pass, 20 chains through the top and 4 in the
                                           lane, the spare flops of the change included
four-state run of the patched copy         pass, 6,834 cycles, and both planted faults fail
=========================================  ==============================================

The scan-shift check first stopped on a missing chain report in the changed
top's folder. A metal-only change keeps the chains, so the ECO stage now copies
the base's report (commit d9ca40d), and the check was run again with the
report copied by hand.
