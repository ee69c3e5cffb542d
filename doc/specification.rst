=========================
Medick-DPC specification
=========================

Medick-DPC compares the test image of one die with the reference image of its
neighbour and cuts a 16 x 16 patch from both wherever the difference exceeds a
gray-level threshold. The swath is split into four column bands of 256 pixels,
and each band runs through its own lane (``dpc_lane``), a hardened partition that
is placed four times. The top (``dpc_top``) holds what the lanes share: the
alignment estimator, the patch arbiter with its two SRAMs and the AXI4-Lite
target. The design is built for IHP SG13G2 and runs at 115 MHz.

What can be seen at the ports and registers is specified in :ref:`interface`.

.. _spec-units:

Units
=====

========  ===================  ==========================================================
Level     Unit                 Job
========  ===================  ==========================================================
lane      input stage          port registers, word assembly, line timer, swath tags
lane      test buffer          32 lines in two 512x64 banks, write, delayed read, patch read
lane      reference buffer     32 lines in two 512x64 banks, write, interpolation, seam and
                               patch reads
lane      interpolator         vertical pass, seam exchange, horizontal pass (HTAPS taps)
lane      comparator           absolute difference, 32-entry threshold table, flag
lane      line statistics      sums of gx*e, gx*gx, gy*e, gy*gy for each output line
lane      patch cutter         4 open windows, slot requests, buffer reads, descriptors
top       alignment estimator  four-lane sums, two dividers, loop gains, shift broadcast
top       patch arbiter        slot grants, staging SRAM, descriptor queue, patch output
top       AXI4-Lite target     registers, counters, threshold writes to the lanes
========  ===================  ==========================================================

The horizontal tap count ``HTAPS`` in ``dpc_pkg`` is the one sizing parameter.
It is 2, and 4 and 6 are also legal. The value was set from the first synthesis
of the lane, where 2 came nearest the plan's estimate of 17,000 cells (run
synth-htaps gives 31,560, 35,077 and 36,302 cells less buf_1 for 2, 4 and 6
taps). The vertical pass makes two columns a cycle from four rows (8
multipliers) and the horizontal pass makes two outputs from HTAPS columns (2 x
HTAPS multipliers), so the interpolator of a lane has 12 multipliers at HTAPS =
2, 16 at 4 and 20 at 6. The seam's pre-read MAC adds four of its own in every
build. The lane is instantiated with no parameter override and learns its
position from the tied port ``lane_id``.

Rates and formats
=================

A lane takes 2 pixels of 8 bits per cycle on each stream. Beat *b* (0 to 127) of
a line carries lane columns 2b in bits 7:0 and 2b+1 in bits 15:8, so a
256-pixel line is exactly 128 consecutive valid beats. Four lanes give 8 pixels
a cycle, which is 920 Mpixel/s on each stream at 115 MHz.

The line period *L* is the number of cycles from one sol to the next. It is
programmed in ``LINE_PERIOD`` (128 to 4095) and is constant while a swath runs.
A swath is the run of lines that starts at a sof. Its rows are numbered 0 to
N-1, with N at least 1. The test and reference streams are cycle aligned at the
ports, and the test stream's valid, sol and sof are the timing master.

A buffer word holds 8 pixels. Word *w* of a line holds columns 8w to 8w+7 with
pixel *p* in bits 8p+7 to 8p, so a line is 32 words and one word is completed
every 4 beats.

Floorplan
=========

The die is a 3:2 rectangle. The four lanes are bands stacked north to south,
lane 0 at the north, with 30 um channels between them, and the top's own logic
is a column along the east edge. Pixels enter each band at its west edge, data
flows west to east through the band, and results leave the die at the east
edge. The outline below is derived from the frozen RTL, and the floorplan
script computes it the same way from each synthesis, so the figures here are
the ones that run release-1 built.

Sizes
-----

A lane is sized for a starting utilization of 52%, which is the scan netlist's
standard-cell area over the core area less the macros. Synthesis of the frozen
RTL (HTAPS = 2, slow Liberty) gives:

.. list-table:: Synthesis counts of the frozen RTL (run release-1)
   :header-rows: 1

   * - Figure
     - dpc_lane
     - dpc_top (own logic)
   * - cells from synthesis
     - 39,065
     - 11,274
   * - ABC buffers removed at floorplan
     - 7,235
     - 662
   * - cells after the removal
     - 31,830
     - 10,612
   * - flops
     - 5,714
     - 2,604
   * - clock gates (inferred and wrapper)
     - 93 and 5
     - 37 and 4
   * - cell area of the scan netlist
     - 608,189 um2
     - 239,622 um2

The lane core must hold its four strips (784.48 x 191.34 um each) and its cells
at 52%:

.. code-block:: text

   A = 608,189 / 0.52 + 4 x 784.48 x 191.34 = 1,169,594 + 600,410 = 1,770,004 um2

The lane height H then closes the 3:2 die. The die is 4H + 3 x 30 + 2m high and
W_lane + W_col + 2m wide, where m is a margin of 18.9 um (five rows of 3.78 um),
W_col is the top column, taken as 500 um (see below), and W_lane = A / H:

.. code-block:: text

   1.5 (4H + 90 + 2m) = A / H + W_col + 2m
   6 H^2 + (135 + m - W_col) H - A = 0,  so H = 572.7 um

The core is H less one row of rail margin above and below, 565.2 um, rounded up
to 150 rows (567.00 um), so the lane is 574.56 um high. Its width is
A / 567.00 = 3,121.70 um, rounded up to 3,121.92 um (6,504 sites of 0.48 um).

The top is then 4 x 574.56 + 90 + 2 x 18.9 = 2,426.04 um high. One and a half
times that is 3,639.06 um, and the outline is 3,639.36 um wide, the next
multiple of 0.48 um. The lanes sit at x = 18.9 um, so their east edge is at
x = 3,140.82 um, and the column takes the 479.64 um from there to the margin.
That is 20 um less than the 500 um in the equation, because the lane's width is
taken over its core height and the height is rounded up to whole rows.

.. list-table:: Floorplan figures
   :header-rows: 1

   * - Figure
     - Plan (17,000 lane cells)
     - Frozen RTL (run release-1)
   * - lane (width x height)
     - 2,650 x 476 um
     - 3,121.92 x 574.56 um
   * - lane area
     - 1.26 mm2
     - 1,793,730 um2 (1.79 mm2)
   * - channel between strip rows
     - 93 um
     - 184.3 um
   * - channels between lanes
     - 30 um
     - 30 um
   * - top column width
     - 340 um
     - 479.64 um
   * - die (width x height)
     - 3,060 x 2,040 um
     - 3,639.36 x 2,426.04 um
   * - die area
     - 6.24 mm2
     - 8,829,233 um2 (8.83 mm2)
   * - starting utilization of the lane
     - 0.52
     - 0.520

The plan estimated 17,000 cells for a lane and 12,500 for the top's own logic.
The lane synthesizes at 39,061 standard cells (39,065 with its four SRAMs as
counted above, HTAPS = 2, run release-2, whose lane RTL is that of the
freeze), 2.3 times the estimate, with 5,714 flops that
take 48% of its cell area. Set aside ABC's 7,235 buffers, which the floorplan
removes, and its two tie cells, and 31,824 remain. That is the figure that the
sign-off's size check holds to its bound of 51,000 cells (1.5 times the 34,000
that the specification's limits plan). The routed lane of release-2 has 41,887
cells, which adds the clock tree, repair buffers, 2,293 hold delay cells, 831
tie cells (one for each constant SRAM pin, BIST and bit mask) and 124 antenna
diodes. The top's own logic synthesizes at 11,415 standard cells (10,745 less
buffers and ties) in run release-2, inside its planned 25,000. The pipelining
that closed the lane's routed setup (the seam multiplier, the cutter's output
mux and window geometry) added 927 cells and 77 flops, and moved the outline
from 3,616.80 x 2,410.92 um to the one above.

Cells by unit
~~~~~~~~~~~~~

The tables below are printed by ``flow/unit_table.sh`` (run unit-table-1, on the
RTL of release-2). It synthesizes each level with the flow's own steps and
options, except that every module instantiated in the level keeps its
hierarchy, and everything below it is flattened into it. Cells count every
standard cell, buffers, flops and clock gates (``sg13g2_slgcp_1``) included,
while SRAMs are counted apart. The area is the cells' area in the slow
Liberty.

.. Generated by flow/unit_table.sh (run unit-table-1); do not edit by hand.

.. table:: dpc_lane by unit (run unit-table-1)

   ==================== ====================== ======= ======== ====== =========== ====== =========== ==========
   Instance             Module                   Cells  Buffers  Flops Clock gates  SRAMs  Area (um2) Area share
   ==================== ====================== ======= ======== ====== =========== ====== =========== ==========
   u_patch_cutter       dpc_lane_patch_cutter    8,118      652  1,678          24      0     139,828      24.2%
   u_stats              dpc_lane_stats           6,930      261    431           2      0      85,006      14.7%
   u_horizontal         dpc_lane_horizontal      6,523      391    811           2      0      93,399      16.1%
   u_vertical           dpc_lane_vertical        4,898      190    526           2      0      70,343      12.2%
   u_seam               dpc_lane_seam            3,791      180    660          14      0      63,407      11.0%
   u_compare            dpc_lane_compare         1,587      112     49           0      0      15,399       2.7%
   u_config             dpc_lane_config          1,273       40    288          35      0      22,580       3.9%
   u_control            dpc_lane_control         1,233       75    277           6      0      21,783       3.8%
   u_test_buffer        dpc_lane_test_buffer       906       50    398           2      2      24,981       4.3%
   u_ref_buffer         dpc_lane_ref_buffer        738       45    177           2      2      13,347       2.3%
   u_input              dpc_lane_input             395        3    287           2      0      15,163       2.6%
   u_timer              dpc_lane_timer             341        3     86           3      0       6,584       1.1%
   u_shift              dpc_lane_shift             222        8     71           3      0       4,732       0.8%
   u_line_gate          dpc_clock_gate               1        0      0           1      0          31       0.0%
   (level logic)        dpc_lane                    51        4     40           0      0       2,039       0.4%
   Total                                        37,007    2,014  5,779          98      4     578,622       100%
   ==================== ====================== ======= ======== ====== =========== ====== =========== ==========

.. table:: dpc_top by unit (run unit-table-1)

   ==================== ====================== ======= ======== ====== =========== ====== =========== ==========
   Instance             Module                   Cells  Buffers  Flops Clock gates  SRAMs  Area (um2) Area share
   ==================== ====================== ======= ======== ====== =========== ====== =========== ==========
   u_estimator          dpc_top_estimator        5,430      255    970          13      0      88,618      42.6%
   u_regs               dpc_top_regs             2,929      121    484           8      0      44,927      21.6%
   u_patch_arbiter      dpc_top_patch_arbiter    2,517      144    890          15      2      58,818      28.3%
   u_axi                dpc_top_axi                263        8    138           5      0       8,241       4.0%
   u_core_reset_sync    dpc_reset_sync              30        0     10           0      0         662       0.3%
   u_cfg_reset_in_core  dpc_reset_sync               6        0      2           0      0         131       0.1%
   u_core_reset_in_cfg  dpc_reset_sync               6        0      2           0      0         131       0.1%
   u_cfg_reset_sync     dpc_reset_sync               6        0      2           0      0         131       0.1%
   u_cfg_seen_in_core   dpc_sync2                    2        0      2           0      0          98       0.0%
   u_core_seen_in_cfg   dpc_sync2                    2        0      2           0      0          98       0.0%
   (level logic)        dpc_top                    220        4    103           0      0       6,007       2.9%
   Total                                        11,411      532  2,605          41      2     207,862       100%
   ==================== ====================== ======= ======== ====== =========== ====== =========== ==========

Nothing is shared or dropped across a unit boundary here, so the totals differ
from the flow's flat synthesis of the same RTL (run release-2):

=====================  ==================  ==================  ==================  ==================
Level                  Cells, by unit      Cells, flat         Flops, by unit      Flops, flat
=====================  ==================  ==================  ==================  ==================
dpc_lane               37,007              39,061              5,779               5,714
dpc_lane less buffers  34,993              31,826              5,779               5,714
dpc_top                11,411              11,415              2,605               2,605
=====================  ==================  ==================  ==================  ==================

The flat lane has 5,221 more buffers, all of which the floorplan removes
again. It has 3,167 fewer other cells and 65 fewer flops, because only the flat
synthesis can propagate constants, drop unused results and merge equal
registers across unit boundaries. The flat figures are the ones that the
outline and the size check use. Release-3 tried gating only enables of 16
registers or more: the lane then synthesized at 40,194 cells (32,601 less
buffers and ties), its derived outline grew to 3,139.68 um, and in the frozen
outline its global route overflowed (run fix-1), so the threshold stayed at 8.

The lane's cells go where its arithmetic and storage are:

* The interpolator is u_vertical, u_seam and u_horizontal, 15,212 cells. The
  vertical pass has 8 multipliers for two columns a cycle, the seam's pre-read
  MAC 4 more, and the horizontal pass 2 x HTAPS = 4. The seam holds both
  neighbours' 10 columns, and the horizontal pass keeps eleven column pairs in
  a shift register and picks its taps by the integer shift.
* u_stats forms gx*e, gx*gx, gy*e and gy*gy for both pixels of a beat (8
  multipliers) and sums them into four 32-bit totals.
* u_patch_cutter has the most flops (1,678). They hold its table of 4
  windows, the holding register and the two landing banks (12 words of 64
  bits) and the ``pd_`` output register.
* u_config is the 32-entry threshold table (256 flops, one clock gate an
  entry) with the lane's copies of ``LINE_PERIOD`` and ``INIT_SHIFT``, 288
  flops in all. u_compare looks up the threshold of each of the two pixels
  among the 32 entries and forms their absolute differences.
* The buffers' own logic, 1,644 cells, is their port registers, bank selects
  and DOUT capture registers, and in the test buffer the 12-cycle delay of
  row t.

In the top, u_estimator captures the four lanes' 16 sums of a line at once (512
flops) and holds the two 35-bit dividers, and u_regs holds the ten 32-bit
counters and the register file. u_patch_arbiter has the slot grants, the
descriptor queue's push buffer, the staging port registers and the output's
prefetch beside its two SRAMs.

Lane band
---------

The four 512x64 strips of a lane form a 2 x 2 block at the west end of the
band. The test buffer is the west column (x = 0) and the reference buffer the
east column (x = 804.96 um). The bank 0 strips (``u_even``) are in the north row
at R0, flush with the top of the core and with their pins facing down, and the
bank 1 strips (``u_odd``) are in the south row, mirrored (MX), flush with the
bottom and with their pins facing up. The two banks of each buffer therefore
face each other across one horizontal channel bit for bit, and the bank select
and the capture register of each DOUT bit are placed in that channel between its
two pins. Address and control pins sit at the middle of each strip edge. Every
strip has a 10 um hard keep-out, and the rows are cut to match. The
interpolator, comparator, statistics and cutter fill the band east of the block.

The strip channel is 567.00 - 2 x 191.34 = 184.3 um high, which leaves 164.3 um
of rows between the keep-outs. It holds the 256 DOUT bits of the four strips
with their bank selects and capture registers (about 256 x 82 um2, or 21,000
um2), and the rest of it is used by the lane's logic.

Top column
----------

The lanes are placed at R0 at x = 18.9 um. Their keep-out is 3 um on the west
and east sides and 15 um on the north and south sides, so the 30 um channels
hold no rows. With 2 um (run release-1), the NWell of the top's cells ended
1.7 um from the lane's NWell at its west and east edges, under the 1.8 um of
rule NW.b1. The top's core spans only the lanes' height (y = 18.9 to
2,407.14 um), so no rows or grid are left north of lane 0 or south of lane 3.

Both top SRAMs are rotated (R270) and stand against the east margin with their
pins facing west, into the column's logic. The staging SRAM (512x64) is at the
south end of the column and the descriptor queue (256x32) at the north end.
Each has a 30 um keep-out on its pin side and 10 um elsewhere.

The plan's column was 340 um wide with the SRAMs at mid-column. In a trial
placement of the top at that width, made before place-1, the global route left
about 10,000 overflows, so the outline was closed with a 500 um column instead.
At that width the column beside lanes 1 and 2 was still congested while the
staging SRAM sat at mid-column, and moving both SRAMs to the ends of the column
cleared it. A 340 um column with the SRAMs at the ends has not been tried.

Pins
----

Each lane pin sits on the edge that faces its partner, and no signal crosses a
band to reach its pin.

=====  ===================================================================  =====
Edge   Lane pins                                                            Count
=====  ===================================================================  =====
west   ``px_test_*``, ``px_ref_*``                                          38
east   ``clk_core`` and ``rst_core_n`` at mid-height, ``lane_id``,          319
       ``diff_*``, ``stat_*``, ``shift_*``, ``slot_*``, ``pd_*``,
       ``cfg_*``, ``evt_*``, scan
north  ``seam_prev_*``                                                      54
south  ``seam_next_*``                                                      54
=====  ===================================================================  =====

The lane's pixel pins are on the west edge within the strip channel's height.
The seam pins are at a 4 um pitch, centred over the logic east of the strips,
and each ``seam_next_out`` bit lies exactly under its ``seam_prev_in`` partner
(and ``seam_next_in`` under ``seam_prev_out``), so that a hop across the 30 um
lane channel is a straight wire. On the east edge the groups run from north to
south as ``shift_``, ``cfg_``, ``stat_``, ``evt_``, ``lane_id``, ``diff_``,
``slot_``, ``pd_`` and scan, with ``clk_core`` and ``rst_core_n`` at
mid-height (y = 285.39 um). East and west pins are on Metal3, north and south
pins on Metal2.

=====  ===============================================================  =====
Edge   Top pins                                                         Count
=====  ===============================================================  =====
west   ``px_test0_*``, ``px_test1_*``, ``px_ref0_*``, ``px_ref1_*``     140
east   ``clk_core``, ``rst_core_n``, ``diff_*``, ``patch_*``            144
north  ``clk_cfg``, ``rst_cfg_n``, ``s_axi_*``                          108
south  ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``            42
=====  ===============================================================  =====

Each top pixel pin is placed at the mean height of the lane pins it feeds, so
``px_test0_valid``, which feeds lanes 0 and 1, lands in the channel between
them. On the east edge ``clk_core`` and ``rst_core_n`` are at mid-height,
``patch_*`` lies between the staging SRAM and mid-height and ``diff_*`` between
mid-height and the queue. The north pins are over the column west of the queue,
and the south pins over the column west of the staging SRAM. Signals of both
levels are routed on Metal2 to Metal5.

Clocks and modes
================

=========  ===============================================  ============  ========
Clock      Source                                           func          shift
=========  ===============================================  ============  ========
clk_core   port, east edge                                  8.695 ns      40 ns
clk_cfg    port, north edge, the chip's synchronous         17.39 ns      40 ns
           divide-by-2 of clk_core
=========  ===============================================  ============  ========

The rising edges of clk_cfg coincide with every second rising edge of clk_core
at the ports. The lanes run on clk_core alone. In the top only the AXI4-Lite
front end runs on clk_cfg, and it passes one request at a time to the clk_core
side, where the registers, the tables and the counters are. That crossing is
timed as synchronous, and the two clocks are named as related in the sign-off
configuration.

The clk_core tree reaches the four lanes and is several nanoseconds deep at the
slow corner, while clk_cfg drives only the flops of the front end (144 in run
place-1). The
clk_cfg root is delayed to match the clk_core insertion at the crossing
registers, which is cheaper than nanoseconds of hold delay on each crossing bit.

Clock trees
-----------

Each clock gate starts a tree of its own, and so does each register group that
shares a net with gates (``*_registers_root``). The trees are built apart and
then balanced at the slow corner by delay cells ahead of each gate or root, up
to the mean latency of the latest tree. A gate's share of the delay goes in
front of the gate, so its clock pin stays close to the clock of the registers
that launch its enable. The targets below hold on the extracted wiring at the
slow corner.

=====================================  ===============  ============================================
Quantity                               Target           What sets it
=====================================  ===============  ============================================
Lane insertion, mean over registers    4.0 ns or less   the trunk across the 3,122 um band with a
                                                        buffer every 200 um, plus the deepest gated
                                                        tree. The top's registers are delayed to the
                                                        lane's insertion plus the arrival at its
                                                        clock pin, so every nanosecond here costs
                                                        delay cells at the top.
Lane spread of tree means              0.25 ns          hold at the fast corner. The spread scales
                                                        with delay to about 0.1 ns there, which the
                                                        shortest register paths cover with little
                                                        hold repair.
Top arrival spread at the lane pins    0.1 ns           the lanes' port budgets assume one arrival
Top spread of tree means               0.25 ns          as in the lane
=====================================  ===============  ============================================

The balancing reads the placement estimate of each tree. Clock wires are
estimated with the average RC of Metal3 and Metal4, which followed the extracted
latencies of the routed lane best (run release-2: error spread 0.029 ns against
0.051 ns with the platform's clock wire RC, whose long trees came out up to
0.37 ns earlier once routed). Every enable of 8 registers or more keeps its gate (93
inferred gates in the lane). Gating only enables of 16 registers or more took
the lane to 49 gates in release-3, but the enable multiplexers that replaced the
others no longer fit the frozen outline (Sizes).

Closure margins
---------------

The lane is closed alone, but it is signed off again inside the top by flat
timing, where its clock pin arrives through the top's tree (1.29 to 1.35 ns at
the slow corner in run release-2) and the 5% derate applies to that arrival as
well. The part of the arrival that launch and capture share is credited back by
reconvergence pessimism removal, so the cost is the derate on the arrival that
differs between lanes and on the pin slew that the top's tree gives, about
0.05 x 1.35 ns = 0.068 ns at slow and 0.03 ns at fast. Release-1 measured
0.081 ns of setup and 0.031 ns of hold lost in flat timing on paths that met in
the lane alone. The lane's post-route repair therefore aims for 0.1 ns of setup
margin and 0.05 ns of hold margin, and the top uses the same margins. Both the
ECO stage on estimated wiring and the touch-up rounds on the extracted wiring
repair to them. Up to release-5 the touch-up repaired only what was below zero,
and that run ended at +0.041 ns of setup and +0.023 ns of hold in the lane; run
candidate-1 ended at +0.258 and +0.064 ns in the lane and +0.210 and +0.070 ns
at the top, and run v1.1 (release 1.1) at +0.258 and +0.064 ns in the lane,
+0.139 and +0.066 ns at the top and +0.259 and +0.061 ns in flat timing.

At the top the paths from input ports pay for the clock tree as register paths
do not. Such a path starts at the clock of the register that the port budgets
count from, taken late, and ends at its
capture register's clock, taken early, and reconvergence pessimism removal
gives an input delay's reference pin no credit. The top's trees are delayed to
the lanes' insertion, about 4.5 ns at slow, so once the tree is built such a
path pays about 0.1 x 4.5 = 0.45 ns of derate, plus the distance of its
capture tree from the mean, which placement, on ideal clocks, does not see. In
run v1.4 ``patch_ready`` to ``pd_ready[0]`` lost 0.61 ns that way. The data
part of these paths is kept short: at the top, buffers that the timing-driven
placement left on nets that ended short are taken out after it (run v1.3's
worst path passed 8 of them).

Electrical margins
------------------

The touch-up rounds also keep every pin 5% inside its Liberty slew and
capacitance limits at the slow corner, and split any net that comes closer. The
flow's extraction and sign-off's give the same wire capacitance, but sign-off
timed one lane pin (``fanout10820/X``) at 300.5 fF against 300 where the flow's
own timing of the same parasitics read 294.9 fF, 1.9% less (run margin-2). The
5% margin covers that difference with room for the wires that a later round
moves around a net.

The modes are ``func`` and ``shift``. In shift, scan_mode and scan_en are 1, both
clock ports run at 25 MHz, the resets are held inactive by scan_mode and the
clock gates are opened through their test enables. Note that the flops of the reset
synchronizers take their asynchronous reset straight from rst_core_n and
rst_cfg_n, and they are on the top's own chains, so the tester must hold both reset
pins high while shifting.

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbpq_1``, put in at floorplan) and every
clock gate is an ``sg13g2_slgcp_1`` with SCE on scan_en. The main gates (line
active, table write, statistics, cutter, register file, estimator state) are
instances of ``dpc_clock_gate``. Synthesis maps every inferred gate to
``sg13g2_slgcp_1``, ties its SCE to scan_en and names it ``inferred_gate_N``,
and it stops if any gate is left without a test enable.

Chains are stitched by location after global placement. The flops are grouped by
the clock port their clock traces back to, each clock gets at least one chain,
and each chain is a slice of the block by x, run as a serpentine in 40 um bands.
A chain whose tail would be the first stage of a synchronizer swaps it with the
nearest earlier flop. The lengths in run release-1, and with the spare flops
of release 1.2 in run v1.2-base, are:

=====================  ==========  ========  ====================================  ====================================
Chain (``scan_in``)    Level       Clock     Flops (release-1)                     Flops (v1.2-base)
=====================  ==========  ========  ====================================  ====================================
0 to 3                 dpc_lane    clk_core  1,429, 1,429, 1,429, 1,427 (5,714)    1,433, 1,433, 1,433, 1,431 (5,730)
4k to 4k+3             dpc_top     clk_core  through lane k                        through lane k
16                     dpc_top     clk_cfg   144                                   160
17, 18, 19             dpc_top     clk_core  820, 820, 820                         826, 826, 825
=====================  ==========  ========  ====================================  ====================================

Chain 16 starts on a spare flop in run v1.2-base, so the top's tree script puts
a port buffer on ``scan_in[16]`` (see Spare cells below).

The RTL ties every ``scan_out`` bit of its own chains to 0. After stitching, the
tail of each chain reaches its ``scan_out`` bit through an AND gate with scan_en
(``scan_out_gate_N``, placed at the port) that takes the place of the tie, so
``scan_out`` stays 0 outside shift as in the RTL, and the placed netlist equals
the RTL with scan_en at 0.

.. _spec-spares:

Spare cells
-----------

Both levels carry spare cells from placement on, so that a late functional
change can be made in the metal and via layers alone. They are placed by
``flow/spares.tcl`` ahead of global placement, in two kinds:

* gate clusters on a grid over the standard-cell rows, with two-input gates in
  about the proportions of the synthesized netlists (NAND and NOR first),
  inverters, multiplexers, the buffer sizes that the flow uses, a hold delay
  cell, antenna diodes and tie cells;
* in every clock domain of the level, banks of 8 scan flops with reset behind
  one spare clock gate of the kind synthesis infers, so that a new register of
  8 bits or more gets its own gate, as the gating rule asks, without a new
  branch on the tree.

=======================  ==========================================  ==========================================
Item                     dpc_lane                                    dpc_top
=======================  ==========================================  ==========================================
Grid pitch               300 um (10 x 2 cells of 312 x 284 um)       240 um (cells of 243 x 239 um)
Clusters                 20                                          26 (17 on the grid, 9 added for reach)
One cluster              2 nand2, 2 nor2, and2, or2, xor2, xnor2,    4 nand2, 4 nor2, 2 each of and2, or2,
                         mux2, 2 inv_1, buf_1, buf_4,                xor2, xnor2 and mux2, 3 inv_1, inv_4,
                         dlygate4sd3_1, 2 antennanp, 3 tielo         buf_1, 2, 4, 8 and 16, 2 dlygate4sd3_1,
                                                                     2 antennanp, 7 tielo
Banks                    2 on clk_core                               2 on clk_core, 2 on clk_cfg
One bank                 slgcp_1 and 8 sdfrbpq_1, tiehi, tielo       as in the lane
Cells                    402                                         1,032
Area                     4,627 um2, 0.75% of the cell area           12,875 um2, 5.2% of the cell area
Reach bound              300 um                                      260 um
=======================  ==========================================  ==========================================

The cell areas are those at placement, port buffers and ties included. Reach is
the Manhattan distance from a point of the rows to the middle of its nearest
cluster, sampled every 10 um along every fifth row, and the script stops if any
point is out of reach or the area is over its bound (1.0% in the lane, 5.5% at
the top). A cluster goes into each grid cell with at least a fifth of its area in
rows, at the centroid of those rows, and then the script adds narrower clusters
where a point is still out of reach. At the top these nine sit in the 16 um strip
of rows west of the lanes, which holds the pixel ports' buffers. Row pieces under
10 um (beside the SRAMs' keep-outs) are not counted. The banks go to evenly spaced
ranks of the clusters along the longer side of their spread, the clocks taking
turns in alphabetical order, so the top has banks in its column at about 600,
1,080, 1,560 and 2,030 um (clk_cfg, clk_core, clk_cfg, clk_core).

The lane's budget follows from its fixed outline. The scan netlist starts at
0.520 of the core less the SRAMs, and the floorplan check holds the starting
utilization, spares included, within 0.01 of 0.52. That leaves 0.53 x 1,169,719
- 608,189 = 11,762 um2, or 1.9% of the cell area. The lane takes 0.75%, which
starts it at 0.524, and its global route at the route stage converged with no
overflow after five extra iterations (release 1.1's needed four), with a demand
1.2% to 1.3% above release 1.1's (runs v1.2-base-1 and v1.2-base). The top's column is about a quarter full, so its spares
are bounded only by their own cost.

Every spare input is tied low, by a tie cell of its cluster with 8 loads at most,
and every output is left open, antenna diodes included. A bank's gate takes its
clock from the domain's clock port before the tree is built and its test enable
from scan_en. Its GATE is tied high, because with GATE held at 0 the timing tool
stops the clock at the gate in shift mode as well, so the chain through the
spares was left unconstrained (run v1.2-base-1). The bank's flops therefore take
every clock edge and hold 0. Its flops have D tied low and RESET_B on the
reset that most of the domain's flops use (``rst_core_n | scan_mode`` in the lane,
``rst_estimator_n`` and ``rst_cfg_sync_n`` at the top), and they are stitched into
the chains with the other flops, so a change that uses them leaves the chain
lengths as they are. The tree builder gives each bank's gated clock its own tree
and balances it like any other gate's.

Every stage keeps the spares as placed. They are FIRM from placement on, so
neither the placer, the legalizer nor a repair moves them (the tree script sets
them FIRM again after the tree, which releases the gates that it held). Gates,
ties and the tie nets are dont_touch from placement on, and the bank gates and
flops from the moment the tree is built, because the tree builder stops on a
dont_touch sink. The flow's tie repair passes over dont_touch ties. The spares
are joined to the supplies before they become dont_touch, because global_connect
passes over dont_touch cells (run v1.2-base-1 found 384 lane spares unconnected).

.. _spec-lane-budgets:

Lane interface budgets
======================

The lane is hardened alone, so each of its ports is given a share of the
clk_core period outside the lane. The period less the 0.26 ns setup uncertainty
is 8.435 ns. Every minimum delay is 0, every input is driven by an
``sg13g2_buf_4`` and every output carries 20 fF, as at the top.

=====================================  ======  ==========  ==========================================
Ports                                  Dir     Outside     Derivation
=====================================  ======  ==========  ==========================================
``px_test_*``                          in      4.0 ns      the top's 3.5 ns plus 0.5 ns for the top's
                                                           port buffer and the 20 um hop
``px_ref_*``                           in      4.8 ns      the top's 4.3 ns plus 0.5 ns
``lane_id``, ``shift_*``,              in      4.0 ns      a top register's clock to Q and up to about
``slot_gnt``, ``slot_nak``,                                1.2 mm of buffered wire from the column,
``slot_id``, ``pd_ready``,                                 leaving 4.4 ns inside
``cfg_valid``, ``cfg_data``,
``scan_in``
``cfg_addr``                           in      2.5 ns      see below
``cfg_rdata``                          out     2.5 ns      see below
``diff_*``, ``stat_*``, ``slot_req``,  out     4.5 ns      3.9 ns from the lane's registers to its
``pd_*``, ``evt_*``                                        east pins, 4.5 ns for the top to reach its
                                                           column registers
``rst_core_n``                         in      3.0 ns      the top's reset synchronizer and the wire to
                                                           four lanes, leaving 5.4 ns for the lane's
                                                           reset tree
``seam_*_in``, ``seam_*_out``          in/out  4.5 ns      3.9 ns out of lane k, the 30 um hop and
                                                           3.9 ns into lane k+1 use 7.9 of 8.435 ns
=====================================  ======  ==========  ==========================================

``cfg_addr`` reaches ``cfg_rdata`` through the 32:1 table multiplexer with no
register in the lane, so the path runs from a top register through the lane and
back to a top register in one period. We split its 8.435 ns as 2.5 ns in the
top, 3.4 ns in the lane and 2.5 ns in the top again, which is why these two
ports have budgets of their own.

In shift every lane port has 12.0 ns outside the lane, in and out, of the 40 ns
period, against 10.0 ns at the top's ports. In func the top's scan ports have
4.0 ns in and out. The chains are idle then, and ``scan_out[15:0]`` comes from
lane pins that the lane's timing model times from clk_core, while
``scan_out[19:16]`` is 0 through its AND gate.

Lane input edges
----------------

The lane's timing view gives each data input a single setup and hold number,
made on one input edge, while the delay inside the lane depends on the edge
that the top delivers. A hold delay cell is the extreme case: an
``sg13g2_dlygate4sd3_1`` takes 0.54 ns at the slow corner on a sharp edge,
about 0.75 ns on a 0.5 ns edge and 1.15 ns on the 1.84 ns edge that release-5's
top delivered at ``u_lane1/shift_x[1]``. The views are therefore made on a
fixed edge of 0.5 ns for setup and an ideal edge for hold, and every data input
carries 0.5 ns as its ``max_transition``, so the top's timing holds each lane
input to the edge that the model was made for.

The bound follows from what the column can drive. A lane's east pins lie within
about 600 um (a band and its channel) of a buffer in the column beside it,
which is 0.11 pF of Metal3 at 0.183 fF/um plus pins of 3 to 29 fF. An
``sg13g2_buf_4`` drives that at about 0.25 ns at slow, and it stays within
0.5 ns up to about 0.31 pF. So one column buffer serves a lane's pins from
anywhere beside it, and only the three inputs whose own wiring inside the lane
is about 0.3 pF (``scan_en``, ``scan_in[1]``, ``slot_id[1]``) need a larger
driver. The lane's own SDC keeps the ``sg13g2_buf_4`` driver of the interface
budgets above, which is the driver that sign-off asks for at every port.

Each input's setup and hold values also carry the lane's own 5% derates, which
the view writer leaves out and flat timing applies inside the lane.

The clock pin needs the same care. Its first tree buffer sits 942 um inside the
lane, so the edge at the pin changes the lane's insertion: on the top's edge
(0.17 to 0.30 ns at slow on the four pins in run candidate-1) it is up to
0.118 ns longer than on the ideal edge of the views. One view edge cannot fit
four lanes whose edges differ, because the view's output arcs carry only the
late delay: made on the slowest edge, they launched later than lane 1's, and
flat hold failed there (run clock-edge-1). The top therefore puts a
``sg13g2_buf_16`` beside each lane clock pin, so that all four lanes see the
same edge, and the views keep the ideal clock edge (runs pin-buffer-1 and
v1.1: flat setup +0.259 ns, flat hold +0.061 ns; in v1.1 the four pins' edges
are 0.090 to 0.097 ns at slow).

.. _spec-resets:

Resets
======

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low. The cfg reset
goes to a ``dpc_reset_sync`` in each clock domain. The core reset goes to one
``dpc_reset_sync`` on clk_cfg only, and a ``dpc_sync2`` behind it, the core
gate, passes it on to the clk_core side and to the AXI front end. Each domain
also keeps a delayed view of the other domain's reset through a ``dpc_sync2``:

======================  ========  ==============  ==========================================
Instance                Clock     Input           Used for
======================  ========  ==============  ==========================================
u_core_reset_in_cfg     clk_cfg   rst_core_n      the core gate
u_core_gate             clk_cfg   (sync2)         u_core_reset_sync and the request
                                                  registers; not cleared by the cfg reset
u_core_reset_sync       clk_core  u_core_gate     every clk_core flop, through eight release
                                                  copies behind its second stage
u_cfg_reset_sync        clk_cfg   rst_cfg_n       every flop of the AXI front end
u_cfg_reset_in_core     clk_core  rst_cfg_n       response registers
u_core_seen_in_cfg      clk_cfg   (sync2)         with the gate, front-end control and the
                                                  three AXI readies
u_cfg_seen_in_core      clk_core  (sync2)         core-side control, no take and no commit
======================  ========  ==============  ==========================================

The core gate falls at the 2nd clk_cfg edge after the pin falls (the 3rd when
the first stage resolves late). At that edge the three AXI readies drop and
the clk_core side enters its reset, so no handshake is taken while the logic
behind the port is in reset, and the readies, take enables and holding
registers change only at clk_cfg edges. The front end's view is the gate ANDed
with u_core_seen_in_cfg, which samples the gate. It falls with the gate, from
the one synchronizer, and rises two clk_cfg edges after it, once the core has
left its reset. The gate has no reset of its own, so a cfg reset never resets
the core, and at power-up the core enters its reset once the gate has sampled
the pin.

u_core_reset_sync has one first stage, one second stage and eight release
copies behind them. Each lane, the estimator, the arbiter and the registers get
a copy of their own, and the eighth serves the rest of the top (the difference
output register, the event registers and u_cfg_seen_in_core). With the second
stage alone driving them, one flop drove the reset pins of about 2,600 top flops
and four lanes, and its buffer tree failed recovery at the slow corner. The
synchronizer's first stage feeds its second stage and nothing else. Each copy
is a flop cleared asynchronously by the second stage (ORed with scan_mode) and
set on the next clk_core edge, so a core reset still reaches every flop at once
and all eight copies release on the same clk_core edge, the third after the
gate rises. A metastable first stage has the same cycle to settle as in a
plain two-flop synchronizer. Synthesis keeps the copies apart through a keep
attribute. An earlier layout (run release-1) gave each reset tree a second
stage of its own, all sampling the first stage, which the sign-off's crossing
check rejects because a synchronizer's first stage must feed one flop.

The lanes use their copy as an asynchronous assert with a synchronous release,
and OR in scan_mode so that shifting never resets a chain. A crossing register
is cleared at once only by the reset of the domain that reads it, so its reader
is itself in reset at that moment, and by its own domain's reset only at its own
clock edge. The request registers are cleared by the core gate, at the clk_cfg
edge at which the core enters its reset, and the response registers by the cfg
reset as it is asserted. Each side also ignores the other while the other's
reset is seen asserted, so a reset of one side leaves no half-taken transfer on
the other.

A core reset alone clears all clk_core flops at once, at the gate's edge: the lane pipelines,
buffer counters, line timers and swath tags, the threshold tables (to 255),
the lanes' copies of ``LINE_PERIOD`` (128) and ``INIT_SHIFT`` (0), the estimator
and ``SHIFT``, the arbiter, the registers and the counters. The difference and
patch outputs go low at that edge. The three readies drop at the same edge and
rise again at the 6th clk_cfg edge after the pin is released, and pixel input is
taken again from the 11th or 12th clk_core edge after the release.

A transfer whose address and data (or read address) were taken up to the gate's
edge, and not yet answered, completes with SLVERR and read data 0. A transfer
held behind another one when the front end sees the reset is marked, and it is
refused when it starts, even if the front end's view is high again by then. No
synchronous front end can reflect a reset that falls just before the response
edge, so a core reset asserted less than two clk_cfg periods before BVALID or
RVALID rises leaves the core's answer. For a transfer taken alone at clk_cfg edge
a, the response rises at clk_core edge 2a+12. A pin that falls before clk_core
edge 2a+8 or earlier gives SLVERR, and one that falls before edges 2a+9 to 2a+12
gives OKAY, because the transfer was committed at edge 2a+5 (a read returns the
value at its commit). A response already presented on B or R is not changed,
and a write of which only AW or only W was taken waits and completes normally
after the reset. Nothing launched before or during the reset reaches the core
after it. Software must write the configuration again after a core reset.

A cfg reset alone empties the AXI front end at once. BVALID and RVALID drop, so
a response that has not been taken is lost, and the master is expected to be
reset with it. The readies stay low until the 4th clk_cfg edge after the pin is
released. A transfer that the core has already committed stays done, and one
that it has captured but not committed is dropped, so a threshold entry is
either written completely or left alone. The pixel path, the estimator, the
arbiter, the registers, the tables and the counters carry on with their
configuration.

With both clocks running, ``rst_core_n`` must be held asserted for at least
three clk_cfg periods (52.17 ns, six clk_core periods) and ``rst_cfg_n`` for at
least one clk_cfg period (17.39 ns, two clk_core periods).

The AXI handshake sets the core reset's bound. u_core_reset_in_cfg falls as
soon as the pin falls, and the core gate falls at the 2nd clk_cfg edge after
it, or at the 3rd when the pin falls inside the setup window of the gate's
first stage. The readies drop at the gate's edge and can still be high until
then. An access presented in the first clk_cfg cycle after the release is
sampled at the first clk_cfg edge after the release, so the readies are low
there only if the release comes after the gate's edge. The latest gate edge is
two clk_cfg periods plus that setup window after the pin falls (a pin that
falls just inside the window of edge e+1 gives a gate edge at e+3), so the pin
must be held for more than two clk_cfg periods plus the window. Three periods
leave one clk_cfg period less the window as margin. For example, a pin that
falls 4.35 ns after edge e and is held for three periods rises 4.35 ns after
e+3, one period after the gate fell at e+2. A write presented in the next cycle
finds the readies low at e+4, and it is taken at e+10, the edge after the
readies rise. The same length also clears the core cleanly: u_core_reset_in_cfg holds the reset until the 2nd clk_cfg edge
after the release, so the gate samples it low at least twice, every clk_core
flop clears asynchronously, and u_core_reset_sync stays low until the third
clk_core edge after the gate rises, which always gives the response flag one
clean edge. The synchronizers at clk_cfg see the stretched reset for at least
two clk_cfg edges.

The cfg reset's bound comes from the request flag. The flag is cleared at a
clean clk_cfg edge at most two clk_cfg edges (4 clk_core periods) after the
assertion, and the core samples that 0 one clk_core edge later, 5 periods after
the assertion. The core's view of the cfg reset ends no earlier than 4 clk_core
edges after the pin rises (two in u_cfg_reset_in_core and two in
u_cfg_seen_in_core), that is at P + 4 periods for a pulse of length P. The core
must not take a request before the flag is clean, so P + 4 > 5 periods, and P
must exceed one clk_core period plus the setup and hold of the sampling flop.
One clk_cfg period covers that with a full clk_core period of margin.

Register crossing
-----------------

The AXI front end passes one request at a time to the clk_core side. The request
registers (valid, write, word address, 26 bits of write data, strobes) are in
clk_cfg and the response registers (valid, error, 32 bits of read data) in
clk_core. The handshake has four phases. The front end raises the request with
its payload, the core takes it, commits it and raises the response, the front
end captures the response and drops the request, and the core drops the
response when it sees the request low. No bit of the crossing goes through a
synchronizer, because the clocks are related and the paths are timed as single
clk_core periods in both directions.

=========  ===================================================================
Edge       Step
=========  ===================================================================
cfg a      AW and W (or AR) taken
cfg a+1    request raised with its payload
core a+1½  payload taken, address decoded
core a+2½  commit, register written or read data captured, response raised
cfg a+3    response captured, request dropped
core a+3½  response dropped
cfg a+6    BVALID or RVALID high with OKAY or SLVERR
=========  ===================================================================

The two cycles between a+3 and a+6 watch for a core reset, so that a response
disturbed by one is answered with SLVERR. The front end sees a core reset at
the core gate's edge, the 2nd clk_cfg edge after the pin falls, so the answer
is SLVERR when the pin falls before clk_core edge 2a+8 or earlier, and the
core's own OKAY when it falls before edges 2a+9 to 2a+12. The core commits a request only when
its clean view of the cfg reset was high one and two clk_core edges after the
take, which blocks the commit of any payload that a cfg reset could have
disturbed.

Buffers and the bank schedule
=============================

Each lane has a test buffer and a reference buffer of 32 lines x 32 words x 64
bits. Each buffer is two ``dpc_sram_512x64`` banks. A row goes to buffer line
(base + row) mod 32, and buffer line *l* lives in bank l[0] at address
{l[4:1], word[4:0]}. Any four consecutive lines hold two even and two odd lines,
so two of the four interpolation rows are in each bank. The rebank note
(:ref:`rebank`) describes the move from the withdrawn macro.

Both banks of a buffer follow a fixed 4-cycle schedule that is locked to the line
slot, so no access waits for another and the latency stays fixed.

=====  ===========================================  ===========================================
Phase  Test buffer                                  Reference buffer
=====  ===========================================  ===========================================
0      write of the new word (bank of its line)     write of the new word (bank of its line)
1      delayed read of row t                        interpolation rows t+i-1 and t+i, one per bank
2      free                                         interpolation rows t+i+1 and t+i+2, one per
                                                    bank
3      patch read, both banks                       patch or seam pre-read, both banks
=====  ===========================================  ===========================================

We count time in a line slot in cycles τ from the cycle in which the slot's sol
beat is on the lane's ``px_test_`` port (τ = 0). The timer forces phase 0 at
τ = -5 of every slot, and phase p then falls at τ = -5 + p + 4k. When L is not a
multiple of 4, one period at the end of the slot before is cut short (τ -8 to
-6). The reads that are locked to the slot lie in τ -4 to 121, inside one grid,
while writes and patch reads take whichever phase comes.

Beat b is on the port at τ = b. Word w is complete when beat 4w+3 is in the port
register at τ = 4w+4, and it is written in phase 0 at τ = 4w+7. At L = 128 the
last words 29, 30 and 31 are therefore written at τ -5, -1 and 3 of the next
slot. The reads for output word w are at τ = 4w-4 (phase 1, reference rows
t+i-1 and t+i and test row t) and τ = 4w-3 (phase 2, reference rows t+i+1 and
t+i+2), and their data is captured two cycles later. The seam pre-read takes the
first four reference phase-3 cycles from τ = -18 on, the last of them always at
τ = -2, and the cutter has every other phase-3 cycle.

The cutter drives its phase-3 address and enable straight to the macro pins
through one 2:1 mux in the phase-3 cycle itself, and gets the data exactly 2
cycles later. This is the one exception to addresses and enables coming straight
from registers, and the cutter drives these signals from flops to keep the path
short.

SRAM timing budget
------------------

The read path through the macro binds the clock. Clock to A_DOUT is 6.50 ns at
the slow corner (1.08 V, 125 C) with a 0.2 ns clock slew and 10 fF of load, and
6.82 ns with the 5% late derate. A period of 8.695 ns less 0.26 ns of setup
uncertainty leaves 1.61 ns after DOUT. The bank select (``sg13g2_mux2_1``, about
0.19 ns derated) and the setup of the capture flop (``sg13g2_sdfrbpq_1``, about
0.33 ns at 0.1 ns data slew) leave about 1.1 ns for the DOUT wire across the
strip channel and for skew between the macro clock pin and the capture flop.
For this reason DOUT is captured by a register next to the pins with at most
the 2:1 bank select in front of it, and write data, address and enables come
straight from registers, apart from the cutter's phase-3 read described above.

Hold binds on the inputs instead. A_DIN needs 1.05 to 1.22 ns of hold at the
slow corner and about 0.45 ns at the fast one, A_ADDR needs 0.85 and 0.34 ns,
and the enables about 0.4 ns. The write, address and enable registers are
therefore given delay cells, which their large setup margin pays for. The
wrappers tie A_DLY to 1, hold the BIST pins inactive and set the bit mask to all
ones. These figures come from the kit's Liberty tables and are estimates until
the routed design is timed with extracted parasitics.

.. _spec-swaths:

Line timer and swaths
=====================

Each lane has a line timer. An accepted sof starts it when it is idle, and L is
sampled from ``LINE_PERIOD`` at that moment. Line slot *n* of the timer starts
n x L cycles after the first sof. While the timer runs, a sol (or sof) is
accepted only in the first cycle of a line slot. A sof there starts a new swath
at once with a new tag and row 0, and a sol there continues the swath. A sol or
sof in any other cycle while the timer runs is ignored and raises
``evt_timing``, which is counted in ``TIMING_ERRORS``.

A line slot with no accepted sol ends the swath with the previous line. The
timer then runs 16 more line slots with no writes (the drain), so the last 16
lines of the swath come out at the same latency as the others. The timer stops
at the start of the 17th slot without a line unless a sof is accepted there, and
after that any sof starts it afresh. A sol that comes while
no swath runs, with the timer idle or in the drain, is ignored and raises
``evt_timing``. The lane takes the cycle of an accepted sol and the 127 cycles
after it as the line's beats, and it does not check valid inside the line.

The swath tag is a 2-bit counter that is incremented at every accepted sof.
The counter is 0 after a core reset, so the first swath carries tag 1.
Each row written carries its tag, and each output line, statistics beat and
patch descriptor carries the tag of its swath. A row index outside 0 to N-1 of
the output line's swath reads the edge row instead (the index is clamped to 0
or N-1).

A new swath may therefore start in two ways:

* on the old swath's line timing, at the first cycle of any line slot, while
  the old swath runs or drains. The timer keeps running with the L it sampled
  when it started, even if ``LINE_PERIOD`` has been written since.
* after the drain, when the timer is idle. The new swath then samples
  ``LINE_PERIOD`` afresh.

Each output line leaves in its own line slot, and slots cannot overlap because L
is at least 128, so the two swaths cannot meet on the difference stream. Each
write falls in phase 0 of a slot that the timer defines, and a new swath cannot
write in a phase that the old swath's reads use.

For example, take an old swath with L = 200 whose last line starts at cycle 0,
and a source that sends a new swath with a period of 128 from cycle 200. The sof
at cycle 200 is on the old timing, so it is accepted, but the timer keeps its
200-cycle slots. The new sol at cycle 328 is not at a slot start (400), so it is
ignored and counted, and the slot at 400 has no sol, which ends the one-line
swath. The source must wait until the timer stops at cycle 18 x 200 = 3,600,
after which a sof starts it afresh with another period. A sof that is 2 cycles off the old
timing is likewise ignored and counted, because it would put its writes in
phase 2, where interpolation reads occupy both reference banks.

.. _spec-line-budget:

Line budget
===========

The difference for test line t is produced while input row W = t + 16 is
written. The vertical shift has an integer part i from -8 to +7 and a 6-bit
fraction, and the horizontal shift j has the same range. The 32 buffer lines
hold rows W-31 to W, and all of them are in use.

==============================================  ===================================
Use                                             Rows relative to the row written (W)
==============================================  ===================================
interpolation, rows t+i-1 to t+i+2              W-25 to W-7
delayed test row t                              W-16
test patch, rows t-7 to t+8                     W-23 to W-8
reference patch, rows t+i-7 to t+i+8            W-31 to W-1
row being written                               W
==============================================  ===================================

Row W-31+k is overwritten by row W+1+k, so a patch window must read its oldest
reference row during the next line slot at the latest. The cutter reads the
oldest rows first, and a window that cannot read a row before it is overwritten
becomes a bare descriptor (see :ref:`spec-patch`).

.. _spec-latency:

Latency
=======

The difference for test beat b of line t leaves the lane's ``diff_`` port
exactly 16 x L + 11 cycles after that beat was on the lane's ``px_test_`` port.
The top registers ``diff_`` once more, so the latency at the top ports is
exactly 16 x L + 12 cycles. At L = 128 that is 2,060 cycles. The latency holds
for every L from 128 to 4095, through the drain and across back-to-back swaths,
and no contention can change it because no buffer access ever waits.

``diff_valid`` is high for the 128 beats of every output line t = 0 to N-1 of
every swath, ``diff_sol`` is high on beat 0 and ``diff_sof`` on beat 0 of line 0.

The 16 line periods are the buffer. The 11 cycles are the lane's output pipeline
in slot W, counted in τ as for the bank schedule:

========  =========================================================================
τ         Step
========  =========================================================================
-22       line start, shift table read, line record taken from the slot history
-21       i, j, fractions, the four rows clamped to the swath, weights from the ROMs
-20       buffer lines of the four rows
-18..-2   seam pre-read of words 30 and 31 of the four rows
4w-4      reads of word w (phase 1), and 4w-3 (phase 2)
p+2       vertical pair p (columns 2p and 2p+1) in the vertical output register
7+b       tap selection for beat b
8+b       window register
9+b       products
10+b      horizontal sum, rounding and clamp, comparison with the test pixel
11+b      ``diff_`` and the cutter's detection input registered
139       end of the line for the cutter
142       ``stat_valid``
========  =========================================================================

Test beat b of row t entered at τ = b of slot t, and its difference leaves at
τ = 11 + b of slot t + 16, which is 16 x L + 11 cycles later. The test row is
read with the reference in phase 1 and delayed by 12 cycles as a two-pixel
stream to meet the comparator.

.. _spec-arithmetic:

Difference pipeline
===================

The model and the RTL share the integer arithmetic below exactly. All shifts
``>>>`` are arithmetic (floor), and rdiv(a, d) rounds a/d half away from zero.

Shift and taps
--------------

A shift (sx, sy) is a 10-bit two's complement number in units of 1/64 pixel
(-512 to 511). The integer parts are j = sx >>> 6 and i = sy >>> 6 (-8 to 7)
and the fractions are fx = sx & 63 and fy = sy & 63. For example sx = -100
gives j = -2 and fx = 28, which is -2 + 28/64 = -1.5625 pixels.

The four-tap weights are 64 times the Keys cubic (a = -0.5) at distances 1+f,
f, 1-f and 2-f, for the fraction n (0 to 63):

.. code-block:: text

   w_m1(n) = rdiv(-n^3 + 128 n^2 - 4096 n, 8192)
   w_p1(n) = rdiv(-3 n^3 + 256 n^2 + 4096 n, 8192)
   w_p2(n) = rdiv(n^3 - 64 n^2, 8192)
   w_0(n)  = 64 - w_m1(n) - w_p1(n) - w_p2(n)

The horizontal weights depend on HTAPS = 2h + 2, and the taps sit at columns
x+j-h to x+j+h+1:

* HTAPS = 2 (h = 0), the value built, is linear, with weights 64-n and n.
* HTAPS = 4 (h = 1) uses the four-tap weights above.
* HTAPS = 6 (h = 2) uses the 6-point Keys kernel at distances 2+f, 1+f, f, 1-f,
  2-f and 3-f, with each weight rdiv(64 K(s)) computed exactly in rationals and
  the weight at distance f equal to 64 less the other five.

.. code-block:: text

   K(s) = 4/3 s^3 - 7/3 s^2 + 1                     0 <= s < 1
   K(s) = -7/12 s^3 + 3 s^2 - 59/12 s + 15/6        1 <= s < 2
   K(s) = 1/12 s^3 - 2/3 s^2 + 7/4 s - 3/2          2 <= s < 3

Some weights as a check:

=====  ====================  ============================
n      four-tap              six-tap
=====  ====================  ============================
0      0, 64, 0, 0           0, 0, 64, 0, 0, 0
1      0, 63, 1, 0           0, -1, 64, 1, 0, 0
16     -5, 56, 15, -2        1, -6, 56, 16, -3, 0
32     -4, 36, 36, -4        1, -6, 37, 37, -6, 1
48     -2, 15, 56, -5        0, -3, 16, 56, -6, 1
=====  ====================  ============================

Vertical and horizontal pass
----------------------------

For output line t, lane column x (0 to 255), test pixel T(t, x) and reference
pixel R(r, c), with rows clamped to the swath and columns taken across the seams
and clamped at the swath's outer edges (lane 0 column below 0 reads column 0,
lane 3 column above 255 reads column 255):

.. code-block:: text

   V(c)  = (w_m1 R(t+i-1,c) + w_0 R(t+i,c) + w_p1 R(t+i+1,c) + w_p2 R(t+i+2,c) + 4) >>> 3
   H(x)  = sum over k = 0 .. HTAPS-1 of wh_k V(x+j-h+k)
   ir(x) = clamp((H(x) + 256) >>> 9, 0, 255)

V is a 13-bit signed number at a scale of 8 and spans -255 to 2,295 for any
fraction. H spans at most -46,920 to 177,480 (HTAPS = 6), which needs 19 bits.

Comparator
----------

.. code-block:: text

   d     = |T(t,x) - ir(x)|
   thr   = table[ir(x) >> 3]
   det   = inspected and (d > thr)
   pixel = inspected ? {det, d} : {1, 8'h00}

The 9-bit difference pixel carries the flag in bit 8. The code flag 1 with a
difference of 0 means "not inspected", and a detection cannot produce it
because a detection needs d > thr >= 0. A pixel is inspected when all four rows
t+i-1 to t+i+2 are inside 0 to N-1 of its swath and, in lane 0, x+j-h >= 0, and
in lane 3, x+j+h+1 <= 255. The inner seams do not make a pixel not inspected.
The threshold table resets to 255 in all entries, which detects nothing.

.. _spec-seams:

Seams between lanes
===================

Output x of a lane needs reference columns x+j-h to x+j+h+1, so at the extreme
shifts (j = -8 and +7) it needs 8 + h columns of each neighbour. That is 8
columns at HTAPS = 2, 9 at 4 and 10 at 6, and the exchange is sized for 10 in
every build. Lane k sends the
vertical-pass results of its own first 10 columns to lane k-1 and of its last 10
columns to lane k+1, and receives the same from its neighbours. Each beat
carries two 13-bit V values, the lower column in bits 12:0.

The next lane computes its first 10 columns at the start of its line, long
before lane k needs them at the end of its line, and lane k holds them in
registers. The previous lane must supply its last 10 columns at the start of
the line, so it reads words 30 and 31 of the four interpolation rows in the
seam slots as soon as the line's shift is loaded, runs them through a small
vertical MAC of its own and sends the result before lane k's first
interpolation read. At the swath's outer edges the top ties the seam inputs to
0, and lanes 0 and 3 replicate their edge column by lane_id instead.

Each lane sends five beats in each direction for every output line, and all
lanes keep the same line timing, so a beat arrives in the same τ as it is sent.

=======================  ===============  =========================================
Port                     τ of the beats   Columns (lower, upper)
=======================  ===============  =========================================
``seam_next_out``        -1, 0, 1, 2, 3   248/249, 250/251, 252/253, 254/255,
                                          246/247 from the pre-read MAC
``seam_prev_out``        3, 4, 5, 6, 7    0/1, 2/3, 4/5, 6/7, 8/9 from the vertical
                                          output register
=======================  ===============  =========================================

The receiver counts only beats with valid high. Between beats the sender holds
the data of its last beat, so each set of seam wires toggles only in its five
beats of a line. The previous lane's 10 columns are in place at the end of τ = 6, before the first tap selection at τ = 7, and
the next lane's are in place at the end of τ = 133, in time for the last beats
of the line. Lane 0 ignores ``seam_prev_in`` and lane 3 ignores ``seam_next_in``.

.. _spec-stats:

Line statistics
===============

The statistics use the inspected pixels with 0 <= x+j and x+j+1 <= 255, which
are the lane's own columns only:

.. code-block:: text

   e  = T(t,x) - ir(x)                    9-bit signed
   gx = (V(x+j+1) - V(x+j)) >>> 3          11-bit signed
   gy = R(t+i+1, x+j) - R(t+i, x+j)        9-bit signed

``stat_xe``, ``stat_xx``, ``stat_ye`` and ``stat_yy`` are the sums of gx*e,
gx*gx, gy*e and gy*gy over the line, in 32-bit two's complement. With gx within
-319 to 318 a lane's sum of gx*gx stays below 2^25, so none of the sums can
wrap. A lane sends one ``stat_valid`` beat for every output line, 4 cycles after
the line's last difference beat (τ = 142, within the bound of 8 cycles that the
estimator's budget assumes). The four sums are valid in that cycle only. The
beat carries the line's swath tag, the line index mod 4 and ``stat_first`` (line
0 of the swath).

.. _spec-estimator:

Alignment loop
==============

Estimator
---------

The estimator in the top adds the four lanes' sums into 34-bit signed totals
SXE, SXX, SYE and SYY and computes, for x and alike for y:

.. code-block:: text

   q_x      = sign(SXE) * min(floor(64 |SXE| / SXX), 1023)      (no update when SXX = 0)
   delta_x  = (gain_x * q_x) >>> 4
   sx(n+2)  = clamp(sx(n+1) + delta_x, -512, 511)

gain_x is the unsigned 8-bit field of ``LOOP_GAIN`` in 1/16 units, so 16 is a
gain of one, and delta spans -16,305 to 16,304 before the clamp. SXX = 0 leaves
sx(n+2) = sx(n+1). Two dividers work side by side, one for each axis.

As an example, with gain_x = 8 (one half), SXE = 3,000 and SXX = 96,000, q_x =
floor(192,000 / 96,000) = 2 and delta_x = 16 >>> 4 = 1, so the next shift moves
by 1/64 pixel.

Lines 0 and 1 of every swath use ``INIT_SHIFT``. A statistics beat with
``stat_first`` restarts the estimator from ``INIT_SHIFT`` (sx(1) = INIT), so the
first correction of a swath is INIT plus the delta of its own line 0. The
result for line n+2 is sent once on ``shift_`` with ``shift_tag`` = ``stat_tag``
and ``shift_line`` = (``stat_line`` + 2) mod 4, within 48 cycles of
``stat_valid``. ``SHIFT`` holds the last shift sent.

The estimator is a sequencer that starts at ``stat_valid`` and sends its result
32 cycles later:

=======  ======================================================================
Cycle    Step
=======  ======================================================================
0        the four lanes' sums, tag, line index and first flag captured
1 to 5   four-lane sums, one lane a cycle, lower 17 bits one cycle ahead of the
         upper 17 bits with its carry
6        dividers loaded with \|SXE\| and SXX (and y alike), sign and zero tests
7 to 28  11 quotient bits, 2 cycles each (35-bit subtraction split at bit 18)
29       gain times quotient (8 x 10 bits, unsigned)
30       signed step, (sign ? -p : p) >>> 4
31       base plus step, clamped to -512 to 511, base = ``INIT_SHIFT`` after
         ``stat_first``, else the last shift sent
32       ``shift_valid`` high for one cycle
=======  ======================================================================

The first quotient bit compares 64 \|SXE\| with 1024 SXX, so it is the
saturation flag (q = 1023). SXX and SYY are sums of squares and are treated as
unsigned. The gain is read at cycle 29 and ``INIT_SHIFT`` at cycle 31, so a
register write takes effect for the next result that reaches those stages.

Shift table in the lane
-----------------------

Each lane keeps a 2-entry table indexed by line parity, and each entry holds a
shift with its {tag, line mod 4}. At the shift load point of line m (m >= 2)
the lane uses the entry whose {tag, line mod 4} equals line m's own and then
clears it. If none matches, it keeps line m-1's shift and pulses
``evt_shift_late``, which is counted in ``SHIFT_LATE``. Lines 0 and 1 use the lane's copy of ``INIT_SHIFT``.

The tag in the key keeps a correction from one swath out of the next. Take two
swaths back to back where the old swath's last line is compared at i = -3. Its
statistics arrive after the new swath's first line has loaded its shift, and
they produce an entry with the old tag for a line that does not exist. The new
swath's line 2 looks for its own tag and finds only the entry made from its
own line 0, and the new swath's line 0 statistics have already restarted the
estimator from ``INIT_SHIFT``. The new swath's first two lines use the initial
shift and its later lines see no correction from the old swath. A stale entry
with a matching tag cannot survive either, because line 0 of every swath
writes the parity 0 entry and line 1 the parity 1 entry.

The n to n+2 window
-------------------

We count cycles from the first difference beat of line n at the lane port. Line
n's last beat leaves at cycle 127 and its statistics S cycles later. Line n+2's
first beat leaves at 2L, and its shift is loaded R cycles before that from a
table that takes A cycles to write. The estimator therefore has

.. code-block:: text

   window = 2L - R - 127 - S - A

cycles from ``stat_valid`` to the last ``shift_valid`` that still counts. At
L = 128 this is L + 1 - R - S - A, and it grows by two cycles for every cycle
of L above 128.

=====  ==================  ======  ===============================================
Term   Stage               Cycles  Where
=====  ==================  ======  ===============================================
R      shift load lead     33      lane, load at τ = -22, first beat at τ = 11
S      statistics tail     4       lane, ``stat_valid`` at τ = 142
A      shift table write   1       lane, ``shift_valid`` at τ = -23 at the latest
E      estimator           32      top, ``stat_valid`` to ``shift_valid``
=====  ==================  ======  ===============================================

At L = 128 the window is 256 - 33 - 127 - 4 - 1 = 91 cycles, so a shift sent 91
cycles after ``stat_valid`` is still used and one sent 92 cycles after it is
late. The estimator needs 32 of them, within its budget of 48, which leaves 59
cycles of margin. The window is also 31 cycles more than the 60 cycles that the
estimator must be given at L = 128.

.. _spec-patch:

Patch path
==========

Windows
-------

A detection at line t, lane column x opens a window of test rows r0 to r0+15
and test words w0 and w0+1:

.. code-block:: text

   r0  = clamp(t - 7, 0, max(N - 16, 0))
   w0  = clamp(floor((x - 4) / 8), 0, 30)
   jw  = (sx + 256) >>> 9
   rr0 = clamp(r0 + i, 0, max(N - 16, 0))
   wr0 = clamp(w0 + jw, 0, 30)

The clamps hold for a swath of any length, while the descriptor carries t mod
2048. Each row index is clamped to 0 to N-1 when it is read. The reference window is
rows rr0 to rr0+15 and words wr0 and wr0+1, where (sx, sy) is the shift used for
line t and jw is the horizontal shift rounded to whole words (-1, 0 or +1).

Detections are taken in raster order (line, then column). A beat with one or
both pixels flagged is one detection, at the first flagged column (x = 2b, or
2b+1 when only pixel 1 is flagged), and the other pixel always falls into the
same window. ``evt_detect``, ``DETECTIONS`` and ``WINDOW_DROPS`` count
detections in this sense. A detection merges into an open window when x lies in
its words (x[7:3] is w0 or w0+1). The rows need no check, because a window is
only open from its first line up to line r0+15 of its own swath. Otherwise the detection opens a
new window if a table entry is free, or it is dropped (``evt_window_drop``,
nothing queued). A window closes 2 cycles after the end of line r0+15, or of its
swath's last line if that comes first, so a detection in the first beat of the
next line already sees the window closed.

The table has 4 entries, used as a queue in opening order. An entry holds the
window's last row, w0, wr0, its first test and reference buffer lines, the
steps for clamping at N-1, the tag, t mod 2048, x, the fields of descriptor
word 1, the slot, its state and a read pointer for each buffer. An entry is free
again only when its window has closed and its descriptor has been sent on
``pd_``. A detection can therefore be dropped with fewer than 4 windows open
while a closed window still waits to send, for example behind a full
descriptor queue.

Near the top of a swath the reference window can reach rows that are not yet
written.
For t < 7 the test window starts at r0 = 0, and a vertical shift with i > t puts
rr0 = i, so the reference window needs rows up to i+15 while only rows up to
t+15 are complete. The cutter then holds the window, without reads, for rr0 - t
line ends. If the swath ends meanwhile, rr0 is clamped to N-16 at that moment
and rem_y moves with it. For example, at t = 0, i = +7 and N = 17, rr0 =
clamp(7, 0, 1) = 1, which is known only at slot 17, one slot after the
detection. In every other case N is known when the window opens, because r0 and
rr0 are clamped by N only when the swath ended before the rows they name were
written. A record sent before its swath ends carries rem_y from the rr0 known
then.

Reads, slots and deadlines
--------------------------

A detection in cycle c opens its window at the end of c+1, and ``slot_req``
rises in c+3. The cutter has one request out at a time, for the oldest window
not yet answered. On ``slot_nak`` it sends a bare descriptor with reason 1 (no
slot) and pulses ``evt_slot_drop``. With a slot it reads the 64 words from both
buffers in the phase-3 cycles and sends them as ``pd_addr`` 0 to 31 (test row k
word h at 2k+h) and 32 to 63 (reference, likewise), followed by the descriptor
beat with ``pd_desc`` = 1. Windows are read and sent one after the other in
opening order.

Each buffer is read in pairs of rows, (k, 0), (k+1, 0), (k, 1), (k+1, 1) for
k = 0, 2 and so on up to 14, so two items in a row lie in different banks. In
each phase-3 cycle the cutter reads the next item of each buffer, and the one
after it when that is in the other bank. That is up to 2 test and 2 reference
words a phase-3 cycle, and 64 words in 16 phase-3 cycles (64 cycles) when
``pd_`` keeps up and the seam pre-read leaves the reference cycles free.

Right after the grant the cutter reads the first two reference rows (4 words)
into a holding register in the first two phase-3 cycles, whatever ``pd_`` is
doing, and sends them first. Two landing banks of 4 words (test and reference,
even and odd) take the bulk reads, and a read is only planned into an empty
bank. The cutter thus buffers 12 words plus its ``pd_`` output register.

Each word of a window not yet read is checked against its overwrite deadline.
A read of (line, word) is on time if it comes in a phase-3 cycle before the
phase-0 write of that buffer line and word. The cutter compares every buffer
write with every unread item of each window. At the opening it also checks,
from a record of which of the last 9 slots have written their line, whether the
window's oldest rows have already been written over. That happens when r0 is
clamped to N-16 with i < 0 and the next swath follows at once, for example.
While a window waits for reference rows that are not written yet, the writes of
those rows are their first writes and do not count. A window that misses stops reading, sends the words it has already
read, and then sends a bare descriptor with reason 2 and ``pd_free`` = 1
(``evt_deadline_drop``). A missed window that is then refused a slot is sent
with reason 1. A window with a slot is never sent as a patch with a row taken
from a later line.

The deadlines at L = 128 are as follows. The oldest reference row (W-31, at
i = -8) is overwritten in the next line slot at word wr0, about 104 cycles
after the detection. The holding read has it at most 13 cycles after the
detection when the slot is answered at once (grant in c+4, phase-3 reads by
c+9 and c+13), plus 4 cycles for each other lane ahead in the slot round-robin
and 4 for each phase-3 cycle taken by the seam pre-read. Each later reference
row has one more line period, and the test rows (W-23 to W-8) have 8 more.
After the holding read a window must therefore move 4 words every 128 cycles,
and the arbiter guarantees at least 4 words every 81 cycles even with four lanes
waiting behind back-to-back records (see below).

A lane reads its windows one after the other, so at i = -8 a window that waits
behind an earlier window of its lane can miss its deadline even with
``patch_ready`` high and free slots. It is then sent bare with reason 2. For
example, at L = 128 and i = -8, two defects in each of the four lanes on one
line, at columns 10 and 66, give five patches and three bare records with
reason 2.

Staging and output
------------------

The top's staging SRAM (``dpc_sram_512x64``) holds 8 slots of 64 words, slot s
at addresses 64s to 64s+63. The pending-descriptor queue
(``dpc_sram_256x32``) holds 128 descriptors of two words each, word 0 at the
even and word 1 at the odd address.

Slot grants
   The arbiter answers one lane a cycle. It takes the first lane with
   ``slot_req`` high in round-robin order, starting after the lane answered
   last, and answers it in the next cycle with ``slot_gnt`` and the lowest free
   slot on ``slot_id``, or with ``slot_nak`` when all 8 slots are busy. A slot
   released by ``pd_free`` is free from the cycle after that descriptor beat
   moves. A slot released by a record is free from the cycle after its 64th word
   has been read, which is at least 4 cycles before the record's last beat
   leaves the port, because the words wait in the output's prefetch buffer.

Staging port
   The port does one access a cycle, and its enable, address and data come
   from registers. The output plans its reads two cycles ahead, and lanes get
   ``pd_ready`` (one lane at a time, round-robin over the lanes with
   ``pd_valid`` high) only for cycles that the output has not claimed, so a lane
   write and an output read do not meet and no read is cancelled. A beat
   that moves in cycle c is written in cycle c+1. Lanes are granted only while
   the descriptor queue has room, because the next beat of a lane may be its
   descriptor.

Records
   A started patch record owns the port while its prefetch has room, which
   with ``patch_ready`` high is 64 consecutive read cycles, so the record leaves
   as 65 beats on consecutive cycles (the descriptor, 32 test words, 32
   reference words, with ``patch_last`` on beat 65). A bare descriptor is a
   1-beat record and uses no staging read. Queued bare records leave one every
   8 clk_core cycles with ``patch_ready`` high. Between two patch records the lanes
   keep the port for 16 cycles after the last read of the previous record
   whenever a lane has a beat waiting. With no lane waiting the next record
   starts at once.

Lanes therefore write in every cycle in which the output does not read,
including every cycle with ``patch_ready`` low, and a host that stalls in
mid-record does not block a staging write. The sustained rate is one patch pair
per 128 port cycles, 64 for its writes and 64 for its reads.

The 16-cycle gap bounds a lane's wait even when complete records queue up, for
example after a long host stall. With ``patch_ready`` high and the queue not
full, a lane's beat waits at most 72 cycles from ``pd_valid`` to its move:

==========================================================  ======
Cause                                                       Cycles
==========================================================  ======
reads of a record that has just started                     64
descriptor beat of that record                              1
other lanes ahead in the round-robin                        3
queue push buffer held by other lanes' descriptors          4
==========================================================  ======

After that the waiting lanes share 16 port cycles in every 64 + 1 + 16 = 81, so
each of n waiting lanes moves at least floor(16 / n) beats every 81 cycles (4
with all four lanes waiting). Without the gap a lane would get one cycle in
every 65 while the records drain. The cost is that a patch record starts at
most every 81 cycles while lanes keep writing, which does not reduce the
sustained rate.

Queue
   Descriptors enter a 2-entry push buffer and are written as two words. The
   single port does a whole push (2 writes) or a whole pop (2 reads) at a time,
   and a pop goes first when both are wanted, so a push waits at most 2
   cycles. A popped descriptor can wait in the output's prefetch before its
   record starts, and it still counts as queued until then. When 128
   descriptors are queued in all, no lane gets ``pd_ready`` until a record starts,
   so nothing is lost in the arbiter and the lanes' own deadline rule decides
   what happens to their windows.

Descriptor
----------

The descriptor is 64 bits, word 0 in bits 31:0 and word 1 in bits 63:32.

=========  =======  ===================================================================
Word       Bits     Field
=========  =======  ===================================================================
0          31       patch (1 with a patch pair, 0 for a bare descriptor)
0          30:29    lane
0          28:27    swath tag
0          26:16    t mod 2048
0          15:8     x (lane column of the detection that opened the window)
0          7:5      reason (0 patch, 1 no slot, 2 deadline)
0          4:0      w0
1          31:20    rem_y = 64 (r0 - rr0) + sy, 12-bit signed, 1/64 pixel
1          19:8     rem_x = 512 (w0 - wr0) + sx, 12-bit signed, 1/64 pixel
1          7:4      t - r0 (0 to 15)
1          3:0      0
=========  =======  ===================================================================

rem_y and rem_x give the offset that remains between the two windows after the
rounding to whole words and the clamping. Test patch pixel (row k, column c)
lines up with reference patch position (k + rem_y / 64, c + rem_x / 64). Without
clamping, rem_y is fy (0 to 63) and rem_x is sx - 512 jw (-256 to 255, at most 4
pixels). With clamping, both stay within -512 to 511, which the 12-bit fields
hold.

Two examples show the clamped case. In lane 1 a detection at column 3 gives w0
= 0, and with j = -8 (sx = -512) jw = -1 and wr0 is clamped from -1 to 0. rem_x
is 0 + (-512), so test patch column c lines up with reference patch column c - 8
and the left 8 columns of the test patch have no partner in the reference
patch. At t = 9 with i = -8 (sy = -512 + fy), r0 = 2 and rr0 is clamped from -6
to 0, so rem_y = 128 - 512 + fy = -384 + fy, an offset of -6 rows plus the
fraction.

Register map
============

The AXI4-Lite target decodes a 12-bit byte address and 32-bit data. An access
returns OKAY unless stated otherwise. Reads of unused bits return 0.

=============  ===============  ==========  ============  ==================================
Address        Name             Access      Reset         Fields
=============  ===============  ==========  ============  ==================================
0x000          ID               RO          0x4D445043    ASCII "MDPC"
0x004          CTRL             RW          0             [0] count_enable
0x008          LINE_PERIOD      RW          128           [11:0] L, writes below 128 store 128
0x00C          INIT_SHIFT       RW          0             [9:0] x, [25:16] y
0x010          LOOP_GAIN        RW          0             [7:0] gain x, [15:8] gain y
0x014          SHIFT            RO          0             [9:0] x, [25:16] y, last shift sent
0x018          STATUS           RO          0             [7:0] busy staging slots,
                                                          [15:8] queued descriptors (0 to 128),
                                                          [23:16] queue high-water mark
                                                          (release 1.2), wstrb[2] clears
0x020          LINES            RO, W clr   0             output lines of lane 0
0x024          DETECTIONS       RO, W clr   0             detections, four lanes
0x028          WINDOW_DROPS     RO, W clr   0             ``evt_window_drop``, four lanes
0x02C          SLOT_DROPS       RO, W clr   0             ``evt_slot_drop``, four lanes
0x030          DEADLINE_DROPS   RO, W clr   0             ``evt_deadline_drop``, four lanes
0x034          TIMING_ERRORS    RO, W clr   0             ``evt_timing``, four lanes
0x038          STREAM_ERRORS    RO, W clr   0             ``evt_stream``, four lanes
0x03C          SHIFT_LATE       RO, W clr   0             ``evt_shift_late``, four lanes
0x040          PATCH_RECORDS    RO, W clr   0             65-beat records sent
0x044          BARE_RECORDS     RO, W clr   0             1-beat records sent
0x100-0x17C    THRESHOLD[k]     RW          255           [7:0], k = (address - 0x100) / 4
=============  ===============  ==========  ============  ==================================

Shifts are two's complement in 1/64 pixel and gains are unsigned in 1/16 units.
The counters are 32 bits wide and wrap, count only while count_enable is 1, and
are cleared by a write. A threshold write goes to all four lanes and a read
returns lane 0's entry. Byte strobes, unmapped addresses and the outcome of
each collision are given in the interface specification
(:ref:`interface-registers`).

Power grid
==========

The lane's grid is built as follows:

============  ==================================================================
Layer         Lane grid
============  ==================================================================
Metal1        followpin rails, 0.44 um
Metal4        VDD and VSS straps in pairs, 2.2 um wide and 2.0 um apart, at a
              pitch of 75.6 um
Metal5        straps 2.0 um wide every 30.24 um for each net, across the whole
              lane including the SRAMs
TopMetal1     VDD and VSS straps in pairs, 4.0 um wide and 2.0 um apart, at a
              pitch of 75.6 um over the full height, which are the lane's supply
              pins
============  ==================================================================

The SRAMs' LEF obstructs only Metal1 to Metal4, so the Metal5 straps run over
them. Each SRAM has its Metal4 VDD pins only in the 38.8 um next to its pin
edge. That strip is wider than the 30.24 um strap pitch plus a strap and its via
enclosure, so a VDD strap always lands on it, and the VDDARRAY and VSS pins are
crossed as well. The upright SRAMs connect from Metal4 to Metal5 only.

The top uses the same core grid in its column and adds TopMetal2 straps 6.0 um
wide at a 60 um pitch across the die, which are its own supply pins. These
connect to the lanes' TopMetal1 pins only, and the lane grid's halo (2 um west
and east, 15 um north and south) keeps any grid out of the lane channels. Over
the rotated SRAMs the Metal4 pins run east to west, parallel to Metal5, so each
of them gets TopMetal1 straps 2.0 um wide at a 20 um pitch, with stacked vias
down to Metal4 and up to TopMetal2. The flow's grid step checks VDD and VSS
with OpenROAD's ``check_power_grid``, which passes at both levels. The top
gives a warning (PDN-0110) for a TopVia2 skipped at the die edge.

The static drop may reach 3% of the supply on each rail in total. The drops of
the two levels add, so we give 1.5% to the lane and 1.5% to the top, which is
18 mV of the 1.2 V supply at each level at the typical corner where the drop is
judged. The lane is fed at its TopMetal1 pins, which is where the top's grid
reaches it.

The top is fed where the chip would feed it. The block sits inside the image
ASIC's core, so its supply comes down from flip-chip bumps above it rather
than from a ring at its edge, and we model those bumps as the feed points. They
form a 180 um square array over the whole die, starting 98.4 um from its west
edge, with VDD and VSS
alternating along every row and column. Each bump lands on the TopMetal2 strap
of its own net under it, a VDD bump on a VDD strap and a VSS bump on the VSS
strap 30 um below. Bump (i, j), with i = 0 to 19 and j = 0 to 12, stands at:

=====  ========================  ==============
Net    x (um)                    y (um)
=====  ========================  ==============
VDD    98.4 + 180 i, i + j even  128.9 + 180 j
VSS    98.4 + 180 i, i + j odd   98.9 + 180 j
=====  ========================  ==============

This gives 130 points for each net, with a bump every 360 um along a row and a
row every 180 um, on one strap in three. The drop along the straps between
bumps, through the TopMetal1 and stacked vias of the column, and into the
lanes' TopMetal1 pins is therefore counted, which a feed over every strap would
hide. 180 um is a usual pitch for an area array of bumps.

For scale, the top draws about 227 mW at the typical corner (11 mW of its own
and 54 mW for each lane, from the lane's own run), or about 190 mA, so each
bump carries about 1.5 mA. Run release-1 shows a worst static drop of 1.05 mV
(0.087%) on VDD and 1.16 mV (0.097%) on VSS with these feed points, and the lane
1.28 mV (0.107%) on VDD at its own pins. These figures
are estimates, because each lane's 54 mW is drawn through its TopMetal1 pins as
a whole rather than from its own cells.
