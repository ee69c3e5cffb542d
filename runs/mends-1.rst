Mends-1: patch deadlines, long swaths and the AXI front end at a core reset
==========================================================================

Four faults were shown at the top-level ports with legal input, on commit
8ec26e8 (release 1.2's RTL with the queue high-water mark in place). We mended
each at its cause and added a bench test for each that fails on 8ec26e8 and
passes on the mended RTL. Benches run with `make bench` (Verilator, both
levels) unless said otherwise.

Causes and mends
----------------

Deadlines. The cutter compared each buffer write only with the first two
unread items of each window, and took the write from the cycle after a phase-3
cycle. That missed three cases: rows written over before the window opened
(r0 clamped to N-16 with i < 0 and the next swath right behind), a next swath
after drain slots (the row line follows the slot count, so rows are no longer
written over in row order), and L mod 4 = 2 or 3 (the phase grid restarts each
slot, so the write after a restart was never compared). The check now takes
the input stage's own write strobe, compares it with every unread item of each
window, and at the opening reads a 9-slot history of which slots have written
their line. An independent per-lane checker that tracked the row held by every
buffer word agreed with the cutter's misses on every bench test, the issue
cases and 180 random rounds (L from 128 to 400, every i, every gap from 0 to
16 drain slots).

Long swaths. The clamps compared 12-bit absolute row numbers, which wrap at
4,096 lines. They now work on distances back from t, built from t saturated at
31 and the rows after t, with a sticky flag for rows past 30.

Held transfer. The front end refused a transfer only when it started while its
view of the core reset was low. A transfer held behind another could start
after the view was high again and reach the fresh core. A full holding register
is now marked while the view is low and refused at its start.

Readies. AWREADY, WREADY and ARREADY used the pin-fed synchronizer output,
which the pin clears asynchronously, so the readies fell between clk_cfg edges
and a master could see a handshake that the target did not take. The clk_core
side now enters its reset from a core gate on clk_cfg, a `dpc_sync2` behind the
pin's synchronizer, on the edge at which the readies drop. The readies, take
enables and holding registers change only at clk_cfg edges.

Lane synthesis (`make LEVEL=dpc_lane synth`) went from 39,065 cells
(584,723 um2, 5,714 flops) to 38,085 cells (575,378 um2, 5,699 flops). The
check added 21 flops and the detection register lost 35.

Tests
-----

=================================== ============================================================ ===========================================
test (bench run)                    fails on 8ec26e8                                             passes on the mended RTL
=================================== ============================================================ ===========================================
deadlines, rows written over        ``lane 1 line 29 column 100 (tag 1): patch                   bare, ``0x00a000f0281d644c``
before the opening (test=cutter)    0x00a000f0a81d640c ... expected reason 2``
deadlines, next swath after 11      ``patch 0x00a00070881fc818``                                 bare, ``0x00a00070081fc858``
drain slots (test=cutter)
deadlines, L = 130 and 131          ``patch 0x00a000708816f91e`` at both periods                 bare, ``0x00a000700816f95e``
(test=cutter)
test=long_swath (4,110 lines)       ``descriptor 0xfff000e0affe640c, model                       ``0x03f000708801640c`` and
                                    0x03f00070affe640c``                                         ``0x03f00070affe640c``
held transfer, core reset 1 or 2    ``held write to 0x00c ... answered OKAY, expected SLVERR``   SLVERR, registers at reset values
clk_core edges later (test=resets)
readies seen 1.0 ns late, pin 0.8,  ``the master saw its AW and W taken at clk_cfg edge 1, 0.8   SLVERR for each, next write in place
0.3, 3.0 ns before the edge         ns after the pin fell, and no response came in 100 edges``
(test=resets)
=================================== ============================================================ ===========================================

On 8ec26e8 the held transfer answers OKAY only with the pin falling 1
clk_core edge after its handshake; 2 edges already give SLVERR. The AXI
master's new rule that readies change only at clk_cfg edges also fails
test=edges and test=high_water on 8ec26e8, at every core reset.

The reset checks of test=resets now require the documented outcome at every
offset: SLVERR with data 0 for a transfer taken up to the core gate's edge, the
core's own answer when the pin falls less than 4 clk_core periods before BVALID
or RVALID rises, and OKAY after the reset for a lone AW or W. Over every single
and held transfer of the sweep the traces allow only that bound of 4 (any
value in (3, 4]). With a core reset of the minimum length (one clk_cfg period)
the gate can fall after the pin is released, so a read presented in the first
cycle after the release is taken before the readies drop and answered SLVERR.
The check of that access expects this and then reads again, and the read waits
for the readies, which rise at the 6th clk_cfg edge after the release.

Bench at commit d54eb69: `make bench` passed at both levels (lane 14 of 14,
top 16 of 16 runs, 920.07 Mpixel/s, 65 beats).

Not run here: gate-level simulation of the mended front end with wire delay
(the late view of the readies stands in for it), and a formal proof of the
opening check's bounds (L >= 128 and a detection pipeline of about 142
cycles), which rest on the comments in the cutter and on the checker's runs.
