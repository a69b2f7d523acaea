RVT step in the clock skew ECO, and the release of the command-order mend
=========================================================================

The run of both levels that laid out the decoder's command-order mend and
the timed reset path (runs/order-and-reset-path.rst, commit 7b4426a) read
127.1 ps at SS and 133.9 ps at FF in the clock report, where release 1.1
had read 112.2 and 113.3 ps. Its top had no ``--release`` sign-off. This
record covers the change that narrows the engine's tree on that run's
routed database, the top laid out again on the new engine views, and the
sign-off of both.

Every figure below names its run. The engine's stages up to its second ECO
round are those of the run of 7b4426a: their inputs are the same in
content at the commits of this record, so ``make`` found their stamps up
to date in a worktree whose build folder began as a copy of that run's
engine folder and the top's synthesis.

Why the engine's tree was wider
-------------------------------

One session a database (runs/reports/clock_sink_arrivals.tcl, late
arrivals at SS, the engine alone with its clock port's driving cell) on the
tree stage with its placement estimate and on the second ECO round with
its extraction, compared by runs/reports/clock_sink_compare.py::

    late arrival, first file:  349.1 to 376.2 ps
    late arrival, second file: 325.1 to 400.4 ps
    by clock tree: sinks, first file min/max, second file min/max, change min/mean/max (ps)
      clk_regs                                  7498   349.1  375.2   336.8  363.1   -20.1  -13.9   -6.6
      u_patch.windows[*].rows[*].row_clock      3584   357.6  367.1   362.3  400.4    +2.3  +10.3  +35.4
      u_interpolator.history_clock               896   363.8  374.3   336.2  347.4   -30.2  -27.3  -24.9
      u_satd...one_context.pair_clock            672   355.2  376.2   325.1  347.6   -30.9  -28.3  -21.9
      u_source.entries[*].entry_clock            384   360.0  368.9   333.7  348.7   -26.8  -21.9  -19.0

The free tree and the small gated branches came 14 to 28 ps earlier on the
routed wires than on the estimate, and the patch rows 10 ps later on
average and up to 35 ps. Inside the latest row (window 1, row 12), the two
eastern branches of the gate's root buffer read 336.5 and 341.6 ps at
their inputs against 322.7 and 315.8 ps for the western two, where the
tree stage had all four at 314 ps: the root net has 131.6 um of wire
(M5 82.3, M4 35.9, M3 12.0 um, 54 vias) for four loads within about
40 um, routed round the engine's M5 straps. The rows with the longest
root nets are the latest.

The skew stage of that run then swapped 1,680 SL drivers to L and stopped
at 311.7 ps early (the SATD lanes' pair registers, 8 of their 9 drivers at
L) to 400.9 ps late: 89.2 ps, against 74.8 ps on release 1.1's engine.

The change
----------

An SL clock driver, its L twin and its RVT twin share footprint and pins,
so a step to RVT keeps every wire and the extraction stays valid, as the
SL to L step does. Probed on the earliest sink's chain, each L to R swap
added 6.9 to 12.3 ps to its late arrival (360.7 to 428.0 ps over eight
drivers). flow/clock_skew.tcl now moves each driver along the level's
``clock_skew_flavours`` (``SL L R`` at both levels), one step a pass, with
8 ps as the room an RVT step needs (``clock_skew_steps``). Two rules of the
plan phase changed with it:

- A sink over the ceiling takes back the deepest of the current pass's
  swaps on its chain first, and only then its deepest swap. In the first
  trial the older rule answered RVT steps high in the clk_regs tree by
  taking back 703 leaf swaps, which then stayed held at SL: 73.9 ps.
- When no driver has room, the held drivers are freed once and the passes
  go on. Without it the second trial stopped at 71.5 ps with 326 drivers
  held; with it, 66.5 ps.

Every stage from the skew stage on reads the RVT Liberty (flow/flavours.tcl),
the GDS and LEF lists of the final stage carry the RVT cells, and the flat
scripts read RVT. RVT is a flavour the plan allows (doc/plan.rst, Power and
clock).

The engine's skew stage (build/dru_engine/logs/skew.log, commit 681944b)::

    clock_skew plan: sinks 281.7 early (u_satd...maxima[5].left[11]) to 400.4 late at SS, skew 118.7 ps
    clock_skew plan pass 1: 1242 swaps, 28 back for ceiling or slew, 0 back for setup; sinks 311.7 to 400.9, skew 89.2 ps
    clock_skew plan pass 2: 443 swaps, 284 back for ceiling or slew, 0 back for setup; sinks 323.1 to 400.9, skew 77.8 ps
    clock_skew plan pass 3: 66 swaps, 0 back for ceiling or slew, 0 back for setup; sinks 329.4 to 400.9, skew 71.5 ps
    clock_skew plan pass 6: no driver with room for a step, 326 held drivers free again
    clock_skew plan pass 7: 265 swaps, 19 back for ceiling or slew, 0 back for setup; sinks 334.4 to 400.9, skew 66.5 ps
    clock_skew hold: 3 swaps back for hold, 0 for setup; hold worst 8.0 ps at FF and 13.7 at SS, setup worst 11.4 at SS, drivers 442 SL, 1393 L, 198 R
    clock_skew report: sinks 334.4 early (u_patch.stored[23][50]) to 400.9 late (u_sequencer.slot_vx[6][5]) at SS, skew 66.5 ps

.. list-table:: The engine alone, earliest early to latest late sink at SS
   :header-rows: 1

   * - Engine
     - Sinks
     - Skew
   * - Release 1.1
     - 312.9 to 387.7 ps
     - 74.8 ps
   * - Run of 7b4426a
     - 311.7 to 400.9 ps
     - 89.2 ps
   * - This run
     - 334.4 to 400.9 ps
     - 66.5 ps

The engine's views read 289.5 to 322.3 ps as their clock tree paths at SS
(271.1 to 322.3 ps before). ``signoff run signoff/dru_engine.toml -j 5
--record`` from ``make -j3 signoff`` (build/signoff/dru_engine, 907 s):
SIGNOFF PASS dru_engine, 28 passed; setup +11.4 ps at SS, hold +8.0 ps at
FF and +13.7 ps at SS, 61.19 mW, IR 0.62%, DRC and LVS clean, clock
skew inside the engine 44.2 ps in sign-off's own reading.

The top on the new engine views
-------------------------------

The engine's views changed, so every top stage from the floorplan ran
again (synthesis was up to date). The top's third ECO round moved the
subtree below clkbuf_4_1_0_clk_regs to a nearer driver, written for
release 1.1's tree, where that subtree was the latest. On the run of
7b4426a the top's own sinks read 400.2 to 546.7 ps at SS before and after
that round, the latest behind the decoder's issue clock gate, so the round
did not move either end. The build now leaves it out, and the skew stage
takes the second round's database; the round's settings stay in the tree
and ``make top-eco3`` still runs it. The top's skew stage also steps its
drivers to RVT.

Stage times in seconds (build/dru_top/logs, 681944b): floorplan 3, pdn
58, global_place 138, place 72, cts 168, global_route 376, route 1,192,
eco 127, eco2 956, skew 363, final 168.

- Tree stage: setup -5.3 ps at SS (``u_engine3`` res_valid into the
  result merge's pointer), hold met; engine clock pins 199.6 to 200.1 ps.
- Global route: overflow 0, setup +19.1 ps at SS on the same paths, reset
  paths +43.7 ps (``res_valid``) and more.
- Detailed route: 13,610, 2,147, 1,859, 54, 1, 1 and 0 violations in 7
  passes. On its extraction setup +30.6 ps at SS and hold -4.6 ps at FF
  (the window loader's write_data[96] into bank 6's SRAM).
- First ECO round: 170 drivers of nets over 300 ps of slew at SS from L to
  SL, every wire kept. Second round: 2 hold buffers and the crossbar's scan
  enable net routed from no wire; its route went 3, 4 and 0 violations, and
  37,487 of 37,487 unchanged nets kept their wires. Hold +2.4 ps at FF.
- Skew stage, on that round's database with the engines' own trees from
  flat timing::

      clock_skew_blocks: u_engine0 ... own tree 282.3 to 344.3 ps
      clock_skew_blocks: u_engine3 ... own tree 284.3 to 346.4 ps
      clock_skew plan: sinks 424.5 early (u_packet_decoder.issue_descriptor[30]) to 556.6 late (bank_read_data[1353]) at SS, skew 132.1 ps
      clock_skew plan pass 1: 879 swaps, 68 back for ceiling or slew, 0 back for setup; sinks 449.6 to 556.8, skew 107.2 ps
      clock_skew plan pass 2: 395 swaps, 95 back for ceiling or slew, 0 back for setup; sinks 450.5 to 557.0, skew 106.5 ps
      clock_skew plan pass 5: no driver with room for a step, 185 held drivers free again
      clock_skew hold: 0 swaps back for hold, 0 for setup; hold worst 2.1 ps at FF and 17.5 at SS, setup worst 18.4 at SS, drivers 346 SL, 631 L, 305 R
      clock_skew report: sinks 450.5 early (u_crossbar.response_data[638]) to 557.0 late (bank_read_data[1048]) at SS, skew 106.5 ps

  The earliest top registers share their drivers with the latest. The
  earliest, u_crossbar.response_data[638] (450.5 ps early, 516.2 ps late),
  hangs on clkbuf_6_4_0_clk_regs, which also feeds clkbuf_leaf_577_clk_regs
  and with it bank_read_data[1353] (555.6 ps late). Five of the next
  (``u_packet_decoder.readers[152]`` and ``[153]``, ``retire_temporal_word``)
  hang on clkbuf_leaf_257_clk_regs, which also drives clock_late15547, the
  result merge's useful-skew buffer, whose registers read 554.0 ps late.
  With the ceiling at 557.1 ps neither driver has room for a step.
- Final stage: setup +18.4 ps at SS (the decoder's command[63] into
  readback_data[7]), hold +2.1 ps at FF (scan_in[1] into the crossbar),
  35,738 standard cells of which 15,215 buffers, 5.0% SLVT and 0.9% RVT.
  Reset paths at SS: 421.9 ps to ``fill_ready`` (slack +112.0 ps), 503.7,
  528.8 and 491.0 ps to ``cmd_ready``, ``src_ready`` and ``res_valid``
  (slack +87.9 ps or more).

Sign-off and the project's checks
---------------------------------

``make -j3 signoff CPUS=0-14 SIGNOFF_FLAGS=--record`` (681944b; the
engine's skew stage ran again at 6d30909 after a comment of its settings
changed, and wrote the same database, skew.odb and final.odb with the same
SHA-256, so its final stage and views stayed up to date)::

    SIGNOFF PASS dru_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS fourstate: 16 reset cycles, readies low in reset, known for 200 cycles after
    PASS 4 chains
    PASS 16 chains
    PASS flat timing func SS
    PASS flat timing func FF
    PASS flat timing shift SS
    PASS flat timing shift FF
    FAIL clock report SS: skew 106.5 ps, 60581 sinks outside the band
    FAIL clock report FF: skew 102.6 ps
    PASS window read: 48 reads within 6 stages, every stage slack at least 0
    PASS level report: SLVT at most 35% of cells at every level, floorplan checks clean
    signoff failed: scripts

and, after it, ``signoff run signoff/dru_engine.toml -j 4 --release``
(SIGNOFF PASS dru_engine, 29 passed, record 16 of 16, last check at
1,288 s) and ``signoff run signoff/dru_top.toml -j 14 --release`` (SIGNOFF
PASS dru_top, 30 passed, record 18 of 18, last check at 2,071 s), each
with its own ``--out``.

The clock report (runs/reports/clock_report_release_1_2.txt)::

    group            sinks  early ps   late ps
    top SRAM            12     479.6     556.6
    top flop          6417     450.5     557.1
    u_engine0 flop   13535     461.6     550.2
    u_engine1 flop   13535     465.7     553.9
    u_engine2 flop   13535     458.3     545.8
    u_engine3 flop   13535     452.7     540.8
    all 60581 sinks: insertion 450.5 to 557.1 ps, skew 106.5 ps (limits 600 and 100)
    ...
    all 60581 sinks: insertion 302.8 to 405.4 ps, skew 102.6 ps (limits 600 and 100)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run of 7b4426a
     - Release 1.2
   * - Skew across both levels, SS and FF
     - 112.2, 113.3 ps
     - 127.1, 133.9 ps
     - 106.5, 102.6 ps
   * - Insertion at SS
     - 423.2 to 535.4 ps
     - 440.6 to 567.7 ps
     - 450.5 to 557.1 ps
   * - Insertion at FF
     - 283.5 to 396.8 ps
     - 289.2 to 423.2 ps
     - 302.8 to 405.4 ps
   * - u_engine0 registers at SS
     - 433.2 to 529.7 ps
     - 454.9 to 563.5 ps
     - 461.6 to 550.2 ps
   * - Engine alone (skew stage)
     - 74.8 ps
     - 89.2 ps
     - 66.5 ps
   * - Engine setup, hold at FF (sign-off)
     - +9.7, +8.0 ps
     - +7.8, +8.0 ps
     - +11.4, +8.0 ps
   * - Top setup, hold at FF (sign-off)
     - +13.9, +6.4 ps
     - +20.5, +1.5 ps
     - +18.4, +4.9 ps
   * - Top port skew, clock pin slew at TT
     - 20.6, 52.7 ps
     - 24.1, 34.9 ps
     - 26.6, 39.7 ps
   * - Engine, top power
     - 61.60, 343.2 mW
     - 61.09, 342.1 mW
     - 61.19, 341.7 mW
   * - Top IR drop
     - 1.32%
     - 1.31%
     - 1.32%
   * - Flat timing, func SS setup and FF hold
     - +8.9, +6.4 ps
     - +11.3, +1.5 ps
     - +11.4, +4.9 ps
   * - Window read, worst stage slack
     - 111.2 ps
     - 127.8 ps
     - 148.1 ps
   * - Least budget margins
     - src setup +8.9 ps, win_rsp hold +21.5 ps
     - res setup +63.7 ps, blk hold +11.5 ps
     - res setup +45.4 ps, win_rsp hold +42.4 ps

Not done, or open:

- S7 stays missed, by 6.5 ps at SS and 2.6 ps at FF. At SS the latest
  sinks are the top's bank read registers and the result merge's
  useful-skew registers (554 to 557 ps late), and the earliest are 14 top
  registers on 7 drivers (450.5 to 457.7 ps early; the two traced also
  feed those latest registers), with ``u_engine3``'s registers 2 ps behind them; at FF the
  engines set it, ``u_engine3`` early against ``u_engine1`` late. Each
  engine alone reads about 88 ps in flat timing at SS. Closing it needs
  those 14 registers on drivers of their own and delay ahead of
  ``u_engine3``'s pin, a routed ECO round of the top with new clock nets,
  not tried here.
- The skew stage's three engine trials ran in one build folder, each
  over the last; the run table lists the first two, and the third is the
  database of the release.
- The engine's second ECO round has no round after its full reroute
  (+8.0 ps of hold at FF after the skew stage).
