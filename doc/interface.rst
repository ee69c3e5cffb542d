.. _interface:

====================
Medick-DPC interface
====================

``dpc_top`` takes four pixel ports on its west edge, sends the difference
stream and the patch stream from its east edge, and is configured over
AXI4-Lite on its north edge. The pixel and result ports run on clk_core and
the AXI4-Lite port on clk_cfg. The arithmetic behind the difference stream,
the statistics and the descriptors is given in :ref:`spec-arithmetic` and the
sections after it.

Top ports
=========

=============================  =====  =====  ========  =====  ================================================
Port                           Dir    Width  Clock     Edge   Notes
=============================  =====  =====  ========  =====  ================================================
``clk_core``                   in     1                east   115 MHz
``rst_core_n``                 in     1      async     east   active low
``clk_cfg``                    in     1                north  synchronous divide-by-2 of clk_core
``rst_cfg_n``                  in     1      async     north  active low
``px_test0_valid``             in     1      clk_core  west   lanes 0 and 1
``px_test0_sol``               in     1      clk_core  west
``px_test0_sof``               in     1      clk_core  west
``px_test0_data``              in     32     clk_core  west   lane 0 in [15:0], lane 1 in [31:16]
``px_test1_*``                 in     1/32   clk_core  west   lanes 2 and 3, same layout
``px_ref0_*``, ``px_ref1_*``   in     1/32   clk_core  west   reference, same layout as the test ports
``diff_valid``                 out    1      clk_core  east
``diff_sol``                   out    1      clk_core  east
``diff_sof``                   out    1      clk_core  east
``diff_data``                  out    72     clk_core  east   lane k in [18k+17:18k]
``patch_valid``                out    1      clk_core  east
``patch_ready``                in     1      clk_core  east
``patch_last``                 out    1      clk_core  east
``patch_data``                 out    64     clk_core  east
``s_axi_awvalid``              in     1      clk_cfg   north
``s_axi_awready``              out    1      clk_cfg   north
``s_axi_awaddr``               in     12     clk_cfg   north
``s_axi_wvalid``               in     1      clk_cfg   north
``s_axi_wready``               out    1      clk_cfg   north
``s_axi_wdata``                in     32     clk_cfg   north
``s_axi_wstrb``                in     4      clk_cfg   north
``s_axi_bvalid``               out    1      clk_cfg   north
``s_axi_bready``               in     1      clk_cfg   north
``s_axi_bresp``                out    2      clk_cfg   north
``s_axi_arvalid``              in     1      clk_cfg   north
``s_axi_arready``              out    1      clk_cfg   north
``s_axi_araddr``               in     12     clk_cfg   north
``s_axi_rvalid``               out    1      clk_cfg   north
``s_axi_rready``               in     1      clk_cfg   north
``s_axi_rdata``                out    32     clk_cfg   north
``s_axi_rresp``                out    2      clk_cfg   north
``scan_en``                    in     1                south
``scan_mode``                  in     1                south
``scan_in``                    in     20               south  lane k on [4k+3:4k], the top's own on [19:16]
``scan_out``                   out    20               south  same order
=============================  =====  =====  ========  =====  ================================================

The AXI4-Lite port has no prot signals. The RTL passes each lane's scan_out
through and ties ``scan_out[19:16]`` to 0, and the chains are stitched in the
netlist. Every chain's tail reaches its ``scan_out`` bit through an AND gate with
``scan_en``, so ``scan_out`` is 0 whenever ``scan_en`` is 0, as in the RTL.

Pixel input
===========

Each pixel port carries two lanes, the lower lane in bits 15:0, with two pixels a
lane a beat (column 2b in bits 7:0 and 2b+1 in bits 15:8 of the lane's half).
A line is exactly 128 consecutive beats with valid high, sol on beat 0, and sof
also on beat 0 of a swath's first line. The two test ports and the two reference
ports carry the same line timing in the same cycle. Lanes 0 and 1 take their
valid, sol and sof from port 0, and lanes 2 and 3 take theirs from port 1.

Each lane checks its own pair of streams. The test stream's valid, sol and sof
are the timing master, and a mismatch of the reference stream's in any cycle
raises ``evt_stream`` (counted in ``STREAM_ERRORS``). The lane goes on with the
test stream's timing and takes the reference data of those cycles as it is.
Once a sol is accepted, the lane takes that cycle and the 127 after it as the
line's beats and does not look at valid again until the line ends.

A line can only start on the lane's line timer, with the rules of
:ref:`spec-swaths`. In short, the first sof starts the timer with L from
``LINE_PERIOD``, and while the timer runs a sol or sof is accepted only in the
first cycle of a line slot. One in any other cycle is ignored and counted in
``TIMING_ERRORS``. A sol that comes while no swath runs is treated the same
way. Each lane reports its own event, so a misplaced sol on both ports adds 4
to the counter. A sol or sof counts only in a cycle with valid high. With valid
low it is ignored and not counted in ``TIMING_ERRORS``.

Difference output
=================

``diff_data`` carries four lanes of two 9-bit pixels. Lane k's pixel 0 is in
bits 18k+8 to 18k and its pixel 1 in bits 18k+17 to 18k+9, each as {flag,
absolute difference[7:0]}. The code flag 1 with difference 0 marks a pixel that
was not inspected. ``diff_valid``, ``diff_sol`` and ``diff_sof`` are lane 0's,
and all four lanes are in step.

The difference for a test beat leaves exactly 16 x L + 12 cycles after the beat
was on ``px_test0_`` or ``px_test1_``. ``diff_valid`` is high for the 128 beats
of every output line 0 to N-1 of every swath, with ``diff_sol`` on beat 0 and
``diff_sof`` on beat 0 of line 0. ``diff_sol`` and ``diff_sof`` are low in every
other cycle. The stream has no ready and does not stall.

Patch output
============

``patch_valid``, ``patch_ready``, ``patch_last`` and ``patch_data`` follow the
AXI4-Stream handshake. A beat moves in a cycle with both valid and ready high,
and while valid is high and ready low the data and last hold their values.

There are two kinds of record:

* a patch record of 65 beats: the descriptor as {word 1, word 0}, then test
  words 0 to 31, then reference words 0 to 31, with ``patch_last`` on beat 65.
  Test word 2k+h is row k, word h of the test window, and the reference words
  follow the same order.
* a bare record of 1 beat: a descriptor with the patch bit 0, with
  ``patch_last`` high.

The descriptor format is given in the specification's Descriptor section.
While ``patch_ready`` stays high, a patch record takes exactly 65 cycles from
its first beat to its last. Records leave in the order in which the arbiter
accepted their descriptor beats from the lanes, so the records of one lane,
patch and bare, keep their order. The order between lanes follows the round-robin of the lane writes and is
free for checking. The output does not start a patch record before all 64 of its
words are in the staging SRAM.

A record is counted in ``PATCH_RECORDS`` or ``BARE_RECORDS`` by a pulse in the
cycle after its last beat moves.

AXI4-Lite target
================

The target serves one request at a time. AW, W and AR each have their own
holding register, so they can be taken in any order or in the same cycle, and a
new AW and W can be taken while the previous write is served. With BREADY and
RREADY high, the B handshake comes 7 clk_cfg cycles after the AW and W
handshake, and the R handshake 7 cycles after the AR handshake. A held write
waits for the previous B handshake and a held read for the previous R
handshake, so back-to-back writes complete every 7 clk_cfg cycles and a read
after a write every 6. When a write and a read are taken in the same cycle, the
write is served first, so a read of the same address returns the new value.

Address bits 1:0 are ignored, and every access is a word access. Write data
bits 31:26 are ignored too, because no writable field lies above bit 25 and a
counter is cleared by its strobes alone. Every response is OKAY except in two
cases, which answer SLVERR:

* an address that is not in the register map (0x01C, 0x048 to 0x0FC and 0x180
  to 0xFFC). A read returns 0 and a write changes nothing.
* a transfer whose address and data (or read address) were taken before a core
  reset, and not yet answered. A read returns 0. A core reset asserted less
  than two clk_cfg periods before BVALID or RVALID rises is too late to be seen
  and leaves the core's answer. For a transfer taken alone at clk_cfg edge a,
  with its response at clk_core edge 2a+12 (the same edge is clk_core edge 2a),
  a pin that falls before clk_core edge 2a+8 or earlier gives SLVERR, and one
  that falls before edges 2a+9 to 2a+12 gives OKAY, since the transfer was
  committed at 2a+5 (a read returns the value at its commit).

EXOKAY and DECERR are never given, so bit 0 of ``s_axi_bresp`` and
``s_axi_rresp`` is always 0.

A write to ID or SHIFT changes nothing and answers OKAY. A write to STATUS
answers OKAY too and changes nothing unless wstrb[2] is set, which clears the
queue high-water mark (release 1.2). A write with
wstrb other than 4'hF merges the bytes whose strobe is set into the register,
for every register:

* ``LINE_PERIOD`` merges first and then stores 128 if the result is below 128.
* a counter clears the bytes whose strobe is set and keeps the others.
* a ``THRESHOLD`` entry changes only when wstrb[0] is set.

The lanes receive a write only if a strobe touches its field (wstrb[0] for a
threshold, wstrb[1:0] for ``LINE_PERIOD``, any strobe for ``INIT_SHIFT``). A
read returns the value at its commit edge. A threshold read comes from lane 0.

.. _interface-registers:

Registers
=========

The register map is given in the specification's Register map section. This
section gives the outcome wherever two requests meet on one register, table
entry or resource.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AXI write to a threshold entry in the cycle the comparator reads it
     - All four lanes write the entry at the end of the clk_core cycle in which
       ``cfg_valid`` is high. A comparison in that cycle uses the old value and
       one in the next cycle the new value, never a mix of bits. Which pixel is
       the first to see the new value is free, because the delay from AXI to
       ``cfg_valid`` is fixed but its phase to the pixel stream is not.
   * - Counter clear in the cycle of an event
     - The counter takes its value with the strobed bytes cleared plus the
       events of that cycle. No event is lost or counted twice. Lane events are
       counted one clk_core cycle after the lane's pulse, and record events one
       cycle after the arbiter's pulse.
   * - Events of several lanes in one cycle
     - All are counted. The counters add the four lanes' pulses in one cycle.
   * - ``count_enable`` written while events arrive
     - Counting starts or stops from the clk_core cycle after the commit.
   * - ``LINE_PERIOD`` written while the line timer runs
     - The running timer keeps the L it sampled at its start. The new value is
       used by the next sof that finds the timer idle.
   * - ``INIT_SHIFT`` written during a swath
     - The lanes copy it at once and use the copy at the next load point of a
       line 0 or 1. The estimator reads the register 31 cycles after
       the ``stat_first`` statistics arrive. A write during a swath's first
       two lines can therefore give those lines the old value and the estimator
       the new one, so software should write it between swaths.
   * - ``LOOP_GAIN`` written while the estimator works
     - The gain is read 29 cycles after ``stat_valid``. A result uses the value
       present at that cycle.
   * - Two lanes ask for the last free staging slot in one cycle
     - The first in round-robin order (starting after the lane answered last)
       gets ``slot_gnt``. The other is answered in the next cycle, with
       ``slot_nak`` unless a slot was released in the meantime. A lane that
       gets ``slot_nak`` sends a bare descriptor with reason 1.
   * - A lane's staging write and an output read in one cycle
     - The output read has the port. Lanes write in every cycle in which the
       output does not read, including every cycle with ``patch_ready`` low.
   * - Descriptor pushed into the queue in the cycle one is popped
     - The pop goes first and the push follows within 2 cycles. Both are
       counted in ``STATUS[15:8]`` one cycle after they happen.
   * - Descriptor queue full (128)
     - No lane gets ``pd_ready`` until the output pops a descriptor. Nothing is
       dropped in the top. A lane whose window cannot be written in time sends
       a bare descriptor with reason 2 once the queue has room. While its four
       table entries wait, new detections in that lane are dropped and counted
       in ``WINDOW_DROPS``.
   * - Queue high-water mark cleared in the cycle the count rises (release 1.2)
     - The mark restarts from the count of the clear's commit cycle, so the
       rise is kept.
   * - Queue high-water mark cleared while the queue is full (release 1.2)
     - The mark reads 128 after the clear, because the count of the commit
       cycle is 128.
   * - A read of STATUS in the cycle of a clear (release 1.2)
     - The register block commits one request at a time, and a write and a read
       taken in the same cycle are served write first, so the read returns the
       mark after the clear.
   * - A clear taken before a core reset (release 1.2)
     - The write answers SLVERR as every transfer taken before a core reset
       does. The mark is 0 after the reset and counts from there.
   * - rst_cfg_n alone (release 1.2)
     - The mark is not cleared and goes on following the count, as the pixel
       path goes on.
   * - A sof off the line timer
     - Ignored and counted in ``TIMING_ERRORS`` by every lane that sees it.
   * - Statistics for a line of a swath that has ended
     - The correction is sent with the old swath's tag, matches no line and is
       not applied.
   * - No shift for line m at its load point
     - The lane keeps line m-1's shift and counts ``SHIFT_LATE``.

``LINES`` counts the lines of lane 0 as their first beat leaves the ``diff_``
port. ``STATUS`` counts the staging slots that are granted and not yet released
and the descriptors accepted whose record has not started. A descriptor that
the output has already read into its prefetch still counts until its record's
first beat is presented, and only the record being sent is not counted. The
same count limits the lanes, so at most 128 descriptors wait and the field never
exceeds 128. Both fields change one clk_core cycle after the event.

From release 1.2, ``STATUS[23:16]`` holds the queue high-water mark: the largest
value that ``STATUS[15:8]`` has taken in any clk_core cycle since the core reset
or the last clear, so a single cycle at a peak counts. A read returns the mark
as of its commit cycle, so it is never below the ``STATUS[15:8]`` of the same
read. The core reset sets it to 0, and a write to STATUS with wstrb[2] set
clears it, after which it restarts from the count of the write's commit cycle.
For example, with 5 descriptors waiting, a burst that brings the count to 40
for one cycle and a drain to 0 leave the mark at 40 until it is cleared, and a
clear then gives 0.

Resets at the ports
===================

What each reset does alone is given in :ref:`spec-resets`, with the minimum
length of each. With both clocks running, ``rst_core_n`` must be held for at
least three clk_cfg periods (52.17 ns) and ``rst_cfg_n`` for at least one
(17.39 ns). Seen at the ports:

* a core reset reaches the clk_core side at the 2nd clk_cfg edge after
  ``rst_core_n`` falls (the 3rd if the pin falls in the setup window of the
  first synchronizer stage). AWREADY, WREADY and ARREADY are low from that edge
  on, so a transfer taken at or before it is answered as above. From that edge
  ``diff_valid`` and ``patch_valid`` are low and pixel input is ignored. Pixel
  input is taken from the 11th or 12th clk_core edge after ``rst_core_n`` rises;
  earlier beats are ignored. After the release the registers hold their reset
  values and the threshold tables hold 255.
* while ``rst_cfg_n`` is asserted, the three readies, BVALID and RVALID are low,
  and the pixel path, the estimator and the patch output go on with the
  configuration they have.
* the readies rise at the 6th clk_cfg edge after ``rst_core_n`` is released,
  and at the 4th after ``rst_cfg_n`` alone is released. An access presented in
  the first cycle after the release waits for them and completes with OKAY.

Flops behind a clock gate take their reset values only from the asynchronous
reset. A two-state simulator must therefore see each reset pin fall after time
zero (start high, then low), and a testbench should change the reset pins away
from clock edges.

Lane ports
==========

The lane's pins are on the edges given in the specification's Pins section. All
signals are on clk_core.

=================  =====  ======  ============================================================
Port               Dir    Width   Notes
=================  =====  ======  ============================================================
``px_test_valid``  in     1       west, test stream
``px_test_sol``    in     1
``px_test_sof``    in     1
``px_test_data``   in     16      columns 2b in [7:0], 2b+1 in [15:8]
``px_ref_*``       in     1/16    west, reference stream, same layout
``clk_core``       in     1       east, mid-height
``rst_core_n``     in     1       east, mid-height, already synchronized by the top
``lane_id``        in     2       tied in the top
``diff_valid``     out    1
``diff_sol``       out    1
``diff_sof``       out    1
``diff_data``      out    18      pixel 0 in [8:0], pixel 1 in [17:9]
``stat_valid``     out    1       one beat a line
``stat_tag``       out    2       swath tag
``stat_line``      out    2       line index mod 4
``stat_first``     out    1       line 0 of the swath
``stat_xe``        out    32      sum of gx*e
``stat_xx``        out    32      sum of gx*gx
``stat_ye``        out    32      sum of gy*e
``stat_yy``        out    32      sum of gy*gy
``shift_valid``    in     1
``shift_tag``      in     2
``shift_line``     in     2       line index mod 4 of the line the shift is for
``shift_x``        in     10
``shift_y``        in     10
``slot_req``       out    1       level, held until answered
``slot_gnt``       in     1       one-cycle pulse
``slot_nak``       in     1       one-cycle pulse, no free slot
``slot_id``        in     3       valid with slot_gnt
``pd_valid``       out    1
``pd_ready``       in     1
``pd_desc``        out    1       1 for a descriptor beat, 0 for a patch word
``pd_slot``        out    3
``pd_addr``        out    6       word in the slot, 0 to 31 test, 32 to 63 reference
``pd_free``        out    1       descriptor beat only, release pd_slot without sending it
``pd_data``        out    64
``cfg_valid``      in     1       one-cycle write
``cfg_addr``       in     6       0 to 31 threshold entry, 32 LINE_PERIOD, 33 INIT_SHIFT
``cfg_data``       in     20      [7:0] entry, [11:0] L, or [9:0] x and [19:10] y
``cfg_rdata``      out    8       threshold entry cfg_addr[4:0], from the table flops
``evt_*``          out    1 each  detect, window_drop, slot_drop, deadline_drop, timing,
                                  stream, shift_late (one-cycle pulses, at most one a cycle,
                                  detect and window_drop once for each beat)
``scan_en``        in     1
``scan_mode``      in     1
``scan_in``        in     4
``scan_out``       out    4
``seam_prev_*``    in/    1/26    north, to and from lane k-1
                   out
``seam_next_*``    in/    1/26    south, to and from lane k+1
                   out
=================  =====  ======  ============================================================

``cfg_rdata`` is combinational from the table flops, so the top must register
it before it crosses to the AXI side.

``slot_req`` is a level. The arbiter answers one lane a cycle with a one-cycle
``slot_gnt`` or ``slot_nak`` and ignores that lane's request while the answer is
on the port, so the lane drops ``slot_req`` on the edge that ends the answer
cycle, and a request seen in the cycle after it is a new one. On ``pd_`` a beat
moves in a cycle with ``pd_valid`` and ``pd_ready`` both high, whatever
``pd_desc`` is. ``pd_ready`` is registered in the arbiter and may be high while
``pd_valid`` is low, and once ``pd_valid`` is high it stays high with the same
beat until the beat moves.

Seam ports
----------

Each seam direction has a valid and 26 bits of data that carry two 13-bit
vertical-pass values, the lower column in bits 12:0.

=========================  =====  ======================================================
Port                       Dir    Meaning
=========================  =====  ======================================================
``seam_prev_out_valid``    out    own first 10 columns, to lane k-1
``seam_prev_out_data``     out
``seam_prev_in_valid``     in     last 10 columns of lane k-1
``seam_prev_in_data``      in
``seam_next_out_valid``    out    own last 10 columns, to lane k+1
``seam_next_out_data``     out
``seam_next_in_valid``     in     first 10 columns of lane k+1
``seam_next_in_data``      in
=========================  =====  ======================================================

The beat order and timing are given in the specification's section on seams.

The top connects ``u_lane(k).seam_next_out_*`` to ``u_lane(k+1).seam_prev_in_*``
and ``u_lane(k+1).seam_prev_out_*`` to ``u_lane(k).seam_next_in_*``. It ties
``u_lane0.seam_prev_in_*`` and ``u_lane3.seam_next_in_*`` to 0 and leaves
``u_lane0.seam_prev_out_*`` and ``u_lane3.seam_next_out_*`` open. Both ends
read lane_id, so the edge lanes replicate their edge column and ignore the tied
inputs.
