# Atitlan-DRU

Atitlan-DRU is the disparity sub-pel refinement unit of a stereo HEVC encoder. For every 8x8 luma block
of the dependent view it refines a depth-derived disparity seed and a temporal motion seed to quarter-pel,
against an inter-view window and a temporal window, with the HEVC 8-tap luma filters, 4x4 Hadamard SATD
and a lambda-weighted vector cost. Four hardened refinement engines (`dru_engine`) sit around twelve
window SRAM banks and their crossbar in `dru_top`, in ASAP7 at 1.1 GHz (909 ps).

![Routed top level, release 1.1: four engines in the corners, twelve window banks in the spine, the port nets through the channels between the engines](runs/dru_top_release_1_1.png)

**Release 1.1 is the best routed database, and it is not signed off in the specification's sense.** It is
release 1.0, the clean rebuild of commit c932899 (runs/clean-rebuild.rst), carried on by a clock skew ECO
aimed at review row S7 (runs/clock-skew-eco.rst): new stages swap SL clock drivers to their L twins, which
keeps every wire (`skew`, flow/clock_skew.tcl), and at the top a third ECO round moves the latest clock
subtree to a nearer driver (`eco3`, flow/settings/dru_top.eco3.tcl); the final stages read the `skew`
stages. On that pair `dru_engine` gives **SIGNOFF PASS** (28 checks on its `--record` run, 29 with `--release`),
`dru_top` gives **SIGNOFF PASS** (29 checks on its `--record` run, 30 with `--release`), and every project script
passes except the clock report: the skew across both levels reads 112.2 ps at SS against 100 ps (clean
rebuild 155.3 ps, best before 122 ps on the second pass). Five passes, three tree trials, the clean rebuild
and the skew ECO have missed it, because each engine's registers alone read about 96 ps early to late in
flat timing. The miss stays in signoff/pending under the project's key `clock-report` with its cause.
The pair comes from a worktree whose build folder began as a copy of the clean rebuild's, with the stages
after the second ECO rounds run by `make` (earlier stages held with `-o`); `make signoff` from a clean
checkout was last run for release 1.0, whose two levels also give SIGNOFF PASS with `--release` and whose
scripts also fail on the clock report alone (155.3 ps). The figures below are release 1.1's unless a row
says otherwise; earlier passes are in runs/. RTL is frozen at commit b7136c9.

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

Figures come from the runs named, on the commit given. "Estimate" marks figures that rest on the typical-only
SRAM views or on placement wire estimates with ideal clocks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Unit throughput, cycles per block (POSITIONS 7) | at most 16.0 | 12.8 (workload), 12.9 (equal seeds) | runs/bench-first-signoff.rst, b7136c9; `make ci` bench, 46367de |
| Testbench runs on RTL | all pass | 12 of 12 runs, 15 of 15 bench items | `make ci` on a clean checkout of 46367de (empty HOME, 28 min) |
| Line and branch coverage | 90% each | 99.7% lines, 99.0% branches | runs/bench-first-signoff.rst, b7136c9; `make ci` coverage passes, 46367de |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 86.7% of 30 (26), 95% of 20 in control; the 4 survivors are equivalent under the interface (runs/top-mutants.rst) | `signoff run signoff/dru_top.toml --only mutants`, e63b3d7; `make ci` mutants passes, 46367de |
| Mutants caught, engine | 85% of 30, 70% of 20 in control | 96.7%, 80% in control | build/signoff/dru_engine, runs/first-full-pass.rst, dde043b |
| Engine cells at synthesis | planned 28,000 in the requirements, about 63,000 in doc/plan.rst (locked 56,000, at most 1.5 times) | 63,173, 13,535 flops | build/signoff/dru_engine size, runs/signoff.csv, 16e2489 |
| Top cells at synthesis, engines apart | planned 17,000 (locked 34,000) | 21,554, 6,417 flops | `signoff run signoff/dru_top.toml` size, runs/signoff.csv, 650b0b2 |
| SLVT share per level | at most 35% | engine 2.7% of 63,870 cells, top 2.5% of 25,109 (placed databases, which the ECO rounds leave as they are); level report passes | `make script-checks SCRIPT_STAGE=final`, a04fc74 |
| Four-state reset check (RTL) | readies low in reset, known after | passes: 16 reset cycles, readies low in reset, known for 200 cycles after | `make script-checks SCRIPT_STAGE=final`, a04fc74 |
| Engine full sign-off | SIGNOFF PASS | **SIGNOFF PASS dru_engine**: 28 checks passed on its `--record` run (drc, lvs, ir, slack 36 of 36, clocks 10 of 10, electrical 13 of 13, gatesim 24 of 24, equiv, mutants, bench, coverage and the rest); with `--release` 29 (record 16 of 16, goals); not applicable: frozen, antenna, rebuilt, levels, faults | `signoff run signoff/dru_engine.toml -j 4 --record` (3,959 s), skew stage of a2e6661; `signoff run signoff/dru_engine.toml -j 3 --release` (5,123 s), a04fc74; runs/clock-skew-eco.rst |
| Engine routed setup and hold, every mode and corner | clean | setup +9.7 ps at SS, hold +8.0 ps at FF and +16.5 ps at SS in func and shift | same runs |
| Engine alone, earliest early to latest late register | (part of S7) | 74.8 ps at SS, from 94.8 ps (its own clock port's driving cell); about 96 ps in flat timing behind the top's driver | build/dru_engine/logs/skew.log, a2e6661 |
| Engine detailed route | no violation | 0 after 8 passes (5,457 s, 8 threads), 508,183 um after both ECO rounds (each 0); the skew stage changes no wire | runs/clean-rebuild.rst, runs/clock-skew-eco.rst |
| Engine power at 1.1 GHz, workload | recorded | 61.60 mW (13.1 mW clock, 19.8 mW in the macros; 63.03 mW on release 1.0) | `--record` run above |
| Engine static IR drop | at most 1.0% | 0.65% (4.56 mV) | `--record` run above |
| Engine outline and cell area | die at most 24,500 um2 | die 24,493 um2, core 23,148 um2, cell area 11,746 um2 | `--record` run above |
| Top full sign-off | SIGNOFF PASS | **SIGNOFF PASS dru_top**: 29 checks passed on its `--record` run (drc, lvs 7 of 7, ir, slack 42 of 42, clocks 10 of 10, electrical 13 of 13, gatesim 24 of 24, equiv, mutants, bench, coverage, levels, goals 4 of 4 and the rest); with `--release` 30 (record 18 of 18); not applicable: frozen, antenna, rebuilt, faults | `make signoff-top -o top SIGNOFF_FLAGS=--record` (`signoff run signoff/dru_top.toml -j 12 --record`, 5,719 s), a04fc74; `signoff run signoff/dru_top.toml -j 12 --release` (6,342 s), a04fc74; runs/clock-skew-eco.rst |
| Top routed setup and hold, every mode and corner | clean | met everywhere: setup +13.9 ps at SS, hold +17.6 ps at SS and +6.4 ps at FF in func and shift; slack 42 of 42 items | top `--record` run |
| Top clock checks (sign-off) | port registers within 45.5 ps of the mean, clock pin slew at most 60 ps at TT | pass at every corner in both modes: port skew 20.6 ps, clock pin slew 52.7 ps at TT | same run |
| Top electrical, LVS, grid, placement, bench, gatesim, equivalence and the rest | clean | electrical 13 of 13, lvs 7 of 7, grid 7 of 7, placement 4 of 4, routing 6 of 6, macros 11 of 11, bench 15 of 15, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, structure, crossings, mutants, coverage, sdc 20 of 20, constrained 19 of 19, exceptions, corners 11 of 11, parasitics 3 of 3 pass | same run |
| Top static IR drop | at most 2.0% | 9.27 mV (1.32% of 0.7 V) on the worst rail, passes (estimate: SRAMs at their stated power) | same run |
| Top DRC | clean (no rule beyond those stock blocks break) | passes on 363 of 1,813 windows (735,012 markers in 18 stock rules, not judged), with the final stage's M9 split | same run |
| Top power at 1.1 GHz, workload | recorded | 343.2 mW, each engine at 61.60 mW (estimate: SRAM power as stated) | same run |
| Top detailed route, global route | no violation, no overflow | global route overflow 0; detailed route 0 violations after 8 passes (3,740 s, 14 threads); third ECO round 81, 6, 7, then 0 violations; 983,828 um | runs/clean-rebuild.rst, runs/clock-skew-eco.rst |
| Top routed ECO | setup kept, hold repaired, routed clean | first round: 165 L drivers of slow nets swapped to SL, every wire kept; second round: 3 hold buffers for the 3 endpoints under 0 ps at FF (worst -8.2 ps), detailed route 6 then 0 violations (2,196 s), 37,695 of 37,695 unchanged nets kept their wires; two earlier tries of the second round ended at 35 and 13 violations after DRT-1231 stops (not kept); third round (release 1.1): the latest clock subtree fed from a nearer driver through three BUFx12f, 37,686 of 37,689 unchanged nets kept their wires (3,158 s); skew stage: 955 clock drivers at L, every wire kept | runs/clean-rebuild.rst, c932899; runs/clock-skew-eco.rst, a0ce055 |
| Top routed timing, flow's own report | clean | setup +4.8 ps at SS (src_valid to the source distributor), hold +6.4 ps at FF | build/dru_top/final_report.txt of the worktree, a0ce055 |
| Window read, request port register to input register | at most 6 cycles for every bank | 6 stages on all 48 engine and bank paths, worst stage slack 111.2 ps at SS | runs/reports/window_read_skew_eco.txt, `make script-checks SCRIPT_STAGE=final`, a04fc74 |
| Engine port budgets against flat timing | every group at least 0 in func and shift, SS and FF | passes in all four runs; least margins: source group setup +8.9 ps at SS, `win_rsp` hold +21.5 ps at FF (doc/integration.rst) | `make handoff -o engine -o top`, build/handoff/budgets, a04fc74 |
| Hand-off set | GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, budgets | made from the release 1.1 pair; 627 engine and 566 top ports in the pin order files | `make handoff -o engine -o top`, build/handoff, a04fc74 |
| Flat timing of both routed levels | clean | func SS setup +8.9 ps, hold +19.4 ps; func FF hold +6.4 ps; shift SS hold +31.2 ps; shift FF hold +7.1 ps: passes in every run | `make script-checks SCRIPT_STAGE=final`, build/scripts/flat_timing, a04fc74 |
| Clock insertion, skew across both levels | at most 600 ps, within 100 ps | SS 423.2 to 535.4 ps, skew 112.2 ps; FF 283.5 to 396.8 ps, skew 113.3 ps: missed; every sink outside the plan's 390 to 430 ps band (release 1.0 155.3 ps, fifth pass 151.9 ps, fourth 154.3 ps, third 189.9 ps, second 122 ps, first 157.8 ps) | runs/reports/clock_report_skew_eco.txt, `make script-checks SCRIPT_STAGE=final`, a04fc74 |
| Scan shift through every chain, routed netlists | all chains | 4 of 4 engine chains, 16 of 16 top chains (flush and pattern) on the release 1.1 pair | `make script-checks SCRIPT_STAGE=final`, a04fc74 |
| Engine outline | die at most 24,500 um2 | die 137.862 x 177.660 um (24,493 um2), core 133.5 x 173.3 um at 54.0% start utilization | runs/signoff.csv, fc563c7 |
| Top outline | die at most 178,800 um2, width over height 1.330 to 1.337 | die 488.16 x 366.12 um (178,725 um2, 1.3333) | runs/signoff.csv, 650b0b2 |
| Channel between engines on one side | at most 12 um | 6.4 um | runs/top-first-placement.rst, 64ecf3d |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table, the reference model with
its vectors, the full RTL of both levels, the self-checking testbench with line and branch coverage and
mutants in CI, constraints by mode, and the flow of both levels from synthesis to GDS: scan chains
stitched by location and regrouped by clock leaf, clock trees with a branch balance and, at the top, a
matched engine branch and useful skew at the result merge, global routing with repair, detailed routing,
routed ECO rounds that add and size buffers and reroute only the nets they touch, fill, extraction, the
engine's hand-off views (LEF abstract, Liberty at SS, TT and FF, each from a session of its own), and the
project's own checks (four-state reset, scan shift, flat timing, clock insertion and skew, window read,
level report). `make ci` passed on a clean checkout of 46367de with an empty HOME (28 minutes), and `.ci/run` passed on a clean worktree of 3ba13b1 with an empty HOME on three cores (CPUS=12-14); `make ci`
passed again on a clean worktree of a50cbfb with an empty HOME on one core (CPUS=14, about 65 minutes),
and on a clean worktree of fa58719 with an empty HOME (CPUS=0-13, 26 minutes); `.ci/run` passed on a clean
clone of c8637f3 (release 1.1) with an empty HOME (CPUS=0-13, 27 minutes).

Release 1.0 (tag `1.0`): the clean rebuild of c932899, whose engine and top each give SIGNOFF PASS with
`--release`, the hand-off set made from it, and the window read and clock reports of its routed pair
(runs/reports/window_read_clean_rebuild.txt, runs/reports/clock_report_clean_rebuild.txt). It is not
signed off in the specification's sense, because the clock report fails on S7 (below).

Release 1.1 (tag `1.1`): release 1.0 carried on by the clock skew ECO (runs/clock-skew-eco.rst), whose
engine and top each give SIGNOFF PASS with `--record` and with `--release` (engine 28 and 29 checks, top 29 and 30), the hand-off set
made from it, and the window read and clock reports of its routed pair
(runs/reports/window_read_skew_eco.txt, runs/reports/clock_report_skew_eco.txt). It is not signed off in
the specification's sense either, because the clock report fails on S7 (112.2 ps).

RTL freeze: the RTL in rtl/ is frozen at commit b7136c9. From here on every RTL change names the report,
review row or failing test that needs it.

Engine (runs/engine-third-pass.rst): M5 straps at 2.7 um, a clock balance after the tree (sinks 350.9 to
373.9 ps), a derived technology LEF with the kit's V1 corner spacing, and two routed ECO rounds. The
third pass (16e2489) gave setup +27.3 ps at SS and hold +11.9 ps at FF; the clean rebuild of the same flow
gives +10.5 ps and +12.0 ps.

Top (runs/top-second-pass.rst, runs/top-third-pass.rst): the second pass, on the routed engine's views,
routed clean but ended at -70.6 ps setup and -32.5 ps hold. Trials of this pass found why: the global-route
clock balance had delayed all four engines, the src port registers had spread along the west channel to the
tree's latest leaves, and the result merge's pick logic needs more than the result group's share. The third
pass keeps the channels clear for the global placer, balances only on the placement estimate, and delays the
registers that res_valid reaches by four buffers. Setup is now met at every corner. The routed ECO was
tried three times on this database (runs/top-third-eco.rst): twice its incremental route did not converge,
and the third, which rerouted everything, met hold nearly everywhere but took the channels' port nets round
the engines. The fourth pass (runs/top-fourth-pass.rst) restarted from that placement with one
useful-skew buffer and hold repair after the tree, and missed hold, slew, port skew and clock pin slew by
little; its buffering ECOs crowded the west channel again (runs/top-fourth-eco.rst). The fifth pass
(runs/top-fifth-pass.rst) mends those at their causes before the route: port buffers within 60 um of their
ports, leaf clock buffers at their registers, the late port registers' leaves made strongest, slew repair on
the global route aimed 35% below the limit from the measured ratio of routed to estimated slew, and slew and
hold repaired again after the timing repair there. Two routed ECO rounds follow: L to SL swaps of the
drivers of slow nets (every wire kept), then a clock buffer beside each register whose clock pin reads over
55 ps at SS, with only those nets routed again (flow/settings/dru_top.eco2.tcl). The final stage reads the
second round (`TOP_ROUTED ?= eco2`). For the clean rebuild the second round also repairs hold with hold
buffers alone (0.5 ps of margin, none for setup or slew), gives a clock pin its own buffer only above
60 ps at SS (about 55.7 ps at TT on these leaf wires), and routes the crossbar's scan enable net from no
wire, because ripping up its old wire stopped two tries at DRT-1231 (runs/clean-rebuild.rst, c932899).
The route and both ECO stages fail when the router's last pass in their log left violations
(flow/route_result.sh, f07eaf2). For release 1.1 the top takes a third round (the clock subtree reparent) and
both levels a skew stage after their last round, and the final stages read the skew stages (`ENGINE_ROUTED`
and `TOP_ROUTED` are `skew`; runs/clock-skew-eco.rst).

Reproduction: each stage keeps the thread count of the run that made the recorded database (Makefile,
THREADS_LEVEL_STAGE; give CPUS 14 cores). Even so the flow does not repeat exactly past the engine's tree
stage (three cells mirrored differently, runs/clean-rebuild.rst), so a clean rebuild is signed off on its
own.

Open:

- Skew across both levels (doc/design_review.rst, row S7): no database has met 100 ps. The best is
  release 1.1 at 112.2 ps at SS and 113.3 ps at FF (release 1.0 155.3 and 124.9 ps, fifth pass 151.9 ps,
  second pass 122 ps), so the project's clock report fails and `make signoff` ends with "signoff failed:
  scripts" where both sign-off runs pass. It stays in signoff/pending under the project's own key
  `clock-report` (which the sign-off command does not read) with its best figure and cause. What limits it
  is each engine's own spread in flat timing, about 96 ps (433.2 to 529.7 ps for u_engine0): the skew
  stage can lift only the sinks whose drivers no later sink shares, and delay buffers in the engine's
  routed tree made it wider (84.8 ps alone). At the top the earliest sink, bank_read_data[1397], is held at
  SL by the clock pin slew bar, and the latest are the source port registers (535.4 ps). Each sink's own
  early-to-late spread is about 13% of its latency (doc/plan.rst, Skew budget), and every sink lies above
  the plan's band of 390 to 430 ps. Read from the engine's tree stage to its route
  (runs/clock-skew-eco.rst, runs/reports/engine_clock_tree_to_route.txt), the sinks go from 348.6 to
  373.0 ps on the tree stage's estimate to 337.3 to 387.3 ps routed: the free registers come 6 ps earlier
  and the 28 patch rows up to 29 ps later, the five rows that slow most being the five whose gate output nets
  route 105 to 111 um. The next attempt has to place the row gates at their registers and balance on the global route's
  parasitics, narrow the engine's tree and lower the latency of both levels, which reopens the signed-off
  engine and the top from its tree stage.
- Not run: a clean rebuild of the flow as it stands. Release 1.1 comes from a build folder that began as
  a copy of release 1.0's, with the stages after the second ECO rounds run by `make` and the earlier ones
  held with `-o`. A rebuild would also run the engine's skew stage with the launch fix of a0ce055, which
  the recorded engine predates.
- flow/eco.tcl passes `eco_setup_margin` to find_timing_paths in seconds where the command reads ps, so
  that margin acts as 0 when the ECO picks its setup endpoints (12 paths under 20 ps, none under 20e-12
  in a probe). It is left as it is, with a comment, because the recorded ECO rounds were made with it.
- The rebuild's engine ECO rounds ran with flow/eco.tcl as it stood at 5d1ba5d and were not run again
  after c932899 added `eco_reroute_pins`, which only the top's second round sets (`-o engine-eco -o
  engine-eco2`; runs/clean-rebuild.rst). On a new machine `make -j3 signoff` runs every stage.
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
placement, clock tree, global route, detailed route, routed ECO and final GDS, one stage a step, each redone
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
