Choice of POSITIONS
===================

``POSITIONS`` sets how many horizontal quarter-pel offsets an engine tries in
parallel (5 to 9, planned 7). We synthesized ``dru_engine`` at each odd value
with the steps of ``flow/synth.tcl`` (LVT and SLVT, engine RTL of commit
0c4cc92, three macros included in the count) and ran the engine on its own
with a throwaway harness that answers every window read after 6 cycles.

.. list-table::
   :header-rows: 1

   * - POSITIONS
     - Cells
     - Cells against the locked 56,000
     - Cycles per block, one engine, uncontended
     - Goal per engine block (64 x POSITIONS / 7)
   * - 5
     - 57,427
     - 1.03
     - 46
     - 45.7
   * - 7
     - 63,146
     - 1.13
     - 46
     - 64
   * - 9
     - 68,335
     - 1.22
     - 46
     - 82.3

Five comes nearest the planned size, but the engine's block time does not
shrink with ``POSITIONS``: the 28 window reads and the vertical phase set it.
At 5 the unit would need 11.4 cycles per block, and one engine alone already
takes 46 of the 45.7 cycles it would be allowed, before any bank contention.
A faster vertical phase would have to come first (review finding R12), so
``POSITIONS`` stays at 7, where the workload run of the testbench gives 12.8
cycles per block against the goal of 16.

At every value the engine is about twice the requirements' estimate of
28,000 cells per partition. Flops explain most of it: 13,535 at 7 against the
plan's 9,000, of which the two patch buffers, the SATD lanes' stored pairs
and the four descriptor slots hold the bulk. The size check of the sign-off
(at most 1.5 times the locked 56,000) passes at all three values.
