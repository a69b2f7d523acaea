# Atitlan-DRU

Atitlan-DRU is the disparity sub-pel refinement unit of a stereo HEVC encoder. For every 8x8 luma block
of the dependent view it refines a depth-derived disparity seed and a temporal motion seed to quarter-pel,
against an inter-view window and a temporal window, with the HEVC 8-tap luma filters, 4x4 Hadamard SATD
and a lambda-weighted vector cost. Four hardened refinement engines (`dru_engine`) sit around twelve
window SRAM banks and their crossbar in `dru_top`, in ASAP7 at 1.1 GHz (909 ps).

![Routed top level, fourth pass: four engines in the corners, twelve window banks in the spine, the port nets through the channels between the engines](runs/dru_top_fourth_pass.png)

The design is **not signed off** as a whole. **`dru_engine` is signed off**: its third pass, rebuilt from a
clean build folder, routed clean and repaired in two routed ECO rounds, gives SIGNOFF PASS in a full
`signoff run` (runs/engine-third-pass.rst, commit 16e2489). The best top is the fourth pass
(runs/top-fourth-pass.rst, flow of bd0f49f), restarted from the third pass's placement with one useful-skew
buffer, res_valid buffered at the engine pins and hold repaired after the tree, routed clean, with its M9
supply straps split by the final stage to the kit's 2.0 um maximum width (runs/top-fourth-eco.rst, commit
c3736fc). A full `signoff run` on it (build/signoff/dru_top, commit c3736fc) passes DRC beyond the stock
rules, LVS, IR drop, the grid, the bench, gatesim, equivalence and every other check but four: hold at FF
(-8.9 ps, 3 of 16,648 endpoints), slew (164 pins at SS), port skew (47.0 ps against 45.5 ps at SS) and clock
pin slew at TT (151.9 ps on 8 pins of one leaf wire), all in signoff/pending. Two routed ECO tries on the
fourth pass did not converge in the engine channels and were not kept (runs/top-fourth-eco.rst). The 100 ps
skew limit across both levels is still missed (154.3 ps at SS).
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
| SLVT share per level | at most 35% | engine 2.7% of 63,870 cells, top 2.6% of 25,124 (third-pass placements); level report passes | `make level-report`, 76a4ed4 |
| Four-state reset check (RTL) | readies low in reset, known after | passes: 16 reset cycles, readies low in reset, known for 200 cycles after | `make fourstate`, 76a4ed4 |
| Engine full sign-off | SIGNOFF PASS | **SIGNOFF PASS dru_engine**: 28 checks passed (drc, lvs, ir, slack, clocks, electrical, gatesim, equiv, mutants and the rest); not applicable: frozen, antenna, rebuilt, levels, faults, record | `signoff run signoff/dru_engine.toml -j 5 --record`, build/signoff/dru_engine, runs/engine-third-pass.rst, 16e2489 |
| Engine routed setup and hold, every mode and corner | clean | setup +27.3 ps at SS, hold +11.9 ps at FF; sign-off slack 36 of 36 items | same run, 16e2489 |
| Engine detailed route | no violation | 0 after 6 passes (82 min, 8 threads), 504,979 um; both ECO rounds 0 | runs/engine-third-pass.rst, 16e2489 |
| Engine power at 1.1 GHz, workload | recorded | 62.9 mW | runs/signoff.csv, 16e2489 |
| Engine outline and cell area | die at most 24,500 um2 | die 24,493 um2, core 23,148 um2, cell area 11,721 um2 | runs/signoff.csv, 16e2489 |
| Top full sign-off, fourth pass with the M9 split | SIGNOFF PASS | not passed: SIGNOFF FAIL dru_top, 25 checks passed; failed: drc, on its pending row M9.W.5 alone, which the split had cleared (the row is now removed); open: slack, clocks, electrical (the four rows of signoff/pending); N/A: frozen, antenna, rebuilt, faults, record | `signoff run signoff/dru_top.toml -j 12 --record`, build/signoff/dru_top, runs/top-fourth-eco.rst, c3736fc |
| Top routed ECO on the fourth pass | setup kept, hold, slew and clocks repaired, routed clean | not met: with buffers at 50 ports the incremental route stood at 3,278 violations after 64 passes (1,576 on the new port nets in the west channel); without them, 7,096 after its first pass, stopped; not kept (third pass: incremental 6,362, full reroute detoured the channel nets) | `make top-eco -o top-route`, runs/top-fourth-eco.rst, 1e922fc and acab707 |
| Top routed setup and hold, every mode and corner | clean | third pass, routed without its ECO: setup met at every corner (sign-off's pending setup row had nothing under it; flow +24.5 ps at SS on u_engine2 res_valid into the merge, second pass -70.6 ps); hold -29.3 ps at SS (33 endpoints), -30.0 ps at TT, -33.7 ps at FF (258 endpoints) | `signoff run signoff/dru_top.toml --only slack,clocks,electrical,ir,lvs,...`, build/signoff/dru_top_route, 7691fa9; runs/top-third-pass.rst |
| Top detailed route, global route | no violation, no overflow | fourth pass: global route overflow 0; detailed route 0 violations after 7 passes (63 min, 14 threads), 982,591 um (third pass 0 after 5, 972,194 um) | runs/top-fourth-pass.rst, bd0f49f |
| Top sign-off slack, fourth pass | clean | setup passes in every mode and corner, hold passes at SS and TT; hold -8.9 ps at FF in func and shift (3 of 16,648 endpoints, 11.1 ps in all); 40 of 42 items | `signoff run signoff/dru_top.toml --only slack,clocks,electrical,lvs,placement,parasitics,corners,macros,levels,routing,goals -j 8`, build/signoff/dru_top_fourth, 3842734 |
| Top LVS, placement, parasitics, corners, macros, routing, levels, fourth pass | clean | lvs 7 of 7, placement 4 of 4, parasitics 3 of 3, corners 11 of 11, macros 11 of 11, routing 6 of 6, levels 1 of 1 pass; goals 3 of 4 (bench_block_cycles needs the bench check, which this partial run left out) | same run, 3842734 |
| Top clock checks (sign-off), fourth pass | port registers within 45.5 ps of the mean, clock pin slew at most 60 ps at TT | port skew 47.0 ps at SS (11 of 841, the src port registers; TT and FF pass; the result registers no longer miss); clock pin slew 151.9 ps at TT on 8 pins of one decoder leaf wire; 7 of 10 items | same run, 3842734 |
| Top electrical, fourth pass | clean | 164 slew misses at SS (worst 421.5 ps), 1 at TT (321.6 ps), none at FF; capacitance and port buffers pass (9 of 13 items) | same run, 3842734 |
| Top routed timing, flow's own report (fourth pass) | clean | setup met at SS (+11.9 ps) and FF; hold met at SS (+3.6 ps), -8.9 ps at FF (3 endpoints, 14.3 ps in all) | build/dru_top/final_report.txt, runs/top-fourth-pass.rst, bd0f49f |
| Top LVS, grid, placement, power, bench, gatesim, equivalence | clean, recorded | fourth pass with the M9 split: lvs 7 of 7, grid 7 of 7, placement 4 of 4, power 3 of 3 (351.2 mW on the workload, 319.5 mW of it in the four engines and twelve SRAMs), bench 15 of 15, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, structure, crossings, mutants, coverage, sdc 20 of 20, constrained 19 of 19, exceptions, corners, parasitics, macros pass | build/signoff/dru_top, c3736fc |
| Top electrical, third pass | clean | 288 slew misses at SS (worst 502 ps), 9 at TT, 1 at FF; capacitance and port buffers now pass | build/signoff/dru_top_route electrical, 7691fa9 |
| Top clock checks (sign-off) | port registers within 45.5 ps of the mean, clock pin slew at most 60 ps at TT | third pass: port skew 90.7 ps at SS on the result port registers that the useful skew delays (75 of 841), clock pin slew 78.9 ps at TT on 19 pins | build/signoff/dru_top_route clocks, 7691fa9 |
| Top static IR drop | at most 2.0% | fourth pass with the M9 split: worst rail 9.73 mV (1.39% of 0.7 V), passes; third pass 9.02 mV VDD (1.29%), 6.79 mV VSS (0.97%) | build/signoff/dru_top ir, c3736fc |
| Top DRC | clean (no rule beyond those stock blocks break) | passes on 363 of 1,813 windows after the final stage's M9 split (739,398 markers in 18 stock rules, not judged); before it, 46 M9.W.5 markers (4.4 um M9 straps) and no V1.S.3 | build/signoff/dru_top drc, c3736fc; build/signoff/dru_top_drc4, acab707 (fourth pass, flow bd0f49f) |
| Window read, request port register to input register (fourth pass) | at most 6 cycles for every bank | 6 stages on all 48 engine and bank paths, worst stage slack 106.9 ps at SS (third pass 107.2 ps, runs/reports/window_read_third_pass.txt) | `make window-read-report SCRIPT_STAGE=final`, 3842734 |
| Engine port budgets against flat timing | every group at least 0 in func and shift, SS and FF | passes in all four runs; least margins: res out setup +21.7 ps at SS, win_rsp hold +1.1 ps at FF (doc/integration.rst, Check against flat timing) | `make handoff` on the engine of 16e2489 and the top of 7691fa9, scripts 76a4ed4, build/handoff/budgets |
| Hand-off set | GDS, LEF, Liberty, netlists, SPEF, SDC, pin order, budgets | made from the best routed pair (engine signed off, top not) | `make handoff`, build/handoff, 76a4ed4 |
| Flat timing of both routed levels | clean | fourth-pass top with the signed-off engine: func SS setup +5.6 ps, hold +25.6 ps (pass); func FF hold -8.9 ps (9.3 ps in all, fail); shift SS pass (hold +23.1 ps); shift FF hold -0.4 ps (fail); worst boundary hold +9.0 ps at FF (into u_engine0). Third pass: hold -33.7 ps at FF | `make flat-timing SCRIPT_STAGE=final`, build/scripts/flat_timing, 3842734 (flow bd0f49f) |
| Clock insertion, skew across both levels | at most 600 ps, within 100 ps | fourth pass SS 375.3 to 529.5 ps, skew 154.3 ps; FF 260.6 to 393.5 ps, skew 133.0 ps (third 189.9 ps, second 122 ps, first 157.8 ps): missed | `make clock-report SCRIPT_STAGE=final`, 3842734 (flow bd0f49f) |
| Window read, request port register to input register | at most 6 cycles for every bank | 6 stages on all 48 engine and bank paths of the routed top, worst stage slack 146.9 ps at SS | `make window-read-report SCRIPT_STAGE=final`, runs/first-full-pass.rst, dc7fe28 |
| Scan shift through every chain, routed netlists | all chains | 4 of 4 engine chains, 16 of 16 top chains (flush and pattern), signed-off engine with the fourth-pass top (third pass: the same) | `make scan-sim SCRIPT_STAGE=final`, 3842734 |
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
level report). `make ci` passed on a clean checkout of 46367de with an empty HOME (28 minutes).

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
the engines; the final stage reads the routed database (`TOP_ROUTED ?= route`).

Open:

- Every row of signoff/pending, all of them the top's, from the full sign-off run of the fourth pass with
  its M9 split (build/signoff/dru_top, c3736fc): hold at FF (-8.9 ps, 3 endpoints), slew (164 pins at SS),
  port skew 47.0 ps at SS on the src port registers, clock pin slew 151.9 ps at TT on one decoder leaf
  wire. DRC, LVS and IR drop pass. The causes (runs/top-fourth-eco.rst): 25 input port nets are driven
  by the port itself along up to 182 um of engine channel to their buffers beside the logic, SDFHx1 QN
  nets with five loads, three src leaf buffers reached late through the west channel, and one leaf wire.
  A routed repair of the port nets crowds the channels (two ECO tries on this pass, three on the third),
  so the next pass places each port buffer at a bounded distance from its port; the clock and hold misses
  are cells away from the channels, for a routed ECO of those alone.
- Skew across both levels (doc/design_review.rst, row S7): no pass has met 100 ps; the fourth pass reads
  154.3 ps at SS and 133.0 ps at FF (second pass 122 ps, the best). Four passes have missed it; the top's
  own registers spread 375 to 519 ps at SS, so the next step is the top's tree itself.
- Flat timing fails on the top's hold at FF (-8.9 ps in func, -0.4 ps in shift); scan shift, window
  read, four-state, level report and the port budget check pass; release 1.0.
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
only when the content of its inputs changes; the engine takes a second ECO round, `engine-eco2`), `make
abstract` (the routed engine's LEF and its Liberty views at SS, TT and FF, each corner in a session of its
own), `make abstract-early` (provisional views from the engine's clock tree database), `make handoff` (GDS,
LEF, Liberty, netlist, SPEF and SDC of both levels, pin order files and the port budget check in
build/handoff), `make signoff` (every level from a clean checkout to GDS, `signoff run` on both levels and
the project's own checks), `make script-checks` and `make script-checks-bad` (the project's own checks and
the cases each must catch), `make model-test`, `make vectors`. Build results go in `build/`; `make`
rebuilds them from the committed files.
