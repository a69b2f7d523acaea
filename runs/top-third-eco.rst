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
