First rebuild of both levels by make, and the lane's sign-off on it
===================================================================

Both levels were rebuilt from an empty build folder with ``make
LEVEL=dpc_top final`` (8 threads) on commit 7858499, which holds the RTL
before the pipelining of the seam, the cutter's pd_ mux and its window
geometry. Unlike lane-route-1, nothing was done by hand: this is what the
scripts of that commit rebuild. The lane took 55 minutes from synthesis to its
views and the top another 35 minutes to GDS. The lane was then run through
every sign-off check (``signoff run signoff/dpc_lane.toml -j 4``, 35
minutes, most of it in drc).

============================ ========== ========== ========== ======== ===== ===========
stage                        WNS (ns)   TNS (ns)   hold (ns)  overflow DRC   area (um2)
============================ ========== ========== ========== ======== ===== ===========
lane place                   -0.201     -2.833     -0.269     0        n/a   1,245,091
lane clock tree              -0.602     -12.58     -0.002     n/a      n/a   1,351,936
lane routed, GR estimate     -1.494     -68.08     +0.033     0        0     1,359,221
lane final, extracted        -1.227     -66.48     -0.194     0        0     1,359,221
top place                    +0.685     0          -1.423     0        n/a   7,551,948
top clock tree               +0.133     0          +0.032     n/a      n/a   7,603,308
top routed, GR estimate      +0.095     0          +0.042     0        0     7,606,369
top final, extracted         +0.220     0          -0.096     0        0     7,606,369
============================ ========== ========== ========== ======== ===== ===========

Hold is at the fast corner; the lane's placement hold is with ideal clocks.

Lane sign-off
-------------

The verdict was ``SIGNOFF OPEN dpc_lane (not signed off): 24 passed; open:
mutants, slack, clocks, electrical, record``. drc (main and extra rules), lvs,
equiv, gatesim, rtl, ir, antenna and routing passed. The misses, each already
on the pending list of that commit:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.2269 ns (at least 0), u_patch_cutter.hit_last_row[1]$_DFF_PN0_/Q
        to u_patch_cutter.g_check[2].g_candidate[0].u_ref.last_step[0]$_DFF_PN0_/D; 116 of 11673 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.60618 ns, u_vertical.row_a[22]$_DFF_PN0_/Q to u_input.beat_count[4]$_DFF_PN0_/SCD
   fail hold/func/fast_1p32V_m40C: -0.19383 ns, same path
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.60831 ns (at most 0.5),
        u_patch_cutter.landing_data[93]$_DFF_PN0_/CLK at 4.499, mean 3.891; 395 of 5637 port registers over
   fail slew/func/typ_1p20V_25C: 185.17 ps (at most 150), u_patch_cutter.landing_offset[45]$_DFF_PN0_/CLK
   fail slew/func/slow_1p08V_125C: u_ref_buffer.u_odd.u_macro/A_DIN[56] 0.6679 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: place10912/X 338 fF (at most 300), A_DOUT[59] 74.32 fF (at most 64)
   fail port_buffers: scan_in[1], scan_out[0], scan_out[1], scan_out[2], scan_out[3]

Diagnosis and what changed after it
-----------------------------------

The setup miss is the window-merge check that lane-route-1 showed, now 0.33 ns
worse from a different placement, so it is logic depth, not a routing
accident. The RTL change that followed moves the row limit and the two row
offsets ahead of the detection register.

The hold misses are the ones of lane-route-1 (no repair had run on extracted
parasitics). They led to the post-route ECO stage (``flow/eco.tcl``), which
repairs hold at all three corners on extracted parasitics.

The port-register skew comes from six inferred gates under the cutter's word
gate, not from the line clock tree. Each gate drove its first tree buffer
about 500 um away, and the gate's output slew of 1.18 ns once routed made
those trees 0.47 to 0.58 ns later than the balancing, which used placement
parasitics, had assumed. The clock tree script now puts a buffer beside each
gate and moves far leaf buffers to their registers.

The top was not signed off on this run, because its sign-off configuration was
being completed at the time. The mutant miss comes from the bench of that
commit, which caught 25 of the lane's 30; run mutants-2 brings it to 27.
