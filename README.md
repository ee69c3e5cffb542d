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

![Placed top with its four lanes](runs/img/dpc_top_place.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the rebank
note in `doc/rebank.rst` and the review table in `doc/design_review.rst`.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit it
was made on. Nothing is signed off yet: no `signoff run` has passed every check
at either level.

| target (the specification's) | limit | measured | run | commit |
|---|---|---|---|---|
| clk_core period | 8.695 ns | lane placed WNS -0.201 ns, top +1.104 ns (slow, 5% OCV, 260 ps, ideal clocks) | landing-1 | 87a94c4 |
| trial placement goal | WNS no worse than -0.43 ns | met at both levels | landing-1 | 87a94c4 |
| throughput | at least 920 Mpixel/s | 920.07 Mpixel/s (`FIGURE diff_mpixel_s`) | landing-1 (test=workload) | 87a94c4 |
| patch pair record | at most 65 beats | 65 (`FIGURE patch_pair_beats`) | landing-1 (test=workload) | 87a94c4 |
| pixel to difference latency | 16 L + 12 cycles, fixed | exact in every beat at L = 128, 200, 333, through drains and back-to-back swaths | landing-1 (test=latency) | 87a94c4 |
| n to n+2 shift | line n sets line n+2 | checked at +7.9 and -7.9 px, L = 128 and 256 | landing-1 (test=estimator) | 87a94c4 |
| lane size | about 17,000 cells (ceiling 34,000) | 31,560 cells less buffers, 38,112 in all (HTAPS = 2) | synth-htaps | b63119f |
| SRAMs | 18, no 1024x64 | 16 x 512x64 in the lanes, 512x64 and 256x32 in the top; withdrawn-macro search passes | landing-1 | 87a94c4 |
| lane starting utilization | 52% | 52.0% | landing-1 | 87a94c4 |
| outline | 3:2, lanes as bands, channels at most 30 um | 3,616.80 x 2,410.92 um, 30 um channels, lane 3,104.16 x 570.78 um | landing-1 | 87a94c4 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | landing-1 | 87a94c4 |
| coverage | 90% lines and branches | 100% lines, 99.4% branches | mutants-1 | f8c366b |
| lane, routed and extracted | setup and hold 0 or better | setup -0.892 ns, hold -0.587 / -0.180 ns (slow / fast), no hold repair yet | lane-route-1 | 87a94c4 (earlier placement) |
| lane DRC, LVS, antennas, routing | clean | clean (main and extra rules, density not run) | lane-route-1 | 87a94c4 (earlier placement) |
| lane static IR drop | 1.5% | 0.12% on VDD, fed at its own TopMetal1 pins | lane-route-1 | 87a94c4 (earlier placement) |
| top, routed and extracted | setup and hold 0 or better | setup -0.267 ns (a reset recovery path), hold -0.070 ns, 0 router violations, on an earlier floorplan | top-route-1 | 9c386a1 (earlier placement) |
| top sign-off, IR drop, DRC, LVS | clean, 1.5% | not run yet | | |

The lane has been routed once and run through every sign-off check: 23 passed
and six failed. The sdc miss (the lane's port budgets) has been fixed since; the
other five (slack, clocks, electrical, the lane's own mutant draw and the record)
stand in `signoff/pending` with their figures. The top has been routed once on an earlier floorplan; its
sign-off, flat timing of the top with its lanes, the scan shift and four-state
simulations of the netlists, and RTL freeze are open.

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
