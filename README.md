# Atitlan-DRU

Atitlan-DRU is the disparity sub-pel refinement unit of a stereo HEVC encoder. For every 8x8 luma block
of the dependent view it refines a depth-derived disparity seed and a temporal motion seed to quarter-pel,
against an inter-view window and a temporal window, with the HEVC 8-tap luma filters, 4x4 Hadamard SATD
and a lambda-weighted vector cost. Four hardened refinement engines (`dru_engine`) sit around twelve
window SRAM banks and their crossbar in `dru_top`, in ASAP7 at 1.1 GHz (909 ps).

![Placed top level: four engines in the corners, twelve window banks in the spine](runs/dru_top_place.png)

The design is **not signed off**. Both levels are synthesized at full size and placed on their designed
floorplans; clock tree, routing, GDS and the full sign-off run are the open work.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | The specification of the design with its floorplan, clocking, sizes and budgets |
| doc/interface.rst | Ports, packets, registers, result arithmetic and the outcome wherever requests meet |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| model/README.rst | The bit-exact reference model and its test vectors |
| runs/ | Run table (runs.csv), a record of each deciding run, layout pictures |

## Targets against measured results

Figures come from the runs named, on the commit given. "Estimate" marks figures that rest on the typical-only
SRAM views or on placement wire estimates with ideal clocks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Unit throughput, cycles per block (POSITIONS 7) | at most 16.0 | 12.8 (workload), 12.9 (equal seeds) | runs/bench-first-signoff.rst, b7136c9 |
| Testbench runs on RTL | all pass | 12 of 12 runs, 15 of 15 bench items | runs/bench-first-signoff.rst, b7136c9 |
| Line and branch coverage | 90% each | 99.7% lines, 99.0% branches | runs/bench-first-signoff.rst, b7136c9 |
| Mutants caught | 85% of 30, 70% of 20 in control | 83.3% of 30 (listed in tb/pending), 95% of 20 in control | runs/bench-first-signoff.rst, b7136c9 |
| Engine cells at synthesis | planned 28,000 (locked 56,000, at most 1.5 times) | 62,998, 13,535 flops | runs/engine-first-synthesis.rst, 64ecf3d |
| Top cells at synthesis, engines apart | planned 17,000 (locked 34,000) | 21,570, 6,417 flops | runs/engine-first-synthesis.rst, 64ecf3d |
| SLVT share per level | at most 35% | engine 2.6%, top 2.5% (placed) | runs/engine-first-placement.rst, runs/top-first-placement.rst, 64ecf3d |
| Engine placed setup slack at SS (target within 5% of the period) | at least -45 ps | +29.3 ps, TNS 0 (estimate) | runs/engine-first-placement.rst, 64ecf3d |
| Top placed setup slack at SS | at least -45 ps | +48.1 ps, TNS 0 (estimate) | runs/top-first-placement.rst, 64ecf3d |
| Engine starting utilization | 54% | 54.0%, core 133.5 x 173.3 um | runs/engine-first-placement.rst, 64ecf3d |
| Top outline | 4:3 landscape | 488.2 x 366.1 um | runs/top-first-placement.rst, 64ecf3d |
| Channel between engines on one side | at most 12 um | 6.4 um | runs/top-first-placement.rst, 64ecf3d |
| Window read, request port register to input register | at most 6 cycles for every bank | 6 stages on all 48 engine and bank paths of the placed top (estimate); routed report not run | `make window-read-report`, 54cb632 |
| Clock insertion, skew across both levels | at most 600 ps, within 100 ps | not run | open |
| Static IR drop | engine 1.0%, top 2.0% | not run | open |
| Setup and hold with extracted parasitics, flat timing | clean | not run | open |
| DRC, LVS | clean | not run | open |

## Status

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table, the reference model with
its vectors, the full RTL of both levels, the self-checking testbench, constraints by mode, and the flow
through placement of both levels.

Open: clock tree, routing and GDS of both levels, the engine's hand-off views from the routed database, the
full sign-off run, flat timing, the insertion and skew report, the window-read report on the routed top,
scan shift simulation on the routed netlists, IR drop, and RTL freeze. The engine is about twice the
planned size at every POSITIONS value (runs/positions.rst). The mutant check catches 25 of 30 against
26 (tb/pending, runs/bench-first-signoff.rst). The first engine global route missed setup by 416 ps and
spread the clock over 341 ps next to the source SRAMs, and its detailed route was stopped unfinished
(runs/engine-global-route.rst, runs/engine-detailed-route.rst). The engine's own clock tree is 280 to 370
ps at SS, above the plan's 190 to 220 ps, so the plan's window of 390 to 430 ps for every sink needs
revisiting (runs/engine-clock-tree.rst). Open items stand in signoff/pending and
tb/pending with their figures.

## Building and testing

The tools the project needs are on the machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off).

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/dru_top.toml --only
lock,design,bench`, the engine flow through placement with its checks for unconstrained endpoints,
constraints that match nothing, illegal macros and unconnected supplies, `signoff run --early` on both
levels, and the floorplan check (with its case that must fail).

Other targets: `make engine`, `make top` (synthesis to placement of each level), `make abstract` (the
engine's views for the top), `make model-test`, `make vectors`. Build results go in `build/`; `make`
rebuilds them from the committed files.
