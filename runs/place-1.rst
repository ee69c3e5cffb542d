First placement of both levels
==============================

Both levels were taken from the RTL with HTAPS = 2 through synthesis, scan
replacement, floorplan, power grid and timing-driven global placement, with the
scan chains stitched by location, repair and detailed placement, and a global
route for congestion and parasitics (``make LEVEL=dpc_lane place``, then
``LEVEL=dpc_top``, 8 threads). Timing is at the slow corner with 5% OCV, 260 ps
of setup uncertainty and ideal clocks; hold is at the fast corner.

========================== ================ ================
figure                     dpc_lane         dpc_top
========================== ================ ================
outline (um)               3,104 x 571      3,617 x 2,411
starting utilization       0.520            0.187 (column)
setup WNS, placed (ns)     -0.201           +1.104
setup TNS, placed (ns)     -2.833           0
hold, fast, ideal (ns)     -0.269           -0.261
setup WNS, global route    -1.093           -0.105
GR overflow                0                0
design area (um2)          1,245,091        7,551,766
scan chains                4, 1,407-1,410   4 own (144-818) + 16 through lanes
========================== ================ ================

How we got there
----------------

The figures above are the last of eight placement runs. The ones that decided
something:

==== ============================= ====================== ============== =========================================================
run  change                        WNS lane / top (ns)    GR overflow    decided
==== ============================= ====================== ============== =========================================================
2    first real RTL                -2.635 / n/a           0              cfg_addr to cfg_rdata crosses the lane with no register: budget split 2.5 / 3.4 / 2.5 ns
3    budget split                  -0.652 / n/a           0              the rest is the cutter's window check (RTL)
4    top column 340 um             n/a / +0.429           about 10,000   column too narrow for the lanes' interface: 500 um asked
5    column 500 um                 -0.126 / +0.860        63 / 71        grid stopped in the strip north of lane 0: top core limited to the bands
6    grid fixed                    +0.050 / +0.759        8 / 22         one tie cell drove every SRAM BIST pin (7.7 ns slew): ties split before placement
7    ties split                    -0.201 / +0.666        0 / 3,717      top congestion beside lanes 1 and 2, where the staging SRAM sat mid-column
8    SRAMs to the column's ends    -0.201 / +1.104        0 / 0          kept
==== ============================= ====================== ============== =========================================================

Run 7's top report showed the overflow on Metal2 and Metal4 (``Metal2 126026
60480 47.99% 0 / 2 / 1466``); with the staging SRAM at the south end and the
queue at the north end of the column, run 8 reads ``Total 993776 254758 25.64%
0 / 0 / 0``. The column is therefore 474.8 um wide, not the plan's 340 um.

The lane meets the trial goal of -0.43 ns at placement. Its worst paths all end
in the patch cutter's window-merge check::

  Startpoint: u_patch_cutter.hit_last_row[1]
  Endpoint:   u_patch_cutter.g_check[0].g_candidate[0].u_ref.last_step[1]
              -0.201   slack (VIOLATED)

That check compares a detection with all four open windows and the row deadlines
in one cycle, so it is the first candidate for an extra pipeline stage. With
global-route parasitics the same path reads -1.09 ns, which matches the 0.6 ns of
placement optimism that this kit shows before the clock tree. Hold is repaired
after the clock tree, so the placed hold figures only show its size.

The floorplan check (``flow/check_floorplan.tcl``) passes on both levels: legal
placement, 52.0% starting utilization of the lane, keep-outs, pin sides, strip
orientation, routing layers and chains. It was seen to fail once on a planted
fault (one buffer strip turned upside down).

The placement check (``flow/check_place.sh``: unconstrained endpoints and
unmatched names in both modes, macros on the die and the grid without overlap,
legal placement, every supply pin connected) failed on the lane of run 7 with
``FAIL rebuffer13152/VDD has no supply net`` and the like on 6,163 port, tie and
repair buffers: placement added them after the grid's last ``global_connect``.
``flow/place.tcl`` now connects them before it writes the database, and the
check passes on run 8.

What was not run here: the clock tree, routing and every sign-off check beyond
``--early``. The top was placed on the placed lane's abstract (LEF and Liberty
from 3_place.odb), so its slack at the lane pins is an estimate.
