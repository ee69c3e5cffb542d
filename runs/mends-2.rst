Mends-2: minimum length of the core reset
=========================================

With a core reset one clk_cfg period long, the specified minimum until now, an
access presented in the first clk_cfg cycle after the release was taken and
answered SLVERR. A write was lost and a read returned 0, where the interface
promised that such an access waits for the readies and completes with OKAY.

Cause and mend
--------------

The core gate falls at the 2nd clk_cfg edge after ``rst_core_n`` falls, or at
the 3rd when its first stage resolves late, and the readies drop at that edge.
A pin that falls just after clk_cfg edge e and rises just after e+1 is already
released when the readies are still high at e+2. A master that presents AW and
W (or AR) in the cycle after e+1 gets its handshake at e+2, the edge at which
the core enters its reset, and the front end answers it as a transfer taken
before the reset.

The readies cannot drop earlier without sampling the pin on a single flop or
changing them between clk_cfg edges, so we lengthened the specified minimum
instead. The pin must be held past the gate's latest edge, which comes two
clk_cfg periods plus the first stage's setup window after the pin falls. The
minimum length of ``rst_core_n`` is now three clk_cfg periods (52.17 ns). That
of ``rst_cfg_n`` stays one period. The derivation is in the specification's
Resets section. The RTL, constraints and flow are unchanged, so the layout of
release 1.2 stands.

Tests
-----

The bench's reset pulse now holds each pin for its own minimum (6 clk_core
periods for the core reset, 2 for the cfg reset). Both pins fall on the same
clk_core falling edge when they are asserted together, so the cfg reset is
released first. Every reset test runs at these lengths: resets alone and
together in mid-traffic, from random states, in each cycle of a write and a
read (alone and held behind another), between AW and W, and with the readies
seen 1 ns late. The sweep's read-back after each reset is presented at once and
must wait for the readies by itself.

The new ``test=reset_first_access``, also part of ``test=resets``, lets the pin
fall half a clk_core period after a clk_cfg edge and presents a write of
LOOP_GAIN, and in a second round a read of it, in the first clk_cfg cycle
after the release. Each must be taken at the 7th clk_cfg edge after the
release and answered OKAY, the write must land, and the read must return the
reset value 0. The bench's ``+core_reset_cycles=N`` sets the core pulse in
clk_core periods.

================================= =========================================================================
core pulse                        test=reset_first_access
================================= =========================================================================
2 periods (the old minimum)       ``BENCH FAIL write presented in the first clk_cfg cycle after a core
                                  reset of 2 clk_core periods: taken at clk_cfg edge 1 after the release,
                                  expected 7, after the readies rise`` and ``done 1, response SLVERR``;
                                  the read likewise (5 checks failed with +keep_going)
4 periods (two clk_cfg periods)   passes
6 periods (the new minimum)       passes
================================= =========================================================================

The 4-period pulse passes only because simulation never resolves the gate's
first stage late. With ``+core_reset_cycles=2``, ``test=resets`` also fails the
mid-traffic check "core reset alone: access in the first cycle after the
reset" and the read-back of the transfer sweep at every offset whose release
comes before the gate's edge.

The check that used to expect SLVERR for the first-cycle read after a
minimum-length core reset now expects that read to wait and be taken at the
7th clk_cfg edge after the release.

Results
-------

Runs at commit eefe083 (bench and documents), on the build of release 1.2,
8 threads:

==================================================== =============================================================
check                                                result
==================================================== =============================================================
``make bench`` (Verilator, both levels)              lane 14 of 14, top 16 of 16 runs pass, 920.07 Mpixel/s, 65
                                                     beats, 53 s of runs in all
``make mutants`` (top)                               96.7% (29 of 30), control 85% (17 of 20); survivors 16, and
                                                     94, 102 and 105 in control, as before
``--only mutants`` (lane)                            93.3% (28 of 30), control 85%; survivors 23 and 29, and 100,
                                                     104 and 110 in control, as before
``make coverage``, lane ``--only coverage``          top lines 100%, branches 99.31%; lane 100% and 99.78%
``signoff run signoff/dpc_top.toml`` on release      ``SIGNOFF PASS dpc_top: 30 passed``, setup +0.17676 ns, hold
1.2's layout (-j 6, 1,209 s)                         +0.069737 ns, gatesim 24 of 24 on the new bench; lock not
                                                     applicable in that checkout, which has no locked limits
                                                     beside it (``make bench`` above compared them, 2 of 2)
==================================================== =============================================================

Not run: the lane's sign-off and both release bars (``signoff run
--release``), since neither level's RTL, constraints, flow or layout changed
and the lane's own bench is unchanged. The late resolution of the gate's first
stage is argued from the circuit, because no simulation here models it.
