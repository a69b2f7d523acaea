Atitlan-DRU interface
=====================

This document specifies what is seen at the ports of ``dru_top`` and of the
``dru_engine`` partition, the registers that the command stream writes and
reads back, and the result that each block produces. Everything a testbench
needs to check the unit is here. The reference model in ``model/`` computes
the same results bit for bit.

All ports are synchronous to the rising edge of ``clk``. A transfer on a
valid/ready interface happens in a cycle where both valid and ready are high.
A sender never drops valid or changes data while valid is high and ready is
low. Samples are 8-bit unsigned, and sample ``i`` of a bus lies in bits
``8*i+7`` to ``8*i``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``
     - 1
     - in
     - The only functional clock, 909 ps in mode ``func`` and 10 ns in mode ``shift``.
   * - ``rst_n``
     - 1
     - in
     - Reset, active low. Asserted asynchronously, released synchronously inside the unit.
   * - ``fill_valid``, ``fill_ready``
     - 1, 1
     - in, out
     - Window fill handshake.
   * - ``fill_addr``
     - 11
     - in
     - Window (bit 10), window row (bits 9 to 4) and physical column pair (bits 3 to 0).
   * - ``fill_data``
     - 256
     - in
     - 32 samples of one window row.
   * - ``cmd_valid``, ``cmd_ready``
     - 1, 1
     - in, out
     - Command handshake.
   * - ``cmd_data``
     - 64
     - in
     - One packet: a block descriptor, a lambda write, an origin write or a readback request.
   * - ``src_valid``, ``src_ready``
     - 1, 1
     - in, out
     - Source-sample handshake.
   * - ``src_data``
     - 128
     - in
     - 16 samples of the current view.
   * - ``res_valid``, ``res_ready``
     - 1, 1
     - out, in
     - Result handshake.
   * - ``res_data``
     - 64
     - out
     - One result beat or readback response.
   * - ``scan_en``
     - 1
     - in
     - Scan enable, 1 in mode ``shift`` and 0 in mode ``func``.
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - Scan chains. ``scan_out`` is 0 in the RTL and is driven by the stitched chains after scan insertion.

Windows
-------

The unit holds two reference windows of 64 rows each. The inter-view window
(window 0) is 512 samples wide and the temporal window (window 1) is 256
samples wide. Both are circular in the horizontal direction. A window is
divided into column words of 16 samples and column pairs of 32 samples.

.. list-table::
   :header-rows: 1

   * - Window
     - Width
     - Column words
     - Column pairs
     - Banks
   * - 0, inter-view
     - 512
     - 32
     - 16
     - 8
   * - 1, temporal
     - 256
     - 16
     - 8
     - 4

Picture column word ``W`` (picture columns ``16*W`` to ``16*W+15``) is held
in physical word ``W mod 32`` of window 0, or ``W mod 16`` of window 1.
Physical words ``2p`` and ``2p+1`` form physical pair ``p``. Each window has an
origin: ``origin_x`` in units of 32 picture columns and ``origin_y`` in
picture rows. Window column ``u`` (0 to width-1) is picture column
``32*origin_x + u`` and window row ``v`` (0 to 63) is picture row
``origin_y + v``.

Each physical pair has two states. A pair is *stale* while its contents are
not the picture pair that the current origin puts there. A pair is *armed*
while it waits for its refill. After reset every pair of both windows is stale
and none is armed.

Fill stream
-----------

A fill beat writes 32 samples into window row ``fill_addr[9:4]`` of physical
pair ``fill_addr[3:0]`` of window ``fill_addr[10]``. Samples 0 to 15 go to
physical word ``2p`` and samples 16 to 31 to word ``2p+1``. In window 1,
``fill_addr[3]`` must be 0.

The fill port takes beats into a buffer of two beats, and ``fill_ready``
falls when the buffer is full. ``fill_ready`` comes from a register, so it
tells of room in the buffer, not of the offered beat. A beat is written
only when its pair is armed and no dispatched block that has not retired
reads that pair. Until then it waits at the head of the buffer, and the
beats behind it wait too. After the 64th beat to an armed pair, the pair is
neither stale nor armed. The 64 beats of a pair may come in any row order,
but each row exactly once, and fills must arrive in the order of the origin
writes that arm their pairs. A beat to a pair that is not armed waits until
an origin write arms it, so a fill sent ahead of its origin write is held in
the buffer and written only after that origin write.

Source stream
-------------

The source stream carries 64x64-sample CTUs of the current view, 256 beats
each, in raster order: beat ``k`` holds row ``k / 4`` and columns
``16*(k mod 4)`` to ``16*(k mod 4)+15``. After reset the first CTU has CTU
number 0 and each following CTU has the next number modulo 4. CTU number
``n`` is held in source slot ``n mod 2`` of every engine.

The first beat of a CTU is accepted only when its slot is free. A slot is
free after reset, and again once the CTU in it is released. The slot is
marked loaded with its CTU number after the 256th beat. A CTU is released
when the descriptor that carries its last-block flag has been dispatched and
every dispatched block of that CTU number has retired.

Command stream
--------------

Bits 63 and 62 of ``cmd_data`` give the packet type. Packets take effect in
stream order. Reserved bits are written as 0 and ignored.

.. list-table:: Block descriptor (type 0)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:62
     - type
     - 0
   * - 61:60
     - ctu
     - CTU number of the block
   * - 59
     - last
     - 1 on the last descriptor of its CTU
   * - 58:50
     - bx
     - Picture block column (units of 8 columns)
   * - 49:42
     - by
     - Picture block row (units of 8 rows)
   * - 41:36
     - qp
     - Index into the lambda table
   * - 35:25
     - dvx
     - Inter-view seed, horizontal, signed integer samples
   * - 24:20
     - dvy
     - Inter-view seed, vertical, signed integer samples
   * - 19:10
     - mvx
     - Temporal seed, horizontal, signed integer samples
   * - 9:3
     - mvy
     - Temporal seed, vertical, signed integer samples
   * - 2:0
     - reserved
     -

The block lies at columns ``bx mod 8`` and rows ``by mod 8`` of its CTU, in
units of 8 samples.

.. list-table:: Lambda write (type 1)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 61:56
     - index
     - Table entry, 0 to 63
   * - 15:0
     - lambda
     - Unsigned, 8 fractional bits

.. list-table:: Origin write (type 2)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 61
     - window
     - 0 inter-view, 1 temporal
   * - 60:53
     - origin_x
     - Picture column of window column 0, in units of 32
   * - 52:42
     - origin_y
     - Picture row of window row 0

.. list-table:: Readback request (type 3)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 61:55
     - address
     - Register address

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Value in the response (bits 31:0)
     - Reset
   * - 0x00 to 0x3F
     - lambda[index]
     - lambda in bits 15:0
     - 0
   * - 0x40
     - inter-view origin
     - origin_y in bits 18:8, origin_x in bits 7:0
     - 0
   * - 0x41
     - temporal origin
     - origin_y in bits 18:8, origin_x in bits 7:0
     - 0
   * - 0x42
     - stale pairs
     - window 1 in bits 23:16, window 0 in bits 15:0
     - all ones
   * - other
     - none
     - 0
     -

Origin write
~~~~~~~~~~~~

An origin write changes the origin of one window. Every physical pair whose
picture pair is in the new window range but not in the old one is made stale
and armed, and its row count starts at 0. The window range is picture pairs
``origin_x`` to ``origin_x + 15`` in window 0 and to ``origin_x + 7`` in
window 1. Ranges do not wrap at 256, so a move from ``origin_x`` 250 to 4
arms every pair. When ``origin_y`` changes, or on
the first origin write of the window after reset, every pair of that window
is made stale and armed. An origin write is held while every earlier
packet has not taken effect, and while any pair of its window is still
armed, so the refills of two origin writes of
one window never overlap. An origin moves in steps of 32 samples, which is
why a fill beat always writes one whole physical pair.

Descriptor dispatch
~~~~~~~~~~~~~~~~~~~

The decoder converts the seeds to window coordinates with the origins in
force when it reaches the descriptor (``W`` is the window width):

* ``x = 8*bx + dvx - 32*origin_x``, clamped to 0 to ``W-8``;
* ``y = 8*by + dvy - origin_y``, clamped to 0 to 56;
* the *clamped* flag is set when either clamp changed its value;
* the *edge* flag is set when ``x-4 < 0``, ``x+11 > W-1``, ``y-4 < 0`` or
  ``y+11 > 63``;
* the block reads window words ``s`` and ``s+1``, where
  ``s = min(max(floor((x-4)/16), 0), W/16-2)``.

The temporal window uses ``mvx``, ``mvy`` and its own origin alike. After
reset, each window needs an origin write ahead of the first descriptor, since
a descriptor that reads a stale pair which no origin write has armed waits
for good.

Like ``fill_ready``, ``cmd_ready`` comes from a register. A packet that must
wait is held inside the port, every packet behind it waits, and
``cmd_ready`` falls once the port's registers are full. The port holds at
most two packets, a descriptor that waits for dispatch and the packet behind
it. A descriptor is held while its CTU number is not loaded in
its slot, while any physical pair that it reads in either window is stale, or
while no engine has a free queue entry. It is then dispatched to the engine
with the most free queue entries (the lowest engine number on a tie), with
the lambda table entry ``qp`` in force at that moment. A later lambda or
origin write therefore never changes a block that was dispatched before it.

Readback
~~~~~~~~

A readback request is answered with one beat on the result stream. Its value
is the register as it stands once every packet before it has taken effect.
Fills change the stale pairs register at any time, so its value is taken in
some cycle between that moment and the response.

Result stream
-------------

Each block gives two beats, the inter-view result and then the temporal
result, one after the other with no other beat between them. Blocks
dispatched to one engine come out in dispatch order, and readback responses
come in request order. The order between blocks of different engines, and
between results and readback responses, is free. A block retires when its
second beat is accepted.

.. list-table:: Result beat (kind 0 inter-view, kind 1 temporal)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:62
     - kind
     - 0 or 1
   * - 61:53
     - bx
     - From the descriptor
   * - 52:45
     - by
     - From the descriptor
   * - 44:31
     - vx
     - Refined horizontal vector in quarter samples, signed, relative to the block
   * - 30:21
     - vy
     - Refined vertical vector in quarter samples, signed, relative to the block
   * - 20
     - clamped
     - The seed was clamped into the window
   * - 19
     - edge
     - The patch reaches beyond the window, so some of its rows or columns
       repeat the nearest window row or column (set even where the repeated
       samples meet a zero tap)
   * - 18
     - reserved
     - 0
   * - 17:0
     - cost
     - Cost of the chosen vector

``vx`` is ``4*(x + 32*origin_x - 8*bx) + dx`` and ``vy`` is
``4*(y + origin_y - 8*by) + dy``, each kept to its field width in two's
complement, where ``(dx, dy)`` is the chosen offset below.

.. list-table:: Readback response (kind 2)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:62
     - kind
     - 2
   * - 61:55
     - address
     - From the request
   * - 54:32
     - reserved
     - 0
   * - 31:0
     - value
     - The register

Result computation
------------------

For each window the block is compared with a patch of 16 by 16 window
samples. Patch sample ``P[a][b]`` (``a``, ``b`` from 0 to 15) is window row
``clamp(y-4+a, 0, 63)`` and window column ``clamp(x-4+b, 0, W-1)``. The source
block ``S[i][j]`` (``i``, ``j`` from 0 to 7) is CTU row ``8*(by mod 8)+i`` and
column ``8*(bx mod 8)+j``. The HEVC luma filter coefficients are

.. list-table::
   :header-rows: 1

   * - Phase
     - Taps
   * - 1/4
     - -1, 4, -10, 58, 17, -5, 1, 0
   * - 1/2
     - -1, 4, -11, 40, 40, -11, 4, -1
   * - 3/4
     - 0, 1, -5, 17, 58, -10, 4, -1

``POSITIONS`` horizontal offsets ``k`` are tried, from ``-(POSITIONS-1)/2``
to ``+(POSITIONS-1)/2`` quarter samples (``POSITIONS`` is 7). For offset
``k``, ``n = floor(k/4)`` and the phase is ``f = k - 4n``. The prediction is

* ``pred[i][j] = P[4+i][4+n+j]`` when ``f`` is 0;
* ``pred[i][j] = clip((sum_t c[f][t] * P[4+i][1+n+j+t] + 32) >> 6)``
  otherwise, for ``t`` from 0 to 7.

Then the two vertical neighbours ``m = -1`` and ``m = +1`` of the best
horizontal offset ``kb`` (phase ``fb``, ``nb = floor(kb/4)``) are tried.
With ``q = floor(m/4)`` and the vertical phase ``g = m - 4q``:

* when ``fb`` is 0,
  ``pred[i][j] = clip((sum_t c[g][t] * P[1+q+i+t][4+nb+j] + 32) >> 6)``;
* otherwise, with
  ``h[r][j] = sum_t c[fb][t] * P[r][1+nb+j+t]`` for every patch row ``r``,
  ``pred[i][j] = clip((((sum_t c[g][t] * h[1+q+i+t][j]) >> 6) + 32) >> 6)``.

``clip`` limits to 0 to 255 and ``>>`` is an arithmetic shift. These are the
HEVC luma sample interpolation steps for 8-bit samples with the default
uni-directional weighting.

The cost of a candidate ``(dx, dy)`` is
``satd(S - pred) + ((lambda * (bits(dx) + bits(dy))) >> 8)``. ``satd`` of
the 8x8 difference is the sum over its four 4x4 quarters of
``(sum |H * D * H| + 1) >> 1``, with ``H`` the 4x4 Hadamard matrix.
``bits(v)`` is the length of the signed Exp-Golomb code of ``v``: 1 for 0, 3
for 1 and -1, 5 for 2, 3, -2 and -3, 7 for 4 and -4.

The best horizontal offset is the one with the lowest cost, taken in the
order 0, -1, +1, -2, +2 and so on on a tie. The chosen offset is then the
lowest cost among ``(kb, 0)``, ``(kb, -1)`` and ``(kb, +1)``, in that order
on a tie, and the result carries it with its cost.

Reset
-----

``rst_n`` clears every register of the unit except the window and source
SRAM contents: the lambda table, both origins, every pair stale and none
armed, both source slots free with the next CTU number 0, every queue empty,
every credit returned. The minimum pulse is 16 cycles of ``clk``. From
``rst_n`` falling, ``fill_ready``, ``cmd_ready``, ``src_ready`` and
``res_valid`` are low within the bounded delay of the reset path and stay low
until the logic behind them has left reset, at most 4 cycles after
``rst_n`` rises. A transfer offered in the cycle after ``rst_n`` rises is
therefore taken once the ready rises, and a transfer in progress when
``rst_n`` falls is lost. Results of blocks in flight are lost, and packets
not yet accepted must be sent again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Fill beat and reads of the same pair
     - The fill waits until no dispatched block reads the pair. A descriptor
       that reads a stale pair waits until the refill is complete. A block
       always sees either the old picture pair or the new one, never a mix.
   * - Fill beat sent ahead of its origin write
     - The beat waits until the origin write arms its pair.
   * - Two engines on one bank pair
     - The arbiter grants one per cycle in rotating order per window, and the
       other waits. Results do not depend on the order.
   * - Loader and engines on one bank
     - The loader is one more requester in the same rotation.
   * - Descriptor against a pending refill
     - The descriptor waits, and so does the rest of the command stream.
   * - Lambda or origin write against blocks in flight
     - Blocks dispatched earlier keep the values they were dispatched with.
   * - Origin write while a refill is pending
     - The origin write waits until every armed pair of its window is full.
   * - Readback against results
     - The order on the result stream is free.
   * - Source slot reuse
     - The next CTU with the same slot waits until the slot is released.
   * - Descriptor ahead of its source CTU
     - The descriptor waits until its CTU is loaded.
   * - Reset during a transfer
     - The transfer is lost on both sides, and every ready is low until the
       logic has left reset.

Engine partition ports
----------------------

``dru_engine`` has no parameter that an instance sets. Every port is
registered inside the engine. ``rst_n`` of the engine is a synchronous reset,
driven from a register of the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - Clock, synchronous reset (active low)
   * - ``blk_valid``
     - 1
     - in
     - A descriptor is written into the queue. The top never sends more
       descriptors than the queue has free entries, and never sends one
       engine descriptors in two consecutive cycles.
   * - ``blk_data``
     - 128
     - in
     - Engine descriptor, below
   * - ``src_valid``
     - 1
     - in
     - Source write
   * - ``src_slot``, ``src_addr``, ``src_data``
     - 1, 8, 128
     - in
     - Slot, beat number and samples of one source beat
   * - ``win_req_valid``
     - 1
     - out
     - A window read request. The engine sends one only while it holds a credit.
   * - ``win_req_window``, ``win_req_row``, ``win_req_word``
     - 1, 6, 5
     - out
     - Window, window row and first physical word of a 32-sample read
   * - ``win_req_credit``
     - 1
     - in
     - One credit returned, from a register of the top, one cycle after
       each grant. The engine starts with 4 after reset.
   * - ``win_rsp_valid``
     - 1
     - in
     - A response, in request order
   * - ``win_rsp_data``
     - 256
     - in
     - Even-bank word in bits 127:0, odd-bank word in bits 255:128
   * - ``res_valid``, ``res_ready``
     - 1, 1
     - out, in
     - Result handshake
   * - ``res_data``
     - 64
     - out
     - Result beat as on the top's result stream
   * - ``res_last``
     - 1
     - out
     - The beat is the second of its block
   * - ``res_ctu``, ``res_inter_word``, ``res_temporal_word``
     - 2, 5, 4
     - out
     - CTU number and first physical words of the retiring block, valid with ``res_last``
   * - ``scan_en``
     - 1
     - in
     - Scan enable
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - Scan chains, ``scan_out`` 0 in the RTL

A response to a request for physical word ``c`` and row ``r`` carries words
``c`` and ``c+1`` (modulo the window's words). Word ``c`` lies in bank
``(c + r) mod N``, so it is in the low half when ``c + r`` is even and in the
high half when it is odd.

.. list-table:: Engine descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127:126
     - ctu
     - CTU number
   * - 125:117
     - bx
     - From the command
   * - 116:109
     - by
     - From the command
   * - 108:95
     - inter_vx
     - ``4*(x + 32*origin_x - 8*bx)``, 14 bits
   * - 94:85
     - inter_vy
     - ``4*(y + origin_y - 8*by)``, 10 bits
   * - 84:71
     - temporal_vx
     - As ``inter_vx``
   * - 70:61
     - temporal_vy
     - As ``inter_vy``
   * - 60
     - order
     - 0: inter-view window first, 1: temporal window first
   * - 59
     - slot
     - Source slot
   * - 58:56
     - block_col
     - ``bx mod 8``
   * - 55:53
     - block_row
     - ``by mod 8``
   * - 52:37
     - lambda
     - From the table
   * - 36:32
     - inter_word
     - First physical word of window 0, ``(2*origin_x + s) mod 32``
   * - 31:26
     - inter_first
     - ``x - 4 - 16*s``, signed, for window 0
   * - 25:20
     - inter_y
     - ``y`` of window 0
   * - 19
     - inter_clamped
     -
   * - 18
     - inter_edge
     -
   * - 17:14
     - temporal_word
     - First physical word of window 1, ``(2*origin_x + s) mod 16``
   * - 13:8
     - temporal_first
     - As ``inter_first``
   * - 7:2
     - temporal_y
     -
   * - 1
     - temporal_clamped
     -
   * - 0
     - temporal_edge
     -

For window ``w``, patch row ``a`` is read from window row
``clamp(y-4+a, 0, 63)`` at the first physical word, and patch sample ``b`` of that row is
sample ``clamp(first + b, 0, 31)`` of the 32 samples of words ``s`` and
``s+1``. The decoder sets ``order`` to the engine number's low bit, so
engines 0 and 2 read the inter-view window first and engines 1 and 3 the
temporal one.

The engine reads its source block from slot ``slot`` at beats
``(8*block_row + i)*4 + block_col/2``, taking samples
``8*(block_col mod 2)`` to ``8*(block_col mod 2)+7``.

The engine queue holds 32 descriptors. The top counts each engine's free
entries, one less at each dispatch and one more at each beat with
``res_last`` accepted. The top holds one result beat, shared by the engines
and readback, between the engines' result ports and the result stream, so an
engine's count can rise while its block's second beat still waits for
``res_ready``.
