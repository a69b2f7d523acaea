Atitlan-DRU design plan
=======================

Atitlan-DRU takes the disparity seed and the temporal motion seed of every 8x8
luma block of the dependent view and refines each to quarter-pel, the first
against an inter-view window of the base view and the second against a
temporal window of the previous picture. Four copies of one hardened
refinement engine do the filtering and the cost arithmetic. The top level
holds both windows in twelve SRAM banks down a central spine, with a crossbar
that lets any engine read any bank. The unit finishes one block against both
windows every 16 cycles at 1.1 GHz, which gives each engine 64 cycles per
block.

What is seen at the ports, the packet and register formats and the result
arithmetic are specified in Atitlan-DRU interface. Figures here are for ASAP7
at SS, 0.63 V and 100 C with 5% OCV unless stated otherwise.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Notes
   * - Top
     - ``dru_top``
     - 1
     - Window banks, crossbar, packet decoder, loader, source distributor,
       result merge and reset synchronizer
   * - Partition
     - ``dru_engine``
     - ``u_engine0`` to ``u_engine3``
     - Hardened once and placed four times, with no parameter set per instance

The top holds these units.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``dru_packet_decoder``
     - Parses the command stream. Holds the lambda table, the window origins,
       the pair states and the reader counts. Converts seeds to window
       coordinates and dispatches descriptors to the engines.
   * - ``dru_window_loader``
     - Writes each fill beat into one even and one odd bank word of its window.
   * - ``dru_window_bank``
     - One SRAM wrapper with its address, write-data and read-data registers,
       placed at the macro's pins. Twelve instances.
   * - ``dru_arbiter``
     - Grants bank pairs to the four engine requests and the loader each
       cycle, with rotating priority per window.
   * - ``dru_crossbar``
     - The request queue of each engine with its credit return, the request
       multiplexer of each bank and the read-data multiplexers of each engine.
   * - ``dru_source_distributor``
     - Writes each source beat into all four engines and tracks the two
       source slots.
   * - ``dru_result_merge``
     - Merges the engines' result beats and the readback responses onto the
       result stream.
   * - ``dru_reset_sync``
     - Two-flop reset synchronizer.

The engine holds these units.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``engine_sequencer``
     - Takes a descriptor, issues the window reads, steps the horizontal and
       vertical phases of each window and retires the block.
   * - ``engine_source_buffer``
     - The two source SRAMs. One slot is filled from the source port while
       blocks of the other are read.
   * - ``engine_queue``
     - Descriptor and result queue on the two-port regfile.
   * - ``engine_patch_buffer``
     - The 16 by 16 sample patch of each window (seed row and column -4 to
       +11), aligned from the 32-sample responses. 4,096 flops for both.
   * - ``engine_interpolator``
     - HEVC 8-tap luma filters for the horizontal positions and for the 2-D
       vertical neighbours.
   * - ``engine_satd``
     - One 4x4 Hadamard SATD tree per candidate, ``POSITIONS`` + 2 in all.
   * - ``engine_cost``
     - Adds the lambda-weighted vector cost, compares and keeps the best
       candidate of each window.

Each engine port is registered inside the engine, so the port budgets of the
engine cover one register and its pin.

Data flow
---------

All four engines work on blocks of the same CTU. The source stream brings a
64x64 CTU in 256 beats, and the distributor writes each beat into the source
buffers of all four engines at once. The packet decoder takes block
descriptors from the command stream, converts both seeds to window
coordinates, looks up lambda and sends the descriptor to the engine with the
most free queue entries. Engines 0 and 2 read the inter-view window first and
engines 1 and 3 the temporal window first, so that about two engines share
each window at any time.

For one block and one window the sequencer reads a patch of 16 rows, seed row
-4 to +11, as paired reads of 32 samples. Rows -4 and +11 meet only the zero
end taps of the 3/4 and 1/4 filters, so the sequencer reads the other 14 rows
and the patch buffer keeps the 16 samples of each that the filters use. The horizontal phase evaluates the
``POSITIONS`` horizontal candidates over the 8 block rows as those rows
arrive. The vertical phase then filters the best horizontal candidate over all
16 rows and evaluates its two vertical neighbours. With a patch buffer per
window, the vertical phase of the first window overlaps the reads of the
second. The engine sends two result beats per block, inter-view first.

Throughput
----------

With blocks waiting in its queue, an engine spends about 48 cycles on each
block when no other requester wants its banks. The 28 paired reads take one
cycle each, the last response arrives 6 cycles after the last request, and the
vertical phase of the second window with the cost compare and the result beats
takes about 10 more. The remaining 16 of the 64 cycles are the contention
budget. These 48 cycles are the time per block in a stream, where the blocks
in an engine's queue overlap. They are not the latency of one block. A block
alone on an idle unit, with both windows and its CTU's source loaded, gives
its second result beat 120 cycles after its descriptor is accepted. The
registers run of the testbench (``+test=registers +seed=8``, as
``signoff run signoff/dru_top.toml --only design,bench`` runs it) measures
this and prints it as ``lone block latency``.

Each CTU of 64 blocks takes 1,024 cycles of the unit. The streams then run at
these rates.

.. list-table::
   :header-rows: 1

   * - Stream
     - Per CTU
     - Share of cycles
   * - Block descriptors
     - 64 packets
     - 6.3%
   * - Source
     - 256 beats
     - 25%
   * - Fill, both windows
     - 256 beats (two new column pairs of 64 rows per window)
     - 25%
   * - Results
     - 128 beats
     - 12.5%

A block reads 16 bank pairs of each window, that is 32 bank words per window.
In 64 cycles the four engines read 128 words from each window. Each fill beat
writes two bank words, and a CTU brings 128 beats per window.

.. list-table::
   :header-rows: 1

   * - Window
     - Banks
     - Read load
     - Fill load
     - Total
   * - Inter-view
     - 8
     - 128 / (8 x 64) = 25%
     - 256 / (8 x 1,024) = 3.1%
     - 28%
   * - Temporal
     - 4
     - 128 / (4 x 64) = 50%
     - 256 / (4 x 1,024) = 6.3%
     - 56%

For a rough check of the contention budget we treat each bank as one server
with random arrivals. At load ``u`` a request then waits ``u / (2(1 - u))``
cycles on average, which is 0.64 cycles at the temporal banks and 0.20 cycles
at the inter-view banks. Over 16 reads of each window that is about 13 cycles
per block, inside the 16-cycle budget. The estimate ignores the correlation
between neighbouring blocks that the bank interleave is there to break, so the
equal_seeds and workload runs of the testbench are what measure it.

At a new CTU row ``origin_y`` changes and both windows are refilled whole,
1,536 fill beats at one beat per cycle. Descriptors of the new row wait for
their pairs, so the unit can lose up to about 1.5 CTU times at the start of
each CTU row. The rate of one block every 16 cycles holds within a row.

Sizing parameter
~~~~~~~~~~~~~~~~

``POSITIONS`` is the number of horizontal quarter-pel positions that an engine
evaluates in parallel. It is 7, for offsets -3/4 to +3/4 around the seed, and
trial synthesis may set it anywhere from 5 to 9. It is set once in the RTL
after the first synthesis has counted cells. The throughput goal scales with
it, to 16 x ``POSITIONS`` / 7 cycles per block for the unit and 64 x
``POSITIONS`` / 7 for an engine. The read count of a block does not change
with ``POSITIONS``, and neither does the 48-cycle schedule. At 5 the engine
goal is 45.7 cycles, below the uncontended block time, and the temporal banks
would run at 79% load. A value below 7 therefore needs a faster vertical phase
before it can be chosen.

Windows
-------

Each window is 64 rows high and circular in the horizontal direction. Its
sizes, the column words and pairs, and the mapping from picture columns to
physical words are given in Atitlan-DRU interface, section Windows. A bank
word holds 16 horizontally adjacent 8-bit samples.

Physical word ``c`` of row ``r`` is stored at these places.

.. list-table::
   :header-rows: 1

   * - Window
     - Bank
     - Address
   * - Inter-view
     - ``(c + r) mod 8``
     - ``r*4 + c/8``
   * - Temporal
     - ``(c + r) mod 4``
     - ``r*4 + c/4``

The row skew spreads the 16 rows of one column word over all banks of its
window, so blocks with equal seeds do not all queue on one bank. Two adjacent
words always sit in one even and one odd bank of the same window. The crossbar
returns the word of the even bank in the low half of a response, and the
engine swaps the halves when ``c + r`` is odd.

For example, a read of inter-view words 5 and 6 in row 3 goes to banks 0 and 1
at address 12, and word 5 comes back in the low half. The same read in row 4
goes to banks 1 and 2, and word 5 comes back in the high half.

Ordering of fills against reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder keeps two state bits per physical pair, *stale* and *armed*, and a
count of the dispatched blocks that read the pair and have not retired. There
are 16 pairs in the inter-view window and 8 in the temporal window. A count
must reach 128, the number of blocks that the four engine queues can hold.

An origin write arms the pairs that enter the window, or all pairs of the
window when ``origin_y`` changes and on the first origin write after reset.
The loader accepts a fill beat only into an armed pair whose count is zero,
and a pair leaves both states after its 64th row. The decoder holds a
descriptor while any pair that it reads is stale, and holds an origin write
while any pair of its window is still armed. Origins move in steps of 32
samples, so a fill beat always covers one whole physical pair. A block
therefore sees either the old picture pair or the new one, never a mix. The
rules, and the outcome wherever requests meet, are given in Atitlan-DRU
interface, sections Fill stream, Origin write and Where requests meet.

When a CTU is done and the origin moves on by 64 columns, two pairs of each
window enter. Their 128 beats wait until no unretired block reads those pairs,
and descriptors of the new CTU that read them wait for the refill.

Packets take effect in order, so a descriptor held for a refill also holds
the packets behind it. The refill of one CTU step is 256 beats, and the
engines stay busy through it when their queues hold at least 16 blocks between
them as the origin writes arrive (16 blocks of 16 cycles). When the last
queued blocks of the old CTU read the pairs that leave, the refill cannot
start until they retire, and that CTU can lose up to about 256 cycles.

Edges of the window
~~~~~~~~~~~~~~~~~~~

A seed is clamped only when the 8 rows or columns of the block itself would
leave the window. Filter taps beyond the window rows or side edges take the
nearest row or column, and the result carries the clamped and edge flags. The
decoder sends each engine the first sample index of the patch within the 32
samples of a read, so the engine can replicate the edge column without knowing
the window width. With the window on the rows of the CTU, the vertical
neighbours of block rows 0 and 7, 16 of the 64 blocks of a CTU, use replicated
rows. Their horizontal candidates are always exact.

Window read pipeline
--------------------

A read takes at most 6 cycles from the engine's request port register to its
input register, for every bank, when no other requester wants the same banks.
The stage estimates below use 100 ps to launch from a register, 55 ps to
capture into one, 0.82 ps per um of wire, which is the figure of the 104 um
unbuffered crossing of an engine on M6, and the derated SRAM arcs. They are
estimates, because the SRAM has only a typical view. Each stage has 882 ps
(909 ps less 27 ps of setup uncertainty), and stages that cross between the
levels also carry the 80 ps of clock skew between them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed
     - Path into it (estimate)
   * - 0
     - Engine request port register
     - Engine, spine edge
     -
   * - 1
     - Request queue head, one per engine
     - Centre strip
     - 115 um and the pass-through multiplexer, 310 ps
   * - 2
     - Bank address and control register, after the arbiter
     - Beside each bank's pins
     - Arbiter and up to 190 um to the farthest bank, 570 ps
   * - 3
     - SRAM samples the address
     - Bank
     - 165 ps with the 55 ps derated setup
   * - 4
     - Bank read-data register
     - Beside each bank's pins
     - 240 ps derated clock to output, 305 ps
   * - 5
     - Crossbar output register, 256 bits per engine
     - Centre strip
     - Up to 190 um and a 6-to-1 multiplexer per half, 390 ps
   * - 6
     - Engine input register
     - Engine, spine edge
     - 115 um, 250 ps

The request port uses credits. An engine starts with 4 and spends one per
request. The top keeps a 4-entry queue per engine, which an uncontended
request passes straight through, and returns one credit from a register for
each grant. The credit loop is 4 cycles long, so 4 credits let an engine issue
one request per cycle. Responses have no backpressure and come back in request
order, marked by ``win_rsp_valid``. A request takes 6 cycles plus the cycles
it waits for a grant.

Source slots
------------

Each engine has two source SRAMs of 256 words of 128 bits, one CTU each.
Source beat ``k`` of a CTU is written at address ``k`` of its slot's SRAM in
all four engines at once. CTU number ``n`` (2 bits, counting from 0 after
reset) uses slot ``n mod 2``. The distributor marks a slot loaded with its CTU
number after the 256th beat, and the decoder dispatches a descriptor only when
its CTU is loaded. A slot is released when the descriptor with the last-block
flag has been dispatched and every dispatched block of that CTU has retired.
The first beat of the next CTU for that slot waits until then. With two slots
the source of CTU ``n + 1`` loads in 256 cycles while CTU ``n`` is refined
over 1,024, so the source port is not the limit. See Atitlan-DRU interface,
section Source stream.

Clocks, modes and resets
------------------------

There is one clock, ``clk``, and no asynchronous domain. Clock gates are ICG
cells behind ``dru_clock_gate``, with their test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - Use
   * - ``func``
     - 909 ps
     - 0
     - Normal operation and scan capture
   * - ``shift``
     - 10 ns
     - 1
     - Scan shift

``rst_n`` is asserted asynchronously and released synchronously. It enters
``dru_reset_sync``, two non-scan flops with an asynchronous clear. The
synchronizer's output is registered once more in each top unit and in the
register that drives the ``rst_n`` pin of each engine, and the engine
registers its ``rst_n`` port again. All other flops of both levels have a
synchronous reset and can be scan flops, which matters because ASAP7 has no
scan flop with an asynchronous reset. Top units leave reset 3 cycles after
``rst_n`` rises and engines 4 cycles after.

A reset clears every register of the unit except the SRAM contents. What that
means at the ports is given in Atitlan-DRU interface, section Reset.

The minimum pulse of 16 cycles is the sum of the stages that the reset must
pass and the transfers that must die out behind it, with 2 cycles to spare.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Synchronizer
     - 2
   * - Unit reset registers
     - 1
   * - Engine reset register
     - 1
   * - Credit loop, the deepest handshake
     - 4
   * - Window read pipeline
     - 6
   * - Total
     - 14

The first three are the path of the reset itself to the last flop of an
engine. A request or credit launched just before its sender entered reset can
still be travelling for the length of the credit loop and of the read
pipeline, and holding reset for that long means none of it is left when the
units come out.

Each ready output of the top and ``res_valid`` is the AND of its register and
the synchronizer's output, so it falls with ``rst_n`` and not two edges later.
The path from the ``rst_n`` pin through the synchronizer's clear to these
output pins is a combinational path from an asynchronous input, so it is
bounded by ``set_max_delay 1818`` in mode ``func`` (two periods) with the
port delays counted. A sender then sees the ready outputs low before the
second edge after ``rst_n`` falls. A transfer at the first edge after
``rst_n`` falls may therefore be lost, as the interface allows, and none is
accepted later. OpenSTA times the synchronizer's clear-to-output arcs only
with ``sta_preset_clear_arcs_enabled`` set, which the top's flow and flat
timing set. Like every input delay, the 273 ps of ``rst_n`` count from the
mean clock arrival at the port registers, while the bound leaves out the
capture clock's latency. The path itself therefore has 1,818 ps less 273 ps,
the output budget (365 to 455 ps) and that mean arrival. On the routed top
of release 1.2 the mean arrival is 556 ps at SS, and the paths measure as
below, the synchronizer's clear-to-output delay and the port buffers
included (the top's final stage, flow/reset_report.tcl, mode ``func``).

.. list-table:: Reset path from the ``rst_n`` pin, routed top of release 1.2
   :header-rows: 1

   * - Output
     - SS
     - Slack at SS
     - FF
   * - ``fill_ready``
     - 422 ps
     - 112 ps
     - 250 ps
   * - ``cmd_ready``
     - 504 ps
     - 120 ps
     - 296 ps
   * - ``src_ready``
     - 529 ps
     - 140 ps
     - 314 ps
   * - ``res_valid``
     - 491 ps
     - 88 ps
     - 291 ps

Scan
----

The top has 16 chains, with ``scan_in`` and ``scan_out`` on the south edge,
and each engine has 4. Top chain ``k`` runs from ``scan_in[k]`` through a
segment of top flops and then through chain ``k mod 4`` of engine ``k / 4`` to
``scan_out[k]``.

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

Each top segment takes flops from the part of the spine nearest its engine, so
a chain crosses into its engine once. The synchronizer's two flops stay off
the chains. Both levels are balanced to the same clock window, so the chains
need no lockup latches. With about 9,000 flops per engine at first synthesis,
an engine chain holds about 2,250 flops.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Level
     - Size (um)
     - Wrapper
   * - Inter-view window
     - ``fakeram_256x128``
     - 8
     - top
     - 16.72 x 84.0
     - ``dru_sram_256x128``
   * - Temporal window
     - ``fakeram_256x128``
     - 4
     - top
     - 16.72 x 84.0
     - ``dru_sram_256x128``
   * - Source buffer
     - ``fakeram_256x128``
     - 2 per engine
     - engine
     - 16.72 x 84.0
     - ``dru_sram_256x128``
   * - Descriptor and result queue
     - ``fakeregfile_64x64``, two-port
     - 1 per engine
     - engine
     - 8.36 x 28.0
     - ``dru_regfile_64x64``

That is 24 macros. The queue holds 32 descriptors of two words each. The wrappers carry
behavioural models, because the regfile model of the kit has the wrong ports.

The kit gives only a typical Liberty view of these macros, so all SRAM arcs
carry a 10% derate, and figures that depend on these views are estimates. The
read clock to output is 218 ps typical (240 ps derated), and setup and hold
are 50 ps. All signal pins are on M4 along one long edge, the west edge in
orientation R0, and a macro blocks M1 to M4. The 50 ps hold at the inputs is
met by delay cells in the pin channel.

Physical plan
-------------

Engine size
~~~~~~~~~~~

The first estimate gives about 4,500 um2 of standard cells per engine at first
synthesis, about 9,000 flops of which 4,096 hold the two patches. The macros
are two SRAMs and the regfile.

* 2 x 16.72 x 84.0 + 8.36 x 28.0 = 2,809 + 234 = 3,043 um2 of macros
* (4,500 + 3,043) / 0.54 = 13,970 um2 at 54% starting utilization
* 104 x 135 um = 14,040 um2, which is 53.7%

The figures below take the engine outline as 104 x 135 um. A core margin
inside the engine adds twice its width to the outline. The height of 135 um
leaves 51 um under the upright SRAMs for the regfile and logic rows, and the
width follows from the area. If the first synthesis comes out larger, the
engine keeps its shape and the die grows with it, while the channel between
engines stays at 12 um or less.

The first synthesis came out larger: 9,452 um2 of standard cells and 13,535
flops (runs/engine-first-synthesis.rst). At 54% the engine core is then
133.5 x 173.3 um and its outline 137.8 x 177.7 um, and the die grows to
488.2 x 366.1 um with a channel of 6.4 um between the engines of one side
(runs/top-first-placement.rst). The figures that follow are those of the
first estimate, and the layout runs give the built ones.

The planned size of the engine is therefore corrected to about 63,000 cells
at synthesis with ``POSITIONS`` at 7 (63,176 cells and 13,535 flops in the
second pass, runs/engine-second-pass.rst), against the requirements'
estimate of about 28,000. The flops are as the RTL counts them: the two
16-row patches, the interpolator's history rows, the SATD pipelines of nine
trees and the port registers. The difference comes from the estimate, not
from the design, which was neither padded nor cut to meet it. At 5 and 9
positions the count is 57,427 and 68,335 (runs/positions.rst), so no value in
the accepted range comes near 28,000.

Inside an engine in orientation R0 the spine edge is the east edge. The two
source SRAMs stand upright against the outer (west) edge, one in the north
corner and one in the south corner of the core, and the regfile stands
against the north edge east of the north SRAM. All three are mirrored (MY) so
that their pins face east, towards the logic. In front of each SRAM's pins
lie its address, write-data and read-data registers and the hold delay cells
of its inputs. The port registers line the east edge.

The SRAMs first stood side by side at the west edge, as the first estimate
of 135 um of height required. The engine has no horizontal routing layer
above the macros, so the west SRAM's wires then had to run round the east
one (Atitlan-DRU design review, row S6). The built core is 173.3 um high,
which holds both SRAMs one above the other with 4.6 um between them.

The 627 signal pins are on M4 along the east edge, one pin per 4.5 tracks on
average. Power pins are on M5.

Die and spine
~~~~~~~~~~~~~

The engines sit in the four corners, ``u_engine0`` north-west, ``u_engine1``
north-east, ``u_engine2`` south-west and ``u_engine3`` south-east. The west
ones are in orientation R0 and the east ones mirrored (MY), so that all four
face their pins to the spine. The die follows from the engines.

* Core height: 2 x 135 + 12 = 282 um, with the 12 um channel between the two
  engines of a side.
* Die: 282 + 2 x 3 = 288 um high with a 3 um margin, and 4:3 gives 384 um wide.
* Spine: the core is 384 - 6 = 378 um wide, 378 - 2 x 104 = 170 um lie
  between the engines, and less a 5 um gap at each engine that is 160 um.

The spine needs about that width. Four bank columns take 4 x 16.72 = 66.9 um,
and the two register channels of the outer columns take 12 um each. The centre
strip carries roughly 2,000 crossbar wires vertically. M3, M5 and M7 give 64
vertical tracks per um, and at half occupancy 69 um holds about 2,200 of them,
so 66.9 + 24 + 69.1 = 160 um. Each side also carries about 1,250 wires from
the strip to its two engines. Over the banks only M6 runs horizontally, and
its 252 um over the bank columns give about 1,970 tracks at half occupancy.

Top logic is estimated at 17,000 cells, about 2,700 um2 at the 0.16 um2 per
cell of the engine estimate (4,500 um2 for 28,000 cells). With the four
engines (56,160 um2) and the twelve banks (16,854 um2) that fills 71% of the
378 x 282 um core. The spine is sized by its wiring, not by its cells.

.. list-table:: Top placement, die coordinates in um
   :header-rows: 1

   * - Object
     - Orientation
     - x
     - y
   * - ``u_engine0``
     - R0
     - 3 to 107
     - 150 to 285
   * - ``u_engine2``
     - R0
     - 3 to 107
     - 3 to 138
   * - ``u_engine1``
     - MY
     - 277 to 381
     - 150 to 285
   * - ``u_engine3``
     - MY
     - 277 to 381
     - 3 to 138
   * - West outer bank column
     - MY
     - 112.00 to 128.72
     - banks at 13, 102 and 191
   * - West register channel
     -
     - 128.72 to 140.72
     - 3 to 285
   * - West inner bank column
     - MY
     - 140.72 to 157.44
     - banks at 13, 102 and 191
   * - Centre strip
     -
     - 157.44 to 226.56
     - 3 to 285
   * - East inner bank column
     - R0
     - 226.56 to 243.28
     - banks at 13, 102 and 191
   * - East register channel
     -
     - 243.28 to 255.28
     - 3 to 285
   * - East outer bank column
     - R0
     - 255.28 to 272.00
     - banks at 13, 102 and 191

Each bank is 84 um high, with 5 um between banks and 10 um at the ends. The
inner columns face their pins to the centre strip, and the outer columns face
theirs into the register channel, where their bank registers sit. The even
banks of both windows are on the west side and the odd banks on the east, so
the even-half multiplexers of the crossbar sit in the west part of the centre
strip and the odd-half ones in the east part. The temporal banks, which carry
twice the load, sit in the inner columns.

.. list-table:: Bank placement
   :header-rows: 1

   * - Column
     - North
     - Middle
     - South
   * - West outer
     - inter-view 0
     - inter-view 2
     - inter-view 4
   * - West inner
     - temporal 0
     - inter-view 6
     - temporal 2
   * - East inner
     - temporal 1
     - inter-view 7
     - temporal 3
   * - East outer
     - inter-view 1
     - inter-view 3
     - inter-view 5

The centre strip holds the request queues, the arbiter, the crossbar
multiplexers and output registers, the decoder, the source distributor and the
result merge, with the loader at its north end under the fill pins.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place
   * - North
     - ``fill_*``
     - M5
     - Above the centre strip
   * - West
     - ``cmd_*``, ``src_*``
     - M6
     - Centred on the channel between the west engines
   * - East
     - ``res_*``
     - M6
     - Centred on the channel between the east engines
   * - South
     - ``clk``, ``rst_n``, ``scan_*``
     - M5
     - Below the centre strip

An engine routes on M1 to M5. The top routes signals on M1 to M7, and M8 and
M9 carry power only. Over an engine the top has only M6 and M7 and can place
no repeaters there. West and east port wires that do not fit the 12 um channel
between two engines cross an engine on M6 unbuffered, about 85 ps for 104 um,
and the budgets below assume that for all of them. Over the banks the top
routes on M5 to M7.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The drops of the two levels add, because the rails of an engine hang from the
top grid at its M5 pins. The 3% limit is shared as 1.0% inside an engine and
2.0% at the top, with each SRAM taken at 2.5 mW active. The top is fed at
stated points on its M9 straps. Until chip integration gives its bump pitch,
we take one bump per rail every 43.2 um in both directions (every second M9
strap of the rail) and feed each 16 um pad at three points along its strap.
The points are generated into the top's sign-off configuration by
``scripts/power_sources.tcl`` from the top's grid.

Engine grid
^^^^^^^^^^^

The engine grid has M1 followpin rails (0.018 um), an M4 and M5 ring, and
M5 strap pairs (0.12 um, 0.072 um apart) every 2.7 um at offset 1.2 um. Each
strap crossing a rail of its net takes one M1 to M5 via stack, and the straps
that cross the SRAMs and the regfile take V4 vias to the macros' M4 bars. The
M5 straps run the full height of the core and are the engine's power pins.
The 2.7 um pitch is half of the first grid's, so every strap of that grid is
still in its place and the top's M6 straps meet a superset of the old pins.

Where the drop builds (engine)
''''''''''''''''''''''''''''''

The engine's sign-off is fed over all its M5 straps, so nothing above the
via stacks drops. What is left is the rail and the stack. With the sign-off
layer values the rail is 70 ohm per um (1.268 ohm per square at 0.018 um),
and a stack is about 26 ohm (V1 and V2 with three cuts at 17.2 ohm, V3 with
two at 17.2 ohm, V4 with two at 11.8 ohm).

For a rail that draws j per um between two stacks p apart, the worst point is
mid-span at j R p^2 / 8 plus j p R_stack / 2. Where a rail ends short of the
next stack it hangs from one side only, and the drop grows to j R p^2 / 2
plus j p R_stack. That is what happened beside the SRAM stack with the 5.4 um
pitch. The strap at x = 19.69 um lies inside the SRAMs' halo, the rows begin
at 19.98 um, and the rails there reach their first stack at 25.15 um. The
rail at y = 61.83 um carries 49 uA into that stack (the sign-off's
VDD.current.csv), about 10 uA per um from the SRAM registers and hold
buffers packed into the channel. The one-sided formula gives 9.5 mV on the
rail and 1.4 mV in the stack, against the solver's 12.1 mV. Everywhere else
the drop is 2 to 5 mV, from rails fed at both ends.

With 1.0% (7.0 mV at 0.7 V) as the limit and 0.7% (4.9 mV) as our aim, the
one-sided case bounds the pitch at about 3.2 um. 2.7 um gives 2.6 mV plus
0.7 mV there, and the general drop falls by about half with it.

We also tried to keep 5.4 um and align a strap with the SRAM stack's east
edge. No single pitch suits both the SRAM stack and the regfile, which draws
8.55 mW at the workload on its own bars, so the one-sided rails moved to the
regfile's west side (9.1 mV at 35.0, 154.2 um). M2 followpins, as in the
platform's own grid, reach 0.62% at 5.4 um, but they take an M2 track in
every row and put V1 cuts all along the rails.

Estimates (engine)
''''''''''''''''''

Each grid was built by pdngen on the routed engine's cells with the signal
routes removed, and solved by ``analyze_power_grid`` with the layer
resistances and the per-instance powers of the sign-off's IR check (62.3 mW,
with the source SRAMs at 5.60 and 5.67 mW and the regfile at 8.55 mW). The
routed grid, rebuilt this way, reads exactly the sign-off's 1.73% and 1.42%.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M5 straps at 5.4 um (routed engine)
     - 1.73% (12.1 mV at 20.1, 61.8 um)
     - 1.42%
   * - 5.4 um, a strap aligned with the SRAM stack
     - 1.31%
     - 1.37%
   * - 3.78 um, aligned, rails extended to the ring
     - 0.74%
     - 1.14%
   * - 5.4 um with M2 followpins
     - 0.62%
     - 0.55%
   * - 2.7 um (chosen)
     - 0.50% (3.5 mV at 20.1, 61.8 um)
     - 0.42%

At 2.7 um the worst points are the rails beside the SRAM stack and at the
core's east edge, both still hung from one side over at most 2.7 um.

Cost (engine)
'''''''''''''

The pdn stage builds the grid without warnings, and both nets pass
``check_power_grid``. It has 27,068 via stacks against 13,433, and 81,200 V1
cuts against 40,300. A strap pair and its spacing take 7 to 8 of the 56 M5 tracks
in each 2.7 um, 13% of M5 against 6.5% before. Every stack puts pads on M2,
M3 and M4 under its strap, so about one in five of the 0.57 um global-route
columns now holds a strap pair, against one in ten before. The patch buffer
overflowed on M2 and M4 under the straps of the 5.4 um grid, so the next
placement and global route must show that it still routes.

The 12 V1.S.3 markers of the routed engine lie on the 5.4 um strap columns.
The one at 95.40, 108.79 um touches the outer cut of the V1 array at 95.305
to 95.399 um under the VDD strap at 95.29 um. With twice the stacks we expect
about twice the markers until their cause is found.

Top grid
^^^^^^^^

The top grid carries about 494 mA per rail at 0.7 V (346 mW). Each engine
draws 62.1 mW, or 88.6 mA, and the twelve banks and the spine logic the rest.
Sign-off takes an engine as one instance whose current enters the top grid at
the centre row of each of its 27 M5 strap pins per rail, so each strap brings
about 3.3 mA into the grid at one point. Those points are the hardest loads of
the top, because an engine M5 strap is only 0.12 um wide (3.9 ohm per um).

Legs of the first grid
''''''''''''''''''''''

The first routed top read 46.8 mV (6.69%) on VDD inside ``u_engine1``, at
the centre row (y = 275.022 um) of its strap at x = 417.27 um. We split the
drop along the path that the current takes, on the grid that sign-off solved
(``analyze_power_grid`` with the instance powers and bump points of the
sign-off run reproduces 46.8 mV exactly).

.. list-table:: Drop by leg, VDD, first grid
   :header-rows: 1

   * - Leg
     - ``u_engine1`` strap (mV)
     - Worst spine cell (mV)
   * - M1 rail
     -
     - 8.0
   * - Engine M5 strap
     - 21.8
     - 1.0
   * - V5
     - 0.3
     - 0.1
   * - M6
     - 1.1
     - 1.7
   * - V6, M7, V7
     - 0.6
     - 3.7
   * - M8
     - 3.5
     - 1.2
   * - V8
     - 0.6
     - 0.6
   * - M9 to the bump points
     - 19.0
     - 3.8
   * - Total
     - 46.8
     - 20.2

Two legs make up 87% of the engine's drop. In the first, 2.3 mA runs 1 um
down the strap to the M6 crossing at y = 274.044 um, and a further 0.6 mA runs
5.4 um on to the next one (21.8 mV in all). All 27 straps load the same M6
strap next to the centre row, so the crossings nearest that row are already
38 mV down, and the current looks for the next M6 strap along the thin M5. In
the second, up to 11.6 mA per bump point runs along a 1.6 um M9 strap at
0.25 ohm per um. The vias are not the problem: a crossing of the engine strap
with a 0.288 um M6 strap has 16 V5 cuts (0.74 ohm), and the M6 to M7, M7 to M8
and M8 to M9 arrays have 28, 147 and 196 cuts.

The worst spine cell (20.2 mV at 141.97, 90.99 um) sits at the east end of a
row beside ``u_engine2``. The last spine M5 strap stops up to 5.4 um short of
the engine, and that stub of M1 rail alone costs 8 mV.

Grid
''''

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch per rail (um)
     - Cut pitch (um)
   * - M5
     - spine
     - 0.12
     - 2.7
     - default (M1 to M5 stack)
   * - M6
     - spine
     - 0.288
     - 5.4
     - default (V5)
   * - M6
     - over each engine
     - 0.288
     - 1.08
     - default (V5)
   * - M7
     - spine
     - 0.544
     - 10.8
     - 0.078 (V6)
   * - M7
     - over each engine
     - 0.544
     - 2.7
     - 0.078 (V6)
   * - M8
     - whole die
     - 1.6
     - 5.4
     - default (V7)
   * - M9
     - whole die
     - 4.4
     - 21.6
     - 0.114 (V8)

Over the engines a second grid (a macro grid over ``dru_engine`` with
``-grid_over_boundary``) places M6 every 1.08 um and M7 every 2.7 um per
rail. M6 crosses every engine strap whatever the strap pitch, so the top does
not depend on the engine's own grid. With a VDD crossing every 1.08 um, a
point of a strap is never more than 0.54 um from one, and the worst case of
3.3 mA injected halfway between two crossings costs 3.3 mA x 1.04 ohm =
3.4 mV. A pitch of 2.16 um would cost 6.9 mV, which leaves too little for the
rest of the path. M7 at 2.7 um takes the engine's current up to M8 within
2.7 um, and M8 every 5.4 um keeps that distance short over the whole die.

M8 and M9 carry only power, so they are made wide, with the 1.0 um spacing
that the kit asks between wide straps. M8 covers 59% of the die with two
1.6 um straps in each 5.4 um. M9 keeps its 21.6 um pitch, and its VDD straps
keep their centres on the bump columns (9.36 um plus multiples of 43.2 um), so
the bumps of both rails stay 43.2 um apart in the same rows. VSS sits 5.4 um
west of VDD instead of 3.2 um, so its bump columns move 2.2 um west. The outer
M9 straps reach 0.8 um into the die margin (``-allow_out_of_core``). Without
that, pdngen drops the last strap and ``scripts/power_sources.tcl`` loses a
whole column of bumps. The spine M5 pitch is halved to 2.7 um so that no row
end beside an engine is more than 2.7 um of M1 from a strap.

Routing given up
''''''''''''''''

Over an engine the top routes signals only on M6 and M7. In each 1.08 um of
height the two M6 straps and their spacing take 11 of the 17 M6 tracks, which
leaves about 980 M6 tracks across an engine's 177.7 um. In each 2.7 um of
width the two M7 straps take 19 of the 42 M7 tracks, which leaves about 1,170
M7 tracks across its 137.9 um. The first routed top crossed ``u_engine2``
with 80 nets on M6 and 48 on M7, the most of any engine (``u_engine0`` 61
and 40, ``u_engine1`` 22 and 20, ``u_engine3`` 23 and 16). The spine M5
straps at 2.7 um take 7 of the 56 M5 tracks in each pitch, against 3.5 before.

Legs of the new grid
''''''''''''''''''''

.. list-table:: Drop by leg, VDD, new grid over the engines (estimate)
   :header-rows: 1

   * - Leg
     - ``u_engine3`` strap (mV)
   * - Engine M5 strap
     - 5.9
   * - M6
     - 0.4
   * - M7
     - 1.0
   * - M8
     - 0.5
   * - M9 to the bump points
     - 1.3
   * - Vias (V5 to V8)
     - 0.9
   * - Total
     - 10.0

.. list-table:: Worst static IR drop of the top (estimate)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - First grid
     - 6.69% (46.8 mV)
     - 6.19%
     - ``u_engine1`` strap
   * - New grid
     - 1.49% (10.4 mV)
     - 1.31% (9.1 mV)
     - ``u_engine2`` strap, spine cells 7.4 mV at most

The figures come from ``analyze_power_grid`` on the first routed top with its
power wiring rebuilt by this grid, the instance powers of the sign-off run
and the bump points that ``scripts/power_sources.tcl`` finds on the new
straps. The same setup reads 6.69% on the first grid, as sign-off did. The
leg table was taken on a trial grid with 2.0 um M8 and 5.0 um M9 straps,
which read 10.1 mV in place of 10.4 mV. All are estimates until sign-off's ir check has read a top routed
with this grid. The engine strap remains the largest leg, because sign-off
puts each strap's current into one point on a 0.12 um wire.

Clock tree
~~~~~~~~~~

The clock enters at the south edge below the centre strip. The engines are
taken off the top's tree and get a branch of their own: a trunk runs north
from the clock port to the height between the engine pins of one side,
splits west and east, and ends in one buffer beside each engine clock pin,
so every engine sees the same wire. The tree builder then builds the top's
register tree, with the twelve bank clock pins hung on it, and delay
buffers at the port on the early side bring the mean arrival of the top's
registers to the mean arrival of the engines' registers. SRAM clock pins
are left off the macro tree and hung on the nearest leaf of the register
tree at both levels.

The first estimate gave each engine tree 190 to 220 ps. At 63,000 cells and
13,535 flops the built engine tree takes 286 to 392 ps at SS from its clock
pin to its flops and memories (runs/engine-second-pass.rst), and its
timing view gives 229 to 297 ps to its registers. The budget is therefore
as below. The figures of the top come from the first top route on
provisional engine views (runs/top-first-route.rst) and are estimates.

.. list-table::
   :header-rows: 1

   * - Segment
     - First estimate at SS
     - Built at SS
   * - ``clk`` port to engine clock pins
     - 200 to 210 ps
     - 201 to 202 ps
   * - Engine clock pin to its registers (timing view)
     - 190 to 220 ps
     - 229 to 297 ps
   * - ``clk`` port to the top's registers and bank clock pins
     - 390 to 430 ps
     - 447 to 522 ps
   * - ``clk`` port to every register of both levels
     - 390 to 430 ps
     - 430 to 522 ps

The latest sink stays below the 600 ps limit, but the spread of about 90 ps
before OCV gives about 140 ps of skew with 5% OCV on both sides, against the
specification's 100 ps. Both trees spread by about 70 ps on their own, so
the miss stays open until each tree is tightened (design review, row S7).

Skew budget
^^^^^^^^^^^

The specification allows at most 600 ps from the unit's ``clk`` port to any
flop or SRAM clock pin of either level, and 100 ps of skew between them. The
clock report takes skew as the latest late arrival less the earliest early
one, with 5% OCV on each side and no credit for the common path. With every
sink at a latency ``L`` and all sinks inside a window ``W`` wide, skew is
about ``0.1 L + W``. At the built latency of about 530 ps the derate alone
takes 53 ps, so the sinks of both levels together must lie within about
45 ps at SS.

We share those 45 ps out as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget at SS
   * - Engine tree, spread of its flop and SRAM clock pins (routed)
     - 40 ps
   * - Engine mean latency against the top's mean, set by the top's balance stage
     - within 10 ps
   * - Top's flops and bank clock pins around their own mean
     - within 15 ps either side
   * - Both levels together
     - 45 ps, about 98 ps of skew with OCV

The latest sink then sits near 1.05 x 555 = 583 ps, inside the 600 ps limit.
Every ps of latency taken out of either tree gives back 0.1 ps of skew, so a
lower latency helps but the window is what counts.

Read on the routed levels (runs/clock-skew-eco.rst), a sink's own early and
late arrival lie about 13% of its latency apart, not 10%: the early arrival
also sees the faster slews of the minimum analysis. At about 500 ps that is
65 ps, which leaves about 35 ps of window across both levels, and in flat
timing one engine alone already spans about 96 ps from its earliest early
to its latest late register. The routed trees are narrowed by a clock skew
ECO that only delays: clock drivers step from SL to their L twins and then
to their RVT twins, which share footprint and pins, so every wire is kept.
The window it can reach is bounded by the drivers that the earliest sinks
share with the latest ones.

Structure of the engine tree
''''''''''''''''''''''''''''

The engine has 13,535 flops, two source SRAMs and the queue regfile, and 50
clock gates (one for the interpolator history with 896 flops, seven SATD pair
gates of 96, 28 patch row gates of 128, eight sequencer slot gates of 62 or
64 and six source entry gates of 64). The tree builder puts the 50 gates on
a net of their own, ``clk``, which it treats as a macro tree (clusters of up
to 4 within 168 um), and the 7,495 ungated flops on ``clk_regs``, an H-tree
of 865 leaf clusters. Each gated net gets a small tree below its gate. The
memory clock pins are taken off before the tree and hung on the nearest leaf
of ``clk_regs`` afterwards. From the engine pin a sink sits 8 to 11 cells
deep (buffers and gate).

Cause of the spread
'''''''''''''''''''

We read the routed second-pass engine (``final.odb`` with ``final.spef``) at
SS with propagated clocks. Its sinks arrive between 294.5 and 361.5 ps late
(253.9 ps early), mean 326.3 ps. The spread comes from whole branches, not
from the leaves.

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Depth
     - Late arrival, routed SS
   * - Interpolator history gate
     - 896
     - 8
     - 294.5 to 306.5 ps
   * - SATD pair gates, lanes 0 to 3, 5 and 6
     - 576
     - 9
     - 306.9 to 313.9 ps
   * - Patch row gates
     - 3,584
     - 10
     - 304.8 to 347.4 ps
   * - Ungated flops
     - 7,495
     - 11
     - 314.0 to 350.8 ps
   * - Sequencer and source gates, SATD lane 4 gate
     - 984
     - 10
     - 323.7 to 349.6 ps
   * - Queue regfile ``rclk`` and its leaf
     - 13
     - 11
     - 336.4 to 361.5 ps

The gated branches are balanced against ``clk_regs`` only coarsely, so the
history branch lands 25 ps before the bulk and several gates 15 ps after it.
The latest sink and the slew failure have one cause. The regfile's clock
pins were hung on ``clknet_leaf_327_clk_regs``, which also drives ten queue
and sequencer flops, and that leaf reached 101.5 ps of slew at SS (77.8 ps
at TT at ``u_queue.read_pointer[3]`` in sign-off). Sink clustering and
``-balance_levels`` did not change this: a trial with ``-balance_levels``
gave exactly the same arrivals, and one with clusters of 12 within 30 um
gave 328.9 to 394.9 ps on the placement estimate.

Change
''''''

The clock tree stage (flow/cts.tcl) now runs a balance step on the built
tree, ahead of the scan regrouping, on levels whose settings give
``clock_balance_passes``:

* Every memory clock pin gets a copy of its leaf driver, fed from the net
  above the leaf, so it no longer loads a leaf of flops.
* A branch is a clock gate with all its sinks, or else one leaf. On each
  pass the sink arrivals are read with the placement estimate. A branch
  whose mean lies more than 8 ps before the median gets a ``BUFx4`` SLVT
  ahead of its gate or leaf driver. A branch more than 14 ps after it moves
  its head one net up the tree, once at most, and may be delayed again on a
  later pass if that overshoots. Up to five passes run.

Results
'''''''

Arrivals at SS on the placement estimate, right after the tree, from a copy
of the stage that stops after the balance step and starts from the second
pass's ``place.odb``. The routed second pass is given for comparison.

.. list-table::
   :header-rows: 1

   * - Tree
     - Late arrival
     - Spread
     - Mean
     - Worst clock pin slew
   * - Second pass, routed
     - 294.5 to 361.5 ps
     - 67.0 ps
     - 326.3 ps
     - 101.5 ps
   * - Second pass, estimate
     - 331.3 to 395.1 ps
     - 63.8 ps
     - 358.7 ps
     - 92.6 ps
   * - Balanced, estimate
     - 352.3 to 375.5 ps
     - 23.2 ps
     - 361.9 ps
     - 32.4 ps

The balance step added 122 buffers (four of them for the memories) and
moved 16 branch heads up a level. Five passes ran, with the sinks at 330.9
to 385.9 ps before the first and 350.9 to 374.2 ps after the last. The mean
rose by 3 ps and the latest sink came down by 20 ps. The memories now
arrive at 371.1 to 371.5 ps, inside the flops' range.

The placement estimate reads about 32 ps above the routed tree in mean and
34 ps at the latest sink, with about the same spread (63.8 against 67.0 ps).
We therefore expect the balanced tree to route at about 330 ps mean with a
spread of 25 to 30 ps, inside the 40 ps budget. Timing repair, the global
route and the detailed route still have to run on it, so the routed figure,
the hold buffer count and the clock slew at TT in sign-off are not measured
yet.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

Each boundary path runs between a register inside the engine at its spine edge
and a register of the top in the centre strip. Of the 909 ps period we take
off 27 ps of setup uncertainty and 80 ps of skew between the levels, which
leaves 802 ps to share. We estimate each side with the figures of the window
read pipeline. The engine side is about 100 ps for a flop driving a pin and 55
ps for a pin into a flop. The top side has the wire from the spine edge of the
engine to its register, 85 um across the gap and half the spine plus up to 30
um along the strip, at most 260 ps. We give every engine port the same delay,
45% of the period (409 ps), counted from the mean clock arrival. The top then
has 409 - 80 = 329 ps for its side, which covers the largest estimate, and the
engine has 909 - 27 - 409 = 473 ps, more than four times its own. A single
figure keeps the engine's view and the top's constraints simple, and the
routed top's flat timing shows whether any port needs a different split.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top register
     - Top estimate
     - Engine budget
   * - ``win_req_*`` out
     - Request queue head, 115 um
     - 209 ps (wire 94, queue multiplexer 60, capture 55)
     - Output delay 45% (409 ps)
   * - ``win_req_credit`` in
     - Credit register, 115 um
     - 194 ps (launch 100, wire 94)
     - Input delay 45% (409 ps)
   * - ``win_rsp_*`` in
     - Crossbar output register, 115 um
     - 194 ps
     - Input delay 45% (409 ps)
   * - ``blk_*`` in
     - Decoder dispatch register, 115 um
     - 194 ps
     - Input delay 45% (409 ps)
   * - ``src_*`` in
     - Distributor register, shared by all four engines, 160 um
     - 260 ps (launch 100, wire 130, fanout 30)
     - Input delay 45% (409 ps)
   * - ``res_valid``, ``res_data``, ``res_last``, ``res_ctu``,
       ``res_*_word`` out
     - Result merge input register, 115 um
     - 209 ps (wire 94, merge select 60, capture 55)
     - Output delay 45% (409 ps)
   * - ``res_ready`` in
     - Result merge, 115 um
     - 194 ps
     - Input delay 45% (409 ps)
   * - ``rst_n`` in
     - Engine reset register, 115 um
     - 194 ps
     - Input delay 45% (409 ps)
   * - ``scan_*``
     - Top chain segment
     -
     - 30% of the period in mode ``shift``

As an example, at the request port the engine has 909 - 27 - 409 = 473 ps for
its register and pin driver, and the top has 409 - 80 = 329 ps for the wire
and the queue head (209 ps estimated). The minimum delay of the engine ports
is 0, and hold at the port registers is repaired inside the engine.

Top I/O budgets
~~~~~~~~~~~~~~~

The stated delay of each interface applies to its ready signal in the other
direction too. Port drivers are ``BUFx2_ASAP7_75t_L`` and output loads are 10
fF. Budgets count from the mean clock arrival at the port registers. The top
has 882 ps less the budget for its part of each path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget
     - Left inside
     - First or last register
     - Estimate
   * - ``fill_valid``, ``fill_addr``, ``fill_data``
     - North
     - Input 455 ps
     - 427 ps
     - Fill input register, north end of the centre strip
     - 70 ps
   * - ``fill_ready``
     - North
     - Output 455 ps
     - 427 ps
     - Fill ready register
     - 130 ps
   * - ``cmd_valid``, ``cmd_data``
     - West
     - Input 365 ps
     - 517 ps
     - Command input register, west part of the centre strip
     - 185 ps
   * - ``cmd_ready``
     - West
     - Output 365 ps
     - 517 ps
     - Command ready register
     - 250 ps
   * - ``src_valid``, ``src_data``
     - West
     - Input 320 ps
     - 562 ps
     - Source input register, west part of the centre strip
     - 185 ps
   * - ``src_ready``
     - West
     - Output 320 ps
     - 562 ps
     - Source ready register
     - 250 ps
   * - ``res_valid``, ``res_data``
     - East
     - Output 410 ps
     - 472 ps
     - Result output register, east part of the centre strip
     - 250 ps
   * - ``res_ready``
     - East
     - Input 410 ps
     - 472 ps
     - Result output register enable
     - 245 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``
     - South
     - 30% of the period
     -
     -
     -

The west and east estimates include the 85 ps unbuffered crossing of an engine
and about 53 um from the engine edge into the centre strip.
