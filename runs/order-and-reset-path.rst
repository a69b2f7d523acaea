Command order behind a waiting descriptor, the timed reset path, and a new run of both levels
============================================================================================

Two faults of ``dru_top`` that change its layout, mended together and laid
out by one new run of both levels from a clean checkout.

Packets overtook a waiting descriptor
-------------------------------------

Atitlan-DRU interface, section Command stream, has packets take effect in
stream order, with every packet behind a waiting one held in the port and
``cmd_ready`` low once the port is full. In the decoder a descriptor waits
in the issue stage for its CTU, its pairs and an engine entry, and origin
writes waited for that stage to empty. Lambda writes left the port register
at once, and readback requests as soon as the readback register was free,
so both took effect while the descriptor ahead of them still waited.

The testbench (05b8b2f) gained two tests, run after the registers test in
one bench run (the sign-off command takes at most 12): ``held_for_ctu``
sends a descriptor for an unloaded CTU, then lambda writes and readbacks of
its own lambda entry, and holds the source back for 400 cycles;
``held_for_refill`` sends an origin write, a descriptor that reads the
armed pair and a readback of the stale pairs register, and holds that
pair's fill back for 400 cycles. Three checks now stand in every run: no
readback is answered while a descriptor ahead of it waits, at most two
packets are taken from a waiting descriptor on, and a stale pairs response
shows fresh every pair that a descriptor ahead of it reads. On the decoder
as it stood (7c92e72)::

    [1697] BENCH FAIL cmd_ready stayed high with 3 packets taken from the descriptor of block (334, 69) on, which still waits for its CTU
    [1959] BENCH FAIL readback of 0x42 answered (0x00000001) while the descriptor of block (386, 66) ahead of it still waits for the refill of window 0 pair 0

and the registers test failed on the same check for every seed tried (25 of
25). The mend (b0cee55) holds lambda writes and readback requests in the
port register until the issue stage is empty, as origin writes were. With
it, ``signoff run signoff/dru_top.toml --only
lock,design,bench,coverage,mutants`` at 4cbe16c (build/signoff/ci2)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed, 120 s
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

with 12.8 cycles per block on the workload and 12.9 with equal seeds (as
before), the same four survivors as runs/top-mutants.rst, and the registers
run printing ``lone block latency 120 cycles``.

The reset path had no timed path
--------------------------------

The plan bounds the path from ``rst_n`` through the synchronizer's clear to
``fill_ready``, ``cmd_ready``, ``src_ready`` and ``res_valid`` by
``set_max_delay 1818`` in ``func``. OpenSTA times a flop's clear-to-output
arc only with ``sta_preset_clear_arcs_enabled`` set, and no stage or script
set it, so the bound ended at the two clear pins. On the top's synthesized
netlist (engines as black boxes, no wires), one session with the arcs off
and then on::

    rst_n -> fill_ready no path
    ...
    rst_n -> fill_ready delay  170.6 ps, arrival   443.6 ps, required  1363.0 ps, slack   919.4 ps
    rst_n -> cmd_ready  delay  170.6 ps, arrival   443.6 ps, required  1453.0 ps, slack  1009.4 ps

The top's settings now set the variable, so every stage times and repairs
the path (91fa4cb). The top's final stage runs flow/reset_report.tcl in
``func`` and ``shift`` at SS and FF and fails on a missed bound or a
missing path, and flat timing reports and judges the same four paths in each
of its runs. ``make flat-timing-reset-bad`` runs flat timing with the arcs
off and passes only when it fails on ``no timed path from rst_n to
fill_ready``.

The input delay of ``rst_n`` counts from the mean clock arrival at the port
registers, like every port's, while the bound ignores the capture clock's
latency. What the timing leaves the path is therefore 1,090 ps less that
mean arrival.

A new run of both levels
------------------------

Both mends change the top's layout, so both levels are laid out again by
``make -j3 signoff CPUS=0-14 SIGNOFF_FLAGS=--record`` in a clean worktree
whose build folder began empty (the engine's own sources and stage inputs
are those of release 1.1; its synthesis now reads only the engine's files,
7c92e72, and gives the same 63,176 cells). This machine's OpenROAD runs the
flow about four times faster than the machine of the earlier records, and
places and routes the engine otherwise.

First try, every engine stage at 12 threads (7c92e72). Stage times in
seconds: synth 27, floorplan 5, pdn 6, global_place 152, place 71, cts 145,
global_route 331, route 1,284. The tree stage's hold repair put in 2,910
hold buffers on the placement estimate; the global route's found 1,859
endpoints under its 10 ps margin (worst -34.9 ps at FF, the patch rows'
gated clocks later on the route's estimate than on the placement's), put in
about 900 more and ended at -7.3 ps (RSZ-0064). Overflow 71. The detailed
route ended clean after 9 passes (22,626, 3,855, 3,347, 122, 23, 11, 11, 7
and 0 violations), 504,223 um. On its extraction: setup +14.0 ps at SS, hold
-5.4 ps at FF, with 11 endpoints under 0 ps and 525 under 12 ps.

The first ECO round (flow/eco.tcl, 1,192 s) then found 737 hold endpoints
within its 12 ps margin and put in 728 hold buffers and 83 slew buffers
(811 new cells, 27 flops sized up, 1,675 nets changed). Its incremental
route went 6,881, 2,694, 2,627, 2,475 and then 2,462 violations in every
pass to the 64th::

    violation type: Short           1,330
    violation type: Lef58EolKeepOut   756 (M2 438, M3 180, M4 138)
    violation type: Metal Spacing     175
    violation type: Cut Short          35

spread over the whole die, between new and kept wires, so the stage failed
on its route result. A second try of the round outside the flow, with an
8 ps margin on the same routed database (219 hold buffers, 302 new cells,
684 nets changed), stayed at 1,637 violations in the same way. So the
count of new cells is not the cause: on this router the incremental route
does not take up the kept wires that the new cells crowd.

The engine's stages went back to the thread counts of the recorded
databases (a8f9a50). Global placement, placement, the tree stage and the
global route then gave exactly the logs of the 12-thread try, so the thread
count was not the cause either, and that run was stopped in its detailed
route. Both engine rounds now take every wire off and route the level again
on the round's global route (``eco_full_reroute``,
flow/settings/dru_engine.eco.tcl and dru_engine.eco2.tcl, 7b4426a), which
the top had tried on its third pass, where it took the channel nets round
the engines; the engine has no such channels.

The engine's first round with the full reroute (7b4426a, 1,690 s at 8
threads): the same 811 new and 27 resized cells, then 23,733, 4,094, 3,215,
103, 22, 3, 2, 2 and 0 violations in 9 passes, 507,074 um. The detailed
route before it repeated the 12-thread route pass for pass (1,642 s at 8
threads, 504,223 um).

The reset path on a preview of the top
--------------------------------------

While the engine ran, the top was taken to its global route once outside
the flow on provisional engine views (``make top-global-route
ENGINE_ABSTRACT=abstract-early``, views from the engine's tree stage, so
every figure here is an estimate). flow/reset_paths.tcl on that database
with the placement estimate at SS::

    rst_n -> fill_ready delay  450.9 ps, arrival  1313.2 ps, required  1363.0 ps, slack    49.8 ps
    rst_n -> cmd_ready  delay  544.6 ps, arrival  1406.9 ps, required  1453.0 ps, slack    46.1 ps
    rst_n -> src_ready  delay  567.3 ps, arrival  1429.6 ps, required  1498.0 ps, slack    68.4 ps
    rst_n -> res_valid  delay  546.8 ps, arrival  1409.1 ps, required  1408.0 ps, slack    -1.1 ps

The path to ``cmd_ready`` runs through a BUFx10 at the pin, the
synchronizer's clear to QN (143.3 ps), two placement buffers, the NOR that
gates the ready register, a BUFx16f and the port's BUFx2 (103.9 ps). The
input delay counts from the mean clock arrival at the port registers
(589.3 ps on this preview), so the path has about 590 ps and not the plan's
1,090 ps, and the plan's 320 ps estimate was short by some 230 ps. The
flow now repairs the path with the rest; its figure on the routed top goes
into doc/plan.rst once the new run's top is routed.

The engine of the new run
-------------------------

Stage times in seconds (the worktree's build/dru_engine/logs): synth 27,
floorplan 4, pdn 5, global_place 152, place 69, cts 148, global_route 294,
route 1,642, eco 1,690, eco2 2,532 (5 threads), skew 127, final 74, views
78, in all about 2 hours.

- The first round's full reroute moved the hold picture: the second round's
  extraction read -15.6 ps at FF (the regfile's waddr_in[1], -11.3 ps on a
  source SRAM's wd_in[85], -7.6 ps on a patch row), and the second round put
  in 207 hold and 11 slew buffers (214 endpoints within 12 ps) and routed
  again in full: 23,475, 4,167, 3,388, 135, 26, 8, 8, 7 and 0 violations,
  507,242 um.
- Skew stage: the engine's own sinks 311.7 to 400.9 ps at SS (89.2 ps, with
  its clock port's driving cell), 1,680 drivers at L after 38 swaps were
  taken back for hold; release 1.1's engine read 74.8 ps.
- Final stage's report on its extraction: setup +7.8 ps at SS
  (u_interpolator.h_filters[3] into history[6][62]), hold +8.0 ps at FF,
  72,888 standard cells of which 11,635 buffers, SLVT 4.4%, 64%
  utilization. The views' clock tree paths at SS: 271.1 to 322.3 ps
  (release 1.0's engine 247.3 to 306.6 ps), at FF 183.3 to 240.9 ps.

The top of the new run
----------------------

Stage times in seconds: synth 9, floorplan 3, pdn 58, global_place 161,
place 77, cts 175, global_route 377. After the tree: setup +1.1 ps at SS
(u_engine3 res_valid into the result merge's pointer), reset paths +117.8
ps to ``res_valid``. Global route: overflow 0, setup -23.7 ps at SS on the
same five pointer endpoints (TNS -95.9 ps), hold met, the reset paths at
+111.3 ps (``res_valid``) to +216.9 ps (``src_ready``).
- Detailed route: 13,834, 2,232, 1,795, 56, 8, 8 and 0 violations in 7
  passes (1,187 s, 14 threads). On its extraction: setup -7.0 ps at SS
  (the decoder's command[59] into readback_data[1], through the lambda
  table's read multiplexer), hold -0.2 ps at FF on one scan hop, the reset
  paths at +208.6 ps and more.
- First ECO round (130 s): 10 drivers of slow nets to SL, every wire kept;
  setup met (+19.3 ps at SS on u_engine0 res_valid into the result merge).
- Second round (816 s): one clock pin buffer on the decoder's issue clock
  and one hold buffer, the crossbar's scan enable net from no wire; its
  route went 36 and 0 violations, and 37,825 of 37,825 unchanged nets kept
  their wires.
- Third round (770 s): clkbuf_4_1_0_clk_regs fed from
  clkbuf_2_0_0_clk_regs through three BUFx12f (flow/settings/dru_top.eco3.tcl
  as it stands); route 33, 4 and 0 violations, every unchanged net kept its
  wire, 975,560 um; setup +16.3 ps at SS, hold +0.8 ps at FF on its report.
  The top's own sinks read 400.2 to 546.7 ps at SS before and after it, the
  latest being u_packet_decoder.issue_last behind the decoder's issue clock
  gate, not the reparented subtree, which was release 1.1's latest.
- Skew stage (350 s): each engine's own tree 263.1 to 352.6 ps at SS in the
  flat session; sinks of both levels 445.0 ps (u_engine3, early) to 568.0
  ps (u_engine0, late), 123.0 ps of skew (release 1.1: 112.2 ps), 1,299
  drivers at L; setup +21.1 ps at SS, hold +4.1 ps at SS.
- Final stage (158 s): setup +21.0 ps at SS (the decoder's command[63] into
  issue_descriptor[43]), hold +1.5 ps at FF (a crossbar scan hop into the
  lambda table), 36,103 standard cells of which 15,576 buffers, SLVT 4.9%.

The reset path on the routed top, from the top's final stage
(flow/reset_report.tcl, one session a mode and corner)::

    reset paths, mode func, corner SS
      rst_n -> fill_ready delay  392.4 ps, arrival  1213.1 ps, required  1363.0 ps, slack   149.9 ps
      rst_n -> cmd_ready  delay  448.3 ps, arrival  1269.0 ps, required  1453.0 ps, slack   184.0 ps
      rst_n -> src_ready  delay  462.5 ps, arrival  1283.2 ps, required  1498.0 ps, slack   214.8 ps
      rst_n -> res_valid  delay  423.1 ps, arrival  1243.7 ps, required  1408.0 ps, slack   164.3 ps
    PASS reset paths func SS
    reset paths, mode func, corner FF
      rst_n -> fill_ready delay  230.2 ps, arrival   856.5 ps, required  1363.0 ps, slack   506.5 ps
      ...
    PASS reset paths func FF

and in ``shift`` at SS and FF the same delays against 20,000 ps. The mean
clock arrival at the port registers, which the input delay counts from, is
547.7 ps at SS. doc/plan.rst (Clocks, modes and resets) carries these
figures in place of the 320 ps estimate.

Sign-off and the project's checks
---------------------------------

The engine's sign-off ran beside the top's flow and the top's beside the
hand-off and the project's checks, as ``make -j3 signoff`` runs them::

    SIGNOFF PASS dru_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS fourstate: 16 reset cycles, readies low in reset, known for 200 cycles after
    PASS 4 chains
    PASS 16 chains
    PASS flat timing func SS
    PASS flat timing func FF
    PASS flat timing shift SS
    PASS flat timing shift FF
    FAIL clock report SS: skew 127.1 ps, 60581 sinks outside the band
    FAIL clock report FF: skew 133.9 ps
    PASS window read: 48 reads within 6 stages, every stage slack at least 0
    PASS level report: SLVT at most 35% of cells at every level, floorplan checks clean
    signoff failed: scripts

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - New run
   * - Engine setup, hold at FF (sign-off)
     - +9.7, +8.0 ps
     - +7.8, +8.0 ps
   * - Engine power, IR drop
     - 61.60 mW, 0.65%
     - 61.09 mW, 0.62%
   * - Top setup, hold at FF (sign-off)
     - +13.9, +6.4 ps
     - +20.5, +1.5 ps
   * - Top port skew, clock pin slew at TT
     - 20.6, 52.7 ps
     - 24.1, 34.9 ps
   * - Top power, IR drop
     - 343.2 mW, 1.32%
     - 342.1 mW, 1.31%
   * - Flat timing, func SS setup and FF hold
     - +8.9, +6.4 ps
     - +11.3, +1.5 ps
   * - Window read, worst stage slack
     - 111.2 ps
     - 127.8 ps
   * - Skew across both levels, SS and FF
     - 112.2, 113.3 ps
     - 127.1, 133.9 ps
   * - Least budget margins
     - src setup +8.9 ps, win_rsp hold +21.5 ps
     - res setup +63.7 ps, blk hold +11.5 ps

The reports are in runs/reports/clock_report_order_reset.txt and
window_read_order_reset.txt. Flat timing now lists the four reset paths in
each run (func SS: 392.4 to 462.5 ps, slack +149.4 ps or more). The top's
sign-off still counts 8 excepted endpoints, its own reading of the two
exceptions on ``rst_n`` in two modes.

Not done, or open:

- The skew across both levels (S7) is wider than on release 1.1: the
  engine's own tree reads 89.2 ps alone against 74.8 ps, after about 4,750
  hold buffers at its tree stage, global route and ECO rounds (the recorded
  engine: 423 at its global route and 262 in its first ECO round).
- The top's third round was run as it stands; its reparented subtree was not
  the top's latest on this tree, and no run without it was made.
- The engine's rounds judge hold on wires that their own full reroute then
  replaces: the first round left -15.6 ps at FF for the second to repair,
  and the second round's own result (+5.2 ps at FF, +8.0 ps after the skew
  stage took back 38 swaps) has no round after it.

Release runs, after the commit of these figures, in the same worktree:
``signoff run signoff/dru_engine.toml -j 4 --release`` (last check at
1,204 s): SIGNOFF PASS dru_engine, 29 passed, record 16 of 16. The top's
``signoff run signoff/dru_top.toml -j 10 --release`` beside it had not
finished when this record was written.
