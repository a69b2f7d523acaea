# Atitlan-DRU

Atitlan-DRU is the disparity sub-pel refinement unit of a stereo HEVC encoder. For every 8x8 luma block
of the dependent view it refines a depth-derived disparity seed and a temporal motion seed to quarter-pel,
against an inter-view window and a temporal window, with the HEVC 8-tap luma filters, 4x4 Hadamard SATD
and a lambda-weighted vector cost. Four hardened refinement engines (`dru_engine`) sit around twelve
window SRAM banks and their crossbar in `dru_top`, in ASAP7 at 1.1 GHz (909 ps).

![Routed top level of release 1.2: four engines in the corners, twelve window banks in the spine, the port nets through the channels between the engines](runs/dru_top_release_1_2.png)

**Release 1.2 is the hand-off, and it is not signed off in the specification's sense.** Both levels give
SIGNOFF PASS with `--record` and with `--release`, and every project script passes except the clock report:
the skew across both levels reads 106.5 ps at SS and 102.6 ps at FF against 100 ps (review row S7), which
stays in signoff/pending under the project's key `clock-report`. Release 1.2 lays out the decoder's command
order (lambda writes and readback requests wait behind a waiting descriptor, b0cee55) and the timed path
from `rst_n` through the reset synchronizer's clear to the ready outputs and `res_valid` (91fa4cb). Its
figures come from `make -j3 signoff CPUS=0-14 SIGNOFF_FLAGS=--record` and a `--release` run of each level
on the flow of commit 6d30909 (runs/skew-rvt.rst). Later commits change documents, records and
signoff/pending only, so every stage of that run is up to date at them. The engine's stages up to its
second ECO round are those of the run of 7b4426a (runs/order-and-reset-path.rst), whose inputs are the same.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | The specification of the design with its floorplan, clocking, sizes, budgets and power grids |
| doc/interface.rst | Ports, packets, registers, result arithmetic and the outcome wherever requests meet |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | Integration notes: instantiation, clock, reset, scan, supplies, keep-outs, port budgets, hand-off files |
| model/README.rst | The bit-exact reference model and its test vectors |
| runs/ | Run table (runs.csv), sign-off figures (signoff.csv), a record of each deciding run, layout pictures |

## Targets against measured results

Figures come from the runs named, on the commit given; "the release run" is `make -j3 signoff CPUS=0-14
SIGNOFF_FLAGS=--record` on the flow of 6d30909 (runs/skew-rvt.rst). "Estimate" marks figures that rest on
the typical-only SRAM views.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Unit throughput, cycles per block (POSITIONS 7) | at most 16.0 | 12.8 (workload), 12.9 (equal seeds) | bench of the release run's top sign-off, 6d30909 |
| Testbench runs on RTL | all pass | 12 of 12 runs (one of them runs registers, held_for_ctu and held_for_refill in turn), 15 of 15 bench items | same run |
| Lone block on an idle unit, descriptor accepted to second result beat | recorded | 120 cycles (doc/plan.rst, Throughput) | registers run, `signoff run signoff/dru_top.toml --only lock,design,bench,coverage,mutants`, 4cbe16c |
| Line and branch coverage | 90% each | 99.7% lines, 99.0% branches | release run's top sign-off, 6d30909 |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 86.7% of 30 (26), 95% of 20 in control; the survivors are those of runs/top-mutants.rst, equivalent under the interface | same run |
| Mutants caught, engine | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 80% in control (16 of 20) | release run's engine sign-off, 6d30909 |
| Engine cells at synthesis | planned 28,000 in the requirements, about 63,000 in doc/plan.rst (locked 56,000, at most 1.5 times) | 63,173, 13,535 flops | same run |
| Top cells at synthesis, engines apart | planned 17,000 (locked 34,000) | 21,627, 6,417 flops | release run's top sign-off, 6d30909 |
| SLVT share per level | at most 35% | engine 2.7% of 63,746 placed cells, top 2.5% of 25,236 (level report); final databases: engine 4.6% SLVT, 0.3% RVT of 72,888 cells, top 5.0% SLVT, 0.9% RVT of 35,738 | scripts step of the release run; build/LEVEL/final_report.txt, 6d30909 |
| Four-state reset check (RTL) | readies low in reset, known after | passes: 16 reset cycles, readies low in reset, known for 200 cycles after | scripts step of the release run, 6d30909 |
| Engine full sign-off | SIGNOFF PASS | **SIGNOFF PASS dru_engine**: 28 checks passed with `--record` (drc, lvs 7 of 7, ir, slack 36 of 36, clocks 10 of 10, electrical 13 of 13, gatesim 24 of 24, equiv, mutants, bench, coverage and the rest; not applicable: frozen, antenna, rebuilt, levels, faults, record), 29 with `--release` (record 16 of 16) | release run's engine sign-off (907 s) and `signoff run signoff/dru_engine.toml -j 4 --release`, 6d30909 |
| Engine routed setup and hold, every mode and corner | clean | setup +11.4 ps at SS, hold +8.0 ps at FF and +13.7 ps at SS in func and shift | same runs |
| Engine alone, earliest early to latest late register | (part of S7) | 66.5 ps at SS (334.4 to 400.9 ps, with its own clock port's driving cell) | build/dru_engine/logs/skew.log of the release run, 6d30909 |
| Engine detailed route | no violation | 0 after 9 passes; both ECO rounds route the whole engine again, 0 after 9 passes each; 507,242 um | runs/order-and-reset-path.rst, 7b4426a |
| Engine power at 1.1 GHz, workload | recorded | 61.19 mW | release run's engine sign-off, 6d30909 |
| Engine static IR drop | at most 1.0% | 0.62% (4.36 mV) | same run |
| Engine outline and cell area | die at most 24,500 um2 | die 137.862 x 177.660 um (24,493 um2), core 133.5 x 173.3 um at 54.0% start utilization, cell area 11,786 um2 (72,888 standard cells, 11,635 of them buffers) | same run |
| Top full sign-off | SIGNOFF PASS | **SIGNOFF PASS dru_top**: 29 checks passed with `--record` (drc, lvs 7 of 7, ir, slack 42 of 42, clocks 10 of 10, electrical 13 of 13, gatesim 24 of 24, equiv 6 of 6, mutants, bench, coverage, levels, goals 4 of 4 and the rest; not applicable: frozen, antenna, rebuilt, faults, record), 30 with `--release` (record 18 of 18, last check at 2,071 s) | release run's top sign-off (`-j 12`, last check at 1,990 s) and `signoff run signoff/dru_top.toml -j 14 --release`, 6d30909 |
| Top routed setup and hold, every mode and corner | clean | setup +18.4 ps at SS (the decoder's command[63] into readback_data[7]), hold +4.9 ps at FF and +20.5 ps at SS in func and shift | same runs |
| Top clock checks (sign-off) | port registers within 45.5 ps of the mean, clock pin slew at most 60 ps at TT | pass at every corner in both modes: port skew 26.6 ps at SS, clock pin slew 39.7 ps at TT | same runs |
| Top electrical, LVS, grid, placement and the rest | clean | electrical 13 of 13, lvs 7 of 7, grid 7 of 7, placement 4 of 4, routing 6 of 6, macros 11 of 11, crossings 4 of 4, sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3, corners 11 of 11, parasitics 3 of 3 pass | same runs |
| Top static IR drop | at most 2.0% | 9.21 mV (1.32% of 0.7 V) on the worst rail, passes (estimate: SRAMs at their stated power) | same runs |
| Top DRC | clean (no rule beyond those stock blocks break) | passes on 363 of 1,813 windows (742,922 markers in stock rules, not judged) | same runs |
| Top power at 1.1 GHz, workload | recorded | 341.7 mW, each engine at 61.19 mW (estimate: SRAM power as stated) | same runs |
| Top detailed route, global route | no violation, no overflow | global route overflow 0; detailed route 13,610, 2,147, 1,859, 54, 1, 1 and 0 violations in 7 passes (1,192 s, 14 threads); 37,487 of 37,487 unchanged nets kept their wires in the second ECO round; 976,705 um | release run, build/dru_top/logs, 6d30909 |
| Top routed ECO | setup kept, hold repaired, routed clean | first round: 170 drivers of nets over 300 ps of slew at SS swapped from L to SL, every wire kept; second round: 2 hold buffers, the crossbar's scan enable net routed from no wire, 3, 4 and 0 violations; skew stage: 631 clock drivers at L and 305 at R, every wire kept | same run |
| Top routed timing, flow's own report | clean | setup +18.4 ps at SS, hold +2.1 ps at FF; reset paths from `rst_n` 421.9 to 528.8 ps at SS, slack +87.9 ps or more, in func and shift at SS and FF (doc/plan.rst, Clocks, modes and resets) | build/dru_top/final_report.txt and reset_paths_*.txt of the release run, 6d30909 |
| Window read, request port register to input register | at most 6 cycles for every bank | 6 stages on all 48 engine and bank paths, worst stage slack 148.1 ps at SS | runs/reports/window_read_release_1_2.txt, scripts step of the release run, 6d30909 |
| Engine port budgets against flat timing | every group at least 0 in func and shift, SS and FF | passes in all four runs; least margins: result group setup +45.4 ps at SS, window response hold +42.4 ps at FF (doc/integration.rst) | hand-off step of the release run, build/handoff/budgets, 6d30909 |
| Hand-off set | GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, budgets | made from the release run; 627 engine and 566 top ports in the pin order files | hand-off step of the release run, build/handoff, 6d30909 |
| Flat timing of both routed levels | clean | func SS setup +11.4 ps, hold +9.5 ps; func FF hold +4.9 ps; shift SS hold +9.2 ps; shift FF hold +4.5 ps; reset paths pass in every run | scripts step of the release run, build/scripts/flat_timing, 6d30909 |
| Clock insertion, skew across both levels | at most 600 ps, within 100 ps | SS 450.5 to 557.1 ps, skew 106.5 ps; FF 302.8 to 405.4 ps, skew 102.6 ps: missed (S7); every sink outside the plan's 390 to 430 ps band | runs/reports/clock_report_release_1_2.txt, scripts step of the release run, 6d30909 |
| Scan shift through every chain, routed netlists | all chains | 4 of 4 engine chains, 16 of 16 top chains (flush and pattern) | scripts step of the release run, 6d30909 |
| Top outline | die at most 178,800 um2, width over height 1.330 to 1.337 | die 488.16 x 366.12 um (178,725 um2, 1.3333) | release run's top sign-off, 6d30909 |
| Channel between engines on one side | at most 12 um | 6.4 um; level report's floorplan check passes | runs/top-first-placement.rst, 64ecf3d; scripts step of the release run |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table, the reference model with
its vectors, the full RTL of both levels, the self-checking testbench with line and branch coverage and
mutants in CI, constraints by mode, and the flow of both levels from synthesis to GDS: scan chains
stitched by location and regrouped by clock leaf, clock trees with a branch balance and, at the top, a
matched engine branch and useful skew at the result merge, global routing with repair, detailed routing,
two routed ECO rounds a level (the engine's route the whole level again, the top's route only the nets
they change), a clock skew stage that steps clock drivers from SL to L and RVT with every wire kept, fill,
extraction, the engine's hand-off views (LEF abstract, Liberty at SS, TT and FF, each from a session of its
own), and the project's own checks (four-state reset, scan shift, flat timing, clock insertion and skew,
window read, level report). `.ci/run` passed on a clean clone of 2af12b6 (release 1.2's records) with an
empty HOME (CPUS=0-13, 10 minutes).

Releases:

| Release | Commit | Contents | Skew across both levels, SS and FF |
|---|---|---|---|
| 1.0 | bf27614 | clean rebuild of c932899, both levels SIGNOFF PASS with `--release` (runs/clean-rebuild.rst) | 155.3, 124.9 ps |
| 1.1 | c8637f3 | release 1.0 with the clock skew ECO, both levels SIGNOFF PASS with `--record` and `--release` (runs/clock-skew-eco.rst) | 112.2, 113.3 ps |
| 1.2 | 6d30909 (flow) | the command-order mend and the timed reset path, the RVT step of the skew stage, both levels SIGNOFF PASS with `--record` and `--release` (runs/skew-rvt.rst) | 106.5, 102.6 ps |

The RTL in rtl/ was frozen at commit b7136c9. One change since, the decoder's command order (b0cee55),
needed by the testbench's `held_for_ctu` and `held_for_refill` and by the order checks of every run, is
made in rtl/ and laid out by the flow of both levels.

Reproduction: each stage runs at the thread count set for it in the Makefile (THREADS_LEVEL_STAGE), and
CPUS should give the top 14 cores. The same stages gave the same logs at 8 and 12 threads on this machine,
but its OpenROAD placed and routed the engine otherwise than the machine of releases 1.0 and 1.1, so a
database is signed off on its own and a rebuild elsewhere is a new run (runs/order-and-reset-path.rst).

Open:

- Skew across both levels (doc/design_review.rst, row S7): 106.5 ps at SS and 102.6 ps at FF against
  100 ps, the best of every database, so the clock report fails and `make signoff` ends with "signoff
  failed: scripts" where both sign-off runs pass. It stays in signoff/pending under the project's key
  `clock-report` (which the sign-off command does not read). At SS the latest sinks are the top's bank
  read registers and the result merge's useful-skew registers (554 to 557 ps late), and the earliest are
  14 top registers on 7 clock drivers (450.5 to 457.7 ps early) and `u_engine3`'s registers (452.7 ps).
  The two of those drivers that were traced, which feed the earliest six, also feed bank read or
  useful-skew registers, so the skew stage cannot slow them. At FF the engines set it
  (`u_engine3` 302.8 ps early, `u_engine1` 405.4 ps late). Each engine's registers alone read about
  88 ps early to late in flat timing at SS, and every sink lies above the plan's band of 390 to 430 ps.
  The next step is a routed ECO round of the top that gives those 14 registers drivers of their own and
  puts delay ahead of `u_engine3`'s pin (runs/skew-rvt.rst).
- The top's third ECO round (flow/settings/dru_top.eco3.tcl) moved a clock subtree that was the latest of
  release 1.1's tree. It is not in the build: it ran in `make signoff` up to 8bd867d, and `make top-eco3`
  still runs it on the second round's database.
- The engine's ECO rounds judge hold on wires that their own full reroute then replaces; the second
  round's result has no round after it (+8.0 ps of hold at FF after the skew stage).
- flow/eco.tcl passes `eco_setup_margin` to find_timing_paths in seconds where the command reads ps, so
  that margin acts as 0 when the ECO picks its setup endpoints. It is left as it is, with a comment,
  because the recorded ECO rounds were made with it.
- `SIGNOFF_FLAGS` takes `--record` or `--release`, one at a time: the sign-off command refuses both in
  one run.
- The engine is about twice the requirements' planned size at every POSITIONS value (runs/positions.rst);
  doc/plan.rst gives the corrected plan of about 63,000 cells.
- Four top mutants survive; each is equivalent under the interface (runs/top-mutants.rst), and the score
  passes at 26 of 30.

## Building and testing

The tools the project needs are on the machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off).

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/dru_top.toml --only
lock,design,bench,coverage,mutants`, the engine flow through placement with its checks for unconstrained endpoints,
constraints that match nothing, illegal macros and unconnected supplies, `signoff run --early` on both
levels, and the floorplan check (with its case that must fail).

Other targets: `make engine` and `make top` (each level through synthesis, floorplan, power grid,
placement, clock tree, global route, detailed route, routed ECO rounds, clock skew stage and final GDS, one stage a step, each redone
only when the content of its inputs changes; each level takes a second ECO round, `engine-eco2` and `top-eco2`, and each stage runs at the thread count set for it in the Makefile), `make
abstract` (the routed engine's LEF and its Liberty views at SS, TT and FF, each corner in a session of its
own), `make abstract-early` (provisional views from the engine's clock tree database), `make handoff` (GDS,
LEF, Liberty, netlist, SPEF and SDC of both levels, pin order files and the port budget check in
build/handoff), `make signoff` (every level from a clean checkout to GDS, `signoff run` on both levels and
the project's own checks; each part writes its verdict to build/signoff/PART.verdict and the target reads
the three; `make -j3 signoff` runs the engine's sign-off beside the top's flow and the top's sign-off beside
the hand-off and the project's checks; `SIGNOFF_FLAGS=--record` or `SIGNOFF_FLAGS=--release` passes that option to both sign-off runs), `make script-checks` and `make script-checks-bad` (the project's own checks and
the cases each must catch), `make model-test`, `make vectors`. Build results go in `build/`; `make`
rebuilds them from the committed files.
