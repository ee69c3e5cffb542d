Spares-1: first spare-cell base and the first metal-only trial
==============================================================

Two runs on the spare-cell plan of the specification (Spare cells), each
built over a copy of run v1.1's build folder, so that synthesis, floorplan and
grid were kept and every stage from placement on was redone.

Run v1.2-base-1: lane at commit bcc295d
---------------------------------------

The lane was built to its views at commit bcc295d on 8 threads, and its
sign-off was run without recording. The top was stopped before its route stage,
because the lane's sign-off had already shown two faults in the spares.

=============================  ==========  ==========  ==================
lane stage (slow setup, fast)  setup (ns)  hold (ns)   v1.1
=============================  ==========  ==========  ==================
place                          +0.320      -0.218      
tree                           +0.010      +0.043      
route, extracted               -0.265      -0.048      -1.306 / -0.028
final, extracted               +0.218      +0.069      +0.258 / +0.064
=============================  ==========  ==========  ==================

Placement's congestion estimate (its own layer adjustments, congestion allowed)
read 74 overflows with the spares, where release 1.1 read none. The route
stage's global route, which the stage stops on, converged after five extra
iterations with no overflow (release 1.1 needed four), with a demand of 332,056
against 328,185. The floorplan check read a starting utilization of 0.524, with
4,627 um2 of spares in it.

Sign-off (``SIGNOFF FAIL dpc_lane``, 26 passed) failed three checks:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 432 s
           fail pins: 768 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_c19_tielo_2/VDD, ...
   FAIL  constrained  17 of 19 items passed, 459 s
           fail endpoints/func: 5 endpoints are unconstrained: pt_even_data[63]$_DFF_PN0_/SCD, ref_word[37]$_DFF_PN0_/SCD, ...
   ERROR ir           0 of 1 items passed, 683 s

The 384 spare gates and ties were made dont_touch before the placement
script's last global_connect, which passes over dont_touch cells, so they had no
supply. The flops and gates, which become dont_touch only after the tree, were
joined. The five scan inputs each follow a spare flop in its chain. With the
bank gate's enable tied to 0, OpenSTA stops the clock at the gate in shift mode
too (``sta`` on the final netlist found no clock at ``spare_c12_sdfrbpq_1_6/CLK``
in either mode), so the spare flops launch nothing that is timed. The tree
script's balancing saw no clock behind those gates either and left the banks'
trees unbalanced. The other checks, equivalence, structure, crossings, DRC,
LVS, gatesim, mutants, coverage and the record among them, passed with the
spares and needed no setting.

Fix (commit 3e5eb3e): the spares are joined to the supplies before they become
dont_touch, and each bank gate's enable is tied high by a tie cell of its bank.

Run eco-dev-1: the top on release 1.1's lane views, and the first ECO trial
--------------------------------------------------------------------------

The top was built at commit 97481a6 on release 1.1's lane views, with the bank
enables still tied low, only as a database for the ECO scripts. Its first try
(at bcc295d) stopped in the post-route ECO on RSZ-3017, because chain 16
starts on a spare flop and ``insert_buffer`` refuses a dont_touch load; the
top's tree script now buffers such scan inputs before the spares become
dont_touch. The top then closed at +0.206 ns setup and +0.070 ns hold. A
partial sign-off (``--only structure,crossings,constrained,equiv,size``) passed
all but ``constrained``, which failed on 7 scan inputs behind spare flops, as in
the lane.

The ECO scripts (``make eco``, run by hand on 4 threads) synthesized the change
to 77 cells (20 nand2, 12 and2, 12 or2, 11 nor2, 8 inv_1, 7 mux2, 7 xnor2) and
took 123 spares in clusters c10 to c16 and the clk_core bank at c13, with 14
delay cells and 12 buffers from the repair rounds and 11 spare diodes. No
instance was added, removed, moved or resized, and the router reported no DRC
and no antenna violation. The router also rewired 39 nets outside the change,
one a clk_cfg clock leaf net.

=====================  ==========  ==========  ==========
figure                 base        after ECO   target
=====================  ==========  ==========  ==========
setup, slow (ns)       +0.206      +0.105      +0.100
hold, fast (ns)        +0.070      -1.207      +0.050
worst pin share        0.938       0.938       0.95
=====================  ==========  ==========  ==========

Hold failed at ``rsp_rdata[23:16]/D`` (-0.52 to -0.99 ns) and at the scan inputs
behind the bank (-1.21 ns), because the bank's clock arrived at 0.48 ns at fast
against 2.0 ns at the register block, the unbalanced tree above. In the rebuilt
base (run v1.2-base) the tree script delays both lane banks' gates by 1.69 and
1.75 ns, as it does every other gate. Shift-mode timing, the final outputs and
the sign-off of the change were not run on this trial.
