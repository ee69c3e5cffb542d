Closure-1: release-2's misses traced on its own databases
=========================================================

Each miss of release-2 (make signoff at bff01ef) was traced on that run's
databases, and each fix was tried on them before the next full run. The scripts
ran on 2 to 4 threads beside each other. Nothing here is a sign-off result.

Split RC network at the top
---------------------------

The top's parasitics check found one net whose RC network leaves a pin
unreached. In release-2's ``6_final_typ.spef`` the net's pin ``*17569:A`` (a
``sg13g2_nor2_1``) hangs on node ``*11944:84``, which no resistor joins to the
driver:

.. code-block:: text

   *RES
   1 *28114:Q *11944:10 44.8752
   ...
   9 *11944:71 *28266:SCD 20
   10 *17569:A *11944:84 20.7832

The extractor's own count shows it as well (111,569 resistors against 111,570
capacitors). The routed wiring is connected, and the router's checker and LVS
pass. We extracted every stage's database again in a fresh session and counted
the nets with an unreached pin (``flow/split_nets.py``):

================================  ===========
database                          split nets
================================  ===========
top ``5_route.odb``               0
top ``5_2_eco.odb``               1
top after rerouting that one net  0
lane ``5_2_eco.odb``              0
================================  ===========

The ECO's detailed route wrote this net with a 5 nm jog (x = 3,308,635 against
3,308,640 dbu), and its Metal2 segments meet partway along another segment
rather than at an end point, which the extractor does not join. Destroying the
net's wire and routing it again incrementally gave no router violations and a
whole network. The ECO also extracted the routed database in its own session
before its edits, which ``signoff help layout`` warns drops the router's patches.
The route stage now extracts right after writing its database, and the ECO
starts from that SPEF. The ECO's "before" slack was unchanged by this (slow
setup -0.916 ns, hold -0.051 ns, as in release-2). A touch-up stage after the
ECO now reroutes any split net and extracts again.

Clock-gate enable in the lane
-----------------------------

The lane's setup miss was on ``inferred_gate_12/GATE``. Its launch register
(``u_timer.period[0]``, behind ``inferred_gate_84``) is clocked at 3.603 ns at
the slow corner and the gate's own clock pin at 2.831 ns, so the gate is 0.77 ns
earlier than the register that drives its enable. The two delay cells
(``hold14433``, ``hold13056``) sit on a net that this path shares with a short
path from ``seam_lines[0]`` to ``u_ref_buffer.tag_pipe[1]``. After extraction that
short path has 0.712 ns of hold slack at the fast corner, so the cells were
needed only on the ECO's pre-route view of the tree.

The setup and hold slack of every clock-gate enable (98 of them,
``make gate-enables`` on release-2's lane) were:

=======================================  ============  ===========  ============  ===========
enable                                   setup slow    hold slow    setup fast    hold fast
=======================================  ============  ===========  ============  ===========
``inferred_gate_12/GATE``                -0.028        1.462        5.180         0.562
``inferred_gate_3/GATE``                 0.478         2.618        2.903         0.999
``inferred_gate_13/GATE``                0.569         1.521        5.482         0.516
``inferred_gate_24/GATE``                2.573         0.573        3.333         0.244
``inferred_gate_15/GATE``                7.141         0.578        7.858         0.248
=======================================  ============  ===========  ============  ===========

The trees drift apart after routing. We took each register's clock arrival at
the slow corner, grouped by the gate or root that heads its tree, and compared
the clock tree stage's placement estimate with the extracted final wiring. The
lane's two long trees (``clk_core_registers``, 700 registers, and
``line_clk_registers``, 1,594) came out 0.37 and 0.28 ns earlier than
estimated, while the gated trees moved by 0.02 to 0.1 ns. The mean latencies
of the trees spread over 0.466 ns on the extracted wiring, against a balancing
target that made them equal on the estimate. We estimated the final database
again with three clock wire models:

==============================================  ===============  ==============  =================
clock wire RC                                   mean error (ns)  error spread    long trees (ns)
==============================================  ===============  ==============  =================
platform's ``set_wire_rc -clock``               +0.094           0.051           +0.282, +0.370
``set_wire_rc -clock -layers {Metal4 Metal5}``  -0.317           0.067           -0.588, -0.537
``set_wire_rc -clock -layers {Metal3 Metal4}``  +0.091           0.029           +0.158, +0.235
==============================================  ===============  ==============  =================

The error is the estimate less the extracted latency, and its spread (standard
deviation over the trees) is what the balancing cannot correct. Every stage now
estimates clock wires with the average of Metal3 and Metal4. Release-3 also gated
only enables of 16 registers or more, which took the lane from 93 inferred gates
to 49 (40,198 cells from synthesis against 39,065). That was undone after run
fix-1 (below), because the enable multiplexers did not fit the frozen outline.

Hold repair held to 0.1 ns of setup slack (``-setup_margin 0.1``) made exactly
the same 247 insertions in the ECO as before, because the ECO judges setup on
the wiring that it then reroutes. The residual setup miss is therefore left to
the touch-up rounds, which judge it on the new extraction.

Slew and capacitance
--------------------

With extracted wiring loaded, the resizer reads wire load models for the nets
that it builds (EST-0027 in every ECO log of release-2), so its 20% margins
never saw wire. Reading placement estimates under the SPEF is refused
(EST-0104). The top's worst nets are broadcasts to the four lanes, whose routes
go round the lanes through the channels where the estimate goes straight over
them. An estimate from the global routes in the ECO stopped on RSZ-0074 (a net
whose global route reached one of its two pins), so that was dropped.

The touch-up stage runs rounds, each in its own session: repair on the extracted
wiring (repair_design, then a buffer in front of the far half of the loads of
any net still over its limit), setup and hold repair if either misses, the
changed and split nets rerouted with the other cells locked, then extraction.
One round on release-2's ECO databases gave:

==================================  ==================  ====================  ============  ===========
database                            split nets          slew or capacitance   setup (ns)    hold (ns)
==================================  ==================  ====================  ============  ===========
lane before                         0                   1 (305.5 fF)          -0.028        +0.043
lane after one round                0                   0                     +0.033        +0.043
top before                          1                   28 pins               +0.019        +0.036
top after one round (repair only)   0                   3 pins                +0.018        +0.036
==================================  ==================  ====================  ============  ===========

The top's round ran before the load split was added, so its three pins
(``lane_diode_759/A`` and ``window_drop_q[2]`` on one net at 2.82 ns, and an SRAM
output at 67 fF against 64) were left for a second round, which was not run
here. The lane's round rerouted 5 nets and the top's 20, with no router
violations left.

Port delays read before the parasitics
--------------------------------------

Release-3's lane failed its setup slack on five paths from ``lane_id`` (worst
-0.083 ns at slow), whose port net carries a 0.97 ns hold delay cell
(``hold13848``). Its ECO had judged the lane at +0.118 ns setup and its final
report at -0.028 ns. Every SDC puts its port delays on the mean clock arrival
(``at_mean_arrival``), which it takes when it is read. The clock tree, route,
ECO and touch-up stages read the SDC before any parasitics, so the arrival was
that of a tree without wire, 0.15 ns earlier than extracted. Input paths then
looked better for setup and worse for hold than at sign-off, and the hold
repair padded the input. Every stage now reads the SDC after its parasitics and
the parasitics again after it, as flat timing already did. The fix was taken
through the lane from the clock tree on (run fix-1, below).

Pin order
---------

The pin order moved from the floorplan script into ``flow/pins/dpc_lane.pins``
and ``flow/pins/dpc_top.pins``. Both levels were floorplanned before and after,
and every placed pin was compared:

.. code-block:: text

   dpc_lane: before 465 pin shapes, after 465; diff of name, direction, status, layer, rectangle: 0 lines; full DEF diff: 0 lines
   dpc_top: before 434 pin shapes, after 434; diff of name, direction, status, layer, rectangle: 0 lines; full DEF diff: 0 lines
   planted: px_ref_* ahead of px_test_*: 38 of 465 lane pins differ

Pin files with a port left out, a layer against its edge and seam partners out
of order each stopped the floorplan with its own message.

Run fix-1: the lane with the fixes of release-3's misses
--------------------------------------------------------

Release-3's lane build folder was copied, and a fresh checkout of main was made
over the copy. ``make -n --debug=why LEVEL=dpc_lane views`` then listed only the
stages whose inputs had changed. With the SDC order changed in the clock tree,
route, ECO, touch-up, final and view scripts (commit 9047201) it listed:

.. code-block:: text

   update target 'build/dpc_lane/4_cts.odb' due to: build/dpc_lane/4_cts.stamp
   update target 'build/dpc_lane/5_route.odb' due to: build/dpc_lane/5_route.stamp
   update target 'build/dpc_lane/5_2_eco.odb' due to: build/dpc_lane/5_2_eco.stamp
   update target 'build/dpc_lane/5_3_touchup.odb' due to: build/dpc_lane/5_3_touchup.stamp
   update target 'build/dpc_lane/6_final.gds' due to: build/dpc_lane/6_final.stamp
   update target 'build/dpc_lane/views.done' due to: build/dpc_lane/views.stamp

Synthesis, floorplan, grid and placement were kept, although every file of the
checkout was newer than the build folder. With the fixed outline (commit
5687c3e) added, the floorplan and everything after it were listed, and
synthesis was kept. That lane started at 52.4% in the frozen outline, and its
global route overflowed (Metal3 1, Metal5 3), so the stage stopped:

.. code-block:: text

   Metal3          275216        156553           56.88%             1 /  0 /  1
   Metal5          275207         69616           25.30%             1 /  0 /  3
   [ERROR GRT-0116] Global routing finished with congestion.

The 1,133 cells of enable multiplexers that the gating threshold of 16 had
brought did not fit, so the threshold went back to 8 (commit de202b4), which
gives the frozen outline at 52.0% again. The lane was then built from
synthesis at de202b4, in 76 minutes on 10 threads beside other runs.

=================================  ==========  ==========  =======================
stage (slow setup, fast hold)      setup (ns)  hold (ns)   note
=================================  ==========  ==========  =======================
route, extracted                   -1.364      -0.021
ECO, extracted                     +0.076      +0.039      both modes' paths
touch-up round 1                   n/a         +0.039      3 nets split
final, extracted, func             -0.041      +0.039      one endpoint
=================================  ==========  ==========  =======================

Its 98 clock-gate enables had at least +0.407 ns of setup slack at slow and
+0.174 ns of hold slack at fast (``runs/gate_enables/fix-1_*.tsv``), against
-0.028 ns and +0.226 ns in release-2.

The lane's sign-off on that layout (``signoff run``, not recording) agreed with
the final report to the picosecond:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.041116 ns (at least 0), u_patch_cutter.g_check[0].g_candidate[0].u_ref.item[4]$_DFFE_PN0P_/Q to u_patch_cutter.pr_even_offset[1]$_DFF_PN0_/D; 1 of 11827 endpoints miss, by 0.04112 ns in all

The run read ``SIGNOFF FAIL dpc_lane (not signed off): 28 passed; failed:
slack, record``. record failed only because the run, made without
``--record``, compared its 39,061 synthesized cells with release-3's 40,194 in
``runs/signoff.csv``. goals (1,793,700 um2) and drc passed. The port paths no
longer miss, and parasitics, electrical,
equiv, lvs, routing, antenna, power and ir passed. The touch-up did not repair
the last path. Its first round left setup at -1.239 ns and its second round
resized 8 cells, counted no changed wire and so ended the rounds at -0.041 ns.
We first took the -1.239 ns path for one that exists only in shift mode. It is
a functional path, and closure-2 gives its cause and the fix.

Run fix-2: the top's route stage on release-3's lane
----------------------------------------------------

The top's route stage was run again on release-3's own databases and lane
views, with the antenna changes only. Jumpers first (80 jumpers on 62 nets) and
then diodes (73) left no violation on the global routes. After detailed routing
the checker found 35 nets. The diode repair stopped again on four diodes for the
tied seam inputs of lane 0 (``net6072``, ``net6059``, ``net6050``, ``net6049``)
that no row can take. Dropping those diodes (``flow/antenna_repair.tcl``, commit
3c5d352) let the stage finish, with no router violation, setup +0.016 ns and
hold -0.073 ns on its extraction, but the repair had stopped before it inserted
any diode, so all 35 nets were still over their ratio after its three rounds.
The top's antenna repair after detailed routing is therefore still open. The
likely fix at the cause is rows in the die's margin beside lanes 0 and 3, or
ties for those inputs inside the lane.

Not checked here
----------------

The top's touch-up was not run to its end with the load split, and the top was
not taken past its route stage with any of these fixes.
