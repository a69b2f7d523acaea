# Atitlan-DRU

Atitlan-DRU is the disparity sub-pel refinement unit of a stereo HEVC encoder. For every 8x8 luma block
of the dependent view it refines a depth-derived disparity seed and a temporal motion seed to quarter-pel,
against an inter-view window and a temporal window, with the HEVC 8-tap luma filters, 4x4 Hadamard SATD
and a lambda-weighted vector cost. Four hardened refinement engines (`dru_engine`) sit around twelve
window SRAM banks and their crossbar in `dru_top`, in ASAP7 at 1.1 GHz (909 ps).

![Routed top level, clean rebuild: four engines in the corners, twelve window banks in the spine, the port nets through the channels between the engines](runs/dru_top_clean_rebuild.png)

**Release 1.0 is the clean rebuild, and it is not signed off in the specification's sense.** `make signoff`
was run from a clean checkout, its sign-off runs partly by hand (a worktree with an empty build folder, runs/clean-rebuild.rst, flow of commit
c932899): `dru_engine` gives **SIGNOFF PASS** (27 checks; its `--release` run, 29 checks), `dru_top` gives
**SIGNOFF PASS** on its `--release` run (30 checks; setup +12.5 ps at SS, hold +1.0 ps at FF), and every project script passes except the clock report. The skew across both levels reads
155.3 ps at SS against 100 ps (review row S7; fifth pass 151.9 ps, best 122 ps on the second pass): five
passes, three tree trials and this rebuild have missed it, because one engine's registers alone read about
110 ps early to late (runs/top-fifth-pass.rst, S7 sections). The miss stays in signoff/pending under the project's key
`clock-report` with its cause. The figures below are the rebuild's unless a row says otherwise; earlier
passes, among them the fifth pass that first gave SIGNOFF PASS at both levels (6f243fb), are in runs/.
RTL is frozen at commit b7136c9.

**After 1.0 (runs/clock-skew-eco.rst):** a clock skew ECO on the routed levels, aimed at S7. Its new
stages swap SL clock drivers to their L twins, which keeps every wire (`skew`, flow/clock_skew.tcl), and at
the top a third ECO round moves the latest clock subtree to a nearer driver (`eco3`,
flow/settings/dru_top.eco3.tcl); the final stages read the `skew` stages. Figures of that pair, from a
worktree whose build folder began as a copy of the clean rebuild's (earlier stages held with `-o`):

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Engine full sign-off | SIGNOFF PASS | **SIGNOFF PASS dru_engine**, 28 checks (its `--record` run; setup +9.7 ps at SS, hold +8.0 ps at FF, 61.60 mW) | `signoff run signoff/dru_engine.toml -j 4 --record`, skew stage of a2e6661 |
| Engine alone, earliest early to latest late register | (part of S7) | 74.8 ps at SS, from 94.8 ps (its own clock port's driving cell); about 96 ps in flat timing behind the top's driver | build/dru_engine/logs/skew.log, a2e6661 |
| Clock insertion, skew across both levels | at most 600 ps, within 100 ps | SS 423.2 to 535.4 ps, skew 112.2 ps; FF 283.5 to 396.8 ps, skew 113.3 ps (clean rebuild 155.3 and 124.9 ps): missed; every sink outside the plan's 390 to 430 ps band | `make -k clock-report flat-timing SCRIPT_STAGE=final`, a0ce055; runs/reports/clock_report_skew_eco.txt |
| Top routed timing, flow's own report | clean | setup +4.8 ps at SS, hold +6.4 ps at FF (skew stage with the launch fix, a0ce055) | build/dru_top/final_report.txt of the worktree |
| Flat timing of both routed levels | clean | passes in all four runs: func SS setup +8.9 ps, hold +19.4 ps; func FF hold +6.4 ps; shift SS hold +31.2 ps; shift FF hold +7.1 ps | `make -k clock-report flat-timing SCRIPT_STAGE=final`, a0ce055 |
| Top full sign-off | SIGNOFF PASS | not run on this pair | open |

A third engine round with delay buffers ahead of its early branches was tried and dropped (84.8 ps, hold
+0.2 ps at FF). The targets table below is release 1.0's.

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
| SLVT share per level | at most 35% | engine 2.7% of 63,870 cells, top 2.5% of 25,109 (placed databases of the rebuild); level report passes | `make -j3 signoff` (script checks), c932899 |
| Four-state reset check (RTL) | readies low in reset, known after | passes: 16 reset cycles, readies low in reset, known for 200 cycles after | `make -j3 signoff` (script checks), c932899 |
| Engine full sign-off | SIGNOFF PASS | **SIGNOFF PASS dru_engine**: 27 checks passed (drc, lvs, ir, slack 36 of 36, clocks 10 of 10, electrical 13 of 13, gatesim 24 of 24, equiv, mutants, bench, coverage and the rest); with `--release` 29 (record 16 of 16, goals); not applicable: frozen, antenna, rebuilt, levels, faults | clean rebuild: `make -j3 signoff` (`signoff run signoff/dru_engine.toml -j 5 --record`), then `signoff run signoff/dru_engine.toml -j 5 --release` at bf564cd; runs/clean-rebuild.rst |
| Engine routed setup and hold, every mode and corner | clean | setup +10.5 ps at SS, hold +12.0 ps at FF (shift: +27.3 ps hold at SS) | same runs |
| Engine detailed route | no violation | 0 after 8 passes (5,457 s, 8 threads), 508,183 um after both ECO rounds (each 0) | runs/clean-rebuild.rst |
| Engine power at 1.1 GHz, workload | recorded | 63.03 mW (14.6 mW clock, 19.8 mW in the macros) | same runs |
| Engine static IR drop | at most 1.0% | 0.67% (4.71 mV) | same runs |
| Engine outline and cell area | die at most 24,500 um2 | die 24,493 um2, core 23,148 um2, cell area 11,746 um2 | same runs |
| Top full sign-off | SIGNOFF PASS | **SIGNOFF PASS dru_top** with `--release`: 30 checks passed (drc, lvs 7 of 7, ir, slack 42 of 42, clocks 10 of 10, electrical 13 of 13, gatesim 24 of 24, equiv, mutants, bench, coverage, levels, goals 4 of 4, record 18 of 18 and the rest); not applicable: frozen, antenna, rebuilt, faults | clean rebuild: `make signoff-top -o top SIGNOFF_FLAGS=--release` (`signoff run signoff/dru_top.toml -j 12 --release`), c932899, 5,916 s; runs/clean-rebuild.rst |
| Top routed setup and hold, every mode and corner | clean | met everywhere: setup +12.5 ps at SS (u_engine2 res_valid to res_data[41]), hold +27.7 ps at SS and +1.0 ps at FF in func and shift; slack 42 of 42 items | same run |
| Top clock checks (sign-off) | port registers within 45.5 ps of the mean, clock pin slew at most 60 ps at TT | pass at every corner in both modes: port skew 21.6 ps, clock pin slew 53.2 ps at TT (the flow's worst pin, bank_read_data[1397], read the same; no clock pin buffer) | same run |
| Top electrical, LVS, grid, placement, bench, gatesim, equivalence and the rest | clean | electrical 13 of 13, lvs 7 of 7, grid 7 of 7, placement 4 of 4, routing 6 of 6, macros 11 of 11, bench 15 of 15, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, structure, crossings, mutants, coverage, sdc 20 of 20, constrained 19 of 19, exceptions, corners 11 of 11, parasitics 3 of 3 pass | same run |
| Top static IR drop | at most 2.0% | 9.48 mV (1.35% of 0.7 V) on the worst rail, passes (estimate: SRAMs at their stated power) | same run |
| Top DRC | clean (no rule beyond those stock blocks break) | passes on 363 of 1,813 windows (734,993 markers in 18 stock rules, not judged), with the final stage's M9 split | same run |
| Top power at 1.1 GHz, workload | recorded | 350.3 mW, each engine at 63.03 mW (estimate: SRAM power as stated) | same run |
| Top detailed route, global route | no violation, no overflow | global route overflow 0; detailed route 0 violations after 8 passes (3,740 s, 14 threads), 983,946 um | runs/clean-rebuild.rst |
| Top routed ECO | setup kept, hold repaired, routed clean | first round: 165 L drivers of slow nets swapped to SL, every wire kept; second round: 3 hold buffers for the 3 endpoints under 0 ps at FF (worst -8.2 ps), detailed route 6 then 0 violations (2,196 s), 37,695 of 37,695 unchanged nets kept their wires; two earlier tries of the second round ended at 35 and 13 violations after DRT-1231 stops (not kept) | runs/clean-rebuild.rst, c932899 |
| Top routed timing, flow's own report | clean | setup +12.5 ps at SS, hold +12.4 ps at SS and +1.0 ps at FF | build/dru_top/final_report.txt of the rebuild, c932899 |
| Window read, request port register to input register | at most 6 cycles for every bank | 6 stages on all 48 engine and bank paths, worst stage slack 88.0 ps at SS | runs/reports/window_read_clean_rebuild.txt, `make -j3 signoff`, c932899 |
| Engine port budgets against flat timing | every group at least 0 in func and shift, SS and FF | passes in all four runs (build/handoff/budgets) | `make -j3 signoff` (hand-off), c932899 |
| Hand-off set | GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, budgets | made from the rebuilt pair; 627 engine and 566 top ports in the pin order files | `make -j3 signoff` (hand-off), build/handoff, c932899 |
| Flat timing of both routed levels | clean | func SS setup +10.5 ps, hold +27.7 ps; func FF hold +1.0 ps; shift SS hold +27.7 ps; shift FF hold +1.0 ps: passes in every run | `make -j3 signoff` (script checks), build/scripts/flat_timing, c932899 |
| Clock insertion, skew across both levels | at most 600 ps, within 100 ps | SS 396.5 to 551.8 ps, skew 155.3 ps; FF 272.7 to 397.6 ps, skew 124.9 ps: missed (fifth pass 151.9 ps, fourth 154.3 ps, third 189.9 ps, second 122 ps, first 157.8 ps) | runs/reports/clock_report_clean_rebuild.txt, same run |
| Scan shift through every chain, routed netlists | all chains | 4 of 4 engine chains, 16 of 16 top chains (flush and pattern) on the rebuilt pair | `make -j3 signoff` (script checks), c932899 |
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
and on a clean worktree of fa58719 with an empty HOME (CPUS=0-13, 26 minutes).

Release 1.0 (tag `1.0`): the clean rebuild of c932899, whose engine and top each give SIGNOFF PASS with
`--release`, the hand-off set made from it, and the window read and clock reports of its routed pair
(runs/reports/window_read_clean_rebuild.txt, runs/reports/clock_report_clean_rebuild.txt). It is not
signed off in the specification's sense, because the clock report fails on S7 (below).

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
(flow/route_result.sh, f07eaf2).

Reproduction: each stage keeps the thread count of the run that made the recorded database (Makefile,
THREADS_LEVEL_STAGE; give CPUS 14 cores). Even so the flow does not repeat exactly past the engine's tree
stage (three cells mirrored differently, runs/clean-rebuild.rst), so a clean rebuild is signed off on its
own.

Open:

- Skew across both levels (doc/design_review.rst, row S7): no database has met 100 ps. The clock skew ECO
  (above, runs/clock-skew-eco.rst) brings it to 112.2 ps at SS and 113.3 ps at FF, the best so far; what
  is left is each engine's own spread in flat timing (about 96 ps) and top registers whose drivers feed
  later sinks too. The top on the ECO'd engine has no sign-off run yet, and a clean rebuild runs the new
  stages after the second rounds (its engine skew stage with the launch fix of a0ce055, which the recorded
  engine predates). The figures from here on in this list are the release's. The clean rebuild
  reads 155.3 ps at SS and 124.9 ps at FF (fifth pass 151.9 ps, second pass 122 ps, the best), so the
  project's clock report fails and `make signoff` ends with "signoff failed: scripts" where both sign-off
  runs pass. It stays in signoff/pending under the project's own key `clock-report` (which the sign-off
  command does not read) with its best figure and cause. What limits it is the engine's own tree: its
  routed view spans 245.1 to 302.0 ps at SS, so with the report's 5% on each side one engine's registers
  alone read 108.1 to 110.5 ps early to late (fifth pass; 112 ps on the rebuild,
  runs/reports/clock_report_clean_rebuild.txt), and no top tree can meet 100 ps until the engine's tree is
  narrowed, which reopens the signed-off engine. The top's tree read driver by driver
  (runs/top-fifth-pass.rst, S7 sections; runs/reports/clock_tree_fifth_eco2.txt) builds its spread above
  the leaves, and three tree trials at the top (not in the flow) halved the top's own spread on a global
  route at best (46.4 ps).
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
