# Medick-DPC

Medick-DPC is the die-to-die compare and defect patch engine of a wafer
inspector's image ASIC. It compares a test image of one die with the reference
image of its neighbour at 8 pixels per cycle on each stream (920 Mpixel/s at
115 MHz), shifts the reference by a tracked subpixel alignment, flags every pixel
whose difference beats a gray-level threshold, and cuts a 16 x 16 patch from both
images around each defect. The swath is split into four 256-pixel column bands,
each handled by one hardened lane partition (`dpc_lane`, placed four times); the
top (`dpc_top`) holds the alignment estimator, the patch arbiter with its two
SRAMs and the AXI4-Lite registers. The design is built for IHP SG13G2 with 18
SRAMs: every 32-line buffer of a lane sits on two RM_IHPSG13_1P_512x64 banks
(even and odd lines) since the single 1024x64 macro was withdrawn.

![Routed top with its four lanes (release-2)](runs/img/dpc_top_final.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the rebank
note in `doc/rebank.rst` and the review table in `doc/design_review.rst`.

## Status

The design is not signed off. No `signoff run` has passed every check at
either level, and release 1.0 has not been made. The last whole layout of both
levels is release-2 (commit bff01ef, runs/release-2.rst), which failed at the
lane on one clock-gate enable's setup and one pin's capacitance, and at the top
on one net with a split RC network, on slew and capacitance of long top nets
and on levels. The closure work since (runs/closure-1.rst) traced each of these
to its cause in the flow. Release-3 (commit 7e5a99b, runs/release-3.rst) took
the lane through with those fixes: its parasitics, electrical and clock-gate
misses are gone, but it failed its setup slack (-0.083 ns on five `lane_id`
input paths) and the die-area goal, and the top's route stage stopped on
antenna diodes that no row could take. The three causes are fixed on main
(commits 9047201, 5687c3e, 2a65846), and the clock gates are inferred from 8
registers again (de202b4), because the enable multiplexers that release-3's
threshold of 16 brought did not route in the frozen outline. These were tried
on the lane and on the top's route stage only (runs/closure-1.rst), not in a
whole `make signoff`. The lane built so (run fix-1, commit de202b4) failed its
sign-off on one endpoint by 0.041 ns of setup inside the patch cutter and
passed parasitics, electrical, drc, lvs, routing, antenna, power, ir and the
die-area goal. The top's
route stage (run fix-2) finished but left 35 nets over their antenna ratio.

`signoff/pending` is empty: no item is open against a run of the current
flow, because the current flow has not built the top. The items that can't be
judged today, with their reasons:

| item | state | reason |
|---|---|---|
| top sign-off, flat timing, level report, scan shift through the top | not run on the current flow | release-3's top stopped in routing; release-2's figures stand |
| lane model against flat timing (integration notes) | not measured | needs a whole run; `make model-compare` failed on release-2 on its split net |
| top DRC extra rules | not run | the top's sign-off runs the kit's main rule set only, because the extra rules take over an hour on a die this size; every lane cell is checked against them in the lane's own run |
| lane IR drop | ideal feed | the lane's sign-off feeds each supply over all its TopMetal1 pin shapes, since the chip's bump plan is not known |

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit it
was made on.

| target (the specification's) | limit | measured | run | commit |
|---|---|---|---|---|
| clk_core period, lane (routed, extracted, 5% OCV) | setup and hold 0 or better | setup -0.083 ns on `lane_id` input paths (port delays placed on an early clock arrival, fixed since), hold +0.041 ns | release-3 | 7e5a99b |
| clock-gate enables, lane | setup and hold 0 or better | 98 gates, setup at least +0.407 ns (slow), hold at least +0.174 ns (fast); release-2 had -0.028 ns on the same 98 | fix-1 | de202b4 |
| slew, capacitance, parasitics, lane | within limits, every net whole | pass | release-3 | 7e5a99b |
| clk_core and clk_cfg periods, top (lanes by their Liberty) | setup and hold 0 or better | setup +0.019 ns, hold +0.036 ns | release-2 | bff01ef |
| flat timing, top with four lanes (own check) | setup and hold 0 or better | not measured since release-1 (setup -0.081 ns and hold -0.031 ns inside lane 0) | release-1 | f27095c |
| lane outline (die-area goal) | 1,793,731 um2 at most | 1,793,700 um2 (3,121.92 x 574.56 um, now fixed in the floorplan); release-3 derived 3,139.68 um from its synthesis and missed | fix-1 | de202b4 |
| top outline (die-area goal) | 8,829,233 um2 at most | 3,639.36 x 2,426.04 um (8,829,233 um2) | release-2 | bff01ef |
| lane port-register skew, clock-pin slew | 0.5 ns, 150 ps | 0.328 ns, 86.8 ps | release-1 | f27095c |
| throughput | at least 920 Mpixel/s | 920.07 Mpixel/s (`FIGURE diff_mpixel_s`) | release-3 (test=workload) | 7e5a99b |
| patch pair record | at most 65 beats | 65 (`FIGURE patch_pair_beats`) | release-3 (test=workload) | 7e5a99b |
| pixel to difference latency | 16 L + 12 cycles, fixed | exact in every beat at L = 128, 200, 333, through drains and back-to-back swaths | release-3 (test=latency, lane bench) | 7e5a99b |
| n to n+2 shift | line n sets line n+2 | checked at +7.9 and -7.9 px, L = 128 and 256 | release-1 (test=estimator) | f27095c |
| lane size | about 17,000 cells (ceiling 34,000 planned) | 31,824 cells less buffers and ties, 39,061 from synthesis (HTAPS = 2); release-3's 40,194 came from gating fewer enables, undone since | release-2 | bff01ef |
| SRAMs | 18, no 1024x64 | 16 x 512x64 in the lanes, 512x64 and 256x32 in the top; the withdrawn-macro search passes on every netlist, database, GDS and SPEF of the run (39 lane files, 7 top files) and catches its planted netlist | release-3 | 7e5a99b |
| lane starting utilization | 52% | 52.0% in the frozen outline | fix-1 | de202b4 |
| mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 (90%), 16 of 20 in control (80%); 3 survivors listed in the report | release-3 | 7e5a99b |
| coverage | 90% lines and branches | lane 100% lines (1,180), 99.77% branches (435 of 436) | release-3 | 7e5a99b |
| static IR drop, power | 1.5% a level | lane 0.142% (1.7 mV), 54.41 mW, with the ideal feed above | release-3 | 7e5a99b |
| DRC, LVS, antennas, routing | clean | lane clean (862 KLayout rules); top clean in release-2 (main rules only, lane inputs not seen by its antenna check) | release-3, release-2 | 7e5a99b, bff01ef |
| scan shift, four-state run (own checks) | every chain, no unknown control output | four-state passes (6,834 cycles); scan shift through the top not run since release-2 (24 chains passed) | release-3, release-2 | 7e5a99b, bff01ef |

## Tools

The build needs the design machine's installed tools: `signoff` (the project's
sign-off command; only its SIGNOFF PASS counts as signed off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog 13 (the four-state and scan runs
need it; version 12 misreads two registers), KLayout, GNU make, Python 3 and the IHP
SG13G2 PDK under `$PDK_ROOT` with OpenROAD-flow-scripts' platform files under
`$FLOW_HOME`. Nothing is downloaded.

## Use

| command | what it does |
|---|---|
| `make LEVEL=dpc_lane place` | platform copy, synthesis, floorplan, power grid, placement and scan of the lane, in `build/dpc_lane/` |
| `make LEVEL=dpc_lane views` | the lane's clock tree, routing, post-route ECO, GDS and its routed views (LEF and Liberty at three corners) |
| `make LEVEL=dpc_top final` | the top to GDS on the routed lane's views |
| `make signoff` | both levels to GDS, `signoff run` at each level (recording its figures in `runs/signoff.csv`) and every own check below |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants`, `make coverage` | the bench's mutant and coverage checks |
| `make early` | `signoff run --early` on the placed lane and the synthesized top |
| `make handoff` | the hand-off views of the last `make signoff` run, collected in `build/handoff` (integration notes, Hand-off views); fails on any missing or empty view |
| `make gate-enables` | setup and hold slack of every clock-gate enable of the routed lane, slow and fast |
| `make model-compare` | slack at every lane pin, flat against the lane's Liberty model, func at slow and fast |
| `make ci` | everything that CI runs |

Every stage depends on a stamp of its inputs' content (scripts, constraints,
sources and the stamp of the stage before), rewritten only when that content
changes. A checkout over a kept build folder therefore redoes only the stages
whose inputs changed, and `make -n` lists them. A release still starts from an
empty build folder.

The test command is `.ci/run`, which runs `make ci` step by step and closes with
a line `ci: N passed, N failed`. It covers the bench, mutants, coverage, the
four-state run, the lane's placement and floorplan checks, the top's placement
and the withdrawn-macro search, but not the back end. The back end took the
lane to its views in about an hour on 10 threads in release-3, and the top took
about 100 minutes in release-2. A release is `make signoff` in a fresh
checkout, whose build folder starts empty, then `make handoff`.

## Own checks

The sign-off command judges each level alone. These scripts cover what it does
not judge, and each has a planted fault that it must report (a make target of
the same name with `-planted`, which passes only when the check fails).

| target | what it checks | planted fault |
|---|---|---|
| `flat-timing` | the top with its four lanes, each level's final netlist and SPEF, slow and fast, func and shift, 5% OCV, clocks propagated | a top netlist without `u_lane3`; a top SPEF that names a missing lane pin |
| `level-report` | utilization, clock insertion (min, mean, max) and skew at each level, slow and fast | a lane SPEF with its clock net renamed |
| `scan-shift` | a pseudo-random pattern through every chain (4 in a lane, 20 at the top with its lanes), gate level in Icarus, with the chain lengths traced in the netlists | a flop held at 0, a chain length off by one, an inferred gate without its test enable |
| `four-state` | the RTL top in Icarus from reset, idle, register accesses and a swath, with no control output unknown after reset | no reset; `patch_last` forced to X |
| `check-withdrawn-all` | no netlist, database, GDS, SPEF or platform file names the withdrawn 1024x64 SRAM | a planted netlist that names it |

The SDC sets no slew limit on clock paths, so no clock-slew script is needed
beyond the sign-off's own clock-pin slew.

## RTL freeze

The RTL is frozen at commit c384919, the last RTL change. From then on an
RTL change needs a reason from a report, a review or a failing test, and CI
runs coverage with the other landing checks. The outline that the frozen RTL
gives is derived in the specification (Floorplan, Sizes).

RTL changes since the freeze, each with its reason:

| commit | change | reason |
|---|---|---|
| bff01ef | `dpc_reset_sync`: with several copies, the copies are release flops behind a single second stage | release-1's crossing check: the synchronizer's first stage fed eight second-stage copies, where a first stage may feed one flop |
| bff01ef | `dpc_top_regs`: an assertion that cfg_addr holds on the edge before every commit, with its shadow register (no load, dropped by synthesis) | release-1's lane setup miss on the read-back, now a two-cycle path in the lane SDC, which needs a bench assertion |

Neither changes the lane, whose RTL is still that of c384919.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (`dpc_lane_*` for the lane, `dpc_top_*` for the top) |
| model/ | reference model (SystemVerilog package) |
| tb/ | self-checking testbenches: the top-level one, and the lane alone for the shift deadline and seam hold |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one a stage, and the project's own checks |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, integration and rebank notes, review table |
| runs/ | run table and run records |
