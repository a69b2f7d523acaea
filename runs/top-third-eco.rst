Top third pass: the routed ECO again, with its causes
=====================================================

The top's third pass (runs/top-third-pass.rst) routed clean and met setup,
but its first routed ECO did not converge and was stopped, so sign-off read
the routed database as it was: hold -29.3 ps at SS and -33.7 ps at FF
(258 endpoints), 288 slew misses at SS, 90.7 ps of port skew on the result
registers and 78.9 ps of clock pin slew at TT. This record covers the
second try of that ECO on the same routed database (``make top-eco -o
top-route``, ``CPUS=0-11 THREADS=12``).

What the routed database showed
-------------------------------

Read in sessions of one corner each on ``build/dru_top/route.odb`` with its
extraction (scratch scripts, not kept):

- Hold at FF: 258 endpoints. 81 are SRAM write-data pins fed from
  ``u_window_loader.write_data``, 57 + 17 + 2 are ``block_data`` registers fed
  from ``u_packet_decoder.issue_descriptor``, 14 SRAM address pins, 14
  crossbar stage registers, the rest scan hops (SI pins). The worst,
  -33.7 ps, launches from ``u_packet_decoder.issue_descriptor[49]``, whose
  gated branch reached its register at 281.0 ps, and captures at
  ``bank_read_data[1073]``, whose leaf reached its register at 357.1 ps: the
  tree's own spread at FF (297.4 to 361.5 ps over the top's ungated
  registers) with 5% early and late derates on each side.
- Clock arrival at SS: top registers 431.7 to 516.0 ps (4,281 on the free
  tree), the 95 delayed registers of the useful skew 541.6 to 564.0 ps,
  engine clock pins 198.5 to 218.4 ps.
- Port skew: the delayed registers include the merge's ``ready_q``,
  ``pointer``, ``locked`` and ``out_valid``, which ``res_ready`` reaches
  from its port, and the 64 ``res_data`` registers. They are port registers,
  so no more than about 40 ps of delay on them can pass the 45.5 ps limit.
- Setup with the chains cut to one buffer (in memory, on the extraction):
  -36.3 ps, every one of the 30 worst paths from ``u_engine2`` res_valid.
  That pin sits at (139.9, 47.5) um, its first load, ``place13261``, at
  (203.4, 139.2): 155 um of unbuffered wire, 23.3 fF, 118.6 ps of slew at
  the pin, and 110.6 ps in ``place13261`` itself. The other engines' first
  loads lie 46 to 71 um from their pins.
- Clock pin slew: 20 register clock pins over 55 ps at SS on three leaf
  nets, 80.7 ps at worst on ``clknet_4_11__leaf_u_packet_decoder.issue_clock``,
  whose BUFx16f driver has 17.0 ps at its own output: the leaf wire's slew.
- Slew at SS: 134 nets, most of them SDFHx1 QN outputs with six loads, the
  next scan flop's SI among them far away, and 16 loads of one BUFx5 net.

The ECO's changes (flow/eco.tcl, flow/settings/dru_top.route.tcl)
-----------------------------------------------------------------

1. The useful-skew chains go back to one buffer each (21 chains, 63 buffers
   removed).
2. Each hardened-block output whose nearest load lies over 30 um away and
   whose setup slack is within 30 ps gets a BUFx12f just outside the block:
   the four engines' res_valid. A first try without the slack bound
   buffered 1,099 outputs, read 4,131 hold endpoints and was stopped
   before its route.
3. Register clock pins over 55 ps of slew get a BUFx8 clock buffer at their
   centre (three leaf nets, 20 pins).
4. The nets those edits rewired (98) leave the extraction; every net takes
   the placement estimate and the extraction is read again without them.
   On the unedited database, estimate then extraction gave back exactly the
   extraction's slacks (hold -29.31 ps, setup +24.55 ps at SS).
5. Repair as before, with the hold buffers HB1xp67 to HB4xp67 freed for
   hold repair alone and 20 ps of hold margin (12 before).

Second try: incremental route
-----------------------------

``make top-eco -o top-route CPUS=0-11 THREADS=12`` (commit 76a4ed4 holds
the script as run, less the full-reroute option)::

    eco: 21 clock_late chains cut back to 1 buffers, 63 buffers removed
    eco: 4 block outputs with a load farther than 30 um and setup slack within 30 ps, a buffer at each
    eco: 7 clock pins of clknet_4_11__leaf_u_packet_decoder.issue_clock over 55 ps, on a buffer of their own
    eco: 12 clock pins of clknet_4_10__leaf_u_packet_decoder.issue_clock over 55 ps, on a buffer of their own
    eco: 1 clock pins of clknet_2_1__leaf_u_window_loader.request_clock over 55 ps, on a buffer of their own
    eco: 98 nets edited, 91 of them left out of the extraction and estimated
    [INFO RSZ-0034] Found 426 slew violations.
    [INFO RSZ-0038] Inserted 286 buffers in 319 nets.
    [INFO RSZ-0094] Found 69 endpoints with setup violations.
    [INFO RSZ-0046] Found 4061 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 91 hold buffers.
    eco: 3599 new and 183 resized cells legalized
    eco: 7549 nets changed, wires taken off 3887

After the edits and before repair (build/dru_top/eco_edited_report.txt),
setup was met at SS (worst +28.9 ps, ``u_packet_decoder.command[63]`` to
``readback_data[5]``; the res_valid paths now +32.6 ps from ``u_engine0``,
against -36.3 ps with the chains cut and no output buffers) and hold stood
at -37.6 ps at SS and -43.7 ps at FF: the three clock pin buffers delay the
decoder registers on their leaves by about 10 ps, so hold from
``u_window_loader.load_pair[0]`` into ``u_packet_decoder.rows[111]`` fell
from -27.2 to -37.6 ps. Setup repair left the worst endpoint at +9.6 ps
against its 10 ps margin (RSZ-0062), and hold repair ended at +20.0 ps, its
margin; its 3,599 new cells less the 286 slew, 2 setup and 7 edit cells
are its delay cells (RSZ-0032 counts 91 insertions).

The incremental detailed route did not converge::

    0th iteration   20,541 violations  (stopped at 50% by DRT-1231 on
                                        u_packet_decoder.lambda_entry[37].value[3] SE,
                                        net15292 unrouted, restarted)
    1st iteration    6,514
    2nd iteration    6,362 at 60%, then DRT-1231 on u_window_loader.main_beat[66] D

The full detailed route of the third pass had gone 13,251, 2,014, 1,546,
67, 0. With 93 minutes spent and a third start ahead, the run was stopped.
Both pins that lost their access points belong to flops of the original
netlist, not to the ECO's new cells; which new cells stand beside them was
not read.

Third try: full reroute on the ECO's guides
-------------------------------------------

Same script with ``eco_full_reroute 1`` (every signal and clock wire off
after the incremental global route, 29,388 nets on top of the 3,887 the
ECO had changed), ``make top-eco -o top-route CPUS=0-13 THREADS=14``,
5,315 s in all. The steps before the route repeated the second try line
for line. Detailed route, from 06:33 to about 07:43 UTC::

    0th iteration   14,977 violations
    1st iteration    2,095
    ...              4, then 0
    eco: 11069 of 29451 unchanged nets kept their wires, 22305 of 33401 routed nets lost them

``make top-final -o top-eco -o abstract`` then extracted it (final stage,
247 s)::

    SS setup wns -1384.3 tns  -59993.2
    SS hold  wns   -17.0 tns     -35.3
    FF setup wns  -818.6 tns  -31972.7
    FF hold  wns   -50.2 tns    -139.5

Hold came down from 2.26 ns of total negative slack at FF to 0.14 ns, but
the west and east port nets now miss setup by up to 1.38 ns. Wire lengths
read from both databases (odb, every net with a wire):

- total 972,617 um on the routed third pass, 1,067,768 um after the ECO;
- 108 nets that the ECO did not change grew to more than twice their
  length, nearly all of them ``src_data`` and ``cmd_data`` port nets, for
  example ``src_data[41]`` from 149.6 to 471.0 um;
- ``cmd_data[35]``: its port at (0, 175.4) um, the hold cell ``hold20391``
  (HB4xp67) 34 um inside, the slew repeater ``wire19574`` at x = 68 um and
  the input buffer at x = 146 um, with 386.9, 442.3 and 441.7 um of wire on
  the three nets; at SS the port drives 92.9 fF and the hold cell 77.7 fF
  at 1.53 ns of slew.

Those nets cross from the die's west and east edges to the spine through
the 6.5 um channels between the engines. The ECO put its slew repeaters and
the hold cells of the port inputs into those channels, and the router,
routing everything again, took the channels' nets round the engines. The
ECO's database was therefore not kept: the top's final database is the
routed third pass again (``make top-final TOP_ROUTED=route``, and the
Makefile's default ``TOP_ROUTED`` is now ``route``).

Conclusions for the next pass
-----------------------------

- The hold that is left is the tree's spread (84 ps over the top's ungated
  registers at SS) and the port inputs' early arrival. Repairing it in a
  routed ECO means thousands of delay cells; the full reroute showed that
  the engines' channels cannot take the port inputs' share of them.
- The port inputs on the west and east edges reach the spine over about
  150 um of channel, driven by the driving cell that the constraints give
  the port, and are both the slew misses at the input buffers (427 ps at
  ``input14762/A``) and hold misses. The placement stage puts the input
  buffers beside their loads (``port_buffers_at_loads``), which left the
  channel wire to the port; a buffer at the port edge drives it instead,
  at the cost that the second pass saw at the channel mouths.
- Port skew and res_valid: cutting the useful skew to one buffer and
  buffering res_valid at the engine pin met setup on the edited database
  (+32.6 ps) and is the change to carry into the clock tree and placement
  stages.
- Clock pin slew: three leaf nets, fixed by a buffer at their far pins.
