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

![Routed top with its four lanes (release-4, rebuilt unchanged by release-5)](runs/img/dpc_top_final.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the rebank
note in `doc/rebank.rst` and the review table in `doc/design_review.rst`.

## Status

Release 1.0 is signed off at both levels, and every own check passes. It is
the layout of run release-4 (runs/release-4.rst). Run release-5 (`make
signoff` from an empty build folder in a fresh checkout at commit 3e85741, with
no stop, runs/release-5.rst) rebuilt it from nothing: its netlists and
parasitics are release-4's byte for byte, and its GDS files differ only in
their creation dates. It gave `SIGNOFF PASS dpc_lane` (29 passed) and `SIGNOFF
PASS dpc_top` (30 passed) and passed the release bars (`signoff run
--release`). Release 1.0 stays buildable from commit 3e85741, and the targets
table below and `runs/signoff.csv` are still release 1.0's.

Release 1.1, which adds the specification's closure and electrical margins and
lane views made on a bounded input edge, is not out yet. Run
candidate-1 (`make signoff` from an empty build folder in a fresh checkout at
commit e4af018, no stop, runs/candidate-1.rst) is signed off at both levels
and holds the closure margins in sign-off, but flat timing misses the setup
margin by 8 ps:

| figure | target | release-5 | candidate-1 |
|---|---|---|---|
| lane setup, hold (sign-off) | +0.100, +0.050 ns | +0.041, +0.023 ns | +0.258, +0.064 ns |
| top setup, hold (sign-off) | +0.100, +0.050 ns | +0.096, +0.023 ns | +0.210, +0.070 ns |
| flat timing setup at slow, hold at fast (own check) | +0.100, +0.050 ns | +0.041, +0.023 ns | **+0.092**, +0.064 ns |
| worst pin share of its slew or capacitance limit, lane and top | at most 0.95 | lane 0.989 (top not measured) | 0.942, 0.938 |
| lane inputs over the 0.5 ns input edge (top, slow) | none | 175 of 644 | none |
| lane model against flat, setup at slow, flat worse by up to | 0.1 ns | 0.575 ns | 0.188 ns |
| lane model against flat, hold at fast, flat worse by up to | 0.05 ns | 0.268 ns | 0.276 ns (read-back outputs, traced) |
| verdicts, release bars, own checks | all pass | pass | pass (`signoff.sh: 16 passed, 0 failed`) |

The flat miss is on a path from a lane 3 register out through `pd_slot[2]` to a
top register, and its cause is traced: the lane's views were made on an ideal
clock edge, which leaves out 0.118 ns of the lane's insertion at slow. Since
then the views are made on the clock edge that the top delivers (commit
21d60c2), and each input's setup and hold values carry the lane's own derates,
which `write_timing_model` leaves out (commit 0db89ac). Made on the slowest of
the four lane pins' clock edges, though, the views' output arcs launched later
than lane 1's sharper edge: a top built on them over a copy of candidate-1's
build (run clock-edge-1) read flat setup +0.258 ns but flat hold -0.059 ns at
lane 1's outputs, so the views went back to the ideal clock edge (commit
602f783) and keep only the derate shifts. The fix at the cause is the same
clock edge at all four lane pins: the top's tree now puts a buf_16 beside each
lane clock pin. With it, the top built again over a copy of candidate-1's build
(run pin-buffer-1, runs/closure-4.rst) read flat setup +0.259 ns and flat hold
+0.061 ns, both above the margins, but sign-off and the other checks were not
run on it. Release 1.1 needs one more `make signoff` from an empty build
folder on the current flow.

Open items, and items that sign-off did not judge:

| item | state | reason |
|---|---|---|
| flat timing setup margin | +0.092 ns against 0.1 ns (candidate-1); +0.259 ns in run pin-buffer-1, not from an empty folder and not signed off | the lane views' ideal clock edge leaves out up to 0.118 ns of the lane's insertion at slow on the top's edge, which differed between the lanes (0.17 to 0.30 ns); views on the slowest pin edge failed flat hold at lane 1 (run clock-edge-1). A buf_16 beside each lane clock pin gives the lanes the same edge (runs/closure-4.rst) |
| lane model against flat timing | candidate-1: flat worse than the model by up to 0.188 ns (setup, slow) and 0.276 ns (hold, fast) | two causes traced. `write_timing_model` leaves the lane's derates out of the input constraints; the views now add them (commit 0db89ac), which on candidate-1's layout leaves flat worse by at most 0.109 ns at slow setup (two `pd_valid` outputs, the clock edge above) and 0.042 ns at fast hold outside the read-back outputs (run views-2). At `cfg_rdata` flat hold stays up to 0.313 ns worse, because the view's output arcs carry only the late delay of the read-back cone; hold there is judged by flat timing, which passes. The derate shifts have not been through a build yet |
| pre-route correlation | the lane's route stage reads -1.306 ns extracted after -0.020 ns on its global-route estimate (candidate-1) | the platform's layer RC gives Metal5 0.086 fF/um against 0.187 extracted, and no layer the slow corner's 12%. A layer RC fitted from the extracted lane took the route stage to +0.083 ns extracted and the ECO to +0.104 ns, with the touch-up ending at +0.223/+0.058 ns (trial corr-1, runs/closure-4.rst); it is not in the flow yet |
| lane clock insertion | 3.04 ns mean at slow | set by 19 buf_16 and gate stages in series behind the line gate; a trunk along the strip channel is estimated at about 1.8 ns but not built (runs/closure-4.rst) |
| standard-cell Liberty revision | the flow and sign-off time with the platform's revision 0.1.3 | on the kit's revision 0.1.4 (input capacitance ranges up to about 12% over nominal) candidate-1 reads lane +0.029 ns and top +0.065 ns of setup, below the closure margins (`make liberty-revision`) |
| top DRC extra rules | not run | the top's sign-off runs the kit's main rule set only, because the extra rules take over an hour on a die this size; every lane cell is checked against them in the lane's own run |
| lane IR drop | ideal feed | the lane's sign-off feeds each supply over all its TopMetal1 pin shapes, since the chip's bump plan is not known |

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit it
was made on. Release-5 (commit 3e85741) gave the same sign-off figures at both
levels and the same own-check results as every release-4 row below, on the same
layout.

| target (the specification's) | limit | measured | run | commit |
|---|---|---|---|---|
| clk_core period, lane (routed, extracted, 5% OCV) | setup and hold 0 or better | setup +0.041 ns (`u_patch_cutter`), hold +0.023 ns | release-4 | c0ba8e3 |
| clock-gate enables, lane | setup and hold 0 or better | 98 gates, setup at least +0.102 ns (slow), hold at least +0.178 ns (fast) | release-4 | c0ba8e3 |
| slew, capacitance, fanout, parasitics, both levels | within limits, every net whole | pass (lane worst 294.9 fF of 300; top worst SRAM address slew 0.589 of 0.595 ns) | release-4 | c0ba8e3, 6e2d76c |
| clk_core and clk_cfg periods, top (lanes by their Liberty) | setup and hold 0 or better | setup +0.096 ns, hold +0.023 ns | release-4 | 6e2d76c |
| flat timing, top with four lanes (own check) | setup and hold 0 or better | setup +0.041 ns at slow, hold +0.023 ns at fast, both inside lane 0, in func and shift | release-5 | 3e85741 |
| lane outline (die-area goal) | 1,793,731 um2 at most | 1,793,730 um2 (3,121.92 x 574.56 um) | release-4 | c0ba8e3 |
| top outline (die-area goal) | 8,829,233 um2 at most | 8,829,233 um2 (3,639.36 x 2,426.04 um) | release-4 | 6e2d76c |
| lane port-register skew, clock-pin slew | 0.5 ns, 150 ps | 0.288 ns, 114.4 ps | release-4 | c0ba8e3 |
| top port-register skew | 0.5 ns (clk_cfg 0.52 ns) | clk_core 0.277 ns, clk_cfg 0.088 ns | release-4 | 6e2d76c |
| throughput | at least 920 Mpixel/s | 920.07 Mpixel/s (`FIGURE diff_mpixel_s`) | release-4 (test=workload) | c0ba8e3 |
| patch pair record | at most 65 beats | 65 (`FIGURE patch_pair_beats`) | release-4 (test=workload) | c0ba8e3 |
| pixel to difference latency | 16 L + 12 cycles, fixed | exact in every beat at L = 128, 200, 333, through drains and back-to-back swaths | release-4 (test=latency, lane bench) | c0ba8e3 |
| n to n+2 shift | line n sets line n+2 | checked at +7.9 and -7.9 px, L = 128 and 256 | release-1 (test=estimator) | f27095c |
| lane size | about 17,000 cells (ceiling 34,000 planned) | 39,061 cells from synthesis (HTAPS = 2) | release-4 | c0ba8e3 |
| SRAMs | 18, no 1024x64 | 16 x 512x64 in the lanes, 512x64 and 256x32 in the top; the withdrawn-macro search passes and catches its planted netlist | release-4 | 4ff170f |
| mutants | 85% of 30, 70% of 20 in control | lane 28 of 30 (93%), 17 of 20 in control (85%) with the lane bench; 27 and 16 by the top's bench alone, which binds at a release (runs/mutants-3.rst) | release-4 | c0ba8e3 |
| coverage | 90% lines and branches | lane 100% lines (1,180), 99.77% branches (435 of 436) | release-4 | c0ba8e3 |
| static IR drop, power | 1.5% a level | lane 0.116% (1.39 mV), 53.86 mW; top 0.119% (1.43 mV), 226.5 mW; the lane with the ideal feed above | release-4 | c0ba8e3, 6e2d76c |
| DRC, LVS, antennas, routing | clean | both levels clean (lane 862 KLayout rules, top 590, main rules only) | release-4 | c0ba8e3, 6e2d76c |
| scan shift, four-state run (own checks) | every chain, no unknown control output | scan shift through the top passes (20 chains with the lanes'); four-state passes (6,834 cycles) | release-4 | 4ff170f |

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
| `make liberty-revision` | worst slack of both final netlists on the kit's standard-cell Liberty 0.1.4 against the platform's 0.1.3 |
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
lane to its views in 63 minutes on 10 threads in candidate-1, and the top to
its GDS in 35 minutes, its touch-up rounds included; the whole `make signoff`
took 2 h 44 min. A
release is `make signoff` in a fresh checkout, whose build folder starts empty, then `make handoff`.

## Own checks

The sign-off command judges each level alone. These scripts cover what it does
not judge, and each has a planted fault that it must report (a make target of
the same name with `-planted`, which passes only when the check fails).

| target | what it checks | planted fault |
|---|---|---|
| `flat-timing` | the top with its four lanes, each level's final netlist and SPEF, slow and fast, func and shift, 5% OCV, clocks propagated, with the standard-cell Liberty that sign-off reads; the top's port budgets count from the register that the top's own timing on the lane views chooses | a top netlist without `u_lane3`; a top SPEF that names a missing lane pin; a port reference inside lane 3 |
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
