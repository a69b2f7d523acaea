Third pass of the engine: grid, clock balance, V1 rule and a buffer ECO
======================================================================

This pass rebuilt the engine from its floorplan with four changes that the
second pass's sign-off called for, and took it to GDS. All stages ran with
``CPUS=0-7 THREADS=8``. Synthesis was unchanged (63,176 cells, 13,535
flops).

Changes
-------

Power grid. Sign-off read 1.73% of VDD drop at 20.2, 61.8 um, beside the
west SRAM stack. The engine is fed over all of its M5 straps, so only the
M1 rails and the M1 to M5 via stacks drop. The strap at 19.69 um lies in
the SRAMs' halo, so the rails east of the stack hung from one stack 5.2 um
away and dropped 12 mV. The straps now stand every 2.7 um, half the first
pitch, so every old strap and pin keeps its place. An estimate with the
sign-off's layer values and instance powers read 0.50% (doc/plan.rst, Power
grid and IR drop).

Clock balance. The tree builder treats the 50 clock gates as macros and
balances their branches against the free tree only coarsely, and the
regfile's clock pins shared a leaf with ten flops (101.5 ps of slew at SS,
77.8 ps at TT in sign-off). The clock tree stage now gives every memory its
own leaf driver and delays early branches or lifts late ones in up to five
passes (flow/clock_balance.tcl)::

    clock balance pass 1: sinks 330.9 to 385.9 ps, median 357.8
    clock balance pass 5: sinks 350.9 to 373.9 ps, median 360.3
    clock balance buffers: 119
    [INFO RSZ-0032] Inserted 1704 hold buffers.

The hold repair after the tree needed 1,704 buffers against 3,308 in the
second pass.

V1 corner spacing. All 12 V1.S.3 markers of the second pass, and the 54 of
the first top, pair the outer cut of a rail via array with a pin via on the
next M2 track, 27 nm corner to corner against the rule's 30 nm. The kit's
LEF gives V1 only 18 nm, so the router never saw the rule. The floorplan
now writes a technology LEF with a V1 cut spacing table (30 nm corner to
corner, 18 nm with overlap) into the build folder and reads it in place of
the kit's.

Clock nets at the default rule. The first global route of this pass
stopped in its incremental pass after repair::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_patch.windows\[1\].rows\[12\].row_clock
    [ERROR GRT-0183] Net _002924_: heap underflow during 3D maze routing.

The double-spacing rule that the tree builder gives its upper nets is now
taken off before the global route.

Global and detailed route
-------------------------

The global route ended with 63 gcells of overflow (M4 45, M5 14), all in
the patch buffer under the straps, and setup and hold met on its parasitics
after 35 repair buffers and 379 hold buffers. Its clock reached the sinks
between 315.4 and 398.8 ps at SS. The detailed route converged to no
violation in 8 passes, 42 minutes, 506,948 um of wire.

On the extracted wires the routed engine had +12.2 ps of setup at SS and
-3.9 ps of hold at FF on three scan hops into the patch buffer
(``u_cost.up_cost[1]`` to ``u_patch.stored[22][28]``). Swapping the
capturing flop to SLVT made hold worse (-5.5 ps), and the launching flops
are already the slowest flavour the flow uses.

Buffer ECO
----------

The routed ECO (flow/eco.tcl) now repairs slew, setup and hold with new
and resized cells after the flavour swaps, legalizes only those cells, takes
the wires off the nets whose pins changed and routes them again. On this
engine it inserted 17 slew buffers and 37 hold buffers and resized 4 cells,
and took the wires off 68 of the 122 changed nets (54 are new)::

    eco: 54 new and 4 resized cells legalized
    eco: 122 nets changed, wires taken off 68
    [ERROR DRT-1231] Pin u_patch.stored\[2\]\[104\]$_DFF_P_/D does not have access point
    eco: route stopped at DRT-1231, wires taken off 1 more nets: net5125

The router names the pin only in its log, so the stage captures the log,
takes the wire off that pin's net and routes again. A first try of this
ECO on the second-pass engine, with 100 buffers on 4 threads, was stopped
after its first detailed-route pass (1,193 violations, 25 minutes, 22 GB).

First sign-off
--------------

``signoff run signoff/dru_engine.toml -j 8 --record`` on the database of the
first buffer ECO (build/signoff/dru_engine, 1,165 s) passed 23 checks. IR
drop, DRC and the clock checks now pass, and failed only because their
pending rows had nothing left under them::

    fail pending/drop/VDD: nothing fails under the pending row dru_engine:ir:drop/VDD: remove the row
    fail pending/rule/V1.S.3: nothing fails under the pending row dru_engine:drc:rule/V1.S.3: remove the row
    fail pending/slew/func/TT: nothing fails under the pending row dru_engine:clocks:slew/func/TT: remove the row
    fail pending/port_buffers: nothing fails under the pending row dru_engine:electrical:port_buffers: remove the row
    fail slew/func/SS: 13 pins over; worst _097739_/A2 0.3498 ns (at most 0.32), _098253_/B1 0.3493 ns (at most 0.32)
    fail hold/func/FF: -0.006557 ns (at least 0), source_data[100]$_DFF_P_/QN to u_source.slots[1].u_sram.u_macro/wd_in[100]; 1 of 27425 endpoints miss

Those rows were removed. Two real misses were left. Thirteen pins of the
patch buffer's select nets (39 loads behind a BUFx10) reached 350 ps of
slew, and one SRAM write-data pin missed hold by 6.6 ps. The ECO's own
extraction had read both as met, so the second ECO repairs with a slew
margin of 20% and a hold margin of 12 ps. The deck ran on 51 of the 252
windows of the die, as sign-off draws them.

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass (361afcb)
     - Third pass, first ECO
   * - IR drop VDD / VSS
     - 1.73% / 1.42%
     - passes (limit 1.0%)
   * - DRC V1.S.3
     - 12 markers
     - none
   * - Clock pin slew at TT
     - 77.8 ps on 10 pins
     - passes (limit 60 ps)
   * - Unbuffered ports
     - 5
     - none
   * - Slew at SS
     - 32 pins, worst 467 ps
     - 13 pins, worst 350 ps
   * - Setup at SS / hold at FF
     - +23.6 / +0.8 ps
     - +11.9 / -6.6 ps
   * - Power at the workload
     - 62.3 mW
     - 62.9 mW

Rebuild on a new machine, with a second ECO round
-------------------------------------------------

The machine was replaced before the second and third buffer ECOs of the
pass were recorded, and the build folder went with it. The engine was built
again from a clean build folder with the flow of commit 46367de (the ECO's
slew step on extracted wires added), ``CPUS=0-7 THREADS=8`` (the second
ECO round, the final stage and the views ran at 5 threads, as their logs
show; the Makefile keeps these counts). Its clock tree
stage repeated the pass's balance line for line (sinks 350.9 to 373.9 ps,
119 buffers). The flow changed later in the session only where this engine
does not reach: the top's settings, and a rule in flow/clock_balance.tcl
that undoes a pass which widens the spread by more than the margin, which
the engine's five passes (spread 51.4, 30.8, 23.2, 23.0 ps) never trigger;
the placement stage's removal of floorplan blockages finds none in the
engine.

A clock balance on the engine's first global route was tried and taken out
again (commit 50d3a12). On the global route's parasitics the sinks lay
between 359.7 and 399.9 ps, within the engine's 40 ps budget, and five
passes spread them to 373.2 to 469.8 ps with 1,013 buffers::

    clock balance pass 1: sinks 359.7 to 399.9 ps, median 372.8
    clock balance pass 3: sinks 366.2 to 411.0 ps, median 382.3
    clock balance pass 5: sinks 373.2 to 469.8 ps, median 395.1

Global route: 68 gcells of overflow; setup repaired from -35.2 ps to +20.0 ps on its parasitics
(6 buffers, 232 cells resized), hold from -6.6 ps at 519 endpoints with 423
buffers. Detailed route: 0 violations after 6 passes, 82 minutes,
504,979 um.

First ECO round (flow/eco.tcl): the flavour swaps found nothing to do (setup
+16.3 ps on the extracted route), 262 hold buffers for 263 endpoints within
the 12 ps margin, 367 new and 40 resized cells in all, 869 nets changed,
and 70,862 of the 70,950 unchanged nets kept their wires. One DRT-1231 stop
took the wire off net6992 and routed again. The reroute of the changed nets
left, on the final extraction::

    SS setup wns   -12.5   u_patch.vertical_row[2] to u_interpolator.h_filters[6].u_half.samples[57]
    FF hold  wns    -6.1   source_data[55] to u_source.slots[1].u_sram.u_macro/wd_in[55]

The setup path runs through a 37-load net behind ``wire11014`` (BUFx12f),
whose far load sees 189 ps of wire. The ECO judges the nets it changes on
its own estimate, so a second round (``engine-eco2``, the same script on the
first round's database and its own extraction) repairs on the extracted
wires of the first. It swapped 45 cells to SL (setup +28.0 ps), added 38
hold buffers and one slew buffer, and changed 73 nets.

Sign-off of the second ECO round
--------------------------------

Final timing on the extracted wires: setup +27.3 ps at SS, hold +11.9 ps at
FF. ``signoff run signoff/dru_engine.toml -j 5 --record`` on this database
(build/signoff/dru_engine, 2,976 s, commit 16e2489 with the engine's pending
row for slew taken off, figures in runs/signoff.csv)::

    SIGNOFF PASS dru_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=62.916 period_ns=0.909 setup_slack_ns=0.027309 hold_slack_ns=0.011921 timed_endpoints=55034

Every check passed: lock, design, size, structure, placement, grid, lvs,
crossings, electrical (13 of 13), parasitics, slack (36 of 36), corners,
equiv, rtl, macros, bench, power, exceptions, constrained, clocks (10 of
10), sdc, coverage, routing, ir, gatesim (24 of 24), drc, mutants and
goals. The notes it printed stand as written: paths that touch the SRAMs
are estimates on their typical-only views, one set of RC rules serves the
slow and the fast corner, the LVS traces metal and vias to the cells' pins
(the kit has no LVS deck), and equivalence is compared with scan_en = 0.
