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

Fix: the final stage splits every M9 strap wider than 2.0 um into an odd
number of parts 0.4 um apart over the same span, puts a via array under
each part and a supply pin on each (flow/grid_width.tcl,
flow/settings/dru_top.final.tcl). M9 carries no signal, so no route
changes. On the fourth pass's routed database::

    split_wide_straps: 46 M9 straps over 2.0 um split, 3082 via arrays replaced, 46 pins split

The first version made two 2.0 um parts (17 via columns each, 39 before).
``signoff run ... --only drc,lvs,grid,ir,routing,macros,placement -j 6``
on that GDS (build/signoff/dru_top_m9, commit acab707, stopped in drc)
passed lvs 7 of 7, grid 7 of 7, placement 4 of 4 and macros 11 of 11, but
ir could not run::

    ERROR ir           0 of 2 items passed, 2738 s
            error drop/VDD: power.sources: ['M9', 9.36, 15.6] lies on no wire of VDD

The feed points (scripts/power_sources.tcl) lie on the straps' centre
lines, where the 0.4 um gap of two parts falls. The split now makes an odd
number of parts: three 1.2 um straps with 10 via columns each (commit
c3736fc), which keeps metal on the centre line and the feed pattern as it
was.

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

ECO try 2: no port buffers
--------------------------

The same ECO without the port buffers (``make top-eco -o top-route``,
``CPUS=0-7 THREADS=8``, commit acab707): the same clock pin buffers and
port-register leaves; repair then found 163 slew violations and inserted
94 buffers in 155 nets (23 cells resized), the port nets among them, and
hold repair 20 buffers for 24 endpoints; 8 midway buffers; 125 new and 46
resized cells, 329 nets changed. The route stopped at DRT-1231 on the same
pin as try 1 (``bank_read_data[1107]`` SE, an unchanged net), started
again, and ended its first pass at 7,096 violations (try 1: 8,532, then
3,278 that no later pass reduced). It was stopped there (15:04) to give
the machine to the full sign-off run of the fourth pass with its M9 fix;
not kept.

Conclusion
----------

On this top every repair of the port nets puts cells on wires that run
the length of the engine channels, and the incremental route cannot fit
the new wires beside the old ones: the ECO, whatever it buffers there,
does not converge, and a full reroute detours the channel nets round the
engines (runs/top-third-eco.rst). The port nets' slew is to be fixed
before the route: port buffers placed at a bounded distance from their
port (the channel wire then driven by a cell that repair can size), not
beside the logic. The clock pin slew, port skew and hold misses need cells
away from the channels (a decoder leaf, three src leaves, three
endpoints); a routed ECO of those alone was not tried, since both tries
took the first pass of the route (35 to 40 minutes) twice over the
DRT-1231 restart.

Full sign-off of the fourth pass with the M9 split
--------------------------------------------------

``make top-final -o top-route -o abstract`` (267 s, commit c3736fc), then
``signoff run signoff/dru_top.toml -j 12 --record`` (build/signoff/dru_top,
about 6,200 s on CPUs 0-13)::

    PASS  lock, design, size, structure, equiv, bench (15 of 15), coverage, placement,
          gatesim (24 of 24), rtl, mutants, crossings, grid (7 of 7), parasitics,
          corners, power (3 of 3), lvs (7 of 7), ir (2 of 2), exceptions, constrained,
          sdc (20 of 20), macros (11 of 11), routing (6 of 6), levels, goals (4 of 4)
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 164 pins over; worst place10517/A 0.4218 ns (at most 0.32)
    OPEN  slack        40 of 42 items passed
            fail hold/func/FF: -0.008926 ns (at least 0), u_packet_decoder.readers[155]$_SDFFE_PN0P_/QN to
                 u_packet_decoder.issue_pairs[5]$_DFF_P_/SI; 3 of 16648 endpoints miss, by 0.01127 ns in all
    OPEN  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.046982 ns (at most 0.04545), engine_src_data[4]$_DFF_P_/CLK at 0.4848, mean 0.4378
            fail slew/func/TT: 151.91 ps (at most 60), u_packet_decoder.issue_ctu[0]$_DFF_P_/CLK; 8 of 6417 pins over
    FAIL  drc          3 of 4 items passed, 5496 s
            fail pending/rule/M9.W.5: nothing fails under the pending row dru_top:drc:rule/M9.W.5: remove the row
            note: the deck ran on 363 of the die's 1813 windows; --seed draws others
            note: 739398 markers lie in 18 rules that stock blocks break too, and are not judged
    N/A   frozen, antenna, rebuilt, faults, record (16 figures written to runs/signoff.csv)
    SIGNOFF FAIL dru_top (not signed off): 25 passed; failed: drc; open: slack, clocks, electrical

The split clears M9.W.5 and no other rule beyond the stock ones appears,
so the pending row is removed; with it the run's verdict would have been
SIGNOFF OPEN. IR drop on the worst rail: 9.73 mV (1.39%, third pass
1.29%, limit 2.0%). Power 351.2 mW on the workload, 319.5 mW of it in the
engines and SRAMs. Timing is that of the fourth pass (hold -8.9 ps at FF,
setup +11.9 ps at SS): M9 carries no signal. ``make handoff -o engine -o
top`` made the hand-off set from this database; its four budget runs pass
(least margins as in doc/integration.rst: result group +11.8 ps setup at
SS, win_rsp +9.0 ps hold at FF).
