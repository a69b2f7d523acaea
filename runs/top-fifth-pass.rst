Fifth pass of the top: from its placement
=========================================

The fourth pass (runs/top-fourth-pass.rst, with the M9 split of
runs/top-fourth-eco.rst) signed off 25 checks and left four kinds of miss
that its routed ECO tries could not mend without crowding the engine
channels: slew (164 pins at SS), hold at FF (3 endpoints, -8.9 ps), port
skew (47.0 ps at SS on eleven src port registers) and clock pin slew
(151.9 ps at TT on one leaf wire of the decoder's issue clock). This pass
starts again from the fourth pass's global placement
(``make top-place -o top-global-place``, then each later stage with ``-o``
on the one before it; CPUS=0-7 THREADS=8 for placement and the tree,
CPUS=0-13 THREADS=14 from the global route on) with changes aimed at the
cause of each.

Causes read on the fourth pass
------------------------------

- Slew. Of the 164 pins, 25 are input port nets: the port buffer stood
  beside the logic it serves (``port_buffers_at_loads``), so the port drove
  147 to 182 um of channel wire with the drive that the constraints give it
  (BUFx2), and repair never judges a net that a port drives. The rest are
  nets that the global route's repair had left under its target: a session
  on the fourth pass's global route database (global route run again at 4
  threads, ``estimate_parasitics -global_routing``, the pins of sign-off's
  max_slew.rpt at SS) read the routed slew at those pins as 0.67 to 3.26
  times the estimate, 1.51 at the median and 1.19 at the 10th percentile;
  51 of the 165 report lines were already over 256 ps (the 20% target) in
  the estimate, the port nets among them.
- Clock pin slew. The tree builder left the leaf buffers of the issue
  clock's small H-tree (16 leaves) at its branch points: in the fourth
  pass's tree database they stood 30 to 54 um from their registers (the
  leaf with 151.9 ps: buffer at (189.5, 155.8), its seven registers near
  (218, 175)). The leaf nets of the register tree stand within 27 um.
- Port skew. The late src port registers sit on four leaves at the west
  end of the middle channel; on this pass's placement estimate after the
  tree the latest port register was 41.3 ps after the mean (45.5 allowed on
  the routed wires).

Changes
-------

- Placement (flow/place.tcl, ``port_buffer_reach 60`` in
  flow/settings/dru_top.tcl): a port buffer whose logic lies more than
  60 um from its port stands within 60 um of the port, first along the
  port's own axis (into the channel), staggered between 30 and 60 um so
  that the pins spread along the channel. Repair then buffers the rest of
  the way from a cell's output::

    port buffers toward their logic: 564, 278 of them held within 60 um of the port

- Tree (flow/cts.tcl, ``clock_leaf_reach 25``): a leaf buffer whose
  registers (all of its loads, dummy loads aside) lie farther than 25 um
  moves to their centre with its dummy loads, before the memory clock pins
  are hung on and the branches balanced::

    leaf drivers moved to their registers: 16 (farthest register 57.0 um before, 49.0 um after)

  In the tree database the issue clock's leaves now stand 0.7 to 16 um from
  their registers' centre.
- Tree (flow/cts.tcl, flow/port_clocks.tcl, ``cts_port_clock_late 30``):
  the leaf buffers of port registers over 30 ps after the port registers'
  mean become BUFx16f and lose their dummy loads, after the balance and the
  engine match::

    port_clocks: 547 port registers, mean arrival 473.6 ps, latest 41.3 ps after it, 5 leaf buffers over 30.0 ps
    port register leaves made BUFx16f_ASAP7_75t_SL: 5

- Global route: slew repair aims 35% below the limit (20 before), from the
  median ratio above (320 / 1.51 = 212 ps).

Clock tree stage (644 s)
------------------------

On the placement estimate (build/dru_top/cts_report.txt): setup -8.4 ps at
SS (``u_engine3`` res_valid into ``u_result_merge.pointer[3]``, 10.8 ps in
all; the fourth pass -9.4 ps at the same point), hold met at SS and FF
(worst +31.1 ps at FF against the 35 ps margin); 35,270 standard cells,
14,792 of them buffers; register tree 393.5 to 513.8 ps at SS.

Global route, first run (978 s)
-------------------------------

Overflow 0 on every layer, 1,056,014 um. Repair: 819 slew violations at
the 35% target, 567 buffers in 361 nets and 539 resized cells (the fourth
pass: 448 and 262 buffers); setup repair from -48.4 ps to met. On the
global route's parasitics::

    SS setup wns     0.0 tns       0.0     (worst +6.0 ps, u_engine3 res_valid to u_result_merge.pointer[0])
    SS hold  wns     0.0 tns       0.0
    FF setup wns     0.0 tns       0.0
    FF hold  wns   -20.7 tns    -122.5     (u_window_loader.write_data[72] to window_bank[6] wd_in[72])

Register tree 383.6 to 546.7 ps at SS (the fourth pass at the same point:
409.3 to 558.8 ps). Hold at FF had been met after the tree; the slew repair
buffered the SRAM write data nets, which then arrive earlier. The top had
not repaired hold on the global route since its third pass (that repair ran
past 50 minutes at 801 endpoints), so the stage now repairs hold there too,
with 15 ps of margin (the fourth pass lost 8.5 ps of hold at FF from the
global route to the routed wires) and the hold cells freed, and was run
again.

Global route, with hold repair (1,107 s)
----------------------------------------

The same route and slew repair (the run repeats at 14 threads), then 82
hold endpoints at FF and 78 hold buffers. On the global route's
parasitics::

    SS setup wns     0.0 tns       0.0     (worst +6.0 ps, u_engine3 res_valid to u_result_merge.pointer[0])
    SS hold  wns     0.0 tns       0.0     (worst +43.0 ps)
    FF setup wns     0.0 tns       0.0
    FF hold  wns     0.0 tns       0.0     (worst +15.3 ps, issue_descriptor[111] to block_data[112])

35,898 standard cells, 15,420 of them buffers; overflow 0 after the
repair's incremental routes. The detailed route was started on it, and
stopped 11 minutes in: a session on this database (global route run again
on one thread, ``report_check_types -max_slew -violators`` at SS) read 45
pins over the 320 ps limit on the estimate, up to 432.1 ps, on about a
dozen nets such as SDFHx1 QN nets of five loads (bank_read_data[459],
36.5 um; bank_read_data[100], 59.6 um) and a hold buffer's net. The slew
repair had left none (``Remaining 0``); the setup repair after it had
removed 24 buffers and sized 34 cells up, and the hold repair had added 78
delay cells.

Global route, slew repaired after timing (1,258 s)
--------------------------------------------------

``grt_repair_after_timing 1``: repair_design once more after the timing
repair, at the same target. It found 167 slew violations, sized 47 cells
and added 142 buffers on 131 nets, and the stage's own count on its final
estimate read ``pins over the slew limit on the global route: 0``. Setup
+6.0 ps at SS, hold met at SS and FF, but the worst hold at FF fell from
+15.3 to +0.5 ps (``issue_ctu[1]`` to ``bank_read_data[119]`` SI, the next
+9.8 ps). With 8.5 ps lost to the route on the fourth pass, that leaves
misses for an ECO, so the detailed route started on it was stopped at once
and the stage repairs hold once more after the second slew repair.

Global route, hold repaired after the second slew repair (1,150 s)
------------------------------------------------------------------

The second hold repair found 2 endpoints and added 2 delay cells; the
stage's count still reads ``pins over the slew limit on the global route:
0``. On the global route's parasitics::

    SS setup wns     0.0 tns       0.0     (worst +6.0 ps, u_engine3 res_valid to u_result_merge.pointer[0])
    SS hold  wns     0.0 tns       0.0
    FF setup wns     0.0 tns       0.0
    FF hold  wns     0.0 tns       0.0     (worst +15.3 ps, issue_descriptor[111] to block_data[112])

36,042 standard cells, 15,564 of them buffers; register tree 383.6 to
546.7 ps at SS. The detailed route was started on it.

Detailed route (3,623 s) and final
----------------------------------

``make top-route -o top-global-route`` (CPUS=0-13 THREADS=14): violations
after each pass 13,250, 2,151, 1,729, 77, 12, 7, 7, 3 and 0 (9 passes);
984,294 um of wire (the fourth pass: 13,139, 2,187, 1,756, 68, 5, 5, 0 and
982,591 um). ``make top-final -o top-route -o abstract`` (234 s), with the
M9 split::

    split_wide_straps: 46 M9 straps over 2.0 um split, 3082 via arrays replaced, 46 pins split

The final stage's own timing on the extracted wires
(build/dru_top/final_report.txt)::

    SS setup wns     0.0 tns       0.0     (worst +17.6 ps, u_packet_decoder.block_x[11] to readback_data[10])
    SS hold  wns     0.0 tns       0.0     (worst +28.3 ps, load_pair[3] to fill_done_pair[3])
    FF setup wns     0.0 tns       0.0
    FF hold  wns     0.0 tns       0.0     (worst +1.6 ps, window_bank[10] select_q to its SRAM's ce_in)

against +11.9 ps setup at SS and -8.9 ps hold at FF (3 endpoints) on the
fourth pass. The register tree and the SRAM clock pins read 375.9 to
510.0 ps at SS in the flow's report_clock_latency (rise).

Sign-off of the routed fifth pass
---------------------------------

``signoff run signoff/dru_top.toml -j 12 --record`` on the routed database
through the final stage (build/signoff/dru_top, flow of commit 3a1c8d6,
6,250 s)::

    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place12983/Y 0.3251 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst place12983/Y 0.3251 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    FAIL  slack        42 of 43 items passed
            fail pending/hold/*: nothing fails under the pending row dru_top:slack:hold/*: remove the row
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 363 of the die's 1813 windows; --seed draws others
            note: 734341 markers lie in 18 rules that stock blocks break too, and are not judged
    FAIL  clocks       8 of 11 items passed
            fail pending/port_skew/*: nothing fails under the pending row dru_top:clocks:port_skew/*: remove the row
            fail slew/func/TT: 69.31 ps (at most 60), u_packet_decoder.issue_descriptor[35]$_DFF_P_/CLK; 2 of 6417 pins over
            fail slew/shift/TT: 69.31 ps (at most 60), u_packet_decoder.issue_descriptor[35]$_DFF_P_/CLK; 2 of 6417 pins over
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL dru_top (not signed off): 26 passed; failed: slack, clocks; open: electrical;
      not applicable: frozen, antenna, rebuilt, faults, record

size, structure, equiv, bench (15 of 15), coverage, gatesim (24 of 24),
grid, mutants, crossings, rtl, exceptions, constrained and sdc pass as
well. Figures (runs/signoff.csv): setup +17.6 ps, hold +1.6 ps (the worst
of every mode and corner), power 350.7 mW, 984,295 um of wire, cell area
5,647.7 um2; IR drop 8.76 mV on VDD (1.25%) and 9.67 mV on VSS (1.38%)
against 2.0% (build/signoff/dru_top/ir).

Against the fourth pass: hold at FF (-8.9 ps on 3 endpoints) and port skew
(47.0 ps on 11 registers) now pass, and slack and clocks fail only on their
pending rows, which are removed; slew falls from 164 pins (worst 421.5 ps)
to one (325.1 ps); clock pin slew from 151.9 ps on 8 pins to 69.3 ps on 2.
The two clock pins hang on ``clknet_4_12__leaf_u_packet_decoder.issue_clock``,
whose five registers the tree's sink clustering put on one leaf across
70 um (x 142.4 to 212.9 um); the leaf buffer stands at their centre
(175.1, 171.0) and issue_descriptor[35] lies 38 um from it. A clock buffer
beside that register is a routed ECO of a new cell, not run in this pass.

Project scripts on the pair (``make script-checks SCRIPT_STAGE=final``,
CPUS=12-14, on this routed database and the engine of 16e2489)::

    PASS fourstate: 16 reset cycles, readies low in reset, known for 200 cycles after
    PASS 4 chains (engine), PASS 16 chains (top)
    flat timing func SS: setup +10.6 ps, hold +28.3 ps                     PASS
    flat timing func FF: setup +177.2 ps, hold +1.6 ps                     PASS
    flat timing shift SS: setup +6432.5 ps, hold +31.3 ps                  PASS
    flat timing shift FF: setup +6616.3 ps, hold +1.6 ps                   PASS
    all 60581 sinks: insertion 375.9 to 527.8 ps, skew 151.9 ps (limits 600 and 100)   SS, FAIL
    all 60581 sinks: insertion 259.7 to 393.3 ps, skew 133.6 ps (limits 600 and 100)   FF, FAIL
    PASS window read: 48 reads within 6 stages, every stage slack at least 0 (worst stage 83.5 ps)
    PASS level report: SLVT at most 35% of cells at every level, floorplan checks clean
    script checks failed: clock-report

Flat timing now passes in both modes at SS and FF for the first time. The
skew across both levels (review row S7) stays missed at 151.9 ps (fourth
pass 154.3 ps): this pass changed no part of the tree that sets it.

ECO: slew swaps
---------------

``make top-eco -o top-route`` (CPUS=12-14, 386 s, commit b6db521) with
``eco_slew_swap_ps 300`` and ``eco_buffer_repair 0``: on the flow's own
extraction of the routed wires the session read 155 nets with a pin over
300 ps at SS (up to 528.4 ps, wire14879), more than sign-off's extraction
reads, and moved their L drivers to SL; no swap was taken back for hold
(worst +1.6 ps at FF before and after). The swaps keep every wire, so the
final stage streamed the ECO database as routed (``make top-final -o top-eco
-o abstract``, 248 s): setup +17.6 ps at SS, hold +1.6 ps at FF, as before.

Sign-off of the ECO database
----------------------------

``signoff run signoff/dru_top.toml -j 12 --record --out
build/signoff/dru_top_eco5`` on the swap ECO through the final stage
(commit b6db521, 6,282 s)::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row dru_top:electrical:slew/*: remove the row
    PASS  slack        42 of 42 items passed
    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 69.31 ps (at most 60), u_packet_decoder.issue_descriptor[35]$_DFF_P_/CLK; 2 of 6417 pins over
            fail slew/shift/TT: 69.31 ps (at most 60), u_packet_decoder.issue_descriptor[35]$_DFF_P_/CLK; 2 of 6417 pins over
    PASS  drc, lvs, ir, power, routing, macros, placement, parasitics, corners, grid, levels, goals and the rest
    SIGNOFF FAIL dru_top (not signed off): 27 passed; failed: electrical; open: clocks;
      not applicable: frozen, antenna, rebuilt, faults, record

The swaps cleared the last slew pin; electrical fails only on its pending
row, which is removed, so this database's one open item is the clock pin
slew of two registers on one issue-clock leaf. Figures as on the routed
database (setup +17.6 ps, hold +1.6 ps, IR 1.25% VDD and 1.38% VSS, DRC on
363 of 1,813 windows), power 350.7 mW.

Second ECO round: clock pin buffers
-----------------------------------

Cause. Read in a session on the swap ECO's final database with sign-off's
TT extraction (build/signoff/dru_top_eco5/parasitics/TT.spef): the two pins
over 60 ps are on two leaves, not one. issue_descriptor[35] (69.3 ps) is
the far load of ``clknet_4_12__leaf_u_packet_decoder.issue_clock``, whose
BUFx16f at (175.1, 171.0) um read 15.1 ps at its own output and 16.5 to
25.3 ps at its four other registers; the router took the wire to the
register at (212.9, 173.7) round a detour down to y = 140 um and back
through M2 to M7. Neither a larger leaf buffer nor its SL twin mends it
(BUFx24 SL: 68.6 ps at the pin), since the slew is the wire's. The second
pin is load_pair[0] of the window loader (61.8 ps), far load of
``clknet_2_1__leaf_u_window_loader.request_clock``. Both registers had over
50 ps of setup and hold slack at every pin at SS and FF, and no leaf of
their own gated clocks lies nearer to them, so each gets a clock buffer of
its own beside it.

Change (876d8d4). flow/eco.tcl takes a round's own settings from
flow/settings/LEVEL.ECO_NAME.tcl and, with ``eco_repair 0``, leaves out the
buffer, sizing and hold repair, so that a round makes only the edits its
settings name. The top's second round (flow/settings/dru_top.eco2.tcl)
makes no swaps and gives every register clock pin over 55 ps at SS or FF on
the flow's extraction a BUFx8 SL at the register; the final stage takes it
(``TOP_ROUTED ?= eco2``).

``make top-eco2 -o top-eco`` (CPUS=0-13 THREADS=14, 2,689 s with the
extraction of the first round's database)::

    eco: 1 clock pins of clknet_4_12__leaf_u_packet_decoder.issue_clock over 55 ps, on a buffer of their own
    eco: 1 clock pins of clknet_2_1__leaf_u_window_loader.request_clock over 55 ps, on a buffer of their own
    eco: 2 new and 0 resized cells legalized
    eco: 4 nets changed, wires taken off 2
    detailed route: 30, 2, 1, 0 violations in four passes (35 min, the first pass over the whole die 17 min)
    eco: 37772 of 37772 unchanged nets kept their wires, 2 of 37774 routed nets lost them

The round's own closing report judges the rerouted leaf nets on the
placement estimate and read hold -19.3 ps at FF on load_pair[3] to
fill_done_pair[3]; the final stage's extraction of the routed wires reads
+4.1 ps on that path. ``make top-final -o top-eco2 -o abstract`` (232 s):
setup +17.7 ps at SS, hold +1.6 ps at FF (window_bank[10] select to its
SRAM's ce_in, as before); no register clock pin over 45 ps at TT on the
flow's extraction.

Sign-off of the second ECO round
--------------------------------

``signoff run signoff/dru_top.toml -j 12 --record --out
build/signoff/dru_top_eco2`` (commit 876d8d4, 8,733 s beside a clean
rebuild of the engine, so slower than before)::

    FAIL  clocks       10 of 12 items passed
            fail pending/slew/func/TT: nothing fails under the pending row dru_top:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row dru_top:clocks:slew/shift/TT: remove the row
    PASS  electrical 13 of 13, slack 42 of 42, lvs 7 of 7, drc 3 of 3, ir 2 of 2, routing 6 of 6, and the rest
    SIGNOFF FAIL dru_top (not signed off): 28 passed; failed: clocks;
      not applicable: frozen, antenna, rebuilt, faults, record

Clock pin slew now passes at TT in both modes; clocks failed only on its two
pending rows, which were removed (6f243fb), leaving signoff/pending empty.
Figures: setup +17.7 ps, hold +1.6 ps, power 350.75 mW, wire 984,238 um
(runs/signoff.csv).

The project's scripts on this routed pair (``make script-checks
SCRIPT_STAGE=final`` on CPUS=12-14, commit 876d8d4): four-state, scan
shift (4 of 4 engine chains, 16 of 16 top chains), flat timing (func SS
setup +10.8 ps and hold +27.8 ps, func FF hold +1.6 ps, shift SS hold
+31.3 ps, shift FF hold +1.6 ps), window read (48 reads within 6 stages,
worst stage +83.5 ps) and the level report pass; the clock report fails on
skew alone (SS 375.9 to 527.8 ps, 151.9 ps; FF 259.7 to 393.3 ps,
133.6 ps).

Sign-off with the pending list empty
------------------------------------

``signoff run signoff/dru_top.toml -j 14 --record --out
build/signoff/dru_top_pass`` on the same database (commit 6f243fb, 7,820 s;
a clean rebuild's route ran beside it for 12 minutes, and the hand-off's
budget sessions for its first hour)::

    PASS  clocks       10 of 10 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  lvs 7 of 7, drc 3 of 3, ir 2 of 2, routing 6 of 6, macros 11 of 11, and the rest
    SIGNOFF PASS dru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +17.7 ps at SS, hold +1.6 ps at FF, clock pin slew 43.8 ps
at TT (at most 60), port skew 41.4 ps (at most 45.5), IR drop 1.38%, power
350.75 mW, the same as the run before it (runs/signoff.csv unchanged).

Open after this pass
--------------------

- Skew across both levels (S7): 151.9 ps at SS against 100; unchanged by
  this pass and its ECO rounds. Five passes have missed it (best 122 ps,
  second pass); the top's tree is the next step. Where the spread lies, from
  one session on the final database (runs/reports/clock_sinks_fifth_eco2.txt,
  late-derated arrivals at SS): the top's registers and SRAM clock pins span
  76.3 ps, earliest the window loader and crossbar (from 433.6 ps), latest
  bank 10's SRAM (509.9 ps) and the src port registers (508.0 ps); the
  engines' clock pins lie within 17.6 ps of each other. The clock report
  puts the latest sinks of both levels inside the engines (527.8 ps) and
  the earliest at the top (375.9 ps), and the engine's own tree spans 23 ps
  (at its tree stage's estimate; its routed view reads 57 ps, below),
  so the skew budget of doc/plan.rst (Skew budget: the top's sinks within
  15 ps either side of their mean, the engines' mean latency within 10 ps
  of the top's) needs the top's 76.3 ps cut to about 30 and the top's
  registers clocked later, towards the engines' flops, since the engines'
  pins are already the top tree's earliest branch.
- ``make signoff`` from a clean checkout (runs/clean-rebuild.rst).

S7: the top's tree, driver by driver
------------------------------------

One session on the same final database and extraction wrote the chain of
clock drivers of each of the top's 6,429 register and SRAM clock pins with
the arrival at each (runs/reports/clock_tree_paths.tcl, summarised by
runs/reports/clock_tree_paths.py into runs/reports/clock_tree_fifth_eco2.txt).
What it shows:

- The spread is already at the leaf drivers' inputs: 407.8 to 478.3 ps,
  against 432.2 to 507.2 ps at their outputs and at most 13.2 ps of wire
  after them, so it is built in the tree above the leaves, not on the leaf
  nets.
- The register tree leaves the port through a trunk of ten buffers (three
  of them the match's delay buffers) to the die's centre at 258 ps; below
  it the spread grows level by level to 33 ps at depth 16 and 54 ps at
  depth 17.
- The branch balance of the tree stage (flow/clock_balance.tcl) delays a
  branch by one buffer when its mean lies over 8 ps before the median on
  the placement estimate. On the routed wires its delayed branches come out
  late: the 2,161 free-tree sinks behind one balance buffer read 469.1 ps at
  the median against 451.8 ps for the 2,211 with none, and the 16 behind two
  (bank clock pins and the src port registers behind a memory copy or a
  delayed parent) are the latest of the top, 466.8 to 509.9 ps. The gated
  branches with no balance buffer read 471.6 ps at the median.
- On the balance's own estimate the tree stage's log reads sinks 378.1 to
  449.1 ps before the balance and 402.1 to 474.0 ps after its five passes:
  both ends rose by about 24 ps and the spread stayed at 72 ps.

A trial of the tree stage on this pass's placement (CPUs 8-14, 6 threads,
in a scratch build folder, not kept) held the balance's target at the
first pass's 90th percentile instead of taking the median again each pass
(the earlier 90th-percentile trial recorded in flow/settings/dru_top.route.tcl
moved the whole tree later, as a target taken again each pass can do).
It delayed 419, 86, 3 and 1 branches in its first four passes and read
sinks 378.1 to 449.1, 402.5 to 474.0 and then 415.3 to 487.6 ps: the
earliest sinks rose by 37 ps and the latest by 39 ps. A branch is judged by
its mean, and the widest branches (clock gates with up to 282 registers)
carry sinks near the tree's latest, which a buffer on the branch's head
moves later still. The trial was stopped after the balance; nothing of it
is in the flow.

Three further trials of the top's tree stage on this pass's placement (a
scratch worktree and build folder, CPUs 8-14 or 9-14 at 6 threads, not in
the flow; the trial code is kept on branch s7-balance-trial, not merged),
each from a cause read in the one before it:

- Branches judged by the latest sink below them (through clock gates)
  against the first pass's latest sink, the target fixed at the first
  pass's 90th percentile, and a head that also drives other heads not
  delayed whole: in the first of these the latest sinks still rose (449.1
  to 461.1 ps), read from the tree as sinks taking two buffers in one pass
  (a leaf and a buffer above it, both early); with deepest heads first and
  no head above a delayed one in the same pass, the latest held (452.5 ps)
  but the earliest stayed at 378.0 ps: single registers hung on upper
  buffers, whose heads carry a whole subtree. Those now take a buffer of
  their own, and leaves under clock gates are heads of their own.
- With those rules and the target at the 99th percentile, the estimate
  read 424.2 to 455.2 ps after four passes (31.0 ps, against 72 ps in the
  flow). On that tree's global route (the flow's global route stage, same
  settings) timing was met (setup +3.6 ps at SS, hold +14.1 ps at FF; the
  fifth pass's own global route +6.0 and +15.3 ps), but a session on its
  database with global-route parasitics read the top's sinks at 438.4 to
  516.6 ps (10th to 90th percentile 459.1 to 502.1 ps), against 438.7 to
  546.7 ps (469.7 to 494.4 ps) on the fifth pass's global route: the
  placement estimate does not keep the global route's order, so a balance
  on it does not narrow the routed tree.
- The same rules run on the global route instead (no balance on the
  estimate; flow/clock_route_balance.tcl with grt_clock_balance set, six
  passes): sinks 474.7 to 565.9 ps on the first global route, 541.0 to
  587.4 ps after five passes (46.4 ps). The spread halves, but the whole
  tree sits about 60 ps later than the engines' registers, since the tree
  stage's match to the engines (five port delay buffers here, two in the
  flow) was made before the balance, and the latest sink is 13 ps from the
  600 ps insertion limit.

What limits S7 is the engine's own tree. The routed engine's view gives
its clock tree paths at SS as 245.1 ps to its earliest register and
302.0 ps to its latest (build/dru_engine/views/dru_engine_SS.lib, the
engine of 16e2489), a 56.9 ps spread, and the clock report's 5% on each
side makes each engine's registers alone read 108.1 to 110.5 ps from
early to late (build/scripts/clock_report/SS.txt: u_engine0 409.2 to
517.9 ps, u_engine1 417.3 to 527.8 ps). No tree at the top can bring the
skew across both levels under 100 ps while one engine spans more than
that; the engine's tree must first come within about 40 ps
(doc/plan.rst, Skew budget), which reopens the signed-off engine, and the
top's balance must then run on the global route with the match to the
engines made after it.
