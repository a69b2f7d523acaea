# Atitlan-DRU

Atitlan-DRU is the disparity sub-pel refinement unit of a stereo HEVC encoder. For every 8x8 luma block
of the dependent view it refines a depth-derived disparity seed and a temporal motion seed to quarter-pel,
against an inter-view window and a temporal window, with the HEVC 8-tap luma filters, 4x4 Hadamard SATD
and a lambda-weighted vector cost. Four hardened refinement engines (`dru_engine`) sit around twelve
window SRAM banks and their crossbar in `dru_top`, in ASAP7 at 1.1 GHz (909 ps).

![Routed top level, fifth pass: four engines in the corners, twelve window banks in the spine, the port nets through the channels between the engines](runs/dru_top_fifth_pass.png)

**Both levels are signed off on their routed databases.** `dru_engine`: its third pass, routed clean and
repaired in two routed ECO rounds, gives SIGNOFF PASS (runs/engine-third-pass.rst, commit 16e2489).
`dru_top`: the fifth pass (runs/top-fifth-pass.rst, flow of 3a1c8d6), restarted from the fourth pass's
global placement with port buffers held near their ports, leaf clock buffers moved to their registers and
slew and hold repaired on the global route, routed clean, then two routed ECO rounds: L to SL swaps on 155
slow nets (every wire kept, b6db521) and a clock buffer beside each of two registers whose clock pins read
over 60 ps at TT (2 nets rerouted, 876d8d4). A full `signoff run` of that database
(build/signoff/dru_top_eco2, 876d8d4) passed 28 checks and failed only on the two pending rows for clock
pin slew, which nothing failed under any more; they are removed (6f243fb), so signoff/pending holds no
sign-off row (it holds one row under the project's own key, the clock report's S7 miss).
A full run with the empty list gives **SIGNOFF PASS dru_top**: 29 checks passed (build/signoff/dru_top_pass,
commit 6f243fb; setup +17.7 ps at SS, hold +1.6 ps at FF, clock pin slew 43.8 ps at TT, IR 1.38%).
Open: the skew across both levels (151.9 ps at SS against 100, review row S7, missed by five passes), for
which the project's clock report fails, and `make signoff` from a clean checkout with release 1.0
(runs/clean-rebuild.rst: the flow does not repeat exactly past the engine's tree stage, so a clean
rebuild is a database of its own and is signed off afresh).
RTL is frozen at commit b7136c9.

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
| SLVT share per level | at most 35% | engine 2.7% of 63,870 cells, top 2.6% of 25,099 (routed pair: signed-off engine, top with both ECO rounds); level report passes | `make script-checks SCRIPT_STAGE=final`, 876d8d4 |
| Four-state reset check (RTL) | readies low in reset, known after | passes: 16 reset cycles, readies low in reset, known for 200 cycles after | `make fourstate`, 76a4ed4 |
| Engine full sign-off | SIGNOFF PASS | **SIGNOFF PASS dru_engine**: 28 checks passed (drc, lvs, ir, slack, clocks, electrical, gatesim, equiv, mutants and the rest); not applicable: frozen, antenna, rebuilt, levels, faults, record | `signoff run signoff/dru_engine.toml -j 5 --record`, build/signoff/dru_engine, runs/engine-third-pass.rst, 16e2489 |
| Engine routed setup and hold, every mode and corner | clean | setup +27.3 ps at SS, hold +11.9 ps at FF; sign-off slack 36 of 36 items | same run, 16e2489 |
| Engine detailed route | no violation | 0 after 6 passes (82 min, 8 threads), 504,979 um; both ECO rounds 0 | runs/engine-third-pass.rst, 16e2489 |
| Engine power at 1.1 GHz, workload | recorded | 62.9 mW | runs/signoff.csv, 16e2489 |
| Engine outline and cell area | die at most 24,500 um2 | die 24,493 um2, core 23,148 um2, cell area 11,721 um2 | runs/signoff.csv, 16e2489 |
| Top full sign-off, fifth pass routed | SIGNOFF PASS | not passed: SIGNOFF FAIL dru_top, 26 checks passed; failed: slack and clocks, each on a pending row (hold, port skew) that nothing failed under any more (rows removed), and clocks on clock pin slew at TT (69.3 ps, 2 pins); open: electrical (1 slew pin, 325.1 ps at SS); N/A: frozen, antenna, rebuilt, faults, record | `signoff run signoff/dru_top.toml -j 12 --record`, build/signoff/dru_top, runs/top-fifth-pass.rst, 3a1c8d6 |
| Top full sign-off, fifth pass with its swap ECO | SIGNOFF PASS | not passed: SIGNOFF FAIL dru_top, 27 checks passed; failed: electrical, only on its pending slew row (now removed); open: clocks (clock pin slew 69.3 ps at TT on 2 of 6,417 pins) | `signoff run signoff/dru_top.toml -j 12 --record --out build/signoff/dru_top_eco5`, runs/top-fifth-pass.rst, b6db521 |
| Top full sign-off, fifth pass with both ECO rounds, pending list empty | SIGNOFF PASS | **SIGNOFF PASS dru_top**: 29 checks passed (drc, lvs, ir, slack 42 of 42, clocks 10 of 10, electrical 13 of 13, gatesim, equiv, mutants, bench, levels, goals and the rest); not applicable: frozen, antenna, rebuilt, faults, record | `signoff run signoff/dru_top.toml -j 14 --record --out build/signoff/dru_top_pass`, 7,820 s, runs/top-fifth-pass.rst, 6f243fb |
| Top full sign-off, second ECO round, pending rows still listed | SIGNOFF PASS | not passed: SIGNOFF FAIL dru_top, 28 checks passed; failed: clocks, only on its two pending rows for clock pin slew, which nothing failed under (rows removed in 6f243fb) | `signoff run signoff/dru_top.toml -j 12 --record --out build/signoff/dru_top_eco2`, runs/top-fifth-pass.rst, 876d8d4 |
| Top routed ECO | setup kept, slew and clocks repaired, routed clean | fifth pass, first round: 155 L drivers of nets over 300 ps (flow's extraction) swapped to SL, every wire kept; second round: a BUFx8 SL clock buffer beside each of the 2 registers whose clock pins read over 55 ps at SS, 4 nets changed, detailed route 30, 2, 1, 0 violations in 4 passes (35 min), 37,772 of 37,772 unchanged nets kept their wires; setup +17.7 ps and hold +1.6 ps after it. Fourth pass: buffering ECOs did not converge in the west channel (3,278 violations after 64 passes; 7,096 after one), not kept | `make top-eco -o top-route`, b6db521; `make top-eco2 -o top-eco`, 876d8d4; runs/top-fifth-pass.rst, runs/top-fourth-eco.rst |
| Top routed setup and hold, every mode and corner | clean | fifth pass with both ECO rounds: met everywhere; setup +17.7 ps (SS), hold +1.6 ps (FF, window_bank[10] select to its SRAM's ce_in); slack 42 of 42 items | build/signoff/dru_top_eco2, 876d8d4 |
| Top detailed route, global route | no violation, no overflow | fifth pass: global route overflow 0, no pin over the slew limit on its estimate after the second repair; detailed route 0 violations after 9 passes (60 min, 14 threads), 984,294 um (fourth pass 0 after 7, 982,591 um) | runs/top-fifth-pass.rst, 3a1c8d6 |
| Top clock checks (sign-off) | port registers within 45.5 ps of the mean, clock pin slew at most 60 ps at TT | fifth pass with both ECO rounds: port skew and clock pin slew pass at every corner in both modes (swap ECO alone: 69.3 ps at TT on 2 of 6,417 pins, issue_descriptor[35] and load_pair[0], each the far end of a leaf wire) | build/signoff/dru_top_eco2 clocks, 876d8d4; build/signoff/dru_top_eco5, b6db521 |
| Top electrical | clean | fifth pass with both ECO rounds: 13 of 13 items pass; routed before the ECO rounds: 1 slew pin at SS (place12983/Y, 325.1 ps against 320), fourth pass 164 (worst 421.5 ps) | build/signoff/dru_top_eco2, 876d8d4; build/signoff/dru_top, 3a1c8d6 |
| Top routed timing, flow's own report | clean | fifth pass with both ECO rounds: setup met at SS (+17.7 ps) and FF; hold met at SS (+27.8 ps) and FF (+1.6 ps) | build/dru_top/final_report.txt, runs/top-fifth-pass.rst, 876d8d4 |
| Top LVS, grid, placement, power, bench, gatesim, equivalence and the rest | clean, recorded | fifth pass: lvs 7 of 7, grid 7 of 7, placement 4 of 4, power 3 of 3 (350.7 mW on the workload), bench 15 of 15, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, structure, crossings, mutants, coverage, sdc 20 of 20, constrained 19 of 19, exceptions, corners 11 of 11, parasitics 3 of 3, macros 11 of 11, routing 6 of 6, levels, goals 4 of 4 pass | build/signoff/dru_top, 3a1c8d6 |
| Top static IR drop | at most 2.0% | fifth pass: VDD 8.76 mV (1.25% of 0.7 V), VSS 9.67 mV (1.38%), passes (fourth pass 1.39%) | build/signoff/dru_top ir, 3a1c8d6 |
| Top DRC | clean (no rule beyond those stock blocks break) | fifth pass: passes on 363 of 1,813 windows (734,341 markers in 18 stock rules, not judged), with the final stage's M9 split | build/signoff/dru_top drc, 3a1c8d6 |
| Window read, request port register to input register | at most 6 cycles for every bank | fifth pass with both ECO rounds: 6 stages on all 48 engine and bank paths, worst stage slack 83.5 ps at SS (fourth pass 106.9 ps) | `make script-checks SCRIPT_STAGE=final` on the top's second ECO round, 876d8d4 |
| Engine port budgets against flat timing | every group at least 0 in func and shift, SS and FF | passes in all four runs; least margins: res out setup +28.0 ps at SS, win_rsp hold +8.4 ps at FF (doc/integration.rst, Check against flat timing) | `make handoff -o engine -o top` on the engine of 16e2489 and the top's second ECO round, build/handoff/budgets, 876d8d4 |
| Hand-off set | GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, budgets | made from the best routed pair (engine signed off; the top's fifth pass after both ECO rounds) | `make handoff -o engine -o top`, build/handoff, 876d8d4 |
| Flat timing of both routed levels | clean | top with both ECO rounds and the signed-off engine: func SS setup +10.8 ps, hold +27.8 ps; func FF hold +1.6 ps; shift SS hold +31.3 ps; shift FF hold +1.6 ps: passes in every run (fourth pass: FF hold -8.9 ps) | `make script-checks SCRIPT_STAGE=final`, build/scripts/flat_timing, 876d8d4 |
| Clock insertion, skew across both levels | at most 600 ps, within 100 ps | fifth pass with both ECO rounds: SS 375.9 to 527.8 ps, skew 151.9 ps; FF 259.7 to 393.3 ps, skew 133.6 ps (fourth 154.3 ps, third 189.9 ps, second 122 ps, first 157.8 ps): missed | same run, 876d8d4 |
| Scan shift through every chain, routed netlists | all chains | 4 of 4 engine chains, 16 of 16 top chains (flush and pattern), signed-off engine with the top's second ECO round | same run, 876d8d4 |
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
passed again on a clean worktree of a50cbfb with an empty HOME on one core (CPUS=14, about 65 minutes).

RTL freeze: the RTL in rtl/ is frozen at commit b7136c9. From here on every RTL change names the report,
review row or failing test that needs it.

Engine (runs/engine-third-pass.rst): M5 straps at 2.7 um, a clock balance after the tree (sinks 350.9 to
373.9 ps), a derived technology LEF with the kit's V1 corner spacing, and two routed ECO rounds. Final
timing on the extracted wires: setup +27.3 ps at SS, hold +11.9 ps at FF.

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
second round (`TOP_ROUTED ?= eco2`). Since 5d1ba5d the second round also repairs hold with hold buffers
alone (0.5 ps of margin since bf564cd, none for setup or slew), which the clean rebuild's top needs
(-8.2 ps at FF on three endpoints after its first round, runs/clean-rebuild.rst); the fifth pass's
signed-off database was made before that. Since f07eaf2 the route and both ECO stages fail when the
router's last pass in their log left violations (flow/route_result.sh).

Reproduction: each stage keeps the thread count of the run that made the recorded database (Makefile,
THREADS_LEVEL_STAGE; give CPUS 14 cores). Even so the flow does not repeat exactly past the engine's tree
stage (three cells mirrored differently, runs/clean-rebuild.rst), so a clean rebuild is signed off on its
own.

Open:

- Both levels give SIGNOFF PASS on their routed databases (engine 16e2489, top 6f243fb); neither has yet
  passed from a clean checkout (below). signoff/pending holds one row, under the project's own key
  `clock-report` (S7, below), which the sign-off command does not read.
- Skew across both levels (doc/design_review.rst, row S7): no pass has met 100 ps; the fifth pass reads
  151.9 ps at SS and 133.6 ps at FF (second pass 122 ps, the best). Five passes have missed it, so it stays
  open with its best figure; the top's registers and SRAM clock pins spread 375.9 to 509.95 ps at SS in the
  flow's own report, so the next step is the top's tree itself. The project's clock report fails on it, and
  so `make signoff` ends with "signoff failed: scripts". The top's tree read driver by driver
  (runs/top-fifth-pass.rst, "S7: the top's tree, driver by driver"; runs/reports/clock_tree_fifth_eco2.txt):
  the spread is built above the leaves, and the tree stage's branch balance, judged on placement
  estimates, leaves its delayed branches late on the routed wires. What limits S7 is the engine's own tree:
  its routed view spans 245.1 to 302.0 ps at SS, so with the report's 5% on each side one engine's
  registers alone read 108.1 to 110.5 ps early to late (build/scripts/clock_report/SS.txt of 876d8d4);
  no top tree can meet 100 ps until the engine's tree is narrowed, which reopens the signed-off engine.
  Three tree trials at the top (runs/top-fifth-pass.rst, not in the flow) halved the top's spread on a
  global route at best (46.4 ps) and showed that a balance on placement estimates does not carry to it.
- Flat timing, scan shift, window read, four-state and the level report pass on the routed pair (876d8d4).
- `make signoff` from a clean checkout and release 1.0 (runs/clean-rebuild.rst): a clean worktree (started
  at 1eb4cba, moved to 2f242aa, whose stage inputs are the same) rebuilt the engine from an empty build
  folder, and its sign-off gives **SIGNOFF PASS dru_engine**, 27 checks (setup +10.5 ps at SS, hold +12.0 ps
  at FF, 63.03 mW; a database of its own, since the flow does not repeat exactly past the tree stage). The
  top rebuilt to its route (0 violations in 8 passes) and first ECO round, which read -8.2 ps of hold at FF
  on three endpoints; its second round, now with hold repair (10 hold buffers), ended with 35 routing violations
  (shorts at the west port pins among them), so the run was stopped before the top's sign-off; the
  round's hold repair is to be narrowed and the ECO stage made to fail on violations left, and the
  release waits for the top's sign-off and the project's checks from this rebuild.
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
the hand-off and the project's checks; `SIGNOFF_FLAGS="--release --record"` passes options to both sign-off runs), `make script-checks` and `make script-checks-bad` (the project's own checks and
the cases each must catch), `make model-test`, `make vectors`. Build results go in `build/`; `make`
rebuilds them from the committed files.
