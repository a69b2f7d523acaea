Global route of the engine
==========================

We ran ``make engine-global-route`` on the engine with its built tree. The
stage routes M2 to M5 (clock nets M4 and M5), repairs slew, capacitance,
setup and hold on the routed parasitics at SS and FF, and reroutes what the
repairs touched.

Unbuffered scan enable
----------------------

The first run did not end. Its ``repair_design`` was still on one net after
15 minutes, inserting one repeater at a time and rerouting after each. A
separate session on the same database showed the net::

    Net scan_en
     Number of loads: 13585
    u_patch.stored[1][73]$_DFF_P_/SE      320.00 120492.63 -120172.63 (VIOLATED)

The scan enable reaches every scan flop straight from its port. Placement
repair passes over it, since the functional constraints hold it at 0 by case
analysis, so it arrived at global route with 120 ns of slew. The tree stage
now lifts the case analysis and runs ``repair_design`` before the tree is
built, which inserted 1,033 buffers on that net (1.9% of the area). The
constraints are read again once the tree is built, so timing is unchanged.

Detours round the memories
--------------------------

The same session also showed why the stage needs its own slew repair. The
worst path at global route, before any repair, was::

      3   78.3 1004.1  271.3  788.5 ^ u_source.data_slot$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      9   42.6  705.6  433.8 1222.3 v _090814_/Y (INVx1_ASAP7_75t_L)
                            -757.4   slack (VIOLATED)

The engine routes only to M5, and the source SRAMs and the regfile block M1
to M4, so every horizontal wire between the SRAM channels and the logic runs
round the macros. Placement saw none of that wire.

Repair at global route
----------------------

We then ran ``repair_design``, ``repair_timing -setup`` and ``repair_timing
-hold`` on the global route's parasitics. Each inserted buffer reroutes its
nets at once (``updateDirtyRoutes`` under ``resizeToTargetSlew`` and
``makeHoldDelay`` in the stack), and after 21 minutes the stage was still in
its first repair. A second session of the earlier run had been left running
beside it, writing to the same log, so its figures in that log are not used
here. We stopped both, and the stage now routes and reports only. Repair on
routed parasitics is not done in this flow yet.

Result
------

The routing itself is clean of overflow::

    Total          2008393        769414           38.31%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:02:34

The timing is not. The clock tree that met its budget on the placement
estimate has a leaf near the source SRAMs whose feed runs about 330 ps::

        12   77.6   17.4   22.7  298.5 ^ clkbuf_6_43__f_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         8    9.3   59.6  328.5  627.0 ^ clkbuf_leaf_225_clk_regs/Y (BUFx8_ASAP7_75t_SL)
                  59.6    1.4  628.4 ^ u_source.data_slot$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The flops of ``u_source`` are therefore clocked up to 628 ps at SS against
287 ps for the earliest, and the skew alone fails hold on the scan paths
between them and setup from ``u_source.data_slot`` to ``u_source.row``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS WNS / TNS (ps)
     - Hold SS WNS (ps)
     - Hold FF WNS / TNS (ps)
     - Clock SS (ps)
     - Overflow
   * - tree, placement estimate
     - +20.1 / 0
     - met
     - met (10 ps margin)
     - 278 to 371
     - not run
   * - global route
     - -416.4 / -70,547
     - -222.1
     - -242.0 / -23,729
     - 287 to 628
     - 0

We took the clock nets' layers for the cause first, since they are held to
M4 and M5 and M4 is blocked over the macros. A session of its own on the
same tree with clock nets on M2 to M5 read::

     8    9.3   45.5  225.0  534.7 ^ clkbuf_leaf_225_clk_regs/Y (BUFx8_ASAP7_75t_SL)
    wns max -361.13
    worst slack min -112.01

That takes 90 ps off the late leaf, and the wire from its parent
``clkbuf_6_43__f_clk_regs`` still costs 225 ps. The leaf buffer stands with
its flops by the SRAMs, far from its parent, and the wire between runs
round the macros. The flow keeps M4 and M5 for now. Not tried yet: a leaf
buffer placed at the mouth of the channel, a wider channel, and clustering
that keeps the SRAM channel's flops under one nearby parent.
