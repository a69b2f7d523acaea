Atitlan-DRU integration notes
=============================

``dru_top`` is one hard block with a single clock, one reset and sixteen
scan chains. It contains four placements of the hardened refinement engine
(``dru_engine``, instances ``u_engine0`` to ``u_engine3``) in its corners and
twelve window SRAM banks down its central spine. The chip instantiates
``dru_top`` once, with no parameters, and places it from its GDS and DEF.
The top's netlist names ``dru_engine`` as a cell, so a gate-level
simulation reads both levels' netlists together with the SRAM models in
``rtl/macros``. Everything here is at SS, 0.63 V and 100 C with 5% OCV
unless it says otherwise.

The hand-off views are those of release 1.2, the final databases of both
levels as ``make signoff`` builds them on the flow of commit 6d30909
(runs/skew-rvt.rst). Both levels pass the sign-off command there, but the
skew across both levels is still over its limit, so the design is not
signed off as the specification defines it. The last section lists what is
open.

Ports and pins
--------------

Every input is timed as driven by ``BUFx2_ASAP7_75t_L`` and every output
into 10 fF. A budget is the delay outside the block, counted from the mean
clock arrival at the block's port registers, and applies to the ready
signal of the same interface in the other direction too. The behaviour at
the ports is specified in Atitlan-DRU interface, section Top-level ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Width
     - Dir
     - Edge
     - Layer
     - Budget in ``func``
   * - ``fill_valid``, ``fill_addr``, ``fill_data``
     - 1, 11, 256
     - in
     - north
     - M5
     - 455 ps
   * - ``fill_ready``
     - 1
     - out
     - north
     - M5
     - 455 ps
   * - ``cmd_valid``, ``cmd_data``
     - 1, 64
     - in
     - west
     - M6
     - 365 ps
   * - ``cmd_ready``
     - 1
     - out
     - west
     - M6
     - 365 ps
   * - ``src_valid``, ``src_data``
     - 1, 128
     - in
     - west
     - M6
     - 320 ps
   * - ``src_ready``
     - 1
     - out
     - west
     - M6
     - 320 ps
   * - ``res_valid``, ``res_data``
     - 1, 64
     - out
     - east
     - M6
     - 410 ps
   * - ``res_ready``
     - 1
     - in
     - east
     - M6
     - 410 ps
   * - ``clk``
     - 1
     - in
     - south
     - M5
     -
   * - ``rst_n``, ``scan_in``
     - 1, 16
     - in
     - south
     - M5
     - 273 ps (30%)
   * - ``scan_out``
     - 16
     - out
     - south
     - M5
     - 273 ps (30%)
   * - ``scan_en``
     - 1
     - in
     - south
     - M5
     - static in each mode
   * - ``VDD``, ``VSS``
     -
     - supply
     - over the block
     - M9
     -

In mode ``shift`` every port except ``clk`` and ``scan_en`` has 3,000 ps
(30% of 10 ns) outside. The exact place of every pin is in the pin order
file of the hand-off (see Hand-off files), which
``scripts/pin_order.tcl`` writes from the routed database, one line per
port with its edge, layer and centre. Pins are listed by edge (north, east,
south, west), west to east on the north and south edges and south to north
on the east and west edges.

The minimum delay outside is 0 on every port, so an input must not change
before the mean clock arrival at the port registers, and an output can
change from that arrival on. Note that the mode SDC files source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which places each port delay on the register nearest
the mean clock arrival. A chip flow without that file can read the same
figures with ``-clock clk`` and add the mean insertion delay from the clock
report.

Clock
-----

``clk`` enters on the south edge below the centre strip. It is the only
functional clock, 909 ps in mode ``func`` and 10 ns in mode ``shift``, with
no generated or asynchronous clock inside. The top's tree drives the four
engine clock pins through a branch of their own, and each engine has its
own tree behind its pin. The top's registers and bank clock pins are
balanced to the engines' registers.

The chip balances the motion-search and mode-decision neighbours to the
insertion delay at the ``clk`` port. The specification allows at most
600 ps from ``clk`` to every flop and SRAM clock pin across both levels,
with skew within 100 ps. The figures to balance to are those of the clock
report on the signed routed netlists (``make clock-report
SCRIPT_STAGE=final``, files ``build/scripts/clock_report/SS.txt`` and
``FF.txt``), whose line for all sinks gives the insertion range and the
skew. On the hand-off pair they read 450.5 to 557.1 ps at SS and 302.8
to 405.4 ps at FF, so the skew (106.5 ps at SS, 102.6 ps at FF) misses the
limit (runs/reports/clock_report_release_1_2.txt).

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released
synchronously inside the block by a two-flop synchronizer. Every other flop
of both levels has a synchronous reset. The engines' ``rst_n`` pins are
driven from a register of the top and are synchronous.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Minimum pulse
     - 16 cycles of ``clk``
   * - ``fill_ready``, ``cmd_ready``, ``src_ready`` and ``res_valid``
       after ``rst_n`` falls
     - Fall asynchronously to ``clk``, within the bounded reset path
       (``set_max_delay`` of two periods in ``func``, port delays
       included). A receiver can see either level at the first edge after
       ``rst_n`` falls, and sees them low from the second edge until the
       unit leaves reset
   * - Top units out of reset
     - 3 cycles after ``rst_n`` rises
   * - Engines out of reset
     - 4 cycles after ``rst_n`` rises
   * - Readys high again
     - At most 4 cycles after ``rst_n`` rises

A reset clears every register except the SRAM contents. A transfer in
progress when ``rst_n`` falls is lost, and one offered in the cycle after
``rst_n`` rises is taken once its ready rises. After reset each window
needs an origin write before its first descriptor. The full rules are in
Atitlan-DRU interface, section Reset, and the length is derived in
Atitlan-DRU design plan, section Clocks, modes and resets.

Scan
----

The block has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, all on
the south edge, and shifts with ``scan_en`` high at 10 ns. Capture uses the
functional clock with ``scan_en`` low. Top chain ``k`` runs from
``scan_in[k]`` through a segment of top flops and then through chain
``k mod 4`` of engine ``k / 4`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Top chains
     - Engine
     - Engine chains
   * - 0 to 3
     - ``u_engine0``
     - 0 to 3
   * - 4 to 7
     - ``u_engine1``
     - 0 to 3
   * - 8 to 11
     - ``u_engine2``
     - 0 to 3
   * - 12 to 15
     - ``u_engine3``
     - 0 to 3

Both levels are balanced to one clock window, so the chains have no lockup
latches. The two synchronizer flops are not on any chain. Flop order and
chain lengths are traced from the routed netlists by
``scripts/scan_chains.py`` (``make scan-sim SCRIPT_STAGE=final`` writes them
to ``build/scripts/scan``), and that run also shifts a pattern through
every chain.

Power
-----

``VDD`` and ``VSS`` are straps on M9. M8 and M9 carry power only. The top
grid lands on the engines' M5 power pins through M6 and M7 straps. Each M9
strap of the grid spans 4.4 um at a 21.6 um pitch; since the kit's deck
allows M9 at most 2.0 um wide (rule M9.W.5), the final stage draws it as
three 1.2 um straps 0.4 um apart over the same span, each with its via
array to M8 and its own supply pin (flow/grid_width.tcl). The middle strap
lies on the centre line, where the feed points below stand.

The IR-drop figures of the block assume a feed that chip integration has
not given yet. We take one bump per rail every 43.2 um in both directions,
on every second M9 strap of the rail, with the two rails offset by half a
pitch, and feed each 16 um pad at three points 6 um apart along its strap.
``scripts/power_sources.tcl`` writes these points into the ``[power]`` table
of the top's sign-off configuration from the top's power grid. If the chip's
bump pitch or pad differ, the points must be generated again and the IR
drop read again.

The specification's 3% static drop per rail is shared as 1.0% inside an
engine and 2.0% at the top, since the two levels' drops add. Every SRAM is
taken at 2.5 mW active.

Keep-outs and layers
--------------------

.. list-table::
   :header-rows: 1

   * - Area
     - Layers used
     - Notes
   * - Engine outline
     - M1 to M5 by the engine
     - The engine's LEF obstructs M1 to M5 over its outline and has its
       pins on M4 along the spine edge
   * - Over the engines
     - M6 and M7 signals of the top, M8 and M9 power
     - No repeaters, so the west and east port wires cross an engine on M6
       unbuffered
   * - Window banks
     - M1 to M4 blocked by the macro
     - Top signals run over them on M5 to M7
   * - Whole block
     - M1 to M7 signals, M8 and M9 power
     -

No standard cell is placed within 1 um of an engine or a bank.

Estimates from typical SRAM models
----------------------------------

The kit gives only a typical Liberty view of ``fakeram_256x128`` and
``fakeregfile_64x64``, and the same view is read at every corner. Their
arcs carry a 10% derate in place of 5%. Every figure that passes through an
SRAM is therefore an estimate.

.. list-table::
   :header-rows: 1

   * - View or figure
     - Rests on the typical SRAM view
   * - Engine Liberty at SS, TT and FF
     - Arcs to and from the source buffer and the queue
   * - Timing of both levels and flat timing
     - Every path that starts or ends at an SRAM pin
   * - Window read report
     - Stages 3 and 4 (bank address and read data)
   * - Static IR drop and power
     - SRAM power is the stated 2.5 mW, not a model figure

Hand-off files
--------------

``make handoff`` builds both levels if needed and writes the files below
into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - Folder
     - File
     - Contents
   * - ``dru_top``
     - ``final.gds``
     - Top layout with the engines' layout
   * - ``dru_top``
     - ``final.v``, ``final.def``
     - Routed netlist and DEF, engines as cells
   * - ``dru_top``
     - ``final.spef``
     - Extracted parasitics of the top
   * - ``dru_top``
     - ``dru_top.func.sdc``, ``dru_top.shift.sdc``
     - Constraints of both modes
   * - ``dru_top``
     - ``pin_order.txt``
     - Pin order of the top
   * - ``dru_engine``
     - ``final.gds``, ``final.v``, ``final.def``
     - Engine layout, netlist and DEF
   * - ``dru_engine``
     - ``dru_engine.lef``
     - Engine abstract
   * - ``dru_engine``
     - ``dru_engine_SS.lib``, ``dru_engine_TT.lib``, ``dru_engine_FF.lib``
     - Engine timing models
   * - ``dru_engine``
     - ``final.spef``
     - Extracted parasitics of the engine
   * - ``dru_engine``
     - ``dru_engine.func.sdc``, ``dru_engine.shift.sdc``
     - Engine constraints with its port budgets
   * - ``dru_engine``
     - ``pin_order.txt``
     - Pin order of the engine
   * - ``budgets``
     - ``func_SS.txt``, ``func_FF.txt``, ``shift_SS.txt``, ``shift_FF.txt``
     - Engine port budgets against flat timing
   * - ``build/handoff``
     - ``integration.rst``
     - These notes

Each level has one SPEF. The flow extracts with the kit's single rule set
and the timing at SS, TT and FF reads the same file, so there is no SPEF per
corner. Note that the engine's Liberty views are written from its own
constraints without the input drivers. The top has no abstract or timing
model of its own in the hand-off.

Engine port budgets
-------------------

Every engine port is registered inside the engine, and every engine port is
driven from or captured by a register of the top. Each boundary path thus
runs from a register on one level to a register on the other. Of the
909 ps period, 27 ps of setup uncertainty leaves 882 ps. The engine's
constraints give the outside of every functional port 409 ps (45% of the
period) from the mean clock arrival at the engine's registers, so the engine
keeps 882 - 409 = 473 ps for its own register and pin. The top's 409 ps must
also carry the clock offset between its register and the engines' mean,
which the clock plan puts at 80 ps with 5% OCV on both trees. That leaves
329 ps for the top's register and wire. The estimates below are those of
Atitlan-DRU design plan, sections Window read pipeline and Engine port
budgets (100 ps to launch from a register, 55 ps to capture into one,
0.82 ps per um of wire), each raised by 5% for OCV.

.. list-table:: Setup budgets in mode ``func``
   :header-rows: 1

   * - Engine ports
     - Dir
     - Top register
     - Top path, estimate with OCV
     - Top share
     - Engine path, estimate with OCV
     - Engine share
   * - ``win_req_valid``, ``win_req_window``, ``win_req_row``,
       ``win_req_word``
     - out
     - Request queue head, 115 um
     - (94 wire + 60 queue mux + 55 setup) x 1.05 = 219 ps
     - 329 ps
     - 100 x 1.05 = 105 ps
     - 473 ps
   * - ``win_req_credit``
     - in
     - Credit register, 115 um
     - (100 launch + 94 wire) x 1.05 = 204 ps
     - 329 ps
     - 55 x 1.05 = 58 ps
     - 473 ps
   * - ``win_rsp_valid``, ``win_rsp_data``
     - in
     - Crossbar output register, 115 um
     - 204 ps
     - 329 ps
     - 58 ps
     - 473 ps
   * - ``blk_valid``, ``blk_data``
     - in
     - Decoder dispatch register, 115 um
     - 204 ps
     - 329 ps
     - 58 ps
     - 473 ps
   * - ``src_valid``, ``src_slot``, ``src_addr``, ``src_data``
     - in
     - Distributor register, one for all four engines, 160 um
     - (100 launch + 130 wire + 30 fanout) x 1.05 = 273 ps
     - 329 ps
     - 58 ps
     - 473 ps
   * - ``res_valid``, ``res_data``, ``res_last``, ``res_ctu``,
       ``res_inter_word``, ``res_temporal_word``
     - out
     - Result merge input register, 115 um
     - (94 wire + 60 merge select + 55 setup) x 1.05 = 219 ps
     - 329 ps
     - 105 ps
     - 473 ps
   * - ``res_ready``
     - in
     - Result merge, 115 um
     - 204 ps
     - 329 ps
     - 58 ps
     - 473 ps
   * - ``rst_n``
     - in
     - Engine reset register of the top, 115 um
     - 204 ps
     - 329 ps
     - 58 ps
     - 473 ps
   * - ``scan_in``
     - in
     - Last flop of the top chain segment
     - 204 ps
     - 273 - 80 = 193 ps
     - 58 ps
     - 882 - 273 = 609 ps
   * - ``scan_out``
     - out
     - First flop after the engine in the top chain
     - 219 ps
     - 193 ps
     - 105 ps
     - 609 ps

In mode ``shift`` the engine gives every port 3,000 ps outside, so the top
has 3,000 - 80 = 2,920 ps and the engine 10,000 - 27 - 3,000 = 6,973 ps,
far beyond both estimates. The scan rows in ``func`` are over their top
share as estimated, but a scan hop carries data only in ``shift``, and in
``func`` the engine's scan inputs go nowhere but to the SI pins of its chain
heads with ``scan_en`` low.

Hold is the same in both modes. The minimum delay outside is 0 from the
engines' mean arrival, with 8 ps of hold uncertainty. An input path from the
top is safe when its early delay, 0.95 x 194 = 184 ps, covers the amount by
which the engine's capturing register is clocked later than the top's
launching one, plus 8 ps. With the 80 ps of the clock plan that needs 88 ps.
An output path needs 0.95 x 100 = 95 ps inside the engine against the same
88 ps. The scan hops between a top segment and an engine chain have no
logic, so their hold rests on the launching flop alone and is the tightest
case of both modes.

The result group's estimate is contradicted by the top as placed. On a trial
clock tree of the top's third pass (runs/top-third-pass.rst) the worst
path from ``u_engine2`` res_valid into the merge's round-robin pointer took
408 ps of wire and logic after the engine pin: the merge select is 14 levels
of logic, not the 60 ps estimated, and the farthest engine's pins lie about
250 um from the merge. The engine's share is kept. The top closes the group
with useful skew instead: its merge registers, result port registers and
the engines' ready registers are clocked four delay buffers (about 90 ps at
SS) after their leaf (flow/dru_top.clock.tcl), which moves 90 ps of the
ready and result port paths' budget to the result group. Those paths then
have 472 - 90 ps (result ports) and 329 - 90 ps (``res_ready``) for the top.

That much skew conflicts with the top's own ports: the merge and result
registers are also the registers of the top's ``res_ready`` and
``res_data`` ports, which sign-off holds within 45.5 ps of the port
registers' mean arrival, and the routed third pass read 90.7 ps. A routed
ECO (flow/eco.tcl, runs/top-third-eco.rst) cut each chain back to one
buffer (about 20 ps) and buffered each engine's ``res_valid`` at its pin:
placement repair had put the first repeater beside the merge, 46 to 155 um
away, so the engine drove 23 fF of wire at 119 ps of slew and that
repeater took 110 ps. On the edited database the result group then met
setup by 32.6 ps. That ECO's routed database was not kept (its port nets
in the engine channels were rerouted round the engines). The fourth pass
(runs/top-fourth-pass.rst) makes both changes at its clock tree stage: one
delay buffer, and each engine output whose load lies over 30 um away and
whose setup is short buffered at the pin (10 outputs; 4 on the fifth
pass). The hand-off set in build/handoff is made from the final databases
of release 1.2, with the final stage's M9 split.

Note that the clock reports of the routed levels have measured more than
80 ps between the levels (README, Targets against measured results). Every
picosecond of extra offset comes off the top share, and the source group,
whose register drives all four engines, has the least to spare. The flat
check below is what decides.

Check against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/budget_check.tcl`` reads the same netlists and SPEF as
``scripts/flat_timing.tcl`` and reports for each group the worst setup and
hold slack through the engines' boundary pins, the top's part of the worst
setup path and the budget from the engine's constraints. ``make handoff``
runs it at SS and FF in both modes, and it can be run alone after ``make
script-netlists SCRIPT_STAGE=final``::

   env MODE=func CORNER=SS NETLISTS=build/scripts/netlist \
     OUT=build/scripts/budget_check sta -no_splash -exit scripts/budget_check.tcl

The table is filled from the ``func`` reports, setup at SS and hold at FF,
with the run and commit named above it. A group passes when both slacks are
at least 0.

The table below comes from ``scripts/budget_check.tcl``, run for func and
shift at SS and FF by the hand-off step of ``make -j3 signoff``
(build/handoff/budgets of release 1.2, flow of commit 6d30909,
runs/skew-rvt.rst) on the netlists and extraction of both levels' final
databases. The script's budget
column is the outside delay of the engine's constraints (409 ps in ``func``,
273 ps for the scan ports); what the top may spend of it after the clock
offset is in the setup table above. In the script's ``win_req`` input row
are the credit paths. All four runs print PASS; in ``shift`` every group
has more than 6.4 ns of setup slack and the hold figures of ``func``, the
scan rows aside (scan input hold 347.2 ps at SS, 220.1 ps at FF).

.. list-table:: Engine boundary against flat timing in ``func``, release 1.2
   :header-rows: 1

   * - Group
     - Engine outside delay
     - Flat setup slack through the boundary, SS
     - Flat hold slack through the boundary, FF
     - Verdict
   * - ``win_req_*`` out
     - 409 ps
     - 139.7 ps
     - 59.9 ps
     - pass
   * - ``win_req_credit`` in
     - 409 ps
     - 355.4 ps
     - 84.8 ps
     - pass
   * - ``win_rsp_*`` in
     - 409 ps
     - 282.4 ps
     - 42.4 ps
     - pass
   * - ``blk_*`` in
     - 409 ps
     - 186.7 ps
     - 55.3 ps
     - pass
   * - ``src_*`` in
     - 409 ps
     - 67.7 ps
     - 80.2 ps
     - pass
   * - ``res_*`` out
     - 409 ps
     - 45.4 ps
     - 56.9 ps
     - pass
   * - ``res_ready`` in
     - 409 ps
     - 294.0 ps
     - 131.2 ps
     - pass
   * - ``rst_n`` in
     - 409 ps
     - 111.8 ps
     - 170.4 ps
     - pass
   * - ``scan_in`` in
     - 273 ps
     - 119.2 ps
     - 79.6 ps
     - pass
   * - ``scan_out`` out
     - 273 ps
     - 76.2 ps
     - 100.9 ps
     - pass

The result group's setup slack (45.4 ps, ``u_engine3`` res_valid into the
result merge's pointer) and the window response group's hold slack
(42.4 ps, the crossbar's response_data[578] into ``u_engine2``) are the
least margins.

Sign-off status
---------------

The hand-off set is release 1.2 (runs/skew-rvt.rst, flow of commit
6d30909). ``signoff run signoff/dru_engine.toml`` gives SIGNOFF PASS on its
engine with ``--record`` (28 checks) and with ``--release`` (29 checks),
and ``signoff run signoff/dru_top.toml`` gives SIGNOFF PASS on its top with
``--record`` (29 checks) and with ``--release`` (30
checks). The project's own checks pass on the pair except the clock
report, so the design is not signed off as the specification defines it.
The views of releases 1.0 and 1.1 come from the RTL before the
command-order mend of the decoder (Atitlan-DRU interface, Command stream),
and must not be mixed with these.

.. list-table::
   :header-rows: 1

   * - Level
     - Open items
   * - ``dru_engine``
     - none in the sign-off command
   * - ``dru_top``
     - none in the sign-off command
   * - Both levels
     - Skew across both levels against 100 ps (clock report: 106.5 ps at
       SS, 102.6 ps at FF). The neighbours that balance to this unit's
       clock port must allow for it. Flat timing of both levels passes

The engine budgets pass the flat check above on the release pair. The
top's IR drop passes with its bump pattern as power sources (1.32% on the
worst rail), and its DRC passes beyond the rules that stock blocks break.
