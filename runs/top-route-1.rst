First routed top
================

.. image:: img/dpc_top_route.png

The top was taken through its clock tree, routing and GDS on the routed lane's
views (``flow/cts.tcl`` with ``flow/cts_top.tcl``, ``route.tcl``, ``final.tcl``).
It started from an earlier top placement, made while both SRAMs still sat near
mid-column in a 500 um column, not from run place-1, so its floorplan is not the
one that ``make`` builds today. No sign-off run was made on it.

The lanes' clock pins hang on their own net from a buf_16 at clk_core and are
counted at their arrival plus the lane's mean insertion at slow (3.756 ns, from
the routed lane's views), so every tree of the column and the clk_cfg root are
padded up to the lanes' registers (target 5.381 ns). The clk_cfg registers' root
is delayed by 4.724 ns (9 cells), which puts them at 4.711 to 5.374 ns, beside the
clk_core registers that they exchange requests with.

====================== ========== ========== ========= ===== ============
stage                  WNS (ns)   TNS (ns)   hold (ns) DRC   area (um2)
====================== ========== ========== ========= ===== ============
placement              +0.514     0          -0.176    n/a   7,546,354
clock tree             +0.080     0          +0.010    n/a   7,602,303
routed, GR estimate    -0.031     -0.038     +0.047    0     7,610,406
final, extracted       -0.267     -3.226     -0.070    0     7,610,406
====================== ========== ========== ========= ===== ============

Detailed routing ended with no violation and no antenna fault
(``Number of violations = 0``, ``Found 0 net violations``). The worst extracted
path is a recovery check, from the core reset synchronizer's output to the reset
pins of the patch output's prefetch registers (``u_core_reset_sync.stage2`` to
``u_patch_arbiter.u_output.fifo_data[301]``, -0.267 ns), so the reset fanout
wants to be buffered as a tree. The lanes' inside paths are not in these figures: the
top reads the lane through its Liberty views.
