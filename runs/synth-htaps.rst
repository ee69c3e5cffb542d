Lane synthesis against HTAPS
============================

The first synthesis of the full lane (patch cutter included) was made with the
flow's own script (``flow/synth.tcl``, slow Liberty, ABC mapped for delay) for
each legal tap count. Only ``dpc_pkg::HTAPS`` differed between the three runs.

===== ============ ================= ========= ======================
HTAPS cells (all)  cells less buf_1  flops     cell area (um2)
===== ============ ================= ========= ======================
2     38,112       31,560            5,639     571,610
4     42,712       35,077            5,772     617,514
6     43,683       36,302            5,850     631,947
===== ============ ================= ========= ======================

Every count is about twice the plan's estimate of 17,000 cells for a lane. Flops
are almost half of the area (sg13g2_dfrbpq_1 at 49 um2), and the patch cutter
alone synthesized to about 8,000 cells in a unit run, most of it its word buffer
of double-buffered landing registers and the output multiplexer. The tap count
moves the total by 5,600 cells at most, so it cannot bring the lane near the
estimate.

HTAPS = 2 comes nearest the 17,000-cell estimate and was set in ``dpc_pkg``. The
horizontal pass is then linear (two taps, 4 multipliers), while the vertical pass
keeps its four cubic taps. The bench passed its ten checks of differences,
statistics and patches at HTAPS = 4 and at HTAPS = 2 with the same seed.

What was not checked: these counts are before scan replacement and before any
repair buffering, and the gap to the estimate means that the floorplan's band
and die outline must be derived from the measured area, not the plan's figure.
