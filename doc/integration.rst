.. _integration:

=================
Integration notes
=================

The chip instantiates ``dpc_top`` once. It contains four copies of the hardened
lane partition ``dpc_lane`` (``u_lane0`` to ``u_lane3``, lane 0 at the north),
its own logic in a column along the east edge, and two SRAMs. The chip sees only
the ports of ``dpc_top``, which are listed in :ref:`interface`.

Clocks
======

``clk_core`` runs at 115 MHz (8.695 ns) and ``clk_cfg`` at half that (17.39 ns).
clk_cfg must be the chip's synchronous divide-by-2 of clk_core, with each rising
edge of clk_cfg at the ports coinciding with a rising edge of clk_core. The top
times the crossing between the two as a synchronous path, so a free-running or
phase-shifted clk_cfg is not allowed.

Inside the top, the clk_cfg root is delayed to match the insertion delay of the
clk_core tree at the crossing registers. Any skew between the two clocks at the
ports comes out of the uncertainty that the top's constraints assume, which is
0.26 ns for setup and 0.05 ns for hold.

In scan shift both clock ports run at 25 MHz (40 ns) and scan_mode and scan_en
are 1. The tester must also hold rst_core_n and rst_cfg_n high, because the
flops of the two reset synchronizers are on the top's chains and take their
reset straight from those pins.

Port timing
===========

The top is constrained with the budgets below, with an ``sg13g2_buf_4`` driving
every input and 20 fF on every output.

==============================  ========  =============================
Ports                           Clock     Budget outside the top
==============================  ========  =============================
``px_test0_*``, ``px_test1_*``  clk_core  input delay 3.5 ns
``px_ref0_*``, ``px_ref1_*``    clk_core  input delay 4.3 ns
``diff_*``                      clk_core  output delay 3.9 ns
``patch_*``                     clk_core  input and output delay 4.3 ns
``s_axi_*``                     clk_cfg   input and output delay 7.8 ns
``scan_*`` (func)               clk_core  input and output delay 4.0 ns
``scan_*`` (shift)              both      input and output delay 10 ns
==============================  ========  =============================

Every minimum delay is 0. The lane's own port budgets, which split these paths
between the lane and the top's column, are derived in the specification
(:ref:`spec-lane-budgets`).

Reset sequencing
================

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low, and each is
released inside the top through a two-flop synchronizer on its own clock. Each
must be held for at least one clk_cfg period (17.39 ns) with both clocks
running, so that every synchronizer and handshake is cleared (the derivation is
in :ref:`spec-resets`). The two resets may be asserted and released in any
order and at any time relative to each other. The AXI readies rise at the 4th
clk_cfg edge after the last reset pin is released.

After power-up both resets are asserted together. After a core reset, alone or
with the cfg reset, software must write the configuration again (thresholds,
line period, initial shift, loop gains and CTRL), because the registers and the
lanes' tables return to their reset values. A cfg reset alone keeps the
configuration, and only the AXI transfer in flight, or its response, is lost.

The pixel sources should start the first swath after the core reset has been
released and the configuration has been written. A sof that arrives while the
core is in reset is ignored.

Pin sides
=========

======  ===============================================================
Edge    Top ports
======  ===============================================================
west    ``px_test0_*``, ``px_test1_*``, ``px_ref0_*``, ``px_ref1_*``
east    ``clk_core``, ``rst_core_n``, ``diff_*``, ``patch_*``
north   ``clk_cfg``, ``rst_cfg_n``, ``s_axi_*``
south   ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
======  ===============================================================

The floorplan script places the pins by query on these edges. A pin order file
for the chip has not been written yet.

The lane partition
==================

``dpc_lane`` is hardened once and placed four times as bands stacked north to
south with 30 um channels. Its RTL is instantiated with no parameter override,
and each copy learns its position from ``lane_id``, which the top ties to 0 to
3. Its pixel pins are on the west edge, its interface to the top column and its
clock and reset pins (at mid-height) on the east edge, and its seam ports on
the north and south edges, facing the neighbouring lanes across the channels.

The lane routes signals on Metal2 to Metal5, within its limit of Metal5, and
uses TopMetal1 for its supply pins. The top adds TopMetal2 for power and
connects it to the lanes' TopMetal1 pins. The static IR drop of 3% is split as
1.5% in the lane and 1.5% at the top, and no IR drop has been computed yet.

All four copies are placed at R0, because the north edge of lane k must face
lane k-1 and its south edge lane k+1. The lane outline is 3,104.16 x 570.78 um
and the top's 3,616.80 x 2,410.92 um, as built in run place-1. Both are derived
in the specification's Floorplan section.

Views handed off
================

============================  ========================================================
View                          Contents
============================  ========================================================
GDS                           ``dpc_lane`` and ``dpc_top``
LEF                           abstract of ``dpc_lane``, and of ``dpc_top`` for the chip
Liberty                       timing model of ``dpc_lane`` and of ``dpc_top``, per corner
netlist                       final Verilog netlists of both levels
SPEF                          extracted parasitics of both levels, per corner
SDC                           constraints of both levels for the func and shift modes
pin order                     the pin order of both levels
============================  ========================================================

The flow writes the lane's abstract (``make abstract``) and timing model from
the placed lane, and the top of run place-1 was floorplanned and placed on
these, so its timing at the lane pins is an estimate. Once the lane is routed,
its abstract and timing models are written again from the final database with
extracted parasitics, and the top is built on those. The other views come from
the routed databases.
