=============
Design review
=============

The plan was reviewed against the requirements before any design work, and each
finding below was shown with a concrete failing case. The plan was then fixed,
and the specification states the result. Testbench runs are named by their
plusargs and their checks by the names the testbench prints. Flow checks are
named by their script or step, and a row whose check needs the routed design
says so.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The staging port alternated word by word between lane writes and output
       reads. With lane 1 staging while lane 0's record went out, the 64 data
       beats took 128 cycles and a patch pair took about 129 cycles.
     - The port is shared by record. A started record reads its 64 words on
       consecutive cycles, and lanes write in the other cycles.
     - ``test=patch``, check "patch R1 records while lanes stage, R2 one patch per
       window" (its 65-cycle records item) and "patch R1 stimulus", which
       needs at least two other lanes staging while a record goes out.
       ``test=workload`` prints FIGURE patch_pair_beats.
   * - R2
     - serious
     - With one open patch per lane, two defects in one band on the same lines,
       or one defect 24 pixels wide, made 5 to 8 patches instead of 2 and filled
       the 8 staging slots.
     - Each lane keeps 4 open windows, a detection inside one merges into it,
       and only a detection outside all of them asks for a slot.
     - ``test=patch``, check "patch R1 records while lanes stage, R2 one patch per
       window" and its "patch stimulus" (two windows for the two lane 1
       defects, a drop for the fifth in lane 3). ``test=cutter``, check
       "cutter window triples across line ends".
   * - R3
     - serious
     - The difference for line t came out only while line t+16 was written, so
       the last 16 lines of a swath waited for the next swath or never came out.
     - A line timer runs 16 more line slots after the last line (the drain),
       and the initial shift is loaded when the new swath's first line reaches
       the interpolator.
     - ``test=latency``, checks "latency L=128 gap and back-to-back", "latency
       L=333 drain and rejected sof" and "latency L=200 after a period write in
       a swath, sof in the 17th slot", each of which expects every line of
       every swath to the cycle.
   * - R4
     - serious
     - At swath start with i = -8, lines 0 to 8 read rows -9 to -6, which hold
       power-up contents or the previous swath's lines.
     - Rows carry swath tags, rows outside the swath read the edge row, such
       pixels are not inspected, and windows are clamped to the swath.
     - ``test=edges``, check "edges stale swath" followed by "first swath after
       reset at -8,-8" and "first swath after reset at +7,+7". The gatesim
       check (final netlist from all ones and random starts) has not run.
   * - R5
     - serious
     - With edge replication at every seam, 3 to 9 columns a seam were not
       inspected, so a defect on a seam could not be found.
     - Neighbouring lanes exchange vertical-pass results for 10 columns.
       Only the swath's outer edges are not inspected.
     - ``test=edges``, the seam defects items of "seams at 0,0", "seams at
       +7.5,-3.2", "range end +7.98,+7.98" and both "first swath after
       reset" checks.
   * - R6
     - serious
     - The n to n+2 window was taken as one line period, but the lead of line
       n+2's first read cuts it to about 94 cycles, which a 100-cycle estimator
       missed.
     - The window is derived stage by stage, the sums travel in parallel, the
       two divisions run side by side and the estimator is budgeted at 48
       cycles.
     - ``test=estimator``, checks "estimator n to n+2 at +7.9 then -7.9 back to
       back", "estimator saturation on random images", "estimator saturation at
       L=256, two table entries pending" and "estimator counters (no late
       shift)".
   * - R7
     - serious
     - rst_cfg_n asserted 0.1 ns before the clk_core edge that captures an AXI
       write to a threshold entry let the core capture a torn word and write 0.
     - The crossing registers are reset on their own clock from the
       synchronized reset, and each side ignores the other while the other is
       in reset.
     - ``test=resets``, checks "cfg reset in each cycle of a write" and "both
       reset in each cycle of a write", which need the entry whole or
       untouched, and "cfg reset alone: configuration kept".
   * - R8
     - serious
     - During a core reset the AXI target accepted transfers and answered
       SLVERR while the registers behind it were in reset.
     - The clk_core side enters its reset through the core gate on clk_cfg, at
       the edge at which AWREADY, WREADY and ARREADY drop, and the readies stay
       low while the gate is low. A transfer taken up to that edge completes
       with SLVERR and read data 0, a held one too, unless the reset falls less
       than 4 clk_core periods before its response. The core reset's minimum
       length is three clk_cfg periods, so the readies are low before it ends.
     - ``test=resets``, checks "write presented in the first clk_cfg cycle
       after a core reset of 6 clk_core periods" (and "read"), "core reset
       alone: access in the first cycle after the reset",
       "core reset alone: transfer in flight", "core reset between AW and W"
       (AW first and W first, 19 offsets each), "core reset in each cycle of a
       write" (and "of a read", "of a held write", "of a held read"), each
       judged by that rule, "core reset 1 (and 2) clk_core edges after a held
       write" (and read), and "readies seen 1.0 ns late" with the pin falling
       0.8, 0.3 and 3.0 ns before the edge. The AXI master fails any ready that
       changes between clk_cfg edges and any handshake it saw that is never
       answered.
   * - R9
     - serious
     - An inferred clock gate mapped to a cell with no test pin, or with SCE
       tied low, so chains through it dropped bits in shift.
     - Every gate is sg13g2_slgcp_1 with SCE on scan_en, and a step after
       synthesis ties the SCE of every inferred gate.
     - Synthesis stops on an ``sg13g2_lgcp_1`` or an inferred gate left without
       its SCE on scan_en. ``flow/check_floorplan.tcl`` checks that every
       scan flop has a scan enable and that every chain is whole, on one
       clock and ends on its scan_out (passes in place-1). The scan shift
       simulation through every chain is not written yet.
   * - R10
     - minor
     - The lane's clock and reset pins were implied on the west edge, which
       added about 1 ns of insertion and 0.45 ns of OCV pessimism at the lane
       interface.
     - clk_core and rst_core_n are at mid-height on the lane's east edge, fed
       by a trunk up the top column.
     - ``flow/check_floorplan.tcl`` checks every pin side and clk_core and
       rst_core_n at mid-height (passes in place-1). Timing of the top with
       the routed lanes' views has not run, and place-1 timed the top on
       the placed lane's abstract.
   * - R11
     - minor
     - The clk_core tree is about 3 ns deep and clk_cfg's about 0.4 ns, so every
       crossing bit needed about 3 ns of hold delay.
     - The clk_cfg root is delayed to match clk_core's insertion at the
       crossing registers, and the pair is related in the sign-off
       configuration.
     - Sign-off slack and clocks checks of dpc_top on the routed design. Not
       run yet, because it needs the routed sign-off run.
   * - R12
     - minor
     - Every code of the 9-bit difference pixel was in use, so a pixel that was
       not inspected looked like a clean one.
     - Flag 1 with difference 0 means not inspected, which a detection cannot
       produce.
     - ``test=edges``, the "edge code at the swath edges only" item of every
       edges check. The differences item of every run compares all 9 bits
       with the model.
   * - R13
     - minor
     - At a horizontal shift of +7.5 pixels the reference patch was cut at the
       test patch's columns, so only 7 of its 16 columns could be aligned.
     - The reference window is offset by the horizontal shift rounded to whole
       words, and the descriptor carries the remainder.
     - ``test=edges``, records of "seams at +7.5,-3.2" and "range end
       +7.98,+7.98" against the model. ``test=review``, checks "review
       windows clamped at the first rows and words remainders" and "review
       windows clamped at the last rows and words remainders".
   * - R14
     - minor
     - The plan quoted the SRAM's best table entries for clock to DOUT and for
       the hold of DIN, address and enables.
     - The figures are corrected, and the address and enable registers join the
       hold repair.
     - Sign-off slack check at the slow and fast corners with extracted
       parasitics. Not run yet, because it needs the routed sign-off run.
   * - R15
     - minor
     - Rotated in the top column, the SRAMs' Metal4 supply pins run parallel to
       Metal5, so the lanes' strap scheme made no via to them.
     - Over the rotated SRAMs the grid uses TopMetal1 straps with stacked vias
       down to Metal4.
     - The flow's ``check_power_grid`` passes on the top. The sign-off grid
       and macros checks of the top need the routed top and have not run.

Second review
=============

A second reading of the plan found four more cases. Each was worked through
with the numbers against the specification, and each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 28 18

   * - #
     - Severity
     - Failing case
     - Resolution
     - Covered by
   * - S1
     - serious
     - A host stall in mid-record blocked every staging write, because the port
       was shared by record. A lane had saved only its oldest row, the host
       held ``patch_ready`` low for 400 cycles during another record, and at
       L = 128 the window's next rows were overwritten about 232 and 360 cycles
       after the detection. The window then left as a good patch with rows
       from 32 lines later.
     - Fixed. Lanes write in every cycle in which the output does not read,
       including every cycle with ``patch_ready`` low. Every buffer write is
       compared with every unread word of each window, and at the opening the
       window's oldest rows are checked against lines already written over. A
       window that misses becomes a bare descriptor with reason 2. A 16-cycle
       gap between records keeps lanes writing while complete records drain.
     - ``test=review``, check "review stall at record beat 20, lane 1 window
       at i=-8 records", and ``test=cutter``'s deadline cases (rows written
       over before the opening, a next swath after drain slots, L = 130 and
       131)
   * - S2
     - serious
     - A new swath could start in any cycle of the old one's drain. With an old period
       of 200 and a new one of 128, a line of each swath was due on the
       difference stream in the same cycles, and a sof 2 cycles off the old
       timing put writes into a phase whose reads occupy both reference banks.
     - Fixed. A new swath starts only in the first cycle of a line slot of the
       running timer, keeping its L, or after the drain. Any other sof is
       ignored and counted in ``TIMING_ERRORS``.
     - ``test=review``, checks "review sofs on and off the L=200 timer with
       LINE_PERIOD 128 latency", "review source 2 cycles off the L=200 timer
       in the drain latency", "review TIMING_ERRORS after sofs on and off
       the timer" and "review TIMING_ERRORS after a source off the timer"
   * - S3
     - serious
     - With two swaths back to back and the old one ending at i = -3 or below,
       the old swath's last statistics arrived after the new swath's first
       line and changed the shift of its second line.
     - Fixed. Shift entries carry the swath tag and the line index mod 4, lines
       0 and 1 always use ``INIT_SHIFT``, and the first statistics of a swath
       restart the estimator from it.
     - ``test=review``, checks "review swath after one ending at i=-3
       differences" and "review swath after one ending at i=-8
       differences"
   * - S4
     - serious
     - When the reference window was clamped, the descriptor's remainder missed
       the clamp. In lane 1 at column 3 with j = -8 the reference words were
       clamped from -1 and 0 to 0 and 1 with a remainder of 0, and at t = 9 with
       i = -8 the reference rows were clamped by 6 with no vertical remainder.
     - Fixed. The descriptor carries rem_y and rem_x, the whole offset between
       the two windows after rounding and clamping, as 12-bit signed numbers in
       1/64 pixel. Both stay within -512 to 511 in every clamped case.
     - ``test=review``, checks "review windows clamped at the first rows and
       words remainders" and "review windows clamped at the last rows and
       words remainders"

Release 1.2 review
==================

The release 1.2 job, spare cells and a metal-only change, was read for failures
at limits, resets, mode changes and the sign-off's own checks before any of it
was built.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The frozen table's ``layers`` names the layers whose wires must not
       change. Listing the layers that the change routes on would fail every
       rerouted net.
     - ``layers`` lists TopMetal1, TopMetal2, TopVia1 and TopVia2, which carry
       the grid, and leaves out Metal1 to Metal5 and their vias, on which the
       change routes. Filler cells are base layers.
     - Run eco-1: the frozen check of ``signoff/dpc_top_eco.toml``, 11 of 11
       items passed
   * - E2
     - serious
     - Synthesis gates every enable of 8 registers or more, so the 8-bit mark
       needs a clock gate, and a gate wired in by metal would change the tree's
       drivers, which ``clock_tree`` forbids.
     - Banks of 8 spare flops behind a spare gate on the tree in each clock
       domain, two a domain at each level, with the test enable on scan_en and
       the enable tied high (run v1.2-base-1 showed why not low). The tree
       script balances the banks like every other gate.
     - Run eco-1: frozen ``clock_tree`` passed and equivalence with the patched
       RTL (its inferred gate) passed. Run v1.2-base: both lane banks delayed
       1.69 and 1.75 ns by the tree script
   * - E3
     - serious
     - Two whole syntheses of RTLs that differ in one module differ in names and
       structure throughout, far beyond any spare budget.
     - The change is stated as logic between nets of the base's final netlist
       (``eco/high_water.v`` and ``.nets``) and synthesized alone onto the
       spare types. ``files.synth`` is the patched RTL's whole synthesis.
     - Run eco-1: 77 cells mapped onto 101 spares
       (``reports/eco_high_water_spares.txt``), and the sign-off's equiv passed.
       Its rtl check had not finished when the record was written
   * - E4
     - serious
     - The lane's outline is locked and the floorplan check holds the starting
       utilization within 0.01 of 0.52, so a customary 2% budget fails and may
       overflow global route.
     - The lane takes 0.75% of its cell area, against 1.9% that the check
       allows from a start of 0.520 (specification, Spare cells).
     - Runs v1.2-base-1 and v1.2-base: floorplan check at 0.524, and the route
       stage's global route with no overflow
   * - E5
     - serious
     - The flow's antenna repair falls back to new diodes, which a metal-only
       change cannot add, and the change's nets run hundreds of microns in the
       top's column.
     - Two spare diodes in every cluster. The change's antenna repair uses
       jumpers first and then connects free spare diodes, and stops on any
       violation left.
     - Run eco-1: six nets over the rule after the first route, cleared by
       jumpers and seven spare diodes; the sign-off's antenna check passed
