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

![Routed top with its four lanes (run v1.4, release 1.4)](runs/img/dpc_top_final.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the rebank
note in `doc/rebank.rst` and the review table in `doc/design_review.rst`.

## Status

Release 1.4 is the layout of run v1.4 (runs/v1.4.rst): release 1.3's RTL,
constraints, floorplans, antenna repair and lane layout, with the top laid out
again from placement. At the top the buffers that the timing-driven placement
left on nets that ended short are taken out after it (specification, Closure
margins), which gave back the setup margin that release 1.3 had lost on
`patch_ready` to `pd_ready[0]` (+0.034 ns in its sign-off). The top was built
with the scripts of commit 850c2ad on 8 threads, in the build folder of run
v1.3, whose lane it kept, and `make signoff` at that commit rebuilt nothing
and gave `SIGNOFF PASS dpc_lane` (29 passed) and `SIGNOFF PASS dpc_top` (30
passed), with the top at +0.211 ns of setup at slow and +0.064 ns of hold at
fast; the release bars (`signoff run --release`) gave `SIGNOFF PASS dpc_lane`
(30 passed) and `SIGNOFF PASS dpc_top` (31 passed), record
17 of 17 each. Flat timing, which now fails below the closure margins, reads
+0.211 ns of setup at slow and +0.062 ns of hold at fast; on release 1.3's
layout it fails. Every own check passed with its planted fault; the stricter
antenna check finds no failing gate on either GDS, and four gates stand at
200.6 and 203.2 on Metal2 against the limit of 200 (open items). `make
handoff` collected 21 views. `runs/signoff.csv` holds the sign-off runs'
figures.

Release 1.3 (run v1.3, runs/v1.3.rst) added an antenna diode beside every gate
that an input of a level drives and beside every SRAM input that has no tie
cell near it, at both levels (integration notes, Antennas at block pins and
SRAM inputs). Its top missed the closure margin of setup (+0.034 ns in
sign-off, +0.039 ns in flat timing); release 1.4 replaces it.

Release 1.2 (run v1.2, runs/v1.2.rst, built at commits 8447c31 and d400558
and signed off at 4b85569) was signed off at both levels with the
specification's closure and electrical margins. Its lane inputs had diodes
only at the top, joined to the net wherever the router reached it, and it was
not run through the stricter antenna check, which came later; release 1.3
replaces it.

From commit eefe083 the core reset's minimum length is three clk_cfg periods
(52.17 ns), so the AXI readies are always low before `rst_core_n` is released
and an access presented in the first cycle after the release waits and
completes with OKAY (run mends-2, runs/mends-2.rst). This changed the
documents and the top's bench only. At that commit `signoff run
signoff/dpc_top.toml` on release 1.2's layout gave `SIGNOFF PASS dpc_top` (30
passed) with the new bench in its gate-level runs.

Release 1.2 adds spare cells to both levels (specification, Spare cells), the
queue high-water mark in `STATUS[23:16]`, and four mends found at the ports
(run mends-1, runs/mends-1.rst): the patch cutter's deadline check now sees
every write that an unsent window still needs, including rows written over
before the window opens; window clamps hold for swaths longer than 4,096 lines;
a transfer held in the AXI front end at a core reset is answered SLVERR; and the
clk_core side enters its reset through a core gate on clk_cfg, at the edge at
which the AXI readies drop, so the readies change only at clk_cfg edges. The
high-water mark was first made as a metal-only change (run eco-1), whose
scripts stay in the tree (see Use).

Release 1.1 is the layout of run v1.1 (runs/v1.1.rst), at commit 946279f, and
release 1.0 of run release-4 at commit 3e85741.

Release 1.0 is the layout of run release-4 (runs/release-4.rst). Run
release-5 (`make signoff` from an empty build folder at commit 3e85741,
runs/release-5.rst) rebuilt it byte for byte in its netlists and parasitics,
with GDS files that differ only in their creation dates, so release 1.0 stays
buildable from commit 3e85741.

| figure | target | release 1.0 (release-5) | release 1.1 (v1.1) | release 1.2 (v1.2) | release 1.3 (v1.3) | release 1.4 (v1.4) |
|---|---|---|---|---|---|---|
| lane setup at slow, hold at fast (sign-off, func and shift) | +0.100, +0.050 ns | +0.041, +0.023 ns | +0.258, +0.064 ns | +0.206, +0.069 ns | +0.234, +0.062 ns | +0.234, +0.062 ns (v1.3's lane) |
| top setup at slow, hold at fast (sign-off, func and shift) | +0.100, +0.050 ns | +0.096, +0.023 ns | +0.139, +0.066 ns | +0.177, +0.070 ns | +0.034, +0.068 ns (setup short of the margin) | +0.211, +0.064 ns |
| flat timing setup at slow, hold at slow and fast (own check, func and shift) | +0.100, +0.050 ns | +0.041, +0.023 ns | +0.259, +0.061 ns (slow) and +0.064 ns (fast) | +0.198, +0.133 ns (slow) and +0.069 ns (fast) | +0.039, +0.126 ns (slow) and +0.062 ns (fast) (setup short of the margin) | +0.211, +0.150 ns (slow) and +0.062 ns (fast) |
| worst pin share of its slew or capacitance limit at slow, flow's extraction, lane and top | at most 0.95 | lane 0.989 (top not measured) | 0.942, 0.943 | 0.948, 0.938 | 0.945, 0.923 | 0.945, 0.927 |
| lane inputs over the 0.5 ns input edge (top, slow) | none | 175 of 644 | none (worst 0.453 ns in sign-off) | none (worst 0.469 ns in sign-off) | none (worst 0.458 ns in sign-off) | none (worst 0.459 ns in sign-off) |
| lane model against flat, setup at slow, flat worse by up to | 0.1 ns | 0.575 ns | 0.015 ns | 0.009 ns | flat never worse | flat never worse |
| lane model against flat, hold at fast, flat worse by up to | 0.05 ns | 0.268 ns | 0.346 ns at the read-back outputs, 0.055 ns at four others (both traced, open items) | 0.267 ns at the read-back outputs (traced), 0.106 to 0.133 ns at the clk_core pins and 0.053 to 0.057 ns at two outputs (not traced, open items) | 0.254 ns at the read-back outputs (traced), 0.124 to 0.149 ns at the clk_core pins (not traced, open items) | 0.254 ns at the read-back outputs (traced), 0.109 to 0.152 ns at the clk_core pins (not traced, open items) |
| verdicts, release bars, own checks | all pass | pass | pass (`signoff.sh: 16 passed, 0 failed`) | pass (own checks 10 of 10, each planted fault caught; release bars 29 and 30 passed) | pass (own checks 13 of 13 with the antenna checks, each planted fault caught; release bars 30 and 31 passed) | pass (own checks 13 of 13 with the antenna checks, each planted fault caught; release bars 30 and 31 passed; `signoff.sh: 19 passed, 0 failed`) |

The margins came from the touch-up rounds, which repair to them and keep every
pin 5% inside its limits (candidate-1, runs/candidate-1.rst), from lane views
made on a bounded input edge that carry the lane's derates, and from a buf_16
beside each lane clock pin, which gives the four lanes the same clock edge
(runs/closure-4.rst). Without that buffer, flat setup was +0.092 ns in
candidate-1, on a path out of lane 3.

Open items, and items that sign-off did not judge:

| item | state | reason |
|---|---|---|
| lane model, hold at the read-back outputs | v1.4: flat worse than the model by up to 0.254 ns at fast (`u_lane0/cfg_rdata[7]`), as in v1.3 | the read-back runs from registers through the table multiplexer to `cfg_rdata` without a register, and the view's arc from `clk_core` holds only the latest delay of that cone (`write_timing_model` writes no early arcs; traced in runs/closure-4.rst). Hold there is judged by flat timing, which passes |
| lane model, hold at the clk_core pins | v1.4: flat worse by 0.109 to 0.152 ns at the four lanes' `clk_core` pins at fast (v1.3: 0.124 to 0.149 ns); no other lane pin over 0.05 ns (v1.2 also read 0.053 and 0.057 ns at `stat_xx[8]` of lanes 1 and 2) | not traced. The `clk_core` rows may stand for paths inside a lane, which the view does not hold, but that is a reading of the reports, not tested. v1.1 read 0.050 to 0.055 ns at four other outputs, traced to the lumped load of the view's arcs. Flat timing passes on every one of these paths |
| lane clock-pin slew | v1.3: 144.7 ps against 150 ps at typical (`u_test_buffer.delay[18]`) | passes; the lane's repair stages do not count clock-pin slew as a miss, as the top's do, so the lane has 5.3 ps of margin there |
| top repair margin on lane outputs | the top's repair stages take the lanes' early delays 5% below the SDC's derate (about 0.19 ns at slow on a lane output) | a flow setting, not a constraint: sign-off and flat timing read the SDC alone. It made flat hold at slow +0.133 ns where v1.2-base read -0.016 ns |
| pre-route correlation | the lane's route stage reads -1.306 ns extracted after -0.020 ns on its global-route estimate (candidate-1, and v1.1, whose lane is the same) | the platform's layer RC gives Metal5 0.086 fF/um against 0.187 extracted, and no layer the slow corner's 12%. A layer RC fitted from the extracted lane took the route stage to +0.083 ns extracted and the ECO to +0.104 ns, with the touch-up ending at +0.223/+0.058 ns (trial corr-1, runs/closure-4.rst); it is not in the flow |
| lane clock insertion | 3.32 ns mean at slow (v1.3 sign-off's port-register mean) | set by 19 buf_16 and gate stages in series behind the line gate; a trunk along the strip channel is estimated at about 1.8 ns but not built (runs/closure-4.rst) |
| standard-cell Liberty revision | the flow and sign-off time with the platform's revision 0.1.3 | v1.4 on the kit's revision 0.1.4 reads lane +0.104 ns and top -0.074 ns of setup (3 endpoints, `u_regs.counter[223]`), hold +0.024 and +0.031 ns (`make liberty-revision`, runs/v1.4.rst; v1.1 read +0.029 and -0.053 ns); not run on v1.2 or v1.3 |
| antenna ratios between 200 and 220 | v1.4: four gates stand over the technology LEF's limit of 200 on Metal2 in the stricter antenna check: in each lane the input of `inferred_gate_30_delay_1` (dlygate4sd3_1 on the clock net `clknet_2_0_0_line_clk`, whose buf_16 driver joins the net above Metal2) at 200.6, and at the top the two gates of the hold buffer `hold8814` (dlygate4sd3_1 on `status_queued[0]`) at 203.2 (v1.3: two gates of the spare flop `spare_c10_sdfrbpq_1_1` at 200.3) | the check lets a metal ratio up to 220 stand ('signoff help closing', ihp-sg13g2) and lists these with their figures; no diode was added for them |
| lane SRAM diodes | v1.3: 22 data, mask and BIST pins of `u_ref_buffer.u_even` have their diode or tie 60.3 to 82.3 um away, and 62 lane nets carry more than one input diode (up to 7), since each touch-up round added one where the last had landed beyond 60 um; sign-off's worst lane slew, 0.5906 of 0.5952 ns, is at `u_ref_buffer.u_even.u_macro/A_DIN[12]` | the top places SRAM diodes in the SRAM's escape channel beside each pin (integration notes, Antennas at block pins and SRAM inputs); the lane was built before that placement and keeps the nearest free site behind its 10 um halo |
| clock tree means | v1.4, extracted, slow, without derate: the top's 48 trees (registers grouped by the gate or register root above them) have means from 4.237 ns (`inferred_gate_10`, 32 registers) to 4.792 ns (`u_estimator.u_capture_gate`, 517), 0.555 ns apart (v1.3: 0.459 ns); the lane's 100 trees 3.167 to 3.546 ns, 0.379 ns; the specification's target is 0.25 ns at each level | the trees are balanced on the placement estimate (the top's tree stage read 0.309 ns), and once routed the estimator's capture tree came out 0.21 ns later and `clk_core_registers` 0.07 ns earlier. Measured by a scratch script, not by a check of the project; not mended. It costs the top's input paths into `clk_core_registers` (among them `patch_ready` to `pd_ready[*]`) about 0.16 ns. Sign-off's port-register skew and flat timing pass |
| lane placement buffers | the lane keeps the buffers that its timing-driven placement left on nets that ended short (429 in v1.3's placement) | taken out as at the top, its placement read +0.197 ns against +0.828 ns (trial in runs/v1.4.rst); its final slack meets the margins |
| sign-off's antenna check | `check_antennas` on each level's database sees of an SRAM or a lane only its LEF's areas | the own checks `antenna-strict-lane` and `antenna-strict-top` judge each GDS with the macros' insides |
| mutant survivors | lane draw of v1.4's sign-off: survivors 23 and 29, and 100, 104 and 110 in control (v1.3's draw also left 25); top draw: 16, and 94, 102 and 105 in control | none is proved equivalent by a tool, so each stays listed. The lane's survivors 22, 24 and 31 and the top's 2, all in the new deadline logic, got bench checks that catch them (runs/v1.2.rst). Top 16 (`!write_now` stuck at 1 in the input stage) adds a second write of the word just written, which no port can see by the argument in runs/v1.2.rst. The percentages pass |
| pixel input after a core reset | the 11th or 12th clk_core edge after the release is given from simulation of the RTL | not checked by a bench assertion |
| top DRC extra rules | not run | the top's sign-off runs the kit's main rule set only, because the extra rules take over an hour on a die this size; every lane cell is checked against them in the lane's own run |
| lane IR drop | ideal feed | the lane's sign-off feeds each supply over all its TopMetal1 pin shapes, since the chip's bump plan is not known |

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit it
was made on. Run v1.4 is release 1.4: its lane is run v1.3's layout (built at
commits 7c55d74 to 142a332, runs/v1.3.rst), its top was built with the
scripts of commit 850c2ad, and both were signed off at 850c2ad
(runs/v1.4.rst).

| target (the specification's) | limit | measured | run | commit |
|---|---|---|---|---|
| clk_core period, lane (routed, extracted, 5% OCV), with the closure margins | setup +0.100 ns at slow, hold +0.050 ns at fast | setup +0.234 ns (`pd_ready` to `u_patch_cutter.word_pick[5]`), hold +0.062 ns, func and shift | v1.4 (v1.3's lane) | 850c2ad |
| clock-gate enables, lane | setup and hold 0 or better | 101 gates, setup at least +0.437 ns (slow), hold at least +0.173 ns (fast) (`make gate-enables` on v1.3's build) | v1.3 | 20c0f89 |
| slew, capacitance, fanout, parasitics, both levels | within limits, every net whole; the flow keeps 5% | pass; the flow's last extraction leaves every pin within 0.945 (lane) and 0.927 (top) of its limit; sign-off's worst lane slew 0.5906 of 0.5952 ns (`u_ref_buffer.u_even.u_macro/A_DIN[12]`, 0.992 of the limit), top 0.459 of 0.5 ns (a lane input) | v1.4 | 850c2ad |
| clk_core and clk_cfg periods, top (lanes by their Liberty), with the closure margins | setup +0.100 ns at slow, hold +0.050 ns at fast | setup +0.211 ns (`u_regs.hold_write` to `u_regs.counter[223]`; `patch_ready` to `pd_ready[0]` +0.285 ns at the flow's extraction), hold +0.064 ns, func and shift | v1.4 | 850c2ad |
| flat timing, top with four lanes (own check), with the closure margins | setup +0.100 ns, hold +0.050 ns | setup +0.211 ns at slow (`u_regs.hold_write` to `u_regs.counter[223]`); hold +0.150 ns at slow and +0.062 ns at fast (inside lane 0), in func and shift; the check fails on v1.3's layout (setup +0.0386 ns) | v1.4 | 850c2ad |
| lane input edges | every lane data input within 0.5 ns | top's worst lane input 0.459 ns at slow (sign-off, `u_lane1/cfg_data[18]`) | v1.4 | 850c2ad |
| lane model against flat timing | flat within 0.1 ns setup (slow), 0.05 ns hold (fast), or traced | setup: flat never worse; hold 0.254 ns at `cfg_rdata` (traced), 0.109 to 0.152 ns at the `clk_core` pins (not traced, open items) | v1.4 | 850c2ad |
| lane outline (die-area goal) | 1,793,731 um2 at most | 1,793,730 um2 (3,121.92 x 574.56 um) | v1.4 (v1.3's lane) | 850c2ad |
| top outline (die-area goal) | 8,829,233 um2 at most | 8,829,233 um2 (3,639.36 x 2,426.04 um) | v1.4 | 850c2ad |
| lane port-register skew, clock-pin slew | 0.5 ns, 150 ps | 0.390 ns, 144.7 ps | v1.4 (v1.3's lane) | 850c2ad |
| top port-register skew | 0.5 ns (clk_cfg 0.52 ns) | 0.322 ns, the worst clock (clk_core at slow) | v1.4 | 850c2ad |
| throughput | at least 920 Mpixel/s | 920.07 Mpixel/s (`FIGURE diff_mpixel_s`) | v1.4 (bench) | 850c2ad |
| patch pair record | at most 65 beats | 65 (`FIGURE patch_pair_beats`) | v1.4 (bench) | 850c2ad |
| pixel to difference latency | 16 L + 12 cycles, fixed | exact in every beat at L = 128, 200, 333, through drains and back-to-back swaths | release-4 (test=latency, lane bench) | c0ba8e3 |
| n to n+2 shift | line n sets line n+2 | checked at +7.9 and -7.9 px, L = 128 and 256 | release-1 (test=estimator) | f27095c |
| lane size | about 17,000 cells (ceiling 34,000 planned) | 38,081 cells from synthesis (HTAPS = 2) | v1.4 (v1.3's lane) | 850c2ad |
| SRAMs | 18, no 1024x64 | 16 x 512x64 in the lanes, 512x64 and 256x32 in the top; the withdrawn-macro search passes and catches its planted netlist | v1.4 | 850c2ad |
| mutants | 85% of 30, 70% of 20 in control | sign-off: lane 93.3% (28 of 30, survivors 23 and 29) and 85% in control, top 96.7% (29 of 30) and 85%; by the design's own bench alone, which binds at a release: lane 90% and 80% in control | v1.4 | 850c2ad |
| coverage | 90% lines and branches | lane 100% lines, 99.78% branches; top 100% lines, 99.31% branches | v1.4 | 850c2ad |
| static IR drop, power | 1.5% a level | lane 0.099% (1.18 mV), 53.73 mW; top 0.094% (1.13 mV), 226.78 mW; the lane with the ideal feed above | v1.4 | 850c2ad |
| DRC, LVS, antennas, routing | clean | both levels clean in sign-off (lane 862 KLayout rules; top 590, main rules only); the stricter antenna check on each GDS: no failing gate, four gates standing at 200.6 and 203.2 on Metal2 (open item) | v1.4 | 850c2ad |
| scan shift, four-state run (own checks) | every chain, no unknown control output | scan shift through the top passes (20 chains with the lanes', 1,685 cycles); four-state passes (6,834 cycles) | v1.4 | 850c2ad |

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
| `make antenna-strict-lane`, `make antenna-strict-top` | the stricter antenna deck on each level's final GDS, reports in `build/antenna_strict/` (the top's run takes the longest of the own checks) |
| `make spare-map` | each spare cluster's place, cells and bank, for the routed lane and top |
| `make final-pictures` | the final layout pictures of the last `make signoff` run, 1000 pixels wide, into `runs/img` |
| `make ci` | everything that CI runs |

The queue high-water mark was first made as a metal-only change on the spare
cells of run v1.2-base (run eco-1, runs/eco-1.rst). Its scripts and patch
(`flow/eco.mk`, `flow/eco_copy.sh`, `flow/eco_spare*`, `eco/` and
`signoff/dpc_top_eco.toml`) stay in the tree but outside the build and CI,
because the field is now in the RTL. They run at commit 51c3b67 with `make eco`
after `make signoff`.

Every stage depends on a stamp of its inputs' content (scripts, constraints,
sources and the stamp of the stage before), rewritten only when that content
changes. A checkout over a kept build folder therefore redoes only the stages
whose inputs changed, and `make -n` lists them. A release still starts from an
empty build folder.

The test command is `.ci/run`, which runs `make ci` step by step and closes with
a line `ci: N passed, N failed`. It covers the bench, mutants, coverage, the
four-state run, the lane's placement and floorplan checks, the top's placement,
the withdrawn-macro search and the stricter antenna check on its planted GDS,
but not the back end (a dry run of `.ci/run` on a clean clone of commit
850c2ad, with an empty HOME and 4 threads, took 34 minutes: `ci: 9 passed, 0
failed`). In v1.2 the
back end took the lane from synthesis to its views in 81 minutes on 8 threads,
and the top to its GDS in 43 minutes, its touch-up rounds included. The lane's
sign-off took 27 minutes with `-j 6`. A release is `make signoff` in a fresh
checkout, whose build folder starts empty, then `make handoff`.

## Own checks

The sign-off command judges each level alone. These scripts cover what it does
not judge, and each has a planted fault that it must report (a make target of
the same name with `-planted`, which passes only when the check fails).

| target | what it checks | planted fault |
|---|---|---|
| `flat-timing` | the top with its four lanes, each level's final netlist and SPEF, slow and fast, func and shift, 5% OCV, clocks propagated, with the standard-cell Liberty that sign-off reads; the top's port budgets count from the register that the top's own timing on the lane views chooses; fails when setup at slow is below the closure margin of +0.100 ns or hold at fast below +0.050 ns, in either mode, or any slack is negative | a top netlist without `u_lane3`; a top SPEF that names a missing lane pin; a port reference inside lane 3; a setup margin of 10 ns |
| `level-report` | utilization, clock insertion (min, mean, max) and skew at each level, slow and fast | a lane SPEF with its clock net renamed |
| `scan-shift` | a pseudo-random pattern through every chain (4 in a lane, 20 at the top with its lanes), gate level in Icarus, with the chain lengths traced in the netlists | a flop held at 0, a chain length off by one, an inferred gate without its test enable |
| `four-state` | the RTL top in Icarus from reset, idle, register accesses and a swath, with no control output unknown after reset | no reset; `patch_last` forced to X |
| `check-withdrawn-all` | no netlist, database, GDS, SPEF or platform file names the withdrawn 1024x64 SRAM | a planted netlist that names it |
| `antenna-strict-lane`, `antenna-strict-top` | each level's final GDS, the SRAMs (and at the top the lanes) inside, by a copy of the kit's antenna deck in which a diode or driver protects a gate only from the first metal that joins them; any ratio over its limit fails, except a metal ratio of at most 220, which stands and is listed with its figure | a gate with a Metal1 plate of 400 times its area and no diode, and the same gate with its diode joined only on Metal2 (which the kit's own deck passes), must fail; the same gate with its diode on Metal1 must pass; a plate of 210 times its area must pass with one standing gate |

The sign-off's antenna check runs `check_antennas` on each level's database,
which sees of an SRAM or a lane only the areas in its LEF and not the wire that
the level above draws to an input pin. The antenna-strict checks stand in for
what it cannot see (integration notes, Antennas at block pins and SRAM inputs).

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

| 8ec26e8 | `dpc_top_regs`: `STATUS[23:16]` queue high-water mark, cleared by a STATUS write with wstrb[2] (release 1.2), taken into the RTL from `eco/high_water.patch` | run high-water-bench-1 (runs/eco-1.rst): the bench with the field fails on the RTL without it in `test=high_water` and `test=patch` |
| 8447c31 | `dpc_lane_patch_cutter`, `dpc_lane_patch_geometry`, `dpc_lane_control`, `dpc_lane_input`, `dpc_lane`: the deadline check compares every buffer write with every unread word and checks the oldest rows at the opening; the window clamps hold for any swath length | run mends-1: windows sent as patches with rows of a later line (rows written over before the opening, a next swath after drain slots, L = 130 and 131), and clamps that wrapped at line 4,096 |
| 424477d | `dpc_top`, `dpc_top_axi`: the core gate on clk_cfg brings the clk_core side into its reset at the edge at which the AXI readies drop; a held transfer is marked at a core reset and answered SLVERR | run mends-1: a held transfer served with OKAY after a core reset, and readies that fell between clk_cfg edges |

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
