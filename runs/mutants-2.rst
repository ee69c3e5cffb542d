Mutants of the lane draw
========================

The lane's own sign-off draws its mutants from the lane's modules alone, and
the lane is tested where it stands, by the top's bench. In run lane-route-1
that bench caught 25 of the 30 mutants over all modules, one short of the
bar::

  fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
  pass control: 80 % (at least 70), 16 of 20 caught (4 others proved equivalent)

Two of the five survivors change what comes out of the top, and each now has a
check that sees it. The other three, and the four survivors of the control
draw, change nothing at the top's ports, and the reasons are given below.

New checks
----------

Mutant 34 inverts ``hit_valid && covering == 0`` in the cutter's
``window_drop``, so the lane pulses ``evt_window_drop`` in every cycle in
which its window table is full and no new window is wanted. The patch run
already fills lane 3's table in its first swath, but the window-drop counter
was only read at the end of the run, after the full-queue swath, where the
bench cannot predict it and leaves it unchecked. We now read all counters
between the two, where WINDOW_DROPS must be exactly the one drop the model
predicts. The mutant reads 3,738.

Mutant 15 flips bit 1 of the row step of the second overwrite candidate of
table entry 1. The cutter then compares the write with a test row two rows
away from the one it should watch. When the window is about to read rows 2
and 3, it watches row 1, which it has already read, so the window is marked as
missed one line early. The bench could not see this, because a deadline bare
descriptor is accepted wherever other windows are busy. The cutter run got a
new segment, ``cutter deadline margin``, that makes the outcome certain:

1. The core is reset, so every window table starts at entry 0. Lane 1 opens
   one window and sends it, while random lanes 0, 2 and 3 fill the descriptor
   queue with ``patch_ready`` low (110 lines at L = 128).
2. ``patch_ready`` is raised for the first record alone. That frees one slot,
   and the lanes refill the queue at once. STATUS must then read 128 queued
   descriptors with fewer than 8 busy slots.
3. At L = 1024 lane 1 opens a window on line 12, in entry 1. It gets the free
   slot and reads the holding words and two landing banks, which cover test
   and reference rows 0 and 1, and then waits for the queue.
4. ``patch_ready`` rises again 320 cycles into line 38, after the writes that
   overwrite row 1 and about 800 cycles before the writes that overwrite
   row 2.

By the specification's deadline rule (Reads, slots and deadlines) no unread
word of this window is overwritten, so it must come out as a patch. The
mutant sends it as a bare descriptor with reason 2::

  BENCH FAIL cutter deadline margin: bare descriptor 0x00000070380cc858, reason 2, for a window read in time

Results
-------

The draw was run with ``signoff run signoff/dpc_lane.toml --only mutants -j 3``
on the RTL of that moment. The cutter's window geometry and ``pd_data`` path
and the seam's MAC had changed since lane-route-1, which moved three of the 30
mutants of the all draw. The three that left and the three that came in are
caught by checks that were already there, and the two mutants above are in
both draws::

  pass all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
  pass control: 80 % (at least 70), 16 of 20 caught (4 others proved equivalent)

========== ================= =================
draw       lane-route-1      after
========== ================= =================
all        25 of 30 (83.3%)  27 of 30 (90%)
control    16 of 20 (80%)    16 of 20 (80%)
========== ================= =================

The same run fails one item, because the pending row for the lane's mutants
no longer covers a failure::

  fail pending/*: nothing fails under the pending row dpc_lane:mutants: remove the row

The top's draw on the same RTL (``signoff run signoff/dpc_top.toml --only
coverage,mutants -j 3``) still passes with the new checks::

  pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 3 set aside)
  pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Coverage stays at 100% of lines (1,840 of 1,840) and 99.4% of branches (694 of
698), with the same four branches left as in mutants-1.

The bench passes at both levels (``--only lock,design,bench``). Its ten runs
take 10 to 12 s of simulation together (``rtl_simulation_s`` 9.6 and 12.4 in
two runs of the top on a loaded machine, 8.8 in lane-route-1). The new segment
adds about 1.3 s to the cutter run, which now simulates 1 ms.

Survivors that change nothing at the ports
------------------------------------------

The numbers are those of the run above (23, 27 and 29 were 24, 28 and 30 in
lane-route-1).

**23** (all). A 1 is shifted into bit 51 of ``row_b`` of the vertical pass
instead of a 0. The word registers are reloaded every four cycles during a
line, and a shifted-in bit reaches the pixel pair that the multipliers use only
on the fourth shift after a load. That happens only after word 31, so it
changes columns 256 and up of the vertical stream and their row differences.
The horizontal pass replaces those columns by the next lane's seam columns (or
by column 255 in lane 3), and the statistics count only columns 0 to 254, so
neither the difference stream nor the shift changes.

**27** (all). ``seam_prev_out_data`` is loaded in every cycle instead of only
while ``send_previous`` is high. In every cycle with ``seam_prev_out_valid``
set, the data was loaded on the same edge as the valid, so it matches. The only
reader is the previous lane, which takes the data only with the valid, and
lane 0's outputs are left open in the top.

**29** (all). ``weight_line`` loses its reset. It is loaded at prologue step 1
of every output line and read only at beat 0 of the same line, 28 cycles
later. A reset clears the prologue and beat counters, so no beat 0 can follow
a reset without a new load first.

**99** (control). The cutter's ``close_row`` is loaded in every cycle except
the ``line_done`` cycle, so the close uses ``line_row`` from one cycle earlier.
``line_row`` follows the context row at every detection beat, and the context
holds through all 128 beats of its line, so beats 126 and 127 leave the same
row.

**103** (control). ``row_capture`` of the test buffer loses its reset. Its
input ``row_read`` is cleared by the reset, and the lane's reset comes from the
top's synchronizer, which holds it for at least two ``clk_core`` edges. The
flop therefore also reads 0 before the reset ends.

**108** (control). ``rest_upper`` of the seam MAC is loaded from
``seam_data_slot[1]`` in every cycle except the word-31 slots. The slot tag
runs through the read pipeline in every cycle, and in the cycles around a
word-31 slot it already shows that slot's half (slots 0 and 1 lower, 2 and 3
upper). The register therefore holds the correct half in the three rest cycles
in which the MAC uses it.

**110** (control). ``entry_line`` of the shift table is written while
``shift_valid`` is low. The estimator holds ``shift_line`` from one result to
the next, so the write repeats the value that the last valid result wrote into
the same entry. Before the first result both are 0. This is the same argument
as for mutant 100 of the top's draw.

Not checked
-----------

The new segment depends on the one earlier lane 1 window to put the stalled
window in entry 1. Mutants of the same kind in the other overwrite candidates
(two for each buffer in each of the four entries) are caught only if their draw
lands on a case that this segment or the full-queue swath happens to produce.
The arguments above were worked out from the RTL and were not proved by a tool.
The cutter RTL changed again while the first lane run was going. The top's
draw and a second run of the lane's draw are on the later RTL, and the second
lane run gave the same 27 of 30 and 16 of 20 with the same survivors.
