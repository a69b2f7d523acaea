Clock tree of the engine
========================

We ran ``make engine-cts`` on the placed engine (63,158 cells, 13,535 flops,
50 clock gates). The stage takes the memory clock pins off the tree, builds
the tree with the wire estimate on M5, hangs each memory on the nearest leaf
of the register tree, reads the constraints again on the built tree, and
repairs setup and hold at SS and FF in one session. Latencies below are from
the engine's ``clk`` pin with the placement's wire estimate.

LVT tree
--------

The first tree used LVT buffers (``BUFx12f`` root, ``BUFx4`` to ``BUFx12f``)
and kept the clock gates that synthesis chose (``ICGx2`` LVT). The tree
builder put the 50 gates on a tree of their own, named ``clk``, and the flops
on ``clk_regs``. Our own step hung the memories on a leaf of ``clk``, which
is the gates' tree, so they were clocked ahead of every flop::

    277.61         network latency u_source.slots[1].u_sram.u_macro/clk
            416.77 network latency u_sequencer.slot_lambda[1][3]$_DFF_P_/CLK
    ---------------
    277.61  416.77 latency
            139.16 skew

The flops alone arrived between 358 and 416 ps at SS. The branches behind a
clock gate were the late ones (``u_sequencer.slots[*].low_clock`` at 415 ps),
and the tree builder then delayed the free branch by 14 buffers to match
them. Hold repair at 10 ps of margin found 7,289 endpoints and inserted 9,706
buffers (6.2% of the area). The stage then stopped in its own report, on a
property that this OpenSTA does not have per corner, so no database was kept.

SLVT tree
---------

Three changes followed. The gates are swapped to ``ICGx5`` SLVT before the
tree is built, the buffers are SLVT (``BUFx16f`` root, ``BUFx4`` to
``BUFx12f``), and sink clustering is left to the tool. A memory now joins a
leaf of ``clk_regs`` where that tree exists. The run reads::

    277.76         network latency u_interpolator.h_filters[0].u_quarter.negative[2]$_DFF_P_/CLK
            371.51 network latency u_source.slots[0].u_sram.u_macro/clk
    ---------------
    277.76  371.51 latency
             93.75 skew

The flops now arrive between 310 and 370 ps (late, SS), with nine in ten
between 320 and 350 ps. The latest is again a gated branch
(``u_sequencer.slots[3].low_clock``, 358 ps on average). The source SRAM of
slot 0 is 37 um from the nearest leaf driver, and its clock pin is the
latest sink of all. Hold repair found 7,084 endpoints and inserted 8,666
buffers. Most are flop to flop paths with no logic, which the FF corner
fails by a few ps once OCV and the 8 ps of uncertainty act on 70 ps of skew.

.. list-table::
   :header-rows: 1

   * - Run
     - Latency SS (ps)
     - Latency FF (ps)
     - Setup WNS (ps)
     - Hold buffers
     - Cells
     - SLVT
   * - LVT tree
     - 278 to 417
     - 177 to 246
     - +20.3 (SS)
     - 9,706
     - (not kept)
     - (not kept)
   * - SLVT tree and gates
     - 278 to 372
     - 174 to 243
     - +20.1 (SS)
     - 8,666
     - 77,261
     - 6.0%

Against the plan
----------------

The plan gives the engine's tree 190 to 220 ps. The tree builder reaches
about 330 ps at SS with SLVT throughout, so with the top's 200 to 210 ps to
the engine pins every engine flop sits near 530 ps from ``clk``, against the
specification's limit of 600 ps. The plan's window of 390 to 430 ps cannot
hold with this tree, and the top's flops and banks have to be balanced to
about 530 ps instead. The margin left to 600 ps is then about 70 ps.

Not done: a tree of our own (trunk or mesh) to reach the plan's figure, and
a closer clock source for the slot 0 SRAM.
