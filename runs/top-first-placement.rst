First placement of the top
==========================

We ran ``make top`` after the engine's abstract (``make abstract``): the LEF
of the placed engine's outline, pins and obstructions, and its Liberty views
at SS, TT and FF, each written in a session of its own from the functional
SDC without its port drivers. Timing is at SS with the placement's wire
estimate, 5% OCV and 27 ps of setup uncertainty, on ideal clocks, and the
engines are timed through their views.

Floorplan
---------

The engine came out at 137.8 x 177.7 um, so the top is 488.2 x 366.1 um
(4:3) rather than the plan's 384 x 288 um. Two engines and a channel of
6.4 um fill the height on each side, which leaves a spine of 208 um. The
banks stand in four columns at x = 156.4, 190.9, 280.4 and 315.4 um, with
their rows at y = 28.1, 140.4 and 250.6 um. Even banks are in the west half,
odd banks in the east half. The centre strip between the inner columns is
72.7 um wide.

Scan stitching removed two engines
----------------------------------

In the first run two engines were missing from the placed database, and the
floorplan check stopped on them::

    pass  u_engine0 in R0
    pass  u_engine1 in MY
    Error: check_floorplan.tcl, 220 invalid command name "NULL"

At the top each ``scan_out`` bit is driven by an engine, not by a tie cell as
in the engine. The stitching step took the only remaining driver of the old
``scan_out`` net for a tie and deleted it, which deleted ``u_engine2`` and
``u_engine3``. The step now removes only a buffer or tie cell, and at the top
it puts the top's segment of each chain in front of the engine input that
``scan_in`` fed.

Result
------

With ``repair_timing`` aiming 30 ps past the period, as in the engine, the
latest run reads::

    wns max 0.0
    tns max 0.0
      48.1   4 rst_sync_n$_DFF_PN0_/QN -> fill_ready
      58.0  13 src_valid -> u_source_distributor.ready_q$_SDFF_PN0_/D

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Design area (um2)
     - SLVT
   * - two engines lost by the stitching
     - +19.3
     - 0
     - 24,826
     - 70,381
     - 2.5%
   * - all four engines
     - +33.8
     - 0
     - 24,725
     - 119,342 (68%)
     - 2.5%
   * - repaired to 30 ps past the period
     - +48.1
     - 0
     - 24,725
     - 119,342 (68%)
     - 2.5%

The first row is not a valid result, since half of the engine paths were
missing. Design area counts the engines and banks. Global placement ended at
an overflow of 0.10, ``repair_design`` fixed 53 slew violations, and
``repair_timing`` found no setup violation. On 6 threads the stages took
14 s (synthesis), 4 s (floorplan), 14 s (power grid), 192 s (global
placement) and 47 s (placement), and the engine's views 35 s. ``make check-floorplan-top`` passes its 26 items, and
``signoff run signoff/dru_top.toml --early build/dru_top/synth.v`` gives
SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed.

The paths inside the engines are not in these figures, and the engine views
rest on its placed database with ideal clocks, so the slack is an estimate.
Not run: clock tree, routing, hold and flat timing across both levels.
