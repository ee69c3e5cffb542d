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

![Routed top with its four lanes](runs/img/dpc_top_final.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the rebank
note in `doc/rebank.rst` and the review table in `doc/design_review.rst`.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit it
was made on. Nothing is signed off yet: no `signoff run` has passed every check
at either level. Release-1 and release-2 are `make signoff` from an empty
build folder: release-1 on the frozen RTL (layouts of f27095c, sign-off
configuration of ce7d32c), release-2 at bff01ef with the fixes for release-1's
misses (runs/release-2.rst). Rows that name release-1 were not measured again.

| target (the specification's) | limit | measured | run | commit |
|---|---|---|---|---|
| clk_core period, lane (routed, extracted, 5% OCV) | setup and hold 0 or better | setup -0.028 ns on one clock-gate enable (the read-back now a two-cycle path), hold met | release-2 | bff01ef |
| clk_core and clk_cfg periods, top (lanes by their Liberty) | setup and hold 0 or better | setup +0.019 ns, hold +0.036 ns | release-2 | bff01ef |
| flat timing, top with four lanes (own check) | setup and hold 0 or better | not measured: the check stops on a top net with partial parasitics (release-2); release-1 read setup -0.081 ns and hold -0.031 ns inside lane 0 | release-2 | bff01ef |
| lane port-register skew, clock-pin slew | 0.5 ns, 150 ps | 0.328 ns, 86.8 ps | release-1 | f27095c |
| trial placement goal | WNS no worse than -0.43 ns | met at both levels (lane +0.058 ns, top +0.881 ns) | release-1 | f27095c |
| throughput | at least 920 Mpixel/s | 920.07 Mpixel/s (`FIGURE diff_mpixel_s`) | release-1 (test=workload) | f27095c |
| patch pair record | at most 65 beats | 65 (`FIGURE patch_pair_beats`) | release-1 (test=workload) | f27095c |
| pixel to difference latency | 16 L + 12 cycles, fixed | exact in every beat at L = 128, 200, 333, through drains and back-to-back swaths | release-1 (test=latency) | f27095c |
| n to n+2 shift | line n sets line n+2 | checked at +7.9 and -7.9 px, L = 128 and 256 | release-1 (test=estimator) | f27095c |
| lane size | about 17,000 cells (ceiling 34,000 planned) | 31,824 cells less buffers and ties, 39,061 from synthesis (HTAPS = 2) | release-1 | f27095c |
| SRAMs | 18, no 1024x64 | 16 x 512x64 in the lanes, 512x64 and 256x32 in the top; withdrawn-macro search passes on every netlist, database, GDS and SPEF | release-1 | f27095c |
| lane starting utilization | 52% | 52.0% (64.8% once routed, with repair and clock buffers) | release-1 | f27095c |
| outline | 3:2, lanes as bands, channels at most 30 um | 3,639.36 x 2,426.04 um (8.83 mm2), 30 um channels, lane 3,121.92 x 574.56 um | release-1 | f27095c |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 17 of 20; lane 27 of 30, 16 of 20 | release-1 | f27095c |
| coverage | 90% lines and branches | 100% lines and 99.4% branches (top), 100% and 99.8% (lane) | release-1 | f27095c |
| static IR drop | 1.5% a level | lane 0.107% (VDD), top 0.097% (VSS) at 130 bump points a net | release-1 | f27095c |
| DRC | clean | lane clean (main and extra rules); top clean (main rules only) | release-2 | bff01ef |
| LVS, antennas, routing | clean | clean at both levels | release-1 | f27095c |
| scan shift, four-state run (own checks) | every chain, no unknown control output | 24 chains pass; no unknown in 6,834 cycles | release-2 | bff01ef |

In release-2 the lane's sign-off failed on two new misses (a clock-gate
enable path lengthened by hold delay cells, and one pin's capacitance), which
were not yet listed; run again on the same layouts with them listed, it reads
SIGNOFF OPEN. The top's failed on three: one net with partial parasitics,
slew and capacitance on long top nets, and levels, which reads the lane's
verdict. Release-1's misses (the read-back, the A_REN slew, the reset
synchronizer's fan-out and NW.b1) passed. Each open item stands in
`signoff/pending` with its figure, and runs/release-2.rst gives the reports'
lines. Flat timing and the level report, both own checks, stop on the net with
partial parasitics and so fail.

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
| `make ci` | everything that CI runs |

The test command is `.ci/run`, which runs `make ci` step by step and closes with
a line `ci: N passed, N failed`. It covers the bench, mutants, coverage, the
four-state run, the lane's placement and floorplan checks, the top's placement
and the withdrawn-macro search, but not the back end, which takes about three
hours on 8 threads with its sign-off. A release is `make signoff` in a fresh
checkout, whose build folder starts empty.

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
| tb/ | self-checking top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one a stage, and the project's own checks |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, integration and rebank notes, review table |
| runs/ | run table and run records |
