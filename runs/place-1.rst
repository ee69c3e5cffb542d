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
outline (um)               3,104.16 x 570.78 3,616.80 x 2,410.92
starting utilization       0.520            0.187 (column)
setup WNS, placed (ns)     -0.201           +0.935
setup TNS, placed (ns)     -2.833           0
hold, fast, ideal (ns)     -0.269           -0.177
setup WNS, global route    -1.093           -1.807
GR overflow                0                not recorded
design area (um2)          1,245,091        7,548,591
scan chains                4, 1,407-1,410   4 own (144-818) + 16 through lanes
========================== ================ ================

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

What was not run here: the clock tree, routing and every sign-off check beyond
``--early``. The top was placed on the placed lane's abstract (LEF and Liberty
from 3_place.odb), so its slack at the lane pins is an estimate.
