Clean rebuild: make signoff from a clean checkout
=================================================

Issue: both levels to SIGNOFF PASS by ``make signoff`` from a clean
checkout. The run: a worktree of commit 1eb4cba with an empty build
folder, ``make signoff CPUS=0-13``, each stage at the thread count that the
Makefile gives it (the counts that the logs of the recorded databases
show: the engine at 8 up to its first ECO round and 5 after it, the top at
10, 8 and 14; commits 89874b1 and 1eb4cba).

Progress
--------

Started 02:50 on 2026-12-26. Stage times, in seconds, from the run's own
logs (build/dru_engine/logs/STAGE.seconds of the worktree)::

    dru_engine synth 86, floorplan 12, pdn 13, global_place 414, place 167,
    cts 480, global_route 985, route 5,457 (its second attempt, below),
    eco (running)

The run was stopped (SIGSTOP) at 05:00 while the top's full sign-off began,
and continued at 05:28 on CPUs 0-7 when that run left most cores idle. At
05:40 the kernel's out-of-memory killer ended its detailed route
(openroad, 18.8 GB resident, in its seventh pass) while the sign-off run
(11.5 GB in its own process, and its timing sessions) and the hand-off's
four budget sessions (3 GB each) ran beside it on the 47 GB machine. The
stage left no stamp, so the route starts again from the global route's
database when ``make signoff`` is started again; it is run with nothing
else of that size beside it. It was started again at 06:36 (``make signoff
CPUS=0-7``, its processes given an out-of-memory score of 1000 so that the
sign-off run beside it is not the one ended): every stage up to the global
route read as up to date from its stamp, and the route began again. It
repeated the stopped attempt pass for pass (22,636, 3,593 and 3,072
violations in its first three passes, as before), so the route repeats
from one global route database, and ended clean: 0 violations after 8
passes, 5,457 s at 8 threads on 8 cores, 506,947 um (the recorded engine:
0 after 6 passes, 504,979 um). The first ECO round started at 08:10. The
run does not finish in the session that started it: the
engine takes about 4.5 hours at these thread counts (the recorded stages:
route 4,898 s, first ECO round 5,062 s, second 3,699 s), the top about 2.6
hours, and the two sign-off runs and the scripts about 3 more. Each stage
keeps its database and stamp, so the run goes on from the last finished
stage when ``make signoff`` is started again in the same worktree.

Engine finished, and its sign-off (session of 2026-12-26, from 08:41)
----------------------------------------------------------------------

The run went on from its stamps (``make engine CPUS=0-13`` in the same
worktree, its processes at out-of-memory score 1000): first ECO round
4,019 s (8 threads; 70,565 of 70,752 unchanged nets kept their wires;
detailed route of the changed nets 0 violations), second round 3,965 s
(5 threads; 56 new cells, 109 nets changed, 72,015 of 72,082 unchanged
nets kept their wires), final 208 s, views. The final stage's own report:
setup +10.5 ps at SS, hold +12.0 ps at FF (the recorded engine +27.3 and
+11.9 ps). The views' clock tree paths at SS: 247.3 to 306.6 ps (the
recorded engine 245.1 to 302.0 ps).

The worktree was then moved to commit 2f242aa (Makefile of ec7e959: each
part of ``make signoff`` a target of its own, so that with ``-j3`` the
engine's sign-off runs beside the top's flow; every later change is to
documents, records and signoff/pending's project row, none to a stage's
inputs, so every stamp held) and ``make -j3 signoff CPUS=0-13
SIGNOFF_FLAGS=--record`` started at 11:18. The engine's sign-off
(``signoff run signoff/dru_engine.toml -j 5 --record``, build/signoff/
dru_engine of the worktree, about 2,700 s)::

    SIGNOFF PASS dru_engine: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

with slack 36 of 36, clocks 10 of 10, electrical 13 of 13, drc 3 of 3,
lvs 7 of 7, ir 2 of 2, gatesim 24 of 24, equiv, mutants, bench, coverage
and the rest passing. Figures it recorded: setup +10.5 ps, hold +12.0 ps,
power 63.03 mW, wire 508,183 um, cell area 11,746 um2 (runs/signoff.csv
of the worktree; the recorded engine: +27.3 ps, +11.9 ps, 62.92 mW,
505,457 um, 11,720.7 um2). lock was not applicable because the worktree
had no lock beside it; the lock is compared on the project's own checkout
(``signoff lock``: LOCK PASS), and a link put the lock beside the worktree
before the top's sign-off, so that run compares it.

Top (same session)
------------------

Stage times from the worktree's logs, in seconds: synth 50, floorplan 15,
pdn 196, global_place 495, place 219, cts 727, global_route 1,305, route
3,740, eco 359 (the recorded top: 33, 8, 153, 390, 223, 644, 1,150, 3,623
and 386; the engine's sign-off ran beside the first of them).

- Tree stage: the branch balance undid its second pass (spread 79.1 ps
  over 68.0) and kept 12 buffers; the match to the engines took 3 port
  delay buffers (engine registers 477.6 ps, top 481.3 ps at SS on the
  estimate); setup -7.0 ps at SS after it (the recorded top -8.4 ps).
- Global route: overflow 0, setup +15.3 ps at SS, hold +15.0 ps at FF, no
  pin over the slew limit (the recorded top +6.0 and +15.3 ps).
- Detailed route: 13,781, 2,228, 1,842, 82, 4, 3, 3 and 0 violations in 8
  passes, 983,946 um.
- First ECO round: 165 drivers of nets over 300 ps moved to SL, every wire
  kept; its report on the extracted wires: setup +12.5 ps at SS, hold
  -8.2 ps at FF on window_bank[11].u_bank.address_q[1] to the SRAM's
  addr_in[1], -2.5 and -0.5 ps on two crossbar scan hops (the recorded top
  met hold here).

The second round as it stood (clock pin buffers alone, no repair) would
have left those three endpoints, so it was stopped in its first minutes, and its
settings (flow/settings/dru_top.eco2.tcl, 5d1ba5d) now repair hold with
hold buffers alone: no setup or slew margin and 5 ps of hold margin.
Started again at 13:23 (``make -j3 signoff -o signoff-engine CPUS=0-13
SIGNOFF_FLAGS=--record``, the engine's verdict kept): 1 clock pin buffer
and 10 hold buffers for 10 endpoints, 22 nets changed and routed again.
Its first detailed route of the changed nets stopped at::

    [ERROR DRT-1231] Pin u_crossbar.response_data\[713\]$_DFF_P_/SE does not have access point

and the stage, as flow/eco.tcl provides, took the wires off one more net
(net15055) and routed again: 101 violations after the first pass of that
second attempt, then 35 in every later pass, and the stage ended (3,166 s)
with 35 violations in build/dru_top/eco2_drc.rpt: 22 shorts, 6 end-of-line
keep-outs, 3 metal spacing, 2 cut spacing, 1 cut short and 1 end-of-line
spacing, among them src_data[67] against src_data[119] and src_data[27]
against src_data[28] on M4 at the west edge's port pins, and bank 4's
sram_data[58] against a new net. 37,687 of 37,687 unchanged nets kept their
wires, 12 nets lost them. The hold margin of 5 ps took in the src port
path src_data[119] (2.6 ps), whose hold buffer stands in the crowded
port area. The final stage then read setup +12.5 ps at SS and hold
+5.2 ps at FF, but with these violations the database cannot pass DRC or
LVS, so the run was stopped at the start of the top's sign-off. The stage
wrote its database although the router ended with violations, which is a
weakness of flow/eco.tcl: an ECO round that leaves routing violations
must fail.

Next: the ECO stage fails on routing violations left; the hold repair of
the second round takes only the endpoints that miss (-8.2, -2.5 and
-0.5 ps at FF, margin about 1 ps) or keeps its buffers off the port
areas; then the round again from the first round's database.

Second round again (session of 2026-12-26, from 14:53)
------------------------------------------------------

Two changes (f07eaf2, bf564cd):

- The routing stages (route, eco, eco2) now fail when the router's last
  pass in the stage's log left violations or did not finish
  (flow/route_result.sh, read by the Makefile after each of those stages;
  the stage and its stamp stay as they are, so the stamps of every routed
  stage stay valid). On the first attempt's log it fails as it must::

    build/dru_top/logs/eco2.log: the last detailed route ended with 35 violations

  and it fails as well on a log cut off at the DRT-1231 stop ("did not
  finish") and on one with the count lines taken out ("gave no violation
  count"). On the logs of the engine's route and both its ECO rounds and the
  top's route it reads 0 violations, and on the top's first round (swaps
  only) "no detailed route in this stage".
- The top's second round repairs hold with 0.5 ps of margin instead of 5 ps,
  so that only the three endpoints that miss (-8.2, -2.5 and -0.5 ps at FF)
  get buffers. The seven others that the 5 ps took in (+1.0 ps and up, the
  west port path src_data[119] among them) need none, and the
  first attempt's violations lay at the new cells and on their nets: at the
  two hold buffers on src_data[28] and src_data[119] beside the west port
  pins (the src_data[67]/[119] and [27]/[28] shorts), at those of the bank
  read data scan hops and on the rerouted clock net clknet_6_6_0_clk_regs.

The pin that stopped the first attempt (DRT-1231 on
u_crossbar.response_data[713]/SE, net net15055, the crossbar's scan enable
branch) has no new cell beside it: its neighbours within 3 um are the
route's own cells. Its net also reaches response_data[552]/SE, the endpoint
of the -0.5 ps scan hop. The router's retry in the same session, which
converged on the engine's first round (one DRT-1231 stop there too), did not
converge here (35 violations for 40 passes).

Second try of the round (``make top-final CPUS=0-9
THREADS_dru_top_eco2=10 THREADS_dru_top_final=10`` at bf564cd, 3,983 s;
10 threads, so that the engine's release run had CPUs 10-14): 1 clock pin
buffer and 3 hold buffers for the three endpoints, 8 nets changed. The first
pass stopped at the same pin::

    [ERROR DRT-1231] Pin u_crossbar.response_data\[713\]$_DFF_P_/SE does not have access point

and after the retry in the same session the route went 31, 13 and then 13
violations in every pass to the last, and the new check stopped make::

    build/dru_top/logs/eco2.log: the last detailed route ended with 13 violations
    make: *** [Makefile:171: top-eco2] Error 1

The 13 are a subset of the first try's 35: 7 on the rerouted clock net
clknet_6_6_0_clk_regs around (184, 135) um (shorts to signal nets, to VSS on
M5 and a V4 cut short), 5 between bank 4's sram_data[58] and the new hold
net net24083 at (187.4, 99.5) um, and 1 short at (263.3, 198.5) um beside
the hold buffer on _01170_. Both tries stayed stuck after a retry in the
same session, while the fifth pass's round, which rerouted two clock nets
and met no DRT-1231 stop, ended at 0. Whether the retry's session or the
clock net is the cause was not tested apart; the third try takes out both
the clock net's reroute and the stop:

- The clock pin buffer goes: on the first round's extraction the worst
  register clock pin (bank_read_data[1397], on clknet_6_6_0_clk_regs) reads
  57.3 ps at SS and 53.2 ps at TT (a session at each corner on eco.odb and
  eco.spef), under sign-off's 60 ps at TT. The round's threshold is now 60 ps
  at SS (about 55.7 ps at TT on these wires), which still takes the fifth
  pass's two pins (69.3 and 61.8 ps at TT).
- net15055 is routed from no wire from the start (flow/eco.tcl gains
  eco_reroute_pins, which only this round sets): in both retries the net was
  routed from no wire and the router met no DRT-1231 on it.

flow/eco.tcl is an input of the engine's ECO stages, so their stamps no
longer match; those rounds ran with the file as it stood at 5d1ba5d, and the
only change since is behind eco_reroute_pins, which the engine does not set.
They are not run again (``-o engine-eco -o engine-eco2``). The top's first
round runs again, since the file is its input too.

Third try (c932899, ``make -j3 signoff -o signoff-engine -o engine-eco
-o engine-eco2 CPUS=0-13``, started 16:25): the first round again (315 s,
no route), then the second (2,196 s at 14 threads)::

    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: net15055 on u_crossbar.response_data[713]$_DFF_P_/SE routed again from no wire
    eco: 7 nets changed, wires taken off 1
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 37695 of 37695 unchanged nets kept their wires, 4 of 37699 routed nets lost them
    build/dru_top/logs/eco2.log: the last detailed route ended with 0 violations

No DRT-1231 stop, no clock pin buffer (no pin over 60 ps at SS), 983,948 um.
The final stage (212 s) reads on its extraction::

    SS setup  +12.5 ps   u_engine2/res_valid -> res_data[41]
    SS hold   +12.4 ps   cmd_data[37] -> u_packet_decoder.command[37]
    FF hold    +1.0 ps   u_crossbar.response_data[762]/QN -> response_data[740]/SI

The same command then ran the hand-off and the project's scripts; its top
sign-off part stopped at once, because the sign-off command takes
``--release`` and ``--record`` only in runs of their own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the top's sign-off was started by itself as its release run,
``make signoff-top -o top CPUS=0-13 SIGNOFF_FLAGS=--release`` (17:17). Its
record check compares with the fifth pass's figures in runs/signoff.csv,
which this database meets within the 2% that it allows where it was read
before the run: standard cell area 5,637.2 um2 against 5,648 (a session on
final.odb), wire 983,948 um against 984,238, setup slack 5.2 ps below the
fifth pass's (2% of the period is 18.2 ps).

The project's checks, from the same ``make -j3 signoff`` (hand-off first,
then ``make script-checks SCRIPT_STAGE=final`` on the rebuilt pair)::

    PASS budget check func SS, func FF, shift SS, shift FF
    PASS fourstate: 16 reset cycles, readies low in reset, known for 200 cycles after
    PASS 4 chains                  (engine scan shift)
    PASS 16 chains                 (top scan shift)
    PASS flat timing func SS       setup +10.5 ps, hold +27.7 ps
    PASS flat timing func FF       setup +199.6 ps, hold +1.0 ps
    PASS flat timing shift SS      setup +6429.4 ps, hold +27.7 ps
    PASS flat timing shift FF      setup +6618.4 ps, hold +1.0 ps
    FAIL clock report SS: skew 155.3 ps, 60336 sinks outside the band
    FAIL clock report FF: skew 124.9 ps
    PASS window read: 48 reads within 6 stages, every stage slack at least 0   (worst 88.0 ps)
    PASS level report: SLVT at most 35% of cells at every level, floorplan checks clean
    script checks failed: clock-report

The clock report (runs/reports/clock_report_clean_rebuild.txt) reads
396.5 to 551.8 ps at SS over all 60,581 sinks; each engine's own flops
alone span 112 ps (u_engine0 417.3 to 529.7 ps), so the engine tree keeps
S7 out of reach as on the recorded pair (fifth pass 151.9 ps). The window
read report is runs/reports/window_read_clean_rebuild.txt.

The engine's release run, ``signoff run signoff/dru_engine.toml -j 5
--release --out build/signoff/dru_engine_release`` (CPUs 10-14, 2,742 s,
beside the round above), gives::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dru_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as the recorded run (setup +10.5 ps at SS, hold
+12.0 ps at FF, 63.03 mW, 508,183 um).

The top's release run
---------------------

``make signoff-top -o top CPUS=0-13 SIGNOFF_FLAGS=--release`` on the
rebuilt top (c932899; ``signoff run signoff/dru_top.toml -j 12 --release``,
5,916 s, beside the project's checks)::

    PASS  slack        42 of 42 items passed, 3334 s
    PASS  clocks       10 of 10 items passed, 4484 s
    PASS  ir           2 of 2 items passed, 5243 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=5638.8 wire_length_um=9.8395e+05 power_mw=350.29
             period_ns=0.909 setup_slack_ns=0.012529 hold_slack_ns=0.000991 ...
    SIGNOFF PASS dru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +12.5 ps at SS, hold +1.0 ps at FF (+27.7 ps at SS), clock pin slew
53.2 ps at TT, port skew 21.6 ps, IR drop 9.48 mV (1.35%), DRC on 363 of
1,813 windows with 734,993 markers in 18 stock rules (not judged). The
record check compared the run with the fifth pass's figures in
runs/signoff.csv (within 2%), since a release run does not record; the
engine's rows of runs/signoff.csv are the rebuild's (its ``--record`` run).

Against the recorded pair (engine 16e2489, top fifth pass after both ECO
rounds, 6f243fb)::

                          recorded pair     clean rebuild
    engine setup (SS)        +27.3 ps         +10.5 ps
    engine hold (FF)         +11.9 ps         +12.0 ps
    engine power             62.92 mW         63.03 mW
    top setup (SS)           +17.7 ps         +12.5 ps
    top hold (FF)             +1.6 ps          +1.0 ps
    top wire                984,238 um       983,948 um
    top IR drop               1.38%            1.35%
    clock report skew (SS)   151.9 ps         155.3 ps

Of ``make signoff``'s three parts, the engine's and the top's sign-off pass
(``--record`` and ``--release`` for the engine, ``--release`` for the top),
and the project's checks fail on the clock report alone (S7).

Repeat of the recorded engine
-----------------------------

Each instance's master, place and orientation, compared between the
rebuild's databases and the recorded ones of the signed-off engine
(a session on each; build/dru_engine of the main build folder)::

    global_place   65,997 instances, 0 different
    place          66,622 instances, 0 different
    cts            74,054 instances, 3 different, orientation only:
                   _092029_ (MX against R180), source_data[87] and
                   source_data[92] (R180 and MX swapped)

The tree stage's legalizer mirrored 24,680 cells where the recorded run
mirrored 24,679, and from there the runs part: the global route's repair
inserted 35 slew buffers and 379 hold buffers where the recorded run
inserted 33 and 423, and the detailed route's first pass read 22,636
violations against 22,326. Settings and flow are the same for the engine
(every change to flow/cts.tcl and flow/global_route.tcl since the engine's
sign-off at 16e2489 is behind a setting that only the top sets), so the
flow does not repeat exactly past the tree stage at a fixed thread count.
The rebuilt engine is therefore a database of its own, and its sign-off is
that of the rebuild, not of 16e2489.

Open
----

- S7: the skew across both levels (155.3 ps at SS on the rebuild) fails the
  clock report, so ``make signoff`` ends with "signoff failed: scripts"
  where both sign-off runs pass. It needs the engine's own tree narrowed
  (runs/top-fifth-pass.rst, S7 sections).
- The engine's ECO stages of this worktree ran with flow/eco.tcl of
  5d1ba5d (above); on a new machine ``make -j3 signoff
  SIGNOFF_FLAGS=--record`` runs every stage, and ``signoff run ... --release``
  follows for each level in a run of its own.
