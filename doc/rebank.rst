.. _rebank:

=============
Buffer rebank
=============

Each lane has a test buffer and a reference buffer, and each holds 32 lines of
32 words of 64 bits (8 pixels a word). That is 1,024 words, and both buffers
were planned on the single-port RM_IHPSG13_1P_1024x64_c2_bm_bist. The current
SRAM release of the kit withdraws that macro. Our platform copy
(``flow/platform.sh``) deletes its views at build time, so an RTL or netlist
that still names it cannot be synthesized or placed.

Each buffer now sits on two RM_IHPSG13_1P_512x64_c2_bm_bist banks, each behind a
``dpc_sram_512x64`` wrapper (``u_even`` and ``u_odd``). The capacity is the same,
and a buffer gets two ports where it had one. A lane has 4 macros, and the
design has 16 in the lanes plus the top's 512x64 staging SRAM and 256x32
descriptor queue, 18 in all.

Bank mapping
============

A swath row goes to buffer line l = (base + row) mod 32. Even lines go to bank
0 and odd lines to bank 1:

===========  =========================  ======================
Buffer line  Bank                       Address (9 bits)
===========  =========================  ======================
l            l[0] (``u_even`` for 0,    {l[4:1], word[4:0]}
             ``u_odd`` for 1)
===========  =========================  ======================

For example, word 5 of buffer line 13 is at address 6 x 32 + 5 = 197 of bank 1.
Consecutive rows always fall in different banks, so any four consecutive rows
hold two even and two odd lines.

Bank schedule
=============

Both banks of a buffer follow one 4-cycle schedule. Phase 0 is forced at
τ = -5 of every line slot (τ counts cycles from the slot's sol beat at the
lane's ``px_test_`` port), so the schedule is locked to the word assembly and,
after a swath's last line, to the line timer. Each bank does at most one access
in each cycle.

=====  ============================================  ============================================
Phase  Test buffer                                   Reference buffer
=====  ============================================  ============================================
0      write of the new word, in the bank of its     write of the new word, in the bank of its
       line                                          line
1      delayed read of row t                         interpolation rows t+i-1 and t+i, one in
                                                     each bank
2      free                                          interpolation rows t+i+1 and t+i+2, one in
                                                     each bank
3      patch read, both banks                        seam pre-read or patch read, both banks
=====  ============================================  ============================================

The interpolator needs four consecutive rows for every output word. Two
consecutive rows are one even and one odd line, so each pair is read in one
cycle, one row from each bank, for any vertical shift. When the clamp at a
swath edge maps two rows of a pair onto the same line, that line is read once
and used twice.

Latency and line timing
=======================

The latency and the line timing are those of the specification's Latency
section. A word is completed every 4 beats and written in the next phase 0, a
line is 32 words in 128 beats, and the 32 lines still cover rows W-31 to W of
the line budget (the row being written and every row that interpolation, the
delayed test row and both patches read). Every read sits in a fixed phase and
no access ever waits for another, so the difference leaves the lane exactly
16 x L + 11 cycles after its test beat entered, and the top 16 x L + 12 cycles
after, for every L from 128 to 4095.

Cost of the bank select
=======================

Every read now goes through a 2:1 select between the two banks' DOUT. The read
path through the macro sets the clock, so DOUT is captured by a register next to
the pins with only that select (``sg13g2_mux2_1``, about 0.19 ns with the late
derate) in front of it. At the slow corner, clock to A_DOUT is about 6.82 ns
with the derate, which leaves 1.61 ns of the 8.435 ns after setup uncertainty.
The select and the capture flop's setup take about 0.52 ns of that, and about
1.1 ns remains for the DOUT wire and for clock skew between the macro and the
flop. The budget is derived in the specification's SRAM timing budget section.
In release-4 the lane met setup at the slow corner on every endpoint (worst
+0.041 ns, inside the patch cutter), so every DOUT capture met.

In the floorplan the four strips (784.48 x 191.34 um each) form a 2 x 2 block at
the west end of the band, 600,410 um2 of the lane's 1,793,730 um2. The test
buffer is the west column and the reference buffer the east one. Bank 0 is the
north row at R0 with its pins facing down, and bank 1 the south row mirrored
(MX) with its pins facing up, so the two banks of each buffer face each other
bit for bit across the 184.3 um strip channel. The bank select and the capture
flop of every DOUT bit are placed in that channel between its two pins (256
bits, about 21,000 um2), and the rest of the channel takes the lane's logic.
Every strip has a 10 um keep-out.

Results
=======

.. Figures of run release-4 (make signoff, runs/release-4.rst).

Withdrawn-macro search
----------------------

``flow/check_withdrawn.sh`` searches every file of the platform copy, and the
netlists, databases, DEF, LEF, Liberty, GDS and SPEF in each level's build
folder, for the name RM_IHPSG13_1P_1024x64_c2_bm_bist. It fails on any match,
on an unreadable file, and on a level folder that holds no netlist and
database. Its planted fault is a one-line netlist that instantiates the macro,
beside a database stub, which the check must reject.

==============================  ========================================  ==========  =======
Check                           Result                                    Run         Commit
==============================  ========================================  ==========  =======
``check-withdrawn-all``         PASS, 200 files of the platform copy,     release-4   4ff170f
                                39 of ``dpc_lane``, 43 of ``dpc_top``
``check-withdrawn-planted``     the planted ``1_synth.v`` is reported     release-4   4ff170f
                                and the check fails, as it must
==============================  ========================================  ==========  =======

The search reads the files by name and content, so it covers the GDS and the
binary databases as well. It does not read the logs and reports.

Latency check
-------------

The testbench's ``latency`` test compares every difference beat at the top's
ports with the cycle in which the model expects it, which is the input beat's
cycle plus 16 x L + 12. A beat that is early, late, missing or extra by a
single cycle fails the test. The test runs three segments:

* L = 128, a swath alone, a gap, then three swaths back to back, with a sol
  inside a line, a gap in the reference valid and a sol while the timer is idle
* L = 333 through a drain, with a sof off the timer rejected
* L = 200 after a period write inside a swath, with a sof in the 17th slot of
  the drain

=============================================  =================================  ==========  =======
Run of the test                                Result                             Run         Commit
=============================================  =================================  ==========  =======
RTL, top's sign-off bench                      PASS in all three segments         release-4   6e2d76c
RTL, lane's sign-off bench                     PASS in all three segments         release-4   6e2d76c
synthesized and final netlists, both levels    PASS from seeds 1, 2, 3 and ones   release-4   6e2d76c
=============================================  =================================  ==========  =======

The logs print one PASS line for each segment's latency check (for example
``PASS latency L=128 gap and back-to-back latency``), not the latency figure
itself, because the check compares every beat to the cycle and fails on the
first one that differs. The lane's own 16 x L + 11 cycles is not observed
separately, since the testbench sees only the top's ports. The netlist runs
start from random register contents (seeds 1 to 3) and from all ones, and are
Verilator simulations without delays, and L above 333 was not run.
