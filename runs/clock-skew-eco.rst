Clock skew ECO on the routed pair (review row S7)
==================================================

Issue: clock insertion at most 600 ps and skew within 100 ps across both
levels at SS and FF (requirements, clock paragraph; doc/design_review.rst,
row S7). The clean rebuild's pair (runs/clean-rebuild.rst, commit c932899)
read 155.3 ps at SS and 124.9 ps at FF in the clock report.

Every figure below is from the runs named beside it: analysis sessions on
the clean rebuild's databases (build folder of the worktree at c932899),
and the new stages run by ``make`` in a worktree of branch skew-eco whose
build folder started as a copy of the clean rebuild's (commits named in the
text).

Reading the trees
-----------------

The engine
^^^^^^^^^^

One session on the clean rebuild's routed engine (final.odb with its
extraction, SS, func constraints, clocks propagated) wrote the chain of
clock drivers of each of its 13,538 register and SRAM clock pins
(runs/reports/clock_tree_paths.tcl with the engine's database; the engine
alone, with its clock port's BUFx2 driving cell, so every arrival carries
about 92 ps ahead of the first buffers that the top's strong driver does
not give). Late arrivals (max rise, 5% late derate):

- all sinks 337.3 to 387.3 ps, 10th to 90th percentile 344.7 to 367.0 ps;
- the free register tree (7,498 sinks) 337.3 to 374.0 ps;
- the 50 clock gates' branches: the 28 patch rows (128 registers each,
  three buffer levels below the gate) 349 to 387 ps, with up to 26 ps
  inside one row; the history gate (896 registers, four levels) 342 to
  355 ps; the source entries, sequencer slots and SATD pairs 353 to 372 ps.

The earliest early arrival is 292.5 ps (the queue's registers at the west
edge), so the engine alone reads 94.8 ps from its earliest early to its
latest late arrival, and one engine's registers read about 110 ps of that
at the top. Each sink's own early-to-late spread is 13% of its latency
(45 ps at 337 ps: 5% derate on each side, and the early arrival's faster
slews), so the sinks' late arrivals must lie within about 25 ps of each
other for the skew across both levels to stay under 100 ps at a latency of
about 500 ps.

The top
^^^^^^^

The same session on the clean rebuild's top (final.odb and its extraction,
the engines as their views) gives the top's 6,429 register and SRAM clock
pins 456.7 to 551.8 ps late, 10th to 90th percentile 467.1 to 502.2 ps. The
latest 402 are all below one driver, clkbuf_4_1_0_clk_regs: the tree runs
from clkbuf_2_0_0_clk_regs at (177, 157) 46 um east to clkbuf_2_0_1 and
clkbuf_3_0_0 and 36 um back west to clkbuf_4_1_0 at (188, 146), 94 ps from
the one's output to the other's input, and its registers read 520 to
546 ps and the bank 10 SRAM clock pin 551.8 ps. The four engine clock pins
read 196.4 (u_engine3) and 208.0 to 209.7 ps.

The ECO
-------

Two kinds of edit, both on the routed databases:

- Flavour swaps of clock drivers (flow/clock_skew.tcl, stage ``skew``): an
  SL clock buffer or clock gate and its L twin share footprint and pins, so
  the swap keeps every wire and the extraction stays valid. A swap slows a
  driver by about 5 ps at SS (3.9 to 6.0 ps on 79 of the engine's leaf
  buffers, probed one at a time on the extraction). From the root down,
  each driver whose every sink still has room for a 6 ps step under the
  level's latest late arrival goes to L; sinks that end over that ceiling,
  or over 55 ps (engine) or 58 ps (top) of clock pin slew at SS, take back
  their deepest swap. Setup misses below 5 ps at SS take back a swap on
  the launch side, hold misses below the level's margin (8 ps engine, 1 ps
  top) at FF and SS one on the capture side; a swap taken back stays held.
  Three sessions, since a session with both corners loaded reads a pin's
  early arrival at FF: plan at SS, hold at SS and FF, report at SS.
- At the top, a third ECO round (flow/eco.tcl, ``eco_clock_reparent``,
  flow/settings/dru_top.eco3.tcl) that feeds clkbuf_4_1_0_clk_regs from
  clkbuf_2_0_0_clk_regs through three BUFx12f and puts a BUFx4 ahead of
  u_engine3's pin driver, with hold repair as in the second round and only
  the changed nets routed.

At the top the engines count with their registers' earliest early and
latest late arrival behind their pins as flat timing of both levels reads
them (flow/clock_skew_blocks.tcl on the routed engine), since the view's
clock tree paths start from an ideal edge at the engine's pin.

Engine
------

``make engine-final abstract -o engine-eco -o engine-eco2`` (commit
08238ea, CPUs 8-12; the engine's first two ECO rounds are those of the
clean rebuild, whose flow/eco.tcl differs only behind settings the engine
does not set). The skew stage took 398 s::

    clock_skew plan: sinks 292.5 early to 387.3 late at SS, skew 94.8 ps
    plan pass 1: 811 swaps, 23 back for ceiling or slew, 1 back for setup; skew 74.3 ps
    plan pass 2: 546 swaps, 2 back; skew 74.6 ps, setup worst 9.7 ps
    plan pass 3: 30 swaps; skew 74.8 ps
    hold: 6 swaps back for hold; hold worst 8.0 ps at FF, setup worst 9.7 ps at SS
    report: sinks 312.9 early to 387.7 late at SS, skew 74.8 ps, 1,355 drivers at L

The earliest sinks now have their whole chain below the register tree's
second level at L (4 of 11 drivers, the shared root and delay buffers
above them also feed the latest registers), so swaps can lift them no
further. The view's clock tree paths at SS moved from 247.3 (early) and
306.6 ps (late) to 263.0 and 306.7 ps. The final stage's report: setup
+9.7 ps at SS, hold +8.0 ps at FF (before: +10.5 and +12.0 ps).

This engine (the skew stage alone on the second round) went through a full
``signoff run signoff/dru_engine.toml -j 4`` (CPUs 11-14, 3,628 s for its
last check): 28 checks passed, among them slack 36 of 36, clocks 10 of 10,
electrical 13 of 13, drc, lvs, ir, gatesim and mutants; record failed on
power, 61.60 mW against the 63.03 mW of runs/signoff.csv (the L clock
drivers draw 1.4 mW less), so the verdict read SIGNOFF FAIL. It was not
recorded, since the engine went on to a third round (below).

Top, first try
--------------

``make top-skew`` with the earlier stages held (``-o`` for each, since the
engine's new views make every top stage's stamp stale; commit 08238ea,
CPUs 0-10). The third round took 3,369 s: with the new engine views the
top read -12.9 ps of setup at SS before any edit (u_engine2/res_valid to
the res_data registers: the engines' output registers now launch later),
which repair_timing took to +8.7 ps (one buffer removed, one cell resized,
three pin swaps); the reparent left one hold miss (-6.2 ps at FF, a scan
hop into the decoder), mended by one hold buffer. Route: 141, 7, then 0
violations; 37,685 of 37,688 unchanged nets kept their wires. Flow report:
setup +8.7 ps at SS, hold +1.7 ps at FF.

Flat timing of that top with the engine above (flow/clock_skew_blocks.tcl)
read each engine's registers, early and late at SS::

    u_engine0  433.3 to 529.7 ps   (own tree 256.9 to 328.3 ps behind its pin driver's output)
    u_engine1  436.8 to 532.3 ps   (266.2 to 337.0)
    u_engine2  433.6 to 529.9 ps   (257.4 to 328.8)
    u_engine3  470.7 to 571.8 ps   (259.1 to 330.5)

Two findings:

- The BUFx4 for u_engine3 stood halfway up the 95 um wire from
  engine_clock_east (the chain was spread between driver and load) and
  delayed the pin driver's output from 191.4 to 241.2 ps late, about 50 ps
  against the 15 ps planned, so u_engine3 became the latest sink of both
  levels. The chain now stands beside the buffer it feeds, and the top's
  third round keeps only the subtree reparent (u_engine3 takes the swap of
  its private pin driver in the skew stage).
- In flat timing each engine alone reads about 96 ps from its earliest
  early to its latest late register (433.3 to 529.7 ps for u_engine0; 112
  ps on the clean rebuild), much more than its view's clock tree paths
  (263.0 to 306.7 ps) suggest: behind the top's driver, the engine's
  early arrivals see faster slews and its late ones slower, on the long
  net from its pin to its two root buffers. So the engine's own spread
  still nearly fills the 100 ps, and the engine gets a third ECO round
  that puts delay buffers ahead of its early branches (next section).

The skew stage of this try stopped before its plan, since the blocks' pins
are hierarchical in flat timing and carry no arrival; the offsets now count
from the output of each block's clock driver. A plan session on the same
databases (scratch folder, not kept) lifted the top's earliest sink from
396.6 to 446.4 ps early in five passes (1,065 drivers at L) under the
u_engine3 ceiling of 577 ps.

Engine, third and fourth rounds
-------------------------------

The third round (flow/settings/dru_engine.eco3.tcl, commit 2c8f2c7, 8
threads on CPUs 0-7, 4,754 s) read the second round's extraction, took
387.3 ps late as the latest sink and put a BUFx4 ahead of every clock
buffer whose sinks all lay more than 35 ps before it, counting 28 ps for
each buffer above: 140 delay buffers. Timing on the edited nets' estimate
then read -24.6 ps of setup at SS (u_source.row to SATD butterfly
registers: launched from a delayed branch) and -26.7 ps of hold at FF on
348 endpoints (scan hops into the delayed interpolator history and SATD
branches); repair inserted 1 buffer and resized 19 cells for setup, and 534
hold buffers. 675 new and 18 resized cells, 1,195 nets changed. The route
stopped once at DRT-1231 (u_satd.horizontal_lanes[0].u_lane.butterflies[2]
.odd[7] SE, net6660, whose wire then came off), then went from 1,499
violations to 88 and stayed at 88 through its last 40 passes: 53 shorts (most
on the new hold and delay buffer nets, some against the rails), 18
end-of-line keep-outs, 8 metal spacing, 5 cut spacing, 4 end-of-line
spacing. Its report read setup +2.2 ps at SS and hold +8.0 ps at FF. This
round's log was overwritten when a restart of the stage (its flow/eco.tcl
had changed) was stopped before its first step; its figures here are those
read from the log during the run. Its database, marker report and stamp
time (00:15) are the run's own; the stamp went with the stopped restart.

flow/route_result.sh failed the stage on the 88 markers. The fourth round
(flow/settings/dru_engine.eco4.tcl, eco_reroute_drc, commit f051c81) makes
no edit: every signal net that a marker names loses its wire, and the
router routes those from no wire.

The fourth round (2,133 s, 8 threads) took the wires off the 113 signal nets
that the 88 markers name (161 names read) and routed them: 419, 10, 1, 1,
then 0 violations; 72,744 of 72,753 unchanged nets kept their wires. On its
extraction the engine read hold -5.3 ps at FF (-17.8 ps total; SATD lane 3
maxima to maximum registers) and -1.3 ps at SS, setup +11.9 ps at SS: the
third round's repair had judged hold on the placement estimate of the new
nets.

The skew stage on the fourth round (same settings) read 298.7 ps early to
387.2 ps late before its swaps (88.5 ps, against 94.8 ps on the second
round: the earliest registers are now SATD butterflies that the delay
buffers did not reach), 73.8 ps after its plan, and 84.8 ps after its hold
session took back 34 swaps on the capture side of hold misses (hold worst
-0.3 ps at FF before, +0.2 ps after; the misses that no swap had made
stayed). The delay buffers thus gave a wider engine and less hold than the
skew stage alone, and this attempt is not in the flow: the engine's final
stage reads the skew stage on the second round again (commit a2e6661),
the third and fourth rounds' settings are gone from flow/settings, and the
features they used stay in flow/eco.tcl (eco_clock_delay_room,
eco_reroute_drc) with no level setting them. The fourth round's reroute of
marked nets cleared 88 markers in 2,133 s and is the one piece of it worth
keeping for a later round.

Two detailed routes side by side do not fit the machine: the top's third
round (started beside the engine's, 7 threads) and the engine's third round
reached 24.5 and 23.6 GB, with 0.5 GB left of 47 GB, and the top's was
stopped. The Makefile now says so beside the thread counts.

Top, second try, and the clock report
-------------------------------------

The engine's skew stage on its second round ran again (commit a2e6661,
379 s): the same 1,355 swaps and 74.8 ps as the first time. Its
``signoff run signoff/dru_engine.toml -j 4 --record`` (CPUs 10-14, 3,959 s) gave **SIGNOFF PASS dru_engine: 28 passed** (record not applicable
in a recording run), with setup +9.7 ps at SS, hold +8.0 ps at FF and
61.60 mW; runs/signoff.csv carries its figures.

The top's third round on this engine's views (14 threads, 3,158 s): the
reparent alone, 4 new and 1 resized cells, route 81, 6, 7, 0 violations,
37,686 of 37,689 unchanged nets kept their wires; setup +8.7 ps at SS, hold
+1.7 ps at FF. Its skew stage (flat offsets: u_engine0 to u_engine3 own
trees 256.9/328.3, 266.2/337.0, 257.4/328.8, 259.2/330.5 ps early/late
behind their pin drivers) read 396.6 ps early to 535.3 ps late before its
swaps (138.6 ps) and 112.2 ps after four passes (969 drivers at L). The
earliest sink left is bank_read_data[1397] (6 of its 18 drivers at L): its
leaf is the level's worst clock pin for slew (57.3 ps at SS), which the
58 ps slew bar keeps at SL, and the next ones, bank_read_data registers at
432.4 ps, share their drivers with later sinks. The latest is the src port
register engine_src_data[6] and u_engine2's registers (535.4 ps).

``make clock-report SCRIPT_STAGE=final`` on that pair (flat timing of both
levels, the project's clock report) read the same::

    SS: insertion 423.2 to 535.4 ps, skew 112.2 ps
        top flop 423.2/535.4, u_engine0 to u_engine3 flop 433.2/529.7,
        435.6/531.3, 433.5/529.9, 427.9/524.3 (early/late)
    FF: insertion 283.5 to 396.8 ps, skew 113.3 ps

against 155.3 and 124.9 ps on the clean rebuild, and 122 ps, the best
before, on the second pass. It still misses 100 ps, and every sink lies
outside the plan's band of 390 to 430 ps (the means are 454.7 to 500.7 ps).
That top's hold read -3.4 ps at FF (fill_data input ports to the window
loader's main_beat registers, 19.6 ps in all): the stage read a path from
an input port as launched by its capture register, whose data pin it
reaches, and so kept the swaps on the capture side. The launch is now only
a sink's own clock pin (commit a0ce055), and the top's skew stage runs
again with it.

With the launch fix the top's skew stage (963 s) took 14 swaps back for
hold (hold worst -3.4 to +1.1 ps at FF) and read 112.2 ps again; the final
stage's own report reads setup +4.8 ps at SS (src_valid to the source
distributor) and hold +6.4 ps at FF. The clock report on this pair
(runs/reports/clock_report_skew_eco.txt, ``make -k clock-report flat-timing
SCRIPT_STAGE=final`` at a0ce055) reads 112.2 ps at SS and 113.3 ps at FF,
the same as before the fix. Flat timing on it passes in all four runs:
func SS setup +8.9 ps and hold +19.4 ps, func FF hold +6.4 ps, shift SS
hold +31.2 ps, shift FF hold +7.1 ps.

The engine's tree from its tree stage to its route
--------------------------------------------------

To see where the engine's spread builds, every clock pin's late arrival at
SS was read twice on release 1.0's engine, whose wires the skew stage keeps:
on the tree stage's database with its placement estimate, and on the routed
database with its extraction (runs/reports/clock_sink_arrivals.tcl, compared
by runs/reports/clock_sink_compare.py; both with the clock port's BUFx2
driving cell). The routed lengths of the clock nets come from the final
DEF (runs/reports/clock_net_lengths.py). Output:
runs/reports/engine_clock_tree_to_route.txt. ::

    tree stage: 348.6 to 373.0 ps; routed: 337.3 to 387.3 ps
    clock tree                     sinks   tree stage    routed    change mean (max)
    clk_regs (free registers)       7498  348.6-372.4  337.3-374.0   -6.1 (+6.5)
    patch rows (28 gates)           3584  353.7-364.4  355.0-387.3   +6.7 (+28.8)
    history_clock                    896  352.3-362.9  342.4-354.8   -9.2
    SATD pair clocks                 672  360.0-371.0  354.5-363.0   -7.7

The tree stage's balance held every sink within 24.4 ps, and routing took
the two populations apart: the free register tree and the history and
SATD branches came 6 to 9 ps earlier than estimated, and the patch rows
2 to 15 ps later on average, up to 29 ps for single registers. The five
rows that slowed most (windows[1].rows[5], [6], [8], [9] and
windows[0].rows[9], 10.4 to 15.5 ps on average, latest registers 374 to
387 ps) are the five whose gate output nets are longest, 105 to 111 um
routed; the rows' leaf nets average 36.1 um against 13.5 um for the free
tree's, so a row's 128 registers lie wider apart than a free-tree leaf's.
So a balance on the placement estimate cannot hold the rows, and the next
attempt needs the row gates at their registers (as the top's leaf drivers
are moved) and a balance on the global route's parasitics, before any
narrowing of the levels.

Where this leaves S7
--------------------

112.2 ps at SS is the best figure so far (clean rebuild 155.3, second pass
122) and still 12 ps over the limit. What limits it now:

- Each engine alone spans 96 ps in flat timing (433.2 to 529.7 ps for
  u_engine0): the skew stage can lift only the sinks whose drivers are not
  shared with a later sink, and delay buffers made the engine worse. The
  engine's tree itself has to come narrower (fewer levels below the gates,
  the patch rows' 52 ps stage), which means its tree stage and a new route.
  The comparison above puts most of it on the patch rows' long gate
  output and leaf nets, which the tree stage's estimate misses.
- At the top, bank_read_data[1397]'s leaf is held at SL by the clock pin
  slew bar, and the bank read registers share drivers with later sinks.
- Every sink's own early-to-late spread is about 13% of its latency
  (doc/plan.rst, Skew budget), so a lower latency would also help: the plan's
  band of 390 to 430 ps is missed by every sink (means 454.7 to 500.7 ps).

Sign-off, hand-off and the project's checks on the pair
--------------------------------------------------------

The same worktree, at commit a04fc74, with every flow stage held
(``-o top``, ``-o engine``):

- ``make signoff-top -o top SIGNOFF_FLAGS=--record`` (``signoff run
  signoff/dru_top.toml -j 12 --record``, CPUs 0-11, 5,719 s for its last
  check) gave **SIGNOFF PASS dru_top: 29 passed** (not applicable:
  frozen, antenna, rebuilt, faults, and record in a recording run).
  Setup +13.9 ps at SS, hold +6.4 ps at FF and +17.6 ps at SS in both
  modes; clocks 10 of 10 (port skew 20.6 ps, clock pin slew 52.7 ps at
  TT); electrical 13 of 13; drc 3 of 3 (363 of 1,813 windows, 735,012
  markers in the 18 stock rules); lvs 7 of 7; IR drop 9.27 mV (1.32%);
  343.2 mW with each engine at the 61.6 mW of its own run. runs/signoff.csv
  carries the top's new figures.
- ``make handoff -o engine -o top`` (CPUs 12-14) rebuilt build/handoff from
  this pair (627 engine and 566 top ports in the pin order files). The four
  budget runs pass; the least margins are the source group's setup at SS
  (+8.9 ps, engine_src_data[65] into u_engine3; +70.1 ps on the fifth
  pass), whose launching source port registers are among the top's latest
  sinks (535.4 ps, above), and ``win_rsp`` hold at FF (+21.5 ps).
- ``make script-checks SCRIPT_STAGE=final``: four-state, scan shift (4 of 4
  engine chains, 16 of 16 top chains), flat timing (the four runs as
  above), window read (6 stages on all 48 paths, worst stage slack
  111.2 ps at SS, runs/reports/window_read_skew_eco.txt) and the level
  report pass; the clock report fails on skew alone (112.2 ps at SS,
  113.3 ps at FF, as above).

Then the release runs, side by side: ``signoff run signoff/dru_top.toml -j
12 --release --out build/signoff/dru_top_release`` (CPUs 0-11, 6,342 s)
gave **SIGNOFF PASS dru_top: 30 passed** (record 18 of 18, goals 4 of 4),
and ``signoff run signoff/dru_engine.toml -j 3 --release --out
build/signoff/dru_engine_release`` (CPUs 12-14, 5,123 s) gave **SIGNOFF
PASS dru_engine: 29 passed** (record 16 of 16, goals 1 of 1). This pair is
release 1.1. Its top layout (runs/dru_top_release_1_1.png, the final
stage's picture) looks as release 1.0's, since the ECO rounds moved only
clock cells.

The setup figure of the top's sign-off (+13.9 ps at SS) differs from the
final stage's own report (+4.8 ps, src_valid into the source distributor)
on an input port path. Why the two analyses differ there by 9 ps was not
looked into; runs/signoff.csv records the sign-off command's figure.

Not run: a clean rebuild of this flow from an empty build folder. The pair
comes from a build folder that began as a copy of the clean rebuild's, with
the stages after the second ECO rounds run by ``make``; a rebuild would also
run the engine's skew stage with the launch fix of a0ce055, which the
recorded engine predates.
