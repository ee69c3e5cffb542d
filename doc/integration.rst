.. _integration:

=================
Integration notes
=================

The chip instantiates ``dpc_top`` once. It contains four copies of the hardened
lane ``dpc_lane`` (``u_lane0`` to ``u_lane3``, lane 0 at the north), its own
logic in a column along the east edge, and two SRAMs. The chip sees only the
ports of ``dpc_top``, which are listed in :ref:`interface`. These notes give
what a chip flow needs to place, clock, power and time the block. Each figure
names its run: v1.1 is release 1.1, the signed-off layout of both levels
(``make signoff`` from an empty build folder at commit 946279f, whose lane is
the same as candidate-1's), candidate-1 is the first ``make signoff`` of the
flow that holds the closure margins (commit e4af018), release-4 is the layout
of release 1.0 (release-5 rebuilt it unchanged from an empty build folder), and
figures of release-2 (``make signoff`` at bff01ef) are kept where no later run
was measured the same way.

Placing the lanes
=================

The lane is 3,121.92 x 574.56 um and the top 3,639.36 x 2,426.04 um. Both
outlines are derived in the specification's Floorplan section. The four lanes
are placed at R0 at x = 18.9 um, lane k at y = 18.9 + (3 - k) x 604.56 um, so
lane 0 is the northmost band and the bands are 30 um apart. All four copies
keep R0, because the seam pins on the north edge of lane k must face the south
edge of lane k-1.

Each lane has a keep-out of 3 um on its west and east sides and 15 um on its
north and south sides. The 30 um channels therefore hold no rows and no grid,
only the seam wires, which cross them straight because each ``seam_next_out``
bit lies exactly under its ``seam_prev_in`` partner. The 3 um keeps the NWell of
the top's cells far enough from the lane's NWell for rule NW.b1 (1.8 um). The top's rows
span only the lanes' height, and its column of 479.64 um east of the lanes
holds the estimator, arbiter, registers and AXI target, with the staging SRAM
at its south end and the descriptor queue at its north end, both at R270 with
their pins facing west.

Pins
====

======  ===============================================================
Edge    Top ports
======  ===============================================================
west    ``px_test0_*``, ``px_test1_*``, ``px_ref0_*``, ``px_ref1_*``
east    ``clk_core``, ``rst_core_n``, ``diff_*``, ``patch_*``
north   ``clk_cfg``, ``rst_cfg_n``, ``s_axi_*``
south   ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
======  ===============================================================

The lane has its pixel pins on the west edge, its interface to the column with
``clk_core`` and ``rst_core_n`` at mid-height on the east edge, and its seam
pins on the north and south edges, as listed in the specification's Pins
section. The order of the pins along each edge, with their layer, span and
pitch, is given in the pin order files of both levels, and the floorplan
places the pins from them. East and west pins are on Metal3, north and south
pins on Metal2.

Clocks
======

``clk_core`` runs at 115 MHz (8.695 ns) and ``clk_cfg`` at half that (17.39 ns).
clk_cfg must be the chip's synchronous divide-by-2 of clk_core, with each rising
edge of clk_cfg at the ports on a rising edge of clk_core. It enters the top at
its own port on the north edge, and the AXI ports are timed on it there. The
top times the crossing between the two clocks as a synchronous path, so a
free-running or phase-shifted clk_cfg is not allowed. Skew between the two
clocks at the ports comes out of the 0.26 ns setup and 0.05 ns hold
uncertainty of the top's constraints. The lanes run on clk_core alone.

The lane's own tree, from its ``clk_core`` pin to its registers, is part of its
views. Its insertion delay in the views of v1.1 (and of candidate-1, whose lane
is the same), routed and extracted, without derate or uncertainty and on an
ideal edge at the pin, is:

================  =========  =========  ==========
Corner            min (ns)   max (ns)   mean (ns)
================  =========  =========  ==========
slow_1p08V_125C   2.781      3.336      3.042
typ_1p20V_25C     1.802      2.164      1.960
fast_1p32V_m40C   1.257      1.498      1.351
================  =========  =========  ==========

The insertion is set by the number of stages, not by wire or buffer size (run
closure-4, on release-5's lane). Every tree buffer is an ``sg13g2_buf_16``,
the library's largest, at 0.11 to 0.14 ns a stage, and wire adds 0.3 to
0.4 ns. The 1,594 registers behind the line gate pass 19 cells in series,
because the gated trees are built one behind the other, each from its gate,
and the balancing then pads every other tree up to that one with delay cells.
Estimated from the measured stage delays, a buf_16 trunk along the strip
channel with the gates at its taps would bring the mean to about 1.8 ns and
a single gating level to about 2.55 ns, while larger tree buffers would change
nothing. None of these is built yet.

The first tree buffer sits 942 um from the lane's clock pin, so the edge that
the top delivers at the pin matters: on the top's edge (0.17 to 0.30 ns at
slow on the four pins in candidate-1) the lane's insertion at slow is up to
0.118 ns longer than on the ideal edge of the views above. The top's tree
therefore drives each lane clock pin from a buf_16 beside it, and a chip flow
that reuses the views should do the same. In v1.1 the four pins' edges are
0.090 to 0.097 ns at slow and 0.036 to 0.043 ns at fast, and the lanes' mean
insertion in flat timing, counted from the top's clock port, is 4.486 to
4.584 ns at slow (candidate-1: 4.449 to 4.600 ns).

The top's clock tree script gives the four lane clock pins a net of their own
(``clk_core_lanes``), driven by a root buffer next to the clk_core port, so
their trunk is built apart from the column's registers. It then balances every
tree of the top at the slow corner to the latest tree's mean, counting each
lane pin as its arrival plus the lane's mean insertion delay at the slow corner
(3.133 ns in release-2). In release-2 the lane trunk set the target of
4.773 ns, so the lanes got no delay and the column's trees were delayed up to
it. In release-4 the target was 4.588 ns. In release-2 the clk_cfg
root was delayed by 4.137 ns (8 cells), which brings clk_cfg to the clk_core
insertion at the crossing registers. The balancing is done at the slow corner
only. At the other corners the sign-off's port-register skew is the check
(release-4: lane 0.288, 0.201 and 0.144 ns at slow, typical and fast, top
0.277, 0.173 and 0.115 ns, against 0.5 ns).

In scan shift both clock ports run at 25 MHz (40 ns) and scan_mode and scan_en
are 1.

Port budgets
============

The top is constrained with the budgets below, with an ``sg13g2_buf_4`` driving
every input and 20 fF on every output. Every delay is taken from the mean clock
arrival at the level's port registers, and every minimum delay is 0.

==============================  ========  =============================
Top ports                       Clock     Budget outside the top
==============================  ========  =============================
``px_test0_*``, ``px_test1_*``  clk_core  input delay 3.5 ns
``px_ref0_*``, ``px_ref1_*``    clk_core  input delay 4.3 ns
``diff_*``                      clk_core  output delay 3.9 ns
``patch_*``                     clk_core  input and output delay 4.3 ns
``s_axi_*``                     clk_cfg   input and output delay 7.8 ns
``scan_*`` (func)               clk_core  input and output delay 4.0 ns
every port (shift)              both      input and output delay 10 ns
==============================  ========  =============================

The lane is hardened alone, so each of its ports gets a share of the clk_core
period outside the lane. The pixel inputs take the top's budget plus 0.5 ns
for the top's port buffer and the hop to the lane, and the column's ports give
the top enough time to reach its own registers. The shares are derived in the
specification's Lane interface budgets section and stand in the lane's
constraints:

=====================================================  ======  ==========
Lane ports                                             Dir     Outside
=====================================================  ======  ==========
``px_test_*``                                          in      4.0 ns
``px_ref_*``                                           in      4.8 ns
``lane_id``, ``shift_*``, ``slot_gnt``, ``slot_nak``,  in      4.0 ns
``slot_id``, ``pd_ready``, ``cfg_valid``,
``cfg_data``, ``scan_in``
``diff_*``, ``stat_*``, ``slot_req``, ``pd_*``,        out     4.5 ns
``evt_*``
``cfg_addr``, ``cfg_rdata``                            in/out  2.5 ns each, two cycles from
                                                               ``cfg_addr`` to ``cfg_rdata``
``rst_core_n``                                         in      3.0 ns
``seam_*_in``, ``seam_*_out``                          in/out  4.5 ns
every port (shift)                                     in/out  12.0 ns
=====================================================  ======  ==========

Note that every SDC of both levels sources the sign-off installation's
``sdc.tcl`` for ``at_mean_arrival``, which places the port delays on the mean
clock arrival. A chip flow that reads these constraints must provide that
procedure or put its own clock edge in its place. The top's SDC files call it
through ``port_edge``, which takes a register named in ``::port_reference``
instead when that is set. Flat timing of the top with its lanes sets it to the
register that the top's own timing on the lane views chooses, because the mean
over all registers, the lanes' included, lies later (0.117 ns at the fast
corner in release-4) and would move the top's budgets. A chip that times the
top flat should count the top's ports from that register as well.

Power
=====

The lane's grid has Metal1 rails, Metal4 straps over the cells (pairs 2.2 um
wide at a 75.6 um pitch), Metal5 straps 2.0 um wide every 30.24 um for each net
across the whole lane and its SRAMs, and TopMetal1 straps in VDD and VSS pairs,
4.0 um wide and 2.0 um apart at a 75.6 um pitch over the full height. The
TopMetal1 straps are the lane's supply pins (42 VDD and 43 VSS shapes in
release-4).

The top adds TopMetal2 straps 6.0 um wide at a 60 um pitch across the die,
which are its supply pins. Over each lane they connect only to the lane's
TopMetal1 pins, and the lanes' grid halo (2 um west and east, 15 um north and
south) keeps any grid out of the channels. Over the rotated SRAMs the column
uses TopMetal1 straps 2.0 um wide at a 20 um pitch with stacked vias down to
the SRAMs' Metal4 pins.

The static drop may reach 3% of the supply on each rail, shared as 1.5% in the
lane and 1.5% at the top, because the two drops add. The lane is analysed with
an ideal supply on every one of its TopMetal1 pin shapes, which is where the
top's grid reaches it. The top is fed at 130 points a net that stand for the
chip's flip-chip bumps, a 180 um array with VDD and VSS alternating, each on a
TopMetal2 strap of its own net. The points are listed in the top's sign-off
configuration and derived in the specification's Power grid section. The chip
grid must feed the block at least that densely.

=======  ======  =====================  ================  =========
Level    Net     Worst static drop      Limit             Run
=======  ======  =====================  ================  =========
lane     VDD     1.39 mV (0.116%)       1.5%              v1.1
lane     VSS     1.11 mV (0.092%)       1.5%              v1.1
top      VDD     1.35 mV (0.112%)       1.5%              v1.1
top      VSS     0.866 mV (0.072%)      1.5%              v1.1
=======  ======  =====================  ================  =========

The top's figures are estimates, because the top's analysis draws each lane's
current through its TopMetal1 pins as a whole, from the lane's abstract and not
from its cells. The sign-off of v1.1 reports 226.55 mW for the top with its
lanes and 53.89 mW for one lane.

Resets
======

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low. The cfg reset
is released inside the top through a two-flop synchronizer on each clock. The
core reset passes a synchronizer and a second pair of flops (the core gate) on
clk_cfg, and reaches the clk_core side at the 2nd clk_cfg edge after the pin
falls (the 3rd if it falls in the gate's setup window), the edge at which the
AXI readies drop. With both clocks running, ``rst_core_n`` must be held for at
least three clk_cfg periods (52.17 ns), so that the readies are low before it
is released, and ``rst_cfg_n`` for at least one (17.39 ns). The two may be
asserted and released in any order, as derived in the specification's Resets
section. The AXI readies rise at the 6th clk_cfg edge after ``rst_core_n`` is
released and at the 4th after ``rst_cfg_n`` alone. After a core reset software
must write the configuration again, and a cfg reset alone keeps it.

A lane's ``rst_core_n`` pin takes its own release copy of the top's
synchronized core reset, so the lane's reset is already synchronous to
clk_core, with 3.0 ns of the period outside the lane. The lane ORs scan_mode
into it, so shifting never resets a chain. The flops of the top's
synchronizers take their reset straight from the reset pins and sit on the
top's chains, so the tester must hold both reset pins high while shifting.
The core gate and the request registers take their reset from the gate ORed
with scan_mode, so shifting the gate's flops clears nothing.

Scan chains
===========

The top has 20 chains. Chains 0 to 15 run through the lanes (chain 4k + c is
lane k's chain c), chain 16 is the clk_cfg domain and chains 17 to 19 are the
top's clk_core flops. Every chain enters at its ``scan_in`` bit and leaves at
the same bit of ``scan_out`` through an AND gate with scan_en, so ``scan_out``
is 0 outside shift.

=============  ==========  ========  ====================================
Chains         Level       Clock     Flops (run release-4)
=============  ==========  ========  ====================================
4k to 4k+3     dpc_lane k  clk_core  1,429, 1,429, 1,429, 1,427
16             dpc_top     clk_cfg   144
17, 18, 19     dpc_top     clk_core  821, 821, 819
=============  ==========  ========  ====================================

The chains are stitched by location after global placement. Each clock's flops
are cut into slices by x, one a chain, and each slice is run as a serpentine in
40 um bands. A chain never ends on the first stage of a synchronizer. The first
and last flop of each chain stand in each level's ``reports/scan_chains.txt``,
and the full order is in the final netlists. The scan shift check ran a
pseudo-random pattern through all 4 lane chains and all 20 top chains at gate
level, 1,685 shift cycles, and passed in release-4.

Antennas at block pins and SRAM inputs
======================================

A level's antenna check (``check_antennas``, in the flow and in the sign-off)
sees the wiring of that level and, of a macro, only the areas that its LEF
gives on each pin. It does not see the metal and gates inside an SRAM or a
lane, nor the wire that the level above draws to an input pin, and the kit's
GDS deck (``antenna.drc``) counts a diode as protecting a gate once the two are
joined on any layer, where a gate is exposed on every layer below the one that
joins them. The layout therefore carries diodes at the places that those
checks cannot judge:

- Every gate that an input pin of a level drives has an ``sg13g2_antennanp``
  beside it (``flow/input_diodes.tcl``), at the lane and at the top. The diode
  is placed before global routing, again after the route stage's repairs, and
  in each ECO and touch-up round for any cell that their repairs put on an
  input's net. Standing beside its gate, it is joined to it on the lowest
  metals, so the gate is protected on the layers above whatever wire reaches
  the pin from outside; in runs v1.3 and v1.4 the stricter check below finds
  none of these gates over the limit.
- Every SRAM input has a diode near it, or the tie cell that drives it: the
  constant pins (BIST, bit mask, delay) each have a tie cell of their own, placed
  near the pin, and the tie's output diffusion protects the pin as a diode
  does. The SRAM LEFs give up to 70 of the limit of 200 inside the macro behind
  an input pin (``ANTENNAMAXAREACAR``), which the repair does not add to the
  route's metal. At the top, where each SRAM keeps a 30 um escape channel clear
  in front of its pins and the cells behind it crowd, the diode stands inside
  the channel, in its pin's row next to the pin, FIRM, and the channel's
  blockage is cut to leave open exactly those sites (``flow/top_stage.tcl``).
  In the lane the diode goes to the nearest free site behind the SRAM's 10 um
  halo, which can be far where cells crowd (open item in the README).
- The lane has a diode beside each of its 54 seam inputs (``seam_prev_in_*``
  and ``seam_next_in_*``, ``flow/seam_diodes.tcl``), since the outer lanes'
  seam inputs are tied on the die's margin, where the top has no rows.
- At the top, ``flow/lane_antennas.tcl`` puts a diode next to every lane input
  that a top cell drives and next to every top gate that a lane output drives,
  within 50 um of the pin.

A stage adds a diode for a pin that has none on its net within 60 um. The
final stage of each level fails when a gate of an input or an SRAM input has no
diode or tie on its net within 100 um (report ``6_final_input_diodes.txt``),
since the legalizer can move a lane diode beyond 60 um where cells crowd at
the SRAM pins.

The lane abstract carries the gate and diffusion areas of every signal pin
(ANTENNAGATEAREA and ANTENNADIFFAREA, on the pin's layer), added by
``flow/lane_lef_antenna.tcl`` after the views are written. An input gets the
sum of the gate areas on its net inside the lane and the diffusion of the
diodes there, and an output the diffusion of its driver. The top's build and
its antenna repair read that abstract, and so does the chip's own antenna
check.

The final GDS of each level is checked by ``make antenna-strict-lane`` and
``make antenna-strict-top`` (``flow/antenna_strict.sh``), which run a copy of
the kit's antenna deck, written at run time, in which a diode or driver
protects a gate only from the first metal that joins them. The top's GDS holds
the lanes and SRAMs, so that run judges every gate of the die with the metal
inside the macros. The results of the release run are in the README.

Lane model against flat timing
==============================

The top is signed off on the lane's views (abstract and Liberty). Flat timing
reads the top with the four lanes' own final netlists and parasitics instead.
For each path that crosses a lane pin, the flat slack less the slack of the
top's own sign-off on the lane model gives the error of the model.

``make model-compare`` times every lane pin both ways in the func mode, with
the same constraints and the standard-cell Liberty that sign-off reads, and
takes for each pin the worst slack of the paths through it. The flat sessions
count the top's port budgets from the register that the sessions on the model
choose, as flat timing does. The lanes' clock pins are left out. On
the 1,664 pins, flat less model:

======  =====  ================================  =========================================  ===========
Corner  Check  Flat worse by up to (ns)          Flat better by up to (ns)                  Run
======  =====  ================================  =========================================  ===========
slow    setup  0.575 (``u_lane1/shift_x[1]``)    0.253 (``u_lane2/pd_slot[2]``)             release-5
fast    hold   0.268 (``u_lane0/cfg_rdata[1]``)  0.135 (``u_lane2/shift_valid``)            release-5
slow    setup  0.188 (``u_lane1/rst_core_n``)    0.273 (``u_lane1/pd_slot[2]``)             candidate-1
fast    setup  0.097 (``u_lane3/pd_valid``)      0.141 (``u_lane3/slot_id[1]``)             candidate-1
slow    hold   0.911 (``u_lane0/cfg_rdata[1]``)  0.212 (``u_lane2/slot_id[0]``)             candidate-1
fast    hold   0.276 (``u_lane0/cfg_rdata[1]``)  0.098 (``u_lane0/pd_valid``)               candidate-1
slow    setup  0.015 (``u_lane3/pd_valid``)      0.516 (``u_lane0/slot_id[1]``)             v1.1
fast    setup  0.036 (``u_lane3/pd_valid``)      0.261 (``u_lane3/seam_prev_in_data[21]``)  v1.1
slow    hold   1.077 (``u_lane0/cfg_rdata[1]``)  0.625 (``u_lane2/slot_nak``)               v1.1
fast    hold   0.346 (``u_lane0/cfg_rdata[1]``)  0.269 (``u_lane2/slot_nak``)               v1.1
======  =====  ================================  =========================================  ===========

The lane's Liberty view gives each input's setup and hold constraint as one
number, made on one input edge and without derates. Inside the lane an input
can pass through a hold delay cell, whose delay grows with the edge that the
top delivers: in release-5 the top's ``sg13g2_buf_1`` drove 0.292 pF at
``u_lane1/shift_x[1]`` and delivered 1.84 ns of slew, and the lane's
``sg13g2_dlygate4sd3_1`` behind the pin then took 1.146 ns, about twice its
delay on a sharp edge. The views are therefore made on the lane input edge of
the specification (Lane input edges): 0.5 ns on every data input for setup and
an ideal edge for hold. Each data input of the views carries
``max_transition : 0.5``, so the top's timing and its electrical check hold
every lane input to that edge. An integrator who reuses the views must keep
the same bound, or time the top flat. In release-5, 175 of the 644 lane inputs
other than clocks were over 0.5 ns at slow, and the library's 2.507 ns was the
only bound. In v1.1 none is: the worst is ``u_lane1/cfg_data[12]`` at
0.453 ns (sign-off's electrical check at slow).

The hold error at the read-back outputs (``cfg_rdata``) is traced (run
closure-4). The read-back runs from registers inside the lane through the
table multiplexer to ``cfg_rdata`` without a register, and the view's arc from
``clk_core`` to ``cfg_rdata`` holds the latest delay of that cone, while the
top times hold on it. At fast the arc gives 2.250 ns and the earliest launch
inside the lane 1.913 ns, which, after the 5% early derate, accounts for
0.314 ns of model optimism, less 0.046 ns that the model loses on the clock
edge and output driver. ``write_timing_model`` has no early arcs, so hold at
these outputs is judged by flat timing, which passes (0.940 ns at fast in
release-5).

Two further errors remained in candidate-1, where 445 pins read more than
0.1 ns worse flat at slow. The view was made on an ideal clock edge, so its
clock-to-output arcs left out the 0.118 ns that the top's edge then added to
the lane's insertion at slow; flat setup from lane outputs to top registers
(+0.092 ns at ``u_lane3/pd_slot[2]``) was that much worse than the top's own
timing. Views made on the slowest of the four pins' edges instead fixed that
path (flat setup +0.258 ns) but broke flat hold at lane 1's outputs (-0.059 ns
at slow), whose edge is sharper, because the output arcs carry only the late
delay (run clock-edge-1). So the views keep the ideal clock edge, and the top
gives all four lanes the same sharp edge from a buf_16 beside each pin (Clocks,
above). And ``write_timing_model`` leaves the lane's 5% derates out of the
input constraints (the same view came out with and without
``set_timing_derate``), while flat timing applies them to the lane's data path
and capture clock, which cost inputs up to 0.47 ns at slow. The views
therefore shift each input's setup and hold values by what the lane's derates
take from its worst path.

With both, in v1.1, no pin reads more than 0.1 ns worse flat at slow setup
(0.015 ns at most). At fast hold, twelve pins read more than 0.05 ns worse
flat: lane 0's eight read-back outputs above (0.222 to 0.346 ns), and four
outputs by 0.050 to 0.055 ns, ``evt_deadline_drop`` of lanes 1, 2 and 0 and
``u_lane2/diff_data[16]``. The ``u_lane1/evt_deadline_drop`` case was traced
(runs/v1.1.rst): the clock agrees within 0.016 ns, and the difference is the
output stage. The view's arc is a table of delay against a load lumped at the
pin, which the top's net fills with 0.085 pF, while flat timing sees the
lane's ``sg13g2_buf_1`` output driver drive 0.079 pF of wire inside the lane
and the top's wire as one RC network, whose effective load at the buffer is
0.065 pF. So on a weak output driver with long wire on both sides of the pin
the model's early arrival is late, which is optimistic for hold. That is the
cause as read from the path reports; it was not tested by changing the
drivers. Flat timing judges these pins and passes (hold +0.30 ns and more
there), and no path that crosses a lane pin fails in v1.1 either way.

Standard-cell Liberty revision
==============================

The flow and sign-off time the standard cells with the platform's Liberty,
revision 0.1.3. The kit also ships revision 0.1.4, whose delay tables are the
same for all but ten cells (0.7% at most) and whose input capacitances are
ranges reaching on average 11.6% above nominal at slow. ``make
liberty-revision`` times both final netlists on each, func mode:

========  ========  ==========  ==========  ===========
Level     Revision  Setup WNS   Hold WNS    Run
========  ========  ==========  ==========  ===========
dpc_lane  0.1.3     +0.258 ns   +0.064 ns   v1.1
dpc_lane  0.1.4     +0.029 ns   +0.025 ns   v1.1
dpc_top   0.1.3     +0.140 ns   +0.066 ns   v1.1
dpc_top   0.1.4     -0.053 ns   +0.036 ns   v1.1
dpc_lane  0.1.3     +0.258 ns   +0.064 ns   candidate-1
dpc_lane  0.1.4     +0.029 ns   +0.025 ns   candidate-1
dpc_top   0.1.3     +0.210 ns   +0.070 ns   candidate-1
dpc_top   0.1.4     +0.065 ns   +0.038 ns   candidate-1
dpc_lane  0.1.4     -0.224 ns   -0.016 ns   release-5
dpc_top   0.1.4     -0.121 ns   -0.008 ns   release-5
========  ========  ==========  ==========  ===========

The top is timed on lane views made on 0.1.3, so its 0.1.4 figures move only
the top's own cells. On 0.1.4, v1.1's lane meets setup and hold, though not
the closure margins, and v1.1's top misses setup at one endpoint
(``u_regs.counter[31]``, -0.053 ns), where candidate-1's top read +0.065 ns. A
chip flow that signs off on 0.1.4 needs a repair of the top first.

Spare cells and metal-only changes
==================================

Both levels carry spare cells from release 1.2 on (specification, Spare
cells). The map below is that of run v1.2 (the same as v1.2-base's), from ``make spare-map``
(generated by ``flow/spare_map.tcl``). Positions are the middle of each cluster
in um, from the level's lower left corner, and a bank is named by its clock.

=========  ===================================================================
Level      Clusters (x, y)
=========  ===================================================================
dpc_lane   two rows of ten, at y 144 to 246 (south) and 325 to 427 (north),
           x 156 to 2,966 at a pitch of about 312 um. Banks: c12 (781, 325) and
           c17 (2,342, 427), both clk_core
dpc_top    17 in the column, at x 3,276 and about 3,518 and y 136 to 2,283
           at a pitch of about 240 um, and 9 in the strip west of the lanes
           (x 8, y 251 to 2,383). Banks: c02 (3,276, 614) clk_cfg, c06
           (3,518, 1,091) clk_core, c10 (3,518, 1,571) clk_cfg, c13
           (3,276, 2,047) clk_core
=========  ===================================================================

A later change is made on the routed top as follows. The scripts are those of
run eco-1 and run at commit 51c3b67, where ``flow/eco.mk`` is part of the
build. From release 1.2 on they stay in the tree outside the build, so a new
change first includes ``flow/eco.mk`` in the Makefile again.

1. State the change as logic between nets of the base's final netlist, in
   ``eco/NAME.v``, and say in ``eco/NAME.nets`` what each of its ports joins:
   a net, a pin, the net at the start of a pin's buffer chain (root), a pin
   that moves onto the change's output (cut), or a pin of a spare bank.
2. Write the RTL, bench and model edits as one patch, ``eco/NAME.patch``,
   against the base's sources, and set ``ECO_NAME`` in ``flow/eco.mk``.
   ``make eco-bench-base-rtl`` must fail and ``make eco-bench`` pass.
3. ``make eco`` applies the patch to a copy, synthesizes the patched RTL (the
   sign-off's ``files.synth``), maps the change onto the spare gate types,
   takes the nearest free spares and the nearest free bank of the change's
   clock, rewires them, routes the changed nets again, closes antennas with
   jumpers and spare diodes, and repairs hold and slew from spare delay cells
   and buffers. ``reports/eco_NAME_spares.txt`` lists every spare taken.
4. Sign off with ``signoff/dpc_top_eco.toml``, whose ``[frozen]`` table holds
   cells, places, ports, pins, the clock tree and the two top metals to the
   base, and run ``make eco-checks``.

A second change would start from the first one's database (``ECO_START``), so
the spares that the first took stay taken. The make targets are written for the
top. A change in the lane needs the same stage on the lane's database and new
lane views for the top, which has not been built.

Hand-off views
==============

Every view comes from one ``make signoff`` run from an empty build folder.
``make handoff`` then collects them into ``build/handoff`` with a
``SHA256SUMS`` file. It reads the build's files without making any of them, so
it never rebuilds a stage of the run that it collects, and it fails, naming the
file, when any input or view is missing or empty.

=====================================  ==============================================  =============================================
View                                   Made by                                         Checked by
=====================================  ==============================================  =============================================
GDS of ``dpc_lane`` and ``dpc_top``    ``flow/final.tcl`` writes the DEF, and          DRC (main rules only at the top), LVS and
                                       ``flow/stream.py`` streams it with the kit's    antenna checks of each level's sign-off, and
                                       cells (the top with the lane's GDS)             the withdrawn-macro search
lane LEF (abstract)                    ``write_abstract_lef`` in ``flow/views.tcl``,   the top's build and sign-off, which read it,
                                       from the routed lane, with antenna areas from   and ``make handoff``, which fails without
                                       ``flow/lane_lef_antenna.tcl``                   antenna areas
lane Liberty at slow_1p08V_125C,       ``write_timing_model`` in ``flow/views.tcl``,   the top's sign-off timing, flat timing and
typ_1p20V_25C and fast_1p32V_m40C      one session a corner, on the routed lane and    ``make model-compare``
                                       its SPEF of that corner, with the input edge
                                       bound and the derate shifts of
                                       ``flow/view_edges.tcl``
final netlists of both levels          ``write_verilog`` in ``flow/final.tcl``,        equivalence and the netlist simulations of
                                       without fill cells                              each level's sign-off
lane netlist with supply pins          ``write_verilog -include_pwr_gnd`` on the       ``make handoff``, which fails without VDD
                                       routed lane, without fill cells
                                       (``flow/lane_supply_netlist.tcl``)
SPEF of both levels at slow, typical   OpenRCX in ``flow/final.tcl`` with the kit's    the sign-off's parasitics check
and fast                               rules (slow and fast scaled by +12% and -12%)
SDC of each level and mode             ``constraints/``, func and shift                the sign-off's constraint checks
pin order files                        kept in ``flow/pins/`` and read by              the lane's floorplan check in CI (pin sides)
                                       ``flow/floorplan.tcl``
=====================================  ==============================================  =============================================

The lane's Liberty and LEF are written from the routed lane in their own
session for each corner, and the top of release-4 was floorplanned and
routed on them. Timing that the top reads at a lane pin therefore rests on the
abstract and is an estimate until flat timing confirms it.
