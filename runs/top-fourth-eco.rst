Fourth pass of the top: DRC, and routed ECO tries on its database
=================================================================

The fourth pass (runs/top-fourth-pass.rst) routed clean with setup met and
left four kinds of sign-off miss: hold at FF (3 endpoints, -8.9 ps), slew
(164 pins at SS), port skew (47.0 ps at SS on eleven src port registers)
and clock pin slew (151.9 ps at TT on one decoder leaf wire). Its DRC had
not been read. This record covers the DRC run on its GDS and the routed
ECO tries on its routed database (``build/dru_top/route.odb``).

DRC of the fourth pass
----------------------

``signoff run signoff/dru_top.toml --only drc -j 6 --out
build/signoff/dru_top_drc4`` (6,637 s, on the fourth pass's
build/dru_top/final.gds, flow bd0f49f)::

    FAIL  drc          3 of 5 items passed, 6637 s
            fail rule/M9.W.5: 46 of 'Max. width of M9 : 2000nm' at (182.16, 183.06) in dru_top,
                 (160.56, 183.06) in dru_top, (306.36, 183.06) in dru_top and 43 more; stock blocks have none
            fail pending/rule/V1.S.3: nothing fails under the pending row dru_top:drc:rule/V1.S.3: remove the row
            note: the deck ran on 363 of the die's 1813 windows; --seed draws others
            note: 739306 markers lie in 17 rules that stock blocks break too, and are not judged

- V1.S.3 (54 markers on the first pass) is gone: the derived technology
  LEF with the kit's V1 corner spacing, which cleared the engine's, clears
  the top's too. The pending row is removed.
- M9.W.5 marks every M9 strap of the grid (46 straps, 4.4 um wide at a
  21.6 um pitch, flow/dru_top.grid.tcl), against the deck's 2.0 um maximum
  width. Neither pdngen nor the router reads that rule. The first pass's
  grid had narrower M9; the straps were widened for the top's IR drop.

Fix: the final stage splits every M9 strap wider than 2.0 um into two
2.0 um straps 0.4 um apart over the same span, puts a via array of 17
columns under each (the 4.4 um strap had 39) and a supply pin on each
(flow/grid_width.tcl, flow/settings/dru_top.final.tcl). M9 carries no
signal, so no route changes. On the fourth pass's routed database::

    split_wide_straps: 46 M9 straps over 2.0 um split, 3082 via arrays replaced, 46 pins split

ECO try 1: buffers at the ports
-------------------------------

The 164 slew misses, read on the routed database in one SS session (net,
driver, fanout, pin spread):

- 25 input port nets (src_data, cmd_data) from the west edge at y 176 to
  196 um, 150 to 182 um of channel wire driven by the port's own drive up
  to its buffer beside the logic (``port_buffers_at_loads``), 328 to
  406 ps at that buffer;
- 23 SDFHx1 QN nets with five loads (bank_read_data, decoder readers and
  rows), 320 to 414 ps;
- ten BUFx2 repeaters driving 209 um along the channels, two output port
  nets (res_data[59], res_data[63], 190 um), two INVx4 block_data nets
  (178 um) and four NAND2x1 nets in the crossbar queue.

The ECO (``make top-eco -o top-route``, ``CPUS=0-9 THREADS=10``, commit
1e922fc) added, ahead of its repair:

- a BUFx6f at each input port whose loads read over 256 ps on the
  extracted wires: 50 ports;
- a clock buffer for the register clock pins over 55 ps: 7 and 1 pins of
  two issue-clock leaves, 1 of a request-clock leaf;
- a BUFx16f leaf buffer, and no dummy load, for each leaf that clocks a
  port register over 38 ps after the port registers' mean at SS
  (flow/port_clocks.tcl): 547 port registers, mean 470.1 ps, latest
  48.7 ps after it; three leaves of the src registers;

then repair with 10% of slew margin (124 slew violations: 23 cells
resized, 36 buffers), setup with 10 ps (2 endpoints on the estimate) and
hold with 12 ps (24 endpoints, 20 hold buffers), and 8 buffers halfway to
the driver for the loads still over the limit. In all 117 new and 46
resized cells, 332 nets changed. Its timing with the changed nets
estimated and all other nets extracted::

    SS setup wns     0.0 tns       0.0     (worst +5.9 ps)
    SS hold  wns     0.0 tns       0.0
    FF setup wns     0.0 tns       0.0
    FF hold  wns     0.0 tns       0.0

Detailed route: the first attempt stopped in its first pass at DRT-1231
(``bank_read_data[1107]`` SE, net15344, a net the ECO had not changed);
its wire was taken off and the route started again. Violations after each
pass: 8,532, 3,414, 3,362, 3,279, then 3,278 through the 64th pass (stage
5,424 s). 37,111 of the 37,169 unchanged nets kept their wires. Of the
3,278 violations (1,704 shorts, 903 end-of-line keep-outs, 254 metal
spacing, 193 cut spacing, 178 end-of-line spacing, 46 cut shorts), 1,626
lie in the west middle channel (y 170 to 205 um, x below 160 um), 1,576 of
them on the new port nets: each port net's new part runs 150 to 180 um
along the channel beside the port nets already routed there, which leaves
no room. Not kept. The port nets' slew needs their buffers placed nearer
the ports before the route (the next placement), not after it.
