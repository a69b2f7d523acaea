# Atitlan-DRU

Atitlan-DRU is the disparity sub-pel refinement unit of a stereo HEVC encoder. For every 8x8 luma block
of the dependent view it refines a depth-derived disparity seed and a temporal motion seed to quarter-pel,
against an inter-view window and a temporal window, with the HEVC 8-tap luma filters, 4x4 Hadamard SATD
and a lambda-weighted vector cost. Four hardened refinement engines (`dru_engine`) sit around twelve
window SRAM banks and their crossbar in `dru_top`, in ASAP7 at 1.1 GHz (909 ps).

![Routed top level of the new run: four engines in the corners, twelve window banks in the spine, the port nets through the channels between the engines](runs/dru_top_order_reset.png)

**The new run of both levels is the best routed database of this RTL, and it is not signed off in the
specification's sense.** `make -j3 signoff CPUS=0-14 SIGNOFF_FLAGS=--record` in a clean worktree of commit
7b4426a, from an empty build folder (runs/order-and-reset-path.rst), gives **SIGNOFF PASS dru_engine** (28
checks) and **SIGNOFF PASS dru_top** (29 checks), and every project script passes except the clock report:
the skew across both levels reads 127.1 ps at SS and 133.9 ps at FF against 100 ps (release 1.1: 112.2 ps).
That miss (review row S7) stays in signoff/pending under the project's key `clock-report` with its cause.
The run lays out two mends of the top: lambda writes and readback requests now wait behind a descriptor
that waits, as the command stream's order rule asks (b0cee55, needed by the testbench's `held_for_ctu` and
`held_for_refill`, which fail without it), and the path from `rst_n` through the reset synchronizer's clear
to the ready outputs and `res_valid` is now timed in every stage of the top, in its final stage's own report
and in flat timing (91fa4cb; before, it had no timed path): 392 to 463 ps at SS on the routed top, with
150 ps or more of slack. On this machine the flow ran about four times faster than on the machine of the
earlier records, and both engine ECO rounds now route the whole engine again (7b4426a), because the
incremental route of the first round's hold buffers did not converge here. With `--release` the engine gives
SIGNOFF PASS (29 checks, record 16 of 16); the top's `--release` run was not finished at this commit. The figures below are the new run's unless a row names release 1.1; earlier passes
are in runs/.

Release 1.1 (tag `1.1`) is the best routed database of the RTL before the mends (laid out from commit
b7136c9): the clean rebuild of c932899 (runs/clean-rebuild.rst) carried on by a clock skew ECO aimed at
review row S7 (runs/clock-skew-eco.rst). Its levels give SIGNOFF PASS with `--record` and `--release`, and
its scripts fail on the clock report alone (112.2 ps at SS, the best of every database).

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
| Unit throughput, cycles per block (POSITIONS 7) | at most 16.0 | 12.8 (workload), 12.9 (equal seeds) | runs/bench-first-signoff.rst, b7136c9; `signoff run signoff/dru_top.toml --only lock,design,bench,coverage,mutants`, 4cbe16c (build/signoff/ci2) |
| Testbench runs on RTL | all pass | 12 of 12 runs (one of them runs registers, held_for_ctu and held_for_refill in turn), 15 of 15 bench items | `signoff run signoff/dru_top.toml --only lock,design,bench,coverage,mutants`, 4cbe16c (build/signoff/ci2) |
| Lone block on an idle unit, descriptor accepted to second result beat | recorded | 120 cycles (doc/plan.rst, Throughput) | registers run of the same bench, 4cbe16c |
| Line and branch coverage | 90% each | 99.7% lines, 99.0% branches | `signoff run signoff/dru_top.toml --only lock,design,bench,coverage,mutants`, 4cbe16c (build/signoff/ci2) |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 86.7% of 30 (26), 95% of 20 in control; the survivors are those of runs/top-mutants.rst, equivalent under the interface | `signoff run signoff/dru_top.toml --only lock,design,bench,coverage,mutants`, 4cbe16c (build/signoff/ci2) |
| Mutants caught, engine | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 80% in control (16 of 20) | new run's engine, `signoff run signoff/dru_engine.toml -j 5 --record` from `make -j3 signoff` (908 s), 7b4426a; runs/order-and-reset-path.rst |
| Engine cells at synthesis | planned 28,000 in the requirements, about 63,000 in doc/plan.rst (locked 56,000, at most 1.5 times) | 63,173, 13,535 flops | build/signoff/dru_engine size, runs/signoff.csv, 16e2489 |
| Top cells at synthesis, engines apart | planned 17,000 (locked 34,000) | 21,627, 6,417 flops | top sign-off run below (size), runs/signoff.csv |
| SLVT share per level | at most 35% | engine 2.7% of 63,746 cells, top 2.6% of 25,283 (placed databases, which the ECO rounds leave as they are; the final engine has 4.4% and the final top 4.9% after hold buffers); level report passes | `make script-checks SCRIPT_STAGE=final` in the new run (`make -j3 signoff CPUS=0-14 SIGNOFF_FLAGS=--record`, clean worktree of 7b4426a) |
| Four-state reset check (RTL) | readies low in reset, known after | passes: 16 reset cycles, readies low in reset, known for 200 cycles after | same scripts step |
| Engine full sign-off | SIGNOFF PASS | **SIGNOFF PASS dru_engine** on the new run's engine: 28 checks passed on its `--record` run (drc, lvs 7 of 7, ir, slack 36 of 36, clocks 10 of 10, electrical 13 of 13, gatesim 24 of 24, equiv, mutants, bench, coverage and the rest); not applicable: frozen, antenna, rebuilt, levels, faults, record; with `--release` 29 (record 16 of 16). Release 1.1's engine: the same 28, and 29 with `--release` (runs/clock-skew-eco.rst) | new run's engine, `signoff run signoff/dru_engine.toml -j 5 --record` from `make -j3 signoff` (908 s), 7b4426a; runs/order-and-reset-path.rst; `signoff run signoff/dru_engine.toml -j 4 --release` in the same worktree |
| Engine routed setup and hold, every mode and corner | clean | setup +7.8 ps at SS, hold +8.0 ps at FF and +8.7 ps at SS in func and shift (release 1.1: +9.7, +8.0 and +16.5 ps) | same run |
| Engine alone, earliest early to latest late register | (part of S7) | 89.2 ps at SS (311.7 to 400.9 ps, with its own clock port's driving cell; release 1.1: 74.8 ps) | build/dru_engine/logs/skew.log of the new run, 7b4426a |
| Engine detailed route | no violation | 0 after 9 passes (1,642 s, 8 threads); both ECO rounds route the whole engine again, 0 after 9 passes each; 507,242 um | runs/order-and-reset-path.rst, 7b4426a |
| Engine power at 1.1 GHz, workload | recorded | 61.09 mW (release 1.1: 61.60 mW) | new run's engine, `signoff run signoff/dru_engine.toml -j 5 --record` from `make -j3 signoff` (908 s), 7b4426a; runs/order-and-reset-path.rst |
| Engine static IR drop | at most 1.0% | 0.62% (4.35 mV) on VDD, 0.51% on VSS | same run |
| Engine outline and cell area | die at most 24,500 um2 | die 24,493 um2, core 23,148 um2, cell area 11,786 um2 (72,888 standard cells, 11,635 of them buffers) | same run; build/dru_engine/final_report.txt |
| Top full sign-off | SIGNOFF PASS | **SIGNOFF PASS dru_top**: 29 checks passed on its `--record` run (drc, lvs 7 of 7, ir, slack 42 of 42, clocks 10 of 10, electrical 13 of 13, gatesim 24 of 24, equiv, mutants, bench, coverage, levels, goals 4 of 4 and the rest); not applicable: frozen, antenna, rebuilt, faults, record. Release 1.1: 29, and 30 with `--release` | `signoff run signoff/dru_top.toml -j 12 --record` in the new run (`make -j3 signoff CPUS=0-14 SIGNOFF_FLAGS=--record`, clean worktree of 7b4426a), its last check at 2,044 s |
| Top routed setup and hold, every mode and corner | clean | setup +20.5 ps at SS (fill_data[72] into the window loader), hold +4.1 ps at SS and +1.5 ps at FF in func and shift; slack 42 of 42 items | same run |
| Top clock checks (sign-off) | port registers within 45.5 ps of the mean, clock pin slew at most 60 ps at TT | pass at every corner in both modes: port skew 24.1 ps at SS, clock pin slew 34.9 ps at TT | same run |
| Top electrical, LVS, grid, placement, bench, gatesim, equivalence and the rest | clean | electrical 13 of 13, lvs 7 of 7, grid 7 of 7, placement 4 of 4, routing 6 of 6, macros 11 of 11, bench 15 of 15, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, structure, crossings 4 of 4, mutants, coverage, sdc 20 of 20, constrained 19 of 19, exceptions, corners 11 of 11, parasitics 3 of 3 pass | same run |
| Top static IR drop | at most 2.0% | 9.19 mV (1.31% of 0.7 V) on VSS, 1.22% on VDD, passes (estimate: SRAMs at their stated power) | same run |
| Top DRC | clean (no rule beyond those stock blocks break) | passes on 363 of 1,813 windows (756,728 markers in 19 stock rules, not judged), with the final stage's M9 split | same run |
| Top power at 1.1 GHz, workload | recorded | 342.1 mW, each engine at 61.09 mW (estimate: SRAM power as stated) | same run |
| Top detailed route, global route | no violation, no overflow | global route overflow 0; detailed route 0 violations after 7 passes (1,187 s, 14 threads); second ECO round 36 then 0, third 33, 4, then 0; 975,560 um | runs/order-and-reset-path.rst, 7b4426a |
| Top routed ECO | setup kept, hold repaired, routed clean | first round: 10 L drivers of slow nets swapped to SL, every wire kept; second round: 1 clock pin buffer and 1 hold buffer, 37,825 of 37,825 unchanged nets kept their wires; third round: the subtree below clkbuf_4_1_0_clk_regs fed through three BUFx12f, every unchanged net kept its wire; skew stage: 1,299 clock drivers at L, every wire kept | runs/order-and-reset-path.rst, 7b4426a |
| Top routed timing, flow's own report | clean | setup +21.0 ps at SS, hold +1.5 ps at FF; reset paths from `rst_n` 392 to 463 ps at SS, slack +149.9 ps or more, in func and shift at SS and FF (doc/plan.rst, Clocks, modes and resets) | build/dru_top/final_report.txt and reset_paths_*.txt of the new run, 7b4426a |
| Window read, request port register to input register | at most 6 cycles for every bank | 6 stages on all 48 engine and bank paths, worst stage slack 127.8 ps at SS | runs/reports/window_read_order_reset.txt, scripts step of the new run, 7b4426a |
| Engine port budgets against flat timing | every group at least 0 in func and shift, SS and FF | passes in all four runs; least margins: result group setup +63.7 ps at SS, descriptor group hold +11.5 ps at FF (doc/integration.rst) | hand-off step of the new run, build/handoff/budgets, 7b4426a |
| Hand-off set | GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, budgets | made from the new run; 627 engine and 566 top ports in the pin order files | hand-off step of the new run, build/handoff, 7b4426a |
| Flat timing of both routed levels | clean | func SS setup +11.3 ps, hold +4.1 ps; func FF hold +1.5 ps; shift SS hold +17.0 ps; shift FF hold +3.9 ps; reset paths pass in every run: passes in every run | scripts step of the new run, build/scripts/flat_timing, 7b4426a |
| Clock insertion, skew across both levels | at most 600 ps, within 100 ps | SS 440.6 to 567.7 ps, skew 127.1 ps; FF 289.2 to 423.2 ps, skew 133.9 ps: missed; every sink outside the plan's 390 to 430 ps band (release 1.1 112.2 ps, release 1.0 155.3 ps, fifth pass 151.9 ps, second pass 122 ps) | runs/reports/clock_report_order_reset.txt, scripts step of the new run, 7b4426a |
| Scan shift through every chain, routed netlists | all chains | 4 of 4 engine chains, 16 of 16 top chains (flush and pattern) | scripts step of the new run, 7b4426a |
| Engine outline | die at most 24,500 um2 | die 137.862 x 177.660 um (24,493 um2), core 133.5 x 173.3 um at 54.0% start utilization | runs/signoff.csv, fc563c7 |
| Top outline | die at most 178,800 um2, width over height 1.330 to 1.337 | die 488.16 x 366.12 um (178,725 um2, 1.3333) | runs/signoff.csv, 650b0b2 |
| Channel between engines on one side | at most 12 um | 6.4 um | runs/top-first-placement.rst, 64ecf3d |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table, the reference model with
its vectors, the full RTL of both levels, the self-checking testbench with line and branch coverage and
mutants in CI, constraints by mode, and the flow of both levels from synthesis to GDS: scan chains
stitched by location and regrouped by clock leaf, clock trees with a branch balance and, at the top, a
matched engine branch and useful skew at the result merge, global routing with repair, detailed routing,
routed ECO rounds that add and size buffers and reroute the nets they touch (at the engine, every net), fill, extraction, the
engine's hand-off views (LEF abstract, Liberty at SS, TT and FF, each from a session of its own), and the
project's own checks (four-state reset, scan shift, flat timing, clock insertion and skew, window read,
level report). `make ci` passed on a clean checkout of 46367de with an empty HOME (28 minutes), and `.ci/run` passed on a clean worktree of 3ba13b1 with an empty HOME on three cores (CPUS=12-14); `make ci`
passed again on a clean worktree of a50cbfb with an empty HOME on one core (CPUS=14, about 65 minutes),
and on a clean worktree of fa58719 with an empty HOME (CPUS=0-13, 26 minutes); `.ci/run` passed on a clean
clone of c8637f3 (release 1.1) with an empty HOME (CPUS=0-13, 27 minutes), and on a clean clone of
7b4426a (the new run's flow) with an empty HOME (CPUS=8-14, 13 minutes).

The new run (runs/order-and-reset-path.rst): `make -j3 signoff CPUS=0-14 SIGNOFF_FLAGS=--record` in a clean
worktree of 7b4426a whose build folder began empty, the first `make signoff` of the flow with its skew
stages. It built both levels to GDS (about 2 hours for the engine and 1 hour for the top on this machine),
ran the sign-off command on each (both SIGNOFF PASS), made the hand-off set and ran the project's checks,
which pass except the clock report, so `make signoff` ends with "signoff failed: scripts". Commits after
7b4426a change documents, records and signoff/pending's project row only, so every stage of the run is up
to date at them.

Release 1.0 (tag `1.0`): the clean rebuild of c932899, whose engine and top each give SIGNOFF PASS with
`--release`, the hand-off set made from it, and the window read and clock reports of its routed pair
(runs/reports/window_read_clean_rebuild.txt, runs/reports/clock_report_clean_rebuild.txt). It is not
signed off in the specification's sense, because the clock report fails on S7 (below).

Release 1.1 (tag `1.1`): release 1.0 carried on by the clock skew ECO (runs/clock-skew-eco.rst), whose
engine and top each give SIGNOFF PASS with `--record` and with `--release` (engine 28 and 29 checks, top 29 and 30), the hand-off set
made from it, and the window read and clock reports of its routed pair
(runs/reports/window_read_skew_eco.txt, runs/reports/clock_report_skew_eco.txt). It is not signed off in
the specification's sense either, because the clock report fails on S7 (112.2 ps).

RTL freeze: the RTL in rtl/ was frozen at commit b7136c9, and every RTL change since names the report,
review row or failing test that needs it. One change since: the decoder's command order (b0cee55), needed
by the testbench's `held_for_ctu` and `held_for_refill` and by the order checks of every run. It is made
in rtl/ and laid out by a new run of both levels, not as an ECO on release 1.1.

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
own. On the machine of the new run (runs/order-and-reset-path.rst) the flow runs about four times faster
and its engine came out otherwise: the same stages gave the same logs at 8 and 12 threads, the global
route's hold repair left 525 endpoints under 12 ps after the detailed route, and the first ECO round's
incremental route of its 811 new cells did not converge (2,462 violations). Both engine ECO rounds therefore
route the whole engine again (`eco_full_reroute`, flow/settings/dru_engine.eco.tcl and dru_engine.eco2.tcl),
which the first round did clean in 9 passes.

Open:

- Not finished: the top's `signoff run signoff/dru_top.toml --release` on the new run (the engine's gives
  SIGNOFF PASS, 29 checks), so the new run is not tagged as a release.
- The top's third ECO round (flow/settings/dru_top.eco3.tcl) names two clock buffers of release 1.1's tree,
  whose subtree was then the latest. On the new run's top the same names exist and the round ran, but the
  latest sinks before it were behind the decoder's issue clock gate (546.7 ps at SS), not in that subtree,
  and no run without the round was made, so whether it still serves the new tree is not known.
- The engine of the new run needed 2,910 hold buffers at its tree stage, about 900 at its global route and
  935 in its two ECO rounds (11,635 buffers of 72,888 cells), where the recorded engine needed 423 at its
  global route; the patch rows' gated clocks read later on this machine's global route estimate than on
  its placement estimate. Its own tree reads 89.2 ps alone (release 1.1: 74.8 ps), which is most of why
  the skew across both levels rose to 127.1 ps.
- Skew across both levels (doc/design_review.rst, row S7): no database has met 100 ps. The new run reads
  127.1 ps at SS and 133.9 ps at FF; the best is release 1.1 at 112.2 ps at SS and 113.3 ps at FF (release
  1.0 155.3 and 124.9 ps, fifth pass 151.9 ps, second pass 122 ps), so the project's clock report fails and `make signoff` ends with "signoff failed:
  scripts" where both sign-off runs pass. It stays in signoff/pending under the project's own key
  `clock-report` (which the sign-off command does not read) with its best figure and cause. What limits it
  is each engine's own spread in flat timing, about 96 ps on release 1.1 (433.2 to 529.7 ps for u_engine0; 454.9 to 563.5 ps on the new run): the skew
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
- Release 1.1 comes from a build folder that began as a copy of release 1.0's, with the stages after the
  second ECO rounds run by `make` and the earlier ones held with `-o`; the new run above is the first
  `make signoff` of the flow with its skew stages from an empty build folder.
- flow/eco.tcl passes `eco_setup_margin` to find_timing_paths in seconds where the command reads ps, so
  that margin acts as 0 when the ECO picks its setup endpoints (12 paths under 20 ps, none under 20e-12
  in a probe). It is left as it is, with a comment, because the recorded ECO rounds were made with it.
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
