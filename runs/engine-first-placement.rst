First placements of the engine
==============================

We ran ``make engine`` (synthesis, floorplan, power grid, global placement
with scan stitching, then repair and detailed placement) on the first
complete RTL. Timing is at SS, 0.63 V, 100 C, with the placement's wire
estimate, 5% OCV and 27 ps of setup uncertainty, on ideal clocks.

LVT and RVT
-----------

With the synthesis mapped on LVT and RVT, the placed engine missed 909 ps
widely. The report of the second run, the first with register names, read::

    wns max -246.4
    tns max -139176.2
      -246.4  25 u_sequencer.response_field[1]$_SDFFE_PN0P_/QN -> u_patch.aligned[4]$_DFF_P_/D

The endpoints failed in many groups at once, not on one long path:

.. list-table::
   :header-rows: 1

   * - Start, end
     - Worst (ps)
     - Endpoints
   * - ``u_sequencer.response_field``, ``u_patch.aligned``
     - -246.4
     - 128
   * - ``u_source.right_delay``, ``u_satd.horizontal_lanes``
     - -189.9
     - 188
   * - ``u_interpolator.vertical_right_4``, ``u_interpolator.v_filters``
     - -186.4
     - 148
   * - ``u_interpolator.vertical_phase_1``, ``u_interpolator.h_filters``
     - -183.6
     - 229
   * - ``horizontal_samples``, ``u_interpolator.phases``
     - -155.4
     - 151

The worst path had 25 cells, and more than half of them were RVT (for
example ``OA222x2_ASAP7_75t_R`` at 55 ps). The netlist already missed by
98 ps before placement, so the cause was the flavour mix, not the
floorplan. We moved the synthesis to LVT with SLVT, and added
``repair_timing -setup`` after ``repair_design`` in the placement stage,
with SLVT loaded so that it can swap flavours on the few paths left.

LVT and SLVT
------------

Three endpoints failed after ``repair_design``, and ``repair_timing`` mended
them with two flavour swaps and one buffer removed. After an RTL update the
run read::

    wns max 0.0
    tns max 0.0
       8.2  22 u_source.right_delay[2]$_DFF_P_/QN -> u_satd.horizontal_lanes[1].u_lane.butterflies[1].odd[9]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Design area (um2)
     - SLVT
   * - LVT and RVT, first RTL
     - -224.7
     - -109,275
     - 71,852
     - 14,086 (61%)
     - 0%
   * - LVT and RVT, named registers
     - -246.4
     - -139,176
     - 72,529
     - 14,252 (62%)
     - 0%
   * - LVT and SLVT, with ``repair_timing``
     - +1.6
     - 0
     - 63,564
     - 13,668 (59%)
     - 2.6%
   * - the same after an RTL update
     - +8.2
     - 0
     - 63,158
     - 13,633 (59%)
     - 2.5%
   * - the same, repaired to 30 ps past the period
     - +29.3
     - 0
     - 63,158
     - 13,633 (59%)
     - 2.6%

A margin of 8 ps leaves little for the clock tree and the routes, so
``repair_timing`` now aims 30 ps past the period. That took 49 more flavour
swaps to SLVT and no area. The latest run reads::

    wns max 0.0
    tns max 0.0
      29.3  20 u_satd.horizontal_lanes[2].u_lane.maximum[13]$_DFF_P_/QN -> u_satd.horizontal_lanes[2].u_lane.quarter[13]$_DFF_P_/D

Design area counts the macros (3,043 um2). Global placement ended at an
overflow of 0.10. On 6 threads the stages took 40 s (synthesis), 6 s
(floorplan), 7 s (power grid), 255 s (global placement) and 81 s
(placement). Most of the global placement is its timing-driven buffering of
64,000 cells.

The check of the floorplan (``make check-floorplan``) passes its 12 items,
and ``signoff run signoff/dru_engine.toml --early build/dru_engine/place.odb``
gives SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and
sdc passed.

Not run: clock tree, routing and hold. The slack rests on ideal clocks and on
the typical-only SRAM view with its 10% derate, so it is an estimate.
